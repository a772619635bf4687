Power of release 1.0.1
======================

Release 1.0.1 gates only the write-queue entries, one integrated clock gate
per entry. Every other flop sees each edge of its clock. Before any other
register goes behind a gate, we measure where the power of 1.0.1 goes, by unit
and by clock group, in the workload run and with both links idle. These are
the "before" figures of the power recovery, and the same commands give the
"after" figures on the gated design.

All runs are the sign-off's ``power`` check alone (``--only power``), on
commit abdaf52 (RTL of release 1.0.1). The checkout stood at 07b953d, which
changes only unit-bench scripts, so its RTL, testbench, constraints and
sign-off configurations are those of the release. The layouts are the release's own
(base ``final.def`` sha256 87eb75ea..., change ``final.def`` a7aba454...),
and nothing was rebuilt. The check pulls what it needs by itself: it exports
the layout, extracts the typical SPEF, builds the final netlist into the
testbench and counts the activity of every pin in the run ``test=workload``,
then runs OpenSTA at the typical corner (1.2 V, 25 C).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Window (ns)
     - power_mw
   * - p1
     - ``signoff/dsib.toml``
     - 0 to 2,165,634 (whole run)
     - 21.851
   * - p2
     - ``signoff/dsib_eco.toml``
     - 0 to 2,165,723 (whole run)
     - 21.886
   * - p3
     - ``signoff/dsib_idle.toml``
     - 600,000 to 2,160,000
     - 19.735
   * - p4
     - ``signoff/dsib_eco_idle.toml``
     - 600,000 to 2,160,000
     - 19.771

p1 and p2 repeat the release record (21.85 and 21.89 mW), so the activity and
parasitics are the ones that the record was made with. ``make power-breakdown``
then ran the two idle configurations again on p1 and p2 (runs p5 and p6, in
``build/signoff/dsib_idle`` and ``dsib_eco_idle``). They gave 19.735 and
19.771 mW and the same breakdowns as p3 and p4.

Breakdown
---------

``scripts/power_breakdown.py`` reads a power run's folder: the
``power/instances.tsv`` table, ``report.json``, the final netlist, the
Liberty files and SDC that the run used, and the pin activity. It traces each
clock from its port through buffers and clock gates to the clock pins, so a
tree cell is known by its clock and by whether it sits above or below a gate,
and a flop by its clock and whether a gate drives it. A cell named in a unit's
hierarchy belongs to that unit. Cells that synthesis and the layout left
without a hierarchical name belong to the unit of most of their loads, which
is found from the registers back. The script fails on a row it cannot read, a
missing column, an instance of the netlist without a row, or a table whose sum
misses ``power_mw`` by more than 0.1 %. We saw it fail on a copy of the p1
folder whose row for ``clkbuf_leaf_1_clk_drop17581`` had lost its leakage
field, and on one without the row of ``clkbuf_0_clk`` (0.07 % of the power,
inside the tolerance, so only the netlist check caught it)::

  power_breakdown: FAIL: build/p1_damaged/power/instances.tsv:230910: unparsed line: 'clkbuf_leaf_1_clk_drop17581\tsg13g2_buf_16\t...'
  power_breakdown: FAIL: 1 instances of build/p1_damaged/layout/final.v have no row in the power table, clkbuf_0_clk among them

Small damaged tables stay in ``tests/cases/power_breakdown``, and
``make power-breakdown`` checks that each still fails before it reads the real
runs.

By clock group
~~~~~~~~~~~~~~

Figures in mW. The group sums agree with the sign-off's own figures of each
run: flops are its ``sequential_power_mw`` (13.026 in p1), the gates and the
tree its ``clock_power_mw`` (6.771 in p1).

======================================= ======= ======= ======= =======
Group                                    p1      p2      p3      p4
======================================= ======= ======= ======= =======
clk flops on the free clock (3,229)      12.039  12.046  12.005  12.013
clk flops behind a gate (5,400)           0.878   0.878   0.012   0.012
clock gates (60)                          0.083   0.083   0.081   0.081
clk tree above the gates                  6.536   6.543   6.536   6.543
clk tree below the gates                  0.043   0.043   0.001   0.001
axi_clk flops, all free (56 and 62)       0.109   0.117   0.109   0.117
axi_clk tree                              0.109   0.111   0.109   0.111
combinational                             1.808   1.820   0.846   0.858
macros                                    0.245   0.245   0.036   0.036
total                                    21.851  21.886  19.735  19.771
======================================= ======= ======= ======= =======

