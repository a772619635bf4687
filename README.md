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
is release 1.1 of both. Release 1.1 recovers power by clock gating in the
RTL, with every function, port, register and cycle of release 1.0.1 kept:
137 gates clock 8,234 of the 8,695 flip-flops, and the workload's power fell
from 21.85 to 12.69 mW. This is release 1.1.1 of both, which keeps the
layouts of release 1.1 and closes its verification gaps: every testbench run
starts from resets of the minimum lengths, random starts are run at RTL,
and scan capture is a timed mode. Release 1.1 stays buildable from its
commit 9d4496a and release 1.0.1 from f8ee7f8.

![Routed layout of the base revision](doc/layout.png)

The ECO revision's layout is in [doc/layout_eco.png](doc/layout_eco.png). Both pictures
were drawn from the final DEFs of run f9, which run f10 of release 1.1.1
rebuilt byte for byte.

## Targets and results

Figures are from the fresh-clone run f10 (`make signoff SIGNOFF_FLAGS=--record`,
both revisions, commit 7b90256) of release 1.1.1, at the slow corner (1.08 V,
125 C) with 5% OCV unless stated; [runs/signoff.csv](runs/signoff.csv) holds
the recorded figures of both configurations. Later commits change records
and documents only. The layouts are those of release 1.1: f10's final DEFs
have the SHA-256 of f9's in both revisions. The tool versions are in
[tools/README.rst](tools/README.rst).

| Target | Specification | Base | ECO | Source |
|---|---|---|---|---|
| Core clock `clk` | 90 MHz (11.111 ns), setup uncertainty 0.33 ns | setup slack +1.331 ns | setup slack +1.000 ns | sign-off `slack`, worst over the three modes and three corners |
| Register clock `axi_clk` | 45 MHz, `clk` / 2, synchronous | timed with `clk`; 0.2 ns pin skew allowance in the uncertainty | as base | sign-off `slack` |
| Scan shift and capture | 25 MHz (40 ns), `shift` and `capture` modes, tester budget 16 ns each way | setup +6.124 ns in both modes | setup +5.919 ns in both modes | sign-off `slack` |
| Hold | 50 ps uncertainty, every mode, slow and fast corners | +0.063 ns | +0.063 ns | sign-off `slack`, fast corner |
| Clock gating checks | enable setup and hold at every gate, all three modes, every corner | `GATE` setup +3.269 ns (slow), hold +0.340 ns (fast); test enables in capture +19.884 ns setup (slow), +0.409 ns hold (fast) | `GATE` setup +3.269 ns, hold +0.341 ns; test enables +19.884 / +0.411 ns | sign-off `slack`; `make clock-gates` with the sign-off's parasitics |
| Clock slew | at most 150 ps at typical (sign-off); at most 0.15 ns at slow and fast in every mode (own check) | 62.4 ps typical; 0.122 ns slow | 62.4 ps typical; 0.123 ns slow | sign-off `clocks`; `make clock-gates` |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, each way | met | met | sign-off `slack`, `sdc` |
| Outline | 3:2 at 52% starting utilization, keep-out of about a tenth in the NE corner | 4,365.72 x 2,910.60 um (frozen since 1.0); keep-out 1,387.68 x 915.60 um | same outline | `scripts/check_floorplan.py`, die-area goal |
| Edges | link A west, link B east, pixel stream south, AXI north | as specified, 238 signal pins | pins unchanged (frozen) | `scripts/check_floorplan.py`, sign-off `frozen` |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | no signal above Metal5; TopMetal2 lines at most 5 um wide, 5 um apart | grid unchanged on Metal5 (own compare) and TopMetal1/2 (frozen) | sign-off `routing`, `scripts/check_tm2_spacing.py`, `scripts/check_grid_frozen.py` |
| Clock tree | memories 0.6 to 0.9 ns ahead of their bank's registers | 0.751 to 0.803 ns, slew 0.04 ns | frozen | layout's tree report, sign-off `clocks` |
| Static IR drop | 3% per rail | 0.082% | 0.083% | sign-off `ir`, fed at the ring's west and east edges |
| Power | workload at most 16.4 mW (25% below 1.0.1), typical corner | 12.689 mW (1.0.1: 21.85) | 12.717 mW (1.0.1: 21.89) | sign-off `power`, `test=workload`, whole run |
| Throughput | `frame_cycles` at most 39,168 | 38,806 | 38,806 (also at GUARD = 3) | bench `test=workload` |
| Line latency | at most 7 cycles | 6 in the workload, 7 at most | 6, 7 at most | bench, every run |
| Resets | `rst_n` 6 `clk` cycles, `axi_rst_n` 4 `axi_clk` cycles, from any start | every run starts at exactly the minimum; all twelve pass at gate level from three random starts and all ones; 24 of 24 random-start RTL runs | the same for its twelve runs; 16 of 16 random-start RTL runs | sign-off `gatesim`, `make random-start` |
| Size | about 31,000 cells | 28,942 cells after synthesis; 855,025 um2 placed | 28,313 after resynthesis; 856,840 um2 placed | sign-off `size`, `placement` |
| Change size | at most 400 cells added or moved | - | 319 added, 1 moved, 0 resized, 137 removed (320 against the goal); 943 nets rerouted | sign-off `frozen`, goal `eco_cells` |
| Frozen | macros, pins, clock tree and grid unchanged; new flops on existing leaves and chains | - | outline, pins, pin order, clock tree (six new flops excepted), placement (listed removals and moves) and TopMetal1/2 unchanged | sign-off `frozen`, `make eco-frozen` |
| Equivalence | gated RTL equal to 1.0.1 at the ports; ECO proved against the changed RTL | per-unit sequential miters against 1.0.1 (unbounded); placed netlist proved in CI | routed netlist against the resynthesized netlist, and that against the patched RTL: EQUIVALENT | `make gating-proofs`, `make eco-equiv`, sign-off `equiv`, `rtl` |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | sign-off `drc`, `lvs` |

