The tear-guard change on the routed base
========================================

The change widens the tear guard to a 2-bit field of ``CTRL``. Its RTL and
testbench are patches in ``eco/``, and ``make eco`` builds it on the base's
routed database in three steps:

#. ``eco-synth`` synthesizes the patched RTL with the base's script, so
   registers keep their names and each bank's ``tear_guard`` stays a module
   whose row differences (``a_ahead``, ``b_ahead``) are kept nets.
#. ``scripts/eco_patch.py`` compares the change's netlist with the base's
   routed netlist. It gives every net a signature by simulating it on random
   words, with registers, ports, memory outputs and the guard modules' outputs
   as named inputs, and finds the registers that are new or whose data
   function changed. In the units that the patch edits (``u_regs``,
   ``u_scan``) a register whose logic differs in form is handed to the z3
   solver, since random words rarely meet a full address decode. It then
   copies the fan-in cones of those registers, taking a routed net instead of
   a copied cell wherever the solver proves the two equal, and writes the
   guard module's compare, bounded by its kept nets, apart.
#. ``flow/eco.tcl`` builds that into the routed database: the new flops
   beside base flops of the same fields or banks, on clock leaves with room
   and in the shortest scan chains of their clock, the cones, and in each bank the new
   compare in place of the old one. Dead logic is removed back to the
   registers. Repair may change only the change's own cells and the nets that
   they drive, the rest being held, and legalisation moves only new cells,
   with fill taken out around them and put back after. The touched nets are
   routed again, and antenna repair and detailed routing follow, with the
   base's route settings.

``make eco-equiv`` then proves the routed netlist against the patched RTL in
two steps (the change's synthesized netlist against the RTL, and the routed
netlist against that netlist), and ``signoff/dsib_eco.toml`` signs the change
off with the locked limits, a frozen table started from the base's final DEF,
and a goal of at most 400 cells added or moved.

Runs
----

Figures are from ``flow/eco.tcl``'s log (lines starting ``ECO:``) and timing
at global route, as in the routing stage. e1 to e5 ran on the base of f4's
inputs, e6 on the base with fixed undefined values and clusters of 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added
     - Removed
     - Resized
     - Moved
     - Setup before and after repair (ns)
     - Outcome
   * - e1
     - first stage, repair of the whole design with placement parasitics
     - -
     - -
     - -
     - -
     - -
     - 2,318 cells to legalize, 74,477 fill cells taken out; the
       legalizer stopped (DPL-0033)
   * - e2
     - repair with global-route parasitics
     - 313
     - 111
     - 29
     - 100
     - +0.80, +0.29
     - 413 cells added or moved, over the 400 of the goal
   * - e3
     - base cells and nets held during repair
     - 245
     - 111
     - 0
     - 0
     - +0.80, +1.20
     - the proof found ``axi_rdata[4]``, ``[5]``, ``[18]`` and ``[19]``
       different
   * - e4
     - every reused net proved by the solver
     - 280
     - 140
     - 0
     - 0
     - +0.80, +1.20
     - proof inconclusive after 20 minutes; two scan chains one flop
       apart from the rest
   * - e5
     - core flops into the two shortest chains
     - 280
     - 140
     - 0
     - 0
     - +0.80, +1.20
     - all clock chains 1,233 flops; proof still inconclusive
   * - e6
     - synthesis fixes undefined values; clock clusters of 7; two-step proof
     - 280
     - 139
     - 0
     - 0
     - +1.24, +1.24
     - both proofs EQUIVALENT in seconds; frozen passes; the sign-off found
       426 nets without parasitics, four fanouts over 8, two unbuffered
       ports and a hold miss of -0.089 ns
   * - e7
     - flat escaped names, port buffers, repair on every net of the
       change's pins, extra hold margin on the new flops
     - 296
     - 139
     - 0
     - 1
     - +1.24, +1.24
     - frozen, electrical, parasitics and slack pass: setup +0.92 ns,
       hold +0.04 ns

