Clock trees and routing: first runs on the full RTL
===================================================

We took the placed database of the full RTL at queue depth 4 (33,822 cells,
9,945 flops, spine 700 um, row gap 150 um) through ``flow/cts.tcl``, global
and detailed routing and the GDS, and had the sign-off time the result with
its own extraction (checks slack, clocks, electrical, routing and antenna).
Run r1 is the first pass and r2 the pass after the fixes below. The figures
in the tables are the sign-off's unless marked as the flow's estimate.

Clock trees
-----------

``clk`` enters at the north edge beside the keep-out. Eight fixed 16x
buffers take it along the north band, down the 150 um north gap and into the
spine's centre at (2,633, 1,018). The register tree of 9,889 sinks starts
there, with 1,773 buffers, 16 to 17 levels and no net over a fanout of 8.
The ten memory clock pins are off the net while that tree is built. They
then get a tree of their own from the same point (10 buffers, 29 ps of skew
among the pins), and a 8x buffer beside each pin. Two 16x buffers at the
register tree's root bring the memories 0.72 to 0.75 ns ahead of their banks
at the tree stage, and four banks take one trim cell each. ``axi_clk`` has its
own tree of 14 buffers in the north band behind four delay cells at its root.

After the tree and its repair, the flow's placement estimate gave, in r2,
+0.97 ns of setup slack on ``clk`` and +3.27 ns on ``axi_clk`` at the slow
corner, +3.99 and +4.27 ns at the fast corner, and +0.05 ns of hold at the
fast corner (+0.14 ns at the slow one). The means were 2.834 ns for ``clk``
and 2.786 ns for ``axi_clk`` at the slow corner, 1.370 and 1.233 ns at the
fast corner.

An earlier version hung each memory on the existing register tree, at the net
whose arrival suited it. That did not work: near the west banks no net was
early enough within reach, a long branch on a trunk net slowed every register
under it (bank 0's mean moved by 0.37 ns on a stand-in netlist), and the clock
pins of the far memories saw 0.4 to 0.58 ns of slew. The separate memory tree
with register padding avoids all three.

Global route
------------

Global route on Metal2 to Metal5, with the adjustments of 0.65, 0.5 and 0.15,
left 2 tracks over the adjusted capacity on two Metal2 gcell edges and none
over the real one. Both edges lie in the south bank strips just above the
memory pin edges of banks 1 and 2, in the queue entries' data nets. The
tightest area was in the spine north of its centre::

  Metal2          523364         82406           15.75%             0 /  1 /  2
  Total          5436082        564791           10.39%             0 /  1 /  2

The tightest gcell area, (2203.2, 1137.6) to (2232.0, 1166.4) um, was filled
to 92 % of what detailed routing can take, and no part of the die was above
100 %.

Before the route stage's repair the flow's estimate had +1.09 ns of setup
slack at the slow corner (a read of bank 8's memory into ``rd_data[5]``) and
-0.02 ns of hold at the fast corner (link B's head registers). With that we
went on to detailed routing, which ended with no violation and no antenna
fault in both runs.

Hold in shift mode
------------------

The sign-off failed r1 on hold in the shift mode only, by up to 0.05 ns::

  fail hold/shift/fast_1p32V_m40C: -0.049642 ns (at least 0), axi_rst_n to
  u_rst_axi.stage_first$_DFF_P_/D; 2 of 20750 endpoints miss

In shift mode the reset pins are plain inputs with a minimum input delay of
0, while the functional SDC, the only one that the flow timed, has no hold
check from them. The tree and route stages now read the shift SDC as a second
mode with its own slow and fast scenes, so hold repair sees both. Functional
hold at the fast corner had also come out at +0.011 ns, so repair now keeps
0.05 ns of hold in hand, and 0.1 ns into the memories. In r2 the sign-off's
slack check passed in every mode and corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Setup WNS, func slow (ns)
     - +1.141
     - +1.099
   * - Hold, worst of all modes and corners (ns)
     - -0.050 (shift fast)
     - +0.014 (func fast)
   * - Hold, func fast (ns)
     - +0.011
     - +0.014
   * - Global route overflow (adjusted / real)
     - 2 / 0
     - 3 / 0
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
   * - Cell area (um2)
     - 974,578
     - 971,421
   * - Hold buffers
     - 978
     - 635
   * - Clock skew / port skew (ns)
     - 0.243 / 0.124
     - 0.234 / 0.119
   * - Clock slew at typical (ps)
     - 63
     - 65

Mean clock arrival at the registers, from the sign-off's timing of r2:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk (ns)
     - axi_clk (ns)
     - Difference (ns)
   * - slow
     - 2.746
     - 2.702
     - 0.044
   * - typical
     - 1.768
     - 1.709
     - 0.059
   * - fast
     - 1.223
     - 1.167
     - 0.056

Memory clocks in r2, timed in the flow with the sign-off's slow and fast
parasitics. The advance is counted against the mean of the bank's own
registers, and the slew is at the slow corner:

.. list-table::
   :header-rows: 1

   * - Bank
     - Memory clock (ns)
     - Registers, mean (ns)
     - Advance, slow (ns)
     - Advance, fast (ns)
     - Slew (ns)
   * - 0
     - 1.967
     - 2.699
     - 0.733
     - 0.302
     - 0.038
   * - 1
     - 2.005
     - 2.724
     - 0.719
     - 0.320
     - 0.041
   * - 2
     - 2.024
     - 2.733
     - 0.709
     - 0.302
     - 0.042
   * - 3
     - 2.090
     - 2.805
     - 0.715
     - 0.330
     - 0.038
   * - 4
     - 2.079
     - 2.781
     - 0.703
     - 0.326
     - 0.038
   * - 5
     - 1.967
     - 2.721
     - 0.754
     - 0.316
     - 0.038
   * - 6
     - 2.006
     - 2.712
     - 0.706
     - 0.316
     - 0.041
   * - 7
     - 2.024
     - 2.745
     - 0.721
     - 0.308
     - 0.041
   * - 8
     - 2.105
     - 2.821
     - 0.716
     - 0.324
     - 0.039
   * - 9
     - 2.080
     - 2.800
     - 0.720
     - 0.320
     - 0.037

Against the earliest register of its bank, each memory's clock is 0.57 to
0.67 ns ahead at the slow corner. The banks at the east end (3, 4, 8 and 9) sit about
0.1 ns later than the west ones in both trees.

Open points
-----------

* The electrical check still fails on port buffers (130 ports meet logic
  directly). Placement inserts no port buffers, and the tree and route
  repairs removed some that design repair had left (113 ports in r1).
* Hold at the fast corner is only +0.014 ns at the sign-off, against +0.04 ns
  by the flow's estimate. A larger margin in the route stage would cost more
  hold buffers.
* The flow's own ``extract_parasitics`` with the platform's rules put the clk
  tree 0.7 ns earlier than the sign-off's extraction, so the route stage
  reports from global-route estimates instead, which came within 0.05 ns.
* LVS was not run. The kit's DRC deck (main rules, without the front-end,
  density and extra rules) found no marker on r2's GDS outside the memories.
  It marks 10,240 Metal1 pins as off the 5 nm grid, all inside the ten
  memories: the kit's memory layout has 1,024 such pins.
