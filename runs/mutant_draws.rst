Mutant draws on both revisions
==============================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant counts as caught when a top testbench run fails
or hangs. Its default draw passes on both revisions with every mutant caught.
Release 1.0 also ran two extra draws (seeds 2 and 3) on the ECO revision
only. They left four survivors, all in RTL that both revisions share, and
none of them had a test. For release 1.0.1 we answered those four, drew
seeds 2, 3 and 4 on both revisions, and answered every new survivor in turn,
with a test where the mutant changes an output and with a proof of our own
where it does not.

The final figures below come from the bench at commit 273e0c1, which also
holds the new reset and review cases. The same draws on the bench with only
the tests of this record gave the same verdicts for every mutant. Each draw
was run as::

  signoff run signoff/dsib.toml -j 2 --only mutants --seed N --out build/mut_base_sN
  signoff run signoff/dsib_eco.toml -j 2 --only mutants --seed N --out build/mut_eco_sN

The ECO revision already has twelve testbench runs, the most that the
sign-off takes. Every new test is therefore a step inside an existing run,
and no run was added to either revision.

Survivors of release 1.0
------------------------

The four lines of the 1.0 reports (ECO revision, paths shortened)::

  25,all,survived,,rtl/bank_arbiter.sv:194: g_bank[5].u_bank.u_arbiter.sram_read stuck at 1
  102,control,survived,,rtl/bank_arbiter.sv:109: g_bank[0].u_bank.u_arbiter.b_empty stuck at 0
  105,control,survived,,rtl/packet_parser.sv:254: the value after 'if (q_end) begin' stuck at 1,
      in the logic of u_link_a.u_parser.packet_full
  91,control,survived,,rtl/packet_parser.sv:306: bit 1 of a constant inverted in '!packet_full ?
      KIND_SHORT : kind_now == COMMAND_COLUMN ? KIND_COLUMN : KIND_PAGE', in u_link_a.u_parser.window_kind

``packet_full`` and ``window_kind`` (105 and 91). In the mutated netlist, 105
holds the D input of ``packet_full`` at 1 whenever the core is out of reset,
and 91 turns ``KIND_SHORT`` into ``KIND_COLUMN``. Either way a column or page
command with fewer than four parameter bytes on link A is taken as a column
command. It is built from the new bytes and the stale ones of the previous
command, and it is not counted in ``WINDOW_ERROR``. The base testbench sent
short commands on link B only. ``directed_links`` now sends three short
commands on link A, after a valid window, and checks the window registers
and the counter. The ECO patch carried the same step, so it moves into the
base test and leaves the patch.

``b_empty`` (102). A link B word whose lanes all fall inside link A's active
window is no longer retired. It goes through a merge instead, which writes
the word back unchanged, and its merge read waits for the tear guard. In
``directed_banks`` link B now sends row 210, which link A's window covers
whole, right after the line request of row 209. Every word is retired at
once, so the link takes the row in 169 cycles. With the mutant (an RTL copy
with the change in bank 0) the merge reads wait for the guard to move on,
and the link takes 1,038 cycles. The step fails above one line period (400 cycles).

``sram_read`` (25). The mutant holds ``A_REN`` of bank 5 high, which changes
only the macro's output register after a write (the kit model's
write-through). The read register takes that output in every cycle, but only
the scan-out with ``rd_valid`` and the merge unit at a write-back use it, and
both follow a read two cycles earlier. We proved that no output changes (see
below).

New survivors
-------------

Our first draws of the three seeds, with the tests above in place, left
these, besides the ones proved below::

  base  s4  5,all,survived,,rtl/tear_guard.sv:26: bit 0 of a constant inverted in
            'b_ahead <= (ROW_W + 1)'(1)', in the logic of g_bank[2].u_bank.u_arbiter.b_write_hold
  both  s4  26,all,survived,,bit 1 of the value after 'parity = parity ^ COLUMN[bit_index];'
            stuck at 1 in 'not', in the logic of u_link_a.u_parser.g_candidate[3].u_ecc.parity
  both  s4  96,control,survived,,rtl/link_rx.sv:244: u_link_b.skid_restart inverted
  ECO   s4  30,all,survived,,rtl/tear_guard.sv:30: bit 2 of '(ROW_W + 1)'(guard) +
            (ROW_W + 1)'(2)' inverted, in the logic of g_bank[7].u_bank.u_arbiter.a_read_hold

