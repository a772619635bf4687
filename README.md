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

![Routed layout](doc/layout.png)

## Targets and results

Figures are from the whole sign-off run f3 (`make signoff`, which ended in
SIGNOFF PASS; its main figures equal those recorded in
[runs/signoff.csv](runs/signoff.csv)) on the layout of commit 1afc745, at
the slow corner (1.08 V, 125 C) with 5% OCV unless stated. The tool versions
are in [tools/README.rst](tools/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk` | 90 MHz (11.111 ns), setup uncertainty 0.33 ns | setup slack +1.230 ns, worst over both modes and three corners | sign-off `slack`, f3 |
| Register clock `axi_clk` | 45 MHz, `clk` / 2, synchronous | timed with `clk`; 0.2 ns pin skew allowance added to the uncertainty | sign-off `slack`, f3 |
| Scan shift | 25 MHz (40 ns), `shift` mode | timed as its own mode | sign-off `slack`, f3 |
| Hold | 50 ps uncertainty, slow and fast corners | +0.053 ns (shift, fast) | sign-off `slack`, f3 |
| Port budgets | links 4.4 ns, pixel stream and `te` 5.0 ns, AXI 11 ns, each way | met, from the mean clock arrival | sign-off `slack`, `sdc`, f3 |
| Outline | 3:2 at 52% starting utilization, keep-out of about a tenth in the NE corner | 4,365.72 x 2,910.60 um; 52.03% of the core less the keep-out; keep-out 1,387.68 x 915.60 um, 10.00% of the die | `scripts/check_floorplan.py`, f3 |
| Edges | link A west, link B east, pixel stream south, AXI north | as specified, 238 signal pins | `scripts/check_floorplan.py`, f3 |
| Layers | signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | no signal above Metal5; TopMetal2 lines at most 5 um wide, none closer than 5 um | sign-off `routing`, `scripts/check_tm2_spacing.py`, f3 |
| Static IR drop | 3% per rail | 0.13% on VDD, 0.14% on VSS (1.6 mV), fed at the ring's west and east edges | sign-off `ir`, f3 |
| Throughput | `frame_cycles` at most 39,168 | 38,806 | bench `test=workload` |
| Line latency | at most 7 cycles | 6 in the workload, 7 at most in every run | bench, every run |
| Size | about 31,000 cells | 31,928 cells after synthesis, queue depth 3; 873,251 um2 of cells | sign-off `size`, f3 |
| DRC and LVS | clean, no waiver | 0 DRC markers (main and extra rules), LVS clean | sign-off `drc`, `lvs`, f3 |
| Power | (activity of the workload) | 21.6 mW at the typical corner | sign-off `power`, f3 |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: function, clocks and resets, floorplan and clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | unit interfaces and their timing |
| [doc/bank_model.rst](doc/bank_model.rst) | the Murphi models of the bank's write ordering and what they found |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/README.rst](runs/README.rst) | table of runs and the records that decided the floorplan, channels, clock tree and sign-off |
| [tools/README.rst](tools/README.rst) | the design tools, their versions and which runs each step |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dsib_pkg.sv` holds the sizes, `dsib.sv` the top level |
| `tb/` | self-checking top testbench (`design.json` lists its runs) and a simulation model of the clock-gate cell |
| `tests/` | unit benches, the scan shift and four-state benches, and test inputs (`tests/cases/`) |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement, scan, clock tree, routing, finish; settings in `flow/config.mk` |
| `scripts/` | the project's own layout checks and pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the design tools (see [tools/README.rst](tools/README.rst)) |

## Building

The project needs the installed `signoff` command, which is its sign-off,
and the design tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), with OpenROAD,
Verilator, KLayout, Python 3 with the klayout module, and the IHP SG13G2 kit
in `$PDK_ROOT` (default `/opt/pdk`). `build/` may be a link to a cache
folder; every result is rebuilt from committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: CI's checks (see below) |
| `make synth` | synthesized netlist `build/synth/dsib.v` |
| `make place` | floorplan, power grid, scan and placement, `build/layout/2_place.def` |
| `make finish` | clock tree, routing, fill, `build/layout/final.def` and `final.gds` |
| `make signoff` | the whole sign-off run on the final layout, with the project's own checks |
| `make model` | the Murphi models of the bank (outside CI; needs the `rumur` package) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`,
synthesis, the flow through placement, checks of the placed design
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, and the floorplan and scan targets), the equivalence
proof of the placed netlist against the RTL and `signoff run --early` on the
placed design. `.ci/run` installs what it needs and calls it.

## Status

The base revision is **signed off**: the whole run f3 of `make signoff`
(commit 1afc745, 53 minutes) ended in SIGNOFF PASS, 30 checks passed and
four not applicable, and the project's own checks beside it passed. The
runs that led there are in [runs/README.rst](runs/README.rst), the last in
[runs/signoff_first.rst](runs/signoff_first.rst).

RTL freeze is declared at commit beecade, the last change to `rtl/`: 31,928
cells after synthesis, `WRITE_QUEUE_DEPTH` = 3, die 4,365.72 x 2,910.60 um,
keep-out 1,387.68 x 915.60 um in the northeast corner, and 52.03%
utilization of the core less the keep-out at the floorplan. From here on, an
RTL change needs a reason from a report, a review or a failing test, named in
its commit.

Closed:

* The full RTL, at full size, with the Murphi models of the bank's write
  ordering run before the bank RTL (`make model`, 3.2 minutes, no error).
* The testbench: nine runs, all passing on the RTL and on both netlists from
  random and all-ones start states; coverage 100% of lines and branches;
  mutants 30 of 30 and 20 of 20 in control logic.
* The layout to GDS: floorplan, grid, scan (eight chains), clock trees,
  routing with no overflow, fill, and the whole sign-off passing in run f3.
* The project's own checks in `make signoff`: TopMetal2 spacing, floorplan
  and scan targets on the final DEF, the four-state check of the RTL and the
  scan shift through every chain of the final netlist, each seen to fail on a
  bad input.

Open:

* `signoff/pending` holds `planned_cells`: the locked planned size of 62,000
  cells is twice the specification's estimate of 31,000.
* The functional ECO (a 2-bit tear-guard field) has not been started.
* Known weak points: sign-off's `rtl` check rests one compare point on random
  runs; its DRC runs without the density rules and takes the memories as
  black boxes; the controllers of banks 0, 4, 5 and 9 sit towards the
  spine's centre rather than along their own macros; the grant path keeps
  about 1.1 ns of slack once the macro clock advance is taken off, not the
  4 ns the plan assumed.
