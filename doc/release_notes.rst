Release notes
=============

Fukuoka-DSIB is delivered in releases, each signed off from one fresh clone
of a commit with ``make signoff SIGNOFF_FLAGS=--record`` and then
``make release``, which runs the sign-off again with the release bars.
Each section below gives what the release brought, the run and commit that
signed it off, its figures and what stayed open. Figures are at the slow
corner (1.08 V, 125 C) with 5% OCV unless stated. The sign-off's own report
lines of every release are in the `release record
<../runs/signoff_release.rst>`__, and each run's record is listed in the
`runs table <../runs/README.rst>`__.

.. list-table::
   :header-rows: 1

   * - Release
     - Grade
     - Sign-off run
     - Commit of the run
   * - 1.5
     - 100 MHz
     - f16
     - cd95f43
   * - 1.4
     - 100 MHz
     - f15
     - b32deb0
   * - 1.3
     - 100 MHz
     - f13
     - 18e8338
   * - 1.2
     - 100 MHz
     - f11
     - ec76801
   * - 1.1.1
     - 90 MHz
     - f10
     - 7b90256
   * - 1.1
     - 90 MHz
     - f9
     - 1596a43
   * - 1.0.1
     - 90 MHz
     - f7
     - f8ee7f8
   * - 1.0
     - 90 MHz
     - f5
     - 7cb5020

Release 1.4 stays buildable from its commit b32deb0 (with the metal
revision, as every commit up to 729814e), release 1.3 from d5876d3, release
1.2 from its commit ec76801, release 1.1.1 from
7b90256, release 1.1 from 9d4496a and release 1.0.1 from f8ee7f8; a clone
of any of them rebuilds that release.

Release 1.5: a memory self-test in the derivative, and three reset faults
-------------------------------------------------------------------------

Release 1.5 adds a memory self-test to ``dsib_compact``, for the second
chip's power-up test of its frame memory and for production test, and
mends three faults that every level had. The derivative keeps its level
name, limits, die, pin table and outline. The first chip's base was laid
out again from the mended RTL and the ECO stage ran again on it, and the
derivative was laid out again; the first chip's metal revision is
withdrawn.

The memory self-test:

* ``mbist_ctrl`` in the spine runs March C- over all 2,048 words of the ten
  macros at once through their BIST ports, first on the physical
  checkerboard of the datasheet's array (two background nets a macro),
  then on solid data, and leaves every word 0. ``mbist_bank`` in every bank
  controller drives its macro's BIST port from its own registers, compares
  the 64 bits of the read register against the expected word, and keeps a
  fail flag and a 15-bit count. A test takes 40,988 cycles on an idle
  block (410 us at 100 MHz).
* ``MBIST_CTRL`` (0x040, ``START`` and ``FLIP[9:0]``), ``MBIST_STATUS``
  (0x044) and ``MBIST_FAILS0`` to ``9`` (0x080 to 0x0A4). ``FLIP`` inverts
  bit (a mod 64) of a bank's expected word, so the latent-fault test counts
  20,480 on a sound bank and 320 fewer for each dead comparator bit.
* During a test the links are held, the scan-out stops and withdraws its
  row from the banks, the queues drain, and the arbiters grant nothing;
  after it ``te`` rises with ``DONE`` and row 0 is taken only after 830
  cycles of ``te``.
* The derivative's sources are patches on a copy of the ECO revision's
  (``compact/``, ``make compact-src``). Its testbench is the ECO
  revision's with a patch of its own; the unit bench runs the self-test on
  the project's own memory model with 92 injected faults.

The reset faults (design review R1 to R3, run record *Reset faults*):

* The link readies and ``pix_valid`` were registers that the core reset
  clears only at its first acting edge, so a link word or a pixel offered
  in the cycle before it was taken at that edge and lost. Each is now its
  register gated by the synchronized core reset (the pin in test mode).
  The testbench's reset window starts at the first acting edge, and run
  ``resets`` offers a burst's first word in the cycle before it.
* ``CTRL.GUARD`` reset to 1 in the metal revision and the derivative,
  against the requirements' default of one row. It resets to 0 in every
  level; run ``resets`` checks that the first frame of two writers at the
  default guard is entirely new. The metal revision, whose only change
  that was, is withdrawn: its patches and scripts stay in the tree outside
  the build and CI and run at commit 729814e.
* The reset pins were bounded by a period (10 and 20 ns) from pin to
  synchronizer; both are now bounded at 2 ns.
* Placement holds every port's buffer, since the clock-tree stage's setup
  repair removed one in the new base layout.

``make signoff`` and ``make release`` start the sign-off runs from a memory
queue that keeps their measured peaks within the machine's memory
(``scripts/signoff_queue.py``, ``runs/signoff_memory.csv``); the swap files
that release 1.4's run needed are gone. The stage keys hold the layout
tool's command line.

Run f16 cloned commit cd95f43 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from 05:33 to 08:51 UTC on 28 December, with
no swap (machine peak 31.0 GiB). It gave SIGNOFF PASS for ``dsib`` (28
checks passed), ``dsib_eco`` (29) and ``dsib_compact`` (28), every own
check passed, and the target ended with exit 0. Its figures are the
README's. ``make release`` was started in the same clone at 08:51 and
stopped unfinished at 09:25 for lack of time, so the release bars were not
run for release 1.5. CI passed in 1,002 s on a clean clone of cd95f43 with
an empty HOME, beside f16's ``dsib_eco`` run.

Open: the release-bar run (``make release``); the base's hold margin of
+0.013 ns; the derivative's frame energy, 36,669 nJ against its bound of
36,747 nJ; and the one surviving mutant of the derivative's bench, which
the README lists.

Release 1.4: the compact derivative
-----------------------------------

Release 1.4 adds a fourth level, ``dsib_compact``, for a second chip that
places its PLL beside the block. The first chip's three levels stay
release 1.3's databases:

* The derivative carries the metal revision's function (the base RTL, the
  tear-guard change and ``CTRL.GUARD`` resetting to 1), synthesized afresh
  and laid out from the start by the base's stage scripts with settings of
  its own (``flow/compact.mk``). Its die is a plain rectangle of
  4,290.84 x 2,037.42 um (8.742 mm2, against 12.71 mm2 for the first chip)
  with no keep-out: the spine stays 700.86 um and the three narrow
  channels of each row are cut to 45 um, settled by three outlines at
  global route (run record *Compact derivative: floorplan study*).
* Its pins follow its outline (``flow/compact_pins.txt``, written by
  ``scripts/compact_pins.py``): the 110 AXI, clock and reset pins over the
  north row's middle gap, the links at the spine's height on the west and
  east edges, the pixel stream and test ports over the south gap.
* Its spare islands stand at each unit's flip-flop centroid, and 24 reach
  islands bring every flip-flop within 300 um of one (40 islands, 880
  cells); the register file's island is 21 um from ``cfg_guard[0]``.
* A repair stage on its routed database puts a diode beside every pin that
  OpenROAD's antenna check lists, since the layout tool's own check passed
  a memory address net that the sign-off failed (run record *Compact
  derivative: closure*).