A flop on the free clock draws 3.73 uW on average in p1 (3.2 uW in the banks,
4.2 uW in the link receivers), nearly all of it at its clock pin, and about as
much in p3 when its data do not move. A gated queue-entry flop draws 0.16 uW
in p1.

By unit
~~~~~~~

The clock tree is kept apart by clock. Its buffers that drive clock pins
directly are also counted with the unit of most of those pins (last column,
p1); the trunk above them is 2.347 mW on ``clk`` and 0.061 mW on
``axi_clk``.

======================= ======= ======= ======= ======= ===========
Unit                     p1      p2      p3      p4      leaf tree
======================= ======= ======= ======= ======= ===========
u_link_a                  2.563   2.563   2.375   2.375   0.576
u_link_b                  2.539   2.540   2.350   2.350   0.528
u_win_a                   1.629   1.629   1.495   1.495   0.440
u_win_b                   1.463   1.463   1.359   1.359   0.349
u_scan                    1.512   1.520   1.516   1.524   0.437
u_counters                0.526   0.526   0.526   0.526   0.163
u_regs                    0.156   0.175   0.156   0.175   0.048
banks, all ten            4.728   4.728   3.268   3.268   1.739
reset synchronizers       0.012   0.012   0.012   0.012
top-level port logic      0.033   0.033   0.034   0.034
clock tree clk            6.579   6.586   6.537   6.544
clock tree axi_clk        0.109   0.111   0.109   0.111
======================= ======= ======= ======= ======= ===========

The banks draw 0.45 to 0.51 mW each in p1 and 0.32 to 0.33 mW in p3. Summed
over the ten, in p1: read register and bank control 2.012 mW, queue A 0.903,
queue B 0.917, arbiter 0.431, merge unit 0.119, SRAM wrapper with its macro
0.343. The change (p2) adds 0.035 mW, in the register file, the scan-out and
their clock leaves, where its guard flops are.

Gated queue entries against their push rate
-------------------------------------------

The workload writes one 320 x 240 frame on each link. At four pixels per
64-bit word that is 19,200 words per link, and with rows interleaved over ten
banks 1,920 words reach each bank's queue of each link. The three entries of a
queue are filled in turn, so each entry takes 640 pushes. Over the p1 window
of 2,165,634 ns that is 295,500 pushes per second per entry (1.48 million per
second during the 38,806 cycles in which the links write). The activity
agrees: bit 0 of every queue's write pointer toggles 591,051 times per second,
1,280 times in the run, which at two toggles per three pushes is 1,920 pushes.

The gate also opens while the core reset is asserted, which the synchronizer
holds for 26.5 cycles after power-up (``u_rst_core.stage_second`` high for
0.999864 of the run). Each entry gate should therefore give 640 + 27 = 667
pulses. The sign-off's activity gives every one of the 60 gates, in both
revisions::

  g_bank[*].u_bank.u_queue_a.g_entry[*].u_gate.u_cell  30 gates  GCLK 6.16e+05 toggles/s  0.342 % of clk  667.0 pulses each
  g_bank[*].u_bank.u_queue_b.g_entry[*].u_gate.u_cell  30 gates  GCLK 6.16e+05 toggles/s  0.342 % of clk  667.0 pulses each

against 1.80002e+08 toggles per second on ``clk``. The flops behind each gate
carry the same rate at their clock pins. In p3 every gate output is still. The
sign-off therefore reads gated clock activity from the workload and does not
assume the clock's rate, so no pending row is needed for it.

The idle case
-------------

In the workload run the links send their last words at edges 38,842 (link A)
and 38,843 (link B), about 0.432 ms, and the panel scans on to the end of its
frame. The run then reads the counters, windows and ``CTRL`` and stops at
2,165,634 ns. The idle window of ``signoff/dsib_idle.toml`` runs from
600,000 ns, long after the queues and merges have drained, to 2,160,000 ns,
before those register reads. In p3 the activity confirms it: ``lnka_valid``,
``lnkb_valid``, every AXI valid, ``rst_n``, ``axi_rst_n`` and ``te`` have no
toggle in the window, and ``pix_valid`` toggles 224,359 times per second.
The configuration includes ``signoff/dsib.toml`` and adds only the window, and
``signoff/dsib_eco_idle.toml`` does the same for the change.

