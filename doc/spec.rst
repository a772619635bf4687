Fukuoka-DSIB specification
==========================

Fukuoka-DSIB lets two DSI command-mode hosts share one 320x240 panel. Each
host writes its own window of a shared RGB565 frame buffer over a four-lane
link, and a scan-out engine reads the frame in panel order towards the
chip's D-PHY transmitter. Link A belongs to the safety microcontroller and
can protect its window from link B. The block is the whole digital core of
the bridge chip. It runs at 100 MHz in IHP SG13G2, holds the frame in ten
RM_IHPSG13_1P_2048x64_c2_bm_bist macros and about 31,000 standard cells,
and is laid out flat as one level named ``dsib``. Releases up to 1.1.1 were
closed at 90 MHz, and the 100 MHz layout of release 1.2 serves that grade
too.

Everything seen at the ports and registers is specified in the
`interface note <interface.rst>`_, and the unit interfaces with their
timing in the `microarchitecture note <microarchitecture.rst>`_. This note
gives the design behind them, the rules that the interface note leaves
open, the floorplan and clocking, and the budgets that size them.

The base revision is the one described throughout. Since release 1.1 it is
the clock-gated RTL of the section *Clock gating*, with the function,
ports, registers and cycle timing of release 1.0.1. Release 1.2 closes the
same design at 100 MHz, with every port's behaviour in every cycle kept.
The one later change at the ports gates the link readies and ``pix_valid``
with the core reset, so that they are low in the cycle before the reset
first acts (*Clocks and resets*). The ECO revision differs only in the
tear guard, whose width it takes from a new ``CTRL`` field, and the section
*Engineering change* lists what that adds. It is made again on the routed
base of each release. From release 1.3 the base carries islands of spare
cells (*Spare cells*). Release 1.4 adds the compact derivative, a level
with the ECO revision's function on a smaller outline without a keep-out,
for a second chip (*Compact derivative*), and release 1.5 gives the
derivative a self-test of its frame memory (*Memory self-test*). The metal
revision of releases 1.3 and 1.4 is withdrawn (*Metal revision*).

Function
--------

Links and packets
~~~~~~~~~~~~~~~~~

Each link arrives from the receiver's clock-crossing FIFO as 32-bit words
of PPI bytes, lane 0 in the low byte, with ``first``, ``last`` and ``keep``
marking the bursts. The link receiver (``link_rx``) takes one word a cycle
and walks the bytes through a small packet parser:

* The four header bytes are checked against the DSI ECC. A single-bit error
  is corrected and any other error drops the packet and the rest of its
  burst.
* The packet length comes from the data type alone. Long packets carry
  the word count plus a two-byte CRC-16, and every other type is four
  bytes long. This is what keeps a short write such as tear-on from
  swallowing the packets behind it.
* Only DCS long writes are decoded. Column and page commands collect their
  four parameter bytes, and memory writes turn each byte pair into one
  RGB565 pixel, up to two pixels a cycle.
* Window commands are passed on only after their checksum has passed, so a
  corrupted command never moves a window.

Commands and pixels travel to the window generator as one ordered stream
of beats, so a window change always falls between the right pixels.

Windows and the frame buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link has a window generator (``window_gen``). It checks each column or
page command against the panel (start not above end, end within column 319
or row 239), walks the window column first with the DCS wrap, and packs
pixels into 64-bit words of four lanes with a lane mask. A word is sent as
soon as it is complete or the next pixel pair does not continue it, so the
last word of a memory write never waits in the window generator for more
input from the link.
Words are partial at the window's left and right edges, where a memory
write starts or ends inside a word, and where the link leaves a gap in the
middle of a word.

The generator takes two pixels a cycle. A pair whose two pixels complete
two words costs it one extra cycle, and that happens only where the walk
leaves a window row, so the link can lose at most one cycle a window row.

Row r of the panel lives in bank r mod 10, at words (r div 10) x 80 to
(r div 10) x 80 + 79. Each bank therefore holds 24 rows in words 0 to 1,919,
and words 1,920 to 2,047 are never addressed. The window check guarantees
that no pixel outside the panel is ever mapped, so an out-of-range column
cannot alias into another row of the same bank.

Link A priority
~~~~~~~~~~~~~~~

Link A's window generator also holds link A's protected window and
broadcasts it to every bank with its active flag. The protected window is
the window of link A's latest memory write. It is copied from link A's
window when the window generator takes the first pixel of each memory
write, never on the column or page command itself, so link A's area is
never left open while the safety host sets up its next write. It is active
while the core's copy of ``PRIO`` is 1 and link A has written a pixel since
the core reset or since ``PRIO`` went from 0 to 1.

The drop of link B's pixels is applied at the bank's grant, not when link
B's word is made, and again at a merge's write-back. A link B word that
waited in a queue while link A's window became active over it is therefore
still dropped.

Bank controller
~~~~~~~~~~~~~~~

Each of the ten bank controllers (``bank_ctrl``) owns one macro and holds:

* one write queue per link, ``WRITE_QUEUE_DEPTH`` entries deep (3, set by
  the first synthesis), each entry holding row, word in row, the upper
  seven address bits, lane mask and data (90 bits)
* the arbiter, which grants one SRAM access per cycle, combinationally from
  registered state
* the merge unit, because the macros are used without a write mask
* the tear-guard compare (``tear_guard``), a module of its own so that the
  engineering change touches one small module per bank
* the SRAM wrapper with its read register beside the DOUT pins.

The arbiter's priority is merge write-back, scan read, then the two queue
heads in turn, whether the head needs a merge read or a plain write. The
turn is a round robin that passes only at a grant:

* After link A's head is granted, link B's head is preferred, and after
  link B's, link A's. Link A is preferred after the core reset.
* A head asks only when it can go in this cycle: no guard holds it, no merge
  of its own link or of the same word is in flight, and for a merge read
  the merge unit is idle. The preferred head wins when it asks. Otherwise the other head is
  granted if it asks, and the preference stays where it was.
* A cycle taken by a write-back or a scan read grants no head and leaves
  the preference as it is.

A head that is blocked therefore keeps its turn, and is granted in the
first cycle in which it can go and no write-back or scan read takes the
SRAM. The pipeline model bounds the wait of a head that no guard holds at
5 cycles. The plan ranked merge reads above both heads. The bank's pipeline model showed
that one link's back-to-back merges of a word then hold the other link's
write to that word for as long as they keep coming (see the
`bank model note <bank_model.rst>`_).

At the grant, link B's head loses the lanes that fall inside link A's
active protected window. A head whose mask is then full is written at
once, and an empty one is retired without an access. A partial head gets a
merge read and stays at its queue head. Its write-back follows two cycles
later with the read register's lanes outside the mask, and for link B the
drop is applied again against the window in the write-back's cycle. One
merge is in flight per bank. While it is, every other write or merge read
of the same word waits, and the next merge read is granted from the cycle
after the write-back. This holds for a write-back that the tear guard
cancels as well: the merge unit goes idle in the next cycle whether its
write-back was granted or cancelled, so the cancelled entry, held at its
queue head by the guard, does not keep the other link's merge waiting.

The queue depth sets the cell count more than any other parameter. Each
step of depth costs about 1,800 flip-flops (two 90-bit entries in each of
ten banks) and 1,400 to 4,600 cells. Depth 2 halves the write rate when
both hosts write the same rows and fails the throughput bound, so after
the first synthesis we set the depth, among the depths from 3 to 8 that
meet that bound, to the one nearest 31,000 cells. If the count is still
off, the estimate is corrected, and nothing is added or removed to reach
it. The first synthesis gave 31,720 cells at depth 3 and 33,822 at depth 4,
and depth 3 meets the bound (``frame_cycles`` 38,806), so the depth is 3.
The revision of the bank controller that followed came to 31,938 cells at
depth 3. Both counts lie within 1,000 cells of 31,000, so the estimate
stands (run record *First synthesis*).

Tear guard
~~~~~~~~~~

While row S is scanned, writes to rows S and S + 1 wait and merge reads
wait for rows S to S + 2. In the ECO revision the guard is GUARD rows
wider (0 to 3, from ``CTRL.GUARD``), so writes wait for rows S to
S + GUARD + 1 and merge reads for rows S to S + GUARD + 2. The extra row
for merge reads keeps a write-back granted before a line request from
landing in the new guarded rows. A write-back whose row became guarded
anyway is cancelled and its entry stays queued, to be merged again once the
guard has moved on. The core changes GUARD only at the line request for
row 0, when it leaves blanking with no row guarded, so a wider guard holds
words already queued from row 0's first read, as any guarded word.

The scan-out registers the line request straight into the first read
request and the scan row together, so the guard reaches the banks in the
same cycle as the row's first read. This holds for row 0 as it comes out of
blanking. No row is guarded during vertical blanking, and row 239 has no
next row, so the ECO revision's wider guard shrinks towards the bottom of
the frame instead of wrapping to row 0. Writers that start on the rising
edge of ``te`` therefore run at full rate through the blanking period.

Scan-out
~~~~~~~~

A line request starts the next row. The scan-out (``scan_out``) sends the
row's 80 read requests to bank r mod 10, at most one every two cycles. Read
data returns through a registered 5:1 mux for each macro row into the
pixel FIFO. The FIFO has three 64-bit slots of RGB565 words, which load
straight from the 2:1 mux and so serve as the final mux register. The
output register takes one RGB565 pixel at a time from the FIFO's oldest
word, and the expansion to RGB888 is wiring after it. The scan-out asks for
a read only while the FIFO has room for every read already in flight, so
stalls on ``pix_ready`` never overflow it.

One flag marks the vertical blanking. It drives ``te`` and
``STATUS.BLANK`` and, inverted, the banks' ``scan_active``. It is set when
the last pixel of row 239 is taken and cleared by the line request for row
0, so row 239 stays guarded until its last pixel has left.

Configuration
~~~~~~~~~~~~~

The register file (``axi_regs``) sits in the ``axi_clk`` domain and holds
``CTRL``. The core samples ``CTRL.PRIO`` directly, since the clocks are
synchronous, and the scan-out loads the core's copy at each line request
for row 0. The ECO revision treats ``CTRL.GUARD`` in the same way, with a
copy of its own in the scan-out that ``STATUS.GUARD_ACTIVE`` shows. The
copies are registers. They load ``CTRL`` at every ``clk`` edge at which the
core reset acts and at the edge that takes the line request for row 0, and
each time they take the value that ``CTRL`` held before that edge. A
configuration change therefore takes effect only at a frame start, or
through a core reset, which abandons the frame and returns the scan-out to
blanking. Status, windows and event
counts live in the ``clk`` domain and are read by the register file as
words that were stable for at least one ``clk`` cycle, so a one-cycle
event is counted whichever phase of ``axi_clk`` it falls in.

Rules settled here
~~~~~~~~~~~~~~~~~~

The interface note leaves the following cases open, and the unit designs
had to settle more. The RTL implements the rules below, and the reference
model follows those that change the image or the counts. Rules that a user
can see at the ports are repeated in the interface note.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - A word with ``first`` while a burst is open
     - It starts a new burst. The open burst ends at the word before it, as
       if that word had carried ``last``, and a packet cut there is counted
       in ``CRC_ERROR``.
   * - Words between a burst's last word and the next ``first``
     - Discarded without a count.
   * - A burst that ends inside a packet header
     - The partial header is discarded and counted in ``CRC_ERROR``, as
       for any packet cut short.
   * - Checksum of long packets that are skipped
     - Checked and counted in ``CRC_ERROR`` for every long packet,
       whatever its data type. A checksum of 0x0000 has no special
       meaning.
   * - DCS long write with a word count of 0
     - Carries no command and is skipped.
   * - Column or page command with a checksum error, or cut short by the
       burst end
     - Counted in ``CRC_ERROR`` only, never in ``WINDOW_ERROR``, whatever
       its parameters. This holds for a command with fewer than four
       parameter bytes too.
   * - A packet that ends with a checksum error in the word in which the
       burst then cuts the next packet short
     - Counted twice in ``CRC_ERROR``. The receiver reports the cut one
       cycle after the checksum error, so the two are separate pulses.
   * - ``keep`` values other than ``0001``, ``0011``, ``0111``, ``1111``
       on a last word
     - Not allowed. The result is undefined and the testbench never sends
       them.
   * - Memory write continue after a column or page command
     - It follows the last pixel written, stepped with the current window:
       the next column while the last one is below EC, else column SC of
       the next page while the last page is below EP, else (SC, SP).
       Pixels may then land outside the new window until the walk steps
       into it, but never outside the panel.
   * - Memory write with no whole pixel
     - No effect. It moves neither the walk nor link A's protected window,
       and does not count as link A having written.
   * - A gap in a link's pixels in the middle of a word
     - The word is sent partial as soon as a cycle brings no pixel pair
       that continues it, and the rest of the word follows as a second
       partial word. Both are merged.
   * - A pixel pair that completes two words
     - The window generator takes no new pair in the next cycle. This
       happens only where the walk leaves a window row, so the input
       stalls once per window row at most.
   * - Link A's protected window
     - Copied from link A's window at the first pixel of every memory
       write that link A's window generator takes, which is the same as at
       the first pixel after a column or page command. It is the full panel
       after the core reset and inactive until link A's first pixel.
   * - ``PRIO`` retaken as 1 at a frame boundary
     - Only a change of the core's copy from 0 to 1 requires a new pixel
       from link A before the protected window is active again.
   * - The core's ``PRIO`` falls at a frame boundary
     - The protected window's active flag, and ``STATUS.PROT_ACTIVE``,
       fall one ``clk`` cycle later. Link B words granted in that cycle are
       still dropped.
   * - Link B's merge while link A's window changes
     - The drop is applied again at the write-back, against link A's
       window in that cycle. The write-back writes the queued lanes less
       that window.
   * - A link B head that loses all its lanes during its merge
     - It is not retired. It stays at its queue head, and its write-back
       rewrites the word unchanged.
   * - A scan read when a write-back is due
     - The scan read waits one cycle only behind a write-back that is
       granted. A write-back cancelled by the tear guard leaves the cycle
       to the scan read.
   * - Queue full flags during and after the core reset
     - They are set during the reset, so no word is handed to a bank. They
       fall at the first edge after the reset is released, so words are
       taken from the second cycle after it.
   * - A line request in the cycle in which the row's last pixel is taken
     - Ignored, as is any request while the row is still leaving.
   * - ``STATUS.SCAN_ROW`` between rows and in blanking
     - Holds the row of the latest line request (0 after the core reset,
       239 during the blanking after a frame).
   * - Pixel spacing within a row
     - With ``pix_ready`` held high, the 320 pixels of a row leave on
       consecutive cycles. Three FIFO slots cover the read latency of at
       most 7 cycles at one pixel a cycle.
   * - AXI handshakes during the register reset
     - The readies, ``axi_bvalid`` and ``axi_rvalid`` are gated by the
       synchronized reset. No transfer is taken at the edge at which the
       reset clears the slave, a response pending at the reset is lost, and
       a transfer that waits through the reset is taken at the first edge
       after it.
   * - AXI write timing
     - A write takes effect at the edge that takes the later of its address
       and data. No new address or data is taken while a write response is
       pending, and no read address while a read response is pending.
   * - Counter clear
     - ``count_clear`` is high for one ``axi_clk`` cycle after the write.
       The counter clears at the first ``clk`` edge after its rising edge
       only, so the clear lasts one ``clk`` cycle. An event that would be
       counted at that edge is lost, and every later one is counted.
   * - A ``CTRL`` write that completes at the edge that takes the row 0
       line request
     - The core takes the value before the write, because both registers
       load at that edge. In the ECO revision this holds for ``GUARD`` as
       for ``PRIO``.
   * - A ``CTRL`` write, or the register reset, that takes effect at the
       core reset's last edge or at the edge that takes the row 0 line
       request
     - The core's copies take the value before it, as for any edge at which
       both load, and keep it until the next line request for row 0.

Clocks and resets
-----------------

``clk`` runs at 100 MHz (10 ns) from release 1.2. ``axi_clk`` is ``clk``
divided by two outside the block (50 MHz, 20 ns), with rising edges aligned
at the pins within 0.2 ns. The constraints declare ``axi_clk`` as a clock
generated from ``clk`` divided by 2, so every path between the domains is
timed as synchronous with one ``clk`` period, and no synchronizer is needed
between them. The 0.2 ns of pin skew is added to the clock uncertainty of
every path between the two clocks, which is then 0.53 ns for setup and
0.25 ns for hold. It cannot be given as a source latency on ``axi_clk``,
because a generated clock refuses one.

The 90 MHz grade of releases 1.0 to 1.1.1 (``clk`` 11.111 ns, ``axi_clk``
22.222 ns) needs no layout of its own. Every setup check of a layout closed
at 10 ns gains 1.111 ns at 11.111 ns, or 2.222 ns on a path launched and
captured by ``axi_clk``, while hold and the port shares outside the block
stay as they are.

Each domain has an active-low reset pin that is asynchronous at the pin. A
two-stage synchronizer (``reset_sync``) turns it into a reset whose
assertion and release are both synchronous to the domain's clock, two or
three edges after the pin changes. Every control flip-flop behind it has a
synchronous reset. Data registers that are always loaded before they are
read (queue data, read registers, the pixel FIFO, the scan address) have
none. Reset assertion is therefore timed like any data path, and cannot
move an SRAM enable inside the macro's setup or hold window. A word that
should survive reset is never corrupted, because the access in the cycle
before the reset takes effect completes from valid registers and the next
one is never granted.

The two resets are independent:

* ``rst_n`` alone clears the link receivers, window generators, queues,
  bank control, scan-out and event counters. The register file and the
  frame buffer keep their contents. Queued words are lost, and the links
  discard input until the next ``first``, so a reset in mid-burst never
  parses the rest of that burst as packets.
