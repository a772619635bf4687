Release 1.5: the memory self-test and the reset faults, one pass
================================================================

Run f16 cloned commit cd95f43 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from 05:33 to 08:51 UTC on 28 December,
with no swap. The three final DEFs equal those of the working build (b2,
e9 and d9 of the run record *Reset faults*). The queue::

  signoff_queue: 06:48:55 dsib ended with 0 after 70.1 min, peak 17.40 GiB
  signoff_queue: 07:02:53 dsib_compact ended with 0 after 84.1 min, peak 15.89 GiB
  dsib_eco,0,06:48:55,08:24:06,95.2,18.28
  # machine: peak used 31.01 GiB, peak swap used 0.00 GiB, swap size 0.0 GiB, 165.3 min in all

The sign-off's verdicts::

  SIGNOFF PASS dsib: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in the clone ("there is no ../shared/lock, so
nothing was compared"); it passed on main for the same commit in the
benches. The own checks after the runs::

  Gates: every clock pin clocked within 0.15 ns of slew, and every gate check met, in func shift capture   (each level)
  macro_power: ... power_mw 17.965, 35014.1 nJ     (dsib)
  macro_power: ... power_mw 18.108, 35295.5 nJ     (dsib_eco)
  macro_power: ... power_mw 18.813, 36669.0 nJ     (dsib_compact, bound 36746.8)
  macro_power: ... 147.045 mW counted against 147.042 mW in the sign-off (-0.00 %), power_mw 169.264   (self-test window)
  Verdict: EQUIVALENT (exit 0)     (eco-equiv both steps, compact-equiv)

``make signoff`` ended with exit 0. ``make release`` started in the same
clone at 08:51 and was stopped unfinished at 09:25 for lack of time; the
release bars were not run. ``runs/signoff_memory.csv`` now holds f16's
peaks, or the earlier measured one where it was larger.

Release 1.5 (in progress): the memory self-test, and the sign-off's memory
===========================================================================

Release 1.5's one-pass release run is still to be made. This section holds
the runs that measured each level's sign-off memory, and the derivative's
sign-off runs so far.

Sign-off runs and memory
------------------------

Each level's whole sign-off run (``signoff run signoff/NAME.toml -j 4``,
its own ``--out``) was run with no other sign-off run on the machine, by
``scripts/signoff_queue.py --measure``, which samples the resident memory of
the run's process tree every 2 s. The machine has 47.2 GiB and no swap (the
32 GB and 24 GB swap files added for release 1.4 were switched off and
removed before q1). Layout runs, benches, a CI run (beside q2) and partial
sign-off runs (``--only``) of the derivative ran beside q1 to q5, so their
times are
upper bounds; a process tree's resident memory does not depend on them,
since the machine never ran short.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Verdict
     - Time
     - Peak
   * - q1
     - ``dsib``, f13's layout
     - SIGNOFF PASS, 30 checks
     - 66.8 min
     - 15.96 GiB
   * - q2
     - ``dsib_compact``, d4
     - FAIL: ``crossings`` (the reset bypass, run record *Compact
       derivative with the memory self-test*) and ``record``
     - 68.7 min
     - 16.27 GiB
   * - q3
     - ``dsib_compact``, d5
     - FAIL: ``record`` alone (the figures of release 1.4's record)
     - 66.9 min
     - 17.56 GiB
   * - q4
     - ``dsib_eco``, f13's layout
     - SIGNOFF PASS (exit 0)
     - 80.8 min
     - 18.02 GiB
   * - q5
     - ``dsib_metal``, f13's layout
     - did not end before its machine was replaced; the level was then
       withdrawn (run record *Reset faults*)
     - -
     - -

``runs/signoff_memory.csv`` holds the peaks of q1, q3 and q4 (q3 for the
derivative, its later layout); q5's is still to be entered, and until it
is, ``make signoff`` stops on the missing peak. ``make signoff`` and
``make release`` read the file: the queue starts a run only while the
peaks of the runs in progress and its own fit the machine's memory less
4 GiB for the own checks beside them (43.2 GiB here). With peaks of 16 to
18 GiB two of the four runs go at once and a third waits. The whole
derivative run d7_full of layout d7 ran beside q4 and q5, and the TB
mutation runs beside q4, so q4 and q5 were not alone among sign-off runs;
their process trees are apart from the measured ones, and no run was
stopped for memory. The release run of release 1.5 will record its own
peaks and the machine's peak use and swap in
``build/records/signoff_memory.txt``.

Release 1.4: the compact derivative, four levels in one pass
=============================================================

Release 1.4 adds the compact derivative ``dsib_compact`` and keeps the
first chip's three levels (run records *Compact derivative: floorplan
study* and *Compact derivative: closure*).

