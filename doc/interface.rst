Interface
=========

Fukuoka-DSIB is seen from outside through two link ports, a pixel stream
towards the panel's transmitter, an AXI4-Lite register slave, two clocks
with their resets, and the test ports. This note gives what a user sees at
those ports, cycle by cycle where it matters, and the outcome wherever two
requests can meet on one address or resource.

The note covers two revisions. The base revision (1.0 base) guards the
scan row and the row after it. The ECO revision makes the guard's width
programmable through ``CTRL.GUARD`` and shows the width in use in
``STATUS.GUARD_ACTIVE``. Wherever this note names no revision it holds for
both.

The compact derivative has the ECO revision's interface. From release
1.5 it also has a memory self-test, whose registers and whose behaviour at
every port during and after a test the specification gives (section
*Memory self-test*).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 100 MHz (10 ns). Links, window generators, banks,
       scan-out and event counters.
   * - ``axi_clk``
     - in
     - Register clock, 50 MHz (20 ns). ``clk`` divided by two outside the
       block, rising edges aligned at the pins within 0.2 ns.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``axi_rst_n``
     - in
     - Register reset, active low, asynchronous at the pin.

The block also runs at the 90 MHz grade of earlier releases (``clk``
11.111 ns, ``axi_clk`` 22.222 ns). Every behaviour below is given in
cycles and holds at either grade.

Each reset passes through its own two-stage synchronizer, so both its
assertion and its release take effect synchronously to its clock, two or
three edges after the pin changes. All flip-flops behind it use a
synchronous reset. The minimum low time is 6 ``clk`` cycles for ``rst_n``
and 4 ``axi_clk`` cycles for ``axi_rst_n``. When both resets are applied,
``axi_rst_n`` must fall no later than ``rst_n``, so that ``rst_n`` rises at
least 6 ``clk`` cycles after ``axi_rst_n`` falls. A shorter pulse may be
missed entirely.

* ``rst_n`` alone clears the link receivers, window generators (windows
  return to the full panel), write queues, bank control, scan-out and the
  event counters. It leaves the register file and the frame buffer
  contents unchanged. Words that were still in a write queue are lost.
* ``axi_rst_n`` alone returns the register file to its defaults and aborts
  any AXI transfer in progress. The core keeps running. A changed ``CTRL``
  value reaches the core at the next frame boundary, as for a write.
* The core's copies of ``PRIO`` and, in the ECO revision, of ``GUARD`` load
  ``CTRL`` at every ``clk`` edge at which the core reset acts, each time
  with the value that ``CTRL`` held before that edge. They leave the core
  reset with the value from before its last edge and keep it until the
  line request for row 0.
* Both resets applied by these rules leave the core with the defaults:
  ``PRIO`` 1, and in the ECO revision ``GUARD`` 0. In the blanking that
  follows, ``CTRL`` reads 0x00000001, and ``STATUS`` 0x00010003 until link A
  writes a pixel and 0x00030003 after it.
* If ``rst_n`` rises less than 6 ``clk`` cycles after ``axi_rst_n`` falls,
  the copies keep the ``CTRL`` value from before the resets whenever the
  register reset acts at or after the core reset's last edge (see the
  specification, *Clocks and resets*). Both pins at 4 cycles and falling
  together in the first ``clk`` cycle of an ``axi_clk`` period keep the
  old value. In the second ``clk`` cycle they give the defaults. A
  synchronizer that resolves late can change either outcome. Where the old
  value is kept, ``CTRL`` reads its default while ``STATUS`` shows the old
  copies until the line request for row 0 (0x00000003 after ``CTRL``
  0x00000000 in the base revision, 0x000C0003 after ``CTRL`` 0x00000030 in
  the ECO revision). If the old ``PRIO`` was 0, link A's protected window
  stays inactive, so ``STATUS.PROT_ACTIVE`` stays 0 and link B's pixels
  inside link A's window are written. At the line request for row 0 the
  copies take the defaults, but the protected window becomes active only
  with link A's next pixel, and link B's pixels are written there until
  then.