e1 repaired the whole routed design with placement parasitics, which read a
routed design differently from the routing stage, so repair went after
hundreds of paths that were met. e2 timed with global-route parasitics, but
``repair_design`` still went after the 640 memory outputs whose capacitance
limit no driver meets (the base lives with them, and the sign-off passes
them), and put 56 buffers and 28 resizes into the base. Its setup repair was
taken back as worse, and the worst path fell to +0.29 ns through the
new compare's weak cells::

  g_bank[1].u_bank.u_guard/eco127/Y (sg13g2_nor4_1)   slew 0.552  delay 0.495
  ...
  g_bank[1].u_bank.u_sram.u_macro/A_DIN[15]           slack 0.29

e3 held every base cell and net as don't-touch while repair ran, so that only
the change's cells were sized (43 of them) and its nets buffered (5 buffers,
the two guard bits to all ten banks among them). Setup came back to +1.20 ns.
Its proof failed: the patch had taken four routed nets that matched the new
read-back logic on every random word but differed where the ``CTRL`` address
decodes. Since then every reused net is proved by the solver first, and a net
that it proves different is copied instead (4 of 18 in the first round, 3 of
33 in the second, none of 43 in the third).

e4's proof of the routed netlist against the patched RTL found no relation
between the registers, whichever synthesis's stages it took as hints, with or
without a named reset. The routed netlist keeps the base's bank logic, and
the two syntheses had given different values to the queue's read past its
third entry, which the RTL leaves open. Synthesis now fixes that value
(the setting is in ``tools/synth.tcl`` and explained in
``tools/README.rst``), and the proof goes in two steps, each of which takes
seconds and proves the designs equivalent: the change's synthesized netlist
against the patched RTL (``build/eco/equiv_synth``), and the routed netlist
against that netlist (``build/eco/equiv``).

With that synthesis the base's tree had no ``axi_clk`` leaf with room beside
the register file, and the stage stopped; the tree now uses clusters of 7
(see the `closure record <signoff_closure.rst>`_).

e6's layout went through a whole sign-off of both revisions from a fresh
clone of commit 91497b3, stopped once these were seen, and failed four ways:

* 426 nets had no parasitics. The new compare cells were named
  ``g_bank[i].u_bank.u_guard/eco...``, and the slash read as a level of
  hierarchy in the netlist, so their nets no longer matched the extraction.
  New cells and nets now take flat names, and new flops escape their
  brackets as the base's flat names do.
* Four base drivers fanned out to 10 and 11, since the change had added loads
  to nets that repair was not allowed to buffer. Repair may now buffer every
  net on the change's pins (15 buffers).
* ``axi_wdata[4]`` and ``[5]``, unread in the base and so without port
  buffers, met logic directly. The stage now gives such a port its buffer.
* The new copy ``u_scan.guard[1]`` missed hold by 0.089 ns at the fast corner
  from ``u_regs.cfg_guard[1]``, which repair at 0.05 ns had let pass at the
  global-route estimate. The new flops' clock pins now carry 0.25 ns of
  extra hold uncertainty while repair runs (4 hold buffers).

Legalising the buffers beside the new ``w_guard`` flops moved one base
inverter, ``_45615_``, by 0.96 um; the frozen table names it.

The patch
---------

On the current base (e7) the patch holds:

* six new registers: ``u_regs.cfg_guard[1:0]``, ``u_regs.w_guard[1:0]`` and
  ``u_scan.guard[1:0]``, on leaves ``clknet_leaf_3_axi_clk`` and
  ``clknet_leaf_0_axi_clk`` and two ``clk`` leaves beside ``u_scan.prio``;
* four registers with a changed function, ``u_regs.axi_rdata[4]``, ``[5]``,
  ``[18]`` and ``[19]`` (CTRL and STATUS read-back);
* 59 top-level cells in their cones, with 45 routed nets reused (5 of 10
  and then 2 of 36 candidates were proved different and copied instead);
* a guard compare of 21 cells in place of 11 in each of the ten banks.