* Each stage's key holds what the stage reads (scripts, files, the kit's
  views and the settings' values), so that the Makefile is no longer an
  input of the layout. ``make signoff`` compares the first chip's rebuilt
  final DEFs with release 1.3's SHA-256 and fails on a change.
* The floorplan and abstract checks take each level's targets; the
  derivative's own checks and sign-off join ``make signoff`` and
  ``make release``, and its flow through placement, proof and early
  sign-off join CI.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Sign-off run and commit
     - f15, fresh clone of b32deb0, empty ``build/``: SIGNOFF PASS for all
       four levels in one ``make signoff`` (136 minutes), every own check
       passing; then ``make release`` passed all four in the same clone
       (35 minutes, the record compared)
   * - Derivative outline
     - 4,290.84 x 2,037.42 um, 8.742 mm2 (bound 8.75 mm2), aspect 2.106:1,
       68.86 % utilization at the floorplan, spine 700.86 um, channels
       44.93 um
   * - Derivative setup and hold slack at 10 ns
     - +0.371 / +0.056 ns; shift and capture +5.528 ns
   * - Derivative power, frame energy and IR drop
     - 17.955 mW, 34,997 nJ (2.1 % under the metal revision's 35,742 nJ),
       IR 0.115 %; the sign-off's macro power within 0.01 % of the count
   * - Derivative spare cells
     - 40 islands, 880 cells, 6,894.7 um2, 2.16 % of the cells; every
       flip-flop within 288.5 um of an island (300 um); the register file's
       island 21 um from ``cfg_guard[0]``
   * - Derivative repair stage
     - one diode on one memory address net, which the layout tool's
       antenna check passed and OpenROAD's failed (ratio 211.86 against 200)
   * - First chip
     - final DEFs equal release 1.3's (f13) byte for byte; the figures of
       release 1.3 unchanged
   * - CI time on a clean clone
     - 549 s on an idle machine (clean clone of fb5df45, empty HOME); the
       derivative's steps took 24 s (placement), 1 to 20 s (checks), 7 s
       (proof) and 62 s (early sign-off), and the window generators' RTL
       proofs, the longest step, 468 s. A clean clone of b32deb0 had passed
       in 951 s beside run f15 at the lowest priority

Open and known weak points of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3 has no one-pass sign-off of its own commit. Run f14, ``make
  signoff SIGNOFF_FLAGS=--record`` on a fresh clone of d5876d3, failed
  ``lock`` in all three revisions (the lock gained the derivative's limits
  after that commit); the base's other 28 checks passed, and the ECO and
  metal runs were stopped by the out-of-memory handler while eight sign-off
  runs shared the machine (release record).
* The derivative needs a repair stage because the layout tool's antenna
  check passes nets that OpenROAD's, the sign-off's, fails. The stage rests
  on OpenROAD's list; a net that both checks pass but the deck would fail
  is not looked for.
* The derivative's worst flip-flop stands 288.5 um from an island, 11.5 um
  inside the 300 um reach; a later repair that moves flops could break it,
  and the floorplan check would fail then.
* The derivative's clock slew at the slow corner is 0.132 ns against the
  0.15 ns of the own check, at ``u_scan.u_pixel_gate``.
* The derivative reuses the metal revision's macro share (0.4123 mW); its
  own count agreed within 0.01 %. Its idle-window power and power breakdown
  were not run.
* Stage keys hold the kit's views and the settings' values, but not the
  command line of the layout tool in ``tools/tools.mk`` (its thread count);
  a change there reruns nothing.
* The weak points of release 1.3 below that concern the ECO revision's
  setup margin, the register file's island, the metal stage's FIXED
  wiring, the ties at the fanout limit and the testbench's AXI master
  still hold for the first chip, which stays as it is.

Release 1.3: spare cells and a metal-only change
------------------------------------------------

Release 1.3 keeps the 100 MHz grade of release 1.2
and prepares the design for a late change that costs metal masks only:

* Spare cells. Sixteen islands of spare cells of the kit's smallest drive
  sit beside the logic that a late change is most likely to touch: each
  bank's arbiter and guard compare, the scan-out, the register file, each
  link receiver and each window generator. Each island has a tie-low cell
  of its own that holds every spare input. The islands are inserted after
  detailed placement and before the clock tree, and are fixed. Spare flops
  are left out, since a metal change cannot give a flop a clock leaf or a
  place in a scan chain.
* Base and ECO revision rebuilt with the islands and closed again at
  100 MHz with every target of release 1.2, the die and every pin's place
  and layer unchanged. They replace release 1.2's databases as the ones
  that the chip tapes out: the metal revision's front end is release 1.3's
  ECO revision, so a chip built from release 1.2's database cannot take
  the metal change.
* The metal revision, a third revision made on the ECO revision's routed
  database in metal only: ``CTRL.GUARD`` resets to 1, so the guard is two
  rows after the scan row from reset. Only the changed nets are routed, and
  the routed DEFs and the GDS front-end layers of the ECO and metal
  revisions are compared.
* The abstract: the LEF's obstructions cover only the L-shaped area outside
  the keep-out, and the L-shape is given on the ``OVERLAP`` layer, so the
  PLL can overlap the block's rectangle in the keep-out only.
* Macro power in the sign-off: each power run's configuration sets the
  sign-off's ``power.macro_mw`` to that run's counted access power less
  what the sign-off already gives a macro, so the sign-off's power and IR
  drop rest on the counted macro power. The own count compares the ten
  macros' total with its count.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Sign-off run and commit
     - f13, fresh clone of 18e8338, empty ``build/``; the sign-off's
       verdicts and the reruns are in the release record (*Release 1.3*)
   * - Spare cells: islands and cells
     - 16 islands of 18 logic cells and 4 tie-low cells, 352 cells and
       2,757.9 um2, counted apart from the design's 28,203 synthesized
       cells; within 24.6 um (base) and 33.6 um (ECO) of their units
   * - Base and ECO setup and hold slack at 10 ns
     - base +0.299 / +0.058 ns, ECO +0.144 / +0.051 ns (release 1.2:
       +0.315 / +0.042 and +0.316 / +0.049)
   * - ECO stage on the new base
     - 341 cells added, 1 moved, 114 removed, none resized (``eco_cells``
       342 of at most 400); no spare used or moved
   * - Metal revision: cells and nets changed
     - no cell added, removed, moved or resized; 5 nets routed again
       (``cfg_guard[0]``'s old D net, the register reset net, the island's
       tie net and two new nets); setup +0.144 ns, hold +0.048 ns
   * - Metal and via masks changed by the metal revision
     - Metal1 to Metal5 and Via1 to Via4 (nine masks); no front-end layer
   * - Power and IR drop with the counted macro power
     - base 18.195 mW, 35,463 nJ a frame (+1.0 % on 1.2), IR 0.108 %; ECO
       18.336 mW, 35,740 nJ (+1.0 %), 0.108 %; metal 18.337 mW, 35,742 nJ,
       0.108 %; the sign-off's macro power within 0.01 % of the count in
       each
   * - CI time on an idle clean clone
     - 901 s (clean clone of a5278a5, empty HOME); the metal revision's
       bench took 462 s of it and the window generators' RTL proofs 828 s.
       A clean clone of be16c5e passed in 1,026 s beside the release runs
       (CI at the lowest priority), so that time is not an idle figure
   * - Open and known weak points
     - see the README's *Status* and the list below

Open and known weak points of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Run f13 did not pass in one ``make signoff``: the metal revision's
  sign-off started before its synthesized netlist existed, so ``size``,
  ``equiv`` and ``gatesim`` ended in ERROR; and the own clock-gate check
  failed on the spare cells' open outputs in all three revisions. Both are
  fixed (commits 78f785e and a96e662); the three checks and the clock-gate
  checks were run again in the same clone, and ``make release``'s three
  runs then judged every check (release record).
* The ECO revision's setup margin fell from +0.316 ns (1.2) to +0.144 ns:
  the bank 4 guard path runs through a base gate that repair sized for the
  base's slack, and the ECO stage resizes no base cell.
* The register file's island stands about 390 um from ``cfg_guard[0]``, at
  the centroid of the register file's cells, so the metal change's wires
  reach Metal5 and nine masks change.
* The metal stage holds every other net by FIXED wiring in the detailed
  route; it rests on how this router treats FIXED wiring, and the net
  compare of the routed DEFs is the safeguard.
* Each spare island's four ties sit at the Liberty's fanout limit of 8.
* The top testbench's AXI master shares one result queue between the
  ``STATUS`` poller and the test sequence; the metal revision's testbench
  pauses the poller around its mid-frame accesses, the ECO revision's does
  not (its timing has not met the case).
* In f13 the sign-off's ``rtl`` check rested 37 (ECO) and 30 (metal) of
  29,114 compare points on random cycles; the own two-step proofs are
  complete.
* The weak points of release 1.2 below that concern the proofs, the
  four-state run, the gate-level run times, the mutant draws, the hand
  fault scripts, the DRC's black boxes and the views still hold.

Release 1.2: the 100 MHz grade
------------------------------

Release 1.2 is the 100 MHz speed grade: ``clk`` at 100 MHz (10.000 ns) and
``axi_clk`` at 50 MHz (20.000 ns, ``clk`` / 2, synchronous). Both revisions
are closed again at 10 ns, with the die, every pin's place and layer, the
LEF's obstructions and the power grid of release 1.1.1, so the chip takes
the faster block with the same abstract. The same layout also passes the
90 MHz grade of release 1.1.1. Release 1.2 also counts the power of the
ten macros, which the sign-off's power step underrates (review F1), and
restates every earlier release's power with it.

Sign-off
~~~~~~~~

Both revisions are **signed off** at 100 MHz: in the fresh-clone run f11
(commit ec76801, empty ``build/``), ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the base and the ECO revision to GDS and both sign-off
configurations ended in SIGNOFF PASS, with every one of the project's own
checks passing; ``make release`` then ran both configurations with the
release bars, which compare every figure with the record and allow nothing
open, and both passed again (`release record
<../runs/signoff_release.rst>`__, *Release 1.2*). Later commits of the
release run the proofs as parallel jobs, split the ``last_col`` mutant's
proof in two, and change records and documents only; none changes the RTL,
the constraints or the layout scripts. The runs that led there are in the
`runs table <../runs/README.rst>`__ and the closure in the record *Speed
grade 100 MHz* (`speed_grade.rst <../runs/speed_grade.rst>`__).

Figures are from run f11 (``make signoff SIGNOFF_FLAGS=--record``, both
revisions, commit ec76801, empty ``build/``), at the slow corner (1.08 V,
125 C) with 5% OCV unless stated, with ``clk`` at 10.000 ns; the recorded
figures of both configurations were written to ``runs/signoff.csv``. The
run's final DEFs have the SHA-256 53150652... (base) and 1e36d571... (ECO),
those of the clean rebuild of the closure run e9. The layout pictures
``doc/layout.png`` (base) and ``doc/layout_eco.png`` (ECO) were drawn by
the finish stage of run f11 from its final DEFs.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base
     - ECO
     - Source
   * - Core clock ``clk``
     - 100 MHz (10.000 ns), setup uncertainty 0.33 ns
     - setup slack +0.315 ns (a macro read)
     - setup slack +0.316 ns (a macro read)
     - sign-off ``slack``, worst over the three modes and three corners
   * - Register clock ``axi_clk``
     - 50 MHz (20.000 ns), ``clk`` / 2, synchronous
     - timed with ``clk``; 0.2 ns pin skew allowance in the uncertainty
     - as base
     - sign-off ``slack``
   * - Scan shift and capture
     - 25 MHz (40 ns), tester budget 16 ns each way
     - setup +5.836 ns in both modes
     - setup +4.872 ns in both modes
     - sign-off ``slack``
   * - Hold
     - 50 ps uncertainty, every mode, slow and fast corners
     - +0.042 ns
     - +0.049 ns
     - sign-off ``slack``, fast corner
   * - Clock gating checks
     - enable setup and hold at every gate, all three modes, every corner
     - ``GATE`` setup +1.537 ns (slow), hold +0.300 ns (fast); test enables +0.920 ns setup in ``func``, +19.920 ns in capture (slow), hold +0.264 ns (fast)
     - ``GATE`` setup +1.478 ns, hold +0.301 ns; test enables +0.918 / +19.918 ns setup, +0.266 ns hold
     - ``make clock-gates`` with the sign-off's parasitics; sign-off ``slack``
   * - Clock slew
     - at most 150 ps at typical (sign-off); at most 0.15 ns at slow and fast in every mode (own check)
     - 60.6 ps typical; 0.124 ns slow
     - 61.8 ps typical; 0.125 ns slow
     - sign-off ``clocks``; ``make clock-gates``
   * - Port budgets
     - links 4.4 ns, pixel stream and ``te`` 5.0 ns, AXI 11 ns, scan 5.0 ns in ``func`` and 16 ns in ``shift`` and ``capture``, each way
     - met
     - met
     - sign-off ``slack``, ``sdc``
   * - Outline, pins, grid
     - those of release 1.1.1
     - die 4,365.72 x 2,910.60 um, 240 pins and 7 LEF obstructions equal to 1.1.1's table; grid unchanged
     - the same
     - ``make abstract`` (``flow/abstract_1_1_1.txt``), ``scripts/check_floorplan.py``, sign-off ``frozen`` (ECO)
   * - Layers
     - signals Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2
     - no signal above Metal5; TopMetal2 lines at most 5 um wide, 5 um apart
     - grid unchanged on Metal5 (own compare) and TopMetal1/2 (frozen)
     - sign-off ``routing``, ``scripts/check_tm2_spacing.py``, ``scripts/check_grid_frozen.py``
   * - Clock tree
     - memories ahead of their bank's registers by what the read needs, clock-pin slew under 0.2 ns, hold into the macro pins at the fast corner
     - 0.818 to 0.844 ns ahead (aim 0.80 ns), clock-pin slew 0.038 to 0.041 ns; hold into the macro pins +0.090 ns
     - frozen
     - layout's tree report, sign-off ``clocks`` and ``slack``
   * - Static IR drop
     - 3% per rail
     - 0.086% (1.03 mV) at the reported power; estimated 0.111% at the counted power, at most 1.39%
     - 0.087% (1.04 mV); estimated 0.112%, at most 1.41%
     - sign-off ``ir``; estimate in `runs/signoff_release.rst <../runs/signoff_release.rst>`__
   * - Power
     - the workload frame's energy at 100 MHz within 5% of 1.1.1's, macros counted
     - 18.010 mW (13.887 reported, macros 4.393 counted against 0.270 reported); 35,102 nJ a frame, 1.2% under 1.1.1's 35,515 nJ
     - 18.147 mW (14.024 reported); 35,371 nJ, 0.6% under 35,576 nJ
     - sign-off ``power``, ``test=workload``; ``scripts/macro_power.py`` in ``make signoff``
   * - Throughput
     - ``frame_cycles`` at most 39,168
     - 38,806
     - 38,806 (also at GUARD = 3)
     - bench ``test=workload``
   * - Line latency
     - at most 7 cycles
     - 6 in the workload, 7 at most
     - 6, 7 at most
     - bench, every run
   * - Resets
     - ``rst_n`` 6 ``clk`` cycles, ``axi_rst_n`` 4 ``axi_clk`` cycles, from any start
     - every run starts at exactly the minimum; all twelve pass at gate level from three random starts and all ones; 24 of 24 random-start RTL runs
     - the same for its twelve runs; 16 of 16 random-start RTL runs
     - sign-off ``gatesim``, ``make random-start``
   * - Size
     - about 31,000 cells
     - 28,203 cells after synthesis; 850,634 um2 placed
     - 28,404 after resynthesis; 854,054 um2 placed
     - sign-off ``size``, ``placement``
   * - Change size
     - at most 400 cells added or moved
     - -
     - 341 added, 0 moved, 0 resized, 118 removed; 1,016 nets rerouted
     - sign-off ``frozen``, goal ``eco_cells``
   * - Frozen
     - macros, pins, clock tree and grid of the new base unchanged; new flops on existing leaves and chains
     - -
     - outline, pins, pin order, clock tree (the new flops excepted), placement (listed removals) and TopMetal1/2 unchanged
     - sign-off ``frozen``, ``make eco-frozen``
   * - Equivalence
     - RTL changes proved against 1.1.1 at the ports with both resets free; ECO proved against its changed RTL
     - link A's and link B's window generators against 1.1.1 (unbounded); placed netlist proved in CI
     - the guard copies against the change of 1.1.1 at the ports (unbounded); routed netlist against the resynthesized netlist, and that against the patched RTL: EQUIVALENT
     - ``make rtl-proofs``, ``make guard-proof``, ``make eco-equiv``, sign-off ``equiv``, ``rtl``
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers, LVS clean
     - 0 DRC markers, LVS clean
     - sign-off ``drc``, ``lvs``

The same base layout, timed by the sign-off with the 90 MHz constraints and
the limits of release 1.1.1, passes with setup +1.426 ns and hold
+0.042 ns (run g1), so one layout serves both grades.

Power, reported and counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power step gives the ten macros a thirtieth of their access
power, because it weights each access energy by the product of the enables'
separate duties, while the enables of an access are asserted together
(review F1, record *Macro access power*, `power_macros.rst
<../runs/power_macros.rst>`__). ``scripts/macro_power.py`` counts each
macro's writes and reads in the workload's activity and prices them from
the Liberty that the power step read; ``make signoff`` runs it on both
revisions, after ten damaged runs that must fail. Power in mW at the
typical corner:

.. list-table::
   :header-rows: 1

   * - Release, run
     - Case
     - Revision
     - Reported
     - Macros reported
     - Macros counted
     - With counted macros
   * - 1.0.1, f7 (p1, p2)
     - workload, 90 MHz
     - base / ECO
     - 21.851 / 21.886
     - 0.245
     - 3.955
     - 25.562 / 25.596
   * - 1.1, f9
     - workload, 90 MHz
     - base / ECO
     - 12.691 / 12.719
     - 0.245
     - 3.955
     - 16.402 / 16.429
   * - 1.1.1, f10
     - workload, 90 MHz
     - base / ECO
     - 12.689 / 12.717
     - 0.245
     - 3.955
     - 16.400 / 16.427
   * - 1.1.1, m1 and m2
     - links idle, 90 MHz
     - base / ECO
     - 9.695 / 9.722
     - 0.036
     - 1.118
     - 10.777 / 10.804
   * - 1.2, f11
     - workload, 100 MHz
     - base / ECO
     - 13.887 / 14.024
     - 0.270
     - 4.393
     - 18.010 / 18.147

Release 1.1's target of at most 16.4 mW in the workload is **not met** on
the counted figure: the ECO revision is 0.027 mW over it in 1.1.1 and
0.029 mW in 1.1, and the base 0.002 mW over in 1.1 and 0.3 uW under in
1.1.1. It is a listed miss of release 1.1.1. Against 1.0.1's counted
25.56 mW the gating saves 35.8% in both revisions. The 100 MHz grade sets
no absolute power bound; it keeps the frame's energy within 5% of 1.1.1's,
counted the same way, and does (targets table above). The breakdown of
power by group and clock of release 1.1 is in the record *Power recovery by
clock gating* (`power_recovery.rst <../runs/power_recovery.rst>`__); it was
not run again at 100 MHz.

What release 1.2 brought
~~~~~~~~~~~~~~~~~~~~~~~~

Since 1.1.1:

* The 100 MHz grade (specification, *Clocks and resets* and *Budgets*;
  integration notes). Run s0 timed release 1.1.1's routed layouts at 10 ns
  unchanged and sorted every endpoint by path class
  (``scripts/timing_classes.py``): the base passed with +0.220 ns on a
  macro read, and the change failed by 0.111 ns from ``pix_line_req`` into
  the scan-out's copy of ``GUARD``. The plan's forecast (1.111 ns off every
  path, 2.222 ns off ``axi_clk`` paths, review F2) gave every class to the
  picosecond. The base was then rebuilt with synthesis and every stage at
  10 ns (s1), the pins placed from release 1.1.1's abstract table, since
  pin placement follows the netlist and had moved 167 pins (s2), and the
  memories' clock advance aimed at 0.80 ns in place of 0.75 ns (s3). No
  logic path of the base needed an RTL change.
* The change at 100 MHz (review F3): each bank has its own 2-bit copy of
  ``GUARD`` beside its arbiter, loaded from the register file while the
  scan is in blanking, so the guard compares sit in the banks and no path
  runs from the scan-out to a bank. The copies load from ``CTRL`` in one
  cycle across the spine, not flop to flop as the plan had it, because a
  carry from the scan-out's copy or a register stage on the way shows at
  the ports; ``make guard-proof`` proves the copies equal at the ports to
  the change of release 1.1.1 and fails on three faulty copies. The
  scripted stage added 341 cells on the new base and moved none.
* Same abstract: ``make abstract`` compares the die, every pin's place,
  size and layer and the LEF's obstructions of each final layout with the
  table of release 1.1.1 (``flow/abstract_1_1_1.txt``, written by
  ``make abstract-table`` from f10), and fails on each of ten damaged
  inputs.
* Review C13: link B's window generator is built without the protected
  window (``PROTECTED_WINDOW`` = 0), so synthesis leaves no clock gate
  without load; the floorplan's step that deleted one is gone, and the
  design has 137 gates. ``make rtl-proofs`` proves both window generators
  equal at their ports to release 1.1.1's with the reset free in every
  cycle.
* Macro power (review F1): counted from the accesses, in ``make signoff``,
  and every power figure since 1.0.1 restated (table above). The 16.4 mW
  target of release 1.1 is missed on the counted figure.
* Records: the specification's budgets at 10 ns (*SRAM read and hold*,
  *Ports, crossings and clock gates*), the integration notes of the grade
  and its SDC, review rows F1 to F3, and the hand-off views of both
  revisions at 100 MHz, read back with the sign-off's slacks (record
  *Hand-off views of the base revision*, `views.rst
  <../runs/views.rst>`__).
