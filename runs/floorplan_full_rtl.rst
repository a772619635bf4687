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


Bank controllers at the row ends (f3)
-------------------------------------

In the signed-off layout (f3) the controllers of banks 0, 4, 5 and 9 still
sit far from their macros. We read ``final.def`` and the final netlist of f3
and timed the layout with the sign-off's slow parasitics and the functional
SDC (setup WNS +1.230 ns, as in the sign-off). Only the registers carry
their bank's name (642 cells for each bank, ``g_bank[i].u_bank.*``), so the
centroid below is theirs. The pin centre is the mean of the macro's signal
pins, which all lie on its spine edge (y 668.1 um in the south row, 1,368.4 um
in the north row). The strip is the one of the floorplan check and of
`guard budget <guard_budget.rst>`_.

.. list-table::
   :header-rows: 1

   * - Bank
     - Pin centre x (um)
     - Register centroid (um)
     - Registers in own strip
     - Strip density
     - Wire of the macro's input nets (um)
     - Setup slack into the macro (ns)
     - Read slack (ns)
   * - 0
     - 434
     - (1,409, 851)
     - 9 %
     - 3.1 %
     - 8,035
     - +1.770
     - +1.480
   * - 1
     - 1,289
     - (1,526, 778)
     - 70 %
     - 29.7 %
     - 3,477
     - +1.823
     - +1.358
   * - 2
     - 2,143
     - (2,121, 780)
     - 97 %
     - 52.1 %
     - 5,178
     - +1.894
     - +1.405
   * - 3
     - 3,077
     - (2,947, 818)
     - 82 %
     - 37.4 %
     - 4,355
     - +2.081
     - +1.450
   * - 4
     - 3,932
     - (3,081, 838)
     - 9 %
     - 2.8 %
     - 5,620
     - +1.647
     - +1.490
   * - 5
     - 434
     - (1,412, 1,188)
     - 9 %
     - 4.1 %
     - 6,190
     - +1.480
     - +1.486
   * - 6
     - 1,289
     - (1,529, 1,260)
     - 69 %
     - 48.7 %
     - 5,494
     - +1.672
     - +1.508
   * - 7
     - 2,143
     - (2,136, 1,249)
     - 98 %
     - 56.6 %
     - 4,698
     - +1.882
     - +1.230
   * - 8
     - 3,077
     - (2,942, 1,244)
     - 79 %
     - 56.3 %
     - 3,965
     - +1.816
     - +1.291
   * - 9
     - 3,932
     - (3,084, 1,202)
     - 9 %
     - 7.3 %
     - 5,527
     - +1.656
     - +1.475

The input nets are the address, data and enable nets of the macro, with
their routed length from the DEF. The setup slack into the macro is the
worst over those pins, and the read slack that of the macro's outputs into
the read register.

The registers split in two. The 64 read registers of each bank sit at the
macro's output pins in every bank (bank 0: centroid (434, 696)). The 560
queue registers move, and in banks 0 and 5 they lie 1,000 um east of the pin
centre on average, in banks 4 and 9 870 um west of it. Besides the macro
every connection of a queue lies near the middle of the spine:

* Its entries are written from both window generators' broadcast buses. The
  fan-in of each bank's registers holds 123 registers of ``u_win_a``
  (centroid (2,113, 1,186)) and 88 of ``u_win_b`` (centroid (2,761, 1,242)),
  and the bank's registers feed 131 registers of each window generator.
* It gets the scan row from the scan-out (25 registers, centroid
  (1,853, 940)), and its read registers feed 65 registers of the scan-out's
  row mux.
* Nothing of the register file in the north band is in its cones.

The link receivers are not at the die's edges either. ``u_link_a`` spans
x 767 to 1,632 um and ``u_link_b`` x 3,009 to 3,710 um, so both window
generators and the scan-out lie between x 1,700 and 3,000 um. A queue of an
end bank reaches those buses and its macro, and the placer saves wire by
putting it next to the buses and stretching the 78 nets to the macro pins.
Timing does not pull it back. Timing-driven placement weights only the
nets of the worst paths (worst slack -0.11 ns at its first timing iteration
and +0.64 ns at the incremental one, with ideal clocks). After repair at
placement the worst paths were the memory reads (p1), which keep the read
registers at the macro, while the paths from the queue heads into the macro
had about 1.8 ns of slack and get little weight. The centroids in
the placed DEF are within 5 um of the final ones, so the clock tree and
routing stages did not move them.

The cost is small and it does not bind:

* The macro input nets of the end banks total 5.5 to 8.0 mm, against 3.5 to
  5.5 mm elsewhere (a mean of 6.3 mm against 4.5 mm, or about 23 um more
  for each pin).
* Setup into the macro pins of the end banks is +1.48 to +1.77 ns, against
  +1.67 to +2.08 ns elsewhere, with the memory clock advance already
  paid. The worst path of the design is bank 7's read at +1.230 ns, in a
  bank whose controller sits at its macro.
* Hold into the macro pins is larger at the ends (+0.53 to +0.70 ns at the
  slow corner, against +0.29 to +0.43 ns), since the longer wire adds delay.

The bank regions of t16 spread every controller over its strip, and timing
at placement fell to -10.70 ns, so no fence is planned. The end strips are
the emptiest (2.8 to 7.3 %), and the guard change places its cells beside
the arbiter's cells wherever they lie, so the densest strip (bank 7, 56.6 %)
is the one to watch. Note that the strip density counts every cell in the
strip, whichever unit it belongs to. The combinational cells of the
controllers have no bank in their names, so they are not in the centroids.
