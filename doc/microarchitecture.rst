Microarchitecture
=================

The top level ``dsib`` (``rtl/dsib.sv``) instantiates every unit and fixes
the signals between them. This note gives the timing contract of each of
those interfaces, so that each unit can be built and tested alone. Sizes
and encodings are in ``dsib_pkg``. All units but ``axi_regs`` run on
``clk``; all use the synchronous active-low reset from their domain's
``reset_sync``.

From release 1.1 most register groups are clocked through gates of their
own (see *Clock gates* below). Every unit that holds a gate takes
``scan_en`` as the gates' test enable and uses it for nothing else:
``link_rx``, ``packet_parser``, ``dcs_decoder``, ``window_gen``,
``word_packer``, ``bank_ctrl``, ``write_queue``, ``bank_arbiter``,
``scan_out``, ``event_counters`` and ``axi_regs``. Of these, only
``bank_ctrl`` and ``write_queue`` had the port in release 1.0.1. The
gating adds no other port and changes no cycle at the interfaces below.

Release 1.2 runs these units at 100 MHz (``clk`` 10 ns, ``axi_clk``
20 ns) instead of 90 MHz. Every contract below is stated in cycles and
holds at either clock.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - Two flip-flops in series sample the raw pin; ``rst_n_out`` is the
       second one's output, so assertion and release are both
       synchronous. With ``test_mode`` = 1 the raw pin passes through a
       mux instead.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - One ``sg13g2_slgcp_1`` (``GATE`` = enable, ``SCE`` = test enable).
   * - ``sram_2048x64``
     - ``clk``, ``men``, ``wen``, ``ren``, ``addr[10:0]``, ``din[63:0]``,
       ``dout[63:0]``
     - One ``RM_IHPSG13_1P_2048x64_c2_bm_bist``. ``A_BM`` all ones,
       ``A_DLY`` high, every ``A_BIST_*`` input low. Read data appears on
       ``dout`` in the cycle after the access and holds until the next
       read.

Link receiver to window generator
---------------------------------

``link_rx`` turns one link's words into an ordered stream of beats
(``out_*``, valid/ready, registered outputs). Commands and pixels share
the stream, so a window change always lands between the right pixels.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``out_kind[1:0]``
     - 0 pixels, 1 column window, 2 page window, 3 window command with
       fewer than four parameter bytes (counted as a window error)
   * - ``out_first``
     - first pixel beat of a memory-write packet (kind 0)
   * - ``out_restart``
     - with ``out_first``: 1 for 0x2C (start at SC, SP), 0 for 0x3C
   * - ``out_count[1:0]``
     - pixels in the beat, 1 or 2 (kind 0)
   * - ``out_data[31:0]``
     - kind 0: first pixel in bits 15:0, second in 31:16. Kinds 1 and 2:
       start in bits 15:0, end in bits 31:16, as received (16 bits each)

Window beats are sent only after the packet's checksum has passed. The
receiver takes a link word every cycle while ``out_ready`` is high and
makes up to two pixels a cycle; it stalls the link (``lnk_ready`` low)
otherwise. ``lnk_ready`` is a register behind a two-word input buffer,
gated by ``rst_n``, so it is low from the cycle before the reset first
acts to the first cycle after it, and can stay low one cycle after a stall
ends. Event outputs are one-cycle pulses. The ``CRC_ERROR`` pulse
of a packet cut by the burst end comes one cycle later than that of a
checksum error found in the same word, so the two never merge.

Window generator to banks
-------------------------

Each ``window_gen`` broadcasts one word at a time to all ten banks from
registers:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``wr_valid``
     - word valid
   * - ``wr_bank[3:0]``
     - row mod 10
   * - ``wr_row[7:0]``
     - panel row, 0 to 239
   * - ``wr_cword[6:0]``
     - word within the row, column div 4 (0 to 79)
   * - ``wr_mask[3:0]``
     - lanes written (bit n = lane n = column mod 4 = n)
   * - ``wr_data[63:0]``
     - lane n in bits 16n + 15 to 16n
   * - ``bank_full[9:0]``
     - one registered flag from each bank: that bank's queue for this link
       can take no word in this cycle. Set during reset, and clear from the
       second cycle after it.

A word is transferred in the cycle in which ``wr_valid`` is high and
``bank_full[wr_bank]`` is low; the bank enqueues it and the generator
moves on at the same edge. The generator needs two cycles per four
pixels, so a word every other cycle at most in steady state, but may send
on consecutive cycles. A partial word is sent as soon as the next pixel
pair does not continue it. A pair that completes two words sends the
second one from a carry register in the next cycle, in which no new pair
is taken. This happens only where the walk leaves a window row.