Run f15 cloned commit b32deb0 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from 12:21 to 14:37 UTC on 27 December
(136 minutes). The machine had 56 GB of swap files by then, added after
f14's runs were stopped for memory; with f15's four sign-off runs side by
side, swap use stood at 18.9 GB at its highest sample (every 30 s from
13:32 UTC). The final DEFs of the first
chip equal f13's, which ``make first-chip-defs`` checked in the run::

  PASS  build/layout/final.def: 0b1be2602243a826...
  PASS  build/eco/layout/final.def: 35b4f9cc698e831b...
  PASS  build/eco/metal/layout/final.def: f743fd9e097f3b77...
  PASS  3 DEFs equal runs/release_1_3.sha256
  FAIL  1 of 3 DEFs differ from runs/release_1_3.sha256     (first-chip-defs-faults, the changed copy)

The derivative's final DEF has SHA-256 52e1d37a7cde43f5..., the same as in
the working build. The sign-off's verdicts::

  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS dsib_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS dsib_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, and ``make signoff`` ended with exit 0. The
derivative's own checks::

  Verdict: EQUIVALENT (exit 0)     (compact-equiv, the routed netlist against the metal revision's RTL)
  PASS: every wide TopMetal2 line keeps 5.0 um over parallel runs above 50.0 um
  PASS  die area: die 4290.84 x 2037.42 um, 8.7422 mm2 (at most 8.7500 mm2)
  INFO  aspect: 2.106:1
  INFO  utilization: 68.86 % of the core with the netlist's cells and macros, 70.21 % with every placed cell
  PASS  spare reach: farthest spare cell 24.9 um from the centroid of its unit's flops (limit 60 um) ...
  PASS  flop reach: 8721 flops, the farthest g_bank[7].u_bank.rd_data[7]$_DFF_P_ at (1800.7 1343.8) 288.5 um from the centre of island reach8 (limit 300 um, Manhattan)
  PASS  spare share: 880 spare cells of 40659 cells, 2.16 % (1 to 3.5 %, fill and decap cells not counted)
  compact-floorplan-faults: keepout_left_in, rows_cut, pin_wrong_edge, flop_beyond_reach, island_mix: each FAIL as expected
  FOURSTATE PASS ...
  scan shift passed
  PASS  abstract: die, 240 DEF pins, LEF size and 240 LEF pins of build/compact/layout/final.def and build/abstract/compact/dsib.lef equal to flow/compact_pins.txt; obstructions on 7 layers and the OVERLAP shape, 8 rectangles, cover ...
  compact-abstract-faults: 13 faults, each FAIL as expected
  Check: timing views read back     (views-compact)
  Gates: every clock pin clocked within 0.15 ns of slew, and every gate check met, in func shift capture
  macro_power: 10 macros, 38400 writes and 19200 reads, 4.393 mW counted against 4.393 mW in the sign-off (+0.01 %), share 0.4123 mW configured (+0.01 %), power_mw 17.955, 34996.6 nJ

The first chip's own checks gave the figures of f13 (the clock-gate checks,
the macro power of each revision within 0.01 % of its count, the two-step
proofs EQUIVALENT, the floorplan, abstract and metal compares with their
damaged copies). The ``--record`` run added the derivative's 15 figures to
``runs/signoff.csv``; the first chip's rows did not change.

``make release`` then ran in the same clone from 14:37 to 15:12 UTC, its
four configurations side by side with the release bars, and passed all
four::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_metal: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - Compact
   * - Setup slack, func, slow corner (ns)
     - +0.299
     - +0.144
     - +0.144
     - +0.371
   * - Setup slack, shift and capture, slow corner (ns)
     - +5.782
     - +4.852
     - +4.825
     - +5.528
   * - Hold slack, every mode, fast corner (ns)
     - +0.058
     - +0.051
     - +0.048
     - +0.056
   * - Clock slew, typical (sign-off) / slow (own check) (ps)
     - 54.8 / 119
     - 55.5 / 119
     - 55.5 / 119
     - 58.6 / 132
   * - Port registers from the mean clock arrival, worst (ns)
     - 0.169
     - 0.169
     - 0.169
     - 0.122
   * - Power (mW), frame energy (nJ), IR drop (%)
     - 18.195, 35,463, 0.108
     - 18.336, 35,740, 0.108
     - 18.337, 35,742, 0.108
     - 17.955, 34,997, 0.115
   * - Die (mm2)
     - 12.707
     - 12.707
     - 12.707
     - 8.742
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

Release 1.3: spare cells and the metal revision
================================================