* CI runs its steps side by side and splits the proofs into parallel jobs
  (below).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs ``signoff run --only lock,design,bench,coverage,mutants``
for both configurations, synthesis, the flow through placement, checks of
the placed design (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies, and the floorplan and scan
targets), the equivalence proof of the placed netlist against the RTL and
``signoff run --early`` on the placed design, the unit benches of both
revisions (``make unit-benches``), the random-start runs
(``make random-start``), the proofs of the mutants that change no output
(``make mutant-proofs``), the clock-gating proofs
(``make gating-proofs``), the RTL proofs against release 1.1.1
(``make rtl-proofs``) and the change's guard proof
(``make guard-proof``). ``.ci/run`` installs what it needs and calls it.

The steps run side by side. ``scripts/run_ci.py`` starts each one once the
steps that it needs have passed (placement after synthesis; the checks,
the proof and the early sign-off after placement) and its threads fit in
``CI_CORES``, the machine's core count unless set. Each step writes its
output to ``build/ci/logs/STEP.log`` and its time to
``build/ci/times.txt``; a step that fails fails the target and prints the
end of its log, and the steps that need it do not run. Within their steps
the proofs run as parallel jobs: one per mutant (``MUTANT_PROOF_JOBS``,
2), one per miter or faulty copy (``GATING_PROOF_JOBS`` and
``RTL_PROOF_JOBS``, 2 each), the window generators' first, since they take
longest. The ``last_col`` mutant's proof, which alone took 56 minutes on a
loaded machine, is two jobs: a lemma on the designed generator, and the
miter that assumes it and states the copies' registers equal, which
induction proves in about 35 s (record *Mutant draws on both revisions*,
`mutant_draws.rst <../runs/mutant_draws.rst>`__).

