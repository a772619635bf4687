Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. Each row below is a fault
they showed with a concrete case, the decision taken, and the run that
covers it. R1 to R7 and M1 to M10 are the findings of the design review of
the plan. S1 to S6 come from a second review of the plan, made after the
interface was written. P1 was found later by the bank's pipeline model and
changed the architecture. It was reviewed with the tear-guard change, in
the section below.

The covers name the top testbench's runs by their ``+test`` argument
(``+test=random`` runs with ``+seed=1`` and ``+seed=2``) and the unit
testbenches in ``tests/unit/`` by file and case. All twelve testbench runs
of the base revision, the twelve of the ECO revision and every unit
testbench pass on the current RTL, at a queue depth of 3.
Every testbench run also checks each line's latency, ``te``, the line
markers and each scanned row against the writes that the rules allow, so
those checks are not repeated below. Timing covers stay planned until the
sign-off timing run of the depth-3 layout exists. The sign-off timed a
first routed layout at depth 4 (run record *Clock trees and routing: first
runs on the full RTL*), which the timing rows quote.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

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
     - ``test=workload`` (``frame_cycles`` 38,806), ``test=directed_banks``
       (link B catches the scan and follows it at the line rate),
       ``bank_ctrl_tb`` cases ``guard hold and release`` and ``last row``
   * - R2
     - Both queue heads in the scan row's bank hold partial words (windows
       from columns 1 and 5). Two merge reads put two write-backs ahead of
       the scan read, and the first pixel leaves after 8 cycles against 7.
     - serious
     - One merge in flight per bank, so a scan read waits one cycle at
       most.
     - ``test=directed_banks`` (partial words from both links in the next
       scan row's bank, 26 lines at 7 cycles), the latency check of every
       run, ``bank_ctrl_tb`` cases ``scan behind write-back`` and ``one
       merge in flight``, ``scan_out_tb`` (6 and 7 cycles), the pipeline
       model's scan latency property
   * - R3
     - Link B's words for row 100 wait in a queue with full masks, held by
       the guard. Link A then sets and writes a window over them, and on
       release link B's stale words land inside link A's window.
     - serious
     - Link B's lanes are cleared at the grant against link A's protected
       window, broadcast to every bank, and again at a merge's write-back.
       An empty word is retired and a partial one is merged.
     - ``test=directed_banks`` (link A writes rows 200 to 219 over link B's
       queued words), ``bank_ctrl_tb`` cases ``drop while waiting``,
       ``link B drop`` and ``drop at write-back``
   * - R4
     - A first synthesis of about 36,000 cells at depth 4 makes depth 2 the
       nearest to 31,000 cells, and depth 2 halves the write rate when both
       hosts write the same rows (about 76,800 cycles).
     - serious
     - The depth is chosen among 3 to 8, from those that meet
       ``frame_cycles``, nearest 31,000 cells. Otherwise the estimate is
       corrected, with nothing added or removed.
     - run record *First synthesis* (31,720 cells at depth 3, 33,822 at
       depth 4), ``test=workload`` at depth 3
   * - R5
     - Link B sets columns 316 to 323 on row 5. Column 320 maps to bank 5
       word 80, which is row 15 columns 0 to 3, inside link A's window and
       past the drop. Row 250 wraps into row 0 and misses the guard.
     - serious
     - A column or page command with its start above its end, or its end
       beyond column 319 or row 239, is ignored and counted. No pixel off
       the panel is mapped.
     - ``test=directed_links`` (reversed, out-of-range and short window
       commands), ``test=random``, ``window_gen_tb`` (reversed and
       out-of-range windows), model unit tests
   * - R6
     - A DCS short write (0x15 0x35, tear on) read with a word count of 53
       swallows the column, page and memory-write packets behind it. EoTp
       does the same across a burst end.
     - serious
     - Packet length from the data-type table, four bytes for a short
       packet. Every burst starts a new packet.
     - ``test=directed_links`` (short packets and EoTp among window and
       memory writes, every long and short data type), ``test=model_case``,
       ``link_rx_tb`` (short packets between long ones, commands at every
       alignment), model unit tests
   * - R7
     - A one-cycle CRC-error pulse between two ``axi_clk`` edges is never
       counted, so isolated events undercount by about half.
     - serious
     - The counters run in the ``clk`` domain and are read as stable
       words.
     - ``test=directed_links`` (single-cycle events back to back at both
       phases of ``axi_clk``, counts read exactly), ``axi_regs_tb`` (event
       counters, clear against event)
   * - M1
     - The macro's hold was read as 0.85 ns. Its slow Liberty gives up to
       1.38 ns on ``A_ADDR`` and 1.21 ns on ``A_DIN`` over its slew range,
       and 1.01 and 1.09 ns at a clock slew of 0.2 ns.
     - minor
     - Macros are clocked 0.6 to 0.9 ns ahead of their banks with a clock
       slew under 0.2 ns. Hold buffers take the rest.
     - planned: sign-off timing run. At depth 4 the memories led their
       banks by 0.70 to 0.75 ns (slow) and 0.30 to 0.33 ns (fast), and hold
       passed at every corner.
   * - M2
     - Clock to DOUT of 9.05 to 9.08 ns and a register setup of 0.31 ns
       leave 0.94 ns for wire and skew, not 1.1 ns.
     - minor
     - Figures corrected in the specification. No logic between DOUT and
       its register.
     - planned: sign-off timing run. At depth 4 the worst setup path was a
       DOUT read, at +1.10 ns (release 1.0, 11.111 ns). At 10 ns the same
       Liberty figures leave -0.17 ns before the clock advance, which the
       review of release 1.2 below confirmed.
   * - M3
     - The cell area was underestimated. The queue flip-flops alone take
       about 0.4 mm2, about 0.9 mm2 in all, which gives a die of about
       4.3 x 2.9 mm.
     - minor
     - The outline is derived from the corrected area, and the first
       synthesis fixes it.
     - outline derivation in the specification, from the run records
       *First synthesis* and *Floorplan: spine and row gap on the full RTL*
   * - M4
     - Two macro rows and a 400 um spine leave under 100 um beside a
       square keep-out, and the north band is mostly empty.
     - minor
     - The spine's height and the keep-out's aspect are set together
       (400 to 800 um of spine). The row gaps share the width that five
       macros leave, and runs at global route choose the channel widths.
     - run records *Floorplan: spine and row gap on the full RTL* (spines
       of 560, 620 and 700 um, gaps of 300 and 150 um) and the earlier
       floorplan records
   * - M5
     - ``clk``'s insertion is about 3 ns, so matching ``axi_clk`` within
       0.2 ns needs about 2.5 ns at its root, and unshared trees add about
       0.3 ns of skew on crossings.
     - minor
     - The ``axi_clk`` root is padded and the crossings take hold buffers.
     - planned: sign-off timing run. At depth 4 the two trees' mean
       latencies were 0.04 to 0.06 ns apart at every corner.
   * - M6
     - ``rst_n`` falling inside an SRAM's setup or hold window corrupts a
       word that should survive reset, and ready outputs fall
       asynchronously.
     - minor
     - Both resets are asserted and released synchronously in functional
       mode.
     - ``test=resets`` (a core reset of the minimum 6 cycles in each of 36
       cycles of a write burst, other words checked), the port monitor of
       every run (readies and ``pix_valid`` low on the exact edges of each
       reset, from the edge at which it first acts), ``bank_ctrl_tb`` case
       ``reset mid traffic`` (no access during reset)
   * - M7
     - A merge read of row S + 2 and a scan move to row S + 1 put the
       write-back in the newly guarded row.
     - minor
     - Merge reads are held for rows S to S + 2, and a write-back whose row
       became guarded is cancelled (see S4).
     - ``bank_ctrl_tb`` (every write checked against the guard, cases
       ``write-back cancel`` and ``guard hold and release``),
       ``test=directed_banks`` (partial words in every bank while the scan
       advances), the pipeline model's tear guard property
   * - M8
     - With ``pix_ready`` low, about five reads in flight overflow the
       pixel FIFO.
     - minor
     - The scan-out's credits count the reads in flight.
     - ``test=directed_banks`` (``pix_ready`` low for 24 cycles at line
       starts), ``scan_out_tb`` (stalls of up to 40 cycles at line starts)
   * - M9
     - The plan said the queues absorb scan reads. A saturated bank loses
       a cycle to every scan read, about 400 a frame.
     - minor
     - Stated and counted in the throughput budget.
     - ``test=workload``
   * - M10
     - The kit's macro has a bit mask (``A_BM[63:0]``), while the
       requirements state that the macros have none.
     - minor
     - The requirements stand. The wrapper ties ``A_BM`` high and partial
       words are merged by read-modify-write.
     - ``test=model_case``, ``test=directed_banks``, ``bank_ctrl_tb`` case
       ``partial merges`` with the kit's SRAM model
   * - S1
     - Link A sends a new column and page window. If the protected window
       followed link A's window at once, the area link A had written would
       be open to link B until link A wrote again.
     - serious
     - Fixed in the design: the protected window moves only at the first
       pixel of link A's next memory write (interface note, Link A
       priority).
     - ``test=directed_banks`` (link A resends its window while link B
       writes a full frame), ``window_gen_tb`` (protected window follows
       the first write), model unit tests
   * - S2
     - A reset assertion through an untimed clear path changes an SRAM's
       enables inside its setup or hold window and corrupts a word.
     - serious
     - Fixed: every control flip-flop uses a synchronous reset behind a
       two-stage synchronizer, so assertion is timed as ordinary setup and
       hold.
     - ``test=resets`` (each reset and both at the minimum lengths in
       traffic), ``bank_ctrl_tb`` case ``reset mid traffic``, the
       sign-off's ``slack`` in ``func`` mode, where the synchronizers'
       outputs are timed as data, and ``make random-start`` (the reset runs
       from random registers and memories at RTL)
   * - S3
     - A core reset in mid-burst is released while the burst goes on, and
       the receiver parses the following pixels as packet headers.
     - serious
     - Fixed: new ports ``lnka_first`` and ``lnkb_first``, and each
       receiver discards words until one that carries ``first``.
     - ``test=resets`` (a core reset at its minimum in mid-burst, the rest
       of the burst full of valid headers is not parsed, and each reset in
       link A's and link B's traffic at both ``axi_clk`` phases), ``link_rx_tb`` (discard until first after reset, reset in
       mid-burst), model unit tests
   * - S4
     - The row 0 line request comes out of blanking with writes queued for
       rows 0 and 1. A guard broadcast two cycles ahead of the first read
       cannot be in place when the read starts at once.
     - serious
     - Fixed: the guard is broadcast from the same register stage as the
       row's first read, and a write-back is cancelled if its row became
       guarded. The line latency stays 6, or 7 behind a write-back.
     - ``test=directed_banks`` (partial words to row 0 queued in blanking),
       ``bank_ctrl_tb`` cases ``guard at first read`` and ``write-back
       cancel``
   * - S5
     - A column command with a checksum error moves the window, and the
       following pixels land in the wrong place.
     - serious
     - Fixed: window beats leave the receiver only after the checksum has
       passed.
     - ``test=directed_links`` (column and page commands with checksum
       errors), ``link_rx_tb`` (checksum errors), model unit tests
   * - S6
     - The plan timed the crossings as if ``clk`` and ``axi_clk`` were
       aligned at the pins, while the chip's divider leaves some skew.
     - minor
     - Fixed: the integration notes give a maximum pin-to-pin skew of
       0.2 ns. The constraints add it to the clock uncertainty of every
       path between ``clk`` and ``axi_clk`` (0.53 ns for setup, 0.25 ns
       for hold). A source latency cannot carry it, because a generated
       clock refuses one.
     - planned: sign-off timing run in ``func`` mode at the slow and fast
       corners. The depth-4 run of release 1.0 used these constraints at
       11.111 ns, and its slack check passed. Release 1.2 keeps them at
       10 ns.
   * - P1
     - The plan ranks merge reads above both queue heads. Link B queues
       partial words of word W while link A has a full write of W queued,
       held by the same-word rule. After each of B's write-backs, B's next
       merge read outranks A's write, so A waits for as long as B keeps
       sending partial words of W.
     - serious
     - Change to the architecture: the two heads take turns whether they
       need a merge read or a write, after the write-back and the scan
       read. A head that no guard holds waits at most 5 cycles. Checked by
       the pipeline model's waiting bound (see the
       `bank model note <bank_model.rst>`_). Reviewed with the tear-guard
       change (E1 below).
     - the pipeline model, ``bank_ctrl_tb`` case ``merge turn``