Release 1.3 puts 16 spare-cell islands into the base, closes the base and
ECO revisions again at 100 MHz and adds the metal revision (run record
*Spare cells and the metal revision*). Run f12 (fresh clone of 6b9e661)
was stopped after the change and metal revisions failed ``clocks``; its
cause and fix are in that record.

Run f13 cloned commit 18e8338 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` (07:19 to 09:21 UTC, beside another sign-off for
its first 25 minutes). The final DEFs are::

  0b1be2602243a826...  base final.def
  35b4f9cc698e831b...  ECO final.def
  f743fd9e097f3b77...  metal final.def

The sign-off's verdicts::

  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL dsib_metal (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: rebuilt, levels, faults, record
  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/eco/metal/synth/dsib.v

The metal revision's configuration names its synthesized netlist, which
``make signoff`` built only in its own checks (``make metal-equiv``), after
the three sign-off runs had started. Every other check of the metal
revision passed, ``frozen`` and ``drc`` included. Of the own checks, the
clock-gate check failed in all three revisions, on the spare cells' open
outputs alone::

  FAIL  slow: 0 drivers partly without parasitics, and 288 loaded ones without, first spare_bank0_a21oi_0/Y ...

Every other own check passed::

  PASS  spare islands: 16 of 16 islands, 352 cells
  PASS  spare reach: farthest spare cell 24.6 um from its unit's centroid (limit 60 um) ...
  window_gen_a: proof PASS (prove, abc pdr, unbounded) in 542 s
  window_gen_b: proof PASS (prove, abc pdr, unbounded) in 1398 s
  guard broadcast: proof PASS (unbounded, abc scorr and pdr) in 13 s
  PASS  abstract: die, 240 DEF pins, LEF size and 240 LEF pins ... obstructions on 7 layers and the OVERLAP shape, 16 rectangles
  PASS  routed DEFs: only listed nets differ; 41204 and 41206 nets, 250271 components, 5 listed nets changed
  Masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
  PASS  GDS layers: no front-end layer differs; 5 front-end layers and datatypes held in the files, 9 metal and via masks changed
  metal-floorplan: the change's DEF fails: a used spare left on a tie
  macro_power: ... 4.393 mW counted against 4.393 mW in the sign-off (+0.01 %), share 0.4123 mW configured (+0.01 %), power_mw 18.195, 35463.3 nJ
  macro_power: ... (+0.01 %), power_mw 18.336, 35739.9 nJ
  macro_power: ... (+0.01 %), power_mw 18.337, 35741.6 nJ

The two-step proofs of the ECO and metal revisions were EQUIVALENT, the
floorplan, abstract and metal-compare checks failed on every damaged copy,
and the scan shift and four-state checks passed on each revision.

Both faults were fixed on main: ``make signoff`` builds the metal
revision's netlist before the runs start (78f785e), and the clock-gate
check lets an open spare output stand without parasitics (a96e662). The
clone was brought to a96e662 (the layouts and configurations are those of
18e8338), and in it the metal revision's three checks were run again with
``--record`` into a folder of their own, and the clock-gate checks of all
three revisions::

  PASS  size         2 of 2 items passed, 8 s
  PASS  equiv        6 of 6 items passed, 65 s
  PASS  gatesim      24 of 24 items passed, 346 s
  Gates: every clock pin clocked within 0.15 ns of slew, and every gate check met, in func shift capture   (each revision)

The release bars then ran every check of each configuration again, with
the commands of ``make release``, side by side in the same clone (about
44 minutes each), and all three passed::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_metal: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base in f13
     - ECO in f13
     - Metal in f13
   * - Setup slack, func, slow corner (ns)
     - +0.299
     - +0.144
     - +0.144
   * - Setup slack, shift and capture, slow corner (ns)
     - +5.782
     - +4.852
     - +4.825
   * - Hold slack, every mode, fast corner (ns)
     - +0.058
     - +0.051
     - +0.048
   * - ``GATE`` setup slow / hold fast, own check (ns)
     - +1.826 / +0.339
     - +1.809 / +0.345
     - +1.809 / +0.343
   * - Clock slew, typical (sign-off) / slow (own check) (ps)
     - 54.8 / 119
     - 55.5 / 119
     - 55.5 / 119
   * - Port registers from the mean clock arrival, worst (ns)
     - 0.169
     - 0.169
     - 0.169
   * - Power (mW), frame energy (nJ), IR drop (%)
     - 18.195, 35,463, 0.108
     - 18.336, 35,740, 0.108
     - 18.337, 35,742, 0.108
   * - Cells added, moved, removed, resized; nets routed again
     - -
     - 341, 1, 114, 0; 1,014
     - 0, 0, 0, 0; 5
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Release 1.3 again: one pass on a fresh clone (run f14)
------------------------------------------------------

Run f14 cloned commit d5876d3 (release 1.3's last commit) into an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record`` once, from 10:42 to
12:47 UTC on 27 December, beside the compact derivative's first runs and
its own sign-off. The final DEFs came out with f13's SHA-256
(0b1be260..., 35b4f9cc..., f743fd9e...), and the metal revision's netlist
was built before the runs, so the fault of f13 did not return.

Each of the three configurations failed ``lock`` on one item that d5876d3
cannot meet, since the lock gained the derivative's limits after that
commit::

  FAIL  lock         2 of 3 items passed, 0 s
        fail files: 1 of 15 locked files are missing or changed: signoff/dsib_compact.limits.toml
  SIGNOFF FAIL dsib (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record

The base revision passed its other 28 checks, ``drc``, ``lvs``,
``gatesim`` and ``mutants`` included. The ECO and metal revisions' runs
were killed by the kernel's out-of-memory handler after 22 and 24 of
their checks had passed (``lock`` failed in each as above), while eight
sign-off runs shared the machine's 47 GB. The ECO revision's ``power``,
``ir``, ``drc``, ``lvs``, ``gatesim`` and ``mutants`` and the metal
revision's ``ir``, ``drc``, ``gatesim`` and ``mutants`` have no verdict
from f14, and the own macro power check of both found no report to read. Every other own check
of the three revisions passed, the clock-gate checks among them::

  Gates: every clock pin clocked within 0.15 ns of slew, and every gate check met, in func shift capture   (each revision)
  macro_power: ... 4.393 mW counted against 4.393 mW in the sign-off (+0.01 %), share 0.4123 mW configured (+0.01 %), power_mw 18.195, 35463.3 nJ
  macro_power: FAIL: build/signoff/dsib_eco/report.json: no figures (...)
  macro_power: FAIL: build/signoff/dsib_metal/report.json: no figures (...)

Release 1.3 therefore still has no one-pass sign-off of its own commit,
and cannot get one under the present lock. Release 1.4's run f15 signs
the same three layouts off in one pass from its own commit, whose
``make signoff`` also compares their final DEFs with f13's (below).
A 32 GB swap file was added to the machine after f14.

Release 1.2: the 100 MHz grade, both revisions closed again
===========================================================

Release 1.2 closes both revisions at ``clk`` 10.000 ns and ``axi_clk``
20.000 ns with the abstract of release 1.1.1. The closure runs s0 to s3,
e8 and e9 are in the record *Speed grade 100 MHz*.

Run f11 cloned commit ec76801 into an empty folder (``build/`` a link to an
empty cache folder) and ran ``make signoff SIGNOFF_FLAGS=--record``. The two
flows rebuilt the final DEFs of run e9's clean rebuild (commit 2586da7)
byte for byte, and both configurations ended in SIGNOFF PASS with every own
check passing, in 131 minutes (the machine also ran CI and proofs beside
it)::

  53150652e37e7c4f...  base final.def, e9's clean rebuild and f11
  1e36d57189a82090...  ECO final.def, e9 and f11
  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  Gates: every clock pin clocked within 0.15 ns of slew, and every gate check met, in func shift capture
  PASS  abstract: die, 240 DEF pins, LEF size, 240 LEF pins and 7 obstructions on 7 layers of build/layout/final.def and build/abstract/base/dsib.lef equal to flow/abstract_1_1_1.txt
  macro_power: 10 macros, 38400 writes and 19200 reads, 4.393 mW counted against 0.270 mW reported, 18.010 mW in all
  macro_power: 10 macros, 38400 writes and 19200 reads, 4.393 mW counted against 0.270 mW reported, 18.147 mW in all
  window_gen_a: proof PASS (prove, abc pdr, unbounded) in 584 s
  window_gen_b: proof PASS (prove, abc pdr, unbounded) in 276 s
  guard broadcast: proof PASS (unbounded, abc scorr and pdr) in 19 s

The faulty copies of both RTL proofs and the three of the guard proof
failed, as they must, and the macro power script failed on its ten damaged
runs and on an energy bound below the good case's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base in f11
     - ECO in f11
   * - Setup slack, func, slow corner (ns)
     - +0.315
     - +0.316
   * - Setup slack, shift and capture, slow corner (ns)
     - +5.836
     - +4.872
   * - Hold slack, every mode, fast corner (ns)
     - +0.042
     - +0.049
   * - ``GATE`` setup slow / hold fast, own check (ns)
     - +1.537 / +0.300
     - +1.478 / +0.301
   * - Test enables, setup in ``func`` / in capture, slow; hold, fast (ns)
     - +0.920 / +19.920; +0.264
     - +0.918 / +19.918; +0.266
   * - Clock slew, typical (sign-off) / slow (own check) (ps)
     - 60.6 / 124
     - 61.8 / 125
   * - Guard paths, setup per bank, worst / into the bank's copy (ns)
     - +0.541 (bank 0) / -
     - +0.330 (bank 0) / +4.476 (bank 5)
   * - Guard paths, hold per bank, worst / into the bank's copy (ns)
     - +0.498 (bank 2) / -
     - +0.562 (bank 6) / +0.498 (bank 0)
   * - Power, workload, reported / with counted macros (mW)
     - 13.887 / 18.010
     - 14.024 / 18.147
   * - Frame energy with counted macros (nJ), against 1.1.1
     - 35,102.2 (-1.2 %)
     - 35,370.9 (-0.6 %)
   * - Static IR drop, worst rail (mV)
     - 1.030 (0.086 %)
     - 1.039 (0.087 %)
   * - Cells after synthesis / cell area placed (um2)
     - 28,203 / 850,634
     - 28,404 / 854,054
   * - Change: added, moved, resized, removed; nets rerouted
     - -
     - 341, 0, 0, 118; 1,016
   * - Timed endpoints / exceptions
     - 72,803 / 7
     - 73,011 / 7

``--record`` rewrote every figure of ``runs/signoff.csv`` that the grade
moves: the period (11.111 to 10 ns), the reset bounds (33.333 to 30 ns),
the slacks, the power, and the cells, areas and wire length of the new
layouts; the ECO's change size went from 320 to 341 cells.

``make signoff`` runs ``make guard-paths`` on the change only. The base's
figures in the table come from ``make guard-paths`` on f11's base layout,
run in the same clone after ``make release`` with that run's parasitics.

The static IR drop at the counted power is estimated as in the record
*Macro access power*: scaled by the whole current (18.010 / 13.887 = 1.297
in the base, 1.294 in the ECO revision), 1.336 mV (0.111 %) and 1.344 mV
(0.112 %); bounded by the macros' growth of 16.25 times, at most 16.7 mV
(1.39 %) and 16.9 mV (1.41 %). Both lie under the 3 % per rail. No ``ir``
run used the counted power.

What the sign-off noted: the change's ``rtl`` check rests 37 of 29,114
compare points on 20,000 random cycles (macro pins of banks 4, 5 and 7
among them), where 1.1.1 rested 16; its ``equiv`` check and the project's
two-step proof (``make eco-equiv``, both EQUIVALENT) are full proofs. The
base's ``rtl`` check is a full proof. The benches took 43 s (base) and
65 s (ECO) with the machine loaded, over the 40 s past which the sign-off
notes that gate-level runs and mutants get slow.

Not checked in f11: the hand fault scripts of the top testbench's cases are
not part of ``make signoff`` (see the release notes, *Open and known weak
points of release 1.2*).

Release bars, 1.2
-----------------

``make release`` then ran both configurations in the same clone with
``--release``, which compares every recorded figure with
``runs/signoff.csv`` and allows nothing open. Both passed, in 46 minutes
side by side::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``runs/signoff.csv`` of this release is the one that f11 recorded.

Release 1.1.1: resets, random starts and capture on the layouts of 1.1
======================================================================

Release 1.1.1 changes no RTL and no layout script. It rewrites the reset
handling of the top testbench, adds the cases that release 1.1 listed as
open, and times scan capture as a third mode with
``constraints/capture.sdc``. The limits now bind a mode named ``capture``
with the scan clock and port entries of ``shift``.

Run c1 timed the new mode first, from the working tree on copies of f9's
final files, with the sign-off's timing checks alone (``--only
slack,electrical,clocks,sdc,constrained,exceptions,crossings,corners,parasitics``).
Every check passed in both revisions. Capture has the worst paths of shift,
since shift already times each flop's functional input with ``scan_en``
held at 1, and adds the 8,832 paths from ``scan_en`` to every scan select
and gate test enable (8,838 in the ECO revision): at least +19.88 ns of
setup at the slow corner and +0.239 ns of hold at the fast one. The reset
bypass in capture has +15.00 ns of setup (``rst_n`` to a macro's
``A_WEN``). No crossing entry was needed for capture, because its SDC times
both reset pins against the clocks as plain inputs from the tester.

Run f10 cloned commit 7b90256 into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--record``. (The clone was made under the
commit's earlier id 577686e. The history was then split so that the change
of ``tools/`` stands in a commit of its own, and the tree, 6efc6679..., is
the same.) The two flows rebuilt the layouts
of release 1.1 byte for byte, and both configurations ended in SIGNOFF PASS
with every own check passing, in 69 minutes::

  c1756082e610c83b...  base final.def, f9 and f10
  ab9cd67e347c266d...  ECO final.def, f9 and f10
  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  Gates: every clock pin clocked within 0.15 ns of slew, and every gate check met, in func shift capture

.. list-table::
   :header-rows: 1

   * - Figure
     - Base in f10
     - ECO in f10
   * - Setup slack, func, slow corner (ns)
     - +1.331
     - +1.000
   * - Setup slack, shift and capture, slow corner (ns)
     - +6.124
     - +5.919
   * - Hold slack, every mode, fast corner (ns)
     - +0.063
     - +0.063
   * - ``scan_en`` to test enables in capture, setup slow / hold fast (ns)
     - +19.884 / +0.409
     - +19.884 / +0.411
   * - Clock slew, typical (sign-off) / slow (own check) (ps)
     - 62.4 / 122
     - 62.4 / 123
   * - Power, workload (mW)
     - 12.689
     - 12.717
   * - Timed endpoints
     - 72,803
     - 72,851
   * - Exceptions (case analysis included)
     - 7
     - 7
   * - Gate-level runs
     - 12 runs from three random starts and all ones, synthesized and
       final netlists
     - the same
   * - Mutants, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The figures that ``--record`` changed in ``runs/signoff.csv`` against f9
are the timed endpoints (45,592 to 72,803 in the base), which the capture
mode adds, the exceptions (6 to 7, the capture mode's case analysis on
``test_mode``) and the power (12.6913 to 12.6892 mW in the base, 12.7186 to
12.7165 mW in the ECO revision), since the workload now starts from resets
of the minimum lengths. Every slack, the cells, the areas and the wire
length are f9's. The ECO revision's ``rtl`` check still rests 16 of 29,054
compare points on 64 random runs of 20,000 cycles, with no difference.

Not checked in f10: the project's fault scripts of the new testbench cases
are not part of ``make signoff``. They were run by hand on the same
testbench and RTL (every faulty copy failed as it must), and
``make views`` ran on the working tree (runs/views.rst).

Power restated
--------------

f10's power gives the ten macros 0.245 mW, a product of the enables'
separate duties. ``make macro-power`` on f10's folders counts 38,400 writes
and 19,200 reads in each revision and prices them from the typical macro
Liberty at 3.955 mW (record *Macro access power*)::

  macro_power: 10 macros, 38400 writes and 19200 reads, 3.955 mW counted against 0.245 mW reported, 16.400 mW in all
  macro_power: 10 macros, 38400 writes and 19200 reads, 3.955 mW counted against 0.245 mW reported, 16.427 mW in all

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Base in f10
     - ECO in f10
   * - power_mw, reported
     - 12.689
     - 12.717
   * - Macros, reported
     - 0.245
     - 0.245
   * - Macros, counted
     - 3.955
     - 3.955
   * - Power with counted macros
     - 16.3997
     - 16.427
   * - Links idle with counted macros (runs m1, m2)
     - 10.777
     - 10.804

The 16.4 mW target of release 1.1 is not met on the counted figure: the ECO
revision is 0.027 mW over it and the base 0.3 uW under it. This is a miss
of release 1.1.1, which the sign-off's ``power`` figure does not show.
Restated the same way, f9 gave 16.402 and 16.429 mW and f7 25.562 and
25.596 mW. ``make signoff`` runs ``make guard-paths`` on the change only. The base's
figures in the table come from ``make guard-paths`` on f11's base layout,
run in the same clone after ``make release`` with that run's parasitics.

The static IR drop at the counted power is estimated at 1.28 mV
on VDD (0.106 %), and at most 16.0 mV (1.33 %).

Release bars, 1.1.1
-------------------

``make release`` then ran both configurations in the same clone with
``--release``, which compares every recorded figure with
``runs/signoff.csv`` and allows nothing open. Both passed, in 27 minutes
side by side::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1: the clock-gated base and the rebased change
=========================================================

Release 1.1 gates 77 more register groups in the RTL (specification,
*Clock gating*), rebuilds the base at the frozen outline, pins and grid,
and runs the tear-guard change again as the scripted ECO stage on the new
routed base. The top testbench is locked and unchanged.

Run f8 cloned commit 7ef0dc4 into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--record``. The base ended in SIGNOFF FAIL on
one check, and the change the same::

  FAIL  electrical   17 of 19 items passed, 322 s
          fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer2064/A 2.811 ns (at most 2.507), _20557_/A 2.785 ns (at most 2.507)

The net was ``test_mode`` behind a ``sg13g2_buf_1`` that repair had put at
its pin on the south edge, which drove the core reset synchronizer's bypass
in the middle of the die and an inverter near the register file in the
north band, about 3.8 mm of wire. The constraints hold ``test_mode`` by case
analysis in both modes, so the flow's timing never computes its slew and
repair leaves it alone, while the sign-off's slew check does not skip it.
Run g3 had passed the same check with the layout of the netlist before
8008b29, where the buffer happened to stand elsewhere. The route stage now
repairs that net once with the case analysis lifted in the functional mode
(commit 1596a43): two cells were resized and the check passed on the
working tree, with setup +1.331 ns and hold +0.063 ns.

Run f9 cloned commit 1596a43 into an empty folder and repeated it. Both
configurations ended in SIGNOFF PASS with every own check passing, in 65
minutes, DRC the longest check at 61::

  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``. The final DEFs of f9 are those of
the working tree's rebuild at the same commit::

  c1756082e610c83b...  base final.def, f9 and the working tree
  ab9cd67e347c266d...  ECO final.def, f9 and the working tree

.. list-table::
   :header-rows: 1

   * - Figure
     - Base in f9
     - ECO in f9
   * - Setup slack, func, slow corner (ns)
     - +1.331
     - +1.000
   * - Setup slack, shift, slow corner (ns)
     - +6.124
     - +5.919
   * - Hold slack, fast corner (ns)
     - +0.063
     - +0.063
   * - Clock slew, worst (ps)
     - 62.4
     - 62.4
   * - Cells after synthesis
     - 28,942
     - 28,313 (resynthesized)
   * - Standard-cell area placed (um2)
     - 855,025
     - 856,840
   * - Wire length (um)
     - 3,815,117
     - 3,843,367
   * - IR drop (%)
     - 0.082
     - 0.083
   * - Power, workload (mW)
     - 12.69
     - 12.72
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - ``frame_cycles``, line latency (max)
     - 38,806, 6 (7)
     - 38,806, 6 (7)
   * - Cells added, moved, resized, removed
     - -
     - 319, 1, 0, 137
   * - Nets rerouted (sign-off's count)
     - -
     - 943
   * - bench, coverage (lines, branches)
     - 12 runs pass, 100 %, 100 %
     - 12 runs pass, 100 %, 100 %
   * - mutants (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - rtl, points on random cycles
     - none
     - 16 of 29,054

The base's ``rtl`` check now proves every compare point (2 of 29,006 rested
on random cycles in 1.0.1). In the change, 16 points rest on random cycles,
among them a macro data input and the arbiter's ``turn_b`` of bank 2; the
change's own two-step proof is complete.

Release bars, 1.1
-----------------

``make release`` then ran both configurations in the f9 clone with
``--release``, which compares every recorded figure with
``runs/signoff.csv`` and allows nothing open. Both passed, in 24 minutes
side by side::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0.1: both revisions again from one fresh clone
=========================================================

Release 1.0.1 changes no RTL, constraint or layout script. It restates the
minimum reset lengths, adds testbench runs and cases (``test=reset_lengths``
twice in the base, ``test=review``, new steps in ``directed_links``,
``directed_banks``, ``scan_guard`` and the ECO revision's ``guard_rows`` and
``guard_config``), proofs of three mutants that change no output, and the
views' shift-mode models.

Run f6 cloned commit 9e729a0 into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--record``, then ``make release``. Both ended in
SIGNOFF PASS for both revisions, in 55 and 22 minutes. We then added the
second ``test=reset_lengths`` run (``+seed=4 +axi_phase=1``), which starts
``axi_clk`` one ``clk`` cycle later so that the first resets from random
registers fall in the other phase, and repeated the release from a fresh
clone of commit f8ee7f8 as run f7. f7 is the release run, and the figures
below are its own. One make call rebuilt both revisions to GDS and ran both
configurations side by side on four cores each, with the project's own
checks. Both ended in SIGNOFF PASS and every own check passed::

  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The whole run took 53 minutes, 3 of them for the two flows, the change's
proof and the own checks, and DRC the longest check at 50. The final DEFs of
f6 and f7 are identical to those of f5::

  87eb75eaf69628ebd1b7ff3226310b1a392c2c1319f137acd944cba15d772cd1  base final.def, f5, f6 and f7
  a7aba4544d0d62665ae683cddb4cc25dd2925600c6764bcede987ae3e28a24d2  ECO final.def, f5, f6 and f7

so the layouts of release 1.0.1 are those of release 1.0, and every layout
and timing figure of f5 below holds for f7. ``--record`` wrote the same
figures to ``runs/signoff.csv`` as f5 did, and the file did not change. The
bench and mutant checks of f7 ran the new runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Base in f7
     - ECO in f7
   * - bench
     - 12 runs pass, 18.5 s of simulation
     - 12 runs pass, 26.2 s of simulation
   * - coverage (lines, branches)
     - 100 %, 100 %
     - 100 %, 100 %
   * - mutants (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - gatesim
     - every run on both netlists from three random starts and all ones
     - as base
   * - rtl, points on random cycles
     - 2 of 29,006
     - 25 of 29,024

The simulation times are the sum over the runs while the other
configuration and the own checks shared the machine.

Release bars, 1.0.1
-------------------

``make release`` then ran both configurations in the f7 clone with
``--release``, which compares every recorded figure with
``runs/signoff.csv`` and allows nothing open. Both passed, in 25 minutes side
by side::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0: both revisions from one fresh clone
================================================

Run f5 cloned commit 7cb5020 into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--record``. One make call rebuilt the base
revision to GDS, patched the tear-guard change into its routed database,
ran both sign-off configurations side by side on four cores each, and ran
the project's own checks of both revisions. Both configurations ended in
SIGNOFF PASS and every own check passed::

  SIGNOFF PASS dsib: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dsib_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The whole run took 60 minutes: 3 for the two flows and the change's proof,
and 57 for the sign-off runs, DRC the longest at 55. ``--record`` wrote the figures of both
configurations to ``runs/signoff.csv``. ``make release`` then ran both
configurations again with the release bars in the same clone, and both
passed (at the end).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack, func, slow corner (ns)
     - +1.205
     - +0.924
   * - Setup slack, shift, slow corner (ns)
     - +5.673
     - +5.663
   * - Hold slack, fast corner (ns)
     - +0.036
     - +0.037
   * - Clock slew, worst (ps)
     - 60.4
     - 60.6
   * - Cells after synthesis
     - 32,045
     - 32,133 (resynthesized)
   * - Standard-cell area placed (um2)
     - 873,909
     - 875,530
   * - Wire length (um)
     - 3,923,014
     - 3,958,853
   * - IR drop (%)
     - 0.140
     - 0.140
   * - Power, workload (mW)
     - 21.85
     - 21.89
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - ``frame_cycles``, line latency (max)
     - 38,806, 6 (7)
     - 38,806, 6 (7)
   * - Cells added, moved, resized, removed
     - -
     - 296, 1, 0, 139
   * - Nets rerouted (sign-off's count)
     - -
     - 978

The base lost 15 ps of setup and 6 ps of hold against f4 through the two
changes made for the ECO. Synthesis with fixed undefined values gives 179
more cells (32,045 against 31,866), and the clock clusters of 7 add leaf
buffers (1,306 leaves against 1,220).

The change's worst setup path is the new guard bit from the core's copy to
the farthest bank, ``u_scan.guard[0]`` to bank 9's ``A_DIN[33]`` through the
new compare. Each bank's worst path through its guard, from
``make guard-paths`` on the base and the change of f5:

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
   * - Base (ns)
     - 1.945
     - 1.917
     - 2.227
     - 2.227
     - 2.099
     - 1.767
     - 2.101
     - 2.256
     - 2.131
     - 2.083
   * - ECO (ns)
     - 1.324
     - 1.448
     - 1.786
     - 1.716
     - 1.806
     - 1.525
     - 1.461
     - 2.215
     - 1.222
     - 0.924
   * - Strip density, ECO (%)
     - 2.8
     - 32.1
     - 53.1
     - 41.4
     - 3.5
     - 3.1
     - 46.7
     - 57.4
     - 52.5
     - 7.4

In eight banks the worst guard path of the change starts at the new copy of
``GUARD`` in the scan-out and crosses the spine; in banks 3, 4 and 7 it still
starts at the queue's read pointer. The change spent up to 1.16 ns of the
base's budget (bank 9). Every strip stays under the plan's 70 %.

The pictures ``doc/layout.png`` (base) and ``doc/layout_eco.png`` (ECO) are
f5's, written by ``scripts/route_picture.tcl`` in the finish stage.

What the sign-off noted
-----------------------

* ``rtl``: the base rests 2 of 29,006 compare points on random cycles
  (``turn_b`` and ``u_merge.link_b`` of bank 9), against 10 in f4; fixing
  the value of the queue's read past its end took the rest. The change rests
  25 of 29,024 points on random cycles, memory address and data pins of
  banks 4 and 8 among them. Its ``equiv`` check and the project's two-step
  proof are full proofs.
* ``drc`` and ``lvs`` take the memories as black boxes, and DRC ran without
  the density rules.
* ``ir`` is static, with ideal supplies at the 24 feed points of each rail.
* ``power`` takes its activity from the workload without cell delays, so
  glitch power is left out.

Release bars
------------

``make release`` then ran both configurations in the same clone with
``--release``, which compares every recorded figure with
``runs/signoff.csv`` and allows nothing open. Both passed, in 34 minutes side
by side::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dsib: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dsib_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs gave the same figures as f5, so the flows and the sign-off repeat
exactly from the committed files.
