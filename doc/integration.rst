Integration notes
=================

Fukuoka-DSIB is the digital core of the bridge chip. It takes two DSI links
from the chip's D-PHY receivers, drives a pixel stream to the chip's D-PHY
transmitter, and is configured over AXI4-Lite. The PLL and the clock
divider sit outside it. These notes give what the chip must provide at the
block's boundary and what it can expect back. Port lists, registers and
behaviour are in the `interface note <interface.rst>`_, and the floorplan
and budgets in the `specification <spec.rst>`_.

Two revisions are delivered for the first chip. The base revision guards
the scan row and the row after it. The ECO revision adds the
``CTRL.GUARD`` field, which widens the tear guard by up to three rows, and
is made on the base's routed layout, so both have the same outline, pins,
macros, clock tree and power grid. Wherever these notes name no revision
they hold for both. The chip tapes out the databases of their new
layouts (*Tape-out base*).

From release 1.4 another level, the compact derivative, serves a second
chip that places its PLL beside the block. The section *Compact
derivative* describes that block and names the sections before it that
hold for both chips.

Outline and pins
----------------

The block is a 3:2 rectangle of 4,365.72 x 2,910.60 um, with a keep-out for
the chip's PLL in its northeast corner of 1,387.68 x 915.60 um (1.27 mm2, a
tenth of the block). The outline was frozen with the RTL as these fixed
figures and does not move with the cell area. The keep-out reaches the
block's north and east edges. The block places no cell, wire or strap
inside it on any layer, and its power ring is cut there, so the PLL meets
the chip directly across the block's edge.

The 238 signal pins sit on four edges, on the routing layers that run
across each edge. No signal pin is above Metal5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - link A (``lnka_*``), at the height of the block's middle channel
     - 40
     - Metal3, Metal5
   * - East
     - link B (``lnkb_*``), at the same height, below the keep-out
     - 40
     - Metal3, Metal5
   * - South
     - pixel stream (``pix_*``), ``te``, test ports (``scan_*``,
       ``test_mode``), near the middle of the edge
     - 48
     - Metal2, Metal4
   * - North
     - AXI4-Lite (``axi_*``) west of the keep-out, then ``clk``,
       ``axi_clk``, ``rst_n`` and ``axi_rst_n`` beside it
     - 110
     - Metal2, Metal4

From release 1.2 the block keeps the die and pins of release 1.1.1, so the
chip takes the faster block without a change to its floorplan or top-level
routing. The die, every pin's layer, rectangle and placement (the supply
pins included), and the LEF's size and pins are compared with a table read
from the final layouts of release 1.1.1, and ``make signoff`` fails on any
difference in either revision (``make abstract`` and ``make
eco-abstract``). Only the antenna figures of the LEF's pins may change
between releases, because they follow the routing inside the block.

Placing the PLL
~~~~~~~~~~~~~~~

Up to release 1.2 the LEF obstructed the whole outline on every layer, the
keep-out included, so a chip floorplan could not place the PLL in the
keep-out. From release 1.3 the LEF gives the block as the L-shape of the
die less the keep-out. The corner of the L lies at (2,978.04, 1,995.00) um
from the block's origin.

.. list-table::
   :header-rows: 1

   * - LEF layer
     - Shapes
   * - Metal1 to Metal5, TopMetal1, TopMetal2 (``OBS``)
     - (0, 0) to (4,365.72, 1,995.00) and (0, 1,995.00) to
       (2,978.04, 2,910.60), the same on each layer
   * - ``OVERLAP`` (``OBS``)
     - the same two rectangles

The block's ``SIZE`` stays the full rectangle of 4,365.72 x 2,910.60 um.
The ``OVERLAP`` shape is the outline that the chip's floorplan checks for
overlaps between blocks, so the PLL, or another block, may overlap the
block's rectangle only inside the keep-out. The chip can place it anywhere
in the keep-out and route to it over the keep-out on any layer. Outside the
keep-out every layer from Metal1 to TopMetal2 is obstructed, so the chip
routes nothing across the block.

The block has no cell, wire, strap or pin inside the keep-out, and its
TopMetal1 and TopMetal2 straps stop 5 um short of it. Its wires on Metal1
to Metal5 can reach the keep-out's west and south edges, so the PLL and the
chip's wires in the keep-out must keep the kit's spacing from those edges,
as between any two abutting blocks. ``make abstract`` compares the
obstructions and the ``OVERLAP`` shape with the L-shape that the die and
keep-out figures above give, and fails on any pin shape inside the
keep-out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift and capture
   * - ``clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
   * - ``axi_clk``
     - 50 MHz (20 ns), ``clk`` divided by two
     - 25 MHz (40 ns)