Tear-guard change and bank priority rule
----------------------------------------

The tear-guard change and the priority rule of P1 were reviewed against
the requirements and the specification only. E1 to E6 are its findings.
For each one we read the RTL (``bank_arbiter``, ``bank_ctrl``,
``merge_unit``, ``scan_out``, ``axi_regs``, ``reset_sync`` and the
change's patch) to find what the hardware does. The RTL was left as it is,
and the documents now state that behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - "The two queue heads in turn" read as alternate cycles. Link A merges
       one word of bank 3 back to back while the scan reads of row 3 fall
       in link B's cycles, so link B's whole write to that word waits for
       the row's 320 cycles, which is the starvation P1 removed.
     - medium
     - No RTL change needed. The turn passes only at a grant (``turn_b``
       is set by link A's grant and cleared by link B's), so link B, blocked
       during link A's merge, keeps its preference and writes in the first
       cycle after the write-back and the scan read (cycle 4 of the case).
       The rule is stated exactly in the specification (*Bank controller*)
       and the interface note (*Where requests meet*).
     - ``bank_ctrl_tb`` cases ``merge turn`` and ``merge turn under scan``
       (link A merges one word back to back while scan reads come every
       other cycle at both phases, and link B's whole write of that word
       waits at most 3 cycles against the bound of 5), the pipeline
       model's waiting bound of 5 cycles
   * - E2
     - Writers that start on ``te`` must finish rows 0 to GUARD + 1 before
       row 0 is requested. With ``te`` high for 674 cycles, GUARD 3 holds
       row 4, the writers follow the scan at the line rate (about 120,000
       cycles against 39,168), and the frame shows new rows over old ones.
     - medium
     - The RTL holds the words as the guard requires. The specification
       (*Throughput*) now derives the minimum ``te`` high time,
       160 x (GUARD + 2) + 20 + h cycles, 342 to 822 cycles for a host
       that starts with its memory write. The finding's 22 cycles are the
       budget's 20 of latency and about 2 of header. The budget's 4 cycles
       of packet overhead fall after row 79. The interface and integration
       notes state the condition on the panel.
     - ``test=workload +guard=3`` (3,200 cycles of blanking before row 0,
       ``frame_cycles`` 38,806), ``test=review`` (``te`` high 80 cycles
       below the minimum and at it, GUARD 0, and GUARD 3 in the ECO
       revision, where these cases follow ``test=guard_config``: below it rows 0 to GUARD are new, row GUARD + 1 is new
       to column 183 and old after it, and the rows below stay old while
       link A follows the scan; at the minimum every row is new)
   * - E3
     - The bound of 39,168 cycles and the measured 38,806 lie above the
       requirements' 38,400, and the specification did not say that it
       departs from that figure.
     - medium
     - The specification (*Throughput*) now states the departure and its
       reason. The banks are single-ported, so each scan read that falls in
       the writers' bank takes a cycle from them. The bound is a budget of
       the requirement's figure, not a change of target.
     - ``test=workload`` (38,806 at depth 3),
       ``test=workload +guard=3`` (38,806)
   * - E4
     - ``CTRL`` is 0x30 and both resets fall together at the minimum
       lengths of release 1.0 (4 ``clk`` cycles for ``rst_n``, 4
       ``axi_clk`` cycles for ``axi_rst_n``) in the first ``clk`` cycle of
       an ``axi_clk`` period. The
       register reset lands on the core reset's last edge, so the core
       keeps ``PRIO`` 0 and ``GUARD`` 3. ``STATUS`` reads 0x000C0003, not
       0x00010003, until row 0, and link B's pixels in link A's window are
       kept in that blanking.
     - medium
     - No RTL change (frozen). The minimum lengths are restated instead.
       The register reset acts at most 6 ``clk`` cycles after its pin
       falls (third ``axi_clk`` edge, fourth if late) and the core reset
       last at least one ``clk`` cycle after its pin rises, so ``rst_n``
       now needs 6 ``clk`` cycles and ``axi_rst_n`` must fall no later than
       ``rst_n``. The copies then always take the defaults (specification,
       *Clocks and resets*). The interface note states the outcome when
       the rule is broken, and the integration note asks the rule of the
       chip.
     - ``test=reset_lengths`` (``rst_n`` at 6 and ``axi_rst_n`` at 4
       cycles in each phase and with a late register synchronizer, in
       traffic with ``PRIO`` 0 beforehand, give the defaults in ``STATUS``
       and drop link B's pixels in link A's window. The 4-cycle case of
       this row keeps ``PRIO`` 0 and writes them, and a 5-cycle late case
       keeps ``PRIO`` 0.) In the ECO revision the same cases run with
       ``CTRL`` 0x30 at the start of ``test=guard_config``, right after its
       power-up (``GUARD_ACTIVE`` 3 where the rule is broken, GUARD 0
       probed from row 0). Every run of both revisions starts with both
       resets at the minimum, which the sign-off's gate-level runs and
       ``make random-start`` meet from random registers.
   * - E5
     - Edges not defined to the cycle: a ``CTRL`` write at the core reset's
       last edge, a register reset at the edge that takes the row 0
       request, and "never in mid-frame" against a core reset after a
       ``CTRL`` write.
     - low
     - Stated in the interface note (*Where requests meet*) and the
       specification's rules. At any edge where the copies load, they take
       the value from before a write or a register reset at that edge. The
       interface now says "never within a frame that is scanned to its
       end", because a core reset ends the frame.
     - ``test=guard_config`` (a write at the row 0 edge, a write and a
       register reset during a core reset), ``test=guard_rows`` (a write
       one edge before), ``test=review`` (a write at the core reset's
       last edge and one ``axi_clk`` edge before it, the register reset
       at the row 0 edge and four ``axi_clk`` edges before it, ``PRIO``
       in both revisions and ``GUARD`` in the ECO revision), and the
       register file bench's crossing sweep: each reset and both, with the
       pins falling at each of 21 ``clk`` edges around a ``CTRL`` write
       taken at a row 0 request and a ``STATUS`` read, at both phases
       (630 points in each revision, failing on eight faulty copies of
       ``tests/unit/run_regs_crossing_faults.sh``); ``test=resets`` keeps a
       sample of it
   * - E6
     - GUARD 3 is taken at row 0 and cancels link A's merge write-back in
       bank 2. If a cancelled merge still counted as in flight, link B's
       merge read of row 12 would wait three line periods.
     - low
     - No RTL change needed. The merge unit returns to idle after its due
       cycle whether the write-back was granted or cancelled, so link B's
       merge read can be granted in the next cycle. Stated in the
       specification (*Bank controller*) and the interface note.
     - ``bank_ctrl_tb`` cases ``widened guard cancel``, ``write-back
       cancel``, ``merge after cancel`` and, in the ECO revision, ``merge
       after widened cancel`` (each link's merge read granted in the cycle
       after the other link's cancelled write-back)

Clock gating (release 1.1)
--------------------------

G1 and G2 are the findings of the review of the clock-gating plan. C1 to
C15 come from a review of the change against the requirements and the
specification only, after the RTL was gated. Each was answered from the
RTL, the proofs and the layouts of runs g3 and f9 (run records *Power
recovery by clock gating* and *Release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Bank 3 grants link B's merge read of word 0x120 at edge N and its
       queue head moves to 0x121. A merge register enabled by the
       registered grant loads 0x121's lanes at N + 1, and the write-back
       merges the wrong lanes.
     - serious
     - No group loads on a grant: the merge unit holds only its stage and
       link (3 bits, ungated), and the write-back data comes from the queue
       head, which stays until the write-back pops it, and the read
       register. The read register loads one edge after the read and is
       the only group with a registered enable (``read_issued``).
     - ``bank_ctrl_tb`` case ``merge with next word queued`` (fails with
       ``FAULT=read_gate_grant`` and ``FAULT=merge_link_late``), the bank
       miter (its faulty copy gives the read gate the grant), the top
       testbench's merge and window-edge runs
   * - G2
     - ``CTRL.PRIO`` cleared, then ``axi_rst_n`` alone: a register-file gate
       opened only by a write or the core reset keeps ``PRIO`` at 0. Or
       ``rst_n`` alone: a gate opened by the core reset loads the write
       data into the configuration.
     - serious
     - Each gate opens on its own domain's synchronized reset only. ``CTRL``
       (1 bit, 3 in the ECO revision) stays ungated, like the core's copies,
       so the new ``GUARD`` flops sit on ungated leaves.
     - ``axi_regs_tb`` reset cases and ``run_regs_reset_faults.sh`` (both
       faulty copies fail), the register file bench's crossing sweep (each
       reset alone and both, around a ``CTRL`` write), the miters of every
       unit with the reset free in every cycle, and ``test=resets`` (each
       reset alone and both at the minimum lengths, ``CTRL`` and the core's
       copies checked after each)
   * - C1
     - With the macro a black box, ``A_DOUT`` is free, and release 1.0.1's
       read register follows it after a write where release 1.1 holds the
       last read, so a port miter fails.
     - medium
     - The kit's model changes ``A_DOUT`` only at an edge with ``A_MEN`` and
       ``A_REN`` high, and the bank raises ``A_REN`` for reads only. The
       miter models the macro so, with the same read word in both copies.
       The specification (*Clock-gating proofs*) states it.
     - the bank miter, ``bank_ctrl_tb``'s check of ``A_DOUT`` against the
       kit's model
   * - C2
     - Gates in the register tree move the registers' clock, so the memories
       could lead by more than 0.9 ns and eat the address budget.
     - medium
     - The tree builder balances gated and ungated leaves, and the flow
       stops if a memory leads by less than 0.6 or more than 0.9 ns.
     - run f9: 0.751 to 0.803 ns; the sign-off's slack at every corner
       (setup +1.331 ns into the read register in release 1.1 at
       11.111 ns, +0.220 ns on the same layout at 10 ns)
   * - C3
     - Capture mode is not defined: ``scan_en`` falling late at a far gate,
       or enables under test clocks, are untimed.
     - medium
     - Capture is a timed mode of the sign-off in both revisions, with
       ``test_mode`` at 1 and both clocks at 25 MHz as in shift.
       ``scan_en`` is timed from its pin, with the tester's 16 ns, to the
       scan select of every flip-flop and the test enable of every gate.
       The integration note (*Scan protocol*) lets the tester change it in
       any test cycle, with the clocks running.
     - the sign-off's slack in mode ``capture`` in the release run f10
       (and run c1 before it, on copies of f9's layouts): worst setup
       +6.124 ns (base) and +5.919 ns (ECO) at the slow corner, hold
       +0.063 ns at the fast corner in both. From ``scan_en`` to the 8,832
       test enables and scan selects (8,838 in the ECO revision), setup
       +19.88 ns at the slow corner and hold +0.239 ns at the fast corner
       (run c1). ``make clock-gates`` and ``make eco-clock-gates`` in f10:
       gate test enables +19.884 ns setup (slow), +0.409 ns hold (fast)
   * - C4
     - A new ECO flop on a gated leaf loads only with that gate.
     - medium
     - The stage joins each new flop to a leaf of the same tree as the base
       flop beside it. ``cfg_prio``, ``w_prio`` and ``prio`` are ungated,
       and the stage's log names each leaf.
     - the ECO stage's log, the ECO revision's testbench and gate-level
       runs in the sign-off
   * - C5
     - It is unclear which release is the base that the ECO patches.
     - medium
     - The specification now says so: the 1.1 base is the gated RTL, the
       patches apply without fuzz and the stage runs on its routed
       database.
     - ``make eco-src``, the ECO revision's sign-off
   * - C6
     - Mutants of power-only enable terms (an enable stuck at 1) change no
       port and survive.
     - medium
     - The sign-off replaces a mutant that a proof shows to change no
       output, which covers such enables. Its draws caught 30 of 30 and 20
       of 20 in both revisions.
     - the sign-off's ``mutants``
   * - C7
     - Enables of the scan-out and register file come from ``pix_ready``,
       ``pix_line_req`` and ``axi_arvalid``, against the rule of
       registers only.
     - low
     - The rule now allows an input within its budget, and the gating check
       times it.
     - the sign-off's ``slack`` (worst gating setup +3.59 ns in run f9 of
       release 1.1, at 11.111 ns)
   * - C8
     - No power target is stated and the link receiver's pipeline gates
       save little.
     - low
     - The specification states the 16.4 mW target and the figures, and
       why the link's pipeline gates stay.
     - the sign-off's ``power`` (12.69 mW base in run f9 of release 1.1,
       at 90 MHz, and 16.40 mW with the macros' counted access power of
       F1), the idle-link configuration
   * - C9
     - The waiting scan address's enable reads ``scan_rd_addr``, which has
       no reset, so its gated clock is unknown until the first row.
     - low
     - The register reaches only the macro's address, and is read only
       while a scan read waits, which the first row's address has loaded.
     - the four-state simulation in both revisions, which watches all 137
       gate outputs: only the ten waiting address gates pass unknown edges,
       with each enable checked as the compare of the two addresses and the
       macro pins known whenever enabled (9 cycles of a waiting scan read).
       It fails on two damaged copies (``tests/fourstate/run_faults.sh``).
   * - C10
     - The counter clear crosses from ``axi_clk`` into the counter gates'
       ``GATE`` pins, where a hold miss would clear one edge early.
     - low
     - The gating check is a hold check like any other and is timed across
       the two clocks.
     - the sign-off's ``slack`` (worst gating hold +0.34 ns at the fast
       corner in run f9), ``test=counter_clear``
   * - C11
     - The rule text did not match the table (the 7-bit word counter, the
       read register and waiting address, the held write address, the
       counters' reset).
     - low
     - The specification's rules now name these cases.
     - the specification
   * - C12
     - Flip-flop, chain and cell figures and two references were stale.
     - low
     - Updated: 8,695 flip-flops, chains of 1,234 or 1,235, 28,952 cells,
       the run record and the proofs' section named.
     - the specification
   * - C13
     - The floorplan deletes link B's protected-window gate and the logic
       of its enable, which could hit shared logic.
     - low
     - Fixed in release 1.2. Link B's ``window_gen`` is built with
       ``PROTECTED_WINDOW`` = 0 and holds no protected window, gate or
       enable logic, so synthesis leaves no gate without load and the
       floorplan no longer deletes cells.
     - ``make rtl-proofs`` (both window generators against the release
       1.1.1 RTL), ``make equiv`` on the placed netlist, the sign-off's
       ``equiv`` on the routed netlists
   * - C14
     - Large or spread groups on one gate cell need a subtree, which moves
       the gate's clock earlier and spreads skew in the group.
     - question
     - The tree builder builds a subtree below each gate, so the gate
       drives one buffer. Its clock comes 0.7 to 0.9 ns early, which the
       gating check pays.
     - the sign-off's ``clocks`` and ``slack``; the tree stage's report of
       each gate
   * - C15
     - A simulator could update a gated register after the ungated one
       that it samples at the same edge.
     - question
     - The miters use the gate's latch model with exact edge order, and the
       top testbench passes on the RTL and, in the sign-off, on both
       netlists.
     - ``make gating-proofs``, the sign-off's ``bench`` and ``gatesim``

Speed grade 100 MHz (release 1.2)
---------------------------------

F1 to F3 are the findings of the review of the plan for the 100 MHz grade,
which hunted faults that the grade causes or leaves, in operation, at resets
and mode changes, and against the budgets. It confirmed the plan's figures
for the macro read (0.17 ns short before the clock advance), the hold into
the macro at the fast corner (an advance of about 0.36 ns against 0.34 to
0.41 ns of hold), the crossings, the port budgets and the cycle bounds, and
found nothing that the grade breaks in shift, in capture or at resets. The
budgets at 10 ns are in the specification (*SRAM read and hold*, *Ports,
crossings and clock gates*). The baseline that F2 and F3 quote is run f10's
routed layouts of release 1.1.1, timed unchanged with the 10 ns constraints
and the sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The typical macro Liberty charges 155.37 pJ on ``A_CLK`` for a write
       and 122.39 pJ for a read. The workload's 38,400 writes and 19,200
       scan reads take 8.32 uJ, about 3.8 mW over the 90 MHz run and
       4.3 mW at 100 MHz, while the power figure of every release since
       1.0.1 gives the ten macros 0.245 mW. A bound of 16.4 mW at 100 MHz
       would pass on the reported figure (about 14 mW) and fail on the
       counted one (about 18 mW).
     - serious
     - No absolute power bound is set for the grade. The sign-off's power
       step weights each access energy by the product of the enables'
       separate duties, while the enables of an access are asserted
       together. The macro power is therefore also counted from the
       workload's accesses and priced from the Liberty (3.955 mW in the
       90 MHz workload), and every power figure since 1.0.1 is restated
       with it. The grade keeps the energy of the workload frame within 5%
       of release 1.1.1's (35,515 nJ in the base revision, 35,576 nJ in
       the ECO revision).
     - ``scripts/macro_power.py`` on both revisions in ``make signoff``,
       ``make macro-power-faults`` (ten damaged runs in
       ``tests/cases/macro_power``, each failing with its own message), the
       run record *Macro access power*, and the restated power tables of
       the specification (*Power*), the records *Power of release 1.0.1*
       and *Power recovery by clock gating*, and the release record
   * - F2
     - A path launched and captured by ``axi_clk`` with +1.40 ns at
       22.222 ns would be forecast at +0.29 ns by the plan's rule of
       1.111 ns, but would be -0.82 ns at 20 ns, because the ``axi_clk``
       period shrinks by 2.222 ns. The AXI ports' inside share falls from
       10.89 to 8.67 ns, and a register-file gate's check loses the same
       2.222 ns.
     - minor
     - The triage takes 2.222 ns off setup on paths launched and captured
       by ``axi_clk`` (the AXI ports, the register file and its gate) and
       1.111 ns off every other path, the crossings included. It lists the
       AXI ports, the ``axi_clk`` registers and their gate as classes of
       their own. The specification gives the budgets of both grades.
     - ``scripts/timing_classes.py`` (``--shift -1.111 --axi-shift
       -2.222``), which sorts the sign-off's endpoints of a mode into the
       classes, and the baseline of f10's layouts of both revisions timed
       at 10 ns in the speed-grade run record, where the rule reproduced
       every class
   * - F3
     - The change's guard paths run from the scan-out at the spine's centre
       (x about 2.16 mm) to bank 9 at the east end of the north row, 1.3 to
       2.1 mm along the spine and only 0.2 to 0.4 mm across it (+0.924 ns
       in run f5 at 11.111 ns). One ``GUARD`` copy per macro row would still
       leave up to 2 mm to bank 5 or bank 9.
     - minor
     - Each bank gets a 2-bit copy of the field beside its arbiter
       (``g_bank[i].guard_copy``, 20 flops), which the bank's compares
       read, within the 400-cell bound (run e8: 341 cells added, none
       moved). The copies are not carried flop to flop, as planned: each
       loads from the register file's ``CTRL.GUARD`` in one cycle while
       the scan is in blanking, because a carry from the scan-out's copy,
       or a register stage on the way, shows at the ports
       (``make guard-proof`` fails on both). That one hop crosses the spine
       in one cycle, unlike the plan, and keeps at least +4.476 ns of
       setup and +0.498 ns of hold at 10 ns (``make guard-paths`` in run
       f11, bank 5 and bank 0); no path of the change runs from the
       scan-out to a bank. Timed at 10 ns, f10's ECO layout had kept +1.07 ns on the
       guard paths to the banks (bank 5) and failed by 0.111 ns on another
       path of the change, from ``pix_line_req`` into the core's copy
       ``u_scan.guard[1]``, a port path within the scan-out. With the
       compares moved to the banks that path keeps +0.468 ns in e9. The
       change is rebased on the routed base of release 1.2, and its frozen
       items are made again from it.
     - ``make guard-proof`` (the copies against the change of release
       1.1.1 at the ports, with three faulty copies that fail),
       ``make guard-paths`` on each bank of both revisions at 100 MHz, the
       change's class in the speed-grade triage, and the ECO revision's
       sign-off: its ``frozen`` check and its ``eco_cells`` goal (at most
       400 cells added or moved)

