Clock tree through the clock gates
==================================

Release 1.1 puts register groups behind the ``clock_gate`` wrapper, whose
cell is the kit's latch-based ``sg13g2_slgcp_1`` with ``scan_en`` on its test
enable. These runs take the layout flow through such gates and check that the
tree still meets the targets of ``flow/cts.tcl``: the memories clocked 0.6 to
0.9 ns ahead of their banks, ``axi_clk`` within 0.1 ns of ``clk``'s mean
latency, and leaves of at most 7 registers. The outline, pins and grid of
1.0.1 are unchanged in every run.

What the tree builder does with a gate
--------------------------------------

We read the tree that the builder made on the current RTL, whose 60 gates are
the write-queue entries (90 registers each):

* It builds a subtree of its own on each gated clock net. The gate drives
  the root buffer of that subtree, and the leaves below it hold at most 7
  registers, as the ungated leaves do. No buffer is left between a gate and
  its registers except the gate's own subtree, so every leaf buffer below a
  gate stops while the gate is closed.
* It moves each gate next to the root of its subtree (7 um apart in the
  first bank), even where the placer had left the gate beside its enable
  logic 400 to 700 um away.
* It balances the gated branches against the rest. The gate's clock pin
  hangs higher in the tree, so the gate sees the edge 0.7 to 0.9 ns before
  its registers, and the gating check's setup pays for that. The tree
  stage's report of g2 shows it for the first entry of bank 0::

    Gate g_bank\[0\].u_bank.u_queue_a.g_entry\[0\].u_gate.u_cell: 90 registers on clk, 21 buffers below,
      0.881 pF, 18.7 um from their centroid, clock at 2.156 ns, registers 2.854 to 2.872 ns

* It does not copy gates. Several gates of one bank share the leaf that
  clocks them.

The flow now places every gate at the centroid of its registers before the
tree is built (``flow/clock_gates.tcl``, called from ``flow/cts.tcl``), so
that this holds for a tree builder that leaves gates where they stand. With
this builder the tree came out nearly as before (run g2 against g1): the
same 1,057 buffers below the gates, six more above them, and 0.04 ns less
setup slack at sign-off. The tree and
route stages report each gate (registers, buffers and capacitance below it,
distance from its registers' centroid, arrival at the gate and at its
registers), the buffers and capacitance above the gates, the spread of the
registers' arrivals, and the worst gating check (setup and hold at ``GATE``
and ``SCE`` against ``CLK``) in each scene: ``slow``, ``fast``,
``shift_slow`` and ``shift_fast``.

Runs
----

Run g1 is the current RTL through the 1.0.1 flow, g2 the same RTL through the
flow with gate placement and the gate reports. Sign-off figures come from
``signoff run signoff/dsib.toml --only slack,electrical``; tree figures are
the flow's at the tree stage (placement parasitics) unless marked as route
(global-route parasitics).

.. list-table::
   :header-rows: 1

   * - Run
     - Gates
     - Setup (ns)
     - Hold (ns)
     - Buffers above / below gates
     - Capacitance above / below (pF)
     - Register spread (ns, route)
     - Memory lead (ns)
   * - 1.0.1
     - 60
     - +1.205
     - +0.036
     - -
     - -
     - -
     - -
   * - g1
     - 60
     - +1.205
     - +0.036
     - 650 / 1,057
     - 31.0 / 55.0
     - 0.414
     - 0.758 to 0.825
   * - g2
     - 60
     - +1.166
     - +0.029
     - 656 / 1,057
     - 31.1 / 55.1
     - 0.339
     - 0.712 to 0.820

The buffer counts include the drop, the register padding, the
memory tree and the ``axi_clk`` tree, which lie above every gate. The
register spread leaves the memories out, since they lead on purpose. In g2
the tree builder's own figure was 106.7 ps of skew over 1,655 buffers, and
``axi_clk``'s mean latency was 2.875 ns against ``clk``'s 2.934 ns at the slow
corner.

The placement of g2, with cell density in 40 um bins (``scripts/layout_picture.tcl``):

.. image:: gating_layout.png

Gating checks
-------------

Worst slack in ns of the gating checks, with the sign-off's extracted
parasitics, timed one corner a session with the mode's SDC. ``SCE`` is held
at 1 in shift, so it has no check there.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Corner
     - GATE setup
     - GATE hold
     - SCE setup
     - SCE hold
   * - g2
     - func
     - slow
     - +4.363
     - +1.377
     - +2.334
     - +1.504
   * - g2
     - func
     - typical
     - +6.976
     - +0.818
     - +3.647
     - +0.898
   * - g2
     - func
     - fast
     - +8.415
     - +0.489
     - +4.391
     - +0.558
   * - g2
     - shift
     - slow
     - +16.714
     - +1.377
     - -
     - -
   * - g2
     - shift
     - fast
     - +21.159
     - +0.489
     - -
     - -

The flow's scenes are the slow and fast corners of both modes. The sign-off
also times the typical corner, where every gating check of g2 lay between its
slow and fast figures.

The worst setup runs from the core reset synchronizer to a queue entry's
gate, since the entry's enable holds the reset term. Repair times the gating
checks as it times flops. On g2's tree we put four delay cells ahead of the
clock pins of three queue gates, which took their hold to -0.396, -0.097 and
-0.270 ns at the fast corner, and ``repair_timing -hold`` brought them to
+0.335, +0.277 and +0.266 ns.

Scan
----

The chains are stitched per clock port, and the walk back from a flop's
clock pin passes through the gates, so gated flops stay on ``clk``'s chains.
The scan shift check passed on g2's final netlist. A copy of that netlist
with one gate's ``SCE`` tied low failed it with 3,705 wrong bits, so the
check sees a gate that stays shut while shifting.

The gated RTL
-------------

Run g3 took the clock-gated RTL of release 1.1 (137 gates after the
floorplan) through this flow unchanged but for the removal of a gate that
clocks nothing. Its tree, gating checks and power are in the record
*Power recovery by clock gating*. The sign-off's ``clocks`` check passed
on it.

Open
----

* Clock power is counted here in buffers and capacitance only. Below a gate
  it toggles with the enable, which the workload's power run measures.
* The sign-off's ``clocks`` check was not run on g2.
