# Fukuoka-DSIB

Fukuoka-DSIB is the digital core of a display bridge chip. It merges two
MIPI DSI command-mode hosts, a vehicle's safety microcontroller on link A and
its application processor on link B, onto one 320x240 cluster panel. Each
link receiver corrects the packet header, checks the payload CRC and decodes
the DCS window and memory-write commands; window generators map the pixels
into a banked RGB565 frame buffer of ten 2048x64 SRAMs; per-bank write queues
merge partial words by read-modify-write; and a scan-out engine reads the
frame in panel order as a 24-bit pixel stream with a tearing-effect signal.
Link A can protect its window from link B. An AXI4-Lite slave holds the
configuration, status and event counters. The block is built in IHP SG13G2
at 90 MHz, about 32,000 standard cells, laid out flat as one level, `dsib`.

Two revisions are delivered. The **base** revision guards the scan row and
the row after it against writes. The **ECO** revision is the base's routed
layout with one functional change, made by a scripted stage: a 2-bit field
`CTRL.GUARD` widens the tear guard to 1 to 4 rows after the scan row. This
is release 1.0.1 of both.

![Routed layout of the base revision](doc/layout.png)

The ECO revision's layout is in [doc/layout_eco.png](doc/layout_eco.png). Both pictures
were drawn from the final DEFs of run f5, which run f7 repeated exactly.

## Targets and results

Figures are from the fresh-clone run f7 (`make signoff`, both revisions,
commit f8ee7f8) of release 1.0.1, at the slow corner (1.08 V, 125 C) with 5%
OCV unless stated; [runs/signoff.csv](runs/signoff.csv) holds the recorded
figures of both configurations. f7's final DEFs are identical to those of
f5 (release 1.0, commit 7cb5020), and every figure below is the same in
both runs. Later commits change records and documents only. The tool
versions are in [tools/README.rst](tools/README.rst).

| Target | Specification | Base | ECO | Source |
|---|---|---|---|---|
| Core clock `clk` | 90 MHz (11.111 ns), setup uncertainty 0.33 ns | setup slack +1.205 ns | setup slack +0.924 ns | sign-off `slack`, worst over both modes and three corners |
| Register clock `axi_clk` | 45 MHz, `clk` / 2, synchronous | timed with `clk`; 0.2 ns pin skew allowance in the uncertainty | as base | sign-off `slack` |
| Scan shift | 25 MHz (40 ns), `shift` mode | setup +5.673 ns | setup +5.663 ns | sign-off `slack` |
| Hold | 50 ps uncertainty, slow and fast corners | +0.036 ns | +0.037 ns | sign-off `slack`, fast corner |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, each way | met | met | sign-off `slack`, `sdc` |
| Outline | 3:2 at 52% starting utilization, keep-out of about a tenth in the NE corner | 4,365.72 x 2,910.60 um (frozen); 52.04% utilization; keep-out 1,387.68 x 915.60 um, 10.00% | same outline; 52.04% utilization | `scripts/check_floorplan.py`, die-area goal |
| Edges | link A west, link B east, pixel stream south, AXI north | as specified, 238 signal pins | pins unchanged (frozen) | `scripts/check_floorplan.py`, sign-off `frozen` |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | no signal above Metal5; TopMetal2 lines at most 5 um wide, 5 um apart | grid unchanged on Metal5 (own compare) and TopMetal1/2 (frozen) | sign-off `routing`, `scripts/check_tm2_spacing.py`, `scripts/check_grid_frozen.py` |
| Static IR drop | 3% per rail | 0.14% | 0.14% | sign-off `ir`, fed at the ring's west and east edges |
| Throughput | `frame_cycles` at most 39,168 | 38,806 | 38,806 (also at GUARD = 3) | bench `test=workload` |
| Line latency | at most 7 cycles | 6 in the workload, 7 at most | 6, 7 at most | bench, every run |
| Size | about 31,000 cells | 32,045 cells after synthesis; 873,909 um2 placed | 32,133 after resynthesis; 875,530 um2 placed | sign-off `size`, `placement` |
| Change size | at most 400 cells added or moved | - | 296 added, 1 moved, 0 resized, 139 removed; 978 nets rerouted | sign-off `frozen`, goal `eco_cells` |
| Frozen | macros, pins, clock tree and grid unchanged; new flops on existing leaves and chains | - | outline, pins, pin order, clock tree (six new flops excepted), placement (listed removals) and TopMetal1/2 unchanged | sign-off `frozen` |
| Equivalence | ECO proved against the changed RTL | placed netlist proved in CI | routed netlist against the resynthesized netlist, and that against the patched RTL: EQUIVALENT | `make eco-equiv`, sign-off `equiv`, `rtl` |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | sign-off `drc`, `lvs` |
| Power | (activity of the workload) | 21.9 mW | 21.9 mW | sign-off `power`, typical corner |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: function, clocks and resets, floorplan and clocking, budgets, the engineering change |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet, for both revisions |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | unit interfaces and their timing |
| [doc/bank_model.rst](doc/bank_model.rst) | the Murphi models of the bank's write ordering and what they found |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration of both revisions |
| [runs/README.rst](runs/README.rst) | table of runs and the records that decided the floorplan, channels, clock tree, the change and sign-off |
| [tools/README.rst](tools/README.rst) | the design tools, their versions and which runs each step |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file; `dsib_pkg.sv` holds the sizes, `dsib.sv` the top level |
| `tb/` | self-checking top testbench (`design.json` lists its runs) and a simulation model of the clock-gate cell |
| `eco/` | the change: `rtl.patch`, `tb.patch` and `design.json` of the ECO revision |
| `tests/` | unit benches, the scan shift and four-state benches, and test inputs (`tests/cases/`) |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement, scan, clock tree, routing, finish, the ECO stage and the views; settings in `flow/config.mk` |
| `scripts/` | the ECO patch finder, the project's own layout checks and pictures |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `tools/` | everything that names the design tools (see [tools/README.rst](tools/README.rst)) |

