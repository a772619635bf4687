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
with `clk` at 100 MHz (10.000 ns) and `axi_clk` at 50 MHz (20.000 ns,
`clk` / 2, synchronous), about 28,200 standard cells after synthesis in
release 1.2, laid out flat as one level, `dsib`.

Three levels are delivered. Two are the first chip's revisions, both from
one base layout:

* **base**: guards the scan row and the row after it against writes. From
  release 1.3 it holds islands of spare cells beside the logic that a late
  change is most likely to touch.
* **ECO**: the base's routed layout with one functional change, made by a
  scripted stage: a 2-bit field `CTRL.GUARD` widens the tear guard to 1 to
  4 rows after the scan row (reset value 0, one row).

The third, `dsib_compact`, is a derivative for a second chip that places
its PLL beside the block: the ECO revision's function with a memory
self-test (MBIST), synthesized afresh and laid out from the start on a
plain rectangle of 4,290.84 x 2,037.42 um (8.742 mm2, against 12.71 mm2)
with no keep-out.

Release 1.5 adds the memory self-test to the derivative and mends three
faults that every level had: the link readies and `pix_valid` were still
high in the cycle before the core reset's first acting edge, so a word or
pixel offered then was lost; `CTRL.GUARD` reset to 1 (two rows) in the
metal revision and the derivative, against the one-row default; and the
reset pins were bounded by a whole period from pin to synchronizer. The
base was laid out again from the mended RTL, the ECO stage ran again on
it, and the derivative was laid out again. The first chip's metal
revision of releases 1.3 and 1.4, whose only change was `CTRL.GUARD`
resetting to 1, is withdrawn. Its patches and scripts (`eco/metal/`,
`flow/metal.tcl`, `tools/hooks/metal.tcl`, `scripts/compare_nets.py`,
`scripts/compare_gds_layers.py`, `tests/metal_resets/`,
`tests/cases/metal_stage/`, `signoff/dsib_metal.toml`) stay in the tree
outside the build and CI, and run at commit 729814e, the last with the
metal revision in `make signoff`.

The last signed-off release is **release 1.5** (run f16, fresh clone of
commit cd95f43). Release 1.4 stays buildable from its commit b32deb0; the
release notes ([doc/release_notes.rst](doc/release_notes.rst)) give every
release's figures, changes and open points, and the commits of the earlier
ones.

![Routed layout of the compact derivative](doc/layout_compact.png)