* While a domain is in reset its inputs accept no transfer:
  ``lnka_ready`` and ``lnkb_ready`` are low during the core reset and
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low during the
  register reset. ``pix_valid`` is low during the core reset. Each of them
  is already low in the cycle before the first edge at which its reset
  acts, so no word, pixel or AXI transfer is handed over at that edge, and
  a link word on offer then waits through the reset. In test mode they fall
  with the pin.
* An AXI transfer that waits through its reset is taken at the first edge
  after the reset is released, and a line request is taken from that edge
  on. ``lnka_ready`` and ``lnkb_ready`` rise at that edge, so each link
  takes its first word at the second edge after the release.
* A response pending when the register reset takes effect is lost:
  ``axi_bvalid`` and ``axi_rvalid`` fall with the reset.
* The frame buffer is never reset. Reads of words that were never written
  return undefined pixels.

In ``shift`` mode (``test_mode`` = 1) each synchronizer is bypassed and the
raw pin drives the reset.

Links
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lnka_data[31:0]``
     - in
     - Four PPI bytes, lane 0 in bits 7:0
   * - ``lnka_keep[3:0]``
     - in
     - Valid bytes of the last word of a burst, from lane 0 up
       (``0001``, ``0011``, ``0111`` or ``1111``). Read only with
       ``lnka_last``; other words are always full.
   * - ``lnka_first``
     - in
     - First word of a burst
   * - ``lnka_last``
     - in
     - Last word of a burst
   * - ``lnka_valid``
     - in
     - Word valid
   * - ``lnka_ready``
     - out
     - Word accepted when ``lnka_valid`` and ``lnka_ready`` are both high
       at a ``clk`` edge

Link B has the same ports with the prefix ``lnkb_``. A burst is the byte
stream between a word with ``first`` and the next word with ``last``, both
inclusive; a one-word burst carries both flags. Packets are
byte-contiguous within a burst, and every burst starts with a packet
header. A word with ``first`` that arrives while a burst is open starts a
new burst, and the open burst ends at the word before it, as if that word
had carried ``last``. A word is passed on when the next word of its burst is
taken, or at once if it carries ``last``, since a header that starts in it
is completed from the next word. A pause inside a burst therefore delays the
pixels of the word before it.

The receiver accepts a word in every cycle except from the cycle before the
core reset first acts to the first cycle after its release, and while the
words behind it cannot move on. They stop when the link's write queue for
the addressed bank is full, and for one cycle at most once per window row,
where one pixel pair completes two frame buffer words. The ready output is
a register gated by the core reset, so a stall can hold it low one cycle
longer than its cause.

After the core reset is released, and after a burst that was dropped, each
receiver discards words until one that carries ``first``. A reset in the
middle of a burst therefore never parses the rest of that burst.

Packets
~~~~~~~

A packet header is four bytes: data identifier (``DI``; virtual channel in
bits 7:6, data type in bits 5:0), word count low byte, word count high
byte, ECC. The ECC is the DSI six-bit Hamming code over the first 24 bits
(bits 7:6 of the ECC byte are ignored).

* A single-bit error in the 24 header bits or in the six ECC bits is
  corrected and counted in ``ECC_CORRECTED``.
* Any other non-zero syndrome drops the packet and the rest of its burst,
  and is counted in ``HEADER_DROPPED``.

Data types 0x09, 0x19, 0x29, 0x39, 0x0C, 0x1C, 0x2C, 0x0D, 0x1D, 0x3D,
0x0E, 0x1E, 0x2E and 0x3E are long packets: header, word count (WC) bytes
of payload and a two-byte checksum, low byte first, which is the DSI
CRC-16 (polynomial x^16 + x^12 + x^5 + 1, bit-reflected, initial value
0xFFFF) over the payload. Every other data type is a short packet of four
bytes. The virtual channel is not checked.

Only DCS long writes (data type 0x39) are acted on. The first payload byte
is the DCS command:

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Parameters
   * - 0x2A
     - set column address
     - SC[15:8], SC[7:0], EC[15:8], EC[7:0]
   * - 0x2B
     - set page address
     - SP[15:8], SP[7:0], EP[15:8], EP[7:0]
   * - 0x2C
     - memory write start
     - pixels, starting at (SC, SP)
   * - 0x3C
     - memory write continue
     - pixels, continuing after the last pixel written

