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
configuration, status and event counters. The block is built in IHP SG13G2,
about 28,200 standard cells after synthesis, laid out flat as one level,
`dsib`.

Two revisions are delivered. The **base** revision guards the scan row and
the row after it against writes. The **ECO** revision is the base's routed
layout with one functional change, made by a scripted stage: a 2-bit field
`CTRL.GUARD` widens the tear guard to 1 to 4 rows after the scan row.

This is **release 1.2**, the 100 MHz speed grade: `clk` at 100 MHz
(10.000 ns) and `axi_clk` at 50 MHz (20.000 ns, `clk` / 2, synchronous).
Both revisions are closed again at 10 ns, with the die, every pin's place
and layer, the LEF's obstructions and the power grid of release 1.1.1, so
the chip takes the faster block with the same abstract. The same layout
also passes the 90 MHz grade of release 1.1.1. Release 1.2 also counts the
power of the ten macros, which the sign-off's power step underrates
(review F1), and restates every earlier release's power with it. Release
1.1.1 (90 MHz) stays buildable from its commit 7b90256, release 1.1 from
9d4496a and release 1.0.1 from f8ee7f8.

![Routed layout of the base revision](doc/layout.png)

The ECO revision's layout is in [doc/layout_eco.png](doc/layout_eco.png).
Both pictures were drawn by the finish stage of run f11 from its final
DEFs.

## Targets and results

Figures are from the fresh-clone run f11 (`make signoff SIGNOFF_FLAGS=--record`,
both revisions, commit ec76801, empty `build/`) of release 1.2, at the slow
corner (1.08 V, 125 C) with 5% OCV unless stated, with `clk` at 10.000 ns;
[runs/signoff.csv](runs/signoff.csv) holds the recorded figures of both
configurations. The run's final DEFs have the SHA-256 53150652... (base)
and 1e36d571... (ECO), those of the clean rebuild of the closure run e9
([runs/speed_grade.rst](runs/speed_grade.rst)). The tool versions are in
[tools/README.rst](tools/README.rst).

