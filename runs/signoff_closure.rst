Closure at the frozen outline
=============================

Run f4 rebuilt the base revision from a fresh clone of commit 4eac350 with an
empty ``build/`` and ran ``make signoff`` with ``--record``. It was the first
run with the frozen outline as fixed figures, the die-area goal in the
locked limits and the tear guard kept as a module in synthesis. It ended in
SIGNOFF PASS (29 checks passed, the goals among them, and frozen, rebuilt,
levels, faults and record not applicable), and the project's own checks
passed: TopMetal2 spacing, the floorplan and scan check on the final DEF, the
four-state check and the scan shift through all eight chains. The whole run
took 58 minutes, DRC the longest part at 57.

Outline
-------

Until f3 the floorplan sized the die from the netlist's cell area by
bisection, so a new netlist would have moved the die, the pins and the grid's
feed points. The floorplan now takes the die (4,365.72 x 2,910.60 um), the core
margin and the keep-out (1,387.68 x 915.60 um) as fixed figures from
``flow/config.mk``, and fails if the macro rows leave the keep-out another
height. The derivation stays in the specification and in the
`RTL freeze record <rtl_freeze.rst>`_. The floorplan check compares the DEF
with the fixed figures and reports the utilization that the netlist gives in
them::

  PASS  frozen die: die 4365.72 x 2910.60 um against the frozen 4365.72 x 2910.60 um
  PASS  frozen keep-out: 1387.68 x 915.60 um against the frozen 1387.68 x 915.60 um
  PASS  utilization: 52.02 % of the core less the keep-out with the netlist's cells (target 52 +- 0.5 %), 52.96 % with every placed cell

We saw the frozen-die check fail with the die width set to 4,000 um.

The locked limits carry the outline as a goal, which f4 met::

  die_area_um2 = 12706864.632 (goal 12,690,000 to 12,720,000)

The locked cell count of 62,000 is a ceiling that synthesis settings cannot
breach, not the planned size, so it no longer stands in the pending list. The
specification's estimate of about 31,000 cells is met with 31,866 after
synthesis (+2.8 %).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f3 (commit 1afc745)
     - f4 (commit 4eac350)
   * - Cells after synthesis
     - 31,928
     - 31,866
   * - Standard-cell area (um2)
     - 873,251
     - 873,095
   * - Setup slack, func, slow corner (ns)
     - +1.230
     - +1.220
   * - Hold slack, worst, fast corner (ns)
     - +0.053
     - +0.043
   * - Global route overflow after repair
     - 4
     - 3
   * - Wire length (um)
     - 3,931,690
     - 3,909,693
   * - Power, workload (mW)
     - 21.64
     - 21.79
   * - IR drop (%)
     - 0.14
     - 0.12
   * - DRC, LVS
     - 0, clean
     - 0, clean

Worst paths
-----------

These are the worst path of each mode and kind at its corner, from the
sign-off's reports of f4 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Slack (ns)
     - Path
     - What limits it
   * - func setup, slow
     - +1.220
     - bank 7 memory read, ``u_sram.u_macro`` to ``rd_data[56]``
     - the memory's access time (9.5 ns with the derate) against a 0.75 ns
       clock advance
   * - func hold, fast
     - +0.043
     - port ``axi_rready`` to ``u_regs.r_pending``
     - an input port with a minimum input delay of 0, repaired to the
       0.05 ns margin at the routed estimate
   * - shift setup, slow
     - +5.602
     - port ``axi_rst_n`` to port ``axi_awready``
     - the AXI output budget of the shift SDC
   * - shift hold, fast
     - +0.043
     - port ``axi_rready`` to ``u_regs.r_pending``
     - as in func: the ports keep their delays in shift