Every other packet and command is skipped by its length. A pixel is two
bytes, most significant byte first: R[4:0] G[5:3], then G[2:0] B[4:0]. An
odd trailing byte of a memory write is ignored.

* A checksum error is counted in ``CRC_ERROR``. The pixels of that packet
  have already been written and stay. A column or page command with a
  checksum error is ignored and the window keeps its last valid value.
* A burst that ends inside a packet, its header included, ends that
  packet. Pixels already taken stay, and the packet is counted in
  ``CRC_ERROR``. A column or page command cut short is ignored.
* A column or page command with fewer than four parameter bytes, with a
  start above its end, or with an end beyond column 319 or row 239, is
  ignored and counted in ``WINDOW_ERROR``. Extra parameter bytes are
  ignored. A command that has a checksum error or is cut short is counted
  in ``CRC_ERROR`` only, whatever its parameters.
* Each failing or cut packet is counted on its own, so a packet with a
  checksum error followed in the same word by a packet that the burst end
  cuts short adds 2 to ``CRC_ERROR``.
* A memory write continue with no earlier memory write since the core
  reset starts at (SC, SP).
* A memory write continue after a column or page command follows the last
  pixel written, stepped with the new window: the next column while the
  last one is below EC, else column SC of the next page while the last
  page is below EP, else (SC, SP). Pixels may land outside the new window
  until the walk steps into it, but never outside the panel.
* A memory write with no whole pixel has no effect.

Window and frame buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Each link has its own window, the full panel (0 to 319, 0 to 239) after
reset. Pixels fill the window column first from (SC, SP); after EC the
next pixel goes to column SC of the next page, and after (EC, EP) the walk
wraps to (SC, SP). A new window takes effect for the pixels that follow
the command in the same link's stream.

The frame buffer holds pixel (c, r) in bank r mod 10, word
(r div 10) x 80 + c div 4, lane c mod 4 (bits 16 x lane + 15 down to
16 x lane). Words 1,920 to 2,047 of each macro are never addressed.

Link A priority
~~~~~~~~~~~~~~~

While ``CTRL.PRIO`` is 1 (the default), link A's protected window is
active, and link B's pixels that fall inside it are dropped instead of
written. The protected window is the window of link A's latest memory
write. It is taken, all four bounds at once, from link A's window when
link A's window generator takes the first pixel of each memory write.
Until then the previous protected window stays in force, so resending the
same or a new window never leaves link A's area open. The protected window
becomes active once link A has written a pixel since the core reset or
since the core took ``PRIO`` = 1. It becomes inactive one ``clk`` cycle
after the core takes ``PRIO`` = 0.

The drop is decided when link B's word is granted its memory access, and
for a merged word again at its write-back, never when the word is made. A
link B word that waited in a queue while link A's window became
active over it is therefore still dropped.

Pixel stream and tearing effect
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_data[23:0]``
     - out
     - RGB888 pixel, red in bits 23:16, green 15:8, blue 7:0
   * - ``pix_valid``
     - out
     - Pixel valid
   * - ``pix_ready``
     - in
     - Pixel taken when ``pix_valid`` and ``pix_ready`` are high at a
       ``clk`` edge
   * - ``pix_sof``
     - out
     - With the first pixel of row 0
   * - ``pix_eol``
     - out
     - With the last pixel (column 319) of each row
   * - ``pix_line_req``
     - in
     - One-cycle request for the next row
   * - ``te``
     - out
     - Tearing effect, high during vertical blanking

Each line request starts the next row, in order 0 to 239 and then 0 again.
The row's 320 pixels leave left to right. RGB565 is expanded by repeating
the top bits: R8 = {R5, R5[4:2]}, G8 = {G6, G6[5:4]}, B8 = {B5, B5[4:2]}.
A line request while the previous row is still leaving is ignored, and
so is one in the cycle in which the row's last pixel is taken.

