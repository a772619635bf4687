Bank write ordering models
==========================

Each bank controller serves two write queues, one merge in flight and the
scan-out's reads on a single-port macro. We checked its write ordering in
Murphi before writing the RTL, with two models at the smallest size where
requests collide:

* ``model/murphi/bank_messages.m`` has the queues, the merge unit, the scan
  reader and the SRAM port as state machines that exchange messages through
  one-place channels, in any order. A message that its receiver's state does
  not expect is an error.
* ``model/murphi/bank_pipeline.m`` has the bank cycle by cycle, with every
  register of the bank and of its inputs, the priority, the tear guard, the
  link B drop, the same-word hold, the write-back cancel and the scan read
  that waits behind a write-back. One rule fires per clock edge, and its
  parameters are what the window generators and the scan-out present in
  that cycle.

``make -C model/murphi`` builds both verifiers with rumur (4 threads), compiles
them with ``cc -O2 -mcx16`` and runs each under a five-minute limit. A
counterexample or an overrun fails the target.

Size
----

Both models hold the same small bank:

* two links, each with a queue of two entries and two words to send, in any
  order, to any of the two words, with any of the three masks of two lanes;
* two words, both in row 1 or in rows 1 and 2 of a three-row panel, where
  row 2 plays row 239 and the scan wraps to blanking after it;
* one merge in flight, and the scan reader with its line requests, its reads
  at least two cycles apart and the end of the frame;
* link A's protected window over lane 1 of every word, which becomes active
  at any time.

Words are tags (the initial value, then A1, A2, B1, B2 in queue order), so a
stale lane is told from a new one.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A write-back changes no lane other than its own, so no write lands on
       a merging word between its read and its write-back. The merge unit and
       the port agree on who owns the merge.
   * - Data
     - Once every word has been sent and the queues are empty, each lane holds
       link A's last write to it or link B's last write that was not dropped,
       and a lane that only one link wrote holds that link's value. No lane of
       a write is lost unless the drop removed it.
   * - Link B drop
     - No link B value lands in a lane of link A's active window.
   * - Order
     - The words of one link land or retire in queue order.
   * - Tear guard
     - No write lands in row S or S + 1 while the scan is on S (row 239 has
       no next row), and no write lands in a row between its first and its
       last scan read.
   * - Scan latency
     - A scan read waits at most one cycle (pipeline model).
   * - Deadlock
     - From every state the queues can drain (rumur's liveness in the
       message model). In the pipeline model, a queue head that no guard
       holds waits at most 5 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``bank_messages``
     - 17,302,762
     - 71,012,772
     - 154 s
     - no error, liveness proved
   * - ``bank_pipeline``
     - 1,770,647
     - 10,082,214
     - 50 s
     - no error

Times are with 4 threads. The pipeline model first carried the liveness
property as well, which rumur had not proved after ten minutes, so it now
checks the waiting bound instead.

Counterexamples
---------------

The models found three faults in the rules as we first wrote them from the
microarchitecture note. Each is a case of the unit testbench
(``tests/unit/bank_ctrl_tb.sv``).

.. list-table::
   :header-rows: 1

   * - Case
     - Start and steps
     - What went wrong
     - Rule that fixed it
   * - ``merge turn``
     - Empty queues, scan in blanking. Link B queues a partial word of word W
       and its merge read is granted. Link A queues a full write of W, held
       by the same-word rule. Link B queues another partial word of W.
     - When B's write-back lands, B's next merge read outranks A's write, and
       A waits as long as B keeps sending partial words of W (7 cycles with
       two words, without bound in general).
     - Merge reads and writes of the two heads share one round robin. A head
       that no guard holds now waits at most 5 cycles.
   * - ``read register shared``
     - All idle. Link A queues a partial word. The port grants its merge read
       and tells the merge unit with a start message, while the word goes to
       the read register.
     - The read register answers before the start message is taken, and the
       merge unit gets data it did not ask for.
     - The merge unit learns of its merge from the read data itself. In the
       RTL the grant loads the merge stage, and ``rd_valid`` marks scan data,
       so a scan read between a merge read and its write-back never feeds
       the merge.
   * - ``one merge in flight``
     - Link A queues a partial word of W0, link B one of W1. A's merge runs up
       to the port taking its write-back.
     - The port freed the merge when it took the write-back and started B's
       merge, whose data reached the merge unit while it still waited for the
       answer to A's write-back.
     - A merge is in flight until the merge unit has the write-back's
       answer. In the RTL the merge stage is idle in the cycle after the
       write-back, and the next merge read is granted from then on.