Power by group, before and after, in mW at the typical corner (sign-off
`power` and `scripts/power_breakdown.py`). The 1.0.1 figures are runs p1 to
p4 on the layouts of release 1.0.1 at commit abdaf52
([runs/power_1_0_1.rst](runs/power_1_0_1.rst)); the 1.1 figures are run f9
at commit 1596a43 ([runs/power_recovery.rst](runs/power_recovery.rst)).
The idle case is the panel scanning with both links idle, the window 0.6 to
2.16 ms of the workload run (`signoff/dsib_idle.toml`).

| Group | Workload 1.0.1 base (p1) | Workload 1.1 base (f9) | Workload 1.1 ECO (f9) | Idle 1.0.1 base (p3) | Idle 1.1 base (f9) | Idle 1.1 ECO (f9) |
|---|---|---|---|---|---|---|
| `clk` flops on the free clock | 12.039 | 1.715 | 1.723 | 12.005 | 1.730 | 1.738 |
| `clk` flops behind a gate | 0.878 | 4.705 | 4.705 | 0.012 | 2.991 | 2.991 |
| clock gates | 0.083 | 0.256 | 0.256 | 0.081 | 0.230 | 0.230 |
| `clk` tree above the gates | 6.536 | 2.747 | 2.752 | 6.536 | 2.747 | 2.752 |
| `clk` tree below the gates | 0.043 | 1.275 | 1.275 | 0.001 | 0.988 | 0.988 |
| `axi_clk` flops and tree | 0.218 | 0.137 | 0.146 | 0.218 | 0.137 | 0.146 |
| combinational | 1.808 | 1.611 | 1.618 | 0.846 | 0.836 | 0.842 |
| macros | 0.245 | 0.245 | 0.245 | 0.036 | 0.036 | 0.036 |
| **total** | **21.851** | **12.691** | **12.719** | **19.735** | **9.695** | **9.722** |