Repair found one slew, six fanout and two capacitance violations on the
change's nets and put in 15 buffers, found no setup violation, and put 4 hold
buffers on the new flops' paths. 296 cells are added (the six flops, 59 cone
cells, 210 compare cells, two port buffers and 19 repair buffers), 139 removed
(110 old compare cells and 29 cells of the old read-back logic), one moved and
none resized. 591 nets were routed again. The antenna repair after the
incremental global route found 179 nets over the ratio, the base's own nets
among them as global routing reads them, and inserted 211 layer jumpers; a
second round found 11 and inserted 12. Detailed routing went from 191
violations to 0 in four passes, and the final antenna check found no net or
pin violation. The scan chains end at 60 flops on ``axi_clk`` and 1,233 on
each ``clk`` chain.

Guard paths
-----------

The new compare takes a register instead of a constant, on the path that is
tightest into the macro. In f5 the base's guard paths kept 1.77 to 2.26 ns
and the change's 0.92 to 2.22 ns; the worst, bank 9 at +0.924 ns, is also the
change's worst setup path, from ``u_scan.guard[0]`` across the spine. The
table of all banks is in the `release record <signoff_release.rst>`_.

Release 1.2
-----------

At 10 ns the path from the scan-out's copy of ``GUARD`` to bank 9's macro
would miss by about 0.11 ns, and review finding F3 asked that no path of the
change run the spine's length in one cycle. The change now gives each bank a
copy of its own beside its arbiter (``g_bank[i].guard_copy[1:0]``, 20 flops),
which loads ``cfg_guard`` while ``scan_active`` is low and holds while a frame
is scanned. The scan-out's copy stays for ``STATUS``. The specification's
section *Engineering change* gives the argument, and ``make guard-proof``
the proof against the change of release 1.1.1.

We first tried the plan's form, a copy carried flop to flop from the
scan-out's copy. Its lag shows. The miter's faulty copy of that form fails
at the hold outputs in the third step from its start: the core reset sets
blanking, ``cfg_guard`` changes, the row 0 request arrives, and in the next
cycle a bank's compare still holds the old width while the scan-out's copy
has the new one, so a word of rows 2 to 5 would be granted or held unlike
release 1.1.1. A register stage on ``cfg_guard`` fails the same way, since a
``CTRL`` write one ``clk`` cycle before the row 0 request must take effect.
The copies therefore take ``cfg_guard`` in one hop, a flop-to-flop path with
only the load multiplexer and a whole cycle.

Run e8 is the stage on the new routed base of main's commit 9a4d399, with
the patch applied to the RTL of d87f7b9. It needed two changes to the
scripts:

* The base's synthesis at 10 ns tags 27 of the read-back registers
  ``u_regs.axi_rdata[*]$_SDFF_PP0_`` and the change's synthesis tags the same
  registers ``$_DFF_P_``, and ``scripts/eco_patch.py`` stopped with
  ``registers of the base are gone``. After synthesis,
  ``scripts/eco_register_names.py`` gives the change's registers the base's
  tag where both builds hold the same register, in the netlist, its stages
  and its register record. The script fails where a name before the tag
  matches two registers. Both proofs of ``make eco-equiv`` then pass, and the
  floorplan check finds every flop of the change's netlist in the layout.
* Two nets of the read-back logic share their random-word signature with 70
  and 121 routed nets, and every twin that the patch tried was proved
  different, so the 20 rounds ran out. A net that meets three wrong twins is
  now copied instead::

    eco_patch: _11081_ met three wrong twins among 70 and is copied
    eco_patch: _11082_ met three wrong twins among 121 and is copied

The 20 copies join ``clk`` leaves beside ``turn_b`` of their bank's arbiter.
A scan chain is now chosen among those of the flop's clock that are
shortest at that point, so that 22 new ``clk`` flops leave the seven ``clk``
chains within one flop (1,237 or 1,238 flops, and 60 on ``axi_clk``).