``b_write_hold`` of bank 2 (base 5). Link B's whole words to row S + 1 are
no longer held. ``scan_guard`` wrote whole words to row S + 1 only when S was
even, so only the odd banks ever saw them. The choice of whole or partial
words now also alternates every ten rows, so every bank takes both. An RTL
copy with the change fails the run on rows 12 and 32.

Header parity of the lane 3 candidate (26 and 27). The netlist shows the
change in the step for header bit 20, the high word-count byte's bit 4, where
parity bit 4 is forced low. Every header at lane 3 with that bit set and an
even number of ones among bits 4 to 9 and 16 to 19 then reads as a corrected
single-bit error. No test sent such a header at lane 3. ``directed_links`` now sends,
on both links and in each lane, 256 short packets whose two data bytes step
through all values, and 64 long packets with word counts from 2 to 254 and
every virtual channel, then a small write, and checks the counters. The
mutated netlist fails the run with 65 corrections too many::

  ERROR [cycle 45161] counter 0 (link A, kind 0) reads 215, expected 150 to 150

``skid_restart`` of link B (96). The restart flag of a beat held in link B's
skid register is inverted, so a memory write start whose first beat waits
there continues after the last pixel instead of starting at (SC, SP). In the
image part of ``directed_links`` link B now sends 25 bursts, one after the line
request of every second row from 144 to 192, each into the guarded next row: a
window, a memory write start of n pixels (n from 8 to 32) that fills the
link's queue, and a second start of 8 pixels. For one n the second start's
first beat waits in the skid register. The run then scans one more frame to
show the rows. The place where the link stops depends on the gaps between
words, so the bursts go without gaps. An RTL copy with the change fails on
row 171 (n = 21).

``a_read_hold`` of bank 7, ECO revision (30). The merge-read guard of link A
reaches S + 6, S + 7, S and S + 1 for GUARD 0 to 3, instead of S + GUARD + 2.
``guard_rows`` probed link A's partial words only in banks 2 to 5. It now
also sends them into row 187 (bank 7) just past the guard and at its far
end, for each GUARD.

Mutants that change no output
-----------------------------

Three survivors change registers or macro pins that no output reads. The
sign-off's own proof and its rule for memory pins did not settle them, so we
checked each with a formal
miter of our own, ``tests/unit/run_equivalent_mutants.sh``, which makes a
copy of the RTL with the one-line change and proves it against the RTL with
SymbiYosys. It also runs two copies that do change an output, and these
checks must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant
     - Miter
     - Result
   * - ``sram_read``
     - ``A_REN`` of bank 5 high (base s2 26, ECO s2 25)
     - two bank 5 controllers on the same inputs, a macro model whose reads
       return one free word to both; ``a_full``, ``b_full``, ``rd_valid``,
       ``rd_data`` with ``rd_valid``, and ``A_MEN``, ``A_WEN``, ``A_ADDR``,
       ``A_DIN`` while enabled, equal
     - proved by k-induction (depth 10, 12 s)
   * - ``queue_upper``
     - entry 2 of bank 5's link A queue keeps ``upper`` through reset (base
       s4 24, ECO s4 25)
     - as above
     - proved by k-induction (depth 10, 10 s)
   * - ``last_col``
     - ``last_col`` of link A's window generator resets to 256 (base s2 22)
     - one link receiver feeding two window generators; every output of
       the generator equal
     - proved by PDR (94 s)
   * - ``sram_read_low``
     - ``A_REN`` of bank 5 low
     - as ``sram_read``
     - fails, as it must, at step 4 (``rd_data``)
   * - ``last_col_low``
     - ``last_col`` resets to 256 and ``have_last`` to 1
     - as ``last_col``
     - fails, as it must, at step 19

