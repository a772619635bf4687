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

Three revisions are delivered, all from one base layout:

* **base**: guards the scan row and the row after it against writes. From
  release 1.3 it holds islands of spare cells beside the logic that a late
  change is most likely to touch.
* **ECO**: the base's routed layout with one functional change, made by a
  scripted stage: a 2-bit field `CTRL.GUARD` widens the tear guard to 1 to
  4 rows after the scan row.
* **metal** (release 1.3): the ECO revision changed in metal only, so that
  `CTRL.GUARD` resets to 1; no cell is added or moved.

This is **release 1.3**, in progress and **not signed off**. Its base and
ECO revision replace release 1.2's as the databases that the chip tapes
out: the metal revision's front end is release 1.3's ECO revision, so a chip
built from release 1.2's database cannot take the metal change. Release 1.2,
the last signed-off release (100 MHz, run f11), stays buildable from its
commit ec76801; the release notes
([doc/release_notes.rst](doc/release_notes.rst)) give every release's
figures, changes and open points, and the commits of the earlier ones.

![Routed layout of the base revision](doc/layout.png)

The picture shows the base revision of release 1.2, drawn by the finish
stage of run f11 from its final DEF (release 1.3: TBD(1.3)). The ECO
revision's is in [doc/layout_eco.png](doc/layout_eco.png).

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless stated,
with `clk` at 10.000 ns, from the fresh-clone run named in each column
(`make signoff SIGNOFF_FLAGS=--record`, empty `build/`);
[runs/signoff.csv](runs/signoff.csv) holds the recorded figures. Release
1.2's figures are in the release notes.

| Target | Specification | Base (run TBD(1.3), commit TBD(1.3)) | ECO (run TBD(1.3), commit TBD(1.3)) | Metal (run TBD(1.3), commit TBD(1.3)) | Source |
|---|---|---|---|---|---|
| Core clock `clk` | 100 MHz (10.000 ns), setup uncertainty 0.33 ns; `axi_clk` 20.000 ns, timed with `clk` | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `slack`, worst over the three modes and three corners |
| Scan shift and capture | 25 MHz (40 ns), tester budget 16 ns each way | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `slack` |
| Hold | 50 ps uncertainty, every mode, slow and fast corners | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `slack`, fast corner |
| Clock gating checks | enable setup and hold at every gate, all three modes, every corner | TBD(1.3) | TBD(1.3) | TBD(1.3) | `make clock-gates`; sign-off `slack` |
| Clock slew | at most 150 ps at typical (sign-off); at most 0.15 ns at slow and fast in every mode (own check) | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `clocks`; `make clock-gates` |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, scan 5.0 ns in `func` and 16 ns in `shift` and `capture`, each way | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `slack`, `sdc` |
| Outline, pins, grid | die and every pin's place and layer of release 1.1.1; grid unchanged | TBD(1.3) | TBD(1.3) | TBD(1.3) | `make abstract`, `scripts/check_floorplan.py`, sign-off `frozen` |
| Abstract | LEF obstructions only on the L-shape outside the keep-out; the L-shape on the `OVERLAP` layer | TBD(1.3) | TBD(1.3) | TBD(1.3) | `make abstract` |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `routing`, `scripts/check_tm2_spacing.py`, `scripts/check_grid_frozen.py` |
| Clock tree | memories ahead of their bank's registers by what the read needs, clock-pin slew under 0.2 ns, hold into the macro pins at the fast corner | TBD(1.3) | TBD(1.3) | TBD(1.3) | layout's tree report, sign-off `clocks` and `slack` |
| Spare cells | 16 islands of about 18 cells beside their units, inputs tied low, fixed | TBD(1.3) | TBD(1.3) | TBD(1.3) | floorplan check |
| Static IR drop | 3% per rail, at the counted macro power | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `ir` |
| Power | the workload frame's energy at 100 MHz within 5% of 1.2's; the sign-off's macro power within 2% of the count | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `power` with `power.macro_mw`, `scripts/macro_power.py` |
| Throughput | `frame_cycles` at most 39,168 | TBD(1.3) | TBD(1.3) | TBD(1.3) | bench `test=workload` |
| Line latency | at most 7 cycles | TBD(1.3) | TBD(1.3) | TBD(1.3) | bench, every run |
| Resets | `rst_n` 6 `clk` cycles, `axi_rst_n` 4 `axi_clk` cycles, from any start | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `gatesim`, `make random-start` |
| Size | about 31,000 cells | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `size`, `placement` |
| Change size | at most 400 cells added or moved | - | TBD(1.3) | TBD(1.3) | sign-off `frozen`, goal `eco_cells` |
| Frozen | ECO: macros, pins, clock tree and grid of the base, new flops on existing leaves and chains; metal: every cell in place, base layers, clock tree, TopMetal1/2 | - | TBD(1.3) | TBD(1.3) | sign-off `frozen`, `make eco-frozen` |
| Metal only | no front-end layer and no net but the changed ones differs from the ECO revision | - | - | TBD(1.3); masks changed: TBD(1.3) | DEF and GDS compares (TBD(1.3)) |
| Equivalence | RTL changes proved at the ports; each changed revision proved against its patched RTL | TBD(1.3) | TBD(1.3) | TBD(1.3) | `make rtl-proofs`, `make guard-proof`, `make eco-equiv`, sign-off `equiv`, `rtl` |
| DRC and LVS | clean, no waiver | TBD(1.3) | TBD(1.3) | TBD(1.3) | sign-off `drc`, `lvs` |