* ``axi_rst_n`` alone returns the register file to its defaults and aborts
  an AXI transfer in progress. The core keeps writing and scanning, and
  takes the default ``PRIO`` (and in the ECO revision and the derivative
  ``GUARD`` 0) at the next line request for row 0.
* While a domain is in reset, its ports accept no transfer. In the core
  domain ``lnka_ready``, ``lnkb_ready`` and ``pix_valid`` are low, and in
  the register domain ``axi_awready``, ``axi_wready`` and ``axi_arready``
  are low.
* Each of these outputs is gated by its domain's synchronized reset
  itself, so it is low from the cycle before the reset's first acting
  edge, and no transfer is taken at the edge at which the reset clears the
  logic behind the port. A link word on offer in that cycle waits through
  the reset. In test mode the raw pin gates them, so they fall with it.
* An AXI transfer that waits through the reset is taken at the first edge
  after it is released. A line request is taken from that edge on too.
  Behind their gate ``lnka_ready`` and ``lnkb_ready`` are registers that
  rise at that edge, so the links take their first word at the second edge
  after the release.

The minimum low time is 6 ``clk`` cycles on ``rst_n`` and 4 ``axi_clk``
cycles on ``axi_rst_n``. When both resets are applied, ``axi_rst_n`` must
fall no later than ``rst_n``. Each domain alone needs four of its own
periods, and the reasoning is the same for both:

* One clean 0 at the synchronizer's first stage is enough to clear a
  domain. A low pulse of four periods, at any phase, holds at least three
  rising edges clear of both pin transitions, so a metastable edge at
  either end of the pulse costs nothing and the synchronized reset is
  asserted for at least three consecutive cycles.
* Every control flip-flop of the domain is cleared at the first of those
  edges, because each one has its own synchronous reset. No stage is
  cleared by draining, and the SRAM access in flight completes or is never
  granted, as described above.
* Every handshake at the ports completes in one edge (valid and ready
  high together), so a transfer is either taken before the reset or
  refused during it, and the ready outputs stay low for at least three
  edges. A counter clear in flight from the register domain is either
  applied before the core reset or finds the counters already cleared,
  and the core's copy of ``PRIO`` (and in the ECO revision of ``GUARD``)
  loads ``CTRL`` at every reset edge, so it leaves the reset with the value
  that ``CTRL`` held before the last one.
* For ``axi_rst_n`` the three cycles are six ``clk`` cycles. The core reads
  the default ``CTRL`` from the first of them and takes it at the next
  line request for row 0.

A shorter pulse may be missed entirely.

When both resets are applied, the core reset must also outlast the load
of ``CTRL`` into the core's copies. The copies take the defaults only if
the core reset still acts at a ``clk`` edge after the register reset has
acted. A synchronizer's first stage takes a pin change at the next edge
of its clock, or one edge later if it resolves late, and a change that
lands on an edge can be taken at that edge. This holds because the
constraints bound the path from each reset pin to its first stage at
2 ns, well under a ``clk`` period less the flop's setup and resolution
time. A path of nearly a period would carry a change made just before an
edge past it, and a late resolution would then take it two edges later.
That bounds the two edges:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
     - From its pin
   * - The register reset acts, and ``CTRL`` is at its default after it
     - the third ``axi_clk`` edge after ``axi_rst_n`` falls, the fourth if
       late
     - at most 6 ``clk`` cycles
   * - The core reset acts for the last time
     - the second ``clk`` edge after ``rst_n`` rises, the third if late
     - at least 1 ``clk`` cycle

The late case of the register reset is a pin that falls just before an
``axi_clk`` edge, so its fourth edge lies 6 ``clk`` cycles after the fall,
not 8. The copies therefore take the defaults when ``rst_n`` rises more
than 5 ``clk`` cycles after ``axi_rst_n`` falls. The pins move at any time,
so we take 6. In the worst case the core reset's last edge then comes one
``clk`` edge after the register reset has acted. With 5, pins that fall
together just before an ``axi_clk`` edge, with the register synchronizer
resolving late, put both on the same edge. A 6-cycle ``rst_n`` that falls
no earlier than ``axi_rst_n`` gives that spacing. We ask the same 6 cycles of
``rst_n`` alone, so that one figure serves every case.

If ``rst_n`` rises less than 6 ``clk`` cycles after ``axi_rst_n`` falls,
the copies keep the ``CTRL`` value from before the resets whenever the
register reset acts at or after the core reset's last edge, and take the
defaults otherwise. With both pins at the former minimum of 4 cycles and
falling together, pins that fall in the first ``clk`` cycle of an
``axi_clk`` period put both on one edge and keep the old values, and pins
that fall in the second give the defaults. The interface note gives what
a user sees.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``axi_clk``
     - Resets
   * - ``func``
     - 0
     - 0
     - 10 ns
     - 20 ns
     - through the synchronizers
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns
     - raw pins, so the tester controls them
   * - ``capture``
     - timed input
     - 1
     - 40 ns
     - 40 ns
     - raw pins, so the tester controls them

Shift and capture run both clocks from the tester at 25 MHz with rising
edges aligned within 0.2 ns, with the uncertainty and derates of the
functional mode, and give every port 16 ns of the 40 ns cycle outside the
block in each direction. In capture ``scan_en`` is not held. It is timed
from its pin, like any other input, to the scan select of every scan
flip-flop and the test enable of every clock gate, so the tester may
change it in any test cycle. ``test_mode`` is held in every mode. Every
mode is timed for setup and hold at the slow, typical and fast corners.

Scan is muxed-D with eight chains. Each chain holds flip-flops of one clock
only, so no lock-up latch is needed. Chain 0 holds the 56 ``axi_clk``
flip-flops, and chains 1 to 7 hold the ``clk`` flip-flops, 1,234 or 1,235
each in release 1.1 (1,232 or 1,233 in release 1.0.1). The chains are stitched by location after the
first global placement. Clock gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``.

Clock gating
------------

From release 1.1, register groups of about eight bits or more that load
only under a condition are clocked through a clock gate of their own. The gate is
the kit's latch-based ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper. Its latch is open while ``clk`` (or ``axi_clk``) is low, so the
enable is sampled just before the rising edge and the gated clock carries
exactly the edges at which the group loads. Release 1.0.1 gated only the
write-queue entries. The function, ports, registers and cycle timing are
those of release 1.0.1, and the gated RTL is proved equal to it at the
ports of each gated unit (*Verification*, *Clock-gating proofs*). The link
readies and ``pix_valid`` differ only in that they are now also gated by
the core reset.

Rules
~~~~~

* A group is one register, or several registers that load under exactly
  the same condition. The gate replaces the group's hold multiplexer, so
  the group's ``always_ff`` loads at every edge of its gated clock.
* The enable is the group's load condition at the edge where the group
  loads. It comes from registers, or from an input port within its budget,
  through shallow logic, so that it settles well before the gate's latch
  closes. ``pix_ready``, ``pix_line_req`` and ``axi_arvalid`` reach gates
  of the scan-out and the register file this way, and the gating check
  times them. A group that loads at an edge on a
  decision made in the cycle before it, such as a grant, takes that
  decision itself as its enable. Only a group that loads one edge after a
  decision takes a registered copy of it. The bank read register is the one
  such group. Its enable is ``read_issued``, a flop that holds the macro's
  ``A_REN`` of the last edge.
* A group with a synchronous reset has a gate that also opens while its own
  domain's synchronized reset is asserted, and on no other reset. ``clk``
  groups open on the core reset and ``axi_clk`` groups on the register
  reset. The minimum reset lengths therefore still clear every group.
* A group without a reset opens on a reset only where release 1.0.1 loaded
  it during that reset. The bank read register loaded the macro's output at
  every edge, so its gate also opens in the core reset. The packer's slots
  and word registers and ``axi_rdata`` loaded only on their own conditions,
  so their gates never open on a reset.