The bank miter starts both copies from zeros, lets ``clk`` toggle in every
solver step so that the latch of each clock gate is modelled, and states the
equality of every other register of the two copies, so that the induction
starts only from states that agree. Its macro model keeps the kit model's
output register and write-through. The sign-off's own proof found the same
``last_col`` mutant equivalent in its 1.0 ECO draw of seed 2, and left it a
survivor in the base draw.

``make mutant-proofs`` runs the script, and CI runs that target. In CI on a
clean clone of commit d473f4a the ``last_col`` proof took 374 s of process
time instead of 94, and the whole step 445 s, so its time varies from run to
run.

The sign-off check itself still lists these as survivors, since it knows
nothing of our proofs. Its bars allow them (26 of 30 and 14 of 20).

Results
-------

Final draws, with the new tests, on both revisions. Caught counts are out of
the 30 mutants drawn over all modules and the 20 in control logic. A mutant
that the sign-off proved or set aside by its rule was replaced by another.

.. list-table::
   :header-rows: 1

   * - Seed
     - Revision
     - Caught (all / control)
     - Proved by the sign-off
     - Survived
     - Survivors left
   * - 2
     - base
     - 28 / 20
     - none
     - 2 (22 ``last_col``, 26 ``sram_read``)
     - none, both proved
   * - 3
     - base
     - 30 / 20
     - none
     - none
     - none
   * - 4
     - base
     - 29 / 20
     - 2 (control), 1 set aside
     - 1 (24 ``queue_upper``)
     - none, proved
   * - 2
     - ECO
     - 29 / 20
     - 1 (``last_col``)
     - 1 (25 ``sram_read``)
     - none, proved
   * - 3
     - ECO
     - 30 / 20
     - none
     - none
     - none
   * - 4
     - ECO
     - 29 / 20
     - 2 (control), 1 set aside
     - 1 (25 ``queue_upper``)
     - none, proved

Before the new tests, release 1.0's ECO draws caught 29 / 18 (seed 2) and
30 / 19 (seed 3), with the four survivors above. Our first draws of the
three seeds, with only the tests for those four in place, left 2, 0 and 4
survivors in the base and 1, 0 and 4 in the ECO revision. The last lines of
the final reports read::

  PASS  mutants      2 of 2 items passed, 308 s
          note: survivor 22 (all): rtl/window_gen.sv:238: bit 8 of a constant inverted in ...
          note: survivor 26 (all): rtl/bank_arbiter.sv:194: g_bank[5].u_bank.u_arbiter.sram_read stuck at 1

  PASS  mutants      2 of 2 items passed, 255 s
          note: survivor 24 (all): rtl/write_queue.sv:94: g_bank[0].u_bank.u_arbiter.rst_n stuck at 1 ...

The sign-off's default draw still catches every mutant on both revisions
(30 / 20 each), in ``make bench`` and ``make eco-bench``, which also passed
their bench and coverage checks.

Run times
---------

No run was added. The table gives the simulated length of the runs that
changed, before (a checkout of 0e27208, ``--only design,bench``) and after
(``make bench`` and ``make eco-bench``, four runs side by side), and the wall
time after:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Cycles before
     - Cycles after
     - Wall time after (s)
   * - ``directed_links``
     - base
     - 284,185
     - 379,819
     - 1.5
   * - ``directed_links``
     - ECO
     - 284,549
     - 379,819
     - 1.4
   * - ``directed_banks``
     - both
     - 510,117
     - 510,117
     - 3.4 and 3.3
   * - ``scan_guard``
     - both
     - 310,831
     - 310,831
     - 1.8 and 1.3
   * - ``guard_rows``
     - ECO
     - 601,945
     - 601,945
     - 2.5