## Building

The project needs the installed `signoff` command, which is its sign-off,
and the design tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), with OpenROAD,
Verilator, KLayout, z3, Python 3 with the klayout module, and the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). `build/` may be a link to a cache
folder; every result is rebuilt from committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: CI's checks (see below) |
| `make synth` | synthesized netlist `build/synth/dsib.v` |
| `make place` | floorplan, power grid, scan and placement, `build/layout/2_place.def` |
| `make finish` | clock tree, routing, fill, `build/layout/final.def` and `final.gds` |
| `make eco` | the change: patched sources, synthesis, the patch and the ECO stage on the base's routed database, `build/eco/layout/final.gds` |
| `make eco-equiv` | the proof of the change's routed netlist against its patched RTL |
| `make signoff` | both revisions to GDS, both sign-off configurations and the project's own checks |
| `make release` | after `make signoff SIGNOFF_FLAGS=--record`, both configurations with the release bars |
| `make views` | hand-off views of each revision (GDS, LEF, Liberty, netlists, SPEF, SDC), read back |
| `make mutant-proofs` | formal proofs that three survivors of the extra mutant draws change no output |
| `make model` | the Murphi models of the bank (outside CI; needs the `rumur` package) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` for
both configurations, synthesis, the flow through placement, checks of the
placed design (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies, and the floorplan and scan targets),
the equivalence proof of the placed netlist against the RTL and
`signoff run --early` on the placed design, and the proofs of the mutants
that change no output (`make mutant-proofs`). `.ci/run` installs what it
needs and calls it; on a clean clone of commit f8ee7f8 with an empty HOME it
took 562 s, and 875 s on one of d473f4a, where one of the mutant proofs
took four times as long.

## Status

Release 1.0.1. Both revisions are **signed off**: in the fresh-clone run f7
(commit f8ee7f8, empty `build/`), `make signoff SIGNOFF_FLAGS=--record`
rebuilt the base and the ECO revision to GDS and both sign-off
configurations ended in SIGNOFF PASS, with the project's own checks
passing; `make release` then ran both configurations with the release bars,
which compare every figure with the record and allow nothing open, and both
passed again ([runs/signoff_release.rst](runs/signoff_release.rst)). The
final DEFs of f7 are identical to those of f5 (same SHA-256 for both
revisions), so release 1.0.1 carries the layouts of release 1.0 unchanged.
An earlier candidate, run f6 at commit 9e729a0, passed the same way before
the second reset-length run was added.
The runs that led there are in [runs/README.rst](runs/README.rst).

Release 1.0.1 changes no RTL, constraint or layout. Since 1.0:

* Reset lengths (review row E4). The specification now derives the
  minimum lengths from the synchronizers' latency, a late-resolving one
  included: `rst_n` at least 6 `clk` cycles (4 in 1.0), `axi_rst_n` at
  least 4 `axi_clk` cycles, and where both are applied `axi_rst_n` falls no
  later than `rst_n`. Both resets at that minimum then leave the defaults in
  both revisions. The new runs `test=reset_lengths` (two in the base, one
  per phase of `axi_clk` for the first resets) apply both at the minimum
  in each phase of `axi_clk` and with a late register synchronizer,
  from traffic with `CTRL` changed beforehand, with an access in the first
  cycle after, and breaks the rule on purpose to check the outcome that the
  interface states for it. The integration note gives the rule for the chip.
* Review cases without a test (E1, E2, E5, E6): the new run `test=review`
  and cases of `bank_ctrl_tb`, each checking the outcome that the interface
  states; all pass in both revisions.
* Mutants: the four survivors of 1.0's extra draws (the 1.0 README listed
  three; a fourth, in `packet_parser`'s `window_kind`, had been missed) and
  every survivor of new draws with seeds 2, 3 and 4 on both revisions are
  killed by a test, or proved to change no output by `make mutant-proofs`,
  which CI runs ([runs/mutant_draws.rst](runs/mutant_draws.rst)).
* Views: timing models of the `shift` mode at the slow and fast corners,
  SPEF extracted by the sign-off's own method, and a check that each fast
  model's clock-to-output lies under the slow one's
  ([runs/views.rst](runs/views.rst)).
* Records: each guard-budget figure names its run, and the sign-off
  configurations say that the feed points are fixed on the frozen die.

RTL freeze of the base is declared at commit beecade; the outline is frozen
as fixed figures in `flow/config.mk` (die 4,365.72 x 2,910.60 um, keep-out
1,387.68 x 915.60 um), with the derivation in the specification and
[runs/rtl_freeze.rst](runs/rtl_freeze.rst). The change's RTL and testbench
are patches in `eco/`; the base's RTL, testbench and scripts rebuild the
base database as they are.

Closed:

* The base revision: full RTL at full size, the Murphi models, the top
  testbench (twelve runs, coverage 100%, mutants all caught), the layout to
  GDS and the whole sign-off, first passed in f3 and from a fresh clone at
  the frozen outline in f4 ([runs/signoff_closure.rst](runs/signoff_closure.rst)).
* The closure review: fixed outline, clock leaves with room (clusters of 7),
  guard-path budget (at least 1.97 ns and strips at most 56.3% in run f4 at
  commit 4eac350; at least 1.767 ns in the base and strips at most 57.4% in
  the ECO revision in run f5 at commit 7cb5020), worst paths of
  each mode, the rtl check's undecided point, the row-end bank controllers.
* The tear-guard change: specification, reference model, a review of the
  change and of the bank priority rule (E1 to E6), the RTL and testbench
  patches (three new runs; twelve in all, the most that the sign-off
  takes; coverage 100%, mutants all caught), the scripted
  ECO stage ([runs/eco_stage.rst](runs/eco_stage.rst)), its two-step
  equivalence proof and its own sign-off configuration with a frozen table
  and the change-size goal.
* Hand-off views of both revisions, with `shift`-mode models, built and
  read back ([runs/views.rst](runs/views.rst)); integration notes for both.
* Minimum reset lengths that clear both domains, tested at the minimum in
  both phases (E4), and cases for review rows E1, E2, E5 and E6.
* Extra mutant draws (seeds 2, 3 and 4) on both revisions, with every
  survivor answered by a test or an own proof.
* CI on a clean clone with an empty HOME.

Open and known weak points:

* The sign-off's `rtl` check rests 2 of 29,006 compare points of the base
  and 25 of 29,024 of the ECO revision on random cycles rather than a proof
  ([runs/signoff_release.rst](runs/signoff_release.rst)); the cause of the
  hard points is in [runs/rtl_check_point.rst](runs/rtl_check_point.rst).
  The ECO revision's own two-step equivalence proof is complete.
* Random start state at the minimum reset lengths: only the first resets of
  the two `test=reset_lengths` runs (one in each phase of `axi_clk`) meet
  random registers, in the sign-off's gate-level runs, and whether a start
  shows a wrong outcome depends on the state it gives the synchronizers and
  `CTRL`; in the RTL runs the synchronizers start in reset. The ECO
  revision runs its reset cases after a long power-up. Both phases are
  tested deterministically from traffic with `CTRL` changed.
  A late-resolving synchronizer is stood in for by moving the pin one
  `clk` cycle. `test=resets` keeps its 4-cycle core resets from 1.0, below
  the restated minimum (specification, *Verification*).
* The ECO revision holds twelve runs, the most that the sign-off takes, so
  the cases of `test=review` and `test=reset_lengths` run at the end of its
  `test=guard_config` rather than as runs of their own.
* A vertical blanking short of the minimum by less than about three words
  of a row is not covered; `test=review` runs one 80 cycles short.
* Three survivors of the extra draws (`sram_read` and a write queue entry's
  reset in bank 5, `last_col`'s reset value in link A's window generator)
  change no output by our own proofs, which cover those instances only; the
  sign-off still lists them as survivors, which its bars allow.
* The `directed_links` step that kills the mutant of link B's
  `skid_restart` depends on where the link stops, so its bursts go without
  gaps between words; with random gaps it missed that mutant once
  ([runs/mutant_draws.rst](runs/mutant_draws.rst)).
* The sign-off's DRC takes the memories as black boxes and runs without the
  density rules; density fill is left to the chip.
* The views' slow and fast SPEF are the typical extraction with scaled
  capacitance, as the sign-off's are; the `shift` mode has models at the
  slow and fast corners only and capture has none; read back, shift setup
  comes 0.23 to 0.24 ns below the sign-off's with equal parasitics, for a
  cause not yet found; the abstract's grid connection at chip level has
  not been tried.
* The change's frozen table names the base cells that the patch removes;
  they follow the base's synthesis and must be listed again if the base is
  ever rebuilt from other inputs (the stage writes them to `removed.txt`).