The picture shows the compact derivative, drawn by the finish stage of run
f16 from its final DEF: the ten macros in two rows, the spine between them,
the AXI, clock and reset nets dropping through the north gap and the pixel
and test nets through the south gap. The first chip's base and ECO
revisions are in [doc/layout.png](doc/layout.png) and
[doc/layout_eco.png](doc/layout_eco.png) (run f16).

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated,
with `clk` at 10.000 ns, from run f16 (`make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of commit cd95f43, empty `build/`, all three levels);
[runs/signoff.csv](runs/signoff.csv) holds the recorded figures and the
[release record](runs/signoff_release.rst) the sign-off's report lines.
The derivative is held to the first chip's targets but for its outline,
which has its own (marked *derivative*), and to the self-test's targets.

| Target | Specification | Base | ECO | Compact | Source |
|---|---|---|---|---|---|
| Core clock `clk` | 100 MHz (10.000 ns), setup uncertainty 0.33 ns; `axi_clk` 20.000 ns, timed with `clk` | +0.364 ns | +0.365 ns | +0.324 ns | sign-off `slack`, worst over the three modes and three corners |
| Scan shift and capture | 25 MHz (40 ns), tester budget 16 ns each way | +3.121 ns | +3.110 ns | +3.215 ns | sign-off `slack` (`rst_n` to `lnka_ready` through the reset's gate, which the pin drives in test mode) |
| Hold | 50 ps uncertainty, every mode, slow and fast corners | +0.013 ns | +0.018 ns | +0.044 ns | sign-off `slack`, fast corner |
| Reset pins | at most 2 ns from each reset pin to its synchronizer, every corner | met: `rst_n` +0.929 ns, `axi_rst_n` +1.174 ns | met: +0.931 ns, +1.174 ns | met: +0.852 ns, +1.301 ns | sign-off `slack` (path delay group, slow corner, the first stage's setup time inside the bound) |
| Clock gating checks | enable setup and hold at every gate, all three modes, every corner | met: worst setup +0.639 ns, hold +0.333 ns | met: +0.655 / +0.333 ns | met: +0.887 / +0.160 ns | `make clock-gates`; sign-off `slack` |
| Clock slew | at most 150 ps at typical (sign-off); at most 0.15 ns at slow and fast in every mode (own check) | 58.7 ps; 0.134 ns | 58.7 ps; 0.134 ns | 59.8 ps; 0.147 ns | sign-off `clocks`; `make clock-gates` |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, scan 5.0 ns in `func` and 16 ns in `shift` and `capture`, each way | met; port registers within 0.182 ns of the mean | met; 0.184 ns | met; 0.124 ns | sign-off `slack`, `sdc`, `clocks` |
| Outline, pins, grid | die and every pin's place and layer of release 1.1.1; grid unchanged (*derivative*: at most 8.75 mm2, no keep-out, its own pin edges) | equal | equal | its own: 4,290.84 x 2,037.42 um, 8.742 mm2, no keep-out, pins of its own table; aspect 2.106:1 | `make abstract`, `scripts/check_floorplan.py`, sign-off `frozen` |
| Abstract | LEF obstructions only on the L-shape outside the keep-out; the L-shape on the `OVERLAP` layer (*derivative*: the whole rectangle) | met, 7 layers and `OVERLAP` | met | obstructions and `OVERLAP` over the whole rectangle, pins of its table (thirteen damaged copies fail) | `make abstract` (fifteen damaged copies fail) |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | met | met; Metal5 grid as the base's | met; grid as the base's, ring closed | sign-off `routing`, `scripts/check_tm2_spacing.py`, `scripts/check_grid_frozen.py` |
| Spare cells | 16 islands of about 18 cells beside their units, inputs tied low, fixed (*derivative*: every flip-flop within 300 um, about 2 to 3% of the cells) | 16 islands, 352 cells, within 28.0 um of their units | the same, within 28.7 um; none used or moved | its own rule: 54 islands (16 at the units' flip-flop centroids, 38 for reach), 1,188 cells, 9,307.9 um2 (2.54%); every flip-flop within 244.3 um of one | `scripts/check_floorplan.py` |
| Static IR drop | 3% per rail, at the counted macro power (*derivative*: also during a self-test) | 0.111% (1.33 mV) | 0.113% (1.35 mV) | 0.116% (1.39 mV); self-test 0.728% (8.74 mV) at 169.3 mW | sign-off `ir` with `power.macro_mw`; `make compact-mbist-ir` |
| Power | the workload frame's energy at 100 MHz within 5% of 1.2's (*derivative*: of its own in 1.4, 34,997 nJ); the sign-off's macro power within 2% of the count | 17.965 mW, 35,014 nJ (-0.3%); macros +0.01% | 18.108 mW, 35,295 nJ (-0.2%); +0.01% | 18.813 mW, 36,669 nJ (+4.78%, bound 36,747 nJ); +0.01% | sign-off `power` with `power.macro_mw`, `scripts/macro_power.py` |
| Throughput | `frame_cycles` at most 39,168 | 38,806 | 38,806 | 38,806; first frame after a self-test 38,796 | bench `test=workload` |
| Line latency | at most 7 cycles | 6 | 6 | 6 | bench, every run |
| Resets | `rst_n` 6 `clk` cycles, `axi_rst_n` 4 `axi_clk` cycles, from any start; no transfer taken at the reset's first acting edge; `CTRL.GUARD` 0 after reset | met | met | met | sign-off `bench`, `gatesim`, `make random-start` |
| Memory self-test (*derivative*) | 40,960 cycles plus drain, within 1%; every injected fault of the detectable classes found | - | - | 40,988 cycles on an idle block (unit bench), 40,992 from the `START` write to the `DONE` read (top bench); 88 of 88 faults, 4 listed escapes shown to escape | `make compact-mbist-unit`, bench `FIGURE mbist_cycles` |
| Size | about 31,000 cells | 28,191 after synthesis; 40,591 placed with 352 spares | 28,384; 40,836 placed | 33,526; 46,797 placed with 1,188 spares | sign-off `size`, `placement` |
| Change size | at most 400 cells added or moved | - | 360 added, 1 moved (`eco_cells` 361) | - (laid out from the start) | sign-off `frozen`, goal `eco_cells` |
| Frozen | ECO: macros, pins, clock tree and grid of the base, new flops on existing leaves and chains | - | met | - | sign-off `frozen` |
| Equivalence | RTL changes proved at the ports; each changed revision proved against its patched RTL | `rtl-proofs` passed; `equiv` | two-step proof EQUIVALENT; `equiv` | routed netlist EQUIVALENT to its RTL; `equiv` | `make rtl-proofs`, `make guard-proof`, `make eco-equiv`, `make compact-equiv`, sign-off `equiv`, `rtl` |
| DRC and LVS | clean, no waiver | 0 violations; LVS clean | 0; clean | 0; clean | sign-off `drc`, `lvs` |
| Sign-off memory | no more runs at once than 48 GiB holds, no swap | 17.40 GiB, 70.1 min | 18.28 GiB, 95.2 min | 15.89 GiB, 84.1 min; machine peak 31.0 GiB, no swap | `scripts/signoff_queue.py`, `runs/signoff_memory.csv` |

## Documents

[doc/spec.rst](doc/spec.rst) is the specification (function, floorplan,
clocking, budgets, the changes), [doc/interface.rst](doc/interface.rst)
the interface note, [doc/integration.rst](doc/integration.rst) the
integration notes; `doc/` also holds the design review and the release
notes, and [runs/README.rst](runs/README.rst) lists the runs.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file; `dsib_pkg.sv` holds the sizes, `dsib.sv` the top level |
| `tb/` | self-checking top testbench (`design.json` lists its runs) and a simulation model of the clock-gate cell |
| `tests/` | unit benches, the scan shift, four-state and random-start benches, the fault scripts of the top testbench's cases, and test inputs (`tests/cases/`) |
| `eco/` | the change as patches: `rtl.patch`, `tb.patch` and `design.json` of the ECO revision (`eco/metal/` holds the withdrawn metal revision's, outside the build) |
| `compact/` | the derivative's sources over the ECO revision's: `rtl.patch`, `tb.patch`, the self-test's units in `compact/rtl/`, its `design.json`, and the self-test's unit bench with the project's memory model in `compact/tests/` |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement with the spare islands, scan, clock tree, routing, the derivative's repair stage, finish, the ECO stage and the views (and the withdrawn metal stage, outside the build); the first chip's settings in `flow/config.mk`, the derivative's in `flow/compact.mk` with its pin table |
| `scripts/` | the ECO patch finder, the project's own layout checks and pictures |
| `signoff/` | sign-off configurations of each level, the locked limits of the first chip and of the derivative, and the pending list `signoff/pending` (empty while nothing is open) |
| `tools/` | everything that names the design tools ([tools/README.rst](tools/README.rst)) |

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
| `make place` | floorplan, power grid, scan, placement and the spare-cell islands, `build/layout/2_place.def`; `make check-floorplan` holds it to the floorplan, scan and spare-cell targets (`make floorplan-faults` on four damaged copies) |
| `make finish` | clock tree, routing, fill, `build/layout/final.def` and `final.gds` |
| `make eco` | the change: patched sources, synthesis, the patch and the ECO stage on the base's routed database, `build/eco/layout/final.gds` |
| `make eco-equiv` | the proof of the change's routed netlist against its patched RTL |
| `make signoff` | the three levels to GDS, their sign-off configurations (started by `scripts/signoff_queue.py` only while their measured peaks fit the machine's memory; each run's peak and time in `build/records/signoff_memory.txt`) and the project's own checks |
| `make release` | after `make signoff SIGNOFF_FLAGS=--record`, the three configurations with the release bars |
| `make compact` | the derivative: its sources (`make compact-src`: the ECO revision's with the memory self-test) synthesized afresh (`make compact-synth`), its layout with `flow/compact.mk` and the repair stage, `build/compact/layout/final.gds`; `make compact-check-floorplan`, `make compact-floorplan-faults`, `make compact-abstract-faults` and `make compact-equiv` check it, `make compact-pins` rewrites its pin table, and `make compact-study COMPACT_SETTINGS=<file> COMPACT_DIR=<folder>` takes another outline to global route, after which `make compact-pin-edges` counts the global-route demand along every macro's pin edge |
| `make compact-mbist-unit` | the self-test's unit bench on the project's memory model with its injected faults, then on a copy whose compare drops a bit, which must fail |
| `make compact-bench` | the sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` on the derivative's own testbench |
| `make signoff-memory` | each level's sign-off run alone, with the peak memory of its process tree, written to `runs/signoff_memory.csv`, which `make signoff` and `make release` read to start no more runs at once than the memory holds |
| `make views` | hand-off views of each level (GDS, LEF, Liberty, netlists, SPEF, SDC), read back; `make views-compact` for the derivative alone |
| `make views-faults` | after `make views`, the read-back on damaged copies of the base views, each of which must fail |
| `make mutant-proofs` | formal proofs that survivors of the extra mutant draws change no output |
| `make gating-proofs` | sequential miters of each gated unit against the release 1.0.1 RTL in `tests/cases/rtl_1_0_1` (`make reference-rtl` writes that copy) |
| `make guard-proof` | sequential miter of the change's guard broadcast against the change of release 1.1.1 in `tests/cases/rtl_1_1_1_eco` (`make reference-eco-rtl` writes that copy), with three faulty bank copies that must fail |
| `make eco-frozen` | writes the change's frozen except list from the ECO stage's removed and moved cells; `make signoff` compares it |
| `make power-breakdown` | after `make signoff`, power by unit and clock group of both revisions, and the idle-link window |
| `make unit-benches` | the unit benches of both revisions |
| `make random-start` | the top testbench's reset runs of both revisions from random registers and memories at RTL, over eight seeds |
| `make clock-gates` | after `make signoff`, clock slew and every gate's enable checks in the three modes on the base's final layout (`make eco-clock-gates` for the change; `make clock-gates-faults` runs it on four bad inputs) |
| `make rtl-proofs` | sequential miters of each RTL unit that differs from release 1.1.1 (both window generators, the link receiver and the scan-out, whose ready and `pix_valid` must equal 1.1.1's register gated by the core reset) against that release's RTL in `tests/cases/rtl_1_1_1`, with both resets free, each with a faulty copy that must fail; `make signoff` runs it |
| `make guard-paths` | the change's guard paths per bank, setup or hold, on a routed layout with the sign-off's parasitics; `make signoff` runs both on the change at 100 MHz |
| `make macro-power` | after `make signoff` and `make power-breakdown`, each macro's writes and reads counted from each power run's activity and priced from the Liberty, against the share that its configuration sets in `power.macro_mw` (2%), for the workload and idle runs of both revisions, after `make macro-power-faults` (twenty-two damaged runs in `tests/cases/macro_power`, eight of them at the self-test's port, and an energy bound, each of which must fail); `make signoff` runs the workload runs; `make macro-power-share MACRO_SHARE_RUN=<run>` prints the share that a run's count gives (with `MACRO_SHARE_CONFIG=<configuration>` for a run of another workload) |
| `make compact-mbist-ir` | the derivative's power and IR drop during a memory self-test (`signoff/dsib_compact_mbist.toml`, 3% per rail), with its macro power counted at the BIST port, one access a macro in every cycle of the window |
| `make abstract` | the die and pins of the base's final layout against the abstract of release 1.1.1 in `flow/abstract_1_1_1.txt`, and the LEF's obstructions and `OVERLAP` shape against the L-shape of the die less the keep-out, also run by `make signoff` (`make eco-abstract` for the change; `make abstract-table` writes the table; `make abstract-faults` runs the check on fifteen bad inputs) |
| `make model` | the Murphi models of the bank (outside CI; needs the `rumur` package) |

`make ci` is the test command (`.ci/run` installs what it needs and calls
it): the sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks of each configuration, synthesis and the flow through placement with
the checks of the placed design, the equivalence proof of the placed netlist
and `signoff run --early`, the same for the derivative, the unit benches,
the random-start runs and the proofs. The steps run side by side as their
prerequisites pass; the steps, their jobs and CI's measured time are in the
release notes.

The targets of the withdrawn metal revision (`make metal`, `metal-src`,
`metal-compare`, `metal-equiv`, `metal-bench` and the rest) were removed from
the Makefile; they run at commit 729814e.

## Status

Release 1.5 is **signed off** in all three levels in one pass: run f16,
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of cd95f43 with an
empty `build/` and no swap, gave SIGNOFF PASS for `dsib` (28 checks
passed), `dsib_eco` (29) and `dsib_compact` (28), and every own
check passed (`make signoff` ended with exit 0, 165 minutes for the queue). The clone had no lock folder beside it, so the
sign-off's `lock` check was not applicable there; it passed on main in the
benches of the same commit (`make bench`, `make eco-bench`, `make
compact-bench`). `make release`, the release bars, was started in the same
clone after f16 and stopped unfinished for lack of time, so release 1.5
has no release-bar run; it is the first thing open.

Closed:

* Releases 1.0 to 1.4; the release notes list what each closed.
* Release 1.5: the memory self-test of the derivative (RTL as its own
  sources, registers and sequencing, the unit bench with injected faults,
  the testbench's cases, the layout, the IR drop at the self-test's
  power); the sign-off memory queue with the swap files removed; and three
  reset faults in every level, each with a test that fails before the mend
  (design review R1 to R3, run record *Reset faults*): the link readies
  and `pix_valid` low from the cycle before the core reset's first acting
  edge, `CTRL.GUARD` resetting to 0 (the metal revision withdrawn), and
  the reset pins bounded at 2 ns.
* `signoff/pending` is empty.

Known weak points (the release notes give them in full):

* The base's hold margin is +0.013 ns (+0.058 ns in release 1.4), on an
  input path from `lnkb_data[14]` at the fast corner; the ECO revision's
  is +0.018 ns.
* Scan shift and capture have +3.1 ns against the tester budget (+5.8 ns
  in release 1.4): the worst path is now `rst_n` to `lnka_ready` through
  the reset's gate, which the pin drives straight in test mode.
* The self-test: the test's own length is 40,988 cycles on an idle block,
  and a burst held at a start in mid-traffic, with the word that the link
  keeps, is written after the test, so those pixels are not black; in a
  core reset `A_BIST_EN` falls one cycle after the enables; a count's
  saturation and one branch of the controller are not reached by any
  bench (the counts stop at 20,480); March C- with these backgrounds
  misses the classes that `compact/tests/README.rst` lists; one mutant of
  the derivative's bench survives (a bank's `run` inverted in its clock
  gate's enable: the clock runs while idle and a result clears one `clk`
  edge earlier, which no `axi_clk` edge samples). The self-test draws
  169.3 mW, over the plan's estimate of 157 mW.
* The derivative's frame energy is 36,669 nJ against its bound of
  36,747 nJ (0.2 % under); its idle power was not cut in this release.
* The derivative's layout needs the repair stage because the layout
  tool's antenna check passes nets that the sign-off's fails (OpenROAD
  lists them).
* The testbench's AXI master shares one result queue between the `STATUS`
  poller and the test sequence. The derivative's core-reset self-test
  case passed before release 1.5 only by the order of the earlier cases
  (run record *Reset faults*).
* Release 1.1's 16.4 mW workload target is missed on the counted macro
  power (16.429 mW in the ECO revision of 1.1).
* The sign-off's `rtl` check rested 13 of the derivative's 9,395 register
  states on random cycles (and 20 of the ECO revision's 8,721); the own proofs are complete. The RTL
  and guard proofs start every register at zero and leave scan shift out;
  the bank's miter covers bank 0's controller only.
* The four-state run has one stimulus; the benches took 55 s (ECO) and 65 s (derivative) in all in f16,
  past the 40 s at which the sign-off notes that it gets slow; the fault
  scripts of the testbench's cases are run by hand; the DRC takes the
  memories as black boxes; the views' slow and fast SPEF are scaled from
  the typical.