Note that the testbench drives the link data buses while ``valid`` is low
(``lnka_data[0]`` toggles 45 million times per second in p3), and each
receiver's ``head_data`` takes its bus at every edge (50 % Q toggles in p3).
The receivers' logic therefore still draws 0.57 mW in p3, where the windows'
draws nothing, for data that a real receiver FIFO would hold still.

Idle, the design still draws 90 % of its workload power: 19.735 mW against
21.851 mW. The clock tree does not change, and the free flops draw as much as
before. Only the queue entries, the macros and the datapath logic go quiet.

Where to gate first
-------------------

The Q toggles of a free flop per clock edge give a lower bound of how often
it loads. In p1, 1,822 of the 3,285 free flops toggle in under 1 % of their
edges and draw 6.17 mW. The registers of eight bits or more with the most
power, folded over the banks, are in the table, with the same flops in the
idle case (p3) and their Q toggles per edge in p1.

=============================================== ===== ===== ===== ============
Register group                                  Flops p1 mW p3 mW Toggles
=============================================== ===== ===== ===== ============
bank read register (``rd_data``)                  640 1.929 1.939 0.49 %
event counters (``g_counter[*].count``)           128 0.495 0.495 0 %
arbiter waiting address                           110 0.346 0.348 1.8 %
scan-out words (``slot_word``, north and south)   320 1.116 1.116 1.6 to 4.9 %
window packers, both windows                      506 1.916 1.968 0 to 4.9 %
window bounds, both windows                       136 0.522 0.528 0 to 4.4 %
link data path, both links                        794 3.419 3.270 0 to 50 %
=============================================== ===== ===== ===== ============

At the measured 3.2 to 4.2 uW per free flop, and 0.16 uW for a flop behind a
gate that opens as rarely as the queue entries do, we expect:

* The bank read registers first: about 1.8 mW, with the bank arbiter's
  waiting address (0.3 mW) and the event counters (0.5 mW), which never load
  in this workload. These load rarely in both cases, together about 2.6 mW.
* The scan-out word registers next: about 0.9 mW, as they load only when a
  scan read returns.
* The window packers and the link data path: about 1.5 and 2.7 mW in the
  workload, where they load only while their link writes (0.43 of 2.17 ms),
  and almost all of their 5.2 mW in the idle case. The window bounds
  (0.5 mW) load only on a window command.

The first two groups give about 3.5 mW and the third the rest of the
5.45 mW that the 16.4 mW target asks for. The leaf buffers of each gated group
(1.74 mW under the banks' flops, 1.10 mW under the links', 0.79 mW under the
windows') move below their gates and add to the savings. The 2.35 mW trunk of
``clk`` stays. These are estimates from flop power alone, and gating also
removes each register's load multiplexer, which they do not count.

Macro power, restated
---------------------

The macros' 0.245 mW (0.036 mW idle) above is the sign-off's figure, which
weights their access energy by the product of the enables' separate
duties. Counted from the workload's 38,400 writes and 19,200 reads (14,000
reads in the idle window) and priced from the typical macro Liberty, they
draw 3.955 mW in the workload and 1.118 mW idle (record *Macro access
power*). The activity of p1 to p4 is no longer on disk, and the counts are
those of the later runs, whose enables and workload are the same. Restated,
in mW:

========================== ======= ======= ======= =======
Figure                      p1      p2      p3      p4
========================== ======= ======= ======= =======
power_mw, reported          21.851  21.886  19.735  19.771
macros, reported             0.245   0.245   0.036   0.036
macros, counted              3.955   3.955   1.118   1.118
total, restated             25.562  25.596  20.818  20.854
========================== ======= ======= ======= =======

What was not done
-----------------

* Glitch power is left out, because the activity comes from a run without
  cell delays, as the sign-off notes.
* The unit of an unnamed cell is a majority vote of its loads, so logic shared
  by two units is counted with one of them.
* ``make power-breakdown`` has not yet followed a full ``make signoff``. For
  p5 and p6 its inputs ``build/signoff/dsib`` and ``dsib_eco`` were the
  folders of p1 and p2.
* The savings above are estimates from the flop power of 1.0.1. The enable of
  each group comes from its load condition in the RTL, and its rate can be
  higher than its Q toggles show.
