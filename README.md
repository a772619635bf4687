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

Four levels are delivered. Three are the first chip's revisions, all from
one base layout:

* **base**: guards the scan row and the row after it against writes. From
  release 1.3 it holds islands of spare cells beside the logic that a late
  change is most likely to touch.
* **ECO**: the base's routed layout with one functional change, made by a
  scripted stage: a 2-bit field `CTRL.GUARD` widens the tear guard to 1 to
  4 rows after the scan row.
* **metal** (release 1.3): the ECO revision changed in metal only, so that
  `CTRL.GUARD` resets to 1; no cell is added or moved.

The fourth, `dsib_compact` (release 1.4), is a derivative for a second chip
that places its PLL beside the block: the metal revision's function,
synthesized afresh and laid out from the start on a plain rectangle of
4,290.84 x 2,037.42 um (8.742 mm2, against 12.71 mm2) with no keep-out.

The last signed-off release is **release 1.4** (run f15, fresh clone of
commit b32deb0). Release 1.5 adds a memory self-test (MBIST) to
`dsib_compact`, which keeps its name, die, pin table and outline; its
design, benches, layout and checks are on main, and its one-pass release
run is still to be made (see *Status* and *Release 1.5 in progress*). The
first chip's three levels are release 1.3's databases unchanged: their
rebuilt final DEFs equal release 1.3's byte for byte, which `make signoff`
checks. Release 1.4 stays buildable from its commit b32deb0 and release 1.3
(run f13) from d5876d3; the release notes
([doc/release_notes.rst](doc/release_notes.rst)) give every release's
figures, changes and open points, and the commits of the earlier ones.

![Routed layout of the compact derivative](doc/layout_compact.png)

