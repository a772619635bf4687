Reset faults: new layouts of the base, the change and the derivative
====================================================================

Three faults came to light after release 1.4, all in RTL or constraints of
laid-out levels, so every level was laid out again in one round:

* The link readies and ``pix_valid`` came from registers that the core
  reset clears only at its first acting edge (f + 2), so each was still
  high in the cycle before it. A link word offered then was taken at the
  edge at which the receiver was cleared and lost with the rest of its
  burst, and a pixel on offer was handed over as the scan-out was cleared.
  The top testbench's core reset window started one edge late (f + 3), so
  no run saw it. Each output is now its register gated by the synchronized
  core reset (2267aab).
* ``CTRL.GUARD`` reset to 1 in the metal revision and the derivative,
  against the requirements' default of one row: a first frame of two
  writers with the panel at the one-row ``te`` time showed 76,131 of 76,800
  old pixels. The derivative's sources now start from the change's, with
  ``GUARD`` resetting to 0, and the metal revision, whose only change that
  was, left the build (93632da).
* The reset pins were bounded by one period (10 and 20 ns) from pin to
  synchronizer, which lets a change made just before an edge be taken two
  edges later when it resolves late. Both are now bounded at 2 ns
  (af84086).

Tests that fail before the mend
-------------------------------

The testbench's window now starts at the first acting edge, and two cases
were added to ``test=resets``: a memory write's first word on offer on link
A or B in the cycle before that edge (four pin phases, and in test mode),
and both resets followed by a frame of both writers at the default guard.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL
     - Result
   * - base, new
     - 729814e (before the mend)
     - 8 of 12 runs fail: ``link A ready is not low while the core is in
       reset``, ``pix_valid is not low while the core is in reset``; the
       first-word case alone: ``the header was taken at edge 237212, the
       ready shows the core out of reset from edge 237219``
   * - base, new
     - mended
     - 12 of 12 pass
   * - change, new
     - metal revision's (``GUARD`` resets to 1)
     - ``CTRL reads 00000011 after both resets, expected 00000001``;
       ``76131 of 76800 pixels do not show the new image, the first at row
       2 column 24``
   * - change, new
     - change's
     - 12 of 12 pass, 76,800 of 76,800 pixels new
   * - derivative, new
     - 729814e's derivative
     - ``register 004 reads 00000011``, ``STATUS reads 00050003, expected
       00010003``, ``link A ready is not low while the core is in reset``
   * - derivative, new
     - mended
     - ``test=resets`` passes

The derivative's ``test=resets`` first failed on its own core-reset
self-test case (``row 120 column 0 was never surely written``): its prefill
starts link A's and link B's halves together, and the model takes a link B
pixel as possibly dropped while link A's window changes within the settling
time. Before the new cases link A's last window did not cover row 120, so
the case passed by the order of the earlier ones. Link A now writes its
half first.

The gating miters of the link receiver and the scan-out (against release
1.0.1), the RTL proofs (against 1.1.1, which gained jobs for both units) and
the guard-broadcast miter compared ``lnk_ready`` and ``pix_valid`` with the
old registers and failed; each now holds them to the old register gated by
the core reset, and proves.

Layouts
-------

The base was laid out from the mended RTL with the stage scripts of
release 1.4, the ECO stage ran again on it, and the derivative was laid out
from its new sources, four threads a stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - b1
     - af84086
     - base routed; partial sign-off: setup +0.333 ns, hold +0.017 ns,
       ``electrical`` failed: ``port_buffers: 1 ports meet logic with no
       buffer or pad between: axi_araddr[5]``
   * - e8
     - af84086
     - ECO stage on b1: 355 cells added, 115 removed, 1 moved; the same
       ``port_buffers`` miss
   * - b2
     - fc92c39
     - base with every port's buffer held after placement repair: setup
       +0.364 ns, hold +0.013 ns, 13 checks of the partial sign-off passed
   * - e9
     - fc92c39
     - ECO stage on b2: 360 cells added, 116 removed, 1 moved
       (``eco_cells`` 361 of 400); setup +0.365 ns, hold +0.018 ns,
       ``frozen`` 8 of 8
   * - d9
     - fc92c39
     - derivative: setup +0.324 ns, hold +0.044 ns, 18.813 mW, 36,669 nJ
       against the bound of 36,747 nJ; 1,188 spares in 54 islands (2.54 %),
       farthest flip-flop 244.3 um from an island

In b1 the clock-tree stage's setup repair removed 1,218 buffers, among
them the one that placement had left on ``axi_araddr[5]``, and joined the
port to five gates. Release 1.4's layouts had kept every port buffer by
chance. Placement now sets each port's buffer dont-touch as its repair
leaves it (``Place: 198 port buffers held`` in the base, 212 in the
derivative), so it can no longer be removed or resized.

The base's hold margin fell from +0.058 ns (release 1.3) to +0.013 ns, on
``lnkb_data[14]`` to ``u_link_b.spare_data[14]`` at the fast corner, an
input path behind a held port buffer; b1 had +0.017 ns on the same kind of
path before the buffers were held. Both are positive, and no repair was
added for them.