On a clean clone of commit 212f01f with an empty HOME and the machine
otherwise idle, ``.ci/run`` took 716 s (12 minutes, against the 20-minute
aim and 2,704 s in release 1.1.1). The RTL proofs of the two window
generators ended the run, at 715 s (``build/ci/times.txt``)::

    guard-proof 48 s, random-start 68 s, bench 381 s, eco-bench 426 s,
    synth 8 s, place 22 s, check-place 2 s, check-floorplan 5 s, equiv 8 s,
    mutant-proofs 90 s, gating-proofs 544 s, early 105 s,
    unit-benches 199 s, rtl-proofs 715 s; total 715 s

Before the ``last_col`` proof stated the copies' registers, CI took 815 s
on an idle clean clone of e1139be, and 3,344 s on one of 23c2a57 beside
the release run f11, 3,343 s of it in that proof.

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

* Release 1.2 in both revisions: every target of the grade (table above)
  at 10 ns with the abstract, grid and cycle bounds of 1.1.1, the frame
  energy within 5% of 1.1.1's with the macros counted, the change rebased
  as the scripted stage within 400 cells with its frozen table from the
  new base, review C13 in the RTL, F1 to F3 with their covers, the RTL and
  guard proofs against release 1.1.1, the hand-off views of both revisions
  at 100 MHz, and the 90 MHz grade on the same layout (g1).

