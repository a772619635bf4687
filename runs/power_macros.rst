Macro access power
==================

Every power figure since release 1.0.1 gives the ten frame buffer macros
0.245 mW in the workload. The typical macro Liberty charges 155.37 pJ on
``A_CLK`` for a write and 122.39 pJ for a read, and the workload makes
38,400 writes and 19,200 scan reads, which is 8.32 uJ or about 3.8 mW over
the run. We found the cause in the power run of f10, wrote
``scripts/macro_power.py`` to count and price the accesses, and restate
the power of releases 1.0.1, 1.1 and 1.1.1 with the counted figure.

Cause
-----

The sign-off's power step hands each pin's activity (toggles per second and
the fraction of time high) to OpenSTA at the typical corner, 1.2 V and 25 C.
The macro's clock pin has eight ``internal_power`` groups, one for each
state of ``A_MEN``, ``A_WEN`` and ``A_REN``. OpenSTA weights each group by
the duty of its ``when`` condition, and it computes that duty from the
pins' own duties as if they were independent:
P(``A_MEN & A_WEN & !A_REN``) = P(``A_MEN``) x P(``A_WEN``) x (1 - P(``A_REN``)).
In the bank arbiter a write always carries the enable and a read is the
enable without a write, so the true share of write cycles is P(``A_WEN``)
itself. The product is about 34 times too small.

Bank 0 of f10's base revision shows it. The activity gives ``A_MEN`` high
for 0.0295526 of the run, ``A_WEN`` for 0.0197017 and ``A_REN`` for
0.00985085, which are 5,760, 3,840 and 1,920 of its 194,907 clock cycles:

.. list-table::
   :header-rows: 1

   * - State at the clock edge
     - Energy (pJ)
     - Share, product of duties
     - Share, counted
   * - write (``A_MEN & A_WEN & !A_REN``)
     - 155.3678
     - 0.000576
     - 0.019702
   * - read (``A_MEN & !A_WEN & A_REN``)
     - 122.3940
     - 0.000285
     - 0.009851
   * - enable low with ``A_WEN`` or ``A_REN`` high (three groups)
     - 0.56 to 2.09
     - 0.0285
     - 0

The product gives the clock pin 12.954 uW, 1.750 uW of it in four states
that never occur (the enable low under a write or a read, or both at once). Counted, the pin draws 831.609 nJ in the run, 384.0 uW. To
confirm that the power step does this, we loaded ``macro0.lib`` of f10's
power folder into OpenSTA with a netlist of one macro and set bank 0's pin
activities the way the power step does. The instance's internal power came
to 22.792 uW, the figure of bank 0's row in ``power/instances.tsv``, and
9.838 uW with ``A_CLK`` held still, so the clock pin's share is 12.954 uW,
the product above. With the duty of ``A_MEN`` set to 1 the instance rose
to 392.1 uW. The other 11.5 uW of the row are the internal power of the
other pins and the outputs (9.8 uW), switching (0.1 uW) and leakage
(1.6 uW). This session was run by
hand and is not part of the make targets.

The enables of an access are asserted in the same cycle, so no setting of
the activity that keeps the pins separate can give the right figure. We
therefore leave the sign-off's figure as it is and count the macro power
beside it.

Method
------

``scripts/macro_power.py`` reads a sign-off power run's folder: the
figures of ``report.json``, the Liberty files and activity that
``power/power.tcl`` names, the macro rows of ``power/instances.tsv``, and
the log and command of the workload run in ``activity/``. It takes the
macro's energies from the Liberty that the power step read and fails where
that file's nominal corner is not the standard cells'. The period is the
run's own ``clk`` period, so the same script serves the 100 MHz grade.

* The activity gives each pin's high time, not the joint state of the three
  enables, so each count is that pin's high time over the clock period. The
  joint state follows from the arbiter: a write, a read, or no access. The
  high times must then satisfy ``A_MEN`` = ``A_WEN`` + ``A_REN``, and over a
  whole run each count must be a whole number.
* The energy of each state is the sum of the rise and fall energy of the one
  ``when`` group that holds in it. The script fails where a state has no
  group or several.
* The macro's counted power is its row in the power table, less the clock
  pin's share as the product of duties gives it, plus the counted clock-pin
  energy over the window. The rest of the row (other pins, leakage) stays
  as the sign-off computed it.

