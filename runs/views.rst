Hand-off views of the base revision
===================================

``make views`` builds the views that chip integration takes from a finished
revision, then reads each one back. It ran on the base layout in
``build/layout``, whose ``final.gds`` is the one that the last full sign-off
run passed (same SHA-256). No ECO layout exists yet, so ``make views`` built
the base revision alone. The whole target took 22 to 27 s of wall time in
two runs and 0.54 GB at its peak, in ten sessions of the layout tool (six
that write and four that read back) and one KLayout and Python check.

Views
-----

Each revision's views go to ``build/views/<revision>/``. The routed database
is copied into ``source/`` first and compared with its original after the
GDS is copied, so a rerun of the flow in the meantime fails the build
instead of mixing two layouts.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``dsib.gds``
     - copy of the finished GDS
     - 78.9 MB
   * - ``dsib.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``), 238 signal
       pins and VDD, VSS on TopMetal1
     - 107 kB
   * - ``dsib.v``, ``dsib_pg.v``
     - final netlist without and with supply connections
     - 13.8 MB, 20.2 MB
   * - ``dsib_slow.lib``, ``dsib_typ.lib``, ``dsib_fast.lib``
     - timing model of the functional mode, one corner each
     - 680 kB, 687 kB, 689 kB
   * - ``dsib_slow.spef``, ``dsib_typ.spef``, ``dsib_fast.spef``
     - parasitics of every signal net
     - 75.8 MB each
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode as written after the layout
     - 108 kB each

The timing models are written in one session per corner, with the corner's
SPEF read and from ``func_model.sdc``, which is ``constraints/func.sdc``
without its ``set_driving_cell`` and ``set_load`` lines. We tried the
fast model once with the slow corner loaded as well. Its clock-to-output was
unchanged, but its minimum period on ``clk`` became the slow corner's
9.884 ns instead of 4.003 ns.

The mode SDCs are read on the extracted layout with all three corners
loaded and written back with ``write_sdc``. Every port delay then names a
register clock pin as its ``-reference_pin``, and the files no longer source
the sign-off's helper, so they can be read anywhere.

Parasitics
----------

The platform has one set of extraction rules (``rcx_patterns.rules``). The
typical SPEF is extracted with them. The slow and fast files are the same
SPEF with a capacitance unit of 1.12 and 0.88 pF, which is how the sign-off's
parasitics of the same layout differ from its typical one.

The first extraction gave a summed wire resistance of less than a third of
the sign-off's. The routing script's ``set_layer_rc`` had left the
estimate's via resistance in the database (2 ohm a Via1 cut against 20 ohm
in the technology LEF). ``flow/views.tcl`` now sets every cut layer back to
the LEF's value before extraction.

.. list-table::
   :header-rows: 1

   * - Typical parasitics
     - Summed resistance (ohm)
     - Summed net capacitance (pF)
   * - Extraction with the database's via resistance
     - 2.44e6
     - 596.6
   * - Extraction with the LEF's via resistance (``dsib_typ.spef``)
     - 8.90e6
     - 596.6
   * - The sign-off's own extraction
     - 8.93e6
     - 583.9

Read-back
---------

Every view was read once by the tool that takes it at the chip level. The
checks all passed on the base revision.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checked
     - Result
   * - LEF
     - KLayout; the layout tool (``read_lef``)
     - one block ``dsib``, its size, its pins against each Liberty model's
       pins and directions
     - 4,365.72 x 2,910.6 um, 238 signal pins, all in every model
   * - GDS
     - KLayout
     - one top cell ``dsib``, its extent against the LEF's size, pin labels
       against the LEF's pins
     - extent (0, 0) to (4,365.72, 2,910.6), 240 labels, equal
   * - Liberty
     - the layout tool's timer (``read_liberty``); Python
     - cell ``dsib``, pins, nominal voltage, arcs, clock-to-output and
       minimum period falling from slow to fast
     - 238 pins, 119 setup, 117 hold and 154 clock-to-output arcs at each
       corner; clock-to-output up to 8.115, 5.008 and 3.239 ns
   * - Netlists
     - the layout tool (``read_verilog``, ``link_design`` on the kit's LEF
       and Liberty)
     - link, ports against the LEF, the same instances in both, every supply
       pin on a net
     - 253,090 instances, 506,190 supply pins, none open
   * - SPEF
     - the timer (``read_spef -corner``) on the linked netlist
     - every driver annotated, every wired net's load falling from slow to
       fast
     - 0 unannotated drivers, 44,406 wired nets in order
   * - SDC
     - the timer (``read_sdc``) on the linked netlist with the SPEF
     - no name that matches nothing, clocks ``clk`` and ``axi_clk``,
       ``check_setup``
     - clean, apart from the 38 inputs that no cell reads

