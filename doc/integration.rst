Integration notes
=================

Fukuoka-DSIB is the digital core of the bridge chip. It takes two DSI links
from the chip's D-PHY receivers, drives a pixel stream to the chip's D-PHY
transmitter, and is configured over AXI4-Lite. The PLL and the clock
divider sit outside it. These notes give what the chip must provide at the
block's boundary and what it can expect back. Port lists, registers and
behaviour are in the `interface note <interface.rst>`_, and the floorplan
and budgets in the `specification <spec.rst>`_.

Outline
-------

The block is a 3:2 rectangle of 4,365.72 x 2,910.60 um, with a keep-out for
the chip's PLL in its northeast corner. The size follows from the
synthesized cell area and moves by a few tens of microns if that area
changes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - link A (``lnka_*``), at the height of the block's middle channel
   * - East
     - link B (``lnkb_*``), at the same height, below the keep-out
   * - South
     - pixel stream (``pix_*``), ``te``, test ports (``scan_*``,
       ``test_mode``), near the middle of the edge
   * - North
     - AXI4-Lite (``axi_*``) west of the keep-out, then ``clk``,
       ``axi_clk``, ``rst_n`` and ``axi_rst_n`` beside it

The keep-out covers a tenth of the block's area, 1,387.68 x 915.60 um
(1.27 mm2), and reaches the block's north and east edges. The block places
no cell, wire or strap inside it on any layer, and its power ring is cut
there, so the PLL meets the chip directly across the block's edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 90 MHz (11.111 ns)
     - 25 MHz (40 ns)
   * - ``axi_clk``
     - 45 MHz, ``clk`` divided by two
     - 25 MHz (40 ns)

Both clocks are inputs. The chip's clock generator divides ``clk`` by two
to make ``axi_clk``, and every rising edge of ``axi_clk`` must lie within
0.2 ns of a rising edge of ``clk`` at the block's pins, in either
direction. The block has no synchronizer between the two domains and times
every path between them as synchronous, so this skew limit is binding. Its
constraints add the 0.2 ns to the clock uncertainty of every path between
the two clocks (0.53 ns for setup, 0.25 ns for hold). The block uses
rising edges only.

Both clocks must run while a reset is asserted, because the resets take
effect on clock edges.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (registers) are active low and
asynchronous at the pins. Each is synchronized inside the block, so the
chip may assert and release them at any time and in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - links, windows, queues, bank control, scan-out, event counters
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - register file, AXI transfer in progress

A shorter pulse may be missed. The frame buffer is never cleared, and each
reset leaves the other domain running. In shift mode (``test_mode`` = 1)
the synchronizers are bypassed and the pins drive the resets directly.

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
* ``lnk*_valid`` may drop between words.
* The block discards words until the next ``first`` after its core reset
  and after a burst whose header could not be corrected.
* A word with ``first`` in an open burst ends that burst at the word
  before it and starts a new one. A packet cut there is counted as a
  checksum error.

``lnk*_ready`` is high in every cycle but these:

* during the core reset and in the first cycle after it is released
* while the link's write queue for the addressed bank is full, which lasts
  a few cycles when both hosts write the same bank or a word needs a
  merge, and up to two line periods when a host reaches the two rows under
  the scan
* for a cycle at most once per window row, where one pixel pair completes
  two frame buffer words, which happens only in windows that do not start
  and end on word boundaries.

Hosts that start their frame on ``te`` and write faster than the scan
never reach the guarded rows. Otherwise the FIFO must hold what arrives
during a stall. The link ports take 4.4 ns of the cycle outside the block,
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
     - Shift mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_in[7:0]``
     - held low
     - chain inputs
   * - ``scan_out[7:0]``
     - ignored
     - chain outputs

There are eight muxed-D chains, each of one clock. Chain 0 holds the 56
``axi_clk`` flip-flops and chains 1 to 7 hold the ``clk`` flip-flops, about
1,230 each. In shift mode every port has 16 ns of the 40 ns cycle outside
the block. In functional mode the scan ports are timed with a 5.0 ns
outside share, ``scan_in[0]`` and ``scan_out[0]`` against ``axi_clk`` and
the others against ``clk``.

The macros' BIST ports are tied off inside the block, so the chip has no
memory BIST access. The memories are tested through the functional ports.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on a core ring of
TopMetal1 and TopMetal2. The chip feeds the ring from its west and east
edges. The block is timed from 1.08 V (slow corner) to 1.32 V (fast
corner) at the ring.

The block keeps its static IR drop within 3% of the supply on each rail,
measured from the ring. The chip's own drop from its pads to the ring adds
to this, so the chip's budget must leave the block its 3%.
