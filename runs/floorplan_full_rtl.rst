Floorplan: spine and row gap on the full RTL
============================================

With every unit's RTL in place, synthesis gave 33,822 cells and 9,945 flops,
0.86 mm2 of cells once the flops are scan flops. The die follows from that
area at 52 % utilization: 4,399.80 x 2,933.28 um. We took this netlist and
the functional SDC through floorplan, placement with scan stitching and
global route for each spine height and row gap below, and judged them by the
global route's overflow, the worst clk path at global route, and how many
cells the placer put into the north band. The global route used the final
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), and no timing
repair had run before it.

Spine height
------------

A 560 um spine does not hold the cells at the placement density of 0.60.
About 9,000 cells, bank queues among them, spilled through the north gap into
the register area, and their wires crowded the gap::

  spine 560 um
  Metal2          525492         99344           18.90%             0 /  6 / 5573
  Metal4         1530618        195003           12.74%             0 /  2 / 1178
  Total          5682960        696354           12.25%             6 /  8 / 6808

  Startpoint: g_bank[7].u_bank.u_queue_b.read_pointer[0]$_DFFE_PP_
  Endpoint: g_bank[7].u_bank.u_queue_a.full$_DFF_P_
  -2.21   slack (VIOLATED)

At 620 um about 5,000 cells still sat in the north band and link A's window
generator was stretched over it. At 700 um the spill was down to the
register file, the event counters and a few window generator cells.

Row gap
-------

With the spine at 700 um, a 300 um gap leaves 31 um channels between the
other macros, and a 150 um gap leaves 81 um channels. The narrower gap routed
with no overflow at all, kept more cells out of the north band, and gave the
shortest wire. The pixel stream and test ports (48 pins) and the register
nets pass the 150 um gap with room to spare. The worst path at 150 um is a
memory read into its read register, the path that the plan expects to bind.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Row gap (um)
     - Keep-out (um)
     - Cells in the north band
     - Overflow
     - Wire (m)
     - WNS placed / global route (ns)
   * - t12
     - 560
     - 300
     - 1,197 x 1,078
     - 9,068
     - 6,808
     - 6.15
     - -0.89 / -2.21
   * - t14
     - 620
     - 300
     - 1,267 x 1,019
     - 5,253
     - 23
     - 5.64
     - -0.38 / -0.84
   * - t11
     - 700
     - 300
     - 1,376 x 938
     - 2,383
     - 1
     - 5.19
     - +0.64 / +0.62
   * - t13
     - 700
     - 150
     - 1,376 x 938
     - 1,358
     - 0
     - 4.99
     - +0.90 / +0.93

We set the spine to 700 um and the row gap to 150 um. The keep-out is then
1,375.68 x 938.28 um (10.00 % of the die) and the utilization 52.03 %.

Bank fences
-----------

The placer puts most of bank 0, 4, 5 and 9's controllers nearer the spine's
centre than their own macros, because each bank takes both window
generators' broadcast buses. Their strips hold 3 to 16 % of cells, the
central strips up to 55 %. We tried one inclusive region per bank over its
strip (t16). The placer then spread every bank evenly over its strip, timing
at placement fell to -10.70 ns and global route failed with the north gap
and the keep-out's corner far over capacity. The regions were dropped, and
the controllers stay where the placer puts them.

Through the rest of the flow
----------------------------

The chosen floorplan (t15) went on through a trial clock tree stage, which
hung each memory's clock pin on the register tree at a tap that led its bank
by about 0.75 ns, then repair, global and detailed route. The router left no
violation, setup WNS was +1.50 ns and hold +0.10 ns at the estimate after
routing, and the memories' clocks arrived 0.70 to 0.84 ns ahead of their
banks' registers. In a later trial the memories at the west end (banks 0 and
5) could not get more than about 0.5 ns of advance from any tap, because the
tree's early buffers lie near the clock's entry, east of the middle. A static IR analysis with the
grid fed along the ring's west and east sides, at an assumed activity of 0.2,
gave 77 mW and a worst drop of 0.97 % on VDD and 1.15 % on VSS. These are
estimates from the flow, not sign-off figures.

At a write queue depth of 3 (31,720 cells, 8,265 flops, 0.75 mm2 as scan
flops) the same settings give a die of 4,354.68 x 2,903.04 um, a keep-out of
1,392.00 x 908.04 um and 66 um channels (t17). That run routed without
violations after a global route overflow of 8, with +1.12 ns of setup and
+0.10 ns of hold slack and memory clocks 0.67 to 0.87 ns ahead of their
banks.

Placement at the chosen queue depth
-----------------------------------

The RTL now has a write queue depth of 3: 31,938 cells and 8,685 flops,
0.77 mm2 of cells as scan flops. The CI flow's floorplan and placement (p1)
gave:

- die 4,365.72 x 2,910.60 um, core 4,282.08 x 2,827.44 um, utilization
  52.03 % of the core less the keep-out;
- keep-out 1,387.68 x 915.60 um from (2,978.04, 1,995.00) to the die's
  northeast corner, 10.00 % of the die;
- spine 700.02 um, row gap 150 um, other channels 69.89 um;
- eight chains, one of 56 axi_clk flops and seven of 1,232 or 1,233 clk
  flops;
- densest bank strip 54.2 % (banks 0, 4, 5 and 9 under 7 %);
- setup WNS +0.75 ns at the slow corner with ideal clocks, on memory reads
  into the read registers, and 833,180 um2 of cells after design repair.

The supply is fed on TopMetal1 at the ring's west and east sides, where the
block pins VDD and VSS lie (um)::

  VDD  west  22.26   22.08  27.26   2888.52
  VDD  east  4338.34 22.08  4343.34 1914.08
  VSS  west  32.26   32.08  37.26   2878.52
  VSS  east  4328.34 32.08  4333.34 1964.08

The east pieces end below the keep-out. These figures move with the die,
which follows the netlist's cell area.

