Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. Each row below is a fault
they showed with a concrete case, the decision taken, and the bench run or
flow run that covers it. R1 to R7 and M1 to M10 are the findings of the
design review of the plan. S1 to S6 come from a second review of the plan,
made after the interface was written. Bench runs and flow runs that do not
exist yet are marked as planned. The reference model's unit tests
(``model/test_model.py``) run now.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Writers cover a row in 160 cycles and the scan in 800. Started with
       the scan at row 0, or on ``te`` with the guard wrapping from row 239
       to row 0, the writers are held and then crawl at the scan's rate:
       about 192,000 cycles against the bound of 39,168.
     - serious
     - No row is guarded in vertical blanking, row 239 has no next row,
       hosts start when ``te`` rises and the panel model blanks for four
       line periods. The budget counts the scan reads in the shared bank.
     - ``test=workload`` (``frame_cycles``) and ``test=guard`` (a writer
       catching the scan runs at the line rate), planned
   * - R2
     - Both queue heads in the scan row's bank hold partial words (windows
       from columns 1 and 5). Two merge reads put two write-backs ahead of
       the scan read, and the first pixel leaves after 8 cycles against 7.
     - serious
     - One merge in flight per bank, so a scan read waits one cycle at
       most.
     - ``test=latency``, the latency check on every line,
       ``test=workload`` (``line_latency``), planned
   * - R3
     - Link B's words for row 100 wait in a queue with full masks, held by
       the guard. Link A then sets and writes a window over them, and on
       release link B's stale words land inside link A's window.
     - serious
     - Link B's lanes are cleared at the grant against link A's protected
       window, broadcast to every bank. An empty word is retired and a
       partial one is merged.
     - ``test=priority``, planned
   * - R4
     - A first synthesis of about 36,000 cells at depth 4 makes depth 2 the
       nearest to 31,000 cells, and depth 2 halves the write rate when both
       hosts write the same rows (about 76,800 cycles).
     - serious
     - The depth is chosen among 3 to 8, from those that meet
       ``frame_cycles``, nearest 31,000 cells. Otherwise the estimate is
       corrected, with nothing added or removed.
     - first-synthesis run record, ``test=workload`` at the chosen depth,
       planned
   * - R5
     - Link B sets columns 316 to 323 on row 5. Column 320 maps to bank 5
       word 80, which is row 15 columns 0 to 3, inside link A's window and
       past the drop. Row 250 wraps into row 0 and misses the guard.
     - serious
     - A column or page command with its start above its end, or its end
       beyond column 319 or row 239, is ignored and counted. No pixel off
       the panel is mapped.
     - ``test=packets`` (planned), model unit tests
   * - R6
     - A DCS short write (0x15 0x35, tear on) read with a word count of 53
       swallows the column, page and memory-write packets behind it. EoTp
       does the same across a burst end.
     - serious
     - Packet length from the data-type table, four bytes for a short
       packet. Every burst starts a new packet.
     - ``test=packets`` and ``test=model_frame`` (planned), model unit
       tests
   * - R7
     - A one-cycle CRC-error pulse between two ``axi_clk`` edges is never
       counted, so isolated events undercount by about half.
     - serious
     - The counters run in the ``clk`` domain and are read as stable
       words.
     - ``test=counters``, planned
   * - M1
     - The macro's hold was read as 0.85 ns. Its slow Liberty gives up to
       1.38 ns on ``A_ADDR`` and 1.21 ns on ``A_DIN`` over its slew range,
       and 1.01 and 1.09 ns at a clock slew of 0.2 ns.
     - minor
     - Macros are clocked 0.6 to 0.9 ns ahead of their banks with a clock
       slew under 0.2 ns. Hold buffers take the rest.
     - clock-tree run record, hold into the macro pins at the slow and
       fast corners, planned
   * - M2
     - Clock to DOUT of 9.05 to 9.08 ns and a register setup of 0.31 ns
       leave 0.94 ns for wire and skew, not 1.1 ns.
     - minor
     - Figures corrected in the specification. No logic between DOUT and
       its register.
     - first placement run record, DOUT paths at the slow corner, planned
   * - M3
     - The cell area was underestimated. The queue flip-flops alone take
       about 0.4 mm2, about 0.9 mm2 in all, which gives a die of about
       4.3 x 2.9 mm.
     - minor
     - The outline is derived from the corrected area, and the first
       synthesis fixes it.
     - outline derivation in the specification, updated from the
       first-synthesis run record, planned
   * - M4
     - Two macro rows and a 400 um spine leave under 100 um beside a
       square keep-out, and the north band is mostly empty.
     - minor
     - The spine's height and the keep-out's aspect are set together
       (400 to 800 um of spine). The row gaps share the width that five
       macros leave, and runs at global route choose the channel widths.
     - floorplan run records at global route, one for each spine height
       tried, planned
   * - M5
     - ``clk``'s insertion is about 3 ns, so matching ``axi_clk`` within
       0.2 ns needs about 2.5 ns at its root, and unshared trees add about
       0.3 ns of skew on crossings.
     - minor
     - The ``axi_clk`` root is padded and the crossings take hold buffers.
     - clock-tree run record, crossing hold at the fast corner, planned
   * - M6
     - ``rst_n`` falling inside an SRAM's setup or hold window corrupts a
       word that should survive reset, and ready outputs fall
       asynchronously.
     - minor
     - Both resets are asserted and released synchronously in functional
       mode.
     - ``test=core_reset``, reset asserted in each cycle of a write burst
       with the other words checked, planned
   * - M7
     - A merge read of row S + 2 and a scan move to row S + 1 put the
       write-back in the newly guarded row.
     - minor
     - Merge reads are held for rows S to S + 2, and a write-back whose row
       became guarded is cancelled (see S4).
     - ``test=guard``, an assertion in the bank controller that no write
       lands in a guarded row, planned
   * - M8
     - With ``pix_ready`` low, about five reads in flight overflow the
       pixel FIFO.
     - minor
     - The scan-out's credits count the reads in flight.
     - ``test=stalls``, planned
   * - M9
     - The plan said the queues absorb scan reads. A saturated bank loses
       a cycle to every scan read, about 400 a frame.
     - minor
     - Stated and counted in the throughput budget.
     - ``test=workload``, planned
   * - M10
     - The kit's macro has a bit mask (``A_BM[63:0]``), while the
       requirements state that the macros have none.
     - minor
     - The requirements stand. The wrapper ties ``A_BM`` high and partial
       words are merged by read-modify-write.
     - ``test=model_frame`` and ``test=latency``, which both merge partial
       words, planned
   * - S1
     - Link A sends a new column and page window. If the protected window
       followed link A's window at once, the area link A had written would
       be open to link B until link A wrote again.
     - serious
     - Fixed in the design: the protected window moves only at the first
       pixel of link A's next memory write (interface note, Link A
       priority).
     - ``test=priority`` (planned), model unit tests
   * - S2
     - A reset assertion through an untimed clear path changes an SRAM's
       enables inside its setup or hold window and corrupts a word.
     - serious
     - Fixed: every flip-flop uses a synchronous reset behind a two-stage
       synchronizer, so assertion is timed as ordinary setup and hold.
     - ``test=core_reset``, sign-off timing in ``func`` mode, planned
   * - S3
     - A core reset in mid-burst is released while the burst goes on, and
       the receiver parses the following pixels as packet headers.
     - serious
     - Fixed: new ports ``lnka_first`` and ``lnkb_first``, and each
       receiver discards words until one that carries ``first``.
     - ``test=core_reset`` (planned), model unit tests
   * - S4
     - The row 0 line request comes out of blanking with writes queued for
       rows 0 and 1. A guard broadcast two cycles ahead of the first read
       cannot be in place when the read starts at once.
     - serious
     - Fixed: the guard is broadcast from the same register stage as the
       row's first read, and a write-back is cancelled if its row became
       guarded. The line latency stays 6, or 7 behind a write-back.
     - ``test=guard``, ``test=latency``, planned
   * - S5
     - A column command with a checksum error moves the window, and the
       following pixels land in the wrong place.
     - serious
     - Fixed: window beats leave the receiver only after the checksum has
       passed.
     - ``test=packets`` (planned), model unit tests
   * - S6
     - The plan timed the crossings as if ``clk`` and ``axi_clk`` were
       aligned at the pins, while the chip's divider leaves some skew.
     - minor
     - Fixed: the integration notes give a maximum pin-to-pin skew of
       0.2 ns, applied in the constraints as source latency on
       ``axi_clk``.
     - sign-off timing in ``func`` mode at the slow and fast corners,
       planned