Open and known weak points of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.1's power target (at most 16.4 mW in the workload) is missed
  on the counted macro power by the ECO revision of 1.1 and 1.1.1
  (16.429 and 16.427 mW) and by the base of 1.1 (16.402 mW); the base of
  1.1.1 is 0.3 uW under it. The sign-off's ``power`` figure, which
  underrates the macros, did not show it. The 100 MHz grade has no
  absolute bound.
* The sign-off's ``power`` step gives the macros a thirtieth of their
  access power, a fault of the command rather than of the design; its
  figure stays the recorded one, and ``scripts/macro_power.py`` stands in
  for the macros in ``make signoff``. The pending list was locked for
  release 1.2 (``tb/pending``), so the item had no pending row of its own.
  The project now keeps its own pending list, ``signoff/pending``, empty
  while nothing is open.
* The sign-off's ``ir`` check feeds each instance its reported power, so
  its drop rests on the lower macro figure; the drop at the counted power
  is an estimate (0.111% likely, 1.39% at most), not a run.
* The guard copies load from the register file in one cycle across the
  spine, where the plan wanted no path of the change along the spine; the
  hop keeps at least +4.476 ns of setup at 10 ns (``make guard-paths``,
  f11), and the proof shows why a stage there would change the ports.
* Proof scope of release 1.2: the RTL proofs (``make rtl-proofs``) compare
  each window generator at its own ports with its reset free in every
  cycle; the guard proof compares a cut of both tops (the scan-out and the
  ten banks' compares, with the register file's fields, the banks' read
  data and the queue heads as free inputs) with the core reset free. Both
  hold scan shift out and start every register at zero, so a state that
  only a power-up value of a register without reset reaches is not
  covered; the random-start runs sample those at RTL.
* CI's time was measured once at its final form on an idle machine
  (716 s). PDR's times vary from run to run: the window generators' RTL
  proofs took 399 to 715 s in CI runs, and the ``last_col`` miter, before
  its registers were stated, from 94 s to over 56 minutes.
* The link receivers' head, candidate, role and output groups (about 290
  flops a link) are gated on their pipeline's move condition, which holds
  in nearly every cycle, also with the link idle; they save little
  (1.7 mW per link remains). Loading them only on a taken word would change
  what they hold while the link is idle, and was not done (record *Power
  recovery by clock gating*).