It holds the current window (``win_*``) and link A's protected window
(``prot_*``, ``prot_active``), all registered. The protected window is
copied from ``win_*`` at the first pixel beat of every memory write and
resets to the full panel. ``prot_active`` is set by a pixel beat while
``prio`` is 1 and falls one cycle after ``prio`` falls. Link B's generator
is built with the parameter ``PROTECTED_WINDOW`` = 0, since nothing reads
its protected window. It then holds no copy, and its ``prot_*`` outputs are
constant at the reset values.

Scan-out to banks
-----------------

``scan_out`` drives, from registers:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``scan_rd_valid``, ``scan_rd_bank[3:0]``, ``scan_rd_addr[10:0]``
     - one read request for the named bank; at most one every two cycles
   * - ``scan_active``
     - a row is being scanned (not vertical blanking)
   * - ``scan_row[7:0]``
     - the row being scanned, S
   * - ``guard[1:0]``
     - ECO revision only: the core's copy of ``CTRL.GUARD``, which
       ``STATUS`` shows

The line request is registered straight into ``scan_rd_*`` (first word
of the row) together with ``scan_row`` and ``scan_active``, so the tear
guard and the first read reach the banks in the same cycle.

In the ECO revision the banks do not read the scan-out's ``guard``. Each
bank has its own copy ``guard_copy[1:0]`` in the top's bank loop, placed
beside its arbiter. It loads ``cfg_guard`` at every ``clk`` edge while
``scan_active`` is low and holds while a frame is scanned. Outside the core
reset the scan-out's ``guard`` changes only at the line request for row 0,
from the same ``cfg_guard``, at the edge at which ``scan_active`` rises and
the copies stop loading. The copies therefore equal ``guard`` in every cycle
in which a row is guarded, and no path of the change crosses the spine into
a compare. A copy fed from ``guard`` through a register would show the old
width in the first cycles of a frame, which ``make guard-proof`` shows
with such a faulty copy.

Each bank returns ``rd_valid`` and ``rd_data[63:0]`` from its read
register, one cycle after the SRAM access and two cycles after the
request when the access was granted at once. ``rd_valid`` is high only for
scan reads, never for merge reads. Only one bank answers in a cycle, so
``scan_out`` selects by ``rd_valid`` in a registered 5:1 mux for each
macro row (banks 0 to 4, 5 to 9). The 2:1 mux loads one of the pixel
FIFO's three 64-bit slots directly, so the slots are the final mux
register. The output register takes one RGB565 pixel at a time from the
oldest slot, and ``pix_data`` is its expansion to RGB888, wired after it.
``pix_valid`` is the output register's valid gated by ``rst_n``, so no
pixel leaves at the edge at which the reset first clears the scan-out.

The blanking flag is one register. ``te`` and ``blank`` (``STATUS.BLANK``)
are that register and ``scan_active`` its inverse. It is set when the last
pixel of row 239 is taken and cleared by the line request for row 0.
``scan_row`` changes only at a line request, so it holds 239 through the
blanking and is 0 after reset. A line request is ignored while the row
has reads left, words pending or ``pix_valid`` high, which includes the
cycle in which its last pixel is taken.

Line latency, counted as in the interface note:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - ``pix_line_req`` sampled: ``scan_rd_*``, ``scan_row``
   * - 2
     - SRAM access (grant in the cycle before)
   * - 3
     - bank read register, ``rd_valid``
   * - 4
     - row mux register
   * - 5
     - final mux register (a FIFO slot)
   * - 6
     - output register (``pix_data``, ``pix_valid``)
   * - 7
     - first pixel sampled by the panel: 6 cycles after edge 1

A scan read that waits behind a granted merge write-back adds one cycle.
Because the FIFO slots are the final mux register, an empty FIFO adds no
cycle.

Bank controller
---------------

Each ``bank_ctrl`` (parameter ``BANK_INDEX``) holds two write queues of
``WRITE_QUEUE_DEPTH`` entries (one for each link), the arbiter, the merge
unit, the tear-guard compare (``tear_guard``, a module of its own, one per
bank) and the SRAM with its read register. A queue entry holds row, word
in row, the upper seven address bits (computed at enqueue, so that no
adder sits behind the grant), mask and data.

The read register takes ``sram_dout`` with no logic in between. In
release 1.0.1 it loaded at every edge. It now loads only at the edge after
a read, on a gate enabled by ``read_issued``, a flop that holds the
macro's ``A_REN`` of the last edge. The gate also opens during the core
reset. The macro holds its output between reads, so the register holds
the same word in every cycle as before, for scan reads and write-backs
alike.

The arbiter grants one SRAM access per cycle, combinationally from
registered state, straight to the SRAM pins. Priority: merge write-back,
scan read, then the two queue heads in turn, whether the head needs a
merge read or a plain write. The turn is one register, ``turn_b`` (0 after
reset). It is set when link A's head is granted and cleared when link B's
is, so it passes only at a grant, and a head that cannot ask in a cycle
keeps its preference. A new merge read is granted only from the cycle
after the previous write-back, granted or cancelled, because the merge
stage returns to idle after its due cycle either way.