| Target | Specification | Base | ECO | Source |
|---|---|---|---|---|
| Core clock `clk` | 100 MHz (10.000 ns), setup uncertainty 0.33 ns | setup slack +0.315 ns (a macro read) | setup slack +0.316 ns (a macro read) | sign-off `slack`, worst over the three modes and three corners |
| Register clock `axi_clk` | 50 MHz (20.000 ns), `clk` / 2, synchronous | timed with `clk`; 0.2 ns pin skew allowance in the uncertainty | as base | sign-off `slack` |
| Scan shift and capture | 25 MHz (40 ns), tester budget 16 ns each way | setup +5.836 ns in both modes | setup +4.872 ns in both modes | sign-off `slack` |
| Hold | 50 ps uncertainty, every mode, slow and fast corners | +0.042 ns | +0.049 ns | sign-off `slack`, fast corner |
| Clock gating checks | enable setup and hold at every gate, all three modes, every corner | `GATE` setup +1.537 ns (slow), hold +0.300 ns (fast); test enables +0.920 ns setup in `func`, +19.920 ns in capture (slow), hold +0.264 ns (fast) | `GATE` setup +1.478 ns, hold +0.301 ns; test enables +0.918 / +19.918 ns setup, +0.266 ns hold | `make clock-gates` with the sign-off's parasitics; sign-off `slack` |
| Clock slew | at most 150 ps at typical (sign-off); at most 0.15 ns at slow and fast in every mode (own check) | 60.6 ps typical; 0.124 ns slow | 61.8 ps typical; 0.125 ns slow | sign-off `clocks`; `make clock-gates` |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, scan 5.0 ns in `func` and 16 ns in `shift` and `capture`, each way | met | met | sign-off `slack`, `sdc` |
| Outline, pins, grid | those of release 1.1.1 | die 4,365.72 x 2,910.60 um, 240 pins and 7 LEF obstructions equal to 1.1.1's table; grid unchanged | the same | `make abstract` (`flow/abstract_1_1_1.txt`), `scripts/check_floorplan.py`, sign-off `frozen` (ECO) |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | no signal above Metal5; TopMetal2 lines at most 5 um wide, 5 um apart | grid unchanged on Metal5 (own compare) and TopMetal1/2 (frozen) | sign-off `routing`, `scripts/check_tm2_spacing.py`, `scripts/check_grid_frozen.py` |
| Clock tree | memories ahead of their bank's registers by what the read needs, clock-pin slew under 0.2 ns, hold into the macro pins at the fast corner | 0.818 to 0.844 ns ahead (aim 0.80 ns), clock-pin slew 0.038 to 0.041 ns; hold into the macro pins +0.090 ns | frozen | layout's tree report, sign-off `clocks` and `slack` |
| Static IR drop | 3% per rail | 0.086% (1.03 mV) at the reported power; estimated 0.111% at the counted power, at most 1.39% | 0.087% (1.04 mV); estimated 0.112%, at most 1.41% | sign-off `ir`; estimate in [runs/signoff_release.rst](runs/signoff_release.rst) |
| Power | the workload frame's energy at 100 MHz within 5% of 1.1.1's, macros counted | 18.010 mW (13.887 reported, macros 4.393 counted against 0.270 reported); 35,102 nJ a frame, 1.2% under 1.1.1's 35,515 nJ | 18.147 mW (14.024 reported); 35,371 nJ, 0.6% under 35,576 nJ | sign-off `power`, `test=workload`; `scripts/macro_power.py` in `make signoff` |
| Throughput | `frame_cycles` at most 39,168 | 38,806 | 38,806 (also at GUARD = 3) | bench `test=workload` |
| Line latency | at most 7 cycles | 6 in the workload, 7 at most | 6, 7 at most | bench, every run |
| Resets | `rst_n` 6 `clk` cycles, `axi_rst_n` 4 `axi_clk` cycles, from any start | every run starts at exactly the minimum; all twelve pass at gate level from three random starts and all ones; 24 of 24 random-start RTL runs | the same for its twelve runs; 16 of 16 random-start RTL runs | sign-off `gatesim`, `make random-start` |
| Size | about 31,000 cells | 28,203 cells after synthesis; 850,634 um2 placed | 28,404 after resynthesis; 854,054 um2 placed | sign-off `size`, `placement` |
| Change size | at most 400 cells added or moved | - | 341 added, 0 moved, 0 resized, 118 removed; 1,016 nets rerouted | sign-off `frozen`, goal `eco_cells` |
| Frozen | macros, pins, clock tree and grid of the new base unchanged; new flops on existing leaves and chains | - | outline, pins, pin order, clock tree (the new flops excepted), placement (listed removals) and TopMetal1/2 unchanged | sign-off `frozen`, `make eco-frozen` |
| Equivalence | RTL changes proved against 1.1.1 at the ports with both resets free; ECO proved against its changed RTL | link A's and link B's window generators against 1.1.1 (unbounded); placed netlist proved in CI | the guard copies against the change of 1.1.1 at the ports (unbounded); routed netlist against the resynthesized netlist, and that against the patched RTL: EQUIVALENT | `make rtl-proofs`, `make guard-proof`, `make eco-equiv`, sign-off `equiv`, `rtl` |
| DRC and LVS | clean, no waiver | 0 DRC markers, LVS clean | 0 DRC markers, LVS clean | sign-off `drc`, `lvs` |

The same base layout, timed by the sign-off with the 90 MHz constraints and
the limits of release 1.1.1, passes with setup +1.426 ns and hold
+0.042 ns (run g1), so one layout serves both grades.

### Power, reported and counted

The sign-off's power step gives the ten macros a thirtieth of their access
power, because it weights each access energy by the product of the enables'
separate duties, while the enables of an access are asserted together
(review F1, [runs/power_macros.rst](runs/power_macros.rst)).
`scripts/macro_power.py` counts each macro's writes and reads in the
workload's activity and prices them from the Liberty that the power step
read; `make signoff` runs it on both revisions, after ten damaged runs that
must fail. Power in mW at the typical corner:

| Release, run | Case | Revision | Reported | Macros reported | Macros counted | With counted macros |
|---|---|---|---|---|---|---|
| 1.0.1, f7 (p1, p2) | workload, 90 MHz | base / ECO | 21.851 / 21.886 | 0.245 | 3.955 | 25.562 / 25.596 |
| 1.1, f9 | workload, 90 MHz | base / ECO | 12.691 / 12.719 | 0.245 | 3.955 | 16.402 / 16.429 |
| 1.1.1, f10 | workload, 90 MHz | base / ECO | 12.689 / 12.717 | 0.245 | 3.955 | 16.400 / 16.427 |
| 1.1.1, m1 and m2 | links idle, 90 MHz | base / ECO | 9.695 / 9.722 | 0.036 | 1.118 | 10.777 / 10.804 |
| 1.2, f11 | workload, 100 MHz | base / ECO | 13.887 / 14.024 | 0.270 | 4.393 | 18.010 / 18.147 |

Release 1.1's target of at most 16.4 mW in the workload is **not met** on
the counted figure: the ECO revision is 0.027 mW over it in 1.1.1 and
0.029 mW in 1.1, and the base 0.002 mW over in 1.1 and 0.3 uW under in
1.1.1. It is a listed miss of release 1.1.1. Against 1.0.1's counted
25.56 mW the gating saves 35.8% in both revisions. The 100 MHz grade sets no
absolute power bound; it keeps the frame's energy within 5% of 1.1.1's,
counted the same way, and does (table above). The breakdown of power by
group and clock of release 1.1 is in
[runs/power_recovery.rst](runs/power_recovery.rst); it was not run again at
100 MHz.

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
| `signoff/` | sign-off configurations of both revisions and the locked limits; the locked pending list is `tb/pending` |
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
| `make rtl-proofs` | sequential miters of each RTL unit that differs from release 1.1.1 (both window generators) against that release's RTL in `tests/cases/rtl_1_1_1`, with both resets free, each with a faulty copy that must fail; `make signoff` runs it |
| `make guard-paths` | the change's guard paths per bank, setup or hold, on a routed layout with the sign-off's parasitics; `make signoff` runs both on the change at 100 MHz |
| `make macro-power` | after `make signoff`, each macro's writes and reads counted from the workload's activity and priced from the Liberty, for both revisions, after `make macro-power-faults` (ten damaged runs in `tests/cases/macro_power` and an energy bound, each of which must fail); `make signoff` runs both |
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
mutant-proofs`), the clock-gating proofs (`make gating-proofs`), the RTL
proofs against release 1.1.1 (`make rtl-proofs`) and the change's guard
proof (`make guard-proof`). `.ci/run` installs what it needs and calls it.

The steps run side by side. `scripts/run_ci.py` starts each one once the
steps that it needs have passed (placement after synthesis; the checks, the
proof and the early sign-off after placement) and its threads fit in
`CI_CORES`, the machine's core count unless set. Each step writes its
output to `build/ci/logs/STEP.log` and its time to `build/ci/times.txt`; a
step that fails fails the target and prints the end of its log, and the
steps that need it do not run. Within their steps the proofs run as
parallel jobs: one per mutant (`MUTANT_PROOF_JOBS`, 2), one per miter or
faulty copy (`GATING_PROOF_JOBS` and `RTL_PROOF_JOBS`, 2 each), the window
generators' first, since they take longest. The `last_col` mutant's proof,
which alone took 56 minutes on a loaded machine, is two jobs: a lemma on
the designed generator, and the miter that assumes it and states the
copies' registers equal, which induction proves in about 35 s
([runs/mutant_draws.rst](runs/mutant_draws.rst)).

On a clean clone of commit 212f01f with an empty HOME and the machine
otherwise idle, `.ci/run` took 716 s (12 minutes, against the 20-minute aim
and 2,704 s in release 1.1.1). The RTL proofs of the two window generators
ended the run, at 715 s (`build/ci/times.txt`):

    guard-proof 48 s, random-start 68 s, bench 381 s, eco-bench 426 s,
    synth 8 s, place 22 s, check-place 2 s, check-floorplan 5 s, equiv 8 s,
    mutant-proofs 90 s, gating-proofs 544 s, early 105 s,
    unit-benches 199 s, rtl-proofs 715 s; total 715 s

Before the `last_col` proof stated the copies' registers, CI took 815 s on
an idle clean clone of e1139be, and 3,344 s on one of 23c2a57 beside the
release run f11, 3,343 s of it in that proof.

## Status

Release 1.2. Both revisions are **signed off** at 100 MHz: in the
fresh-clone run f11 (commit ec76801, empty `build/`),
`make signoff SIGNOFF_FLAGS=--record` rebuilt the base and the ECO revision
to GDS and both sign-off configurations ended in SIGNOFF PASS, with every
one of the project's own checks passing; `make release` then ran both
configurations with the release bars, which compare every figure with the
record and allow nothing open, and both passed again
([runs/signoff_release.rst](runs/signoff_release.rst)). Later commits run
the proofs as parallel jobs, split the `last_col` mutant's proof in two,
and change records and documents only; none changes the RTL, the
constraints or the layout scripts.
The runs that led there are in [runs/README.rst](runs/README.rst) and the
closure in [runs/speed_grade.rst](runs/speed_grade.rst). Release 1.1.1 is
commit 7b90256, release 1.1 commit 9d4496a and release 1.0.1 commit
f8ee7f8; a clone of any of them rebuilds that release.

Since 1.1.1:

* The 100 MHz grade (specification, *Clocks and resets* and *Budgets*;
  integration notes). Run s0 timed release 1.1.1's routed layouts at 10 ns
  unchanged and sorted every endpoint by path class (`scripts/timing_classes.py`): the base passed
  with +0.220 ns on a macro read, and the change failed by 0.111 ns from
  `pix_line_req` into the scan-out's copy of `GUARD`. The plan's forecast
  (1.111 ns off every path, 2.222 ns off `axi_clk` paths, review F2) gave
  every class to the picosecond. The base was then rebuilt with synthesis
  and every stage at 10 ns (s1), the pins placed from release 1.1.1's
  abstract table, since pin placement follows the netlist and had moved
  167 pins (s2), and the memories' clock advance aimed at 0.80 ns in place
  of 0.75 ns (s3). No logic path of the base needed an RTL change.
* The change at 100 MHz (review F3): each bank has its own 2-bit copy of
  `GUARD` beside its arbiter, loaded from the register file while the scan
  is in blanking, so the guard compares sit in the banks and no path runs
  from the scan-out to a bank. The copies load from `CTRL` in one cycle
  across the spine, not flop to flop as the plan had it, because a carry
  from the scan-out's copy or a register stage on the way shows at the
  ports; `make guard-proof` proves the copies equal at the ports to the
  change of release 1.1.1 and fails on three faulty copies. The scripted
  stage added 341 cells on the new base and moved none.
* Same abstract: `make abstract` compares the die, every pin's place, size
  and layer and the LEF's obstructions of each final layout with the table
  of release 1.1.1 (`flow/abstract_1_1_1.txt`, written by `make
  abstract-table` from f10), and fails on each of ten damaged inputs.
* Review C13: link B's window generator is built without the protected
  window (`PROTECTED_WINDOW` = 0), so synthesis leaves no clock gate
  without load; the floorplan's step that deleted one is gone, and the
  design has 137 gates. `make rtl-proofs` proves both window generators
  equal at their ports to release 1.1.1's with the reset free in every
  cycle.
* Macro power (review F1): counted from the accesses, in `make signoff`,
  and every power figure since 1.0.1 restated (table above). The 16.4 mW
  target of release 1.1 is missed on the counted figure.
* Records: the specification's budgets at 10 ns (*SRAM read and hold*,
  *Ports, crossings and clock gates*), the integration notes of the grade
  and its SDC, review rows F1 to F3, and the hand-off views of both
  revisions at 100 MHz, read back with the sign-off's slacks
  ([runs/views.rst](runs/views.rst)).
* CI runs its steps side by side and splits the proofs into parallel jobs
  (above).

Release 1.1.1 brought, since 1.1:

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
  every corner. The floorplan deleted one gate that synthesis kept although
  nothing was behind it (review C13; release 1.2 removes it from the RTL).
* The tear-guard change: its patches are rebased on the gated RTL, the
  scripted ECO stage ran again on the new routed base, and its frozen table
  is now written from the stage's lists by `make eco-frozen` and compared
  by `make signoff`.
* A review of the change against the requirements and specification only
  (C1 to C15 in [doc/design_review.rst](doc/design_review.rst)), with rows G1
  and G2 of the plan's review.

Closed:

* Release 1.2 in both revisions: every target of the grade (table above) at
  10 ns with the abstract, grid and cycle bounds of 1.1.1, the frame energy
  within 5% of 1.1.1's with the macros counted, the change rebased as the
  scripted stage within 400 cells with its frozen table from the new base,
  review C13 in the RTL, F1 to F3 with their covers, the RTL and guard
  proofs against release 1.1.1, the hand-off views of both revisions at
  100 MHz, and the 90 MHz grade on the same layout (g1).
* Release 1.1.1's verification items in both revisions: resets at the
  minimum lengths in every run and from random starts at RTL, the reset
  cases of `test=resets` and the clock-crossing sweep, the ECO revision's
  reset cases from power-up, blanking short by one to four words, link B's
  short packets after window commands, the four-state check of every gate
  (C9), scan capture as a timed mode (C3), the cause of the views' shift
  gap and every mode's SDC in the views.
* Every target of 1.0.1, and the analysis, the proofs and the review of
  the clock gating of release 1.1.
* Everything closed in release 1.0.1: the base revision at full size with
  the whole sign-off, the closure review, the tear-guard change with its
  scripted stage, two-step proof and frozen table, the hand-off views, the
  minimum reset lengths and the review cases of E1 to E6, and CI on a clean
  clone with an empty HOME.

Open and known weak points:

* Release 1.1's power target (at most 16.4 mW in the workload) is missed
  on the counted macro power by the ECO revision of 1.1 and 1.1.1
  (16.429 and 16.427 mW) and by the base of 1.1 (16.402 mW); the base of
  1.1.1 is 0.3 uW under it. The sign-off's `power` figure, which underrates
  the macros, did not show it. The 100 MHz grade has no absolute bound.
* The sign-off's `power` step gives the macros a thirtieth of their access
  power, a fault of the command rather than of the design; its figure stays
  the recorded one, and `scripts/macro_power.py` stands in for the macros in
  `make signoff`. The pending list is locked for this release (`tb/pending`),
  so the item has no pending row of its own.
* The sign-off's `ir` check feeds each instance its reported power, so its
  drop rests on the lower macro figure; the drop at the counted power is an
  estimate (0.111% likely, 1.39% at most), not a run.
* The guard copies load from the register file in one cycle across the
  spine, where the plan wanted no path of the change along the spine; the
  hop keeps at least +4.476 ns of setup at 10 ns (`make guard-paths`,
  f11), and the proof shows why a stage there would change the ports.
* Proof scope of release 1.2: the RTL proofs (`make rtl-proofs`) compare
  each window generator at its own ports with its reset free in every
  cycle; the guard proof compares a cut of both tops (the scan-out and the
  ten banks' compares, with the register file's fields, the banks' read
  data and the queue heads as free inputs) with the core reset free. Both
  hold scan shift out and start every register at zero, so a state that
  only a power-up value of a register without reset reaches is not covered;
  the random-start runs sample those at RTL.
* CI's time was measured once at its final form on an idle machine
  (716 s). PDR's times vary from run to run: the window generators' RTL
  proofs took 399 to 715 s in CI runs, and the `last_col` miter, before its
  registers were stated, from 94 s to over 56 minutes.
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
  rests 37 of 29,114 of the ECO revision on random cycles rather than a
  proof in f11, among them macro address and data pins of banks 4, 5 and 7
  ([runs/rtl_check_point.rst](runs/rtl_check_point.rst) on 1.1). The ECO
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
  `test=guard_config` (the reset cases first, from power-up). In f11, with
  the machine running other jobs, the runs took 43 s (base) and 65 s (ECO)
  against the 40 s past which the sign-off notes that gate-level runs and
  mutants get slow; release 1.1.1's ECO runs took about 31 s.
* The exact minimum blanking with both links writing the same rows is an
  estimate; the lone writer's is measured (specification, *Throughput*).
* Survivors of the extra mutant draws that change no output are proved by
  our own proofs for the drawn instances only; the sign-off still lists
  them as survivors, which its bars allow
  ([runs/mutant_draws.rst](runs/mutant_draws.rst)).
* The fault scripts of the top testbench's new cases
  (`tests/cases/reset_faults/run.sh`, `tests/top_faults/run.sh`,
  `tests/fourstate/run_faults.sh`, `tests/unit/run_regs_crossing_faults.sh`)
  are run by hand, not in CI; each was last run at commit 23c2a57 (the RTL
  and testbench of f11) with the 10 ns period, in both revisions where the
  script takes them, and each faulty copy failed as it must.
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