The ECO revision of release 1.0.1 drew 21.886 mW in the workload (p2) and
19.771 mW idle (p4). In release 1.1.1 the workload run starts from the
minimum resets, and run f10 gives 12.689 mW (base) and 12.717 mW (ECO),
2 uW under f9's on the same layouts; the breakdown by group was not run
again. The workload's power fell by 41.9% in the base and
41.9% in the ECO revision, against the 25% that the target asks for.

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
| `tests/` | unit benches, the scan shift, four-state and random-start benches, the fault scripts of the top testbench's cases, and test inputs (`tests/cases/`) |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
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
| `make views-faults` | after `make views`, the read-back on damaged copies of the base views, each of which must fail |
| `make mutant-proofs` | formal proofs that survivors of the extra mutant draws change no output |
| `make gating-proofs` | sequential miters of each gated unit against the release 1.0.1 RTL in `tests/cases/rtl_1_0_1` (`make reference-rtl` writes that copy) |
| `make guard-proof` | sequential miter of the change's guard broadcast against the change of release 1.1.1 in `tests/cases/rtl_1_1_1_eco` (`make reference-eco-rtl` writes that copy), with three faulty bank copies that must fail |
| `make eco-frozen` | writes the change's frozen except list from the ECO stage's removed and moved cells; `make signoff` compares it |
| `make power-breakdown` | after `make signoff`, power by unit and clock group of both revisions, and the idle-link window |
| `make unit-benches` | the unit benches of both revisions |
| `make random-start` | the top testbench's reset runs of both revisions from random registers and memories at RTL, over eight seeds |
| `make clock-gates` | after `make signoff`, clock slew and every gate's enable checks in the three modes on the base's final layout (`make eco-clock-gates` for the change; `make clock-gates-faults` runs it on four bad inputs) |
| `make abstract` | the die, pins and LEF obstructions of the base's final layout against the abstract of release 1.1.1 in `flow/abstract_1_1_1.txt`, also run by `make signoff` (`make eco-abstract` for the change; `make abstract-table` writes the table; `make abstract-faults` runs the check on ten bad inputs) |
| `make model` | the Murphi models of the bank (outside CI; needs the `rumur` package) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` for
both configurations, synthesis, the flow through placement, checks of the
placed design (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies, and the floorplan and scan targets),
the equivalence proof of the placed netlist against the RTL and
`signoff run --early` on the placed design, the unit benches of both
revisions (`make unit-benches`), the random-start runs (`make
random-start`), the proofs of the mutants that change no output (`make
mutant-proofs`) and the clock-gating proofs (`make gating-proofs`).
`.ci/run` installs what it needs and calls it; on a clean clone of commit
c25c861 with an empty HOME and the machine otherwise idle it took 2,704 s
(45 minutes, of which 30 for the mutant proofs), and on one of 7b90256 at a
lower priority beside the release run f10, 3,752 s.

## Status

Release 1.1.1. Both revisions are **signed off**: in the fresh-clone run
f10 (commit 7b90256, empty `build/`), `make signoff SIGNOFF_FLAGS=--record`
rebuilt the base and the ECO revision to GDS and both sign-off
configurations ended in SIGNOFF PASS, with the project's own checks
passing; `make release` then ran both configurations with the release bars,
which compare every figure with the record and allow nothing open, and both
passed again ([runs/signoff_release.rst](runs/signoff_release.rst)).
The layouts are those of release 1.1: the final DEFs of f10 have the
SHA-256 of f9's in both revisions (c1756082... base, ab9cd67e... ECO).
The runs that led there are in [runs/README.rst](runs/README.rst).
Release 1.1 is commit 9d4496a and release 1.0.1 commit f8ee7f8; a clone of
either rebuilds that release.

Since 1.1:

* Resets at their minimum lengths. Every run of the top testbench, in both
  revisions, starts with `rst_n` low for exactly 6 `clk` cycles and
  `axi_rst_n` for exactly 4 `axi_clk` cycles, so the sign-off's gate-level
  runs from three random starts and from all ones meet a minimum-length
  reset in all twelve runs of each revision. A monitor in every run holds
  the link readies, `pix_valid` and the AXI readies and valids low on the
  exact edges at which each synchronized reset shows at the ports.
  `test=resets` now runs each reset and both at the minimum in link A's
  and link B's traffic, during scan-out and during an AXI write and read,
  at both `axi_clk` phases, with an access on every interface in the first
  cycle after each reset; seven faulty copies fail it
  (`tests/cases/reset_faults/run.sh`). The ECO revision runs its reset
  cases from power-up at the start of `test=guard_config`.
* Clock crossing under reset: the register file's unit bench sweeps each
  reset and both across 21 `clk` edges of a `CTRL` write taken at a row 0
  request and of a `STATUS` read, at both phases (630 points in each
  revision, failing on eight faulty copies); the top testbench keeps a
  sample.
* Random start at RTL: `make random-start` (a CI step, under a minute)
  runs the reset runs of both revisions from random values in every
  register and memory over eight seeds, after a probe shows that two seeds
  start differently and two copies without a port register's reset fail.
* Test gaps: vertical blanking short by one to four words (the
  specification's *Throughput* text was corrected: up to three late words
  wait in their bank's queue and only those words show the old image; a
  fourth stalls link A), link B's short packets after window commands, and
  the four-state simulation watching all 138 clock gates (review C9).
* Scan capture is a timed mode (`constraints/capture.sdc`, review C3):
  `scan_en` timed from its pin to every scan select and gate test enable,
  both clocks at 25 MHz, the reset bypass and the functional paths at
  every corner. `make clock-gates` times clock slew and every gate's enable
  checks in all three modes on the final layouts, with the sign-off's
  parasitics, and `make signoff` runs it. The integration note gives the
  tester's scan protocol.
* Views: every mode's SDC, capture included, with capture models at the
  slow and fast corners. The 0.27 ns by which the shift read-back fell
  below the sign-off came from the layout tool's timer, which derates the
  capture clock at an output delay's reference pin early; the read-back now
  also times each mode in OpenROAD and matches the sign-off within 5 ps
  ([runs/views.rst](runs/views.rst)).
* The unit benches of both revisions are a CI step (`make unit-benches`).
* The draws of release 1.1 ran again on the new testbench: every mutant
  caught but the two that own proofs answer
  ([runs/mutant_draws.rst](runs/mutant_draws.rst)).

Release 1.1 brought, since 1.0.1:

* Clock gating (specification, *Clock gating*). Every register group of
  about eight bits or more that loads under a condition has a gate of the
  `clock_gate` wrapper, enabled by its load condition at the edge where it
  loads, with the test enable on `scan_en`. Groups with a synchronous reset
  open on their own domain's synchronized reset only (review G2); the only
  registered enable is the bank read register's, which loads one edge after
  a read (G1). The bank gained one flop, `read_issued`, per bank; ports,
  registers and the minimum reset lengths are those of 1.0.1.
* Analysis before and after: power by unit, clock group and gate in the
  workload and with the links idle, from the sign-off's own power run, and
  the gated queue entries' clock activity against their push rate, which
  shows that the gate outputs' activity is read from the workload
  ([runs/power_1_0_1.rst](runs/power_1_0_1.rst),
  [runs/power_recovery.rst](runs/power_recovery.rst)).
* Proof of function: each gated unit is proved equal at its ports to the
  1.0.1 RTL by a sequential miter with its reset free in every cycle, and
  each miter fails on a named faulty copy (`make gating-proofs`, in CI).
  Unit-bench cases for G1 (a merge read granted with the next word queued)
  and G2 (each reset alone with `CTRL` changed), each seen to fail on a copy
  with the fault; the bank bench also checks the kit model's output hold
  that the bank's proof assumes. The top testbench of 1.0.1 ran unchanged
  on both revisions.
* Layout: the base is rebuilt at the frozen outline, pins and grid; the
  clock tree is built through the gates, each gate beside its registers at
  the root of its own subtree; the gating checks are timed in both modes at
  every corner. The floorplan deletes one gate that synthesis keeps although
  nothing is behind it.
* The tear-guard change: its patches are rebased on the gated RTL, the
  scripted ECO stage ran again on the new routed base, and its frozen table
  is now written from the stage's lists by `make eco-frozen` and compared
  by `make signoff`.
* A review of the change against the requirements and specification only
  (C1 to C15 in [doc/design_review.rst](doc/design_review.rst)), with rows G1
  and G2 of the plan's review.

Closed:

* Release 1.1.1's verification items in both revisions: resets at the
  minimum lengths in every run and from random starts at RTL, the reset
  cases of `test=resets` and the clock-crossing sweep, the ECO revision's
  reset cases from power-up, blanking short by one to four words, link B's
  short packets after window commands, the four-state check of every gate
  (C9), scan capture as a timed mode (C3), the cause of the views' shift
  gap and every mode's SDC in the views.
* Release 1.1's power target and every target of 1.0.1 (table above), with
  the analysis, the proofs and the review of the clock gating.
* Everything closed in release 1.0.1: the base revision at full size with
  the whole sign-off, the closure review, the tear-guard change with its
  scripted stage, two-step proof and frozen table, the hand-off views, the
  minimum reset lengths and the review cases of E1 to E6, and CI on a clean
  clone with an empty HOME.

Open and known weak points:

* The link receivers' head, candidate, role and output groups (about 290
  flops a link) are gated on their pipeline's move condition, which holds
  in nearly every cycle, also with the link idle; they save little
  (1.7 mW per link remains). Loading them only on a taken word would change
  what they hold while the link is idle, and was not done
  ([runs/power_recovery.rst](runs/power_recovery.rst)).
* Proof scope: the bank's miter proves bank 0's controller only, with a
  macro model whose output holds between reads (the bank bench checks that
  the kit's model does); each unit's proof has its own reset alone, and a
  reset of one domain against the other is covered by the register-file
  bench's cases and crossing sweep; shift is left out; the scan-out's
  faulty copy is shown to fail by a bounded run, because the prover cannot
  write its trace.
* The four-state simulation runs one stimulus and holds both resets longer
  than the minimum. It shows that only the ten waiting address gates pass
  unknown edges, and only where that is harmless, for that stimulus alone.
* The sign-off's `rtl` check proves every compare point of the base, but
  rests 16 of 29,054 of the ECO revision on random cycles rather than a proof
  ([runs/rtl_check_point.rst](runs/rtl_check_point.rst)). The ECO
  revision's own two-step equivalence proof is complete.
* Resets: a late-resolving synchronizer is stood in for by moving the pin
  one `clk` cycle, since no simulation has metastability. The full sweep of
  each reset across a transfer between the clocks runs in the register
  file's unit bench, which holds the register file, its synchronizers and
  the scan-out (where the core's copies load), and the top testbench keeps a
  sample; the sweep leaves out a late synchronizer, `STATUS.PROT_ACTIVE`
  and scan rows other than 0. Inside some runs, after their first resets at
  the minimum, `test=random`, the review cases and the test-mode resets use
  shorter resets.
* The ECO revision holds twelve runs, the most that the sign-off takes, so
  the cases of `test=reset_lengths` and `test=review` run inside its
  `test=guard_config` (the reset cases first, from power-up), and its bench
  takes about 31 s of the 40 s that the sign-off allows for all runs.
* The exact minimum blanking with both links writing the same rows is an
  estimate; the lone writer's is measured (specification, *Throughput*).
* Survivors of the extra mutant draws that change no output are proved by
  our own proofs for the drawn instances only; the sign-off still lists
  them as survivors, which its bars allow
  ([runs/mutant_draws.rst](runs/mutant_draws.rst)).
* The fault scripts of the top testbench's new cases
  (`tests/cases/reset_faults/run.sh`, `tests/top_faults/run.sh`,
  `tests/fourstate/run_faults.sh`, `tests/unit/run_regs_crossing_faults.sh`)
  are run by hand, not in CI; each was last run at commit 7b90256, and
  each faulty copy failed as it must.
* The change's frozen except list follows the base's synthesis and layout:
  after any change of the base it must be written again by `make eco-frozen`
  (which `make signoff` checks).
* The sign-off's DRC takes the memories as black boxes and runs without the
  density rules; density fill is left to the chip.
* Views: the slow and fast SPEF are the typical extraction with scaled
  capacitance, as the sign-off's are. The `shift` and `capture` modes have
  models at the slow and fast corners only. The abstract's grid connection
  at chip level has not been tried. Read back in OpenROAD, the views give
  the sign-off's slacks within 5 ps. The layout tool's timer reads shift
  setup 0.27 ns lower, because it derates the clock at an output delay's
  reference pin early on the capture side ([runs/views.rst](runs/views.rst)).