* A head whose mask is full after the link B drop is written at once.
* A partial head needs a merge read; its write-back is granted two cycles
  later with the read register's lanes outside the mask. The entry stays
  at its queue head until the write-back, so a cancelled write-back
  leaves it queued.
* At most one merge is in flight per bank. While it is, every other write
  or merge read of the same word is held.
* Link B's head lanes that fall inside link A's active protected window
  are cleared at the grant. A head left with no lanes is removed without
  an access, unless it is merging.
* At a link B write-back the drop is applied again against the window in
  that cycle, and the write data takes the read register's lanes
  elsewhere. A merging head that has lost all its lanes rewrites the word
  unchanged and is then removed.
* Tear guard: writes to rows S and S + 1 and merge reads of rows S to
  S + 2 are held while ``scan_active``. Row 239 has no next row. A merge
  write-back whose row is guarded when it comes due is cancelled.
  ``tear_guard`` compares each head's distance ahead of the scan
  (``a_ahead``, ``b_ahead``, row minus S, which borrows for a row behind
  the scan) with 1 for writes and 2 for merge reads. In the ECO revision
  it takes the bank's copy of ``CTRL.GUARD`` as the input ``guard`` and
  compares the same distances with
  ``guard`` + 1 and ``guard`` + 2, so writes to rows S to S + ``guard`` + 1
  and merge reads of rows S to S + ``guard`` + 2 are held.
* A scan read that meets a granted write-back waits one cycle in a
  register of the bank. A cancelled write-back does not delay it.
* The SRAM enables are gated by the bank's reset, so no access is made
  while the bank is in reset.

Configuration and status
------------------------

``axi_regs`` (``axi_clk``) holds ``CTRL`` and drives ``cfg_prio``. The
``clk`` domain samples it directly (the clocks are synchronous);
``scan_out`` loads its copy ``prio`` at the line request for row 0, and
at every edge at which its reset acts, each time with ``cfg_prio`` as it
was before the edge. In the ECO revision ``axi_regs`` also
drives ``cfg_guard[1:0]`` (with ``w_guard`` holding write data that comes
before its address, as ``w_prio`` does), and ``scan_out`` keeps the copy
``guard`` in the same way as ``prio``. ``STATUS`` bits 19:18 read
``guard``. Status, windows and counts are read
by ``axi_regs`` straight from ``clk`` registers. ``count_clear[n]`` is high
for one ``axi_clk`` cycle after a write to counter n; ``event_counters``
clears on its rising edge, seen in the ``clk`` domain, so a clear lasts
one ``clk`` cycle.

Clock gates
-----------

Each gate is a ``clock_gate`` in the unit whose registers it clocks, and
a gated group's ``always_ff`` has no hold branch, because its clock carries
only the edges at which it loads. The enables are built in the same unit
from its own registers and inputs. A group with a synchronous reset has
``!rst_n`` in its enable, so it still clears in reset. The groups, their
enables and which ones open in reset are listed in the specification
(section *Clock gating*). By unit:

* ``link_rx``: the input buffer's head, spare and hold words
  (``u_head_gate``, ``u_spare_gate``, ``u_hold_gate``) and the output and
  skid beats (``u_out_gate``, ``u_skid_gate``).
* ``packet_parser``: the candidate, the parser state and the word roles
  (``u_candidate_gate``, ``u_state_gate``, ``u_role_gate``).
* ``dcs_decoder``: the decoded word (``u_word_gate``).
* ``window_gen``: the column and page windows, the protected window and
  the last pixel (``u_column_gate``, ``u_page_gate``, ``u_protect_gate``,
  ``u_last_gate``). Link B's generator has no protected window and no
  ``u_protect_gate``.
* ``word_packer``: one gate for each slot (``g_slot``) and each lane
  (``g_lane``), the word address (``u_address_gate``) and the carry
  (``u_carry_gate``).
* ``write_queue``: one gate for each entry (``g_entry``), as in release
  1.0.1.
* ``bank_ctrl``: the read register (``u_read_gate``).
* ``bank_arbiter``: the waiting scan address (``u_waiting_gate``).
* ``scan_out``: the row, the words left, the scan address, one gate for
  each FIFO slot (``g_slot``) and the pixel output (``u_row_gate``,
  ``u_count_gate``, ``u_address_gate``, ``u_pixel_gate``).
* ``event_counters``: one gate for each counter (``g_counter``).
* ``axi_regs``: ``axi_rdata`` (``u_read_gate``), the only gate on
  ``axi_clk``.

The merge unit and the tear-guard compare have no gate.