The +0.053 ns hold of f3 in shift mode ran from port ``axi_rst_n`` through its
port buffer into ``u_rst_axi.stage_first``; in f4 the worst hold of both modes
is the ``axi_rready`` path above, and the reset path moved above it. To gain
margin we would try, in this order: a larger clock advance for banks 7 and 8,
whose read registers see about 0.40 ns of the 0.75 ns; taking out the buffer
and two inverters that repair put after the memory output (0.26 ns); and a
hold margin of 0.1 ns on paths that start at an input port.

Guard compare and strips
------------------------

``make guard-paths`` times the worst setup path through each bank's guard
outputs (the compare cells that read the row differences and drive the
arbiter) with the sign-off's slow parasitics. On f4 every bank's guard path
ends at its own memory's address or data pins:

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Guard path slack (ns)
     - 2.267
     - 2.036
     - 2.029
     - 2.187
     - 2.045
     - 2.139
     - 2.054
     - 2.329
     - 2.174
     - 1.970
   * - Strip density (%)
     - 2.9
     - 31.4
     - 52.1
     - 36.8
     - 3.1
     - 3.3
     - 46.4
     - 56.3
     - 54.7
     - 11.2

The slacks already include the memory clock advance, since the clocks are
propagated. So the change has at least 1.97 ns for its wider compare, and
every strip is under the 70 % of the plan. Its method and first figures on f3
are in the `guard budget record <guard_budget.rst>`_.

Clock leaves beside the change's flops
--------------------------------------

The change adds two flops beside ``u_regs.cfg_prio`` and two beside
``u_regs.w_prio`` on ``axi_clk``, and two beside ``u_scan.prio`` on ``clk``. In
f4's tree, built with clusters of 8, ``make clock-leaves`` found room beside
each site (on a rebuild of the same inputs, which repeats exactly)::

  Site u_regs.cfg_prio: leaf clknet_leaf_5_axi_clk with 4 sinks, room for 4
  Site u_regs.w_prio:   leaf clknet_leaf_1_axi_clk with 8 sinks, room for 0
                        leaf clknet_leaf_0_axi_clk 33.2 um away, 4 sinks, room for 4
  Site u_scan.prio:     leaf clknet_leaf_403_clk_drop14643 with 6 sinks, room for 2

That room was luck of the clustering: 644 of the tree's 1,220 leaves drove 8
sinks. The synthesis change that followed f4 (below) gave a tree in which every
``axi_clk`` leaf near the register file drove 8, and the change's stage
stopped with "no CLK net with room near u_regs.cfg_prio". The tree is
therefore now built with clusters of at most 7, so that every leaf keeps room
for one more flop. On the current base that gives 1,306 leaves, none at 8
sinks, with room for 3, 2 and 1 flops on the leaves of the three sites.

RTL check
---------

In f4 the ``rtl`` check passed but rested 10 of its 29,006 compare points on
random cycles, against one in f3: ``A_DIN[31]`` of bank 2, and ``turn_b`` of
banks 3 and 4 among the rest. The cause of the one point of f3 is in the
`RTL check record <rtl_check_point.rst>`_: a cone whose selects depend on
170 registers, on top of the free value that synthesis gave the queue's read
past its third entry. Keeping the guard as a module moved the arbiter's
logic, which added the ``turn_b`` points. After f4, synthesis fixes the value
of that read (see ``tools/README.rst``), which the change's equivalence
proof needed; the release run shows what it does to the ``rtl`` check.

Bank controllers
----------------

The cause of the row-end controllers' placement, and its cost, are in the
`floorplan record <floorplan_full_rtl.rst>`_ under "Bank controllers at the row
ends (f3)". They were not measured again on f4.

After f4
--------

Two base changes followed, both for the change's revision, and the release
run signs the base off again with them:

* synthesis fixes the value of the read past the queue's end, so that the
  change's routed netlist, whose bank logic comes from the base's synthesis,
  proves equal to the change's synthesized netlist;
* the clock tree uses clusters of 7, for room on every leaf.

At global route the rebuilt base has +1.23 ns setup and +0.06 ns hold, as f4
had at the same stage.
