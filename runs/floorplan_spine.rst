Floorplan trials: spine height and row gap
==========================================

These runs used the unit RTL that existed at the time (link receivers,
window generators, scan-out, register file, event counters and reset
synchronizers) with stand-in bank controllers of the planned size, and the
project's functional SDC. The netlist had 40,091 cells and 10,625 flops, 0.95
mm2 of cells as scan flops. The stand-in bank controllers have a single-cycle
arbiter with the tear guard compare in the same cycle, which the real bank
does not, so their own paths are not read as results. The floorplan figures
and the congestion are.

Spine 560 um (t5, t6)
---------------------

With a 560 um spine the placement filled the spine to the density target
everywhere but the two ends, and about 9,800 cells (a quarter of the design)
spilled through the north gap into the register area, among them bank queue
entries, both word packers and link B's parser. Global route overflowed in
the north gap, which those cells' wires crossed::

  t5, row gap 150 um
  Metal2          596162        114568           19.22%             0 / 11 / 19134
  Metal4         1719720        200475           11.66%             0 /  5 / 6502
  Total          6086443        788456           12.95%            12 / 16 / 27184

  t6, row gap 300 um
  Metal2          597683        117794           19.71%             0 / 10 / 13070
  Metal4         1723829        214885           12.47%             0 /  3 / 2214
  Total          6092028        784021           12.87%            10 / 13 / 15501

The spilled cells stretched the stand-in bank paths across the gap (t6 worst,
from g_bank[8].u_bank.u_qb.rp[1] into its memory, -2.66 ns at global route).

Spine 700 um (t7)
-----------------

A 700 um spine holds the cells at the density target of 0.60. The keep-out
becomes 1,365 x 958 um and the north band 958 um tall. Only the register file,
the event counters and about 250 window generator cells sit in the north
band. The overflow fell to 2, and the worst clk path was inside link A's
window generator::

  Metal2          596410         88330           14.81%             0 /  1 /  2
  Total          5809469        610936           10.52%             0 /  1 /  2

  Startpoint: u_win_a.win_ep[1]$_DFFE_PP_
  Endpoint: u_win_a.last_row[7]$_DFFE_PP_
  -0.19   slack (VIOLATED)

That path has no repair yet at global route in this trial, and the placement
stage does only design-rule repair. After the clock tree and setup repair the
same design had +1.11 ns of setup slack and +0.10 ns of hold slack at the
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Row gap (um)
     - Keep-out (um)
     - Densest bank strip
     - Overflow
     - WNS placed / global route (ns)
   * - t5
     - 560
     - 150
     - 1,191 x 1,098
     - 58.0 %
     - 27,184
     - -4.38 / -6.77
   * - t6
     - 560
     - 300
     - 1,191 x 1,098
     - 57.2 %
     - 15,501
     - -0.90 / -2.66
   * - t7
     - 700
     - 300
     - 1,365 x 958
     - 55.7 %
     - 2
     - +0.72 / -0.19

A spine of 700 um was kept. The row gap was settled later on the full RTL,
where 150 um did better than 300 um (the record of the full RTL floorplan).
