First whole sign-off
====================

Run f1 is the first run of ``make signoff`` from placement to the checks:
the layout of the revised RTL at queue depth 3 (31,928 cells from synthesis,
8,685 flops), taken through ``make place cts route finish`` and then the
sign-off command with the project's own checks beside it. Trial r2 of
`cts_route_first <cts_route_first.rst>`_ had failed only the electrical
check, on ports that met logic with no buffer between. Run f2 is the same
layout after the fixes below, run once with ``--record``. Run f3 is
``make signoff`` on that layout again after the testbench change for the
gate-level runs, and it passed.

Stage times
-----------

Each stage ran on 4 threads. The machine held one such job at a time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - floorplan and placement
     - 11 s
   * - clock trees and their repair
     - 36 s
   * - global and detailed routing
     - 22 s
   * - finish (DEF, netlist, GDS, picture)
     - 17 s
   * - sign-off command, whole
     - 48 min in f1, 53 min in f3 (DRC with the extra rules ends last)
   * - TopMetal2 spacing, floorplan, four-state and scan shift checks
     - under 1 min together

Port buffers
------------

The trial's electrical check read::

  fail port_buffers: 130 ports meet logic with no buffer or pad between:
  axi_araddr[10], axi_araddr[11], axi_araddr[4], axi_araddr[5], ...

Placement had inserted no port buffers. The placement stage now runs
``buffer_ports`` after the scan chains are stitched and before design
repair. It put buffers on 115 inputs and 77 outputs. It leaves out clock
inputs, constant ports and inputs under case analysis, so the stage then
looks at every other port whose net holds anything but a single buffer and
inserts one by hand, with ``insert_buffer``. In this run that was
``test_mode`` alone, whose only load after global placement was a repair
inverter. That buffer is set dont_touch so that later repairs keep it. The
repairs of the tree and route stages kept every port buffer, and the final
DEF has no switching port that meets anything but a buffer.

The check asks nothing of the ports that never switch. 38 inputs are never
read (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_wdata[31:1]``,
``axi_wstrb[3:1]``), and ``axi_bresp[0]`` and ``axi_rresp[0]`` are tied to 0
through a buffer. The structure check then listed them::

  fail constant_output: 2 constant outputs not listed under [[allow]]
  fail unread_input: 38 unread inputs not listed under [[allow]]

They follow from the register map in ``doc/interface.rst``. The slave ignores
address bits 1:0, ``CTRL.PRIO`` at bit 0 is the only writable field, a
counter clears on any write, and the slave answers only ``OKAY`` or
``SLVERR``. ``signoff/dsib.toml`` lists them under ``[[allow]]`` with these
reasons.

Failures of the whole run
-------------------------

The whole run ended with::

  SIGNOFF FAIL dsib (not signed off): 27 passed; failed: gatesim, crossings, record

The electrical check passed all 19 items, and slack, clocks, routing,
antenna, DRC (main and extra rules) and LVS passed as well.

**crossings.** The shift mode's entry failed on one of its two names::

  fail other/rst_n: axi_rst_n: matches no crossing that an earlier entry has
  not taken

While shifting, every register takes its scan input, so a reset pin crosses
only where it reaches a memory. ``rst_n`` does, through the bank enables.
``axi_rst_n`` meets only register data and the AXI ready outputs. The entry
named a crossing that the design does not have. It now lists ``rst_n`` alone,
and ``--only crossings`` passed 4 of 4 items.

**scan shift.** The project's own scan shift check stopped before the
simulation::

  trace_chains: chain 0 after 56 flops reaches nothing

Each ``scan_out`` bit is now driven by its port buffer directly, so the
netlist has no ``assign`` for it, and the chain tracer found ports only
through ``assign`` statements. The tracer now also takes a net named as an
output port for that port, and counts only ``scan_out`` ports as chain ends.
All eight chains then shifted (8,685 flops, 1,235 to 2,412 bits checked each).
The tracer still fails on the synthesized netlist and on a copy of the final
netlist with one ``scan_out`` buffer cut.

**gatesim.** The run ``test=resets`` failed on both netlists and from every
start state::

  fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL,
  after: ERROR [cycle 234575] link A took no word for 20000 cycles

The RTL passes this run, so we rebuilt the sign-off's gate-level bench in
a scratch folder with a monitor on the reset select. Once ``test_mode`` rises,
the AND of ``test_mode`` and ``rst_n`` (cell ``_24348_``) reads 0 for the rest
of the run while both of its inputs read 1. The core therefore stays in
reset, and the link's ready falls two cycles later. Built with ``-O0``, the
same bench stops at cycle 20,024 on an AXI time-out instead. The netlist's
gates are those of the RTL. ``make equiv`` proves the placed netlist equal to
the RTL with ``test_mode`` free, and the scan shift run, with ``test_mode``
and ``scan_en`` high, passes. For f2 we listed it in ``signoff/pending`` as a
tool row, so f2 ended with ``SIGNOFF OPEN dsib (not signed off): 28 passed;
open: gatesim``.

The simulation does not carry the testbench's writes to ``test_mode`` and
``rst_n``, made inside the test methods, into the netlist's gates. The
testbench now copies the reset and test-mode pins from a module process,
and its test-mode windows follow the pins exactly, since in the team
simulator both the RTL and the netlist had also failed its check that the
AXI readies are low in reset, at cycle 214,610. ``gatesim`` then passed 18
of 18 items in f3, and the tool row was removed.

**record.** No ``runs/signoff.csv`` existed. Run f2 wrote its 15 figures
there, and in f3 the record check passed 17 of 17 items.

Run f3 ended with::

  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the TopMetal2 spacing, floorplan, four-state and scan shift checks all
passed, so ``make signoff`` exited with 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - f1 to f3
   * - Setup WNS, worst mode and corner (ns)
     - +1.099
     - +1.231
   * - Hold, worst of all modes and corners (ns)
     - +0.014 (func fast)
     - +0.053 (shift fast)
   * - Ports meeting logic without a buffer
     - 130
     - 0
   * - Global route overflow (adjusted / real)
     - 3 / 0
     - 4 / 0
   * - Router violations, antenna faults, DRC markers
     - 0, 0, not run
     - 0, 0, 0
   * - Cell area (um2)
     - 971,421 (depth 4)
     - 873,250 (depth 3)
   * - Power (mW)
     - not run
     - 21.6
   * - ``frame_cycles``, ``line_latency``
     - not run
     - 38,806, 6

The TopMetal2 spacing check found no TopMetal2 line wider than 5 um (61
merged shapes, closest 5.0 um apart). The floorplan check passed every item
on the final DEF, with 52.03 % utilization against the keep-out at the
floorplan and the densest bank strip at 56.6 %. The four-state check passed.

Not checked
-----------

* DRC ran without the density rules, and the memories are black boxes to
  DRC and LVS.
* The ``rtl`` check rests one compare point
  (``g_bank[8].u_bank.u_sram.u_macro/A_DIN[13]``) on random cycles.
* The figures in ``runs/signoff.csv`` come from f2, before the testbench
  change, and f3 gave the same.
