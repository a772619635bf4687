The undecided point of the RTL check
====================================

The sign-off's ``rtl`` check compares the final netlist with the RTL register
by register. In f3 it proved every point but one, which it rested on its
random runs::

  undecided macros g_bank[8].u_bank.u_sram.u_macro/A_DIN[13]

We read the check's own files from f3 (``rtl/points.txt``, the ABC miter
``abc.aig``, the leftover ``abc.rest.aig`` and ``abc.log``) and traced the pin
in the final netlist and in the RTL. Nothing was rerun through the sign-off.

The cone of the pin
-------------------

In the RTL, ``A_DIN`` is the merge unit's ``write_data``. For lane 0 (bits 0
to 15) it is the selected queue head's data where ``head_lanes[0]`` is set and
the read register's word elsewhere. The head data comes from ``data_link_b``
and the two queues' ``entry_data[read_pointer]``. Both ``head_lanes`` and
``data_link_b`` come out of the arbiter, so they depend on the head rows,
columns and masks, link A's window (``prot_*`` of ``u_win_a``), the scan row
and the merge stage.

In the final netlist the cone of this pin holds 492 cells and starts at 177
registers. Every other ``A_DIN`` bit looks the same (bank 8 bit 12: 489 cells,
bank 7 bit 13: 485 cells, both from the same 177 kinds of register), so the
pin is no structural outlier. Synthesis has flattened the three RTL muxes
into one AND-OR. Each entry's data bit enters an ``a22oi`` cell, and the
selects of these cells depend on 170 registers, with the read pointer decode,
the link choice and the lane choice folded together. The netlist has no net
for ``head_data`` or ``head_lanes``, so the checker can only match the selects
as whole functions of the 170 registers.

The read pointer wraps at 2 and resets to 0, so the value 3 never occurs.
At that value the RTL reads past the end of the three-entry arrays
(``write_queue.sv`` lines 120 to 124, which synthesis warns of). The RTL then
gives x on the head's row, column, mask and data, and the check lets an x of
the RTL match either value. Synthesis was free to choose any value there,
and chose it for the smallest logic. Inside the cone the netlist's nodes
therefore agree with the RTL's only where the pointer is below 3, and the
sweep finds few equal internal points to merge.

Why the proof stops
-------------------

The check ends its SAT calls at 3,000 conflicts
(``&fraig -x -C 3000; &sat -a -z -C 3000``). The leftover miter has 1,447 AND
nodes and one live output (output 104), whose support is 183 of the 8,612
inputs. We gave that leftover miter to ABC again with a limit of 1,000,000
conflicts::

  Unsat calls      1  (100.00 %)   Ave conf =  10999.0   Time =     0.14 sec

It is unsatisfiable after 10,999 conflicts, so the pin is equal to the RTL
for every state that the check considers. The point is undecided only
because it needs about 3.7 times the check's conflict limit. It is not a
fault of the design or of the layout. The flow's own equivalence proof
(``make equiv``) proves the placed netlist equal to the RTL, as the record of
the first whole sign-off tells.

What could let the check prove it
---------------------------------

Neither ``rtl/`` nor ``tools/`` was changed, and the check's limit is not
ours to set. Two changes to synthesis keep every register name and the
structure of the flow, and could bring the point under the limit:

* Keep ``write_queue`` as a module, as the synthesis script already does
  for the guard compare. ``head_data``, ``head_row`` and ``head_mask`` then
  exist as nets in the netlist as well, and the checker can match the three
  small muxes and the arbiter's selects apart instead of one 170-register
  function. This costs some optimisation across the queue's border (the
  build with every unit kept was about 2,500 cells larger in the first
  synthesis), and timing into ``A_DIN`` must be checked again.
* Have synthesis give the read past the end a fixed value (the row beside
  it) instead of a free one, through the synthesis option for values that
  the language leaves open. The netlist then does the same at every bit
  and bank, which should let the sweep merge more internal points, but this
  is less certain than the first change.

We would try the first change, then run ``signoff run --only rtl`` and
``make equiv`` on the new netlist. The sure cure is in the RTL, with a
``default`` value or four entries, and that needs the RTL freeze to be
lifted.

Not checked
-----------

* Neither synthesis change was built, so the effect on the check is
  expected, not measured.
* We did not map the inputs of the leftover miter to register names (the
  AIGER files carry no symbols), so the role of the x at read pointer 3 in
  the hard part of the proof is inferred from the cone, not shown.