``directed_links`` grows by one frame, for the rows that the skid bursts
write under the guard. The new steps in the other runs fit into waits that
were already there. All runs together took 11.9 s (base) and 16.7 s (ECO)
in ``make bench`` and ``make eco-bench``, against 12.1 s and 18.0 s before
on the same machine, so the difference is within the noise of a loaded
machine.

Not checked
-----------

* The lane 3 parity mutant was checked against the mutated netlist of the
  base seed 4 draw, and the tests for 102, 105, 91, base 5 and 96 against
  RTL copies with the change. The bank 7 probes of ``guard_rows`` were
  checked by the ECO draw of seed 4 alone. The final draws above catch all
  of them in both revisions.
* The proofs cover one bank (bank 5) and one window generator. The other
  banks and link B's generator are the same modules with other parameters
  and wiring, and we did not run them.
* The bank proof's engine is Yices (smtbmc). The miter holds no wide sum,
  and we did not repeat it on Z3.

Release 1.1: draws on the clock-gated RTL
-----------------------------------------

The gated RTL changes the text of most units, so the draws of the same
seeds fall on new places. We drew seeds 2, 3 and 4 on the base and seeds 2
and 3 on the ECO revision at commit 8008b29, one at a time with ``-j 2``.
The default draw of the sign-off passes with every mutant caught in both
revisions (run f9).

A first draw of seed 2 on the commit before it (66b48cf) found that the
sign-off's prover could not model the design: the scan-out's word slots,
written per slot on three gated clocks, became a memory with three write
clocks, and the prover tried no survivor for equivalence. Since 8008b29 the
slots are one packed register, and the prover works again (two mutants of
the seed 2 draw proved equivalent, two set aside by rule).