Both clocks are inputs. The chip's clock generator divides ``clk`` by two
to make ``axi_clk``, and every rising edge of ``axi_clk`` must lie within
0.2 ns of a rising edge of ``clk`` at the block's pins, in either
direction. The block has no synchronizer between the two domains and times
every path between them as synchronous, so this skew limit is binding. Its
constraints add the 0.2 ns to the clock uncertainty of every path between
the two clocks (0.53 ns for setup, 0.25 ns for hold). The block uses
rising edges only.

Release 1.2 is the 100 MHz grade. Its functional constraints
(``constraints/func.sdc``, and ``func.sdc`` among the hand-off views) give
``clk`` a period of 10 ns and ``axi_clk`` one of 20 ns, and bound each
reset pin's path to its synchronizer at 2 ns. The same layout serves the
90 MHz grade of releases 1.0 to 1.1.1. A layout closed at 10 ns meets
11.111 ns with more slack, because every setup check gains 1.111 ns
(2.222 ns on ``axi_clk``) while hold and the outside shares of the ports
stay as they are. The constraints of the 90 MHz grade are ``func.sdc``
with the two periods set to 11.111 and 22.222 ns and the same reset
bounds. The block's abstract is that of release 1.1.1 (*Outline and
pins*), so a chip built for the 90 MHz block takes the
100 MHz one without a change to its floorplan.

From release 1.1 most registers are clocked through clock gates, which are
all inside the block and are built into its clock tree. The chip sees the
same two clock pins as before and needs no gating of its own.

Both clocks must run while a reset is asserted, because the resets take
effect on clock edges. The gates of every register group with a reset
open while their domain's reset is asserted, so the minimum reset lengths
below are unchanged.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (registers) are active low and
asynchronous at the pins. Each is synchronized inside the block, so the
chip may assert and release them at any time. When it applies both, it
must pull ``axi_rst_n`` low no later than ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 6 ``clk`` cycles
     - links, windows, queues, bank control, scan-out, event counters
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - register file, AXI transfer in progress

A shorter pulse may be missed. The frame buffer is never cleared, and each
reset leaves the other domain running.

The core keeps its own copies of ``CTRL.PRIO`` and, in the ECO revision,
of ``CTRL.GUARD``, and a core reset loads them from ``CTRL``. With both
resets applied, ``rst_n`` must therefore rise at least 6 ``clk`` cycles
after ``axi_rst_n`` falls, which the order and the lengths above give.
Otherwise the copies can keep the ``CTRL`` value from before the resets
until the next frame, depending on the phase of the pins against
``axi_clk`` (interface note, *Clocks and resets*). If ``PRIO`` was 0, link
A's protection, which is the block's safety function, then stays off
until link A writes in the next frame.

In test mode (``test_mode`` = 1, for shift and capture) the synchronizers
are bypassed, and the pins drive the resets directly as inputs timed like
every other (*Scan protocol*).

Link FIFOs
----------

Each link port is fed from the receiver's clock-crossing FIFO in the
``clk`` domain, with a valid/ready handshake. A word is taken at a ``clk``
edge where ``lnk*_valid`` and ``lnk*_ready`` are both high, so the FIFO
holds its word and flags until then.

* Each word carries four PPI bytes, lane 0 in bits 7:0.
* ``lnk*_first`` marks the first word of a burst, and ``lnk*_last`` the
  last. One high-speed transmission is one burst, and no packet crosses a
  burst boundary.
* ``lnk*_keep`` gives the valid bytes of the last word, from lane 0 up
  (``0001``, ``0011``, ``0111`` or ``1111``). Other words are full.
* ``lnk*_valid`` may drop between words. Inside a burst this delays the
  previous word's pixels by the pause.
* The block discards words until the next ``first`` after its core reset
  and after a burst whose header could not be corrected.
* A word with ``first`` in an open burst ends that burst at the word
  before it and starts a new one. A packet cut there is counted as a
  checksum error.

``lnk*_ready`` is high in every cycle but these:

* from the cycle before the core reset first acts to the first cycle
  after its release, so a word on offer when the reset comes waits
  through it
* while the link's write queue for the addressed bank is full, which lasts
  a few cycles when both hosts write the same bank or a word needs a
  merge, and up to GUARD + 2 line periods when a host reaches the rows
  that the tear guard holds (two rows and two line periods in the base
  revision, up to five of each at GUARD 3)
* for a cycle at most once per window row, where one pixel pair completes
  two frame buffer words, which happens only in windows that do not start
  and end on word boundaries.