The picture shows the compact derivative, drawn by the finish stage of run
f15 from its final DEF: the ten macros in two rows, the spine between them,
the AXI, clock and reset nets dropping through the north gap and the pixel
and test nets through the south gap. The first chip's base and ECO
revisions are in [doc/layout.png](doc/layout.png) and
[doc/layout_eco.png](doc/layout_eco.png) (run f13).

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated,
with `clk` at 10.000 ns, from run f15 (`make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of commit b32deb0, empty `build/`, all four columns);
[runs/signoff.csv](runs/signoff.csv) holds the recorded figures and the
[release record](runs/signoff_release.rst) the sign-off's report lines.
The first chip's figures equal those of release 1.3 (run f13), since its
layouts are unchanged. The derivative is held to the first chip's targets
but for its outline, which has its own (marked *derivative*).

| Target | Specification | Base | ECO | Metal | Compact | Source |
|---|---|---|---|---|---|---|
| Core clock `clk` | 100 MHz (10.000 ns), setup uncertainty 0.33 ns; `axi_clk` 20.000 ns, timed with `clk` | +0.299 ns | +0.144 ns | +0.144 ns | +0.371 ns | sign-off `slack`, worst over the three modes and three corners |
| Scan shift and capture | 25 MHz (40 ns), tester budget 16 ns each way | +5.782 ns | +4.852 ns | +4.825 ns | +5.528 ns | sign-off `slack` |
| Hold | 50 ps uncertainty, every mode, slow and fast corners | +0.058 ns | +0.051 ns | +0.048 ns | +0.056 ns | sign-off `slack`, fast corner |
| Clock gating checks | enable setup and hold at every gate, all three modes, every corner | met: worst setup +0.731 ns, hold +0.339 ns | met: +0.699 / +0.345 ns | met: +0.699 / +0.343 ns | met: +1.104 / +0.273 ns | `make clock-gates`; sign-off `slack` |
| Clock slew | at most 150 ps at typical (sign-off); at most 0.15 ns at slow and fast in every mode (own check) | 54.8 ps; 0.119 ns | 55.5 ps; 0.119 ns | 55.5 ps; 0.119 ns | 58.6 ps; 0.132 ns | sign-off `clocks`; `make clock-gates` |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, scan 5.0 ns in `func` and 16 ns in `shift` and `capture`, each way | met; port registers within 0.169 ns of the mean | met; 0.169 ns | met; 0.169 ns | met; 0.122 ns | sign-off `slack`, `sdc`, `clocks` |
| Outline, pins, grid | die and every pin's place and layer of release 1.1.1; grid unchanged (*derivative*: at most 8.75 mm2, no keep-out, its own pin edges) | equal | equal | equal | its own: 4,290.84 x 2,037.42 um, 8.742 mm2, no keep-out, pins of its own table; aspect 2.106:1, utilization 68.86% | `make abstract`, `scripts/check_floorplan.py`, sign-off `frozen` |
| Abstract | LEF obstructions only on the L-shape outside the keep-out; the L-shape on the `OVERLAP` layer (*derivative*: the whole rectangle) | met, 7 layers and `OVERLAP` | met | met | obstructions and `OVERLAP` over the whole rectangle, pins of its table (thirteen damaged copies fail) | `make abstract` (fifteen damaged copies fail) |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | met | met; Metal5 grid as the base's | met; as the ECO revision's | met; grid as the base's, ring closed | sign-off `routing`, `scripts/check_tm2_spacing.py`, `scripts/check_grid_frozen.py` |
| Spare cells | 16 islands of about 18 cells beside their units, inputs tied low, fixed (*derivative*: every flip-flop within 300 um, about 2 to 3% of the cells) | 16 islands, 352 cells (288 logic, 64 ties), 2,757.9 um2, within 24.6 um of their units | the same, within 33.6 um; none used or moved | two used (an inverter and a NAND2 of the register file's island) | its own rule: 40 islands (16 at the units' flip-flop centroids, 24 for reach), 880 cells, 6,894.7 um2 (2.16%); every flip-flop within 288.5 um of one | `scripts/check_floorplan.py` |
| Static IR drop | 3% per rail, at the counted macro power | 0.108% (1.29 mV) | 0.108% (1.30 mV) | 0.108% (1.30 mV) | 0.115% (1.38 mV) | sign-off `ir` with `power.macro_mw` |
| Power | the workload frame's energy at 100 MHz within 5% of 1.2's (*derivative*: of the metal revision's in 1.3, 35,742 nJ); the sign-off's macro power within 2% of the count | 18.195 mW, 35,463 nJ (+1.0%); macros +0.01% | 18.336 mW, 35,740 nJ (+1.0%); +0.01% | 18.337 mW, 35,742 nJ; +0.01% | 17.955 mW, 34,997 nJ (-2.1% on the metal revision); +0.01% | sign-off `power` with `power.macro_mw`, `scripts/macro_power.py` |
| Throughput | `frame_cycles` at most 39,168 | 38,806 | 38,806 | 38,806 | 38,806 | bench `test=workload` |
| Line latency | at most 7 cycles | 6 | 6 | 6 | 6 | bench, every run |
| Resets | `rst_n` 6 `clk` cycles, `axi_rst_n` 4 `axi_clk` cycles, from any start | met | met | met, `CTRL.GUARD` 1 from the first cycle | met, `CTRL.GUARD` 1 from the first cycle | sign-off `gatesim`, `make random-start` |
| Size | about 31,000 cells | 28,203 after synthesis; 40,484 placed with 352 spares | 28,404; 40,711 placed | 40,711 placed | 28,424; 40,659 placed with 880 spares | sign-off `size`, `placement` |
| Change size | at most 400 cells added or moved | - | 341 added, 1 moved (`eco_cells` 342) | 0 added, removed, moved or resized; 5 nets routed again | - (laid out from the start) | sign-off `frozen`, goals `eco_cells`, `metal_cells` |
| Frozen | ECO: macros, pins, clock tree and grid of the base, new flops on existing leaves and chains; metal: every cell in place, base layers, clock tree, TopMetal1/2 | - | met | met | - | sign-off `frozen`, `make eco-frozen` |
| Metal only | no front-end layer and no net but the changed ones differs from the ECO revision | - | - | met; masks changed: Metal1 to Metal5, Via1 to Via4 | - | `make metal-compare` (DEF net compare, GDS layer compare; nine damaged copies fail) |
| Equivalence | RTL changes proved at the ports; each changed revision proved against its patched RTL | `rtl-proofs` passed; `equiv` | two-step proof EQUIVALENT; `equiv` | two-step proof EQUIVALENT; `equiv` | routed netlist EQUIVALENT to the metal revision's RTL; `equiv` | `make rtl-proofs`, `make guard-proof`, `make eco-equiv`, `make metal-equiv`, sign-off `equiv`, `rtl` |
| DRC and LVS | clean, no waiver | 0 violations; LVS clean | 0; clean | 0; clean | 0; clean | sign-off `drc`, `lvs` |

## Release 1.5 in progress

The memory self-test of the derivative, on main at the commit of this
README, not yet signed off in one pass. Figures from the derivative's
final layout d7 (commit 6fd7572, testbench of 515b1dc's parent): its whole
sign-off run d7_full passed 29 checks and failed only `record`, whose
recorded figures are release 1.4's; the own checks and the self-test's
power run w3 on the same layout ([run record](runs/compact_mbist.rst),
[release record](runs/signoff_release.rst)).

| Target | Specification | Compact, release 1.5 so far | Source |
|---|---|---|---|
| Timing at 10 ns | setup and hold >= 0, every mode and corner | +0.276 ns setup, +0.049 ns hold | sign-off `slack` |
| Clock slew | at most 0.15 ns slow and fast (own) | 0.126 ns (1.4: 0.132 ns) | `make compact-clock-gates`, d7 |
| Spare reach | every flip-flop within 300 um of an island | 258.3 um (1.4: 288.5 um); 47 islands, 1,034 cells, 2.21 % | `scripts/check_floorplan.py`, d7 final DEF |
| Outline | at most 8.75 mm2, no keep-out, 1.4's pin table | 8.742 mm2, pins of 1.4's table (abstract check and its thirteen damaged copies) | `make compact-abstract-faults` |
| Self-test length | 40,960 cycles plus drain, within 1 % | 40,988 cycles from the start to `DONE` on an idle block (unit bench); 40,992 from the `START` write to the `DONE` read (top bench) | `make compact-mbist-unit`, bench `FIGURE mbist_cycles` |
| Fault detection | every injected fault of the unit bench detected, the rest listed | 88 of 88 of the detectable classes, each with its exact count; 4 idempotent couplings within one half-word, the first listed escape, injected to show that they escape; the bench fails on a copy with one compare bit dropped | `make compact-mbist-unit`, `compact/tests/README.rst` |
| Self-test cases | S1, S3, S4, S7 and the plan's cases | pass in the twelve runs, on RTL and both netlists (`gatesim`); first frame after a test 38,796 cycles (bound 39,168) | sign-off `bench`, `gatesim`, `make compact-bench` |
| Throughput, latency | `frame_cycles` <= 39,168, line latency <= 7 | 38,806; 6 | bench |
| Frame energy | at most 36,747 nJ (5 % over 1.4's 34,997) | 18.838 mW, 36,718 nJ (0.08 % under the bound; 36,266 nJ on d5) | sign-off `power`, `scripts/macro_power.py` |
| IR drop | 3 % per rail, workload and self-test | self-test: 0.73 % (8.7 mV) at 169.0 mW (w3); workload: 0.117 % (1.4 mV) | `make compact-mbist-ir`, sign-off `ir` |
| Equivalence | routed netlist EQUIVALENT to the derivative's RTL | EQUIVALENT | `make compact-equiv`, sign-off `equiv` |
| DRC and LVS | clean, no waiver | 0; clean | sign-off `drc`, `lvs` |
| Sign-off memory | no more runs at once than 48 GiB holds, no swap | peak of each run's process tree: 15.96 GiB (`dsib`), 17.56 GiB (`dsib_compact`), 18.02 GiB (`dsib_eco`, with the derivative's run d7_full beside it), `dsib_metal` still running at this commit; swap removed | `scripts/signoff_queue.py`, `runs/signoff_memory.csv` |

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
| `eco/` | the changes as patches: `rtl.patch`, `tb.patch` and `design.json` of the ECO revision, and in `eco/metal/` those of the metal revision |
| `compact/` | the derivative's sources over the metal revision's: `rtl.patch`, `tb.patch`, the self-test's units in `compact/rtl/`, its `design.json`, and the self-test's unit bench with the project's memory model in `compact/tests/` |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement with the spare islands, scan, clock tree, routing, the derivative's repair stage, finish, the ECO and metal stages and the views; the first chip's settings in `flow/config.mk`, the derivative's in `flow/compact.mk` with its pin table |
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
| `make signoff` | the four levels to GDS, their sign-off configurations (started by `scripts/signoff_queue.py` only while their measured peaks fit the machine's memory; each run's peak and time in `build/records/signoff_memory.txt`) and the project's own checks, with the compare of the first chip's final DEFs against release 1.3's (`make first-chip-defs`, and `make first-chip-defs-faults` on a changed copy) |
| `make release` | after `make signoff SIGNOFF_FLAGS=--record`, the four configurations with the release bars |
| `make compact` | the derivative: its sources (`make compact-src`: the metal revision's with the memory self-test) synthesized afresh (`make compact-synth`), its layout with `flow/compact.mk` and the repair stage, `build/compact/layout/final.gds`; `make compact-check-floorplan`, `make compact-floorplan-faults`, `make compact-abstract-faults` and `make compact-equiv` check it, `make compact-pins` rewrites its pin table, and `make compact-study COMPACT_SETTINGS=<file> COMPACT_DIR=<folder>` takes another outline to global route, after which `make compact-pin-edges` counts the global-route demand along every macro's pin edge |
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
| `make rtl-proofs` | sequential miters of each RTL unit that differs from release 1.1.1 (both window generators) against that release's RTL in `tests/cases/rtl_1_1_1`, with both resets free, each with a faulty copy that must fail; `make signoff` runs it |
| `make guard-paths` | the change's guard paths per bank, setup or hold, on a routed layout with the sign-off's parasitics; `make signoff` runs both on the change at 100 MHz |
| `make macro-power` | after `make signoff` and `make power-breakdown`, each macro's writes and reads counted from each power run's activity and priced from the Liberty, against the share that its configuration sets in `power.macro_mw` (2%), for the workload and idle runs of both revisions, after `make macro-power-faults` (twenty-two damaged runs in `tests/cases/macro_power`, eight of them at the self-test's port, and an energy bound, each of which must fail); `make signoff` runs the workload runs; `make macro-power-share MACRO_SHARE_RUN=<run>` prints the share that a run's count gives (with `MACRO_SHARE_CONFIG=<configuration>` for a run of another workload) |
| `make compact-mbist-ir` | the derivative's power and IR drop during a memory self-test (`signoff/dsib_compact_mbist.toml`, 3% per rail), with its macro power counted at the BIST port, one access a macro in every cycle of the window |
| `make abstract` | the die and pins of the base's final layout against the abstract of release 1.1.1 in `flow/abstract_1_1_1.txt`, and the LEF's obstructions and `OVERLAP` shape against the L-shape of the die less the keep-out, also run by `make signoff` (`make eco-abstract` for the change; `make abstract-table` writes the table; `make abstract-faults` runs the check on fifteen bad inputs) |
| `make model` | the Murphi models of the bank (outside CI; needs the `rumur` package) |
| `make metal` | the metal stage on the ECO revision's routed database (`flow/metal.tcl`), `build/eco/metal/layout/final.gds`; `make metal-compare` compares its routed DEF net by net and its GDS layer by layer with the ECO revision's (`make metal-compare-faults` on damaged copies), `make metal-equiv` proves it against its patched RTL, `make metal-bench` runs its bench |

`make ci` is the test command (`.ci/run` installs what it needs and calls
it): the sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks of each configuration, synthesis and the flow through placement with
the checks of the placed design, the equivalence proof of the placed netlist
and `signoff run --early`, the same for the derivative, the unit benches,
the random-start runs and the proofs. The steps run side by side as their
prerequisites pass; the steps, their jobs and CI's measured time are in the
release notes.

## Status

Release 1.4 is **signed off** in all four levels in one pass: run f15,
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of b32deb0 with an
empty `build/`, gave SIGNOFF PASS for `dsib` (29 checks passed),
`dsib_eco` (30), `dsib_metal` (30) and `dsib_compact` (29), every own
check passed and the target ended with exit 0. `make release` then passed
all four in the same clone (30, 31, 31 and 30 checks, the record
compared). The first chip's three final DEFs equal release 1.3's (run f13)
byte for byte.

Release 1.5 is **open**: the memory self-test of `dsib_compact` is on main
(RTL, unit bench, testbench cases, layout, own checks, the self-test's
power and IR run, documents), and the one-pass release run of all four
levels from a fresh clone with no swap, `make signoff
SIGNOFF_FLAGS=--record` then `make release`, is still to be made. Until it
is, `dsib_compact`'s sign-off fails `record`, since `runs/signoff.csv`
holds release 1.4's figures (synthesized cells, area, power and others
grew with the self-test) and the self-test's two new bench figures; the
release run's `--record` writes them.

Closed:

* Releases 1.0 to 1.4; the release notes list what each closed.
* Release 1.5 so far: the self-test's RTL as the derivative's own
  sources, its registers and sequencing, the unit bench with injected
  faults, the testbench's cases and a better test for each mutant that
  survived, the layout with the pin-edge read at global route, the IR drop
  at the self-test's power, the derivative's own checks in `make signoff`
  and its unit bench and bench in CI; the sign-off memory queue, the
  measured peaks and the swap files removed (P1), the spare reach and
  clock slew margins improved (P2), the layout tool's command line in the
  stage keys (P3) and the spare log's wording (P4).
* `signoff/pending` is empty.

Known weak points (the release notes give them in full):

* Release 1.3 has no one-pass sign-off of its own commit: run f14 on
  d5876d3 failed `lock` in all three revisions, since the lock gained the
  derivative's limits after that commit, and its ECO and metal runs were
  stopped for memory. Release 1.4 signs the same three layouts off.
* Release 1.5 has no one-pass release run yet (above); the whole run
  d7_full of the final layout ran beside the memory measurements of the
  ECO and metal revisions, and the metal revision's (q5) had not ended at
  this commit.
* The self-test: the test's own length is 40,988 cycles on an idle block,
  and a burst held at a start in mid-traffic, with the word that the link
  keeps, is written after the test, so those pixels are not black; in a
  core reset `A_BIST_EN` falls one cycle after the enables (the reset gate
  in front of it made synthesis build the reset bypass so that the
  crossing check traced `rst_n` to every register); a count's saturation
  and one branch of the controller are not reached by any bench (the
  counts stop at 20,480); March C- with these backgrounds misses the
  classes that `compact/tests/README.rst` lists; one mutant of the
  derivative's bench survives (a bank's `run` inverted in its clock
  gate's enable: the clock runs while idle and a result clears one `clk`
  edge earlier, which no `axi_clk` edge samples). The self-test draws
  169.0 mW, over the plan's estimate of 157 mW.
* The derivative's layout needs the repair stage because the layout
  tool's antenna check passes nets that the sign-off's fails (OpenROAD
  lists them); its frame energy on the final layout d7 (36,718 nJ) is
  only 0.08 % under its bound of 36,747 nJ (36,266 nJ on d5), so the
  release run needs the self-test's idle power cut first (not yet
  measured by unit; one candidate is the 64-bit compare, which follows
  every functional read of the read register); its hold margin into the macros' BIST pins was +0.016 ns on d5
  and +0.049 ns on d7.
* The ECO revision's setup margin is +0.144 ns (+0.316 ns in 1.2), and the
  first chip's register-file island stands about 390 um from the flop that
  the metal change uses; both stay, since those databases are frozen.
* The metal stage holds other nets by FIXED wiring (the DEF compare is the
  safeguard); the testbench's AXI master shares one result queue between
  the `STATUS` poller and the test sequence.
* Release 1.1's 16.4 mW workload target is missed on the counted macro
  power (16.429 mW in the ECO revision of 1.1).
* The sign-off's `rtl` check rested 37 (ECO), 30 (metal) and 39
  (derivative) of 29,114 compare points on random cycles; the own proofs
  are complete. The RTL and guard proofs start every register at zero and
  leave scan shift out; the bank's miter covers bank 0's controller only.
* The four-state run has one stimulus; the benches took 41 to 85 s in f15 and the derivative's 49 to 58 s in release 1.5, past
  the 40 s at which the sign-off notes that it gets slow; the fault scripts
  of the testbench's cases are run by hand; the DRC takes the memories as
  black boxes; the views' slow and fast SPEF are scaled from the typical.