Review of release 1.2 and the spare-cell and metal-change plan (release 1.3)
----------------------------------------------------------------------------

R1 to R4 are faults found in the delivered release 1.2, which the plan of
release 1.3 corrects. M1 to M5 are the findings of the review of that plan.
One reviewer read only the requirements and the whole plan, and hunted
faults of the release 1.3 section in operation, at resets and mode changes,
and against the budgets. It traced the metal change through every reset
case and confirmed that an inverter and a 2-input NAND at
``cfg_guard[0]``'s D input give ``GUARD`` 1 in ``CTRL``, ``STATUS`` and
every copy after both resets, with no cell, flip-flop, chain or clock
changed. It also recomputed the spares' area (about 2,500 um2), the
400-cell bound, which the metal change does not touch, and the IR drop at
the counted macro power (about 0.11 % against 3 %). The plan was fixed for
all five findings. The IDs of this section are its own and are not the R
and M rows of the first table. Covers whose result waits for the release
run are marked *release run f13*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In run f11 the sign-off's power gives the ten macros 0.270 mW in the
       10 ns workload, while their 38,400 writes and 19,200 reads, priced
       from the Liberty, draw 4.393 mW. The power step weights each access
       energy by the product of the enables' separate activities, about a
       thirtieth of the counted figure, so the sign-off's power and IR
       drop rest on about 4.1 mW too little, and the drop at the counted
       power was only an estimate (0.111 %, at most 1.39 %).
     - serious
     - The sign-off's ``power.macro_mw`` adds a share to every macro
       instance. Each power run's configuration sets its own: the run's
       counted macro power less the power table's macro rows, over ten
       macros, which is 0.4123 mW in the workload and 0.1203 mW in the idle
       window (specification, *Power*). M1 gives how the configurations
       and the own count were arranged for it.
     - ``make macro-power`` on the four power runs of release 1.2's
       layouts rebuilt at commit 376f39f (the sign-off's macro total
       +0.01 % off the count in the workload and +0.02 % in the idle
       window, IR drop 0.100 % and 0.101 % at the counted power); the own
       count in ``make signoff`` on all three revisions: release run f13
   * - R2
     - The README had grown with every release to about 470 lines of
       release history, CI detail and earlier releases' figures, while the
       requirements ask for a short README that opens with the design, a
       layout picture and a table of targets against results.
     - minor
     - The README is short: what the design is, the layout picture, one
       targets table with a column per revision, how to build and the
       status. The release history, CI detail and every earlier release's
       figures and open items moved to the release notes, one section per
       release.
     - the README (under 200 lines) and the release notes
   * - R3
     - The LEF of release 1.2 obstructed the whole outline on every layer,
       the keep-out included, while the integration note placed the chip's
       PLL in the keep-out. A chip floorplan could not place the PLL there
       without overlapping the block.
     - serious
     - The LEF's obstructions on Metal1 to TopMetal2 cover only the L-shape
       of the die less the keep-out, and the same L-shape stands on the
       ``OVERLAP`` layer, so the PLL may overlap the block's rectangle in
       the keep-out only. ``SIZE``, die and pins stay as in release 1.1.1.
       The integration note (*Placing the PLL*) tells the chip how to
       place it. M4 gives how the check was made.
     - ``make abstract``, ``make eco-abstract`` and ``make
       metal-abstract`` in ``make signoff``: release run f13, the last of
       them leaving the build with the metal revision; ``make
       abstract-faults`` (fifteen damaged copies, five of them on the
       obstructions, the ``OVERLAP`` shape and a pin in the keep-out);
       ``make views-faults`` (the ``OVERLAP`` shape removed) and the views'
       read-back of the LEF
   * - R4
     - ``scripts/eco_patch.py`` kept a branch for a clock gate that the
       base's floorplan had removed. Since link B's window generator holds
       no protected window (row C13), no floorplan removes a gate and the
       branch could not be reached.
     - low
     - The branch was removed. A cell that is new in the changed netlist
       now always stops the patch finder with an error.
     - ``make eco`` wrote a byte-identical patch before and after on the
       same inputs; ``make eco-equiv``
   * - M1
     - The idle configurations included the workload ones, and an included
       file's ``[power]`` table cannot be overridden. The workload's share
       of about 0.412 mW a macro would pass to the idle window, whose scan
       reads alone give 0.12 mW a macro, and show about 4.1 mW of macros
       against a count of 1.2 mW. The own count also added the counted
       access energy to the sign-off's macro rows, so with the share in
       place the workload would read about 22.1 mW and 43,100 nJ a frame,
       over its bound.
     - serious
     - The common settings moved to ``signoff/dsib_common.toml`` and
       ``signoff/dsib_eco_common.toml``, which hold no ``[power]`` table.
       ``dsib``, ``dsib_idle``, ``dsib_eco``, ``dsib_eco_idle`` and
       ``dsib_metal`` each set their own share. ``scripts/macro_power.py``
       takes the sign-off's macro figure as already holding the configured
       share, fails where the share is more than 2 % off the one its count
       gives or the ten macros' total more than 2 % off the count, and
       bounds the frame energy by the sign-off's own ``power_mw`` times
       ``workload_ns``. ``make macro-power-share`` prints the share that a
       run's count gives.
     - ``make macro-power-faults`` (fourteen damaged runs, among them a
       share 3 % high, a share 2.1 % high, no share, and a run made with
       another share); ``make macro-power`` on the workload and idle runs
       of both revisions (within +0.02 %); the own count on each
       revision's workload in ``make signoff`` and on the idle windows
       after ``make power-breakdown``: release run f13
   * - M2
     - An incremental global and detailed route reroutes neighbouring nets
       and can move clock trunks. The change's own stage of release 1.2
       put 204 jumpers on 177 nets after its route. The metal
       revision's frozen table holds only TopMetal1 and TopMetal2 and the
       GDS compare only the front-end layers, so a moved ``clk`` trunk or
       jumpers on many base nets would pass unseen, while the hold margin
       (+0.042 ns) and the macros' clock advance rest on them. A diode
       from antenna repair would change the front end.
     - serious
     - The metal stage routes only the changed nets. The nets that lose a
       pin lose their wiring, and every other net's wiring is held FIXED
       during the detailed route, because the router moved a neighbour
       both with plain wiring and with every other net dont-touch (run
       record *Spare cells and the metal revision*). Antennas on the
       changed nets are repaired by layer jumpers only, and the stage
       fails on any cell added, removed, moved or resized.
     - ``make metal-compare`` (``scripts/compare_nets.py`` on the final
       DEFs of the ECO and metal revisions, only the five changed nets
       differ; the GDS compare), ``make metal-compare-cases`` and ``make
       metal-compare-faults`` (a moved wire, via or cell, a resized cell
       and an added diode in the DEF, and Activ, GatPoly, NWell and a moved
       cell in the GDS, each failing), the metal revision's ``frozen``
       check and ``metal_cells`` goal (0): release run f13; all of them
       left the build with the metal revision
   * - M3
     - ``CTRL`` is not behind a clock gate (the register file's only gate
       holds the read data), so the plan's reason for the edit did not
       hold. The edit does, because ``CTRL``'s load multiplexer already
       loads during the register reset.
     - minor
     - The plan and the specification (*Metal revision*) give the load
       multiplexer as the reason, and the interface note gives the reset
       values after both resets and after one reset alone.
     - ``make metal-bench`` (``test=resets`` with the cases of
       ``test=guard_resets``), ``make metal-reset-faults`` (those cases and
       the register file's unit bench fail on the ECO revision's RTL),
       ``make metal-equiv`` (both steps equivalent), the sign-off's
       ``equiv`` and ``rtl`` on the metal revision: release run f13; all of
       them left the build with the metal revision
   * - M4
     - A table of the expected obstructions written from the new layout,
       then compared with the same layout, passes whatever the
       obstructions are.
     - minor
     - The expected L-shaped obstructions and ``OVERLAP`` shape are
       derived from the die and keep-out figures of the specification,
       which the floorplan's settings hold, and never from the layout that
       is checked. Die and pins still compare with release 1.1.1's table,
       whose obstruction rows the check leaves out.
     - ``make abstract``, ``make eco-abstract`` and ``make
       metal-abstract``: release run f13, the last of them leaving the
       build with the metal revision; ``make abstract-faults``
       (obstructions cut back, over the keep-out or missing on Metal2, the
       ``OVERLAP`` shape over the keep-out or missing, each failing)
   * - M5
     - The metal revision's front end equals release 1.3's rebuilt ECO
       revision, not release 1.2's, so a chip made from release 1.2's
       database could not take the metal change.
     - minor
     - The plan, the specification (*Tape-out base*), the README and the
       release notes name release 1.3's base and ECO databases as the ones
       that the chip tapes out, in place of release 1.2's.
     - the integration notes (*Tape-out base*) up to release 1.4; the
       metal revision is now withdrawn and the base and ECO revisions are
       laid out again (R2 of *Reset faults of release 1.4*)