Hosts that start their frame on ``te`` and write faster than the scan
never reach the guarded rows, provided the panel's vertical blanking lets
them finish rows 0 to GUARD + 1 before it requests row 0. The minimum
``te`` high time for each GUARD value is derived in the specification
(section *Throughput*). Otherwise the FIFO must hold what arrives during a
stall. The link ports take 4.4 ns of the cycle outside the block,
in both directions.

Panel side
----------

The chip's transmitter pulls rows from the block:

* ``pix_line_req`` is a one-cycle request for the next row. Rows come in
  order 0 to 239 and then 0 again. A request while the previous row is
  still leaving is ignored, up to and including the cycle in which its
  last pixel is taken.
* The row's first pixel is valid at most 7 ``clk`` cycles after the
  request. With ``pix_ready`` held high, the 320 pixels leave on
  consecutive cycles, and ``pix_ready`` may stall them at any time.
* ``pix_sof`` comes with the first pixel of row 0, and ``pix_eol`` with
  the last pixel of each row.
* ``te`` is high during vertical blanking, from the cycle after the last
  pixel of row 239 is taken until the cycle after the request for row 0.
  After the core reset it is high, and the next request starts row 0.

The request for row 0 is the frame boundary at which the block takes a new
``CTRL`` value. The pixel stream and ``te`` take 5.0 ns of the cycle
outside the block, in both directions.

AXI4-Lite
---------

The slave runs on ``axi_clk`` with a 12-bit byte address and 32-bit data,
and has no ``PROT`` signals. It takes one write and one read at a time, and
the address and data of a write may come in either order. It takes no new
write address or data while a write response waits, and no read address
while read data waits. Unmapped addresses answer ``SLVERR``. The register
map is in the interface note. The AXI ports take 11 ns of the ``axi_clk``
cycle outside the block, in both directions.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
     - Capture
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_in[7:0]``
     - held low
     - chain inputs
     - not used
   * - ``scan_out[7:0]``
     - ignored
     - chain outputs
     - not used

There are eight muxed-D chains, each of one clock. Chain 0 holds the
``axi_clk`` flip-flops and chains 1 to 7 the ``clk`` flip-flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Base revision
     - ECO revision
   * - 0
     - ``axi_clk``
     - 56
     - 60
   * - 1 to 3, 6
     - ``clk``
     - 1,234 each
     - 1,234 each
   * - 4, 5
     - ``clk``
     - 1,234 each
     - 1,235 each
   * - 7
     - ``clk``
     - 1,235
     - 1,235

In functional mode the scan ports are timed with a 5.0 ns outside share,
``scan_in[0]`` and ``scan_out[0]`` against ``axi_clk`` and the others
against ``clk``.

``scan_en`` is the test enable of every clock gate, so every gate is open
in shift and the chains shift as in release 1.0.1. In capture
(``scan_en`` low) each gate follows its functional enable, and a capture
pulse reaches a gated register only if the captured state enables its
gate. Test generation must therefore model each gate as the kit's
``sg13g2_slgcp_1``, with its enable (``GATE``) and test enable (``SCE``).
The gates' latches are not on the chains.

In the first chip's revisions the macros' BIST ports are tied off inside
the block, so the chip has no memory BIST access and the memories are
tested through the functional ports. From release 1.5 the compact
derivative tests them with a self-test of its own (*Derivative memory
self-test*).

Scan protocol
~~~~~~~~~~~~~

The tester sets ``test_mode`` to 1 with both clocks stopped, and holds it
until the test ends and the clocks are stopped again. It then runs shift
and capture cycles on both clock pins at 25 MHz, with the rising edges of
``clk`` and ``axi_clk`` within 0.2 ns of each other, as in functional
mode. Shift and capture are both timed modes of the sign-off, with these
windows at every pin. Each counts from the rising clock edge as the
block's registers see it, as every port budget of the block does.

.. list-table::
   :header-rows: 1

   * - Pins
     - Shift
     - Capture
   * - ``test_mode``
     - held at 1
     - held at 1
   * - ``scan_en``
     - held at 1
     - may change after an edge, stable from 16 ns after it
   * - ``rst_n``, ``axi_rst_n``
     - may change after an edge, stable from 16 ns after it
     - as in shift
   * - ``scan_in[7:0]`` and the functional inputs
     - may change after an edge, stable from 16 ns after it
     - as in shift
   * - every output
     - stable from 24 ns after an edge to the next edge
     - as in shift