The script fails on a line of the activity that it cannot read, an activity
file cut before its closing block, a macro pin without activity, a macro
row missing from the table, a missing figure, ``A_CLK`` at another rate than
``clk``, enables that do not add up, a macro without a write or a read in
the workload, and totals other than 38,400 writes and 19,200 reads. Each
link writes the 320 x 240 frame as 19,200 full words and the scan-out reads
the frame once, and full-width windows make no merge reads. We saw it fail
on each damaged run in ``tests/cases/macro_power`` (README there) with the
expected message, and pass on the good one, for example::

  macro_power: FAIL: g_bank[5].u_bank.u_sram.u_macro: A_MEN high for 3840.00 cycles, but A_WEN and A_REN for 3840.00 and 1920.00
  macro_power: FAIL: 19280.0 reads counted where the workload makes 19200

``make macro-power-faults`` runs the cases, and ``make macro-power`` then
writes ``build/records/macro_power_dsib.txt`` and
``macro_power_dsib_eco.txt`` from ``build/signoff``. ``make signoff`` runs
the cases and both revisions' counts among its own checks, so a failure
fails the target.

Runs
----

We ran ``make macro-power MACRO_POWER_RUNS=`` on f10's sign-off folders of
both revisions. For the idle window we ran the sign-off's ``power`` check
alone with ``signoff/dsib_idle.toml`` and ``signoff/dsib_eco_idle.toml`` on
the tree of commit 7b90256 with f10's final files (runs m1 and m2, 9.695 and
9.722 mW, the figures of f9) and the script on their folders with
``--writes 0``. Every macro gives the same counts::

  g_bank[0].u_bank.u_sram.u_macro  194907  3840  1920  831.609  0.0130  0.3840  0.0245  0.3955
  macro_power: 10 macros, 38400 writes and 19200 reads, 3.955 mW counted against 0.245 mW reported, 16.400 mW in all
  macro_power: 10 macros, 38400 writes and 19200 reads, 3.955 mW counted against 0.245 mW reported, 16.427 mW in all
  macro_power: 10 macros, 0 writes and 14000 reads, 1.118 mW counted against 0.036 mW reported, 10.777 mW in all
  macro_power: 10 macros, 0 writes and 14000 reads, 1.118 mW counted against 0.036 mW reported, 10.804 mW in all

In the idle window banks 4 to 8 make 1,440 reads each and the others 1,360,
since the window holds 175 rows of scan.

The activity of f7 and f9 is no longer on disk. The counts do not depend on
the release. From 1.0.1 to 1.1.1 the macro wrapper and the arbiter's enable,
write and read terms are unchanged, the arbiter gained only the gate of its
waiting address, which holds the ungated register's value in every cycle,
and ``frame_cycles`` is 38,806 in every run. The
activity of run g3, the gated RTL before f9, still on disk, gives 38,400
writes and 19,200 reads in both revisions and 14,000 reads in its idle
window, as f10 and m1 do. The windows of f7, f9 and f10 differ by at most
0.11 us in 2.166 ms, which moves the counted figure by less than 1 uW. The
f7 and f9 rows below therefore take f10's difference between the counted and
the reported macro power: +3.710 mW in the workload and +1.083 mW idle.

Restated power
--------------

Power in mW at the typical corner. "Reported" is the sign-off's
``power_mw`` and ``macro_power_mw``. The 1.0.1 figures are the breakdown
runs p1 to p4 on f7's layouts (record *Power of release 1.0.1*).

.. list-table::
   :header-rows: 1

   * - Release, run
     - Case
     - Revision
     - Reported
     - Reported macros
     - Counted macros
     - With counted macros
   * - 1.0.1, f7 (p1, p2)
     - workload
     - base
     - 21.851
     - 0.245
     - 3.955
     - 25.562
   * - 
     - 
     - ECO
     - 21.886
     - 0.245
     - 3.955
     - 25.596
   * - 1.0.1, f7 (p3, p4)
     - links idle
     - base
     - 19.735
     - 0.036
     - 1.118
     - 20.818
   * - 
     - 
     - ECO
     - 19.771
     - 0.036
     - 1.118
     - 20.854
   * - 1.1, f9
     - workload
     - base
     - 12.691
     - 0.245
     - 3.955
     - 16.402
   * - 
     - 
     - ECO
     - 12.719
     - 0.245
     - 3.955
     - 16.429
   * - 1.1, f9
     - links idle
     - base
     - 9.695
     - 0.036
     - 1.118
     - 10.778
   * - 
     - 
     - ECO
     - 9.722
     - 0.036
     - 1.118
     - 10.805
   * - 1.1.1, f10
     - workload
     - base
     - 12.689
     - 0.245
     - 3.955
     - 16.3997
   * - 
     - 
     - ECO
     - 12.717
     - 0.245
     - 3.955
     - 16.427
   * - 1.1.1, m1 and m2
     - links idle
     - base
     - 9.695
     - 0.036
     - 1.118
     - 10.777
   * - 
     - 
     - ECO
     - 9.722
     - 0.036
     - 1.118
     - 10.804