Review of release 1.3 and the compact derivative plan (release 1.4)
-------------------------------------------------------------------

D1 to D3 are the findings of the review of the plan for the compact
derivative. One reviewer read only the requirements and the whole plan,
and hunted faults of the release 1.4 section in operation, at limits and
mode changes, and against the budgets. It recomputed the height and
utilization at the plan's first bound (a spine of 633 um at 71.6 %), the
room for the north pins (110 pins over the 150 um gap, which has 312
tracks on each of Metal2 and Metal4), the 48 south pins, the spare count
(26 to 40 islands, 1.2 to 2.2 % of the cells) and the frame energy
(35,742 nJ is 18.3 mW over 244 lines of 800 cycles). The plan was fixed for
all three findings.

N1, N3 and N4 are faults found in the delivered release 1.3. A fourth, N2,
was the register file's spare island standing about 390 um from
``cfg_guard[0]``, so that the metal change's wires reached Metal5 and
nine masks changed. The derivative's island rule answers it, with each
unit's island at the centroid of the unit's flip-flops and reach islands
that bring every flip-flop within 300 um of one, which puts the register
file's island 21 um from that flip-flop (specification, *Derivative spare
cells*). The first chip keeps its islands, because its databases stay as
they are (D3).

The IDs of this section are its own. Covers whose result waits for the
release run name run f15, and N1's names run f14 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - At the plan's first bound of 8.6 mm2 and the base's width the spine
       is at most 633 um. That is 13 um above the 620 um at which the
       base's placer spilled about 5,000 cells into the north band, while
       the derivative moves the register file, the AXI slave, the
       ``axi_clk`` tree and more spare cells into the spine. The only spine
       that the base's runs routed, 700 um, gives 8.89 mm2 at the base's
       width, and a wider die under a fixed bound shortens the spine
       further (about 45 um for every 100 um of width).
     - serious
     - The bound is 8.75 mm2, and the plan states the trade between the
       spine and the three narrow channels, which carry only halos and
       straps, instead of allowing a wider die. Three outlines under the
       bound were taken to global route. The 700.86 um spine with 45 um
       channels (8.742 mm2) was the only one without overflow and is the
       derivative's outline (specification, *Derivative outline* and
       *Floorplan study*). The plan's targets paragraph still names
       8.6 mm2, and the project follows the limits.
     - the run record *Compact derivative: floorplan study* (overflow 0, 2
       and 6 for the three outlines, densest strip 60.3 % in the one
       taken); the floorplan check's die area against the limits' goal in
       CI; the sign-off's ``die_area_um2`` goal (at most 8,750,000 um2):
       met in release run f15 (8,742,243 um2)
   * - D2
     - The derivative is about 2.1:1 at about 70 % with no keep-out, while
       the requirements give 3:2 at 52 % with a keep-out. Held to the
       base's targets the floorplan check would fail it, and with no
       targets it would check nothing.
     - minor
     - The requirements' outline belongs to the first chip's three levels.
       The derivative's outline targets are its area bound, no keep-out
       and its own pin edges. ``scripts/check_floorplan.py`` takes the
       targets of the level that it is given, and for ``dsib_compact``
       reads ``flow/compact.mk`` and the derivative's limits and reports
       utilization (68.86 %) and aspect (2.106:1). The abstract check
       likewise derives the derivative's die, obstructions and
       ``OVERLAP`` shape from its own settings.
     - ``make compact-check-floorplan`` in CI and the check on the final
       DEF in ``make signoff``: passed in release run f15; ``make
       compact-floorplan-faults`` (a keep-out left in, rows cut, a pin on
       the wrong edge, a flip-flop beyond reach and an island's mix, each
       failing on its own line); ``make compact-abstract-cases`` in CI and
       ``make compact-abstract-faults`` (13 faults each)
   * - D3
     - A shared setting, such as the new island rule reaching the base's
       island step, would move the base's placement, the ECO revision's
       frozen list and the spares that the metal change uses. Every level
       would still pass its sign-off, since the metal revision is compared
       with the rebuilt ECO revision, but the metal change would no longer
       be made on the first chip's front end.
     - minor
     - The derivative's settings, island rule and checks are its own, and
       the first chip's levels keep ``flow/config.mk``. ``make signoff``
       fails if the rebuilt final DEF of ``dsib``, ``dsib_eco`` or
       ``dsib_metal`` differs from release 1.3's, whose SHA-256 from run
       f13 ``runs/release_1_3.sha256`` holds.
     - ``make first-chip-defs`` and ``make first-chip-defs-faults`` (one
       coordinate changed in a copy of the metal revision's DEF, which
       must fail), both in ``make signoff``: passed and failed as
       they must in release run f15 (commit b32deb0); the compare left the
       build with the metal revision, as the first chip's levels are laid
       out again (*Reset faults of release 1.4*)
   * - N1
     - Release 1.3 was not signed off in one pass. In run f13 the metal
       revision's sign-off started before its synthesized netlist existed,
       so ``size``, ``equiv`` and ``gatesim`` ended in ERROR, and the own
       clock-gate check failed in all three revisions on the spare cells'
       open outputs. The release was accepted from reruns of those checks
       in the same clone after both faults were fixed (78f785e and
       a96e662).
     - serious
     - Release 1.3's sign-off is run again in one pass, ``make signoff
       SIGNOFF_FLAGS=--record`` on a fresh clone of d5876d3 with an empty
       ``build/`` (run f14). Release 1.4 ends with one pass of ``make
       signoff`` on a fresh clone, which must give SIGNOFF PASS for
       ``dsib``, ``dsib_eco``, ``dsib_metal`` and ``dsib_compact`` with
       every own check passing, and then the release bars of ``make
       release`` for all four.
     - run f14 (release 1.3, one pass): ``lock`` failed in all three
       revisions, since the lock gained the derivative's limits after
       d5876d3, the base's 28 other checks passed and the ECO and metal
       runs were stopped for memory, so release 1.3 stays without a
       one-pass sign-off of its own commit; release run f15: SIGNOFF PASS
       for all four levels in one ``make signoff`` with every own check
       passing, then ``make release`` passed all four (release record)
   * - N3
     - The ECO revision's setup margin fell from +0.316 ns in release 1.2
       to +0.144 ns in run f13. The bank 4 guard path runs through a base
       cell that repair sized down for the base's slack, and the ECO stage
       resizes no base cell.
     - minor
     - None in the first chip. Its base and ECO databases are the ones it
       tapes out and stay as they are (D3), and the margin is positive.
       It stays a known weak point of the first chip. The derivative is
       synthesized with the change, and timing repair sizes its cells with
       the change in place, so the case does not arise there.
     - the ECO revision's sign-off slack: +0.144 ns in release run f15,
       as in f13; ``make first-chip-defs`` in f15 (commit b32deb0), which
       left the build with the metal revision; the README's known weak
       points. The ECO layout made again on the new base (*Reset faults of
       release 1.4*) takes its figure from that round's release run.
   * - N4
     - The floorplan's key held the whole Makefile, and the key of every
       stage held every file in ``flow/`` (the finishing stage's also every
       script in ``scripts/``). Adding the derivative's targets and its settings file
       would have rebuilt the first chip's three levels from the
       floorplan, while a setting's value reached a key only through the
       text of the file that set it.
     - minor
     - Each stage's key (``STAGE_FILES_<stage>`` and
       ``STAGE_SETTINGS_<stage>`` in the Makefile) holds the scripts that
       the stage runs and sources, the files that they read and the values
       of the settings that they take. The Makefile is no longer in the
       floorplan's key.
     - with the new keys and the derivative's edits to the shared stage
       scripts (floorplan, clock tree, spares, finishing), the rebuilt
       final DEFs of all three first-chip levels equalled run f13's byte
       for byte; with ``PLACE_DENSITY`` set to 0.61 on the command line the
       placement's key changed and the floorplan's did not (scratch folder,
       keys written alone); ``make first-chip-defs`` in ``make signoff``:
       passed in release run f15 (commit b32deb0), and left the build with
       the metal revision