So the tester lowers ``scan_en`` in the cycle after the last shift edge,
gives one or more capture edges, and raises it again for the next shift,
without stopping the clocks. The sign-off times ``scan_en`` from its pin
to the scan select of every flip-flop and the test enable of every clock
gate in capture, at every corner. The reset pins reach the registers' reset
logic directly in test mode, so the tester drives them like data, within
the same window.

The following are not timed and must not be used:

* A change of ``test_mode`` while either clock runs.
* Shift or capture faster than 25 MHz, at-speed capture at the functional
  rates included.
* Test clocks whose rising edges are more than 0.2 ns apart.
* A change of any input, ``scan_en`` included, in the last 24 ns before a
  rising clock edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on a core ring of
TopMetal1 and TopMetal2. The chip feeds the ring on TopMetal1 along its
west and east sides, at the points where the sign-off of both revisions
feeds it:

.. list-table::
   :header-rows: 1

   * - Side
     - ``VDD`` at x
     - ``VSS`` at x
     - Heights (y)
   * - West
     - 24.76 um
     - 34.76 um
     - 100 to 2,700 um every 200 um (14 points each)
   * - East
     - 4,340.84 um
     - 4,330.84 um
     - 100 to 1,900 um every 200 um (10 points each), below the keep-out

The block is timed from 1.08 V (slow corner) to 1.32 V (fast corner) at
the ring.

Release 1.1 gates the clock of most registers, which lowers the block's
power. The figures below are from the sign-off's power check at the
typical corner (1.2 V, 25 C), with the activity of the whole
``test=workload`` run, in which both links write a full frame at full
rate while the panel scans. Those of release 1.0.1 are from its release
run f7, and that of release 1.1 from the release run f9, both at 90 MHz.

.. list-table::
   :header-rows: 1

   * - Release
     - Base revision (mW)
     - ECO revision (mW)
   * - 1.0.1
     - 21.85
     - 21.89
   * - 1.1
     - 12.69
     - 12.72

With both links idle and the panel scanning (the same run from 0.6 to
2.16 ms at 90 MHz), release 1.1 draws 9.69 mW in the base revision and
9.72 mW in the ECO revision (run f9).

The sign-off's figures give the ten macros only 0.245 mW in the workload,
because its power step weights their access energy by the product of the
enables' separate duties. Counted from the workload's accesses, the macros
draw 3.955 mW in the 90 MHz workload, and the specification (*Power*)
restates every figure above with that count. Release 1.2 holds the energy
of the workload frame, not its power, within 5% of release 1.1.1's, so a
chip budget for the 100 MHz grade scales the counted power with the clock.
From release 1.3 the sign-off's own power holds the counted macro power,
so its power and IR drop figures need no restating (specification,
*Power*).

The block keeps its static IR drop within 3% of the supply on each rail,
measured from the ring. The chip's own drop from its pads to the ring adds
to this, so the chip's budget must leave the block its 3%. The base
revision's sign-off gave 0.13% on ``VDD`` and 0.14% on ``VSS`` with the
feed points above (sign-off run f3), at an assumed activity of 0.2. In
release 1.1 the sign-off takes the workload's power, and the drop is
0.082% in the base revision and 0.083% in the ECO revision (run f9).

ECO revision
------------

The change was made by a scripted stage on the base revision's routed
layout. Its log gives what it altered:

* Six flip-flops: ``cfg_guard[1:0]`` and ``w_guard[1:0]`` in the register
  file, placed beside ``cfg_prio`` and ``w_prio`` on their ``axi_clk``
  leaves, and the core's copy ``guard[1:0]`` in the scan-out, placed beside
  ``prio`` on existing ``clk`` leaves. Each joins an existing scan chain
  (four in chain 0, one each in chains 4 and 5).
* The ten banks' guard compares, which now take ``guard`` + 1 and
  ``guard`` + 2 where the base has the constants 1 and 2.
* ``CTRL`` bits 5:4 (``GUARD``) and ``STATUS`` bits 19:18
  (``GUARD_ACTIVE``), which read as 0 in the base revision.
* Port buffers on ``axi_wdata[5:4]``, which the base revision leaves
  unread.
* From release 1.2 a 2-bit copy of ``GUARD`` beside each bank's arbiter
  (``g_bank[i].guard_copy``, 20 flops), which loads from the register
  file's ``CTRL.GUARD`` while the scan is in blanking, and which each
  bank's compares read.