.. list-table::
   :header-rows: 1

   * - Seed
     - Revision
     - All
     - Control
     - Survivors and answer
   * - 2
     - base
     - 29 of 30
     - 19 of 20
     - 23 (the waiting address's gate enable, ``!rst_n`` inverted, bank 3):
       proved by ``waiting_reset``; 111 (``packet_long`` of link B loaded
       as 1): ``link_rx_tb`` fails on a copy with the change
   * - 3
     - base
     - 30 of 30
     - 20 of 20
     - none
   * - 4
     - base
     - 29 of 30
     - 20 of 20
     - 23 (``upper`` of queue A's entry 2 in bank 5 keeps its value through
       reset): proved by the existing ``queue_upper``
   * - 2
     - ECO
     - 29 of 30
     - 19 of 20
     - 22 and 110, the same mutants as the base's seed 2, with the same
       answers
   * - 3
     - ECO
     - 30 of 30
     - 20 of 20
     - none

The waiting address mutant leaves the gate open at every edge outside the
reset, as before gating, but opens it during the reset only while the
scan-out's address differs, so the register can keep a value through the
reset. It is read only while ``scan_waiting`` is set, which the reset
clears and only an edge outside the reset sets. ``waiting_reset`` proves
the two bank controllers equal at their outputs with the waiting address
compared only while ``scan_waiting`` is set (k-induction to depth 10 in
about 10 s, bank 5). With the address compared in every cycle the miter
fails at step 4, so the register does differ. ``waiting_reset_low`` changes
the enable to the reset alone, which leaves the address stale when it is
read, and fails at step 8 as it must.

The ``packet_long`` mutant takes a short packet whose header starts in lane
1, 2 or 3 as long. ``link_rx_tb`` fails on two RTL copies with the change
(the mutated form, and ``chosen_long`` stuck at 1), with seeds 1, 2 and 3,
in its step of single header errors, where a column command is followed by
a short packet in lane 3. The top testbench misses it because its link B
sends no such packet after a window command, and it is locked.

The ECO revision's bank controller has the ``guard`` input, so
``waiting_reset`` was run on it only in a scratch copy of the miter with
one free ``guard`` shared by both copies (pass, and the changed copy
failed). ``last_col`` took 46 minutes of processor time on the loaded
machine, against 94 to 374 s in release 1.0.1, because its miter now holds
the gated link receiver and window generator.

Release 1.2: the last_col proof in two jobs
-------------------------------------------

On a clean clone of commit 23c2a57, in CI beside the release run f11, the
whole ``last_col`` miter took 3,342 s with PDR and PDR after register
correspondence side by side, and held CI at 56 minutes. The proof is now
two jobs that run side by side, defined in ``tests/unit/window_miter.sv``:

* ``last_col_lemma`` proves on the receiver and the generator as designed
  that a pixel word taken while ``have_last`` is low comes with
  ``in_first``, so that the walk restarts at (SC, SP) and does not read
  ``last_col``.
* ``last_col`` proves the miter with that lemma assumed, and with the
  copies' registers asserted beside the outputs: ``last_col`` equal once
  ``have_last`` is high, and each of the other 48 registers and clock-gate
  latches of the generator and its packer equal, as the bank miter states
  its registers. Induction then proves it at a small depth.

Both copies share the receiver and its inputs, so the assumption removes no
state that the designed pair reaches, and the mutant counts as equivalent
only with both jobs passing. ``last_col_lemma_low`` asserts the lemma
without ``in_first``, which is false, and ``last_col_low`` (``have_last``
resets to 1) runs on the miter with the lemma assumed and only the outputs
compared; both must fail.

The first form of the split stated only ``have_last`` and ``last_col``
equal and left the rest to PDR. At commit e1139be, beside the release bars,
it proved ``last_col`` in 391 s, and in the idle CI run of that commit the
mutant proofs took 630 s; in a second clean clone, of 76bb4ab, the same
proof was still running after 33 minutes when it was stopped. With every
register stated, all nine checks took 51 s on four jobs::

  last_col: PASS, expected PASS (34 s, DONE (PASS, rc=0))
  last_col_lemma: PASS, expected PASS (18 s, DONE (PASS, rc=0))
  last_col_low: FAIL, expected FAIL (18 s, DONE (FAIL, rc=2))
  last_col_lemma_low: FAIL, expected FAIL (7 s, DONE (FAIL, rc=2))

Release 1.1.1: draws on the new testbench
-----------------------------------------

The top testbench of release 1.1.1 starts every run from resets of the
minimum lengths, rewrites ``test=resets`` and adds the blanking, link B
and reset cases. We ran the default draw and the extra draws of release
1.1 (seeds 2, 3 and 4 on the base, 2 and 3 on the ECO revision) again at
commit 16957d8, whose RTL, testbench and configurations are those of the
release commit 7b90256. All seven ran side by side with ``-j 2``, each in
five to nine minutes. The draws are the sign-off's own and were not
changed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Revision
     - All
     - Control
     - Survivors and answer
   * - default
     - base
     - 30 of 30
     - 20 of 20
     - none
   * - 2
     - base
     - 29 of 30
     - 20 of 20
     - 23 (the waiting address's gate enable, ``!rst_n`` inverted, bank 3):
       proved by ``waiting_reset``
   * - 3
     - base
     - 30 of 30
     - 20 of 20
     - none
   * - 4
     - base
     - 29 of 30
     - 20 of 20
     - 23 (``upper`` of queue A's entry 2 in bank 5 keeps its value through
       reset): proved by ``queue_upper``
   * - default
     - ECO
     - 30 of 30
     - 20 of 20
     - none
   * - 2
     - ECO
     - 29 of 30
     - 20 of 20
     - 22, the same mutant as the base's 23 of seed 2, with the same answer
   * - 3
     - ECO
     - 30 of 30
     - 20 of 20
     - none

The survivors are the mutants that release 1.1 answered with own proofs,
and ``make mutant-proofs`` (a CI step) still proves them. Link B's
``packet_long`` mutant (111 of seed 2 in release 1.1), which only the link
receiver's unit bench caught then, is now caught by the top testbench in
both revisions: its control draw of seed 2 is 20 of 20, and the faulty copy
``packet_long_b`` of ``tests/top_faults/run.sh`` fails in the case of short
packets after window commands. The rest of each draw was set aside by the
sign-off's rules or proved equivalent by its prover, as in release 1.1.