Review of release 1.4 and the memory self-test plan (release 1.5)
-----------------------------------------------------------------

S1 to S8 are the findings of the review of the plan for the derivative's
memory self-test. One reviewer read only the requirements and the whole
plan, with the specification, interface note and RTL of the present design
and the memory kit's datasheet, Liberty and model for facts, and hunted
faults of the release 1.5 section in operation, at limits and mode
changes, and against the budgets. It recomputed the test length (40,960
cycles, 409.6 us at 100 MHz), the accesses (20,480 reads and 20,480 writes a
macro), the macro energy (about 149 pJ an access from release 1.4's count,
139 pJ from the Liberty's March C- mix), the macro pins (79 BIST inputs a
macro on about 17 nets) and the ``te`` high time after a test. The plan was
fixed for all eight findings.

P1 to P4 are faults found in the delivered release 1.4.

The IDs of this section are its own. A cover whose figure or result waits
for the release run of release 1.5 says so; the others give the runs of
release 1.5 so far.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The derivative resets ``GUARD`` to 1. With the scan at row 99, link
       A's word for row 101 heads bank 1's queue, held by the guard. A
       start holds the links and stops the scan-out, so the scan row stays
       at 99, the word is never granted and the queue never drains.
       ``BUSY``, the held links and the stopped stream then last until a
       core reset.
     - serious
     - The scan row is withdrawn from the banks when the scan-out stops, as
       in vertical blanking, so no word is held by the guard. The words in
       the links' pipelines, the queues and a merge in flight drain by
       ordinary grants, within three cycles a word for at most three words
       in each link's queue of a bank and the words still inside the
       links, and the arbiters grant nothing while the test holds the
       macros (specification, *Self-test sequence*).
     - the top testbench's start in mid-traffic with a word held by the
       guard (run ``directed_banks``): passes, the test ending 12 cycles
       later than on an idle block and every pixel black after it but
       the words of the held bursts
   * - S2
     - The plan took 29.6 pJ an access by spreading release 1.4's
       4.393 mW over the frame's 38,806 cycles, but the power window is
       1.949 ms with 0.296 accesses a cycle, which gives about 149 pJ. Ten
       accesses a cycle at 100 MHz draw about 140 mW of macro power, not
       30 mW, and an IR run set up from the plan would run at a fifth of
       the current.
     - serious
     - The specification gives about 140 mW for the macros and 157 mW for
       the block during a test, from the typical Liberty's 155.37 pJ a
       write and 122.39 pJ a read (138.9 pJ for the test's even mix) and
       from release 1.4's 148.6 pJ an access. The IR drop at that power is
       measured by a power and IR run whose macro share is set from the
       self-test's counted accesses, and the integration notes give the
       power and length for the chip's power-up budget.
     - the IR run at the self-test's power on the final layout, held to
       3 % per rail: 0.73 % (8.7 mV) at 169.0 mW, with the share
       (3.033 mW a macro) within 0.01 % of the count (run w3, layout d7)
   * - S3
     - With bit 17 of bank 3's comparator stuck at equal, a ``FLIP`` test
       that inverts all 64 bits of the expected word still fails on the
       other 63 and sets ``FAIL[3]``, so the latent-fault test passes
       while a memory bit 17 stuck at 1 goes unseen. A mutant that drops
       one compare bit survives the top testbench for the same reason.
     - serious
     - ``FLIP`` is one bit a bank and inverts bit (a mod 64) of the
       expected word at each read of word a. Each bank counts its failing
       reads, readable over AXI. A fault-free flipped bank counts exactly
       20,480, a dead comparator bit shows 320 fewer, and an unflipped
       bank counts 0.
     - the top testbench's ``FLIP`` test on every bank with each count
       20,480 (run ``model_case``), and on half the banks with the others
       at 0 (run ``counter_clear``): both pass; the unit bench's copy with
       one compare bit dropped fails on the count (20,160); mutants on the
       derivative's bench: on the RTL of layout d5, 30 of 30 and 20 of
       20 caught after the one survivor of the first draw (the core
       reset's term in a bank's self-test clock gate) got a test of its
       own; on the final RTL, 30 of 30 and 19 of 20, the survivor (the
       bank's ``run`` inverted in its gate's enable) keeping the bank's
       clock running while idle and clearing a result one ``clk`` edge
       earlier at a start, which no ``axi_clk`` edge samples: a test of a
       second start with no reset was added, and the survivor is listed
   * - S4
     - After a test ``te`` stays high only until the next line request, 1
       to 800 cycles at a line period of 800, while *Throughput* needs 502
       cycles at ``GUARD`` 1 and 822 at ``GUARD`` 3 for a host that starts
       at ``te``'s rise. With 300 cycles about 100 words are late, and link
       A follows the scan at the line rate, about 192,000 cycles against
       the bound of 39,168.
     - serious
     - After a test the scan-out takes a line request as row 0's only once
       ``te`` has been high for 830 cycles, the 822 of ``GUARD`` 3 with the
       lone writer's 8 cycles of margin, and answers no earlier request.
     - the top testbench's first frame after a test, within the throughput
       bound (run ``counter_clear``, ``GUARD`` 3): 38,796 cycles against
       39,168, and no line request answered before ``te`` has been high
       for 830 cycles
   * - S5
     - The read register's gate opens only on a functional read, so
       ``rd_data`` keeps the last functional word during a test and a
       compare from it fails on fault-free macros. A compare at
       ``A_DOUT`` would leave about 0.4 ns after the macro's access for
       64 bits.
     - minor
     - A self-test read opens the read-register gate as a functional read
       does, and the compare runs from ``rd_data`` in the next cycle
       against the expected word delayed to match.
     - the top testbench's full test on the fault-free macros, ending in a
       black frame (run ``model_case``): passes; the derivative's sign-off
       timing at 100 MHz: setup +0.185 ns on d5 (whole run q3), +0.276 ns
       on d7 (partial run)
   * - S6
     - The datasheet selects the array row by ``ADDR[10:2]`` and the
       column by ``ADDR[1:0]``, so words a and a + 4 are vertical
       neighbours, and a background of (i + a) mod 2 gives them equal
       values. Bridges between vertical neighbours are then not tested.
     - minor
     - The background comes from the physical row and column parity, the
       mirrored left sub-array included, on two nets a bank
       (specification, *Physical background*).
     - the unit bench's coupling faults between physical neighbours, each
       detected: 60 of 60 (vertical, adjacent words, across column groups
       and across the seam), and the bench's read of the array after the
       first element finds every neighbour pair opposite
   * - S7
     - At the core reset's first edge ``A_BIST_EN`` and ``A_BIST_MEN``
       fall together, which breaks the two-cycle rule that the testbench
       asserts, so the planned reset case would fail its own assertion.
     - minor
     - The rule excepts the core reset, and the assertion is off while the
       core reset acts. The word of the access next to that edge may be
       lost, and the frame is undefined after a core reset during a test
       (specification, *Self-test resets*).
     - the top testbench's reset cases during a test, with the assertion's
       exception (runs ``resets`` and ``model_case``): pass, and the
       assertion fired at the reset on a copy without the exception
   * - S8
     - The plan bounds the derivative's frame at 5 % over release 1.4's
       34,997 nJ (36,747 nJ), while the own macro-power check keeps 1.4's
       37,529.1 nJ, so nothing would hold the new bound.
     - minor
     - The derivative's own check bounds the frame at 36,747 nJ
       (specification, *Derivative targets*).
     - the own macro-power check in ``make signoff``: 36,266 nJ on d5 (q3)
       against
       36,747 nJ
   * - P1
     - ``make signoff`` needed more memory than the machine has. In run
       f14 the kernel's out-of-memory handler stopped the ECO and metal
       revisions' sign-off runs while eight runs shared the machine's
       47 GB. Run f15's four runs side by side passed only on swap files
       added by hand, with up to 18.9 GB of swap in use, and a replaced
       machine has none.
     - serious
     - The peak memory of each level's sign-off is measured with the level
       alone. A job queue in ``make signoff`` (``scripts/signoff_queue.py``)
       starts a run only while the measured peaks of the runs in progress
       and its own fit the machine's memory less a reserve, and records
       each run's peak and time with the machine's peak memory and swap.
       The swap files are removed.
     - the release run with no swap, its peak memory and time in the
       release record: to be made in the release run of release 1.5; each
       level's peak measured alone so far (q1 to q5)
   * - P2
     - Two margins of the derivative are thin. Its farthest flip-flop
       stands 288.5 um from a spare island against the reach of 300 um,
       and its worst clock slew is 0.132 ns against the own check's
       0.15 ns, at ``u_scan.u_pixel_gate`` (slow corner). The self-test's
       flip-flops beside every bank and in the spine can use up either.
     - minor
     - None to the limits, which stay. Both figures are checked on every
       layout, by the floorplan check's flip-flop reach and the own
       clock-gate check's slew, each failing on a miss, and the release 1.5
       layout reports both.
     - the derivative's closure record of release 1.5: farthest flip-flop
       258.3 um from an island (reach islands planned at 240 um), worst
       clock slew 0.126 ns, both improved (layout d7); on d5 the slew had
       read 0.148 ns at a bank's self-test gate that the spine enabled
   * - P3
     - The stage keys held the scripts, files, kit views and settings'
       values, but not the layout tool's command line in
       ``tools/tools.mk``, its thread count included. A change there
       reran nothing, so a layout could come from another command line
       than its key records.
     - minor
     - Each stage's key holds that command line.
     - a scratch build of every layout key through the Makefile's rules:
       each key gains the command line and nothing else, a thread count
       of 8 rewrites every layout key and starts the stage, and the same
       count starts nothing
   * - P4
     - The spare stage's log gave a reach island's covered flip-flops as
       "the unit's cells", although a reach island serves no unit and
       counts flip-flops.
     - minor
     - The log's wording names a reach island's figure as the flip-flops
       that it covers.
     - the spare stage's log of the derivative: a reach island's line
       names the flip-flops it covers, and with flip-flop centroids a
       unit's line names the unit's flip-flops

Reset faults of release 1.4
---------------------------

R1 to R3 are faults at resets found in the delivered release 1.4, and
present in the design since. R1 and R3 hold in every level, and R2 in the metal
revision and the derivative. Each lies in the RTL or constraints of a
design that has been laid out, so all three go into one round of layout:
the base is laid out again from the mended RTL, the ECO stage runs again
on it, and the derivative is laid out again. The metal revision, whose
only change was the fault of R2, left the build (specification, *Metal
revision*).

The IDs of this section are its own. The results are those of release
run f16 (cd95f43), where all three levels passed their sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Link A is idle with ``lnka_ready`` high when ``rst_n`` falls. The
       synchronizer's first stage takes the fall at edge f, and the core
       reset first clears the logic at f + 2. The host offers a burst's
       first word, a memory write header, in the cycle before f + 2.
       ``lnka_ready`` is a register that clears only at f + 2, so the word
       is taken at the edge at which the receiver is cleared. The receiver
       then discards the rest of the burst, and the memory write is lost
       with no count or status. Link B and ``pix_valid`` are the same, and
       in test mode the registered outputs are high at the first edge after
       the pin falls.
     - serious
     - Each link ready and ``pix_valid`` is its register gated by the
       synchronized core reset (the pin in test mode), as the AXI readies
       are, in every revision and the derivative. They are low from the
       cycle before the reset's first acting edge, and the word waits and
       is taken at the second edge after the release (specification,
       *Clocks and resets*).
     - top testbench, reset window and first-word case: the core reset
       window of the port monitor starts at the first acting edge in every
       run, and a burst's first word on each link is offered in the cycle
       before that edge and must be written after the reset (run
       ``resets``, also in test mode); the gating miters of ``link_rx``
       and ``scan_out`` (``tests/gating``), which hold ``lnk_ready`` and
       ``pix_valid`` equal to release 1.0.1's registers gated by the
       reset: both prove, and neither proves with the ungated compare
   * - R2
     - The metal revision and the derivative reset ``CTRL.GUARD`` to 1,
       against the requirements' default of one row. After both resets
       ``CTRL`` reads 0x00000011 and ``STATUS`` 0x00050003. With ``PRIO`` 0
       and ``GUARD`` at its reset value, both hosts write a full frame over
       the same rows, and the panel requests row 0 342 cycles after they
       start, the one-row minimum ``te`` high time of the specification's
       *Throughput*. The writers fall behind the scan from row 2 on, and
       76,140 of the first frame's 76,800 pixels show the old image.
     - serious
     - ``GUARD`` resets to 0 in every level that has it, so ``CTRL`` reads
       0x00000001 and ``STATUS`` 0x00010003 in the blanking after both
       resets. The derivative is built from the ECO revision's sources with
       the self-test. The metal revision is withdrawn, and its scripts stay
       in the tree outside the build. The reference model has no metal
       variant.
     - the top testbench's default-guard frame case (both resets, ``CTRL``
       read, ``PRIO`` 0 with ``GUARD`` at its reset value taken by a core
       reset, row 0 requested after 342 cycles, every pixel of the first
       frame new; run ``resets``); the reference model's tests of
       ``GUARD`` after both resets, after one reset and at every width,
       with the model's other tests: 47 of 47 pass
   * - R3
     - The constraints bounded the path from ``rst_n`` to its synchronizer
       at 10 ns and from ``axi_rst_n`` at 20 ns, while the minimum reset
       lengths assume that a first stage takes a pin change at the next
       edge or one later. Both pins fall together just before ``axi_clk``
       edge A0, and ``rst_n`` rises 6 ``clk`` cycles later. With 20 ns on
       its path the fall reaches the first stage just before A1, a late
       resolution takes it at A2, and the register reset first acts at A4,
       8 ``clk`` cycles after the fall. That is at or after the core
       reset's last edge, so the core's copies keep the ``CTRL`` value from
       before the resets. The layouts so far had about 0.1 ns on these
       paths, but nothing held a later layout to that.
     - minor
     - Both pins are bounded at 2 ns from pin to first stage, well under a
       ``clk`` period less the flop's setup and resolution time, with the
       reason in the constraints. The derivation of the minimum lengths
       states the bound (specification, *Clocks and resets*), and the
       lengths stay.
     - the sign-off's slack check with the 2 ns bounds at every corner:
       sign-off ``slack`` in release run f16: ``rst_n`` +0.929 ns and ``axi_rst_n`` +1.174 ns against the 2 ns bounds at the slow corner (base), passed in every level
