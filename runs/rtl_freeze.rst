RTL freeze
==========

We froze the RTL once the first whole sign-off run (f1) and its repeat with
``--record`` (f2) had shown no fault that calls for an RTL change. The
failures of those runs were in the constraints' crossing list, the chain
tracer and the testbench, not in the design.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit of the frozen RTL
     - beecade (the last change to ``rtl/``)
   * - Cells after synthesis
     - 31,928 (8,685 flops), against the specification's estimate of 31,000
   * - ``WRITE_QUEUE_DEPTH``
     - 3 (`first synthesis <synth_first.rst>`_)
   * - Die
     - 4,365.72 x 2,910.60 um (3:2)
   * - Keep-out
     - 1,387.68 x 915.60 um at the northeast corner, 10.00 % of the die
   * - Utilization at the floorplan
     - 52.03 % of the core less the keep-out

From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outline above is frozen with it, and
the feed points of the grid in ``signoff/dsib.toml`` follow from it.