``check_setup`` on the linked netlist in the functional mode lists 38
unconstrained endpoints. These are the inputs that no cell reads
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_wdata[31:1]`` and
``axi_wstrb[3:1]``). The routed database with ``constraints/func.sdc`` gives
the same list, so the check accepts exactly these and fails on any other
finding. They, ``test_mode`` (held by case analysis) and the tied outputs
``axi_bresp[0]`` and ``axi_rresp[0]`` are the 41 pins that have no arc in
the timing models.

The worst slacks of the read-back sessions came within 10 ps of the
sign-off's in the functional mode. In the shift mode, setup came 0.10 to
0.24 ns lower. The source ``constraints/shift.sdc`` on the routed database
gives the same 5.058 ns at the slow corner in the layout tool, so the gap is
between the two timers and extractions, not in the written SDC. We have not
found its cause.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup read back (ns)
     - Setup at sign-off (ns)
     - Hold read back (ns)
     - Hold at sign-off (ns)
   * - func, slow
     - 1.227
     - 1.230
     - 0.258
     - 0.255
   * - func, typical
     - 3.501
     - 3.505
     - 0.137
     - 0.134
   * - func, fast
     - 4.302
     - 4.312
     - 0.064
     - 0.062
   * - shift, slow
     - 5.058
     - 5.298
     - 0.258
     - 0.255
   * - shift, typical
     - 6.124
     - 6.280
     - 0.131
     - 0.131
   * - shift, fast
     - 6.723
     - 6.831
     - 0.053
     - 0.053

Checks seen to fail
-------------------

Each check was run once on a damaged copy of the views and failed:

- a fast model written with the slow corner loaded as well (minimum period
  out of order);
- the memory's GDS in place of ``dsib.gds`` (wrong top cell);
- a fast SPEF without one net (its load out of order, and the file differs
  from the typical one beyond the header);
- a ``func.sdc`` with a misspelt port (``not found`` in the log);
- a ``dsib_pg.v`` with one VDD connection removed (one supply pin open);
- a LEF with the pin ``te`` renamed (pins differ from the models, the
  netlists and the GDS labels).

``make views-eco`` stops with "holds no finished layout" while
``build/eco/layout`` has no GDS newer than its routed database.

Both revisions
--------------

A later ``make views`` built and read back the views of both revisions, the
base and the tear-guard change, from layouts whose final DEFs have the same
SHA-256 as those of the fresh-clone run f5 (71 s for both). Every check passed. Read back
with the views' own parasitics:

.. list-table::
   :header-rows: 1

   * - Read-back figure
     - Base
     - Change
   * - Instances in the netlist
     - 253,279
     - 253,339
   * - func setup, slow (ns)
     - +1.204
     - +1.036
   * - func hold, fast (ns)
     - +0.025
     - +0.027
   * - shift setup, slow (ns)
     - +5.440
     - +5.323
   * - Inputs that no cell reads (``check_setup``)
     - 38
     - 36

The change reads ``axi_wdata[5:4]``, so two fewer inputs are unread. These
slacks come from the views' scaled typical extraction and are not the
sign-off's figures.

Not done
--------

- Only the functional mode has timing models. The shift mode has its SDC
  but no Liberty.
- The slow and fast SPEF files scale every capacitance, couplings included,
  and keep the typical resistance. No corner has an extraction of its own.
- The GDS check compares the extent and the pin labels only. DRC and LVS of
  the GDS are left to the sign-off.
- The abstract blocks every layer over the whole die, TopMetal1 and
  TopMetal2 included, and gives VDD and VSS only as the west and east sides
  of the TopMetal1 ring. Whether the chip's grid can join the block there
  has not been tried.
- The Liberty, netlist, SPEF and SDC files are read back by the same layout
  tool that wrote them. No second timer has read them.