The target of release 1.1, at most 16.4 mW in the workload in both
revisions, is not met on the counted figure. The ECO revision misses it by
0.027 mW in 1.1.1 (16.427 mW) and 0.029 mW in 1.1, and the base misses it by
0.002 mW in 1.1 (16.402 mW). The base of 1.1.1 is 0.3 uW under the bound,
less than the 2 uW by which the reset timing alone moved it between f9 and
f10. It is a listed miss of release 1.1.1. The bound was set at 25 % below
1.0.1's reported 21.85 mW. Against 1.0.1's counted 25.56 mW, the gating
saves 35.8 % in both revisions, so the recovery itself stands.

Static IR drop
--------------

The sign-off's ``ir`` check of f10 fed each instance its row of the power
table, so its drop rests on the lower macro figure: 0.988 mV on VDD and
0.951 mV on VSS in the base (0.082 %), 0.991 and 0.953 mV in the ECO
revision. We estimate the drop at the counted power without a new run. The
grid is a linear resistive network fed at fixed points, so each node's
drop is a sum of every instance's current times a transfer resistance that
is never negative.

* Scaled by the whole current, 16.400 / 12.689 = 1.292 in the base and
  1.292 in the ECO revision: 1.28 mV on VDD and 1.23 mV on VSS (0.106 % and
  0.102 %) in the base, 1.28 and 1.23 mV in the ECO revision.
* Bound: no macro's current grows by more than 16.15 times, and no other
  instance's grows, so no node's drop grows by more than 16.15 times:
  at most 16.0 mV on VDD and 15.4 mV on VSS (1.33 % and 1.28 %) in either
  revision.

Both lie under the specification's 3 % per rail. Note that the macros' own
current enters at their Metal4 supply pins under the Metal5 straps, so the
first figure is the likely one and the second a limit. These are estimates,
and the sign-off's ``ir`` figure stays the recorded one.

The 100 MHz grade
-----------------

The grade sets no absolute power bound. It keeps the energy of the workload
frame within 5 % of release 1.1.1's, counted the same way:

  energy of the frame = (``power_mw`` - ``macro_power_mw`` + counted macro power) x ``workload_ns``

where ``workload_ns`` is the power window of the whole workload run (194,907
clock cycles) and the counted macro power is ``scripts/macro_power.py``'s
total, which prints the energy as well. The references from f10 are:

.. list-table::
   :header-rows: 1

   * - Revision
     - Counted power (mW)
     - Window (ns)
     - Frame energy (nJ)
     - At most, 5 % more (nJ)
   * - base
     - 16.3997
     - 2,165,611.677
     - 35,515.4
     - 37,291.2
   * - ECO
     - 16.4269
     - 2,165,700.565
     - 35,575.8
     - 37,354.6

The access energy itself does not change with the period (8,316.1 nJ in
each run), so at 100 MHz it is a larger share of a shorter window.

What was not checked
--------------------

* The joint state of the enables at each edge is not read from a trace. It
  follows from the arbiter's logic, which the equivalence checks carry to the
  netlist, and the script checks only that the high times add up, which a
  damaged activity can still meet.
* The counts are checked against the workload's totals and, per macro, for
  a write and a read. The idle window has no expected total, since the run
  gives the window in ns and the scan's place in it moves with the period.
  At 10 ns the idle window of ``signoff/dsib_idle.toml`` ends after the run
  (1,949,070 ns), so it needs new bounds for the grade.
* The other pins of the macro keep the sign-off's product weighting. Their
  energies are under 0.25 pJ a toggle, 9.8 uW a macro in all.
* The IR figures above are estimates. No ``ir`` run used the counted power.
* f7 and f9 are restated from f10's difference, not from their own activity.