We then removed each remaining rule from the pipeline model in turn, to see
the checks fail without it. Each of these is also a case of the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule removed
     - Counterexample
   * - ``drop at write-back``
     - The write-back writes the lanes that were left at the merge read.
     - Link B's partial word is read for its merge, link A's window becomes
       active over it in the next cycle, and the write-back lands link B's
       lane inside the active window.
   * - ``no retire in merge``
     - A link B head left with no lanes is retired even during its merge.
     - The window covers all of a merging head's lanes, the head is retired,
       and the merge no longer belongs to any queue head.
   * - ``write-back cancel``
     - A write-back is never cancelled.
     - A merge read of a row 1 word in blanking, then the line request of
       row 0: the write-back lands in the guarded row 1.
   * - ``guard at first read``
     - The guard follows the scan row one cycle late.
     - A write-back falls due in the first cycle of row 0 and lands after the
       line request. The row is still read after it, so no row tears, but
       the interface's guard is broken.
   * - ``same word hold``
     - Writes of the merging word are not held.
     - The other link's full write lands between the merge read and the
       write-back, which then restores the stale lanes.
   * - ``guard hold and release``
     - Merge reads are held for rows S and S + 1 only.
     - None. The cancel catches the write-back of a merge read of row S + 2
       when the scan moves on to S + 1, so the wider guard on merge reads
       saves merges that would be cancelled rather than being needed for
       safety. The case checks that a partial word of row R waits while the
       scan is on R - 2 and a full word of R lands.

Decisions
---------

The contract documents left these open, and the RTL follows the models:

* The link B drop is applied again at the write-back, against the window in
  that cycle, so the lanes written are the queued lanes less the window at
  the write-back.
* A link B head that loses all its lanes during its merge stays at the head,
  and its write-back writes the word back unchanged. It is not retired.
* A scan read waits only behind a write-back that is granted. A cancelled
  write-back leaves the cycle to the scan read, so the row start stays at
  6 cycles of line latency.
* The two queue heads take turns whether they need a merge read or a write
  (see ``merge turn``). The priority is merge write-back, scan read, then
  the heads in turn. The turn passes to the other link only when a head is
  granted, so a head that cannot go in a cycle keeps it, as in the RTL.
* Link A's words always carry at least one lane, so only link B has the
  retire path.

What the models leave out
-------------------------

* Words have two lanes instead of four, and link A's window is fixed to
  lane 1 of every word. Changes of the window's bounds and the fall of
  ``PRIO`` at a frame boundary are not modelled, only the window becoming
  active.
* With two words per link and two entries per queue, no queue can overflow,
  so the full flag is not checked here. The testbench checks it.
* Reset is not modelled. The testbench covers reset in mid-traffic.
* The scan reader reads the modelled words of its row, or one word outside
  the model, and does not model the scan-out's pixel FIFO.
* The models cover the base revision only, with writes held for rows S and
  S + 1 and merge reads for rows S to S + 2. The ECO revision's wider guard
  (writes held for rows S to S + GUARD + 1, 2 to 5 rows, and merge reads
  for one row more) is not modelled, and a three-row panel could not hold
  it. ``bank_ctrl_tb`` checks every access of the ECO revision against the
  guard of its ``guard`` input.