* In release 1.1, 319 cells added and 137 removed, one buffer moved and
  none resized, and 943 nets routed again by the sign-off's count (run f9).
  In release 1.3, on the base with spare cells, the stage adds 341 cells,
  removes 114, moves one and resizes none, and routes 660 nets again (its
  own log; the sign-off's figures are in the release record). Every new
  flop sits on a leaf of the register tree beside its neighbour, never on
  a leaf that also feeds clock gates.

The macros, pins, clock tree and power grid are those of the base
revision. The chip sees the same ports and timing budgets, and software
that leaves ``CTRL`` bits 5:4 at 0 sees the base revision's behaviour.
The ECO stage uses no spare cell and moves none.

Spare cells
-----------

From release 1.3 every revision holds 16 islands of spare cells, fixed in
place beside the logic that a late change is most likely to touch: each
bank's arbiter and guard compare (10 islands), the scan-out, the register
file, each link receiver and each window generator. Each island stands at
the centroid of its unit's cells and holds 18 cells of the kit's smallest
drive: five ``sg13g2_inv_1``, four ``sg13g2_nand2_1``, three
``sg13g2_nor2_1``, two ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1``, two
``sg13g2_buf_1`` and one ``sg13g2_xor2_1``. Four ``sg13g2_tielo`` cells of
its own hold its 32 inputs low, eight to a tie, and every output is open.
The 352 spare cells (2,757.9 um2) are named ``spare_<island>_<kind>_<n>``,
appear in the netlists and the layout, and are counted apart from the
design's cells. Their open outputs have no net in the SPEF, like inputs
that no cell reads. The specification (*Spare cells*) gives the
placement and the limits that the floorplan check holds them to.

A later change that costs metal masks only takes the spares that it needs
off their tie and wires them into the logic, as the metal revision of
releases 1.3 and 1.4 did. It can use an island's inverters, buffers, 2-input NAND, NOR and XOR
gates, AND-OR-invert gates and 2:1 multiplexer, up to 18 cells from one
island. An island lies within 60 um of its unit's centroid, but a unit
spans up to a few hundred micrometres, so the new wires can be long: the
metal revision's wires ran about 390 um from the register file's island to
``cfg_guard[0]`` and reached Metal5. Only the changed nets may be routed,
with every other net's wiring held, and their antennas repaired by metal
jumpers, so that only metal and via masks change. No spare flip-flop is
provided. A flip-flop needs a leaf of the frozen clock tree and a place in
a frozen scan chain, which a metal change cannot give it. A change that
needs new state goes through a placement ECO like the tear-guard change,
with new front-end masks.

Tape-out base
-------------

The base revision is laid out again from the current RTL, and the ECO
stage runs again on that layout. These two databases replace release
1.3's as the ones that the chip tapes out. The metal revision of releases
1.3 and 1.4, made in metal alone on release 1.3's ECO revision, is
withdrawn (specification, *Metal revision*), so no chip needs to keep
release 1.3's front end.

Compact derivative
------------------

The compact derivative (level ``dsib_compact``) is the block for a second
chip, whose floorplan places the PLL beside the block rather than in a
corner of it. It has the ECO revision's ports, registers, reset values
and behaviour, synthesized afresh and laid out on a smaller rectangle
without a keep-out. From release 1.5 it adds a memory self-test with
registers of its own (*Derivative memory self-test*). Clocks, resets, the
link FIFOs, the panel side, AXI4-Lite, test mode and the scan protocol are
as described above for the first chip, with the same constraints and port
budgets. The chain lengths in the table of *Test mode and scan* are the
first chip's and do not hold for the derivative. Nothing of the first
chip's revisions or of their abstract changes.

The derivative holds spare cells like the first chip's revisions (*Spare
cells*), but in 40 islands of the same mix, 880 cells in all. Beside the 16
islands of each unit, which stand at the centroid of the unit's
flip-flops, 24 more bring every flip-flop within 300 um of an island
(specification, *Derivative spare cells*). Its layout can also hold
``sg13g2_antennanp`` diodes, which its repair stage adds where a routed
net breaks the antenna rule.

Derivative abstract
~~~~~~~~~~~~~~~~~~~

