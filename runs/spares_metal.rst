Spare cells and the metal revision
==================================

Release 1.3 puts 16 islands of spare cells into the base, closes the base
and ECO revisions again at 100 MHz with them, and makes the metal revision
on the ECO revision's routed database. This record holds three runs:

* b1, release 1.2 rebuilt at commit 376f39f, without spares, as the
  reference
* i1, the first rebuild with the islands, whose sign-off missed hold on two
  scan inputs
* i2, the rebuild after the fix, with the ECO stage on its base and the
  metal stage on its ECO revision

Slacks are in ns, setup at the slow corner and hold at the fast corner.
Placement, tree and route figures are the layout tool's estimates at the
end of each stage. Sign-off figures come from partial runs (``signoff run
... --only slack,electrical``, with ``frozen`` and ``goals`` on the ECO
revision and ``frozen`` on the metal revision). The full sign-off of all
three revisions is release run f13 (release record, *Release 1.3*).

Islands
-------

``flow/place.tcl`` inserts the islands through ``flow/spares.tcl`` after
detailed placement: 16 islands of 18 logic cells and four tie-low cells,
352 cells of 2,757.9 um2 in all (specification, *Spare cells*). Each
island is legalised with every other cell held and then fixed. Its
farthest cell from the centroid of its unit's cells is 11.3 to 18.4 um
after placement. On the final DEFs the farthest is 24.6 um in the base
(bank 4) and 33.6 um in the ECO revision (the register file), where timing
repair and the ECO stage's new cells have moved the centroids. The
floorplan check's limit is 60 um.

Placement and timing against release 1.2
----------------------------------------

.. list-table:: Base revision, b1 (release 1.2) against the rebuild with the islands
   :header-rows: 1

   * - Stage
     - Densest strip, b1
     - Densest strip, islands
     - Setup / hold, b1
     - Setup / hold, islands
   * - placement
     - 52.1 %
     - 52.3 %
     - -0.40 / -0.45
     - -0.40 / -0.45
   * - clock tree
     - 54.7 %
     - 54.9 %
     - +0.35 / +0.05
     - +0.31 / +0.05
   * - routing
     - 55.3 %
     - 55.3 %
     - +0.30 / +0.06
     - +0.31 / +0.06

The placement and tree stages are the same in i1 and i2, since the fix
below changed only the routing and ECO stages. No cell moved at
placement: all 25,819 synthesized cells stand where b1 put them. From the clock tree on, the layouts diverge. The register tree
got three pad buffers at its root where b1 had two, and ``clk``'s mean
latency is 3.003 ns against 2.925 ns. 107 of the 137 clock gates moved,
and the synthesized cells moved by 0.60 um on average at the tree and by
0.65 um after routing.

Hold at the fast corner (i1)
----------------------------

The first rebuild's base missed hold at the fast corner in every mode, on
two scan inputs: ``scan_in[7]`` by -0.027 ns and ``scan_in[6]`` by
-0.003 ns. The ECO revision missed on the same ``scan_in[7]`` path by
-0.027 ns. From the base's sign-off::

  FAIL  slack        42 of 45 items passed, 267 s
        fail hold/func/fast_1p32V_m40C: -0.026848 ns (at least 0), scan_in[7] to g_bank[3].u_bank.rd_data[38]$_DFF_P_/SCD; 2 of 27132 endpoints miss, by 0.03023 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.026848 ns (at least 0), scan_in[7] to g_bank[3].u_bank.rd_data[38]$_DFF_P_/SCD; 2 of 18302 endpoints miss, by 0.03023 ns in all
        fail hold/capture/fast_1p32V_m40C: -0.026848 ns (at least 0), scan_in[7] to g_bank[3].u_bank.rd_data[38]$_DFF_P_/SCD; 2 of 27134 endpoints miss, by 0.03023 ns in all