The line latency is the number of ``clk`` cycles from the edge at which
``pix_line_req`` is sampled high to the edge at which ``pix_valid`` is first
sampled high for that row. It is 6 cycles, and 7 when the row's first
read waits behind a merge write-back in its bank. It does not depend on
``pix_ready``.

``te`` rises in the cycle after the last pixel of row 239 is taken and
falls in the cycle after the line request for row 0. It is high exactly
while the block is in vertical blanking, and ``STATUS.BLANK`` shows the
same flag. After the core reset the scan-out is in vertical blanking with
``te`` high, and the next line request starts row 0.

Tear guard
~~~~~~~~~~

From the line request of row S until the line request of the next row,
rows S to S + GUARD + 1 are guarded: no write lands in them, and queued
writes to them wait. Merge reads are held for one row further, rows S to
S + GUARD + 2. GUARD is the core's copy of ``CTRL.GUARD`` in the ECO
revision and always 0 in the base revision:

.. list-table::
   :header-rows: 1

   * - GUARD
     - Rows held for writes
     - Rows held for merge reads
   * - 0 (base revision)
     - S, S + 1
     - S to S + 2
   * - 1
     - S to S + 2
     - S to S + 3
   * - 2
     - S to S + 3
     - S to S + 4
   * - 3
     - S to S + 4
     - S to S + 5

In vertical blanking no row is guarded. The guard never wraps from row 239
to row 0, so near the bottom of the frame fewer rows are guarded, and while
row 239 is scanned only row 239 is guarded. Blanking starts when row 239's
last pixel is taken, so row 239 stays guarded until then. The guard takes
effect in the same cycle as the row's first memory read, so a scanned row
never mixes pixels from before and after a write that was still queued
when its line request came.

In the ECO revision the core takes its copy of ``CTRL.GUARD`` at the line
request for row 0, as it does for ``PRIO``, so the guard's width is fixed
for a whole frame. A word of rows 0 to GUARD + 1 that is still queued at
that request waits until the scan has passed its row, so hosts that start
their frame when ``te`` rises keep ahead of the scan only if the blanking
lets them finish those rows first. The specification derives the minimum
``te`` high time for each GUARD value (section *Throughput*).

The core reset sets ``te`` at the first ``clk`` edge at which it acts, and
``te`` stays high through the reset and after it until the line request for
row 0. The first frame after both resets runs at the default GUARD 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_awaddr[11:0]``, ``axi_awvalid``
     - in
     - Write address and its valid
   * - ``axi_awready``
     - out
     - Write address accepted
   * - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``
     - in
     - Write data, byte strobes and valid
   * - ``axi_wready``
     - out
     - Write data accepted
   * - ``axi_bresp[1:0]``, ``axi_bvalid``
     - out
     - Write response (``OKAY`` 0 or ``SLVERR`` 2) and its valid
   * - ``axi_bready``
     - in
     - Write response taken
   * - ``axi_araddr[11:0]``, ``axi_arvalid``
     - in
     - Read address and its valid
   * - ``axi_arready``
     - out
     - Read address accepted
   * - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``
     - out
     - Read data, response and valid
   * - ``axi_rready``
     - in
     - Read data taken