The block is a plain rectangle of 4,290.84 x 2,037.42 um (8.742 mm2,
against the first chip's 12.71 mm2). Its LEF obstructs the whole rectangle:

.. list-table::
   :header-rows: 1

   * - LEF item
     - Shape
   * - ``SIZE``
     - 4,290.84 x 2,037.42 um
   * - Metal1 to Metal5, TopMetal1, TopMetal2 (``OBS``)
     - (0, 0) to (4,290.84, 2,037.42), the same on each layer
   * - ``OVERLAP`` (``OBS``)
     - the same rectangle

The chip routes nothing across the block, and no other block or cell may
overlap it. ``make compact-abstract`` checks the obstructions and the
``OVERLAP`` shape against the whole die of the derivative's settings, and
the LEF's size and pins against the derivative's pin table.

The PLL stands beside the block, outside its rectangle and never over it,
since the derivative has no keep-out to take it. The chip keeps the kit's
spacing between the PLL and the block's edge, as between any two abutting
blocks. ``clk`` and ``axi_clk`` enter at the middle of the north edge
(*Derivative pins*), so the PLL's output and the chip's clock divider
reach the block there.

Derivative pins
~~~~~~~~~~~~~~~

The 238 signal pins are rectangles of 0.2 x 0.72 um at the die edge, and
no signal pin is above Metal5. The pin table ``flow/compact_pins.txt``
holds every signal pin's layer and rectangle and is the reference for the
chip's floorplan. ``make compact-pins`` writes it from the derivative's
settings and the first chip's abstract table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place
   * - West
     - link A (``lnka_*``)
     - 40
     - Metal3, Metal5
     - the first chip's places, y 1,069.64 to 1,121.08 um
   * - East
     - link B (``lnkb_*``)
     - 40
     - Metal3, Metal5
     - the first chip's heights, y 1,068.80 to 1,118.56 um
   * - South
     - pixel stream (``pix_*``), ``te``, test ports (``scan_*``,
       ``test_mode``)
     - 48
     - Metal2, Metal4
     - the first chip's order, layers and spacing, moved 49.92 um west,
       x 2,505.02 to 2,614.66 um
   * - North
     - AXI4-Lite (``axi_*``, 106 pins), ``clk``, ``axi_clk``, ``rst_n``,
       ``axi_rst_n``
     - 110
     - Metal2 and Metal4 in turn
     - 0.96 um apart, x 2,505.50 to 2,610.34 um

The north pins stand over the north row's middle gap and the south pins
over the south row's, both between x 2,485.12 and 2,635.20 um. From west to
east the north edge holds:

#. the write channel: ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``,
   ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``,
   ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
#. ``rst_n``, ``clk`` (at x 2,560.32 um), ``axi_clk`` and ``axi_rst_n``
#. the read channel: ``axi_arvalid``, ``axi_arready``, ``axi_araddr``,
   ``axi_rvalid``, ``axi_rready``, ``axi_rresp``, ``axi_rdata``

Each bus starts with bit 0 in the west. The first pin, ``axi_awaddr[0]``,
is on Metal2 at x 2,505.60 um, and the layers alternate from there, so the
pins on one layer are 1.92 um apart.

Derivative supply
~~~~~~~~~~~~~~~~~

The core ring of TopMetal1 and TopMetal2 closes around the whole core. The
LEF gives ``VDD`` and ``VSS`` as the ring's west and east TopMetal1 sides:

.. list-table::
   :header-rows: 1

   * - Pin
     - West side, x
     - East side, x
     - y
   * - ``VDD``
     - 22.26 to 27.26 um
     - 4,263.46 to 4,268.46 um
     - 22.08 to 2,015.34 um
   * - ``VSS``
     - 32.26 to 37.26 um
     - 4,253.46 to 4,258.46 um
     - 32.08 to 2,005.34 um

The chip feeds the ring on TopMetal1 along its west and east sides, where
the sign-off feeds it: ``VDD`` at x 24.76 and 4,265.96 um, ``VSS`` at x
34.76 and 4,255.96 um, each from y 100 to 1,900 um every 200 um (10 points
on each side). The block keeps its static IR drop within 3 % on each rail,
measured from the ring, as the first chip does.

Derivative clocks and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks are those of *Clocks*. ``axi_clk`` is ``clk`` divided by two,
with every rising edge within 0.2 ns of a rising edge of ``clk`` at the
block's pins. In the derivative's layout the mean clock arrival at the
registers lies 2.40 ns (``clk``, the sign-off's figure in run f15) after the
pins at the slow corner, and ``axi_clk``'s about 0.04 ns earlier by the
clock stage's estimate. The port budgets count from that arrival, as
*Hand-off views* explains for the first chip, whose figures there do not
apply to the derivative.

``make views-compact`` builds the derivative's views into
``build/views/compact/``, with the files of *Hand-off views* and the LEF
above, and reads them back. Its timing models and SPEF come from its own
layout. Its frame energy was bounded at 37,529.1 nJ in release 1.4, 5 %
over the metal revision's 35,742 nJ in release 1.3, and from release 1.5 it
is bounded at 36,747 nJ, 5 % over release 1.4's 34,997 nJ. In run f15 the
derivative drew 17.955 mW in the workload (34,997 nJ a frame) with a static
IR drop of 0.115 %, and its setup and hold slack at 10 ns were +0.371 and
+0.056 ns.

Derivative memory self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the derivative tests its ten frame memories itself with
March C- (specification, *Memory self-test*). The second chip runs the test
at power-up for its safety concept, and production test can start it the
same way as a structural test of the memories. The first chip's revisions
have no self-test.

At power-up, after both resets by the rules of *Resets*, the safety
microcontroller runs two tests, the latent-fault test of the checker first
and then the memory test:

#. Write ``MBIST_CTRL`` (0x040) with 0x03FF0001, which sets every ``FLIP``
   bit and ``START``.
#. Read ``MBIST_STATUS`` (0x044) until ``DONE`` (bit 1) is 1.
#. Read ``MBIST_FAILS0`` to ``MBIST_FAILS9`` (0x080 to 0x0A4).
#. Write ``MBIST_CTRL`` with 0x00000001, ``START`` with no ``FLIP`` bit.
#. Read ``MBIST_STATUS`` until ``DONE`` is 1, then the ten counts again.

.. list-table::
   :header-rows: 1

   * - Test
     - ``MBIST_STATUS`` at the end
     - Every ``MBIST_FAILSn``
   * - Latent-fault test, every ``FLIP`` bit set
     - 0x03FF0002
     - 0x00005000 (20,480)
   * - Memory test, no ``FLIP`` bit set
     - 0x00000002
     - 0

Any other result is a failure. In the latent-fault test each comparator bit
of a bank that never flags takes 320 from that bank's count. In the memory
test a bank whose count is above 0, and whose ``FAIL`` bit (bits 25:16) is
set, has failing reads. The result holds until the next start or a core
reset. A start while ``BUSY`` (bit 0) is 1 is ignored.

A test takes 40,960 cycles for its operations, plus the drain of the
words in flight and a fixed 28 cycles, about 410 us at 100 MHz
(455 us at 90 MHz). The two tests take about 820 us with the register
accesses between them. During a test the ten macros make one access a
cycle. The self-test's power run on the final layout (``make
compact-mbist-ir``, typical corner, over 40,590 cycles inside a test) gives
169.0 mW for the block, 147.0 mW of it in the macros, against about 19 mW
in the workload frame, so a test takes about 69 uJ; the plan's estimate was
157 mW. The chip's power-up budget must allow that power for the test's
length. The static IR drop at that power is 0.73 % (8.7 mV) on the worse
rail, within the 3 % of each rail.

While a test runs:

* ``lnka_ready`` and ``lnkb_ready`` are low, and a burst waits at its
  current word. A DSI host cannot be stalled beyond the receiver's FIFO,
  so the hosts must send nothing during a test unless that FIFO holds all
  that arrives in it. A host that does send has its burst taken after the
  test.
* The pixel stream stops after the pixel on offer is taken. The row in
  progress is cut short without ``pix_eol``, line requests are not
  answered, and ``te`` is low, also when the test starts in blanking.
* AXI works as at any time, and ``CTRL`` changes take effect at the next
  row 0 request as usual.

When the test ends, the links take words again and ``te`` rises at the
edge that sets ``DONE``. The block then answers no line request until
``te`` has been high for 830 cycles. The first request that it takes is one
sampled at the 831st ``clk`` edge after the edge that sets ``DONE``, or
later, and it starts row 0 with ``pix_sof``. A host that starts its frame
when ``te`` rises keeps ahead of the scan in the first frame at any
``GUARD``. A host that starts only after it has read ``DONE`` starts late
by its polling time, and it keeps ahead only if it starts within the time
that the wait leaves beyond the minimum ``te`` high time of the
specification's *Throughput*. For hosts whose first packet is a memory
write:

.. list-table::
   :header-rows: 1

   * - ``GUARD``
     - Start after ``te`` rises, at most
   * - 0 (the derivative's reset value)
     - 488 cycles
   * - 1
     - 328 cycles
   * - 2
     - 168 cycles
   * - 3
     - 8 cycles

A host that starts later can leave words late, and the first frame then
shows black where they are late (specification, *Throughput*), so such a
host should start at ``te``'s next rise instead.

A complete test leaves every word at 0, so the frame is black after it
and the hosts must write the whole frame again, link A's telltales
included. Words that the hosts wrote before the test are cleared by it,
and the rest of a burst held through the test lands after it.

A core reset during a test stops it. The frame contents are then
undefined, ``BUSY``, ``DONE``, ``FAIL`` and the counts read 0, and the
test must be run again. A register reset alone does not stop a test, and
returns ``MBIST_CTRL`` to 0, which takes effect at the next start.

Hand-off views
--------------

``make views`` builds the views of each revision from its finished layout
into ``build/views/<revision>/``, and ``make views-base``,
``make views-eco`` or ``make views-compact`` builds
one. It then reads each
view back with the tool that takes it at the chip level. The run record *Hand-off views of the
base revision* gives the files, their sizes and the read-back.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``dsib.gds``
     - the finished layout
   * - ``dsib.lef``
     - abstract with the 238 signal pins, ``VDD`` and ``VSS`` as the
       west and east sides of the TopMetal1 ring, and the L-shaped
       obstructions and ``OVERLAP`` shape of *Placing the PLL*
   * - ``dsib.v``, ``dsib_pg.v``
     - final netlist, without and with supply connections
   * - ``dsib_slow.lib``, ``dsib_typ.lib``, ``dsib_fast.lib``
     - timing models of the functional mode, one corner each
   * - ``dsib_shift_slow.lib``, ``dsib_shift_fast.lib``
     - timing models of the shift mode, at the slow and fast corners
   * - ``dsib_capture_slow.lib``, ``dsib_capture_fast.lib``
     - timing models of the capture mode, at the slow and fast corners
   * - ``dsib_slow.spef``, ``dsib_typ.spef``, ``dsib_fast.spef``
     - parasitics of every signal net
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - constraints of each mode as written after the layout

The shift models let the chip time scan shift through the block at 25 MHz
on both clocks, with ``scan_en`` and ``test_mode`` held at 1. The chip
checks setup against ``dsib_shift_slow.lib`` and hold against
``dsib_shift_fast.lib``, and uses the functional models for every other
check. In the shift models ``axi_rst_n`` reaches five AXI handshake outputs
without a register, because test mode takes the reset pins around the
synchronizers. The capture models are made the same way from the capture
mode's constraints, with ``test_mode`` held at 1 and ``scan_en`` timed as
an input, so they also have setup and hold arcs from ``scan_en``.

The models count from the clock pins, and the clock tree's latency lies
inside their arcs. The port budgets of the constraints count from the mean
clock arrival at the block's registers instead. In run f9 that arrival lay
after the pins by the times below (base revision).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``axi_clk`` (ns)
   * - slow
     - 2.845
     - 2.663
   * - typical
     - 1.834
     - 1.664
   * - fast
     - 1.268
     - 1.112

A chip that times the block by its models must refer the block's port
budgets to that arrival. Counted from the pin instead, a minimum input
delay of 0 reads as a hold violation of up to 1.10 ns against the fast
shift model. The written SDC files name a register clock pin of the
netlist as each port delay's ``-reference_pin``, so they serve with the
netlist only.

Each model is written in a session with its own corner alone and from the
mode's SDC without ``set_driving_cell`` and ``set_load``, so the chip's
drivers and wires take their place. The read-back checks that every
output's clock-to-output is smaller in the fast model than in the slow
one, in every mode.

The typical SPEF is extracted with the platform's rules as the sign-off
extracts it. The slow and fast SPEF are the same extraction with every
capacitance scaled by 1.12 and 0.88 through the SPEF's capacitance unit,
and the typical resistance. This is the sign-off's own method, and the
views' typical SPEF of the ECO revision equals the sign-off's below the
header. Inputs that no cell reads have no net in the SPEF.

The read-back times each mode's netlist, SPEF and SDC in OpenROAD, the
sign-off's timer. On the layouts of run f9 its worst slacks came within
5 ps of the sign-off's in the functional and shift modes, at every corner
of both revisions. The layout tool's timer reads shift setup 0.2 to 0.3 ns
lower on the paths between ports, because it derates the capture clock at
an output delay's reference pin early. The run record gives the figures.

What sign-off did not check
---------------------------

* The memories are black boxes to DRC and LVS. Their insides rest on the
  kit's own verification.
* DRC ran without the density rules. The block is filled, but the density
  must be checked at the chip level with the block in place.
* The slow and fast SPEF files of the views, like the sign-off's own
  parasitics, are the typical extraction with every capacitance scaled by
  1.12 and 0.88, and the typical resistance. No corner has an extraction
  of its own.
* The shift and capture modes have timing models at the slow and fast
  corners only.
* The 90 MHz grade has no sign-off run of its own. It rests on the 10 ns
  run, because every setup check gains with the longer periods and no hold
  check depends on them.
* The abstract blocks every layer outside the keep-out, and whether the
  chip's grid can join the ring at the feed points has not been tried.
  The same holds for the derivative's ring and the second chip's grid.