.. list-table::
   :header-rows: 1

   * - Run e8
     - Figure
   * - New registers
     - 26 (20 bank copies, and ``cfg_guard``, ``w_guard`` and the scan-out's
       ``guard``)
   * - Cone cells and reused nets
     - 79 top-level cells, 39 routed nets reused
   * - Guard compare
     - 19 cells in place of 10 in each bank
   * - Repair
     - 19 buffers (3 fanout, 2 capacitance violations), 25 hold buffers, no
       setup violation
   * - Added
     - 341 (26 flops, 79 cone cells, 190 compare cells, 2 port buffers, 19
       repair and 25 hold buffers)
   * - Removed, moved, resized
     - 118 (100 compare cells, 18 of the old read-back), 0, 0
   * - Against the goal (added and moved)
     - 341 of 400
   * - Nets routed again
     - 658
   * - Antenna jumpers
     - 204 on 177 nets, then 16 on 16; final check clean
   * - Detailed routing
     - 159 violations to 0; ``route_drc.rpt`` empty
   * - ``make eco-equiv``
     - both steps EQUIVALENT
   * - ``make eco-frozen``
     - 18 removed cells listed

Synthesis of the base at 10 ns gives 28,213 cells with 8,695 registers and
the change's 28,414 with 8,721, so the change adds 201 cells and 26
registers there. The stage adds 341, since its compares are built from the
change's netlist cell by cell and repair adds 44 buffers.

The table gives the change's paths in each bank, timed by
``scripts/guard_paths.tcl`` in the layout tool on e8's final DEF with our own
extraction (OpenROAD's extractor with the platform's rules, capacitance
scaled by 1.12 for slow and 0.88 for fast as in the views flow), in the
functional mode at 10 ns. Setup is at the slow corner and hold at the fast
one. "Guard" is the worst path through the compare's outputs into the bank,
"from copy" the worst path launched by the bank's copy, and "into copy" the
worst path into its data pins (from ``cfg_guard`` or the blanking flag).
The base's column is the same script on the base's final DEF.

.. list-table::
   :header-rows: 1

   * - Bank
     - Guard setup, base
     - Guard setup
     - From copy, setup
     - Into copy, setup
     - Guard hold
     - From copy, hold
     - Into copy, hold
   * - 0
     - +0.541
     - +0.330
     - +2.685
     - +4.921
     - +0.564
     - +0.195
     - +0.498
   * - 1
     - +1.052
     - +0.795
     - +2.343
     - +4.847
     - +0.590
     - +0.230
     - +0.778
   * - 2
     - +1.284
     - +0.834
     - +1.997
     - +5.317
     - +0.618
     - +0.192
     - +0.502
   * - 3
     - +1.220
     - +0.835
     - +2.676
     - +4.727
     - +0.632
     - +0.203
     - +0.587
   * - 4
     - +1.016
     - +0.776
     - +2.303
     - +4.681
     - +0.632
     - +0.256
     - +0.629
   * - 5
     - +0.756
     - +0.447
     - +2.244
     - +4.476
     - +0.635
     - +0.238
     - +0.834
   * - 6
     - +0.853
     - +0.630
     - +2.169
     - +4.482
     - +0.562
     - +0.250
     - +0.756
   * - 7
     - +0.850
     - +0.684
     - +2.488
     - +4.948
     - +0.605
     - +0.262
     - +0.596
   * - 8
     - +1.313
     - +0.961
     - +2.358
     - +4.674
     - +0.624
     - +0.206
     - +0.595
   * - 9
     - +1.008
     - +0.744
     - +1.367
     - +4.603
     - +0.639
     - +0.436
     - +0.650

The worst guard path of every bank starts at a queue's read pointer and
ends at the macro, as in the base, and the wider compare takes 0.17 to
0.45 ns of it. The paths from the copies keep +1.37 ns or more, so the copy
no longer binds anywhere. The scan-out's copy keeps +0.469 ns from
``pix_line_req`` (setup) and +0.481 ns from ``cfg_guard`` (hold). The
design's worst slacks in the same runs are +0.315 ns setup and +0.048 ns
hold, against +0.314 and +0.042 ns on the base::

  worst slack max 0.315
  Guard: scan-out copy 0.469 from pix_line_req
  0     guard outputs     0.330      2.685      4.921      2.9%  g_bank[0].u_bank.u_queue_b.read_pointer[1]$_DFFE_PP_/Q -> g_bank[0].u_bank.u_sram.u_macro/A_DIN[14]

Not checked in e8: the sign-off run of the change (its parasitics, slack in
the shift and capture modes, electrical, DRC and LVS), which the next
``make signoff`` gives, and the top testbench with the plan's lagging copy
in place, which the miter's counterexample stands for.