The constraints take each port budget's reference register from the mean
clock arrival, and pick it when they are read. ``flow/route.tcl`` read them
before any wire parasitics existed, so the reference was picked from
arrivals without wires, about 0.1 ns later than the mean at the fast corner
(1.35 ns against the sign-off's 1.23 ns). The layout therefore gave these
paths 0.12 ns more hold than the sign-off did, and hold repair left them
alone. Release 1.2 had the same flaw and passed by 0.04 ns (run f11).

The fix estimates the parasitics before the constraints are read, in
``flow/route.tcl`` and in ``flow/eco.tcl``. Hold repair then saw the path
at -0.01 ns and repaired it. In i2 the sign-off's slack and electrical
checks pass on both revisions, and the base's placement, antenna, grid,
routing and structure checks pass as well.

Setup of the ECO revision
-------------------------

The ECO revision's setup fell from +0.316 ns in release 1.2 to +0.148 ns.
Its worst path is the guard path of bank 4, which runs through the base
cell ``_24411_``. Repair sized that cell as ``sg13g2_nand2_1`` in this base
(``sg13g2_nand2_2`` in release 1.2), which was enough for the base's own
slack, and it drives 114 fF. The ECO stage may not resize base cells, so
the change's path keeps the smaller drive. The path passes with the margin
above.

ECO stage on the new base (i2)
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - e8 (release 1.2)
     - i2
   * - Cells added
     - 341
     - 344
   * - Cells removed
     - 118
     - 114
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 0
     - 1
   * - ``eco_cells`` (added and moved, at most 400)
     - 341
     - 345
   * - Spare cells removed or moved
     - -
     - 0
   * - ``make eco-equiv``
     - both steps EQUIVALENT
     - both steps EQUIVALENT

``make guard-paths`` on i2's ECO revision gives the guard paths a worst
setup of +0.148 ns (bank 4) and a worst hold of +0.165 ns. The scan-out's
copy keeps +0.854 ns of setup and +0.253 ns of hold.

Hand-off views
--------------

The views' read-back failed at first on the layouts with the islands. The
extraction writes no net for the open output of a spare cell, and the
read-back found 288 pins that drive a net without parasitics, one for each
spare logic cell. The read-back now lets an open spare output stand
without parasitics, as it lets an input that no cell reads, and counts
them in its report.

Metal stage (i2)
----------------

``make metal`` ran the stage on i2's routed ECO revision in 21 s.

.. list-table::
   :header-rows: 1

   * - Item
     - Found or made
   * - Flip-flop, by name
     - ``u_regs.cfg_guard[0]$_DFFE_PP_`` (``sg13g2_sdfrbpq_1``), D net
       ``eco_net_71``
   * - Register reset, by its logic
     - ``net4484``
   * - Spares, by query
     - ``spare_regs_inv_0`` and ``spare_regs_nand2_0``, 389 and 397 um
       from the flip-flop, on the tie net ``spare_regs_tie_0``
   * - New nets
     - ``metal_guard_d_n`` and ``metal_guard_d``
   * - Changed nets
     - ``eco_net_71``, ``net4484``, ``spare_regs_tie_0``,
       ``metal_guard_d_n``, ``metal_guard_d``
   * - Nets held FIXED during the detailed route
     - 41,204
   * - Antenna violations, wiring faults
     - 0 and 0, before and after

The register file's island stands at the centroid of all of the register
file's cells, which lies far from this flip-flop, so the new wires run
about 390 um. The reset net was found by its logic. By name, ``_00820_``
would have been taken, which after repair is the inverted copy of the
reset.

The net compare of the two routed DEFs found only the five listed nets
changed, with 41,207 nets in the ECO revision, 41,209 in the metal
revision and 250,267 components in each. The GDS compare found no
front-end layer changed. The changed masks are Metal1 to Metal5 and Via1
to Via4, nine in all, because the new wires reach Metal5. On a test
scaffold with an island next to the flip-flop the stage changed Metal1 to
Metal4 and Via1 to Via3, seven masks.

Router behaviour
~~~~~~~~~~~~~~~~

On a test scaffold (``make metal-scaffold``), routing a new tie net moved
an unrelated neighbour, ``eco_net_21``, both with plain wiring and with
every other net set dont-touch. With that neighbour's wiring FIXED the
router stopped with no access to the new pin and moved nothing. The stage
therefore holds the wiring of every net but the changed ones FIXED, and
fails when the route does.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-equiv`` proved both steps: the metal revision's synthesis
against its RTL is EQUIVALENT, and its routed netlist against that
synthesis is EQUIVALENT.

The partial sign-off of the metal revision (``frozen``, ``slack``,
``electrical``) passed. ``frozen`` passed 8 of 8 items: outline, pins, pin
order, clock tree, placement, base layers, TopMetal1 and TopMetal2. Cells
added, removed, resized and moved are all 0, and 5 nets were routed again.
Setup is +0.148 ns and hold +0.050 ns.

Release run f12
---------------

Run f12 was the first release attempt: ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6b9e661 with an empty
``build/``. The change and metal revisions failed the sign-off's
``clocks`` check:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed
   fail port_skew/func/slow_1p08V_125C/clk: 0.79118 ns (at most 0.5), g_bank[6].guard_copy[1]$_DFFE_PP_/CLK at 2.165, mean 2.957; 1 of 8661 port registers over
   fail port_skew/func/typ_1p20V_25C/clk: 0.51811 ns (at most 0.5), g_bank[6].guard_copy[1]$_DFFE_PP_/CLK at 1.389, mean 1.907; 1 of 8661 port registers over

Every flop is a port register in ``func``, since ``scan_en`` reaches its
scan enable. The change stage joins each new flop to its neighbour's clock
leaf, or, where that leaf is full, to the nearest leaf of the same tree
with room, measured by the leaf's first clock pin. On the base with spares
bank 6's copy of ``GUARD`` bit 1 went to ``clknet_leaf_18_clk_drop17448``,
a leaf that also feeds two clock gates of the window generator's packer
and another tree buffer. Such a leaf stands higher in the tree, since the
tree is built through the gates, and its clock arrived 0.79 ns before the
registers' mean at the slow corner. The base revision passed ``clocks``.

Fix (commit 18e8338): a new flop joins only a leaf whose every load is a
flip-flop's clock pin, the nearest by its closest sink. The stage then put
bank 6's copy on ``clknet_leaf_55_clk_drop17448``, and five other copies
on other leaves nearer than before; the cells that it removes and moves,
and so the frozen except list, stayed the same. A partial run of the
change after the fix (``--only clocks,slack``) passed ``clocks`` with
24 of 24 items, setup +0.144 ns and hold +0.051 ns. The release run is
f13, on a fresh clone of the fixed commit.

Results
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Revision
     - f11 (release 1.2)
     - i1
     - i2
     - f13
   * - Base, setup
     - +0.31
     - +0.282
     - +0.299
     - +0.299
   * - Base, hold
     - +0.04
     - -0.027
     - +0.058
     - +0.058
   * - ECO, setup
     - +0.316
     - +0.213
     - +0.148
     - +0.144
   * - ECO, hold
     - +0.05
     - -0.027
     - +0.049
     - +0.051
   * - ECO, ``eco_cells``
     - 341
     - 341
     - 345
     - 342
   * - Metal, setup
     - -
     - -
     - +0.148
     - +0.144
   * - Metal, hold
     - -
     - -
     - +0.050
     - +0.048
   * - Metal, cells changed and nets routed again
     - -
     - -
     - 0 and 5
     - 0 and 5
   * - Metal, masks changed
     - -
     - -
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4

Not checked in these runs: the full sign-off of any revision (the
testbench on the netlists, equivalence in the sign-off, power and IR drop
with each run's macro share, DRC and LVS), the project's own checks of
``make signoff`` on the final layouts, and the hand-off views of the metal
revision. Release run f13 gives the sign-off and the own checks (release
record, *Release 1.3*). The hand-off views of all three revisions were
built and read back by ``make views`` and ``make views-faults`` in the
working build at commit 18e8338 with the read-back's fix of 9867abf,
whose final DEFs equal f13's byte for byte (SHA-256 0b1be260... base,
35b4f9cc... ECO, f743fd9e... metal): every read-back passed, and each of
the eight damaged copies failed. The reports of i1 were not kept, so its
worst setup paths are not known.