The slave runs on ``axi_clk`` with a 12-bit byte address and 32-bit data,
and has no ``PROT`` signals. Address bits 1:0 are ignored. It accepts one
write and one read at a time. The address and data of a write may come in
either order, and each is accepted when it arrives, while no write
response is pending. The write takes effect at the edge that accepts the
later of the two, and its response is valid from the next cycle. Read data
is valid from the cycle after the address is taken and holds the register's
value at that edge. No new address or data is accepted until that
response is taken, and no read address until the read response is taken.
``axi_bvalid`` and ``axi_rvalid`` stay high until taken.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44534942
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``PRIO``: link A priority. ECO revision: bits 5:4 ``GUARD``,
       the tear guard's extra rows (0 to 3), reset 0. Base revision:
       bits 5:4 reserved. Every other bit is reserved. Reserved bits read
       as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00010003
     - bit 0 ``TE``, bit 1 ``BLANK`` (vertical blanking, equal to ``TE``
       except during a self-test, when ``TE`` reads 0 and, from the second
       ``axi_clk`` edge after the ``START`` write, ``BLANK`` 1),
       bits 15:8 ``SCAN_ROW`` (row of the latest line request, 0 after the
       core reset and 239 in the blanking after a frame), bit 16
       ``PRIO_ACTIVE`` (the core's copy of ``PRIO``), bit 17
       ``PROT_ACTIVE`` (link A's protected window active). ECO revision:
       bits 19:18 ``GUARD_ACTIVE`` (the core's copy of ``GUARD``). Base
       revision: bits 19:18 read as 0.
   * - 0x010
     - ``WIN_A_COL``
     - RO
     - 0x013F0000
     - bits 8:0 SC, bits 24:16 EC of link A's window
   * - 0x014
     - ``WIN_A_PAGE``
     - RO
     - 0x00EF0000
     - bits 7:0 SP, bits 23:16 EP of link A's window
   * - 0x018
     - ``WIN_B_COL``
     - RO
     - 0x013F0000
     - as ``WIN_A_COL``, for link B
   * - 0x01C
     - ``WIN_B_PAGE``
     - RO
     - 0x00EF0000
     - as ``WIN_A_PAGE``, for link B
   * - 0x020 to 0x02C
     - ``A_ECC_CORRECTED``, ``A_HEADER_DROPPED``, ``A_CRC_ERROR``,
       ``A_WINDOW_ERROR``
     - RO, write clears
     - 0
     - 16-bit event counts of link A, saturating at 0xFFFF
   * - 0x030 to 0x03C
     - ``B_ECC_CORRECTED``, ``B_HEADER_DROPPED``, ``B_CRC_ERROR``,
       ``B_WINDOW_ERROR``
     - RO, write clears
     - 0
     - the same for link B

Reads of any other address return 0 with ``SLVERR``; writes there are
ignored with ``SLVERR``. In the compact derivative from release 1.5 the
self-test's registers at 0x040, 0x044 and 0x080 to 0x0A4 are mapped too.
Writes to read-only registers are ignored with ``OKAY``. ``CTRL`` is
written only when ``axi_wstrb[0]`` is set, since its fields lie in byte 0.
A counter is cleared by any write to its address. The reset value of
``STATUS`` holds after the core reset with ``CTRL`` at its default, in
every revision. While the core is in reset its copy of ``PRIO``, and in
the ECO revision its copy of ``GUARD``, follow ``CTRL``.

The event counters count in the ``clk`` domain, so an event that lasts a
single ``clk`` cycle is counted whichever phase of ``axi_clk`` it falls in.
A read returns a count that was stable for at least one ``clk`` cycle. A
write to a counter clears it at the ``clk`` edge one ``clk`` cycle after
the ``axi_clk`` edge that accepts the write. An event that would be counted
at that edge is lost, and every later event is counted, so a read accepted
at the next ``axi_clk`` edge or later sees the cleared count.

``WIN_*``, the event counts and ``PROT_ACTIVE`` follow the link's stream. A
read returns the new value if it is accepted 7 ``clk`` cycles or more after
every earlier pixel of that link has been queued in its bank and the word
that causes the change has been passed on (see *Links*).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both links write the same pixel, ``PRIO`` = 0, or the pixel is
       outside link A's protected window
     - Order is free: each lane ends with one of the two values.
   * - Both links write the same pixel inside link A's active protected
       window
     - Link A's value stays; link B's is dropped.
   * - A partial word waits for its merge while other writes reach the
       same word
     - Held: one merge is in flight per bank, and every other write or
       merge read of that word waits for its write-back. Writes of one
       link land in the order sent.
   * - A scan read and a write meet on one row
     - The tear guard holds the write while the row is one of S to
       S + GUARD + 1 (S or S + 1 in the base revision). Writes to other
       rows land in queue order between scan reads.
   * - A merge read was granted and its row is guarded before the
       write-back
     - The write-back is cancelled and the word stays queued. It is merged
       again once the guard has moved on. The cancelled write-back ends the
       merge, so the bank's next merge read, of either link, can be granted
       from the next cycle.
   * - Both links' queue heads in one bank can go in the same cycle, and
       no write-back or scan read takes it
     - They take turns in a round robin that passes only at a grant. After
       link A's head is granted, link B's is preferred, and the reverse
       (link A first after the core reset). A head that cannot go (guarded,
       its word or its own link merging, or the merge unit busy for its
       merge read) leaves the cycle to the other head and keeps its
       preference, and a cycle taken by a write-back or a scan read
       changes nothing. A head that no guard holds therefore waits at most
       5 cycles, and one link's back-to-back merges of a word never hold
       the other link's write to that word for longer.
   * - Link A's window becomes active over link B's queued words
     - Link B's lanes inside it are dropped at their grant; a word with no
       lanes left is retired without an access.
   * - ECO revision: ``CTRL.GUARD`` widens the guard over words already
       queued
     - The wider guard applies from row 0's first read. A queued word in
       a row it covers waits at its queue head like any guarded word, and
       the words behind it in the same queue wait with it.
   * - ECO revision: ``CTRL.GUARD`` widens the guard over a merge already
       granted
     - The write-back is cancelled if its row is among rows 0 to
       GUARD + 1 when it comes due after the line request for row 0. The
       word stays queued and is merged again once the guard has moved on,
       as for any merge whose row becomes guarded.
   * - ``CTRL`` is written in mid-frame
     - The register, and a read of it, change at once. The core takes
       ``PRIO``, and ``GUARD`` in the ECO revision, at the next line
       request for row 0, so the guard's width and ``STATUS.GUARD_ACTIVE``
       never change within a frame that is scanned to its end. A core
       reset ends the frame and returns the scan-out to blanking, and the
       copies load ``CTRL`` during it.
   * - A ``CTRL`` write takes effect at the edge that takes the line
       request for row 0
     - The core takes the value before the write, for ``PRIO`` and
       ``GUARD`` alike, until the next frame.
   * - A ``CTRL`` write takes effect at the edge that takes the line
       request for any other row
     - The register changes. The core's copies stay as they are until the
       next line request for row 0.
   * - A ``CTRL`` write takes effect at the core reset's last edge
     - The copies take the value before the write and keep it until the
       next line request for row 0. A write one ``axi_clk`` edge earlier is
       taken at the reset's last edge.
   * - The register reset takes effect at the edge that takes the line
       request for row 0
     - As for a write at that edge: the core keeps the copies from before
       the reset for the whole frame and takes the defaults at the next
       line request for row 0.
   * - Both resets together
     - With ``rst_n`` rising at least 6 ``clk`` cycles after ``axi_rst_n``
       falls, the copies take the defaults. With less, they keep the
       earlier ``CTRL`` or take the defaults, depending on the phase (see
       *Clocks and resets*).
   * - A line request in the cycle in which the row's last pixel is taken
     - The request is ignored.
   * - A read and a write of one register in the same ``axi_clk`` cycle
     - The read returns the value before the write.
   * - A counter is cleared at the ``clk`` edge that counts an event
     - The clear wins; that event is not counted.
   * - Core reset in mid-traffic
     - Queued words and the rest of each burst in flight are lost; words
       already written stay. Configuration is kept. The links discard input
       until the next ``first``. The core's copy of ``PRIO``, and in the
       ECO revision of ``GUARD``, loads ``CTRL`` at every edge of the
       reset, so the core leaves the reset with the value ``CTRL`` held
       before the reset's last edge.
   * - Register reset in mid-traffic
     - An AXI transfer in progress is lost and ``CTRL`` returns at once
       to ``PRIO`` = 1, with ``GUARD`` = 0 in the ECO revision. The core
       keeps writing and scanning with its own copies, and takes the
       defaults at the next line request for row 0, or at a core reset
       edge after the register reset has acted, if that comes first.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - Reset synchronizer bypass; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs; 0 in the RTL before stitching