* Proof scope: the bank's miter proves bank 0's controller only, with a
  macro model whose output holds between reads (the bank bench checks that
  the kit's model does); each unit's proof has its own reset alone, and a
  reset of one domain against the other is covered by the register-file
  bench's cases and crossing sweep; shift is left out; the scan-out's
  faulty copy is shown to fail by a bounded run, because the prover cannot
  write its trace.
* The four-state simulation runs one stimulus and holds both resets longer
  than the minimum. It shows that only the ten waiting address gates pass
  unknown edges, and only where that is harmless, for that stimulus alone.
* The sign-off's ``rtl`` check proves every compare point of the base, but
  rests 37 of 29,114 of the ECO revision on random cycles rather than a
  proof in f11, among them macro address and data pins of banks 4, 5 and 7
  (record *The undecided point of the RTL check*, `rtl_check_point.rst
  <../runs/rtl_check_point.rst>`__, on 1.1). The ECO revision's own
  two-step equivalence proof is complete.
* Resets: a late-resolving synchronizer is stood in for by moving the pin
  one ``clk`` cycle, since no simulation has metastability. The full sweep
  of each reset across a transfer between the clocks runs in the register
  file's unit bench, which holds the register file, its synchronizers and
  the scan-out (where the core's copies load), and the top testbench keeps
  a sample; the sweep leaves out a late synchronizer,
  ``STATUS.PROT_ACTIVE`` and scan rows other than 0. Inside some runs,
  after their first resets at the minimum, ``test=random``, the review
  cases and the test-mode resets use shorter resets.
* The ECO revision holds twelve runs, the most that the sign-off takes, so
  the cases of ``test=reset_lengths`` and ``test=review`` run inside its
  ``test=guard_config`` (the reset cases first, from power-up). In f11,
  with the machine running other jobs, the runs took 43 s (base) and 65 s
  (ECO) against the 40 s past which the sign-off notes that gate-level runs
  and mutants get slow; release 1.1.1's ECO runs took about 31 s.
* The exact minimum blanking with both links writing the same rows is an
  estimate; the lone writer's is measured (specification, *Throughput*).
* Survivors of the extra mutant draws that change no output are proved by
  our own proofs for the drawn instances only; the sign-off still lists
  them as survivors, which its bars allow (record *Mutant draws on both
  revisions*).
* The fault scripts of the top testbench's new cases
  (``tests/cases/reset_faults/run.sh``, ``tests/top_faults/run.sh``,
  ``tests/fourstate/run_faults.sh``,
  ``tests/unit/run_regs_crossing_faults.sh``) are run by hand, not in CI;
  each was last run at commit 23c2a57 (the RTL and testbench of f11) with
  the 10 ns period, in both revisions where the script takes them, and
  each faulty copy failed as it must.
* The change's frozen except list follows the base's synthesis and layout:
  after any change of the base it must be written again by
  ``make eco-frozen`` (which ``make signoff`` checks).
* The sign-off's DRC takes the memories as black boxes and runs without the
  density rules; density fill is left to the chip.
* Views: the slow and fast SPEF are the typical extraction with scaled
  capacitance, as the sign-off's are. The ``shift`` and ``capture`` modes
  have models at the slow and fast corners only. The abstract's grid
  connection at chip level has not been tried. Read back in OpenROAD, the
  views give the sign-off's slacks within 5 ps. The layout tool's timer
  reads shift setup 0.27 ns lower, because it derates the clock at an
  output delay's reference pin early on the capture side (record *Hand-off
  views of the base revision*).

Release 1.1.1: resets, random starts and capture
-------------------------------------------------

Release 1.1.1 changes no RTL and no layout script. It rewrites the reset
handling of the top testbench, adds the cases that release 1.1 listed as
open, and times scan capture as a third mode.

Sign-off
~~~~~~~~

Both revisions were **signed off**: in the fresh-clone run f10 (commit
7b90256, empty ``build/``), ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
the base and the ECO revision to GDS and both sign-off configurations ended
in SIGNOFF PASS, with the project's own checks passing; ``make release``
then ran both configurations with the release bars, and both passed again
(`release record <../runs/signoff_release.rst>`__, *Release 1.1.1*). The
layouts are those of release 1.1: the final DEFs of f10 have the SHA-256 of
f9's in both revisions (c1756082... base, ab9cd67e... ECO). Figures of f10,
at 90 MHz:

.. list-table::
   :header-rows: 1

   * - Target
     - Base
     - ECO
   * - Core clock ``clk``, 90 MHz (11.111 ns)
     - setup slack +1.331 ns
     - setup slack +1.000 ns
   * - Scan shift and capture, 25 MHz (40 ns)
     - setup +6.124 ns in both modes
     - setup +5.919 ns in both modes
   * - Hold, every mode, slow and fast corners
     - +0.063 ns
     - +0.063 ns
   * - Clock gating checks
     - ``GATE`` setup +3.269 ns (slow), hold +0.340 ns (fast); test enables in capture +19.884 ns setup (slow), +0.409 ns hold (fast)
     - ``GATE`` setup +3.269 ns, hold +0.341 ns; test enables +19.884 / +0.411 ns
   * - Clock slew
     - 62.4 ps typical; 0.122 ns slow
     - 62.4 ps typical; 0.123 ns slow
   * - Clock tree, memories 0.6 to 0.9 ns ahead of their bank's registers
     - 0.751 to 0.803 ns, slew 0.04 ns
     - frozen
   * - Static IR drop, 3% per rail
     - 0.082%
     - 0.083%
   * - Power, workload at most 16.4 mW (25% below 1.0.1), typical corner, as reported
     - 12.689 mW (1.0.1: 21.85)
     - 12.717 mW (1.0.1: 21.89)
   * - Resets, ``rst_n`` 6 ``clk`` cycles, ``axi_rst_n`` 4 ``axi_clk`` cycles, from any start
     - every run starts at exactly the minimum; all twelve pass at gate level from three random starts and all ones; 24 of 24 random-start RTL runs
     - the same for its twelve runs; 16 of 16 random-start RTL runs
   * - Size
     - 28,942 cells after synthesis; 855,025 um2 placed
     - 28,313 after resynthesis; 856,840 um2 placed
   * - Change size, at most 400 cells added or moved
     - -
     - 319 added, 1 moved, 0 resized, 137 removed (320 against the goal); 943 nets rerouted

The counted power of the ten macros and the restated totals are in
*Power, reported and counted* of release 1.2: 16.400 mW (base) and
16.427 mW (ECO) in the workload (f10), and 10.777 mW and 10.804 mW with the
links idle (runs m1 and m2). CI took 2,704 s on a clean clone of c25c861
with the machine idle.

What release 1.1.1 brought
~~~~~~~~~~~~~~~~~~~~~~~~~~

Since 1.1:

* Resets at their minimum lengths. Every run of the top testbench, in both
  revisions, starts with ``rst_n`` low for exactly 6 ``clk`` cycles and
  ``axi_rst_n`` for exactly 4 ``axi_clk`` cycles, so the sign-off's gate-level
  runs from three random starts and from all ones meet a minimum-length
  reset in all twelve runs of each revision. A monitor in every run holds
  the link readies, ``pix_valid`` and the AXI readies and valids low on the
  exact edges at which each synchronized reset shows at the ports.
  ``test=resets`` now runs each reset and both at the minimum in link A's
  and link B's traffic, during scan-out and during an AXI write and read,
  at both ``axi_clk`` phases, with an access on every interface in the first
  cycle after each reset; seven faulty copies fail it
  (``tests/cases/reset_faults/run.sh``). The ECO revision runs its reset
  cases from power-up at the start of ``test=guard_config``.
* Clock crossing under reset: the register file's unit bench sweeps each
  reset and both across 21 ``clk`` edges of a ``CTRL`` write taken at a row 0
  request and of a ``STATUS`` read, at both phases (630 points in each
  revision, failing on eight faulty copies); the top testbench keeps a
  sample.
* Random start at RTL: ``make random-start`` (a CI step, under a minute)
  runs the reset runs of both revisions from random values in every
  register and memory over eight seeds, after a probe shows that two seeds
  start differently and two copies without a port register's reset fail.
* Test gaps: vertical blanking short by one to four words (the
  specification's *Throughput* text was corrected: up to three late words
  wait in their bank's queue and only those words show the old image; a
  fourth stalls link A), link B's short packets after window commands, and
  the four-state simulation watching all 138 clock gates (review C9).
* Scan capture is a timed mode (``constraints/capture.sdc``, review C3):
  ``scan_en`` timed from its pin to every scan select and gate test enable,
  both clocks at 25 MHz, the reset bypass and the functional paths at
  every corner. ``make clock-gates`` times clock slew and every gate's enable
  checks in all three modes on the final layouts, with the sign-off's
  parasitics, and ``make signoff`` runs it. The integration note gives the
  tester's scan protocol.
* Views: every mode's SDC, capture included, with capture models at the
  slow and fast corners. The 0.27 ns by which the shift read-back fell
  below the sign-off came from the layout tool's timer, which derates the
  capture clock at an output delay's reference pin early; the read-back now
  also times each mode in OpenROAD and matches the sign-off within 5 ps
  (record *Hand-off views of the base revision*).
* The unit benches of both revisions are a CI step (``make unit-benches``).
* The draws of release 1.1 ran again on the new testbench: every mutant
  caught but the two that own proofs answer
  (record *Mutant draws on both revisions*).


Closed in release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.1.1's verification items in both revisions: resets at the
  minimum lengths in every run and from random starts at RTL, the reset
  cases of ``test=resets`` and the clock-crossing sweep, the ECO revision's
  reset cases from power-up, blanking short by one to four words, link B's
  short packets after window commands, the four-state check of every gate
  (C9), scan capture as a timed mode (C3), the cause of the views' shift
  gap and every mode's SDC in the views.

Missed: release 1.1's power target of at most 16.4 mW in the workload, on
the counted macro power (see *Open and known weak points of release 1.2*).

Release 1.1: clock gating
-------------------------

Release 1.1 gates 77 more register groups in the RTL (specification,
*Clock gating*), rebuilds the base at the frozen outline, pins and grid,
and runs the tear-guard change again as the scripted ECO stage on the new
routed base.

Sign-off
~~~~~~~~

Both revisions were **signed off**: in the fresh-clone run f9 (commit
1596a43, empty ``build/``), ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
the base and the ECO revision to GDS and both sign-off configurations ended
in SIGNOFF PASS, with the project's own checks passing; ``make release``
then ran both configurations with the release bars, and both passed again
(`release record <../runs/signoff_release.rst>`__, *Release 1.1*). The
release is commit 9d4496a. Figures of f9, at 90 MHz:

.. list-table::
   :header-rows: 1

   * - Target
     - Base
     - ECO
   * - Core clock ``clk``, 90 MHz (11.111 ns)
     - setup slack +1.331 ns
     - setup slack +1.000 ns
   * - Scan shift, 25 MHz (40 ns)
     - setup +6.124 ns
     - setup +5.919 ns
   * - Hold, slow and fast corners
     - +0.063 ns
     - +0.063 ns
   * - Clock gating checks, both modes, every corner
     - worst setup +3.59 ns (slow), hold +0.34 ns (fast)
     - as base
   * - Clock tree, memories 0.6 to 0.9 ns ahead of their bank's registers
     - 0.751 to 0.803 ns, slew 0.04 ns
     - frozen
   * - Static IR drop, 3% per rail
     - 0.082%
     - 0.083%
   * - Power, workload at most 16.4 mW (25% below 1.0.1), typical corner, as reported
     - 12.69 mW (1.0.1: 21.85)
     - 12.72 mW (1.0.1: 21.89)
   * - Size
     - 28,942 cells after synthesis; 855,025 um2 placed
     - 28,313 after resynthesis; 856,840 um2 placed
   * - Change size, at most 400 cells added or moved
     - -
     - 319 added, 1 moved, 0 resized, 137 removed (320 against the goal); 943 nets rerouted

The workload's reported power fell by 41.9% in the base and 41.9% in the
ECO revision against release 1.0.1, against the 25% that the target asks
for. Counted with the macros' access power (release 1.2), the workload
draws 16.402 mW (base) and 16.429 mW (ECO), over the target. Power by group
and clock, before and after, is in the records *Power of release 1.0.1* and
*Power recovery by clock gating*. On a clean clone of commit 1596a43 with
an empty HOME, CI took 3,803 s (63 minutes, of which 49 for the mutant
proofs).

What release 1.1 brought
~~~~~~~~~~~~~~~~~~~~~~~~

Since 1.0.1:

* Clock gating (specification, *Clock gating*). Every register group of
  about eight bits or more that loads under a condition has a gate of the
  ``clock_gate`` wrapper, enabled by its load condition at the edge where it
  loads, with the test enable on ``scan_en``. Groups with a synchronous reset
  open on their own domain's synchronized reset only (review G2); the only
  registered enable is the bank read register's, which loads one edge after
  a read (G1). The bank gained one flop, ``read_issued``, per bank; ports,
  registers and the minimum reset lengths are those of 1.0.1.
* Analysis before and after: power by unit, clock group and gate in the
  workload and with the links idle, from the sign-off's own power run, and
  the gated queue entries' clock activity against their push rate, which
  shows that the gate outputs' activity is read from the workload
  (records *Power of release 1.0.1*, `power_1_0_1.rst
  <../runs/power_1_0_1.rst>`__, and *Power recovery by clock gating*).
* Proof of function: each gated unit is proved equal at its ports to the
  1.0.1 RTL by a sequential miter with its reset free in every cycle, and
  each miter fails on a named faulty copy (``make gating-proofs``, in CI).
  Unit-bench cases for G1 (a merge read granted with the next word queued)
  and G2 (each reset alone with ``CTRL`` changed), each seen to fail on a copy
  with the fault; the bank bench also checks the kit model's output hold
  that the bank's proof assumes. The top testbench of 1.0.1 ran unchanged
  on both revisions.
* Layout: the base is rebuilt at the frozen outline, pins and grid; the
  clock tree is built through the gates, each gate beside its registers at
  the root of its own subtree; the gating checks are timed in both modes at
  every corner. The floorplan deleted one gate that synthesis kept although
  nothing was behind it (review C13; release 1.2 removes it from the RTL).
* The tear-guard change: its patches are rebased on the gated RTL, the
  scripted ECO stage ran again on the new routed base, and its frozen table
  is now written from the stage's lists by ``make eco-frozen`` and compared
  by ``make signoff``.
* A review of the change against the requirements and specification only
  (C1 to C15 in the `design review <design_review.rst>`__), with rows G1
  and G2 of the plan's review.


Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

* Every target of 1.0.1, and the analysis, the proofs and the review of
  the clock gating of release 1.1.

Release 1.0.1: reset lengths and review cases
---------------------------------------------

Sign-off
~~~~~~~~

Both revisions were **signed off**: in the fresh-clone run f7 (commit
f8ee7f8, empty ``build/``), ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
the base and the ECO revision to GDS and both sign-off configurations ended
in SIGNOFF PASS, with the project's own checks passing; ``make release``
then ran both configurations with the release bars, and both passed again
(`release record <../runs/signoff_release.rst>`__, *Release 1.0.1*). The
final DEFs of f7 are identical to those of f5 (same SHA-256 for both
revisions), so release 1.0.1 carries the layouts of release 1.0 unchanged,
and every figure of release 1.0 below holds for it. An earlier candidate,
run f6 at commit 9e729a0, passed the same way before the second
reset-length run was added. The restated power of f7 with the macros
counted is in *Power, reported and counted* of release 1.2 (runs p1 and
p2).

What release 1.0.1 brought
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 changes no RTL, constraint or layout. Since 1.0:

* Reset lengths (review row E4). The specification now derives the
  minimum lengths from the synchronizers' latency, a late-resolving one
  included: ``rst_n`` at least 6 ``clk`` cycles (4 in 1.0), ``axi_rst_n`` at
  least 4 ``axi_clk`` cycles, and where both are applied ``axi_rst_n`` falls no
  later than ``rst_n``. Both resets at that minimum then leave the defaults in
  both revisions. The new runs ``test=reset_lengths`` (two in the base, one
  per phase of ``axi_clk`` for the first resets) apply both at the minimum
  in each phase of ``axi_clk`` and with a late register synchronizer,
  from traffic with ``CTRL`` changed beforehand, with an access in the first
  cycle after, and breaks the rule on purpose to check the outcome that the
  interface states for it. The integration note gives the rule for the chip.
* Review cases without a test (E1, E2, E5, E6): the new run ``test=review``
  and cases of ``bank_ctrl_tb``, each checking the outcome that the interface
  states; all pass in both revisions.
* Mutants: the four survivors of 1.0's extra draws (release 1.0 listed
  three; a fourth, in ``packet_parser``'s ``window_kind``, had been missed) and
  every survivor of new draws with seeds 2, 3 and 4 on both revisions are
  killed by a test, or proved to change no output by ``make mutant-proofs``,
  which CI runs (record *Mutant draws on both revisions*).
* Views: timing models of the ``shift`` mode at the slow and fast corners,
  SPEF extracted by the sign-off's own method, and a check that each fast
  model's clock-to-output lies under the slow one's
  (record *Hand-off views of the base revision*).
* Records: each guard-budget figure names its run, and the sign-off
  configurations say that the feed points are fixed on the frozen die.


Closed in release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~

* Everything closed in release 1.0.1: the base revision at full size with
  the whole sign-off, the closure review, the tear-guard change with its
  scripted stage, two-step proof and frozen table, the hand-off views, the
  minimum reset lengths and the review cases of E1 to E6, and CI on a clean
  clone with an empty HOME.

Release 1.0: the base revision and the tear-guard change
--------------------------------------------------------

Release 1.0 is the first release of both revisions: the base at full size
and the tear-guard change made on its routed layout by a scripted stage.

Sign-off
~~~~~~~~

Both revisions were **signed off**: in the fresh-clone run f5 (commit
7cb5020, empty ``build/``), ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the base and the ECO revision to GDS and both sign-off
configurations ended in SIGNOFF PASS, with the project's own checks
passing; ``make release`` then ran both configurations with the release
bars, and both passed again (`release record
<../runs/signoff_release.rst>`__, *Release 1.0*). Figures of f5, at
90 MHz:

.. list-table::
   :header-rows: 1

   * - Target
     - Base
     - ECO
   * - Core clock ``clk``, 90 MHz (11.111 ns)
     - setup slack +1.205 ns
     - setup slack +0.924 ns
   * - Scan shift, 25 MHz (40 ns)
     - setup +5.673 ns
     - setup +5.663 ns
   * - Hold, slow and fast corners
     - +0.036 ns
     - +0.037 ns
   * - Outline, 3:2 at 52% starting utilization, keep-out of about a tenth in the NE corner
     - 4,365.72 x 2,910.60 um (frozen); 52.04% utilization; keep-out 1,387.68 x 915.60 um, 10.00%
     - same outline; 52.04% utilization
   * - Edges
     - as specified, 238 signal pins
     - pins unchanged (frozen)
   * - Static IR drop, 3% per rail
     - 0.14%
     - 0.14%
   * - Power, workload, typical corner, as reported
     - 21.9 mW
     - 21.9 mW
   * - Size
     - 32,045 cells after synthesis; 873,909 um2 placed
     - 32,133 after resynthesis; 875,530 um2 placed
   * - Change size, at most 400 cells added or moved
     - -
     - 296 added, 1 moved, 0 resized, 139 removed; 978 nets rerouted

RTL freeze of the base is declared at commit beecade; the outline is frozen
as fixed figures in ``flow/config.mk`` (die 4,365.72 x 2,910.60 um,
keep-out 1,387.68 x 915.60 um), with the derivation in the specification
and the record *RTL freeze* (`rtl_freeze.rst <../runs/rtl_freeze.rst>`__).
The change's RTL and testbench are patches in ``eco/``; the base's RTL,
testbench and scripts rebuild the base database as they are. On a clean
clone of commit 16348bb with an empty HOME, CI took 308 s.

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

* The base revision: full RTL at full size, the Murphi models, the top
  testbench (nine runs, coverage 100%, mutants all caught), the layout to
  GDS and the whole sign-off, first passed in f3 and from a fresh clone at
  the frozen outline in f4 (record *Closure at the frozen outline*,
  `signoff_closure.rst <../runs/signoff_closure.rst>`__).
* The closure review: fixed outline, clock leaves with room (clusters of 7),
  guard-path budget (at least 1.97 ns, strips at most 56.3%), worst paths of
  each mode, the rtl check's undecided point, the row-end bank controllers.
* The tear-guard change: specification, reference model, a review of the
  change and of the bank priority rule (E1 to E6), the RTL and testbench
  patches (three new runs; coverage 100%, mutants all caught), the scripted
  ECO stage (record *The tear-guard change on the routed base*,
  `eco_stage.rst <../runs/eco_stage.rst>`__), its two-step equivalence
  proof and its own sign-off configuration with a frozen table and the
  change-size goal.
* Hand-off views of both revisions, built and read back (record *Hand-off
  views of the base revision*); integration notes for both.
* CI on a clean clone with an empty HOME.

The status of each release as it was declared, its open points included,
is in the README of the commit that declared it: 259f543 (1.0), d473f4a
(1.0.1), 9d4496a (1.1), e0ac3e1 (1.1.1) and 76bb4ab (1.2).