## Documents

The specification ([doc/spec.rst](doc/spec.rst)) gives the function,
floorplan, clocking, budgets and the engineering change, the interface note
([doc/interface.rst](doc/interface.rst)) the ports, registers and the
outcome wherever requests meet, and the integration notes
([doc/integration.rst](doc/integration.rst)) what the chip provides and
gets. `doc/` also holds the design review, the microarchitecture, the bank
models and the release notes. The runs and their records are listed in
[runs/README.rst](runs/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file; `dsib_pkg.sv` holds the sizes, `dsib.sv` the top level |
| `tb/` | self-checking top testbench (`design.json` lists its runs) and a simulation model of the clock-gate cell |
| `tests/` | unit benches, the scan shift, four-state and random-start benches, the fault scripts of the top testbench's cases, and test inputs (`tests/cases/`) |
| `eco/` | the changes as patches: `rtl.patch`, `tb.patch` and `design.json` of the ECO revision, and in `eco/metal/` those of the metal revision |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement, scan, clock tree, routing, finish, the ECO stage and the views; settings in `flow/config.mk` |
| `scripts/` | the ECO patch finder, the project's own layout checks and pictures |
| `signoff/` | sign-off configurations of each revision, the locked limits, and the pending list `signoff/pending` (empty while nothing is open) |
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
| `make signoff` | the three revisions to GDS, their sign-off configurations and the project's own checks |
| `make release` | after `make signoff SIGNOFF_FLAGS=--record`, the three configurations with the release bars |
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
| `make macro-power` | after `make signoff` and `make power-breakdown`, each macro's writes and reads counted from each power run's activity and priced from the Liberty, against the share that its configuration sets in `power.macro_mw` (2%), for the workload and idle runs of both revisions, after `make macro-power-faults` (fourteen damaged runs in `tests/cases/macro_power` and an energy bound, each of which must fail); `make signoff` runs the workload runs; `make macro-power-share MACRO_SHARE_RUN=<run>` prints the share that a run's count gives |
| `make abstract` | the die and pins of the base's final layout against the abstract of release 1.1.1 in `flow/abstract_1_1_1.txt`, and the LEF's obstructions and `OVERLAP` shape against the L-shape of the die less the keep-out, also run by `make signoff` (`make eco-abstract` for the change; `make abstract-table` writes the table; `make abstract-faults` runs the check on fifteen bad inputs) |
| `make model` | the Murphi models of the bank (outside CI; needs the `rumur` package) |
| `make metal` | the metal stage on the ECO revision's routed database (`flow/metal.tcl`), `build/eco/metal/layout/final.gds`; `make metal-compare` compares its routed DEF net by net and its GDS layer by layer with the ECO revision's (`make metal-compare-faults` on damaged copies), `make metal-equiv` proves it against its patched RTL, `make metal-bench` runs its bench |

`make ci` is the test command (`.ci/run` installs what it needs and calls
it): the sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks of each configuration, synthesis and the flow through placement with
the checks of the placed design, the equivalence proof of the placed netlist,
`signoff run --early`, the unit benches, the random-start runs and the
proofs. The steps run side by side as their prerequisites pass; the steps,
their jobs and CI's measured time are in the release notes.

## Status

Release 1.3 is in progress and not signed off. Release 1.2 is signed off
in both revisions: in run f11, `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of ec76801 ended in SIGNOFF PASS for both configurations with
every own check passing, and `make release` passed
([runs/signoff_release.rst](runs/signoff_release.rst)).

Closed:

* Releases 1.0 to 1.2, each signed off in both revisions, and the 1.2
  layout also at the 90 MHz grade (run g1). The release notes list what
  each release closed.

Open in release 1.3 (TBD(1.3) where a figure is due):

* Spare-cell islands in the base, and base and ECO revision closed again
  with them at 100 MHz: TBD(1.3).
* The metal revision with its stage, DEF and GDS compares, proof,
  verification and hand-off views, and the metal and via masks that it
  changes: TBD(1.3).
* The abstract's obstructions on the L-shape outside the keep-out, checked
  against the specification's die and keep-out: TBD(1.3).
* Macro power in the sign-off through `power.macro_mw`, so that its power
  and IR drop rest on the counted macro power. In release 1.2 the drop at
  the counted power was an estimate (0.111% likely, 1.39% at most).
  TBD(1.3).
* `signoff/pending` lists each open miss with its figure. It is empty
  while nothing is open.

The main weak points listed for release 1.2 (the release notes give all
of them in full):

* Release 1.1's workload target of at most 16.4 mW is missed on the
  counted macro power (16.429 mW in the ECO revision of 1.1).
* In f11 the sign-off's `rtl` check rested 37 of 29,114 compare points of
  the ECO revision on random cycles. The revision's own two-step proof is
  complete.
* The RTL and guard proofs start every register at zero and leave scan
  shift out. The bank's miter covers bank 0's controller only.
* The four-state simulation runs one stimulus. The reset sweep leaves out
  a late synchronizer, `STATUS.PROT_ACTIVE` and scan rows other than 0.
* In f11 the gate-level runs took 43 s (base) and 65 s (ECO), past the
  40 s at which the sign-off notes that they get slow.
* Survivors of the extra mutant draws are proved for the drawn instances
  only, and the fault scripts of the top testbench's cases are run by hand.
* The sign-off's DRC takes the memories as black boxes and leaves out the
  density rules. The views' slow and fast SPEF are scaled from the typical
  extraction, and the abstract's grid connection at chip level has not
  been tried.
