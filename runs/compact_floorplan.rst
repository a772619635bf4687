Compact derivative: floorplan study
===================================

The derivative has no keep-out, so the base's north band, which held only
the register file and the AXI slave, goes. Its die must stay under
8.75 mm2 (the limits' ``die_area_um2``). The two macro rows, the 150 um
middle gap and the macros' width are fixed, so the bound is met either by
narrowing the three channels of each row or by shortening the spine, and
every 100 um of width costs about 45 um of spine. We ran three outlines to
global route on the derivative's netlist (the metal revision's RTL
synthesized afresh, 28,434 cells), each with the full flow up to the clock
tree and then the route stage's global route alone (``make compact-study``,
which runs ``scripts/global_route_study.tcl``). Every run used four
threads. The spare islands follow the derivative's rule in all three.

Runs k1 to k3
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Die (um), area
     - Utilization
     - Densest bank strip
     - Overflow (H / V / total)
     - Tightest tile
     - Setup, hold at global route
   * - k1 (A)
     - spine 700.86 um, channels 44.93 um
     - 4,290.84 x 2,037.42, 8.742 mm2
     - 68.86 %
     - 60.3 %
     - 0 / 0 / 0
     - 94 %
     - +0.40 ns, +0.05 ns
   * - k2 (B)
     - the base's width, spine 666.84 um, channels 69.89 um
     - 4,365.72 x 2,003.40, 8.746 mm2
     - 68.85 %
     - 59.3 %
     - 1 / 1 / 2
     - 97 %
     - +0.45 ns, +0.04 ns
   * - k3 (C)
     - spine 666.84 um, channels 44.93 um
     - 4,290.84 x 2,003.40, 8.596 mm2
     - 70.08 %
     - 58.9 %
     - 1 / 2 / 6
     - 97 %
     - +0.39 ns, +0.03 ns

A and B are the plan's two candidates. C takes both cuts at once, to see
whether the spine and the channels could give up more than the bound asks;
it is the only outline that would also have met the plan's first bound of
8.6 mm2.

In all three the worst setup path is a memory read into a bank's
``rd_data`` register, as in the base (A: ``g_bank[0].u_bank.rd_data[3]``,
+0.40 ns; B: ``g_bank[0]``, +0.45 ns; C: ``g_bank[9]``, +0.39 ns), and the
spine's height hardly moves it. The tightest tile lies in the middle of the
spine, west of the gaps, where the banks' write buses meet the merge logic
(A: 2,073.6 to 2,102.4 um by 1,166.4 to 1,195.2 um)::

  k1   Total   3544894   507693   14.32%   0 / 0 / 0
  k2   Total   3546109   504385   14.22%   1 / 1 / 2
  k3   Total   3452585   501480   14.52%   1 / 2 / 6

The pictures show each placement's cell density at the same scale: A
(``compact_floorplan_a.png``), B (``compact_floorplan_b.png``) and C
(``compact_floorplan_c.png``). In each the logic gathers in the middle two
fifths of the spine and at the foot of both gaps, and the spine's ends hold
little more than the link receivers and the spare islands. The narrow
channels stay empty in A and C, as they carry only the halos.

Outcome
-------

We take A. It is the only outline with no overflow, its tightest tile has
the most room, and it keeps the 700 um spine that the base routed, so the
register file and AXI slave that move into the spine find the same room as
the base's banks. Shortening the spine by 34 um (B and C) moved the worst
slack by less than 0.06 ns either way but brought overflow and a tighter
centre, and C's 0.15 mm2 more is not worth a spine with overflow before
repair. A's own route then reached no detailed-route violation (the
derivative's closure record).

Not run: a spine between 667 and 700 um, and any outline with a gap other
than 150 um. The base's gap study (run record *Floorplan trials: spine
height and row gap*) and the pin count over the north gap (110 pins in
150 um, 0.96 um apart on two layers) gave no reason to change the gap.