* Groups narrower than about eight bits, and groups that load at nearly
  every edge in every state (``wr_mask``, the clear edges of the counters,
  the scan-out's row-mux words), stay on the free clock. A gate and its
  enable cost about as much as such a group saves. The scan-out's 7-bit
  word counter is gated with the row register, on its own enable, because
  it loads in about one cycle in ten while the panel scans. The register
  file holds a write address that arrives before its data as a 4-bit word
  index and an error flag, so that group stays ungated too.
* Two groups that loaded at every edge in release 1.0.1 now load only when
  their value can change, which keeps their contents in every cycle: the
  bank read register (the macro's output changes only after a read) and the
  bank's waiting scan address (loaded when the scan-out's address differs
  from it).

Groups
~~~~~~

Synthesis of the gated RTL gives 28,952 cells, 8,695 of them flip-flops
(ten more than release 1.0.1, the banks' ``read_issued``), within the
frozen outline. The base layout has 137 gates, which clock 8,234 of the
flip-flops (release run f9, run record *Power recovery by clock gating*).
Every gate is on ``clk`` but the register file's read-data gate, which is
on ``axi_clk``. Link B's window generator has no protected window, because
nothing reads it (``PROTECTED_WINDOW`` = 0 from release 1.2). Every gate
that synthesis keeps therefore clocks registers, and the layout carries
each one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Bits
     - Enable
     - Opens in reset
   * - Link receiver, each link
     - head word (``head_*``)
     - 38
     - ``load_head``: the head is empty or pops
     - no
   * - 
     - spare word (``spare_*``)
     - 38
     - ``load_spare``: one word is held
     - no
   * - 
     - hold word (``hold_*``)
     - 37
     - ``take``: a word of a burst leaves the head
     - no
   * - 
     - parser candidate (``q_*``, ``cand_*``)
     - 129
     - ``advance``: the skid register is empty
     - no
   * - 
     - parser state (``remaining``, ``header_*``, ``packet_*``, ``command_*`` and others)
     - 31
     - ``advance`` with a queued word
     - core reset
   * - 
     - parser roles (``word_data`` and others)
     - 86
     - ``advance``
     - no
   * - 
     - decoder word (``crc``, ``param``, ``held_byte``)
     - 56
     - ``advance`` with a decoded word
     - no
   * - 
     - output beat (``out_*``)
     - 38
     - ``out_free``: the beat register is empty or taken
     - no
   * - 
     - skid beat (``skid_*``)
     - 38
     - ``skid_free``
     - no
   * - Window generator, each link
     - window columns (``win_sc``, ``win_ec``)
     - 18
     - a valid column command
     - core reset
   * - 
     - window rows (``win_sp``, ``win_ep``, ``start_bank``)
     - 20
     - a valid page command
     - core reset
   * - 
     - protected window (``prot_*``), link A only
     - 34
     - the first pixel of a memory write
     - core reset
   * - 
     - last pixel (``last_*``, ``have_last``)
     - 22
     - pixels taken
     - core reset
   * - 
     - packer slots (``slot_*``), one gate a slot
     - 2 x 78
     - a push into that slot
     - no
   * - 
     - word address (``wr_row``, ``wr_bank``, ``wr_cword``)
     - 19
     - a word started from the carry or a pixel
     - no
   * - 
     - word lanes (``wr_data``), one gate a lane
     - 4 x 16
     - a pixel for that lane
     - no
   * - 
     - carry (``carry_*``)
     - 38
     - ``carry_load``
     - no
   * - Bank controller, each bank
     - write-queue entries, one gate an entry (release 1.0.1)
     - 6 x 90
     - a push into that entry
     - core reset
   * - 
     - read register (``rd_data``)
     - 64
     - ``read_issued``: ``A_REN`` at the last edge
     - core reset
   * - 
     - waiting scan address (``waiting_address``)
     - 11
     - the scan-out's address differs from it
     - core reset
   * - Scan-out
     - row (``scan_row``)
     - 8
     - a line request that starts a row
     - core reset
   * - 
     - words left in the row (``reads_left``)
     - 7
     - a row start or a scan read
     - core reset
   * - 
     - scan address (``scan_rd_addr``)
     - 11
     - a row start or a scan read
     - no
   * - 
     - word slots (``slot_word``), one gate a slot
     - 3 x 64
     - a word arriving for that slot
     - no
   * - 
     - pixel output (``pixel``)
     - 16
     - a pixel loaded towards ``pix_data``
     - no
   * - Event counters
     - each counter (``count``), one gate a counter
     - 8 x 16
     - a clear, or an event below saturation
     - core reset
   * - Register file (``axi_clk``)
     - read data (``axi_rdata``)
     - 32
     - ``ar_take``: a read address taken
     - no

The enables of the link receiver follow its pipeline. Its head, candidate,
role and output registers (about 290 flip-flops a link) load at every edge
at which the pipeline can move, also while the link is idle, because the
empty head takes the pins in every cycle. Their gates therefore save power
only while the window generator holds the link back, and they are an
exception to the rule above that we keep because each removes a hold
multiplexer and costs a gate only. Loading them only on a taken word would
change what they hold while the link is idle. The bank read register loads one
edge after a read, which is the only place where a registered enable
serves. No group loads on a grant itself: the merge unit holds only its
stage and the link of the merge in flight (3 bits), and the write-back data
is built from the queue head and the read register.

Test mode
~~~~~~~~~

``scan_en`` is the test enable of every gate, so in shift mode every gate
is open and the chains shift exactly as in release 1.0.1. In capture
(``scan_en`` = 0) each gate takes its functional enable, so a capture
pulse reaches a gated group only if the captured state enables it. Test
generation must therefore model each gate with its enable and test enable.
The gates' own latches are not scanned.

Clock structure
~~~~~~~~~~~~~~~

Each gate is placed at the head of its group's leaf cluster, among its
flip-flops, and the clock tree is built through the gates. The tree below a
closed gate then stops with its flip-flops, which is where most of the
clock network's power was spent. The register tree keeps the targets of
release 1.0.1: each macro clocked 0.6 to 0.9 ns ahead of its bank's
registers, and ``axi_clk``'s mean latency within 0.1 ns of ``clk``'s at the
slow corner. The gating check (enable setup and hold at each gate's
``GATE`` pin against its ``CLK``) is timed in every mode at every corner,
like every other check. In run f9 of release 1.1, at 11.111 ns, the
memories lead their banks' registers by 0.751 to 0.803 ns at the slow
corner, and the worst gating check after routing is +3.59 ns for setup
(slow) and +0.34 ns for hold (fast). The gates' test enables (``SCE``) are
timed in the functional and capture modes, and in shift they are held at 1.
The budget of the gating check at 10 ns is given under *Budgets*.

Besides the sign-off, ``scripts/check_clock_gates.tcl`` (``make
clock-gates``) times the final layout with the sign-off's parasitics in
each mode at the slow and fast corners. It fails unless every register,
memory and gate clock pin takes a clock of the mode with a slew of at most
0.15 ns, and every gate's ``GATE`` and, where ``scan_en`` is free, ``SCE``
check is timed with slack of zero or more. In run f10, the release run of
1.1.1 at 11.111 ns, it gave a worst clock slew of 0.122 ns in the base
revision and 0.123 ns in the ECO revision (slow corner), and in both the
worst enable check is +3.27 ns for setup (slow) and +0.34 ns for hold
(fast). In capture the test enables have +19.88 ns for setup (slow) and
+0.41 ns for hold (fast).

Power
~~~~~

Release 1.1 set a target of at most 16.4 mW for the workload's power at the
typical corner in both revisions, 25% below release 1.0.1, from the
sign-off's ``power`` with the same workload run and window. The rule of
release 1.2 is given at the end of this section. A command-mode panel
spends most of its time scanning with both links idle, so that case is
measured the same way over the idle part of the workload run. At 10 ns that
part is 0.54 to 1.944 ms, the same cycles as the 0.6 to 2.16 ms of the
90 MHz runs in the tables below.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0.1 (runs p1 to p4)
     - Release 1.1 (run f9)
   * - Workload, base revision
     - 21.85 mW
     - 12.69 mW
   * - Workload, ECO revision
     - 21.89 mW
     - 12.72 mW
   * - Links idle, base revision
     - 19.74 mW
     - 9.69 mW
   * - Links idle, ECO revision
     - 19.77 mW
     - 9.72 mW

The run records *Power of release 1.0.1* and *Power recovery by clock
gating* give the figures by unit and clock group.

These figures give the ten macros 0.245 mW in the workload and 0.036 mW
idle, because the sign-off's power step weights their access energy by the
product of the enables' separate duties, while the enables of an access
are asserted together. Counted from the workload's 38,400 writes and
19,200 reads and priced from the typical macro Liberty, the macros draw
3.955 mW in the workload and 1.118 mW idle (run record *Macro access
power*, ``make macro-power``). Restated with the counted macro power, in mW:

.. list-table::
   :header-rows: 1

   * - Case, restated
     - Release 1.0.1 (runs p1 to p4)
     - Release 1.1 (run f9)
     - Release 1.1.1 (runs f10, m1, m2)
   * - Workload, base revision
     - 25.562
     - 16.402
     - 16.400
   * - Workload, ECO revision
     - 25.596
     - 16.429
     - 16.427
   * - Links idle, base revision
     - 20.818
     - 10.778
     - 10.777
   * - Links idle, ECO revision
     - 20.854
     - 10.805
     - 10.804

On the restated figures the 16.4 mW target is not met. The ECO revision is
over it by 0.027 mW in release 1.1.1, and the base revision sits at the
bound (16.3997 mW). This is a miss of release 1.1.1. The gating still saves
35.8 % against release 1.0.1 counted the same way.

From the 100 MHz grade on, no absolute power bound applies. The energy of
the workload frame, its power with the macros counted times
``workload_ns``, had to stay within 5 % of release 1.1.1's in release 1.2,
which is 35,515 nJ in the base revision and 35,576 nJ in the ECO revision.
Release 1.2 meets it (run f11, commit ec76801): the workload at 10 ns
draws 13.887 mW as reported and 18.010 mW with the macros counted in the
base revision (4.393 mW of macros against 0.270 mW reported), and 14.024
and 18.147 mW in the ECO revision, over a window of 1.949 ms. The frame
then takes 35,102 nJ (1.2 % under release 1.1.1's) and 35,371 nJ (0.6 %
under).

From release 1.3 the frame energy of the base and ECO revision must stay
within 5 % of release 1.2's (run f11: 35,102 and 35,371 nJ), so
``scripts/macro_power.py`` bounds the sign-off's own figure at 36,857.1 nJ
in the base revision and 37,139.5 nJ in the ECO revision.

From release 1.3 the sign-off's own power holds the counted macro power.
Its setting ``power.macro_mw`` adds a figure to every instance of the
macro, and each power run's configuration sets its own: the workload and
the idle window of each revision. The figure is the run's counted macro
power less the macro power that the sign-off already gives, as a mean over
the ten macros:

.. code-block:: text

   share = (counted macro power - macro rows of the power table) / 10

The counted macro power is each macro's row of the power table with its
clock pin's access energy taken from the counted writes and reads instead
of the enables' separate duties (``scripts/macro_power.py``). The power
table (``power/instances.tsv`` of the run) holds each macro's Liberty power
alone, since the sign-off adds the share to its figures only, so a run
gives the same share whatever share it was made with. ``make
macro-power-share MACRO_SHARE_RUN=<run folder>`` prints it. The shares
below come from the runs ``signoff run signoff/<name>.toml --only
power,ir`` on the routed base and ECO layouts of release 1.2 rebuilt at
commit 376f39f, whose figures follow. The macros' accesses come from the
workload alone, so the spare cells of release 1.3 leave the shares as they
are.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Window
     - Accesses
     - Counted (mW)
     - Power table (mW)
     - Share (mW a macro)
   * - ``dsib``
     - whole workload, 1.949 ms
     - 38,400 writes, 19,200 reads
     - 4.3931
     - 0.2703
     - 0.4123
   * - ``dsib_idle``
     - 0.54 to 1.944 ms
     - 14,000 reads
     - 1.2410
     - 0.0382
     - 0.1203
   * - ``dsib_eco``
     - whole workload, 1.949 ms
     - 38,400 writes, 19,200 reads
     - 4.3929
     - 0.2703
     - 0.4123
   * - ``dsib_eco_idle``
     - 0.54 to 1.944 ms
     - 14,000 reads
     - 1.2410
     - 0.0382
     - 0.1203

With the shares in place, ``make macro-power`` reads each run, fails where
the configured share is more than 2 % off the share that its count gives
or the sign-off's macro total is more than 2 % off the count, and bounds
the workload frame's energy by the sign-off's own ``power_mw`` x
``workload_ns`` (at most 36,857.1 nJ in the base revision and 37,139.5 nJ
in the ECO revision). With the shares above the runs give:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - ``macro_power_mw``
     - Sign-off against the count
     - ``ir_drop_pct``
     - Energy (nJ)
   * - ``dsib``
     - 18.010
     - 4.3933
     - +0.01 %
     - 0.100
     - 35,102.7
   * - ``dsib_idle``
     - 11.788
     - 1.2412
     - +0.02 %
     - 0.076
     - 16,551.0
   * - ``dsib_eco``
     - 18.147
     - 4.3933
     - +0.01 %
     - 0.101
     - 35,371.7
   * - ``dsib_eco_idle``
     - 11.923
     - 1.2412
     - +0.02 %
     - 0.077
     - 16,739.8

The sign-off's static IR drop at the counted power is 0.100 % (1.20 mV)
in the base revision's workload and 0.101 % (1.21 mV) in the ECO
revision's, both on VDD, against the limit of 3 %. These runs replace the
estimate of release 1.2 (0.111 %, at most 1.39 %). The frame energies equal
release 1.2's restated figures, since the sign-off now adds what the count
added before.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The die is a 3:2 rectangle, with the chip's PLL keep-out in its northeast
corner. Utilization is the cell and macro area over the core area less the
keep-out, 52% at the first floorplan. The figures below follow from the
synthesis of the current RTL at a queue depth of 3, with every flip-flop
counted as a scan flip-flop, and the floorplan derives the die from the
netlist in the same way (run record *Floorplan: spine and row gap on the
full RTL*).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Macro area
     - 4.916 mm2
     - 10 x 784.48 x 626.70 um
   * - Queue flip-flops
     - 5,400
     - 10 banks x 2 links x 3 entries x 90 bits
   * - Other flip-flops
     - 3,285
     - read and merge registers, links, windows, scan-out, registers
   * - Logic cells
     - 23,253
     - the rest of the 31,938 cells
   * - Cell area
     - 0.77 mm2
     - synthesis, flip-flops as scan flip-flops
   * - Core less keep-out
     - 10.93 mm2
     - (4.916 + 0.77) / 0.52
   * - Core margin
     - about 42 um each side
     - eleven rows, with the two 5 um ring lines 5 um apart, 4.5 um from
       the core and 20 um inside the die
   * - Die
     - 4,365.72 x 2,910.60 um (12.71 mm2)
     - 3:2, keep-out a tenth of the die
   * - Core
     - 4,282.08 x 2,827.44 um
     - die less the margin
   * - Keep-out
     - 1,387.68 x 915.60 um (1.27 mm2)
     - a tenth of the die, from the die's corner down to the north row

The die grows by about 38 um in width and 25 um in height for every
0.1 mm2 of extra cell area. The keep-out reaches from the die's north and
east edges down to the north macro row. It holds no cell and no wire of
the block on any layer, so the core ring is cut there, and the PLL meets
the chip directly across the die edge.

Macro rows and spine
~~~~~~~~~~~~~~~~~~~~

Two rows of five macros run the full core width and face each other
across a horizontal channel, the spine.

* The south row sits on the south core edge, mirrored so that its pins
  face north, and holds banks 0 to 4 from west to east.
* The north row sits directly below the keep-out, pins facing south, and
  holds banks 5 to 9 from west to east.
* Each bank's controller is placed along its macro's pin edge. Link A's
  receiver and window generator sit at the spine's west end and link B's
  at its east end, so each write bus runs the length of the spine. The
  scan-out sits at the spine's centre.
* The keep-out's height equals the height of the north band above the
  north row. The AXI slave and register file sit in that band west of the
  keep-out, which is otherwise mostly empty, as the 52% utilization
  implies.

The die's height is shared by the south margin, the two rows, the spine
and the keep-out (2,910.60 um = 41.58 um + 2 x 626.70 um + spine +
keep-out), so the spine's height and the keep-out's aspect are settled
together:

.. list-table::
   :header-rows: 1

   * - Spine
     - Keep-out (width x height)
   * - 400 um
     - 1.05 x 1.22 mm
   * - 500 um
     - 1.14 x 1.12 mm
   * - 600 um
     - 1.25 x 1.02 mm
   * - 700 um
     - 1.39 x 0.92 mm
   * - 800 um
     - 1.56 x 0.82 mm

At the plan's size the bank controllers take about 0.71 mm2, which at the
70% density we allow in a bank strip needs a spine of at least 230 um. We
bound the spine at 400 to 800 um. The lower bound leaves room for the ten
write and read buses, and the upper bound keeps the keep-out within a 2:1
aspect. Runs at global route on the full RTL tried spines of 560, 620 and
700 um. The two lower ones spilled 9,000 and 5,000 cells into the north
band, and 560 um overflowed, so the spine is 700 um. There the densest bank
strip is 54% full.

Five macros take 3,922.40 um of the 4,282.08 um core width, so the four
gaps in each row share 360 um. One gap of 150 um lies between the third
and fourth macros from the west (banks 2 and 3, banks 7 and 8). It carries
the pixel stream and test ports south and the AXI, clock and reset nets
north. The other three gaps are channels of about 70 um for halos and
straps. With the 700 um spine, a 300 um gap (31 um channels) left an
overflow of 1 at global route, and the 150 um gap none.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Position
   * - Link A
     - west
     - at the spine's height
   * - Link B
     - east
     - at the spine's height, below the keep-out
   * - Pixel stream and ``te``
     - south
     - at the middle gap
   * - Test ports
     - south
     - at the middle gap, beside the pixel stream
   * - AXI4-Lite
     - north
     - west of the keep-out, over the middle gap
   * - Clocks and resets
     - north
     - between the middle gap and the keep-out

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5
straps across the macros' Metal4 supply pins and at a coarse pitch in the
spine, TopMetal1 vertical and TopMetal2 horizontal straps, and a core ring
on TopMetal1 and TopMetal2. The ring is fed from its west and east edges.
TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by
side for over 50 um, in the ring and straps too. The ring and straps stop
at the keep-out. Static IR drop stays within 3% on VDD and on VSS,
measured from the ring.

Clocks
~~~~~~

``clk`` enters at the north edge next to the keep-out, drops through the
north row's middle gap and feeds the register tree from the spine's centre.
Its insertion delay is about 2.7 ns at the slow corner. The ten macro clock
pins take a small tree of their own from the same point, and the register
tree is padded at its root, so that each macro's clock arrives 0.6 to
0.9 ns ahead of its bank's registers with a slew under 0.2 ns. Within that
range the flow aims at 0.80 ns from release 1.2 (0.75 ns before) and trims
each macro to within 0.05 ns of the aim. The SRAM budget below shows what
the advance buys and why the read at 10 ns needs the larger figure. A first
attempt hung each macro on the register tree at a suitable branch, but near
the west banks no branch was early enough (run record *Clock trees and
routing: first runs on the full RTL*).

``axi_clk`` has its own small tree in the north band, padded at its root so
that its mean latency matches ``clk``'s within 0.2 ns at the slow corner.
The two trees share no path, so the 5% derate adds about 0.3 ns of skew on
each crossing, on top of the 0.2 ns at the pins. Setup on a crossing has a
full ``clk`` period, and the crossing registers take hold buffers for the
skew.

In the first routed layout, at a queue depth of 4, the macros led their
banks' registers by 0.70 to 0.75 ns at the slow corner with a clock slew
under 0.05 ns, and the mean latencies of the two clocks were 0.04 to
0.06 ns apart at every corner. In release 1.1 the tree is built through
the clock gates (*Clock gating*), the memories lead by 0.751 to 0.803 ns
with a slew of 0.04 ns, and ``axi_clk``'s mean latency at the slow corner
is 2.861 ns against ``clk``'s 2.899 ns (run f9). The flow pads ``axi_clk``
to within 0.1 ns of ``clk``, inside the 0.2 ns that the crossings allow.

Spare cells
~~~~~~~~~~~

From release 1.3 the base holds islands of spare cells beside the logic
that a late change is most likely to touch, so that such a change costs
metal and via masks only. There are 16 islands, each at the centroid of
the placed cells of the unit it serves:

.. list-table::
   :header-rows: 1

   * - Islands
     - Unit
     - Cells that give the centroid
   * - ``bank0`` to ``bank9``
     - each bank's arbiter and guard compare
     - ``g_bank[i].u_bank.u_arbiter.*`` and ``g_bank[i].u_bank.u_guard/*``
       (on the ECO revision the floorplan check adds its
       ``g_bank[i].u_bank.u_guard_eco_*``)
   * - ``scan``
     - the scan-out
     - ``u_scan.*``
   * - ``regs``
     - the register file
     - ``u_regs.*``
   * - ``link_a``, ``link_b``
     - the two link receivers
     - ``u_link_a.*``, ``u_link_b.*``
   * - ``win_a``, ``win_b``
     - the two window generators
     - ``u_win_a.*``, ``u_win_b.*``

Each island holds 18 logic cells of the kit's smallest drive, with 32
inputs in all, and four tie-low cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_1``
     - 5
     - 5
   * - ``sg13g2_nand2_1``
     - 4
     - 8
   * - ``sg13g2_nor2_1``
     - 3
     - 6
   * - ``sg13g2_a21oi_1``
     - 2
     - 6
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_buf_1``
     - 2
     - 2
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_tielo``
     - 4
     - -

Every spare input is held low by a tie-low cell of its own island, and
every spare output is left open. The Liberty's ``default_max_fanout`` of 8
holds for a tie's output as for any other, and the sign-off's electrical
check judges it, so the 32 inputs need four ties of eight inputs each. The
16 islands hold 352 cells, 288 logic cells and 64 ties, with an area of
2,757.9 um2. That is about 1 % of the synthesized cells and 0.3 % of the
cell area. The spare cells are counted apart from the design's cells. The
cell figures of this note and the sign-off's size come from synthesis,
which holds none.

No flip-flop is spare. A flip-flop needs a clock leaf and a place in a
scan chain, and a metal change cannot give it either without touching the
frozen clock tree and chains. A change that needs new state goes through
a placement ECO like the tear-guard change. The tear-guard change adds its
own cells and uses no spare.

The placement stage inserts the islands after detailed placement and
before the clock tree (``flow/spares.tcl``). For each unit it finds the
placed cells by instance name, takes the centroid of their centres, and
makes the island's cells in rows of about 20 um around it, named
``spare_<island>_<kind>_<n>`` (``spare_regs_nand2_0``, ``spare_regs_tie_0``
for a tie net). The detailed placer then legalises the spares into free
sites with every other cell held, so no placed cell moves. The spares are
then fixed and, with their tie nets, set dont-touch, so that the clock
tree's legalisation, timing repair, buffer removal, the ECO stage and
every later detailed placement neither move, resize nor remove them.

``scripts/check_floorplan.py`` holds the islands, at the placement stage
in CI and on the final DEF of every revision in ``make signoff``, to these
limits:

* 16 islands, each with the mix above and its four ties, and the register
  file's island with at least an inverter and a 2-input NAND
* every spare input on a tie of its own island, at most eight to a tie,
  and every spare output open
* every spare cell fixed
* every spare cell within 60 um of the centroid of its unit's cells.
  Legalisation puts an island's cells within about 20 um of the centroid,
  and timing repair and the ECO revision's new cells move a centroid by
  about 20 um more. The units' cells lie a median 25 to 340 um from their
  centroid, so 60 um keeps each island well inside its unit.

``make floorplan-faults``, a CI step, shows the check failing on four
damaged copies of the placed DEF. The run record *Spare cells and the
metal revision* gives the islands' distances from their centroids. Within
its unit an island can still be far from a given cell, and the compact
derivative places its islands by a rule that avoids such distances
(*Derivative spare cells*).

Budgets
-------

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The figures in this section rest on the kit's Liberty for the macro
(slow: 1.08 V, 125 C, fast: 1.32 V, -55 C) and for the standard cells
(slow: 1.08 V, 125 C, fast: 1.32 V, -40 C). They are characterized corner
models, not typical-only ones. The macro's fast model is characterized at
-55 C and the cells' at -40 C, and we time them together as the fast
corner. Read from the macro's Liberty at a clock slew of 0.1 to 0.2 ns,
data slews of 0.03 to 0.2 ns and a DOUT load of 5 to 10 fF:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow
     - Fast
   * - ``A_DOUT`` clock to output (rise)
     - 9.04 to 9.08 ns
     - 3.35 to 3.38 ns
   * - ``A_DOUT`` transition
     - 0.07 to 0.08 ns
     -
   * - ``A_ADDR`` setup / hold
     - -0.90 to -0.50 / 0.61 to 1.01 ns
     - -0.38 to -0.10 / 0.20 to 0.48 ns
   * - ``A_DIN`` setup / hold
     - -0.97 to -0.67 / 0.78 to 1.09 ns
     - -0.32 to -0.12 / 0.23 to 0.43 ns
   * - ``A_MEN``, ``A_WEN`` setup / hold
     - 0.16 to 0.54 / 0.27 to 0.53 ns
     - 0.00 to 0.29 / 0.08 to 0.32 ns
   * - ``A_REN`` setup / hold
     - -0.23 to 0.21 / 0.32 to 0.57 ns
     - -0.14 to 0.16 / 0.09 to 0.33 ns

Over the Liberty's full clock-slew range the address hold reaches 1.38 ns
and the data hold 1.21 ns, which is why the macro clock pins must keep their
slew under 0.2 ns.

The read path runs from the macro's clock pin through DOUT to the read
register beside the pins, with no logic between. It bounds the speed grade.
At the slow corner and 10 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 10.000
   * - Setup uncertainty
     - -0.33
   * - Read register setup (``sg13g2_sdfrbpq_1``)
     - -0.31
   * - Clock to DOUT, 9.08 ns with the 5% derate
     - -9.53
   * - Left for the DOUT wire and clock skew
     - -0.17
   * - Macro clock advance, 0.80 ns aim
     - +0.75 to +0.85
   * - Derate on the unshared clock branches (about 1.5 ns)
     - -0.08
   * - DOUT wire to a register beside the pins
     - up to -0.1
   * - Slack
     - 0.4 to 0.6

The read is 0.17 ns short before the advance and closes at 10 ns only
through it. At 11.111 ns, the period of the 90 MHz grade, the same items
leave 0.94 ns before the advance and 1.4 to 1.7 ns of slack. Above about
105 MHz the advance would have to pass 1 ns, which the paths into the macro
pay.

The table reads about 0.2 ns above the routed layouts. Run f10 of release
1.1.1, with advances of 0.751 to 0.803 ns, gave +1.331 ns on its worst
macro read at 11.111 ns, and its base layout timed at 10 ns with the
sign-off's parasitics gave +0.220 ns on the same class (bank 2). The aim
of the advance was raised from 0.75 to 0.80 ns for this path.

The advance costs setup on the paths into the macro. The worst of them
ends at ``A_MEN`` (setup up to 0.54 ns), which leaves
10 - 0.33 - 0.9 - 0.54 = 8.23 ns, or about 7.8 ns after the derate, for
the launching register, the grant logic and the wire (9.34 and 8.9 ns at
11.111 ns). The grant was planned at under 4.5 ns. In the first placement
at 11.111 ns the address path was the longest into the macro instead,
from the queue head's read pointer through the tear guard and the arbiter,
with about 0.4 ns left once the advance is taken off, and the enables kept
about 1.5 ns (run record *First synthesis*). The first routed layout, at
depth 4 and 11.111 ns, met setup with a macro read as its worst path
(+1.10 ns). The base's guard paths into the macros kept +1.77 to +2.26 ns
in run f5 at 11.111 ns, which gives 0.66 to 1.15 ns at 10 ns.

Hold into the macro pins is where the advance matters most. The data path
must be at least the pin's hold plus 0.05 ns of hold uncertainty and about
0.08 ns of derate, less the advance. The launching flip-flop gives at least
0.34 ns (clock to Q of ``sg13g2_sdfrbpq_1`` at the slow corner, derated).

.. list-table::
   :header-rows: 1

   * - Pin (slow corner)
     - Worst hold
     - Path needed, advance 0.6 ns
     - Path needed, advance 0.8 ns
     - Path needed, advance 0.9 ns
     - Left for wire or hold buffers
   * - ``A_DIN``
     - 1.09 ns
     - 0.62 ns
     - 0.42 ns
     - 0.32 ns
     - 0.28 ns to none
   * - ``A_ADDR``
     - 1.01 ns
     - 0.54 ns
     - 0.34 ns
     - 0.24 ns
     - 0.20 ns to none
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.57 ns
     - 0.10 ns
     - none
     - none
     - none

Hold does not depend on the period, so the speed grade changes it only
through the advance. At the fast corner the advance shrinks with the tree's
delay (estimate, from the ratio of the flip-flop's clock-to-Q delays), the
worst hold falls to 0.48 ns and clock to Q to 0.16 ns. In the first routed
layout the advance was 0.30 to 0.33 ns at the fast corner for 0.70 to
0.75 ns at the slow one, and hold passed there. The aim of 0.80 ns gives
about 0.36 ns at the fast corner, against 0.34 to 0.41 ns of hold at the
macro pins at the tree's clock slew. Over the Liberty's range a path into
the macro then needs at most about 0.1 ns beyond the launching flip-flop's
clock to Q, which wire or a hold buffer gives. Hold into the macro pins at
the fast corner is checked again on every layout of release 1.2.

Ports, crossings and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The share of each port outside the block is fixed in nanoseconds, because
the logic outside does not get faster with the block. A faster clock
therefore comes off the inside share in full. The shares count from the
mean clock arrival at the block's registers, as the integration note
describes, and the inside share below is the period less the outside share
and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside at 10 ns
     - Inside at 11.111 ns
   * - Links (``lnka_*``, ``lnkb_*``)
     - ``clk``
     - 4.4 ns
     - 5.27 ns
     - 6.38 ns
   * - Pixel stream (``pix_*``) and ``te``
     - ``clk``
     - 5.0 ns
     - 4.67 ns
     - 5.78 ns
   * - AXI4-Lite (``axi_*``)
     - ``axi_clk``
     - 11 ns
     - 8.67 ns
     - 10.89 ns
   * - Scan ports of chains 1 to 7 and ``scan_en``, functional mode
     - ``clk``
     - 5.0 ns
     - 4.67 ns
     - 5.78 ns
   * - Scan ports of chain 0, functional mode
     - ``axi_clk``
     - 5.0 ns
     - 14.67 ns
     - 16.89 ns
   * - Every input and output, shift and capture
     - both, 40 ns
     - 16 ns
     - 23.67 ns
     - 23.67 ns

Every AXI port path starts or ends at an ``axi_clk`` register, so it
carries the 0.33 ns of one clock. The 0.53 ns that includes the pin skew
applies only to paths between the two clocks. An AXI input that reached a
``clk`` register would be captured one ``clk`` period after its launch,
less than its outside share, so no AXI port has such a path. The reset
pins reach only the first stage of their synchronizers, within the 2 ns
of *Clocks and resets*.

A crossing between ``clk`` and ``axi_clk`` has one ``clk`` period for
setup, 10 ns less 0.53 ns of uncertainty and about 0.3 ns of derate skew
between the two unshared trees. Its hold check carries 0.25 ns of
uncertainty and the same skew at any period, which hold buffers on the
crossing registers cover.

The latch of a clock gate closes at the rising edge, so the enable's setup
check at ``GATE`` has a full period of the gate's clock. Each gate drives a
subtree and is clocked 0.7 to 0.9 ns before its flip-flops, which the
check pays. The worst check of the ``clk`` gates, +3.27 ns in run f10 at
11.111 ns, gives about +2.16 ns at 10 ns. The register file's read-data
gate is on ``axi_clk`` and loses 2.222 ns with its clock. The hold side
of the check does not depend on the period (+0.34 ns at the fast corner in
f10).

Line latency
~~~~~~~~~~~~

The line latency is counted from the edge that samples ``pix_line_req`` to
the edge that samples the row's first ``pix_valid``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - line request registered into the first read request and the scan
       row (the tear guard takes effect here)
   * - 2
     - SRAM access, granted in the cycle before
   * - 3
     - bank read register
   * - 4
     - row mux register (5:1)
   * - 5
     - final mux register (2:1), which is a slot of the pixel FIFO
   * - 6
     - output register, one RGB565 pixel with the expansion after it
   * - 7
     - first pixel sampled: 6 cycles after edge 1

A scan read that meets a granted merge write-back waits one cycle in a
register of the bank, which gives 7 cycles. Because only one merge is in
flight per bank, it never waits twice. The bound is 7.

Throughput
~~~~~~~~~~

The workload has both links write a full frame over the same rows at once
(``PRIO`` = 0), in memory writes of 80 rows, each link delivering a word
every cycle. Both hosts start while ``te`` is high after the core reset,
and the panel model requests row 0 3,200 cycles later, then a line every
800 cycles, with row 0 of each later frame five line periods after row 239
(``te`` high for about 3,670 cycles). The figure counts the cycles from
link A's first pixel word to its last word written to a bank.

Two pixels a cycle per link make one 64-bit word every other cycle, so the
two links together bring one word a cycle into the one bank that holds the
row they are writing. That bank runs at its full rate, and each scan read
that lands in it costs the writers a cycle that is never recovered. The
writers cover a row in 160 cycles, five times as fast as the scan, and
start in blanking, so they stay ahead of the tear guard.

The requirements ask for one word a cycle while scan-out runs, so that one
host's frame lands in 38,400 cycles. Our bound of 39,168 departs from that
figure, because the banks are single-ported and the scan reads share the
writers' bank. A scan read that falls there takes a cycle from the writers,
and a deeper queue only delays the loss, since the bank is then asked for
one access every cycle. Outside those cycles the links do sustain one word
a cycle. The bound is therefore a budget of the requirement's figure, not
a change of target: the 38,400 cycles of pixels, plus the packet overhead
and pipeline latency that an idealized figure leaves out, the scan reads
that fall in the shared bank, and a spare.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Pixels: 76,800 at two a cycle on link A
     - 38,400
   * - Packet overhead: two gaps of 7 bytes between the three memory
       writes, and a byte lost at two burst ends
     - 4
   * - Pipeline latency of link A's last word, including its wait behind
       link B's word in the same bank
     - 20
   * - Scan reads in the shared bank (a count of the reads that fall in
       the writers' bank, over several phases of the line requests)
     - 480
   * - Spare
     - 264
   * - Bound
     - 39,168

A writer that does catch the scan proceeds at the line rate, as the guard
requires.

The writers stay ahead only if the vertical blanking lets them finish
every row that the guard holds when row 0 is requested, rows 0 to
GUARD + 1. A word of those rows that the bank has not written by the edge
that takes the row 0 line request is late. It waits in its bank's queue
until the scan has passed its row, which is at the line request of row
GUARD + 2, and then lands. What the link does meanwhile depends on how
many words are late:

* Up to three late words fit in the queue, which holds three. The link goes
  on with the next rows at full rate, and the scanned frame shows the old
  image in the late words of row GUARD + 1 only. The next frame shows every
  new word.
* A fourth late word stays in the packer's output register, and the link
  stalls behind it. The writers then follow the scan at the line rate for
  the rest of the frame (about 240 line periods instead of 39,168 cycles),
  and the scanned frame shows the new image above the first late word and
  the old one from it on, to the end of the rows that the write covers.

The links fill one row in 160 cycles, and link A's last word of a row lands
about 20 cycles after it leaves the link, as in the budget above, where it
waits behind link B's word in the same bank. The time from the rising edge
of ``te`` to the row 0 line request must therefore be at least
160 x (GUARD + 2) + 20 + h cycles, where h is the time from that edge to
link A's first pixel word (about 2 cycles for the header of a memory
write, and about 6 more for a column and a page command sent before it). The blanking between
frames adds no scan reads, and the packet overhead of the budget falls
after row 79, so neither enters:

.. list-table::
   :header-rows: 1

   * - GUARD
     - Rows to finish before row 0
     - Minimum ``te`` high, h = 2
   * - 0 (base revision)
     - 0, 1
     - 342 cycles
   * - 1
     - 0 to 2
     - 502 cycles
   * - 2
     - 0 to 3
     - 662 cycles
   * - 3
     - 0 to 4
     - 822 cycles

Link A writing alone waits behind no other word. Its word is then late
exactly when link A takes the word's last pixel fewer than 8 cycles before
the edge that takes the row 0 line request, so the lone writer's minimum is
160 x (GUARD + 2) + 8 + h cycles, 12 cycles (six words) below the table.
``test=review`` places the request 1, 4, 5 and 8 cycles below it, which
makes 1, 2, 3 and 4 words late, at h = 8 (a minimum of 336 cycles at
GUARD 0 and 816 at GUARD 3).

The requirements do not fix the panel's blanking, so this is a condition on
the panel for the bound to hold. The workload gives the writers 3,200
cycles before its first row 0 request, and they are about 19 rows ahead
when the scan starts, so its figure is the same at every GUARD value. No
run has a blanking below the minimum. The workload also reports the longest line latency, against the
bound of 7. Full-width frames make no merges, so a directed test sends
partial words into the scan row's bank to reach the 7-cycle case.

At a queue depth of 3 the workload measures 38,806 cycles, 362 under the
bound, and a line latency of 6 on every line. At depth 4 it measured
38,766. The ECO revision's workload at GUARD 3 measures the same 38,806
cycles.

Engineering change
------------------

The ECO revision makes the tear guard's width programmable. We kept the
guard compare of the base in a small module of its own in each bank
(``tear_guard``), so that the change stays inside it and the units that
feed it. The change is held as patches on a copy of the base's RTL and
testbench, and ``make eco-src`` builds that copy, so the base's sources
stay as they are. In release 1.1 the patches apply to the clock-gated base
without fuzz, and the stage runs again on its routed database. From release
1.2 the change adds 26 flip-flops and widens one compare in each bank:

* In the register file, ``cfg_guard[1:0]`` holds ``CTRL.GUARD`` (bits 5:4,
  reset 0), written with ``PRIO`` under ``axi_wstrb[0]``. The slave holds
  write data that arrives before its address, so ``w_guard[1:0]`` is added
  beside ``w_prio``. Reads of ``CTRL`` return the field.
* In the scan-out, the core's copy ``guard[1:0]`` is loaded like ``prio``:
  from ``cfg_guard`` while the core is in reset and at the line request for
  row 0. ``STATUS`` bits 19:18 show it.
* Each bank has a copy of its own, ``g_bank[i].guard_copy[1:0]``, placed
  beside its arbiter. It loads ``cfg_guard`` at every ``clk`` edge while
  ``scan_active`` is low and holds while a frame is scanned. It feeds the
  bank's ``tear_guard`` as the new 2-bit input ``guard``. The compare keeps
  the base's row differences ``a_ahead`` and ``b_ahead`` as they are, and
  compares them with GUARD + 1 for writes and GUARD + 2 for merge reads
  instead of the constants 1 and 2.

The compare now has a register operand where the base had a constant. It
sits on the path from the queue head through the tear guard and the arbiter
to the macro's address pins, which was the longest into the macro in the
first placement (see *SRAM read and hold*). Sizes, scan chains, timing and
sign-off figures elsewhere in this note are the base revision's.

Up to release 1.1.1 the scan-out's copy fed all ten compares. Its path to
bank 9's ``A_DIN`` crossed the spine in one cycle and kept +1.000 ns at
11.111 ns, about 0.11 ns short at 10 ns. The bank copies make that path
local to each bank. A bank's copy equals the scan-out's copy whenever a row
is guarded, because both load ``cfg_guard`` as it was before the edge that
takes the row 0 line request, and neither loads again until blanking. While
``scan_active`` is low no row is guarded, so the copy's value does not
matter there. The copies take ``cfg_guard`` in one hop. A copy passed on
from the scan-out's copy, or loaded from a register stage of ``cfg_guard``,
would lag by that stage, and the first grants of a frame in rows 2 to 5
would then see the old width. A ``CTRL`` write one ``clk`` cycle before the
row 0 request must still take effect (see *Configuration*), so no stage fits
there. The paths from ``cfg_guard`` and from the scan-out's blanking flag to
the copies are flop to flop with only the load multiplexer, and have a
whole ``clk`` cycle.

We prove the change's guard broadcast equal to that of release 1.1.1 with
``make guard-proof``. Both tops are read whole and cut to the cone of the
compared signals, which are every hold output of the ten compares, the
scan-out's ports and its signals to the banks. The core reset,
``cfg_prio``, ``cfg_guard``, the banks' read data and each compare's head
rows are free inputs in every cycle. The miter is proved without a bound,
and three faulty copies fail it at the hold outputs: a copy passed on from
the scan-out's copy, a copy that still loads during row 0's scan, and a
copy loaded from a register stage of ``cfg_guard``. The two patches change
the same lines in every file but ``dsib.sv``, which the proof's script
checks. Outside the cut the two revisions are therefore the same logic
with the same inputs in every cycle, so their ports are equal too.

Each new flip-flop joins a clock leaf of the same tree as a base flip-flop
beside it, so a flop of a gated register would join a leaf of that
register's gate. The six flip-flops of release 1.1 stand beside ungated
ones (``cfg_prio``, ``w_prio`` and the core's ``prio``, each narrower than
eight bits), and each bank's copy beside the arbiter's ungated
``turn_b``. The stage's log names the leaf and the scan chain of each.

Metal revision
--------------

In releases 1.3 and 1.4 the first chip had a third revision, the metal
revision, made in metal alone on the ECO revision's routed database from
an inverter and a 2-input NAND of the register file's spare island. Its
only change was ``CTRL.GUARD`` resetting to 1, which went against the
requirements' default of one row, and it was withdrawn. Its patches and
scripts (``eco/metal/``, ``flow/metal.tcl``, ``tools/hooks/metal.tcl``,
``scripts/compare_nets.py``, ``scripts/compare_gds_layers.py``,
``tests/metal_resets/``, ``tests/cases/metal_stage/`` and
``signoff/dsib_metal.toml``) stay in the tree outside the build and CI, and
run at commit 729814e. The spare-cell islands stay in the base
(*Spare cells*).

With the metal revision gone, nothing holds the first chip to the front
end of release 1.3's ECO revision. The base is laid out again from the
current RTL, and the ECO stage runs again on that layout. Release 1.2 stays buildable from commit
ec76801 (run f11).

Compact derivative
------------------

From release 1.4 the block also serves a second chip, whose floorplan
places the PLL beside the block rather than in a corner of it. For that
chip we lay the block out again as a level of its own, ``dsib_compact``,
on a plain rectangle without the north band. In the base that band exists
because the keep-out's height sets the die's, and it holds only the
register file and the AXI slave, which the derivative moves into the
spine. Nothing of the derivative reaches the first chip's levels (*Stage
keys* below).

The derivative carries the ECO revision's function. Its sources are the
ECO revision's (the base RTL with ``eco/rtl.patch`` applied, as ``make
eco-src`` builds it) with the memory self-test added (*Memory self-test*).
``make compact-synth`` synthesizes them afresh with the base's script,
which gave 28,434 cells and 8,721 registers in release 1.4, before the
self-test. ``make compact`` lays them out from the start in
``build/compact/`` with the base's stage scripts and the derivative's own
settings, ``flow/compact.mk``. No ECO stage, spare rewiring or frozen
table is involved. The sign-off configuration
``signoff/dsib_compact.toml`` includes the locked limits
``signoff/dsib_compact.limits.toml`` and runs the derivative's own design
file, ``compact/design.json``. Clocks, modes, ports, port budgets, reset lengths, the macro wrapper, the eight scan
chains and the clock gating are those of the sections above.

The settings that differ from the base's ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Base
     - Derivative
   * - ``FP_DIE_WIDTH`` x ``FP_DIE_HEIGHT``
     - 4,365.72 x 2,910.60 um
     - 4,290.84 x 2,037.42 um
   * - ``FP_KEEPOUT_WIDTH`` x ``FP_KEEPOUT_HEIGHT``
     - 1,387.68 x 915.60 um
     - 0 x 0
   * - ``FP_UTILIZATION``
     - 0.52
     - not set (reported only)
   * - ``FP_SPINE_HEIGHT``
     - 700 um
     - 700.86 um
   * - ``FP_CHANNEL``
     - not set (the width leaves 69.9 um)
     - 45 um
   * - ``FP_REGISTER_WIDTH``
     - 200 um
     - 0
   * - ``PLACE_DENSITY``
     - 0.60
     - 0.75
   * - ``SPARE_CENTROID``, ``SPARE_REACH_UM``
     - not set (all of a unit's cells, no reach islands)
     - ``flops``, 300 um
   * - ``FP_PIN_TABLE``
     - ``flow/abstract_1_1_1.txt``
     - ``flow/compact_pins.txt``

Derivative outline
~~~~~~~~~~~~~~~~~~

The requirements' outline (3:2, 52 % utilization, a keep-out of a tenth of
the die) belongs to the first chip and still holds for ``dsib`` and
``dsib_eco``. The derivative's outline targets are its
own: an area of at most 8.75 mm2, no keep-out, and the pin edges of
*Derivative pins* below. Its utilization and aspect are reported by the
floorplan check, not bounded.

The bound of 8.75 mm2 is the locked limits' ``die_area_um2`` goal (at most
8,750,000 um2, with no lower bound). Note that the plan's targets for
release 1.4 still name 8.6 mm2. That figure came before the plan's review,
which raised the bound to 8.75 mm2 (design review, D1), and the project
follows the review and the limits.

The die's height is the two macro rows, the spine and the core margins:

.. code-block:: text

   height = 41.58 + 2 x 626.70 + spine + 41.58 um

We keep the spine of the base, the only one that the base's runs routed.
The core holds 517 rows of 3.78 um (1,954.26 um), so the spine is
700.86 um and the die 2,037.42 um high. The base's runs argue against a
shorter spine. There a 620 um spine spilled about 5,000 cells into the
north band and a 560 um one overflowed at global route, while the
derivative has no band to spill into and moves the register file, the AXI
slave and the ``axi_clk`` tree into the spine.

The width is set by the area bound. Five macros of 784.48 um, the 150 um
middle gap and three narrow channels of 45 um need 4,207.40 um, which we
round up to whole sites of 0.48 um (8,766 sites, 4,207.68 um). With the
margins the die is 4,290.84 um wide. The rows then snap the core inward to
the site grid, from x 41.76 to 4,248.96 um (4,207.20 um), which leaves
channels of 44.93 um, where the base has about 70 um. The narrow channels
carry only the macros' 20 um halos and the grid's straps, because every
macro pin faces the spine, so they can be narrowed without taking routing
room from the banks.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 4,290.84 x 2,037.42 um, 8,742,243 um2 (8.742 mm2, base 12.71 mm2)
   * - Core
     - 4,207.20 x 1,954.26 um, 8,221,963 um2
   * - Aspect
     - 2.106:1
   * - Spine
     - 700.86 um
   * - Middle gap, narrow channels
     - 150 um, 44.93 um
   * - Cell area at the floorplan
     - 745,274 um2 (flip-flops as scan flip-flops)
   * - Macro area
     - 4,916,336 um2
   * - Utilization at the floorplan
     - 68.86 % of the core

The die stays 7,757 um2 under the bound. One more row would add
16,219 um2, so the outline has no row to spare.

Floorplan study
~~~~~~~~~~~~~~~

Under the bound every 100 um of width costs about 45 um of spine, so the
spine's height, the channels and the die's width were settled together by
runs at global route on three outlines (run record *Compact derivative:
floorplan study*). The timing figures come from global route and are
estimates.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Spine
     - Channels
     - Area
     - Overflow
     - Tightest tile
     - Densest strip
     - Setup, hold
   * - A
     - 4,290.84 x 2,037.42
     - 700.86 um
     - 45 um
     - 8.742 mm2
     - 0
     - 94 %
     - 60.3 %
     - +0.40 ns, +0.05 ns
   * - B
     - 4,365.72 x 2,003.40
     - 666.84 um
     - 69.9 um
     - 8.746 mm2
     - 2
     - 97 %
     - 59.3 %
     - +0.45 ns, +0.04 ns
   * - C
     - 4,290.84 x 2,003.40
     - 666.84 um
     - 45 um
     - 8.596 mm2
     - 6
     - 97 %
     - 58.9 %
     - +0.39 ns, +0.03 ns

In all three the worst path is a bank's memory read, from ``A_DOUT`` to
``rd_data``, and the tightest tiles lie in the spine's centre, around x
2,100 um and y 1,150 um. We take A. It is the only outline without
overflow, and it keeps the base's 700 um spine, which the first chip has
proven.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The macro rows, their orientation and bank order, the bank controllers
along the macro pin edges, the links at the spine's ends and the scan-out
at its centre are as in the base (*Macro rows and spine*). Without a
keep-out there is no north band. The north row's top edge is the core's top
edge, and no row of cells lies above it. The north edge of the die
therefore lies on the north row, whose macros block Metal1 to Metal4 and
carry the grid's Metal5 straps. The AXI, clock and reset pins stand over
the north row's middle gap (x 2,485.12 to 2,635.20 um), and their nets
drop through the gap to the register file and the AXI slave, which sit at
the gap's foot in the spine. The centroid of the register file's
flip-flops lies at (2,569, 1,318) um. The pixel stream, ``te`` and the test
ports stay over the south row's middle gap, as in the base.

Derivative pins
~~~~~~~~~~~~~~~

Every signal pin is a 0.2 x 0.72 um rectangle at the die edge, on Metal5
or below. ``scripts/compact_pins.py`` writes the pin table
``flow/compact_pins.txt`` from ``flow/compact.mk`` and the first chip's
abstract table, and the floorplan places each pin from it as the base does
from its own. ``make compact-pins`` writes the table again after a change
of outline. The table follows three rules:

* Link A keeps its places on the west edge, and link B its heights on the
  east edge, both at the spine's height.
* The 48 south pins (``pix_*``, ``te``, ``scan_*``, ``test_mode``) keep the
  base's order, layers and spacing, and move 49.92 um west with the south
  row's middle gap.
* The 110 north pins (106 AXI pins, ``clk``, ``axi_clk``, ``rst_n`` and
  ``axi_rst_n``) stand 0.96 um apart over the north row's middle gap,
  alternately on Metal2 and Metal4, so that pins on one layer are 1.92 um
  apart with a free track between them. They are centred on the gap with
  ``clk`` at x 2,560.32 um and take x 2,505.60 to 2,610.24 um, clear of the
  macros' halos. The write channel (AW, W, B) lies west of the clocks and
  resets and the read channel (AR, R) east of them, so each channel's nets
  drop through their own half of the gap.

The integration notes (*Compact derivative*) give each edge's pins,
layers and places.

Derivative clocks
~~~~~~~~~~~~~~~~~

``clk`` enters over the north gap. A drop of four ``sg13g2_buf_16`` takes
it down the gap to the spine's centre at (2,560.2, 1,018.7) um, where the
register and memory trees start as in the base (*Clocks*). The clock
stage leaves out the base's drop points above the north row, which would
fall outside the core. ``axi_clk``'s tree starts at the gap's foot beside
the register file and is padded at its root by three delay cells.

At the slow corner the mean latency of ``axi_clk`` is 2.352 ns against
``clk``'s 2.395 ns, well inside the 0.2 ns that the crossings allow and the
flow's aim of 0.1 ns. The memories are clocked 0.825 to 0.865 ns ahead of
their banks' registers, inside the range of 0.6 to 0.9 ns. These are the
clock stage's figures with placement parasitics.

Derivative power grid
~~~~~~~~~~~~~~~~~~~~~

The grid is built by the base's script (``flow/pdn.tcl``) unchanged. With
no keep-out the TopMetal1 and TopMetal2 ring closes around the whole core,
and the straps run the full die. The ring is fed from its west and east
sides. The sign-off's feed points stand every 200 um along the ring's
TopMetal1 sides, from y 100 to 1,900 um, and the integration notes give
their x positions. Layers, TopMetal2 spacing and the 3 % IR-drop limit are
held as in the base, and the IR drop is taken at the counted macro power.
The derivative runs the same workload with the same macro accesses, so its
configuration sets the ECO revision's share of 0.4123 mW a macro
(*Power*), and the own count holds it to the run as for the other levels.

Derivative spare cells
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the 16 unit islands of *Spare cells* with their cell
mix and ties, but places them by a rule of its own. In release 1.3 the
register file's island stood at the centroid of all the unit's cells,
about 390 um from ``cfg_guard[0]``, so the metal change's wires reached
Metal5. The first chip keeps that rule. The derivative's rule
(``SPARE_CENTROID=flops``, ``SPARE_REACH_UM=300``) works in two steps:

#. Each unit's island stands at the centroid of the unit's flip-flops,
   since a late change mostly reaches registers.
#. Reach islands are added until every flip-flop is near an island. The
   flip-flops are counted in 50 um bins, and each new island takes the bin
   centre that covers the most flip-flops still farther than 270 um
   (Manhattan) from every island. The step keeps a tenth of the 300 um
   reach in hand for legalisation and for later moves by timing repair.
   The reach islands are ``reach0`` to ``reach23`` in the cells' names
   (``spare_reach0_nand2_0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Limit held by the floorplan check
   * - Islands
     - 16 unit islands and 24 reach islands, 40 in all
     - all 16 unit islands, each island with the mix and the four ties of
       *Spare cells*
   * - Cells
     - 880 (18 logic and 4 tie-low cells an island), 6,894.7 um2
     - at most eight inputs to a tie
   * - Share of the final layout's cells
     - 2.16 % (880 of 40,659)
     - 1 to 3.5 % of every cell but fill and decap cells
   * - Unit island from its unit's flip-flop centroid
     - 24.9 um at most (bank 8)
     - 60 um for its farthest cell
   * - Farthest flip-flop from an island's centre
     - 288.5 um
     - 300 um (Manhattan)
   * - Register file's island from ``u_regs.cfg_guard[0]``
     - 21 um (about 390 um in release 1.3's base)
     - none

Repair stage
~~~~~~~~~~~~

The derivative's layout has one stage more than the first chip's, a repair
stage after routing (``flow/repair.tcl``). It is needed because the layout
tool's own antenna check passes nets that OpenROAD's check, which the
sign-off runs, fails. The first routed derivative had one such net, at
bank 8's macro address pin ``A_ADDR[2]``, with a cumulative Metal4 ratio of
211.86 against 200. The stage works in three steps:

#. OpenROAD checks the routed DEF and lists every violated pin as its net,
   instance and pin (``scripts/antenna_nets.tcl``).
#. The stage puts an ``sg13g2_antennanp`` diode beside each listed pin,
   legalises the diodes with every other cell held, and routes only the
   nets that gained a diode again.
#. OpenROAD checks the repaired DEF, and the stage fails if it lists any
   pin.

The finishing stage then reads the repair stage's database. A diode
changes the front end, which a change in metal alone must avoid. The
derivative is laid out from the start, so it may add diodes.

Derivative targets
~~~~~~~~~~~~~~~~~~

Every target of the first chip's revisions holds for the derivative at
100 MHz: setup and hold in ``func``, ``shift`` and ``capture`` at every
corner, the port budgets, the clock-gating checks, clock slew, throughput
and line latency, IR drop at the counted macro power, the routing layers,
TopMetal2 spacing, and DRC and LVS with no waiver. The limits file repeats
the first chip's figures with the area goal added. The targets of its own
and the checks that hold them:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Checked by
   * - Die area
     - at most 8.75 mm2 (8,750,000 um2)
     - the sign-off's ``die_area_um2`` goal, the floorplan check
   * - Outline
     - no keep-out, rows over the whole core but the macros, halos and
       narrow channels, the north row on the core's top edge
     - the floorplan check
   * - Pins
     - the edges and layers of *Derivative pins*
     - the floorplan check, ``make compact-abstract``
   * - Spare cells
     - the limits of *Derivative spare cells*
     - the floorplan check
   * - Utilization, aspect
     - reported only
     - the floorplan check
   * - Frame energy
     - at most 36,747 nJ, 5 % over release 1.4's 34,997 nJ (run f15). In
       release 1.4 the bound was 37,529.1 nJ, 5 % over the metal
       revision's 35,742 nJ in release 1.3 (run f13).
     - the own count (``make macro-power``)
   * - Equivalence
     - the routed netlist equal to the derivative's RTL, the ECO
       revision's with the self-test
     - ``make compact-equiv``
   * - Abstract
     - ``SIZE``, obstructions on Metal1 to TopMetal2 and the ``OVERLAP``
       shape over the whole die, pins as the derivative's table
     - ``make compact-abstract``
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF and SDC built and read back
     - ``make views-compact``

``scripts/check_floorplan.py --level dsib_compact`` takes its targets from
``flow/compact.mk`` and the derivative's limits. Besides the rows above it
holds the core margins, the macro rows, the spine within a row and the
channels within 1 um of their settings, the scan chains and the bank
strips, as for the base. These
checks run on the derivative:

* In CI, on the placed layout: ``compact-place``, ``compact-check-place``,
  ``compact-check-floorplan``, ``compact-floorplan-faults``,
  ``compact-place-equiv`` (the placed netlist against the derivative's
  RTL), ``compact-early`` and ``compact-abstract-cases`` (a small case, no
  layout needed).
* In ``make signoff``, on the finished layout: the sign-off run,
  ``compact-equiv``, the TopMetal2 spacing check, the floorplan check on
  the final DEF, ``compact-floorplan-faults``, the four-state check, the
  scan shift through every chain, ``compact-abstract-faults``,
  ``views-compact``, ``compact-clock-gates`` and the own macro power
  count.

``make compact-floorplan-faults`` shows the floorplan check failing on
five damaged copies of the placed DEF (a keep-out left in, rows cut, a pin
on the wrong edge, a flip-flop beyond reach, an island's mix), and
``make compact-abstract-faults`` the abstract check on 13.

Stage keys
~~~~~~~~~~

The derivative's settings, island rule and checks are its own, and the
first chip's levels keep ``flow/config.mk``. Each stage's key holds the
scripts that the stage runs and sources, the files that they read and the
values of the settings that they take (``STAGE_FILES_<stage>`` and
``STAGE_SETTINGS_<stage>`` in the Makefile).
From release 1.5 they also hold the layout tool's command line from
``tools/tools.mk``, its thread count included. The Makefile itself is not
in the floorplan's key, so the derivative's targets rebuild nothing of the
first chip.

Memory self-test
----------------

From release 1.5 the compact derivative tests its own frame memory. The
second chip's safety concept asks for a test of the frame memory at
power-up, because link A's CRC protects the link and not the memory that
holds the telltales it writes. Production test asks for a structural test
of the memories as well. Up to release 1.4 every ``A_BIST_*`` input of the
macros is tied off, and the memories can be reached only through the links
and the pixel stream, which cannot run the read and write of one word in
consecutive cycles that a March element needs. The self-test (MBIST) runs
March C- on all ten macros at once through their own BIST ports, so every
functional path into the macros stays as in release 1.4. The level name,
limits, die, pin table and outline of ``dsib_compact`` stay release 1.4's,
and the first chip's revisions keep the tied-off wrapper.

The derivative's sources are a patched copy, as the ECO revision's are, so
no file that the first chip builds from changes. The copy in
``build/compact/src`` is the ECO revision's sources (RTL and testbench)
with ``compact/rtl.patch`` and ``compact/tb.patch`` applied, and with ``compact/rtl/mbist_ctrl.sv`` and
``compact/rtl/mbist_bank.sv`` added. ``compact/design.json`` is the
derivative's design file, and ``compact/tests/`` holds the self-test's unit
bench. The ECO revision's bench already fills the sign-off's twelve
runs, so the self-test cases join existing runs and no case is dropped.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Place
     - Holds
   * - ``mbist_ctrl``
     - 1
     - spine, beside the register file
     - start detection, the drain wait, the March sequence (address,
       operation, background) and the broadcast registers
   * - ``mbist_bank``
     - 10
     - inside ``bank_ctrl``, beside the macro's pins
     - one more register stage of the broadcast, the flip-flops that drive
       the macro's BIST pins, the compare, the fail flag and the count

``mbist_ctrl`` drives ``hold`` (links held, scan-out stopped), ``busy``,
``done`` and the broadcast ``bc_run``, ``bc_take``, ``bc_bist_en``,
``bc_men``, ``bc_wen``, ``bc_ren``, ``bc_addr[10:0]``, ``bc_lo``,
``bc_hi`` and ``bc_flip[9:0]``, every bit of which is 0 while ``bc_run`` is
0. Its input ``quiet`` is high while no word stands at either window
generator's output, every bank's queues are empty and no merge is busy.

Algorithm
~~~~~~~~~

The test runs March C- over all 2,048 words of every macro, the same
address and operation to all ten macros in each cycle. Up is address 0 to
2,047 and down is 2,047 to 0. March C- leaves the order of the first and
last elements free, and both run up.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations on each word
     - Cycles in a pass
   * - E0
     - up
     - w0
     - 2,048
   * - E1
     - up
     - r0, w1
     - 4,096
   * - E2
     - up
     - r1, w0
     - 4,096
   * - E3
     - down
     - r0, w1
     - 4,096
   * - E4
     - down
     - r1, w0
     - 4,096
   * - E5
     - up
     - r0
     - 2,048
   * - Pass
     -
     - 10 operations, 5 reads and 5 writes
     - 20,480

The macro is single-ported, so each operation takes one cycle and a
read-then-write element takes two cycles a word. The elements follow each
other with no idle cycle. Pass 0 takes the physical checkerboard as the
value 0 and its inverse as 1, and pass 1 takes all zeros as 0 and all ones
as 1. Two passes of 20,480 operations give the 40,960 operation cycles of a
test, in which each macro sees 20,480 reads and 20,480 writes. The last
element of pass 1 reads solid 0, so a test leaves every word at 0 and the
frame black. The test covers the 128 words of each macro that the frame
never uses.

The length counts ``clk`` cycles from the edge that takes the start to the
edge that sets ``DONE``:

.. code-block:: text

   N_test  = N_drain + 40,960 + 8 + N_tail
   N_drain = N_quiet + 16
   N_fixed = 16 + 8 + N_tail = 28 cycles

``N_quiet`` is the wait until ``quiet`` first holds, 0 on an idle block and
bounded under *Self-test sequence*. The 16 cycles are the quiet window of
the drain, the 8 are two cycles on each side of the rise and the fall of
``A_BIST_EN``, and ``N_tail`` (4) is the compare pipeline after the
last read. The RTL sets ``N_tail`` and the unit bench measures ``N_test``.
An idle block's test takes 40,960 + ``N_fixed`` cycles, about 410 us at
100 MHz, and the length must lie within 1 % of the formula.

Physical background
~~~~~~~~~~~~~~~~~~~

The checkerboard is taken from the macro's physical array, as the
datasheet's section *Physical Layout* gives it, so that cells that are
neighbours in the array hold opposite values. The datasheet prints its
scrambling with constants that do not fit this macro, and the project reads
them as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Printed in the datasheet
     - Read for the 2,048 x 64 macro
   * - Array
     - 2 x 128 horizontal x 2048 vertical bit cells
     - two sub-arrays of 128 columns either side of the row decoders,
       512 rows (131,072 cells)
   * - Row
     - ``ya[8:0] = ADDR[11:2]``, ``ya[j] = not(y[j])``
     - physical row y = NOT ``ADDR[10:2]``
   * - Word column
     - ``xa[1:0] = ADDR[1:0]``, ``xa[i] = x[i]``
     - x = ``ADDR[1:0]``, four words a row
   * - Column of bit d
     - d < 12: d x 32 + 31 - x, else d x 32 + x
     - d < 32: d x 4 + 3 - x, else d x 4 + x

The printed constants would give 32 word columns a row and 12 bits in the
left sub-array, which fit neither the macro's two column address bits nor
its 64 bits, and an 11-bit address has no ``ADDR[11]``. The reading keeps
the printed structure: each bit has one column for each of the four words
of a row, and the left sub-array holds bits 0 to 31 mirrored about the
row decoders, as the datasheet's note on mirroring says. It rests on the
datasheet's text alone, since the kit's layout of the array was not
examined. If the reading were wrong, pass 0 would not be a physical
checkerboard, and bridges between neighbours would go untested while
every other fault class below stays covered.

In pass 0 the cell at column c and row y holds D XOR ((c + y) mod 2) for
the March value D, and in pass 1 it holds D. The row's lowest bit is NOT
``ADDR[2]``, and the column's lowest bit is NOT ``ADDR[0]`` in the left
sub-array and ``ADDR[0]`` in the right one, so every half-word holds 32
equal bits:

.. list-table::
   :header-rows: 1

   * - Pins
     - Net
     - Pass 0
     - Pass 1
   * - ``A_BIST_DIN[31:0]``
     - lo
     - D XOR ``ADDR[2]`` XOR ``ADDR[0]``
     - D
   * - ``A_BIST_DIN[63:32]``
     - hi
     - NOT lo
     - D

Each bank therefore drives its 64 data pins from two nets. In pass 0 the
words a and a + 4, which lie in neighbouring rows, hold opposite values, as
do neighbouring columns of a row: the four words of one bit, the last
column of bit d and the first of bit d + 1, and bits 31 and 32 of word
column 0 on either side of the row decoders. Diagonal neighbours hold equal
values in both passes. ``A_BIST_BM`` is tied high, since the test writes
whole words.

Expected word and FLIP
~~~~~~~~~~~~~~~~~~~~~~

At each read of word a in bank b the bank compares the 64 bits of
``rd_data`` with

.. code-block:: text

   expected(a) = {32{hi(a)}, 32{lo(a)}} XOR (FLIP[b] ? 1 << (a mod 64) : 0)

where lo and hi are the nets' values of *Physical background* for the
value D that the read expects (0 for r0, 1 for r1). A read fails
when any bit differs. Each bank keeps a sticky fail flag and a count of
failing reads that saturates at 32,767. Both are cleared when a test starts
and by the core reset.

``FLIP`` checks the checker. With ``FLIP[b]`` set a fault-free bank fails
every read, and a comparator bit that never flags passes the reads of the
words whose address modulo 64 equals its index, 32 words read 10 times a
test:

.. list-table::
   :header-rows: 1

   * - Bank
     - Failing reads in one test
   * - fault-free, ``FLIP[b]`` clear
     - 0
   * - fault-free, ``FLIP[b]`` set
     - 20,480 (every read)
   * - ``FLIP[b]`` set, comparator bit k dead
     - 20,160 (320 fewer for each dead bit)

The latent-fault test of the self-test is one test with every ``FLIP`` bit
set followed by one with none. It passes when the first gives every count
20,480 with ``FAIL`` 0x3FF and the second every count 0 with ``FAIL`` 0.
The top testbench cannot reach inside the block, and it reaches every
comparator bit's failing branch through the same two tests.

Self-test registers
~~~~~~~~~~~~~~~~~~~

The derivative's register file adds ``MBIST_CTRL``, ``MBIST_STATUS`` and
ten count registers to the map of the interface note (*Registers*).
Address bits 1:0 are ignored as for every register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x040
     - ``MBIST_CTRL``
     - RW
     - 0x00000000, by the register reset
     - bit 0 ``START``: writing 1 starts a test, under ``axi_wstrb[0]``,
       and reads 0. Bits 25:16 ``FLIP[9:0]``, one bit a bank, bits 23:16
       under ``axi_wstrb[2]`` and bits 25:24 under ``axi_wstrb[3]``. Every
       other bit is reserved and reads 0.
   * - 0x044
     - ``MBIST_STATUS``
     - RO
     - 0x00000000, by the core reset
     - bit 0 ``BUSY``, bit 1 ``DONE``, bits 25:16 ``FAIL[9:0]`` (the
       banks' fail flags). Every other bit reads 0.
   * - 0x080 to 0x0A4
     - ``MBIST_FAILS0`` to ``MBIST_FAILS9``
     - RO
     - 0, by the core reset
     - bits 14:0, the count of failing reads of bank b (at
       0x080 + 4 x b) in the last test. Every other bit reads 0.

* Writes to ``MBIST_STATUS`` and ``MBIST_FAILS0`` to ``MBIST_FAILS9`` are
  answered ``OKAY`` and change nothing, as for every read-only register.
* Every other address above 0x03C stays unmapped (0x048 to 0x07C and
  0x0A8 to 0xFFC) and answers ``SLVERR``.
* ``START`` is high for one ``axi_clk`` cycle after the write, and the
  controller takes it at the first ``clk`` edge after its rising edge, as
  the counter clear is taken (*Rules settled here*). A read of
  ``MBIST_STATUS`` accepted at the next ``axi_clk`` edge or later shows
  ``BUSY``.
* ``FLIP`` is sampled at the edge that takes the start, so a write that
  sets ``START`` and ``FLIP`` together tests with the ``FLIP`` it writes.
  A ``FLIP`` written during a test takes effect at the next start.
* ``BUSY`` is 1 from the start to the end of the test. ``DONE`` is 0 from
  the start and 1 from the end until the next start or a core reset.
  ``FAIL`` and the counts are cleared two ``clk`` edges after the start,
  since each bank takes the broadcast's run flag on a register of its own,
  so a read accepted at the first ``axi_clk`` edge after the ``START``
  write may still show the last test's result beside ``BUSY``; from the
  second edge on they read the new test's. They follow the failing reads
  during the test and hold the result from ``DONE`` until the next start
  or a core reset.
* After a test with every ``FLIP`` bit set on fault-free macros
  ``MBIST_STATUS`` reads 0x03FF0002 and every count 0x00005000. After a
  fault-free test with none set it reads 0x00000002 and every count 0.

Self-test sequence
~~~~~~~~~~~~~~~~~~

A start is taken in any state of the links and the scan-out: in a burst,
in the middle of a row, in blanking, or during the wait after an earlier
test. A start while ``BUSY`` is 1 is ignored, and the running test goes on
unchanged.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - What happens
   * - Start
     - the edge that takes it
     - ``BUSY`` 1, ``DONE`` 0, ``FLIP`` sampled, every bank's flag and
       count cleared. The links are held, the scan-out stops and the scan
       row is withdrawn from the banks.
   * - Drain
     - ``N_quiet`` + 16
     - Words in the links' pipelines, the queues and a merge in flight
       are written by ordinary grants, until ``quiet`` has held for 16
       consecutive cycles.
   * - Take
     - 2
     - The arbiters grant nothing, and every enable is low.
   * - Enable
     - 2
     - ``A_BIST_EN`` rises at the start of the phase, and every enable is
       still low.
   * - Operations
     - 40,960
     - March C-, both passes.
   * - Disable
     - 2
     - Every enable is low, and ``A_BIST_EN`` falls at the end of the
       phase.
   * - Release
     - 2
     - Every enable is still low. At the end of the phase the arbiters
       may grant again; the links are still held, so no word reaches them.
   * - Tail
     - ``N_tail`` (4)
     - The last compares are counted. At the end of the phase ``DONE``
       rises and ``BUSY`` falls, the links are released, and the
       scan-out leaves its stop in blanking with ``te`` high, all at the
       same edge.

The table counts cycles of the controller's registers. ``mbist_bank``
registers the broadcast once more, so the macro's pins see the same spacing
one cycle later.

From the start ``lnka_ready`` and ``lnkb_ready`` are held low, so a burst
waits as it would behind a full queue. The scan-out offers no further pixel
once the pixel on offer has been taken, sends no further read request and
answers no line request. Its FIFO, its reads in flight and its row state
are flushed, it returns to vertical blanking, and ``te`` is held low.
``scan_active`` to the banks is 0 from the start, as in blanking, so no row
is guarded.

With the scan row withdrawn no word waits for the tear guard, and each bank
grants its queue heads whenever its merge unit lets it. A full word is
written in the cycle of its grant. A partial word takes its merge read, its
write-back two cycles later and the next merge read from the cycle after
that, so a bank retires at least one word in every three cycles. At the
start a bank holds at most three words in each link's queue, and a merge in
flight belongs to one of them, since its entry stays at its queue head
until the write-back. The words still inside the links when their readies
fall follow into the queues within the 8 cycles of the links' pipeline, and
each adds at most three cycles to its bank's drain, so ``N_quiet`` is
bounded and the drain always ends. In the top testbench's start in
mid-traffic with a word held by the guard (run ``directed_banks``), the
test read 41,004 cycles from the ``START`` write to the ``DONE`` read,
12 more than on an idle block (40,992 with the same register access).

The 16-cycle window is twice the 8 cycles in which a link's word reaches
its bank after the link takes its last pixel (*Throughput*), so no word
released by a held link reaches a queue after the take. The link receiver
keeps the last word that it took until the next word of the burst arrives,
because that word may start a packet header. That word and the rest of the
burst are written after the test.

After the drain the controller raises ``bc_take``, and from then the
arbiters grant nothing. ``A_BIST_EN`` rises two cycles later and falls two
cycles after the last operation, and the macros are released two cycles
after that. Together with the 16 quiet cycles before the take,
``A_BIST_EN`` therefore changes only at an edge at which ``A_MEN`` and
``A_BIST_MEN`` were low at the two edges before and stay low at the two
after. The datasheet asks for one cycle without access on each side. The
testbench asserts this rule at every macro in every run, except while the
core reset acts (*Self-test resets*).

At the release the arbiters may grant again. ``N_tail`` cycles later, once
the last read has been compared, ``DONE`` rises, the links accept again and
the scan-out leaves its stop in vertical blanking with ``te`` high, at one
edge, so that a host that waits for ``DONE`` sees ``te`` rise with it.

After a test the scan-out takes a line request as row 0's only once ``te``
has been high for 830 cycles, and it answers no earlier request. A host
that starts its frame at ``te``'s rise then stays ahead of the tear guard
in the first frame after a test, at any ``GUARD``. The figure is
*Throughput*'s minimum ``te`` high time at ``GUARD`` 3, the widest guard
(822 cycles for two writers at h = 2), with the lone writer's 8 cycles of
margin added. The 8 cycles also cover two writers that send a column and a
page command first (h = 8, 828 cycles). At the derivative's default
``GUARD`` 0 the wait leaves 488 cycles beyond the 342 that *Throughput*
needs, for a host that starts a little after ``te`` rises. A core reset
clears the wait, and the next line request then starts row 0 as after any
core reset.

Self-test ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - During a test
     - After it
   * - ``lnka_ready``, ``lnkb_ready``
     - Low from the start until the release. A burst waits at its
       current word.
     - High again, and the burst goes on.
   * - ``pix_valid``, ``pix_data``, ``pix_sof``, ``pix_eol``
     - A pixel on offer at the start stays on offer, with its markers,
       until ``pix_ready`` takes it. Then ``pix_valid`` is low. The row in
       progress is cut short without ``pix_eol``.
     - ``pix_valid`` low until a line request is taken, then row 0 with
       ``pix_sof``.
   * - ``pix_line_req``
     - Not answered. A request sampled at the edge that takes the start is
       still taken, and its row is cut short before its first pixel.
     - Not answered until ``te`` has been high for 830 cycles. The first
       request taken is one sampled at the 831st ``clk`` edge after the edge
       that sets ``DONE``, or later, and it starts row 0.
   * - ``te``
     - Low, also when the test starts in blanking.
     - High from the release until the row 0 request is taken.
   * - AXI
     - As at any time. ``MBIST_STATUS`` shows ``BUSY``.
     - ``DONE``, ``FAIL`` and the counts hold the result. A self-test leaves
       ``SCAN_ROW`` at the row of the latest line request.

``te`` falls just after the edge that takes the start and rises just after
the edge that sets ``DONE``, since it follows the controller's hold
register. ``lnka_ready`` and ``lnkb_ready`` are registers, so they fall at
the edge after the start and rise at the edge after ``DONE``. From the
start no pixel is loaded into the output register, so ``pix_valid`` falls
at the edge at which ``pix_ready`` takes the pixel on offer, or stays low.

The other registers behave as at any time. The core takes ``CTRL`` at the
first row 0 request after the test as at every frame start, and the event
counters see no event from the test. After a complete test every word of
every macro holds 0, so the first frame after it is black except where the
hosts write, and the words of a burst held through the test land after it.
The words that the drain wrote before the test are cleared by it.

Self-test resets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset during a test
     - Outcome
   * - ``rst_n``, alone or with ``axi_rst_n``
     - The test stops. Every flip-flop of ``mbist_ctrl`` and
       ``mbist_bank`` clears at the first edge at which the core reset
       acts. The BIST enables fall in the reset with the functional
       enables, because each of those pins is its flip-flop AND the core
       reset. ``A_BIST_EN`` comes from its flip-flop alone and falls at the
       reset's first edge, so the macros return to their functional port
       one cycle after their enables fall. (The kit's Liberty gives
       ``A_BIST_EN`` no timing arc; with a reset gate in front of it,
       synthesis built the reset bypass of *Clocks and resets* as a
       hazard-free network through which the sign-off's crossing check
       traced ``rst_n`` to every register.) The word of
       the access next to that change may be lost, since the datasheet
       allows no access in the cycle before ``A_BIST_EN`` changes, and the
       frame contents are undefined. ``BUSY``, ``DONE``, ``FAIL`` and every
       count read 0. The ports behave as after any core reset (*Clocks and
       resets*), with no 830-cycle wait.
   * - ``axi_rst_n`` alone
     - The test goes on to its end. ``MBIST_CTRL`` returns to 0 at once,
       which takes effect at the next start, and the running test keeps the
       ``FLIP`` that it sampled. ``MBIST_STATUS`` and the counts live in
       the ``clk`` domain and are not changed. An AXI transfer in progress
       is lost as for every register.

Every self-test flip-flop has a synchronous reset, and each of its clock
gates opens during the core reset, so the minimum reset lengths of *Clocks
and resets* still clear both units. ``MBIST_CTRL`` keeps ``FLIP`` through a
core reset alone.

Self-test clocks and modes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``A_BIST_CLK`` is on the ``clk`` net of ``A_CLK``, from the same tree leaf,
so both pins see one clock within the memories' advance of 0.6 to 0.9 ns
over their banks' registers. The kit's Liberty gives the BIST inputs the
same setup and hold tables against ``A_BIST_CLK`` as the functional inputs
against ``A_CLK``, so the figures of *SRAM read and hold* hold for the
paths from ``mbist_bank``'s flip-flops. It times ``A_DOUT`` from ``A_CLK``
only, and with both clock pins on one net that arc times the self-test
read. It has no arc on ``A_BIST_EN``. That pin is a select that changes
only under the rule of *Self-test sequence*, and no check times it.

A self-test read opens the bank's read-register gate as a functional read
does, so the word lands in ``rd_data`` beside the ``A_DOUT`` pins, and the
64-bit compare runs from ``rd_data`` in the next cycle against the expected
word delayed to match. A compare at ``A_DOUT`` would have about 0.4 ns
after the macro's access.

``mbist_ctrl`` and every ``mbist_bank`` are clocked through gates of the
``clock_gate`` wrapper, open while a test runs and during the core reset,
so the self-test draws no clock power while it is idle. The flip-flop that
detects the start's edge runs free, so a start is seen while the gates are
closed, and so does one flip-flop in each ``mbist_bank`` that takes the
broadcast's run flag: each bank's gate is enabled from that bank's own
registers and stands beside them, and opens one cycle after the flag
rises (the drain leaves 16 cycles before the first broadcast that the bank
must take). A gate enabled from the spine stood halfway between, and its
clock pin read 0.148 ns of slew at the slow corner against the own limit
of 0.15 ns (run q3). Every self-test flip-flop is a scan flip-flop on the
existing eight chains, whose lengths are 86 (``axi_clk``) and 1,329 to
1,330 (``clk``, chains 1 to 7), and no chain or port is added.

In ``shift`` and ``capture`` the BIST enables are gated by the bank's
reset as the functional enables are, which in test mode is the ``rst_n``
pin itself, so no access is made while the tester holds ``rst_n`` low.
``A_BIST_EN`` follows its scan flip-flop there and selects a port, but
neither port's enable is high. ``scan_en`` opens the self-test's gates as
it opens every other gate.

Self-test floorplan and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, pin table, rows, spine and spare rule stay as in release 1.4. The
BIST pins lie on the macros' pin edge with the functional pins, and up to
release 1.4 they are routed to tie cells. Now 79 of them a macro are driven
by about 17 nets (11 address, three enables, ``A_BIST_EN`` and the two
background nets), and ``A_BIST_CLK`` joins the clock tree. This adds to the
crowding at the macro pin edges that the requirements name as a risk, so
overflow, the densest strip and the pin-edge tiles are read at global
route before detailed routing, in the run record *Compact derivative with
the memory self-test: layout and closure*. Every BIST pin of release 1.4
was already on a one-pin net to its tie cell, and the pin-edge demand did
not grow: along the pin edges Metal2 is 53 to 62 % used on the mean, with
its worst tiles, at the cluster of control and address pins, the same as
without the self-test, and global route overflowed on one to seven single
Metal2 edges in the spine and along the pin edge, each of which detailed
routing cleared.

The test runs every macro in every cycle, so it is the block's highest
power. The typical Liberty
(``RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C``) charges 155.3678 pJ on
``A_BIST_CLK`` for a write (``A_BIST_MEN`` and ``A_BIST_WEN`` high,
``A_BIST_REN`` low) and 122.3940 pJ for a read, the same figures as on
``A_CLK`` under the functional enables. Release 1.4's count gives 148.6 pJ
an access (4.393 mW over the power window of 1.949 ms for 57,600 accesses),
which also holds the macros' other pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty clock energy
     - Release 1.4's count
   * - Energy an access
     - 138.9 pJ (half writes, half reads)
     - 148.6 pJ (the workload's mix)
   * - Ten macros, one access a cycle at 100 MHz
     - 138.9 mW
     - 148.6 mW
   * - Macro energy of one test (40,960 cycles)
     - 56.9 uJ
     - 60.9 uJ

The macros therefore draw about 140 mW during a test, and by estimate the
block draws about 157 mW, against about 18 mW in the workload frame. A test
then takes about 64 uJ. These figures are estimates until the power run
below gives the block's power during a test (169.0 mW at the typical
corner, 147.0 mW of it in the macros, run w3 on layout d7).

The IR drop at that power is measured by a sign-off power and IR run
(``signoff run --only power,ir``) on the final layout, with a configuration
of its own. It takes the activity of the top testbench's full test on the
fault-free macros over a window that holds the 40,960 operation cycles,
and its ``power.macro_mw`` is that window's share by the formula of
*Power*, from the 20,480 writes and 20,480 reads that each macro makes in
the window. ``make macro-power`` holds the share to the count within 2 %,
as for every other power run. The drop must stay within 3 % on each rail.
Scaled from the workload's 0.115 % at 17.955 mW it is about 1.0 %, and the
run gives 0.73 % (8.7 mV) on the worse rail.

The self-test makes no access in the workload, so the workload frame's
energy must stay within 5 % of release 1.4's 34,997 nJ (run f15), at most
36,747 nJ. The derivative's own macro-power check bounds it there (see
*Derivative targets*).

Fault coverage
~~~~~~~~~~~~~~

The unit bench in ``compact/tests/`` runs ``mbist_ctrl`` with ten
``mbist_bank`` on the project's own behavioural model of a 2,048 x 64
macro, written from the datasheet's documented behaviour and the physical
organisation read above, not copied from the kit. It injects one fault a bank,
up to nine in a test with one bank left fault-free, and passes when each
faulty bank's ``FAIL`` bit is set and its count is above 0. The classes are stuck-at, transition, inversion and
idempotent coupling between physical neighbours and between bits of one
word, and address decoder faults (two addresses to one word, an address to
no word):

* stuck-at 0 and 1, four (words 0, 5, 1,234 and 2,047, bits 0, 31, 32 and
  63), and transition faults, four (words 3, 100, 1,027 and 2,046)
* decoder faults, three in which an address reaches another word (17 to
  18, 2,000 to 4, 0 to 2,047) and three in which an address reaches no
  word, whose reads give 0 (0, 1,500 and 2,047)
* couplings, six a pair (inversion on the aggressor's rise and on its fall,
  idempotent on either transition forcing 0 or 1, applied after the whole
  word is written): vertical neighbours (rows 100 and 101, 200 and 201,
  and the edge rows 0, 1, 510 and 511), 24; one bit of two adjacent words
  in each half, 12; across two bits' column groups, 12; across the seam
  between bits 31 and 32, 12; two bits of one word in the two halves, 6;
  two bits of one word in one half, 12

Of these 92 faults the bench finds 88, each with its bank's ``FAIL`` set,
its count equal to the bench's own count of failing reads and every other
bank at 0. The other four are the idempotent couplings within one half of
a word that force the value being written; they are the first class below,
and the bench injects them to show that they escape (count 0).

March C- with these backgrounds detects every unlinked stuck-at,
transition and address decoder fault, every unlinked inversion, idempotent
and state coupling fault between cells of two different words, and a bridge
between row or column neighbours, which hold opposite values in pass 0. It
does not detect:

* data retention faults, since no element waits
* read-disturb faults that show only at a second read in a row, and write
  disturb faults, since no element reads twice or writes a cell's own value
* stuck-open faults in general, linked faults that mask each other, and
  neighbourhood pattern-sensitive faults beyond pairs of cells
* bridges between diagonal neighbours, which hold equal values in both
  passes
* coupling between two bits of one half-word that shows only while the two
  bits hold opposite values, because each half holds 32 equal bits in both
  passes
* faults on the macro's functional inputs (``A_ADDR``, ``A_DIN``,
  ``A_MEN``, ``A_WEN``, ``A_REN``) and in its select between the two
  ports, which the test does not use
* a fault that changes the written background and the expected word
  alike, such as a stuck background flip-flop in ``mbist_bank``, since
  both come from the same broadcast. Scan test covers those flip-flops in
  production, and the ``FLIP`` test does not reveal them.

Self-test targets
~~~~~~~~~~~~~~~~~

Every target of release 1.4's derivative holds at 100 MHz, with the die at
most 8.75 mm2 and the same pin table. The self-test adds:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Checked by
   * - Length
     - within 1 % of ``N_test``
     - the unit bench, the top testbench's full test
   * - Injected faults
     - every one detected, with its bank flagged and counted
     - the unit bench
   * - Top testbench cases
     - a full test on the fault-free macros ending in a black frame, a
       start in mid-traffic with a word held by the guard, a start while
       busy, a ``FLIP`` test on every bank with each count 20,480 and one
       on half the banks with the others at 0, each reset during a test,
       the first frame after a test within the throughput bound
     - the derivative's bench, in existing runs
   * - ``A_BIST_EN`` rule
     - two idle edges on each side of every change, except in the core
       reset
     - the testbench's assertion at every macro
   * - Coverage and mutants
     - as for the other levels
     - the sign-off on the derivative's own bench
   * - IR drop at the self-test's power
     - at most 3 % on each rail
     - the self-test's power and IR run
   * - Equivalence
     - the routed netlist equal to the derivative's RTL
     - the equivalence checker

Verification
------------

The reference model (``model/dsib_model.py``) is written from the
interface note and the rules above. It parses the link word streams,
keeps both windows and link A's protected window, maps pixels to the frame
buffer, and gives the panel image and the event counts. It applies writes
in the order the links are fed. When all of link A's bursts precede link
B's, every link B pixel inside link A's final protected window is dropped
and the image there holds link A's pixels, which is what the block gives
whatever the timing of its grants. Where both links write one pixel at once
outside the protected window, the interface note leaves the order free, and
the testbench accepts either value there. The model also follows the scan
row by row from line requests and last pixels, and gives the rows that the
tear guard holds at each point, for every revision and ``GUARD``
setting. Because it applies writes in feed order, the guard never changes
its image. Its 47 unit tests run with ``python3 model/test_model.py``, and
``model/gen_cases.py`` writes the committed case in
``tests/cases/model_frame/``, which is the same for both revisions.

Testbench
~~~~~~~~~

The self-checking testbench (``tb/dsib_tb.sv``, with its runs in
``tb/dsib_tb_tests.svh``, ``tb/dsib_tb_resets.svh`` and
``tb/dsib_tb_review.svh``) is written from this note and the interface
note.
It drives both links from host models, the panel side from a panel model,
and the registers from an AXI master, with random gaps and ``pix_ready``
stalls in the runs that ask for them. It keeps the recent writes of every
pixel and checks each scanned row against the values that the rules allow,
so a row that shows a later write of a link but misses an earlier one
fails. It also keeps its own parser of both links and checks the event
counters, ``STATUS`` and the window registers against it.

Every run starts with both pins low from time zero, ``rst_n`` released
after exactly 6 ``clk`` cycles and ``axi_rst_n`` after exactly 4
``axi_clk`` cycles, so the sign-off's gate-level runs meet a reset of the
minimum lengths from random registers in each run. A run that needs
another ``CTRL`` writes it after these resets and loads it into the core's
copies with a core reset alone of 6 cycles, before any traffic. In every
run the testbench also checks these:

* the line latency of every row (6 or 7 cycles), ``pix_sof``, ``pix_eol``
  and ``te``
* ``lnka_ready``, ``lnkb_ready`` and ``pix_valid`` low at every ``clk``
  edge from the third after ``rst_n`` falls, at which the core reset first
  acts, to the third after it rises, and the AXI readies and valids low at every ``axi_clk`` edge from the
  third after ``axi_rst_n`` falls to the second after it rises. These are
  the edges at which the synchronized reset shows at the ports, so a
  ready that stays high for one edge of the reset fails.
* ``lnka_ready`` and ``lnkb_ready`` high at the fourth ``clk`` edge after
  ``rst_n`` rises, and the AXI readies at the third ``axi_clk`` edge after
  ``axi_rst_n`` rises, the first edge after the release
* no AXI response without a transfer, and none that changes before it is
  taken
* ``pix_valid``, ``te`` and the AXI outputs never unknown once the reset
  has acted.

The runs are the plusargs of the design description. The testbench takes
the ``clk`` period from ``+period_ns`` (11.111 ns where none is given) and
toggles ``axi_clk`` at every rising edge of ``clk``. From release 1.2 every
run gives ``+period_ns=10.0``, so the sign-off's gate-level runs and its
power figure are at 100 MHz. The twelve runs of the base revision pass on
the current RTL at a queue depth of 3. The ECO revision's design
description lists nine of them and three of its own, which run on the
patched copy, and all twelve pass there (rows marked ECO revision). The
sign-off takes at most twelve runs, so in the ECO revision the cases of
``test=reset_lengths`` and ``test=review`` run at the start of
``test=guard_config``, right after its power-up, instead of runs of their
own:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``test=workload``
     - Both links write a full frame over the same rows at once, with
       ``PRIO`` = 0, in three memory writes of 80 rows, starting when
       ``te`` rises, with a line every 800 cycles and four blanking lines.
       Reports ``frame_cycles`` and ``line_latency``, then checks the
       image, counters and windows.
     - ``frame_cycles`` 38,806, ``line_latency`` 6
   * - ``test=directed_links``
     - Register reset values, read-only and unmapped addresses, strobes,
       ignored address bits, a read and a write of ``CTRL`` in one cycle,
       address and data far apart. The frame kept across a core reset.
       Memory write continue after reset, short packets and EoTp among
       window and memory writes, every long and short data type, windows
       at the panel edges, reversed, out-of-range and short window
       commands, single-bit header errors in every bit, double errors,
       header errors in every lane, narrow windows, window commands with
       checksum errors, cut bursts, single-cycle events at both phases of
       ``axi_clk``, counter saturation and clears, short column and page
       commands on link A, and in every lane of both links 256 short
       packets through all data-byte values and 64 long packets of 2 to
       254 bytes on every virtual channel. Then the image, with 25 link B
       bursts into the guarded next row whose second memory write start
       waits in the link's skid register.
     - pass
   * - ``test=directed_banks``
     - Partial words from both links in the next scan row's bank around
       every line request, partial words in every bank while the scan
       moves over them, partial words to row 0 queued in blanking. Link A
       resends its window while the guard holds its words and link B
       writes a full frame, link B catches the scan and must follow it at
       the line rate, link A's window becomes active over link B's queued
       words. ``pix_ready`` stalls of 24 cycles at line starts, stray line
       requests, ``PRIO`` cleared in mid-frame and set again. A link B row
       that link A's window covers whole, sent into the guarded next row,
       is retired without merges within one line period.
     - pass, 26 lines at 7 cycles
   * - ``test=resets``
     - Every reset at its minimum length (core reset alone, register
       reset alone, both together with the pins falling at once) in
       link A's traffic, in link B's traffic, during scan-out, during an
       AXI write (a counter clear) and during an AXI read, each at both
       phases of ``axi_clk`` (30 cases). In each case every interface has an access
       in the first cycle after the reset ends. After a core reset a line
       request at the third ``clk`` edge after ``rst_n`` rises starts
       row 0, both links take a burst that waited through the reset at
       the fourth, and an AXI read and write are taken at the first
       ``axi_clk`` edge from the third, the read giving the default
       window. After a register reset an AXI read of ``CTRL`` and a write
       presented through it are taken at the third ``axi_clk`` edge after
       ``axi_rst_n`` rises, the idle links take a word and a line request
       starts a row in the first ``clk`` cycle after, and a link in
       traffic keeps taking words through it. The AXI transfer in flight
       is answered through a core reset and lost in a register reset.
       Then ``CTRL``, ``STATUS``, windows and counters. A core reset of 6
       cycles in each of 36 cycles of a write burst with the other words
       checked, one in mid-burst whose rest holds valid headers, and each
       reset alone in traffic on both links with the panel scanning. Each
       reset kind at both phases of ``axi_clk`` with a ``CTRL`` write
       queued from 3 ``clk`` cycles before the pins fall to 7 after, past
       the core reset's last edge, and a ``STATUS`` read with link A's
       window active queued from 3 before to 3 after. ``CTRL`` and the
       core's copies against the model, and the read against the value
       from before and after the core reset acts (16 before, 12 after, 14
       lost in the register reset). A memory write's first word offered on
       link A or B in the cycle before the core reset's first acting edge,
       with the pin at four phases and in test mode, waits, is taken at
       the first edge at which the ready is high again and is written,
       while a pixel on offer into the reset is not handed over. Then the
       resets in test
       mode, the image, and both resets followed by a frame of both
       writers at the default guard (``CTRL`` 0x00000001 and ``STATUS``
       0x00010003 read first, row 0 requested 342 cycles after the hosts
       start, a line every 400 cycles), whose 76,800 pixels must all be
       new. ``tests/cases/reset_faults/run.sh`` builds the testbench on
       a copy of the RTL with one fault (``FAULT`` set to its name), and
       this run fails on each: a link ready set by the reset or not gated
       by it, an ``axi_awready`` not gated by it, ``pix_valid`` held
       through it or not gated by it,
       ``axi_arready`` one edge late after it, the core's copy of
       ``PRIO`` not loaded while it acts or loaded one edge after it, and
       ``CTRL`` without its reset.
     - pass
   * - ``test=reset_lengths +seed=3``, and ``+seed=4 +axi_phase=1``
     - Both pins low from power-up and released at their minimum lengths,
       as in every run. Then, from
       traffic on both links and the AXI slave with the panel scanning,
       and with ``CTRL`` = 0 taken by a core reset alone of 6 cycles, both
       resets at their minimum lengths with the pins in each ``clk``
       cycle of an ``axi_clk`` period and with the register synchronizer
       one edge late, twice each. An AXI read and write and a link word
       presented through the resets are taken at the first edge allowed,
       and a line request in the first cycle after. ``CTRL``, ``STATUS``
       and the scanned rows show the defaults, with link B's pixels
       dropped inside link A's window. Both resets at their minimum in
       each cycle of a ``CTRL`` write. Then the rule broken on purpose:
       both pins at 4 cycles in the first ``clk`` cycle, and 5 cycles with
       a late register synchronizer, which keep ``PRIO`` 0 until row 0
       (``STATUS``, and link B's pixels written inside link A's window).
       With ``+axi_phase=1``, ``axi_clk`` starts one ``clk`` cycle later,
       so the first resets fall in the first ``clk`` cycle of its period;
       that run checks them and one frame after, and skips the rest.
     - pass
   * - ``test=model_case``
     - The committed case of the reference model: both links' streams,
       and all 76,800 pixels compared with the model's image, and the
       counts.
     - pass
   * - ``test=random +seed=1``, ``+seed=2``
     - 160,000 cycles of random packets on both links (windows, memory
       writes, header and checksum errors, cut bursts, bad windows), random
       counter reads, ``PRIO`` changes, and core and register resets of 4
       to 9 cycles at random times, with a random line period and
       ``pix_ready``.
     - pass
   * - ``test=scan_guard``
     - Bursts from both links right after each line request into the scan
       row and the row after it, a partial word of one link meeting the
       other link's whole word in a row further on at varied delays, then
       whole words that reach a bank just before the line requests of its
       rows at four phases. Whole and partial words into the row after the
       scan row alternate every ten rows, so every bank takes both.
     - pass, line latency 6
   * - ``test=counter_clear``
     - The clear of every counter against events placed in each ``clk``
       cycle around it, once each event's latency has been found from
       reads.
     - pass
   * - ``test=review``
     - A ``CTRL`` write at the core reset's last edge, left for the next
       row 0 request, and one ``axi_clk`` edge earlier, taken by the
       reset. The register reset at the edge that takes the row 0
       request, which leaves the copies from before it for the frame, and
       four ``axi_clk`` edges earlier. Then link A writes rows 0 to
       GUARD + 5 from the rising edge of ``te``, with ``te`` high 80
       cycles below the minimum of *Throughput* and then at it, at GUARD 0
       (and GUARD 3 in the ECO revision), and each scanned row is compared
       with the old and new images. Then, at the same GUARD values, link A
       writes rows 0 to GUARD + 5 after a core reset, and row 0 is requested
       1, 4, 5 and 8 cycles below the lone writer's minimum of *Throughput*.
       Every pixel of the scanned rows must match the frame predicted from
       the edges at which link A took each word, and a frame from a core
       reset after the late words have landed must show every new row. Last,
       link B sends column and page commands, each followed by a short
       packet in lanes 3, 2 and 1 whose data bytes read as a word count
       below 5, ahead of memory writes into rows 12 to 15. The windows,
       counters and the scanned pixels are checked.
     - pass, ``te`` high at the minimum (343 and 823 cycles, h = 3) gives
       every new row, 80 cycles below it row GUARD + 1 is new to column
       183. Below the lone writer's minimum (h = 8), 1, 2 and 3 words of
       row GUARD + 1 are late and only they show the old image, while 4
       late words stall link A and the rows below show the old image
   * - ``test=workload +guard=3`` (ECO revision)
     - The workload with ``CTRL`` = 0x30 from the power-up, so the whole
       frame runs at GUARD 3. It also fails above 39,168 cycles and checks
       ``CTRL`` and ``STATUS`` at the end.
     - ``frame_cycles`` 38,806, ``line_latency`` 6
   * - ``test=guard_rows`` (ECO revision)
     - One frame at each GUARD value from 0 to 3. A trailing host writes
       whole and partial words into the guarded rows and the row past them
       after every line request, and probes of 24 words show, for each
       width, that writes wait to row S + GUARD + 1 and merge reads to
       S + GUARD + 2 and no further, behind the scan and near row 239. Also
       ``CTRL`` written in mid-frame, a ``CTRL`` write one edge before the
       row 0 line request (taken for the frame), and partial words into
       rows 0 to 4 around the row 0 line request where a wider guard
       begins, and link A's partial words into row 187 (bank 7) just past
       the guard and at its far end.
     - pass
   * - ``test=guard_config`` (ECO revision)
     - ``CTRL.GUARD`` with its strobe and reserved bits, the core's copy
       through a core reset alone and a register reset in mid-frame, a
       ``CTRL`` write in mid-frame taken at the next frame, a write that
       takes effect at the row 0 line request left for the frame after, a
       ``CTRL`` write and a register reset during a long core reset, and
       both resets together at their minimum lengths at one phase, each
       checked against ``STATUS`` and by probes of the guard's width. The
       run starts with the cases of ``test=reset_lengths`` from the
       power-up, with ``CTRL`` = 0x30, which also check ``GUARD_ACTIVE``
       (3 where the rule is broken) and probe GUARD 0 from the row 0
       request after the resets, then those of ``test=review`` at GUARD 0
       and 3, and its own cases after a core reset of 6 cycles.
     - pass

The unit testbenches in ``tests/unit/`` run under Verilator with
``run_link_window.sh``, ``run_scan_regs.sh`` and ``run_bank.sh``. All of
them pass on the current RTL (the bank's in banks 0, 1 and 9). The ECO
revision's patch adds cases to three of them (rows marked ECO revision),
and ``bank_ctrl_tb``, ``scan_out_tb`` and ``axi_regs_tb`` pass on its
patched copy:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``link_rx_tb``
     - The header code against every single and double error, the checksum
       against its check value, discarding until ``first``, header and
       checksum errors, cut bursts and bursts without ``last``, short
       packets, every command at every alignment, a full-rate memory write
       with no stall, random traffic with gaps and stalls.
   * - ``window_gen_tb``
     - Reset values, two pixels a cycle for windows of several shapes (at
       most one lost cycle a row), windows at the panel edges with wrap,
       reversed and out-of-range windows, memory write continue, the
       protected window and ``PRIO``, random traffic with full banks, reset
       in traffic.
   * - ``scan_out_tb``
     - Four frames of pixels against a bank model: line latency 6 and 7,
       reads at most every other cycle and within the FIFO's room,
       ``pix_ready`` stalls at line starts, requests ignored while a row
       leaves and at its last pixel, ``PRIO`` taken at row 0, resets in a
       row.
   * - ``axi_regs_tb``
     - The reset synchronizers, reset values, ``STATUS`` and window fields,
       strobes, read-only and unmapped addresses, address and data in
       either order, held responses, a read and a write in one cycle,
       single-cycle events at and between ``axi_clk`` edges, a clear
       against an event, saturation, each reset alone, a reset in
       mid-transfer, a transfer waiting through the reset.
   * - ``bank_ctrl_tb``
     - Every SRAM access checked in its cycle against the rules and a
       shadow of the frame buffer, with the kit's SRAM model: full writes,
       partial merges, both links on one word, scan reads during traffic,
       the link B drop, the tear guard, the last row, a scan read behind a
       write-back, reset in traffic, and one case for each counterexample
       of the bank models. Case ``merge turn under scan``: link A merges
       one word back to back while scan reads come every other cycle at
       both phases, and link B's whole write of that word waits at most 5
       cycles (3 measured). Case ``merge after cancel`` (banks 0 and 1):
       each link's merge read is granted in the cycle after the other
       link's write-back is cancelled by the row 0 line request.
   * - ``bank_ctrl_tb`` (ECO revision)
     - Every access checked against the guard of the current ``guard``
       input. Case ``guard width``: for each width, a whole and a partial
       word of one row with the scan 3 + GUARD rows behind it down to 0,
       the write held from GUARD + 1 rows, the merge read from GUARD + 2.
       Case ``widened guard cancel`` (banks 0 to 4): a merge read granted
       in blanking whose write-back falls due after the row 0 line request
       at GUARD 3 is cancelled and merged again. Case ``merge after widened
       cancel`` (banks 0 to 4): the same cancel at GUARD 3, with the other
       link's merge read granted in the next cycle.
   * - ``scan_out_tb`` (ECO revision)
     - The copy ``guard`` against ``cfg_guard`` changed at random: loaded
       while in reset and at each row 0 line request, held through every
       frame.
   * - ``axi_regs_tb`` (ECO revision)
     - ``cfg_guard`` against a model of the register through strobes,
       resets and write orders, ``CTRL`` reads with the field, and
       ``STATUS.GUARD_ACTIVE``.
   * - ``bank_ctrl_tb``, clock gating
     - Case ``merge with next word queued`` (banks 0, 3 and 9): link B's
       partial word 0x120 of a row whose lane link A's window filters waits
       under the guard until 0x121 is queued behind it, then its merge read
       is granted. Both written words are checked. It fails on copies whose
       read register takes the grant as its enable, or whose merge link
       loads one edge late (``run_bank.sh`` with ``FAULT=read_gate_grant``
       or ``FAULT=merge_link_late``).
   * - ``axi_regs_tb``, clock gating
     - ``CTRL`` written to 0x30 (``PRIO`` 0), then ``axi_rst_n`` alone for
       4 ``axi_clk`` cycles at two phases: ``PRIO`` back to 1. ``CTRL``
       written to 0x10, then ``rst_n`` alone for 6 cycles with the write
       data at all ones: ``CTRL`` keeps 0x10 and the counters clear.
       ``run_regs_reset_faults.sh`` builds copies with ``CTRL`` behind a
       gate opened by no reset and by the core reset, and each fails its
       case. The ECO revision's copy checks ``GUARD`` the same way.
   * - ``axi_regs_tb``, crossing sweep
     - The bench also holds the scan-out, whose copies of ``CTRL`` and
       status it reads. A ``CTRL`` write that the core takes at a row 0
       line request, and a ``STATUS`` read one ``axi_clk`` edge later, meet
       the core reset alone, the register reset alone and both together at
       their minimum lengths. The pins fall after each of 21 ``clk`` edges
       around the write, so at both ``axi_clk`` phases, the row 0 request
       comes at each of five edges from one before the write to three after
       it, and ``CTRL`` changes both ways (630 points). A model of the rules
       of *Clocks and resets* gives, at every ``clk`` edge, the core's
       copies, the blanking flag and ``CTRL``, and for every transfer the
       edge that takes it, whether its response is lost, and the status that
       the read returns. ``run_regs_crossing_faults.sh`` builds copies with
       the copy of ``PRIO`` (or of ``GUARD`` in the ECO revision) loaded one
       edge late, the copy reset to the default instead of loading ``CTRL``,
       a synchronizer of one stage, readies or response valids not gated by
       the reset, and ``STATUS`` read one ``axi_clk`` edge late. The sweep
       fails on each of them, in both revisions.
   * - ``window_gen_tb``, clock gating
     - Case ``one-cycle reset``: a core reset of one edge with nothing in
       flight returns the windows, the protected window and the walk's
       restart. It fails on a copy whose last-pixel gate lacks the reset
       term.

The bank's write ordering, between the queues, the merge unit, the scan
reader and the SRAM, was model-checked in Murphi before the bank RTL was
written, in one model of the messages and one of the bank pipeline cycle by
cycle (`bank model note <bank_model.rst>`_). Each counterexample is a case
of ``bank_ctrl_tb``.

The cases of release 1.1.1 in ``test=review`` fail on the faulty copies
that ``tests/top_faults/run.sh`` builds, in both revisions (``REVISION=eco``
after ``make eco-src``). Each copy must fail with its first error in the
case that it targets:

.. list-table::
   :header-rows: 1

   * - Fault (``FAULT=``)
     - Change
     - Case that fails
   * - ``packet_long_b``
     - Link B's parser loads ``packet_long`` as 1 at every good header
       (mutant 111 of the seed 2 draw, run record *Mutant draws*)
     - short packets after window commands (``WINDOW_ERROR`` of link B
       counts 6)
   * - ``chosen_long_b``
     - Link B's ``chosen_long`` stuck at 1
     - short packets after window commands (``CRC_ERROR`` of link B
       counts 6)
   * - ``queue_takes_two``
     - Every write queue is full at two words
     - blanking short by words (three late words stall link A)

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

A four-state simulation (``tests/fourstate/``) starts the block from
unknown registers with both resets low. Once both resets have acted, every
control output must be known at every edge. After they end, the register
file is read at all 16 addresses, link A writes rows 10 and 0 whole, and
link B writes a few pixels of row 0 and then single pixels of row 10, whose
merges meet the scan reads of bank 0 while row 0 is scanned (a scan read
waits behind a write-back in 9 cycles). The registers are then read again.
Read data and pixel data must be known while their valid is high, and each
frame buffer macro's enables must be known at every edge, with its address
whenever it is enabled and its write data whenever it writes.

Every clock gate's output is watched too, since a register clocked by an
unknown edge loads its data in the simulation and may look known where the
hardware keeps its old value. A gate whose output is unknown at an edge
after both resets have acted fails the check, with one exception. The
waiting scan address of each bank copies ``scan_rd_addr``, which has no
reset and loads at the first line request, and its gate opens only where
the two differ. Its enable is therefore unknown until the first row. Whether
or not the gate opens, the register ends every edge equal to the address
before it, which is what the simulation loads, so its value is exact and
unknown until the first row. The check compares the gate's enable with
that compare at every edge and the register with the address after every
unknown edge. The address reaches only the macro's address pins, which are
checked whenever the macro is enabled.

In both revisions the run passes with 10 of 137 gates passing unknown edges,
all of them waiting address gates (``make signoff`` runs it for both).
``tests/fourstate/run_faults.sh`` damages a copy in two ways, and the check
must fail on each, in both revisions: ``read_gate_stale`` adds a register
without a reset to the enable of the register file's read data gate, whose
register drives ``axi_rdata``, and ``waiting_gate_stale`` adds one to the
waiting address gate's enable.

Random start
~~~~~~~~~~~~

``make random-start``, a CI step, runs the testbench's reset runs on the RTL
of every revision with every register and memory of the block starting from
random values, once for each seed of ``RANDOM_START_SEEDS`` (1 to 8). The
runs are the make variables ``RANDOM_START_RUNS_base`` (``test=resets`` and
both ``test=reset_lengths`` runs) and ``RANDOM_START_RUNS_eco``
(``test=resets`` and ``test=guard_config``). The testbench sets no value
inside the block, so a start state reaches the checks only through the
ports. A probe (``tests/random_start/probe_tb.sv``) first has to see, at two
seeds, different known outputs before the first clock edge and different
pixels from a row that nothing wrote, which shows that registers and
memories both take the seed. Then the testbench must fail on two damaged
copies of the base RTL, one without the reset of the blanking flag that
drives ``te`` and one without that of the flag behind ``axi_bvalid``
(``tests/random_start/run_faults.sh``). The simulator's options are given in
``tools/README.rst``.

Clock-gating proofs
~~~~~~~~~~~~~~~~~~~

``make gating-proofs`` proves each gated unit equal at its ports to the
same unit of release 1.0.1, whose RTL ``make reference-rtl`` copies into
``tests/cases/rtl_1_0_1``. Each miter holds both copies flattened, with the
gate cell's latch model, a ``clk`` that toggles at every solver step and
the unit's reset free in every cycle, from a start of zeros. ``scan_en`` is
held at 0, so shift is left out. The units are ``link_rx``,
``packet_parser``, ``dcs_decoder``, ``window_gen`` (with its packer),
``bank_ctrl`` (with its queues, arbiter and merge unit), ``scan_out``,
``event_counters`` and ``axi_regs``. ABC's PDR proves each one without a
bound, ``abc scorr`` first where it merges the registers that both copies
share. Each unit also names a faulty copy of the gated RTL (a reset term
taken out of an enable, or an enable an edge late), and the target fails
unless that copy fails. The top level only wires the units together and
passes ``scan_en`` to them, so equal units make equal ports. The miters of
``link_rx`` and ``scan_out`` hold ``lnk_ready`` and ``pix_valid`` equal to
release 1.0.1's registers gated by the unit's reset, which is the one
change at their ports. Neither proves with the ungated compare.

The bank's miter models the macro with an output that changes only at an
edge with ``A_MEN`` and ``A_REN`` high, as the kit's model does, and with
the same read word in both copies. It proves bank 0's controller, since no
enable depends on the bank's index. The register file's proof covers its
own reset alone. A reset of one domain against the other is covered by the
register-file bench cases above, and the top testbench runs on the gated
RTL in both revisions.

Proofs against release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit whose RTL differs from release 1.1.1 is proved equal at its
ports to that release's unit by ``make rtl-proofs``, which ``make signoff``
and CI run. ``make reference-rtl`` copies the release's RTL into
``tests/cases/rtl_1_1_1``. The miters are built as for the clock-gating
proofs: both copies flattened with the gate cell's latch model, ``clk``
toggling at every solver step, every reset input of the unit free in every
cycle, a start of zeros and ``scan_en`` held at 0. Each job in
``tests/rtl_proofs`` names one unit and the parameters of one instance, and
a faulty copy of the RTL that must fail its miter. The runner fails when a
unit differs from release 1.1.1 and no job proves it.

.. list-table::
   :header-rows: 1

   * - Job
     - Unit and parameters
     - Ports compared
     - Faulty copy
   * - ``window_gen_a``
     - ``window_gen``, ``PROTECTED_WINDOW`` = 1 (link A)
     - all, with ``prio`` free
     - the protected window's gate does not open in reset
   * - ``window_gen_b``
     - ``window_gen``, ``PROTECTED_WINDOW`` = 0 (link B)
     - all but ``prot_sc``, ``prot_ec``, ``prot_sp`` and ``prot_ep``, which
       the top does not read, with ``prio`` at 0 as the top ties it
     - ``prot_active`` follows the pixel beats

The top's only change is the parameter of ``u_win_b``, so the
``window_gen_b`` job also covers ``dsib.sv``. Its ``job.conf`` names the
top's content by hash, and the runner fails on any other content until a
job proves it. The clock-gating proof of ``window_gen`` runs with the
default parameter, and link B's generator follows from it through
``window_gen_b``.

Not yet covered:

* The four-state simulation holds both resets for longer than the
  minimum.
* Resets below the minimum lengths inside some runs, after the first
  resets at the minimum: ``test=random`` (4 to 9 cycles), the review
  cases (4-cycle core resets, on which their edge arithmetic rests) and the
  test-mode resets (3 cycles).
* A synchronizer that resolves late. The simulation has no metastability,
  so ``test=reset_lengths`` moves ``axi_rst_n`` by one ``clk`` cycle to
  stand for it.
* Pixel spacing. No testbench checks that the 320 pixels of a row leave on
  consecutive cycles while ``pix_ready`` is high.
* A ``CTRL`` write at the edge of a row 0 line request in the base
  revision. Its testbench keeps them at least 8 cycles apart. The ECO
  revision's ``test=guard_config`` makes one at that edge, and
  ``test=guard_rows`` one an edge before.
* The exact minimum blanking with both links writing the same rows. The
  lone writer's is measured (*Throughput*), and the table's 20 cycles for
  the wait behind the other link's word are an estimate.
* The four-state simulation runs one stimulus. A gate that passes unknown
  edges only under other traffic, or a waiting address read while unknown
  in a bank whose scan reads never wait there, is not seen.
