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
and the finished DEF are copied into ``source/`` first and compared with
their originals after the GDS is copied, so a rerun of the flow in the
meantime fails the build instead of mixing two layouts.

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
   * - ``dsib_shift_slow.lib``, ``dsib_shift_fast.lib``
     - timing model of the shift mode, one corner each (from release
       1.0.1)
     - 687 kB, 699 kB
   * - ``dsib_slow.spef``, ``dsib_typ.spef``, ``dsib_fast.spef``
     - parasitics of every signal net
     - 75.8 MB each, 54.2 MB each from release 1.0.1
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode as written after the layout
     - 108 kB each

The timing models are written in one session per corner, with the corner's
SPEF read and from ``func_model.sdc``, which is ``constraints/func.sdc``
without its ``set_driving_cell`` and ``set_load`` lines. The shift models
are made the same way from ``shift_model.sdc`` at the slow and fast corners.
We tried the fast model once with the slow corner loaded as well. Its
clock-to-output was unchanged, but its minimum period on ``clk`` became the
slow corner's 9.884 ns instead of 4.003 ns.

The mode SDCs are read on the extracted layout with all three corners
loaded and written back with ``write_sdc``. Every port delay then names a
register clock pin as its ``-reference_pin``, and the files no longer source
the sign-off's helper, so they can be read anywhere.

Parasitics
----------

The platform has one set of extraction rules (``rcx_patterns.rules``), which
is nominal. The sign-off extracts the typical corner with them, using
OpenROAD's extractor on the finished DEF read with the platform's LEFs, and
makes its slow and fast parasitics from that one extraction by setting the
SPEF's capacitance unit to 1.12 and 0.88 pF. Resistance is not scaled. The
views now do exactly this (release 1.0.1). ``dsib_typ.spef`` comes from
OpenROAD's extractor on a copy of ``final.def``, and ``dsib_slow.spef`` and
``dsib_fast.spef`` are that file with ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``.

Up to release 1.0 the typical SPEF came from the layout tool's own extractor
on the routed database, with the same rules and scale factors. On the same
layout that extractor gave 2.1% more wire capacitance than the sign-off's
method, so the factors matched but the extraction under them did not.

The first extraction of release 1.0 also gave a summed wire resistance of
less than a third of the sign-off's. The routing script's ``set_layer_rc``
had left the estimate's via resistance in the database (2 ohm a Via1 cut
against 20 ohm in the technology LEF), and ``flow/views.tcl`` set every cut
layer back to the LEF's value. A DEF read with the LEFs has the LEF's
values from the start, which the parasitics log lists.

.. list-table::
   :header-rows: 1

   * - Typical parasitics
     - Layout
     - Summed resistance (ohm)
     - Summed net capacitance (pF)
   * - Views' extraction with the database's via resistance
     - release 1.0 base
     - 2.44e6
     - 596.6
   * - Views' extraction with the LEF's via resistance
     - release 1.0 base
     - 8.90e6
     - 596.6
   * - The sign-off's own extraction
     - release 1.0 base
     - 8.93e6
     - 583.9
   * - Views' extraction with the LEF's via resistance
     - f5 base
     - 8.88e6
     - 599.7
   * - Sign-off's method (``dsib_typ.spef`` of 1.0.1)
     - f5 base
     - 8.91e6
     - 587.3

The 1.0.1 SPEF of the ECO revision is identical, below its header, to the
typical SPEF that a partial sign-off run extracted from the same ECO
layout (the same final DEF, SHA-256 ``a7aba454``). Both sum to 594.2 pF.
The sign-off writes ``*DIVIDER |`` because some names hold a slash (the
kept guard compares, ``u_guard/_002_``). The layout tool reads the views'
``*DIVIDER /`` with every driven net annotated, so the views keep it.

The extraction writes no net for an input that no cell reads, so the
read-back now accepts an unannotated driver on exactly those inputs (38 in
the base, 36 in the ECO revision) and fails on any other.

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

Shift-mode models, release 1.0.1
--------------------------------

The 1.0.1 run of ``make views`` built and read back the views of both
revisions from the layouts of the main checkout, passed in as
``VIEWS_LAYOUT_base`` and ``VIEWS_LAYOUT_eco``. Their final DEFs have the
same SHA-256 as those of run f5. It took 74 s of wall time for both
revisions, and every check passed. New in this run are the two shift-mode
models of each revision and the sign-off's extraction method. The read-back
lines of the base revision::

  Check: dsib_shift_slow.lib library dsib_shift_slow at 1.08 V, 238 pins, 10 combinational, 117 hold_rising, ...
  Check: dsib_shift_fast.lib library dsib_shift_fast at 1.32 V, 238 pins, 10 combinational, 117 hold_rising, ...
  Check: func clock-to-output at fast under slow on 77 of 77 outputs, worst 2.953 ns against 7.050 ns
  Check: shift clock-to-output at fast under slow on 77 of 77 outputs, worst 2.953 ns against 7.050 ns
  Check: dsib_shift_slow.lib cell dsib, 238 pins
  Check: parasitics on every driven net, none on 38 inputs that no cell reads

The shift models have 117 setup and hold arcs (119 in the ECO revision),
154 clock-to-output arcs and 10 combinational arcs. The latter run from
``axi_rst_n`` to ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready`` and ``axi_rvalid``, two each, because test mode takes the
reset pins around the synchronizers. ``scan_en`` and ``test_mode`` are held
by case analysis and have no arc, so 42 pins of the base and 40 of the ECO
revision have none.

The read-back now compares the worst clock-to-output of every output
between the fast and slow models of each mode, and fails unless every one
is smaller at the fast corner. The figures are the largest table entries
(ns).

.. list-table::
   :header-rows: 1

   * - Model
     - Base clock-to-output
     - Base minimum period
     - ECO clock-to-output
     - ECO minimum period
   * - func, slow
     - 7.050
     - 9.907
     - 7.068
     - 10.187
   * - func, typical
     - 4.433
     - 6.007
     - 4.434
     - 6.197
   * - func, fast
     - 2.953
     - 3.885
     - 2.953
     - 4.035
   * - shift, slow
     - 7.050
     - 9.907
     - 7.068
     - 10.187
   * - shift, fast
     - 2.953
     - 3.885
     - 2.953
     - 4.035

The worst output and the minimum period do not change with the mode, and
only the shift clocks' 40 ns period is longer. On the same base layout, the
functional models made with the extraction of release 1.0 gave a
clock-to-output of 6.989, 4.440 and 2.955 ns.

The worst slacks of the read-back sessions, against run f5:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Base, views' extraction
     - Base, sign-off's method
     - Base, f5
     - ECO, sign-off's method
     - ECO, f5
   * - func setup, slow
     - +1.204
     - +1.204
     - +1.205
     - +0.924
     - +0.924
   * - hold, fast (worse mode)
     - +0.025
     - +0.030
     - +0.036
     - +0.031
     - +0.037
   * - shift setup, slow
     - +5.440
     - +5.446
     - +5.673
     - +5.423
     - +5.663

The shift-mode setup gap of 0.23 to 0.24 ns remains with parasitics equal
to the sign-off's, so its cause lies in the two timers and not in the
extraction. We have still not found it.

Each new check was seen to fail once on a damaged copy of the base views:

- a shift fast model written with the slow corner loaded as well (its
  clock-to-output was right, but its minimum period was the slow 9.907 ns);
- the slow shift model copied in as the fast one, with its library name and
  voltage changed (clock-to-output not under the slow one's on all 77
  outputs).

Not done
--------

- The slow and fast SPEF files scale every capacitance, couplings included,
  and keep the typical resistance, as the sign-off's do. No corner has an
  extraction of its own.
- The shift models cover the slow and fast corners only. Capture in test
  mode has no model of its own.
- The GDS check compares the extent and the pin labels only. DRC and LVS of
  the GDS are left to the sign-off.
- The abstract blocks every layer over the whole die, TopMetal1 and
  TopMetal2 included, and gives VDD and VSS only as the west and east sides
  of the TopMetal1 ring. Whether the chip's grid can join the block there
  has not been tried.
- The Liberty, netlist and SDC files are read back by the same layout tool
  that wrote them. No second timer has read them.

Release 1.1
-----------

``make views`` ran again on the working tree's layouts of commit 1596a43,
whose final DEFs are those of the release run f9 (c1756082... base,
ab9cd67e... ECO). Every view of both revisions was built and read back, and
every check passed. The read-back timing of the functional models agrees
with the sign-off's to 3 ms at most (base setup +1.330 ns against +1.331,
hold +0.062 against +0.063), while shift setup stays below the sign-off's,
now by 0.27 ns in the base (+5.857 against +6.124) and 0.27 ns in the ECO
revision (+5.652 against +5.919), for the cause that is still not found.

Release 1.1.1
-------------

``make views`` ran on copies of the finished layouts of run f9 (final DEFs
c1756082... base, ab9cd67e... ECO), with the timestamps kept so that no
stage of the layout ran again. The capture mode was read from a draft SDC,
``constraints/shift.sdc`` without the case analysis on ``scan_en``, kept in
``build/`` only. ``make views`` then ran again at commit 7b90256 on the
working tree's layouts, whose final DEFs are those of f9, with
``constraints/capture.sdc`` in place (6 minutes for both revisions). It
passed, and every slack of every mode and corner below came out the same to
the picosecond, capture's included, so the figures stand for the committed
SDC as well.

Cause of the shift setup gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gap lies in the timer of the read-back, not in the views. The worst
shift setup path is the same in the sign-off and in the read-back: from
``axi_rst_n`` through the reset bypass to ``axi_wready``, with 16 ns
outside the block on each side. Both port delays name the same register
clock pin (``u_regs.w_prio$_DFFE_PP_/CLK``) as ``-reference_pin``. The data
arrives at 20.3426 ns in every session, so the driving cell, the load, the
input delays, the derates on data and the SPEF are equal. Only the clock
arrival at the reference pin on the capture side differs.

.. list-table:: Base revision, shift, slow corner
   :header-rows: 1

   * - Figure (ns)
     - Sign-off, run f9
     - Views read back in the layout tool
     - Views read back in OpenROAD
   * - Data arrival at ``axi_wready``
     - 20.3426
     - 20.3426
     - 20.3426
   * - Reference pin, launch
     - 2.7963
     - 2.7961
     - 2.7963
   * - Reference pin, capture (next edge)
     - 42.7963
     - 42.5298
     - 42.7963
   * - Clock reconvergence pessimism
     - 0.0000
     - 0.0000
     - 0.0000
   * - Slack
     - 6.1237
     - 5.8572
     - 6.1237

The layout tool's timer counts the capture clock at an output delay's
reference pin early (0.95), while the sign-off's OpenROAD counts it late
(1.05) on both sides, where it cancels. The pin's latency without derate is
2.663 ns, so the gap is 10% of it, 0.266 ns. Neither timer credits back the
common clock path between two ports. The gap of 0.23 to 0.24 ns in release
1.0.1 would fit a latency of 2.3 to 2.4 ns then, but we did not time the
1.0.1 layouts again to confirm this.

The other suspects were ruled out on the same path:

- Corners loaded together. The layout tool gives 5.8572 ns with the slow
  corner alone as well, and OpenROAD gives the sign-off's 6.1237 ns with
  all three corners loaded.
- Derates folded into the model. The slow shift model, instantiated in a
  wrapper and timed with ``constraints/shift.sdc``, gives its arc from
  ``axi_rst_n`` to ``axi_wready`` as 1.5286 ns. That is the model's table
  (1.4556 ns at the port's slew and load) with the SDC's 1.05 applied once,
  against 1.4532 ns without derate on the sign-off's path. The path's
  slack is 6.1219 ns, 2 ps from the sign-off's.
- Clock insertion in the model's arcs. This path runs between two ports,
  so no insertion enters it.
- Uncertainty. It is 0.33 ns in every session.

The views are unchanged. The read-back now times the netlist, SPEF and SDC
of each mode in OpenROAD as well (``timing_<mode>.log``), and those slacks
are the ones compared with the sign-off's. The layout tool's read-back
stays, so that every written SDC is still read by it.

One fault in the read-back itself came up while comparing. The netlist
check read the SPEF, asked for net loads and only then read the SDC. In
OpenROAD the SDC's ``set_load`` and ``set_driving_cell`` then did not reach
the nets' reduced models, and shift setup read 6.135 ns at the slow corner
instead of 6.124 ns. The SPEF is now read again after the SDC, as the
sign-off reads it.

Capture mode
~~~~~~~~~~~~

Every mode in ``VIEWS_MODES`` (func, shift and capture) gets its SDC,
written after the layout, and a model SDC. Capture gets slow and fast
models like shift, ``dsib_capture_slow.lib`` and ``dsib_capture_fast.lib``.
``VIEWS_SDC_capture`` can name another file than
``constraints/capture.sdc``. With ``scan_en`` free, the capture models
have two more setup and hold arcs than the shift models, from ``scan_en``
against each clock, and 41 pins of the base (39 of the ECO revision)
without arcs.

Read-back
~~~~~~~~~

Worst slacks of the read-back in OpenROAD (three corners in one session)
against run f9 (one corner a session). Capture has no sign-off figure yet.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base setup
     - Base setup, f9
     - Base hold
     - Base hold, f9
     - ECO setup
     - ECO setup, f9
     - ECO hold
     - ECO hold, f9
   * - func, slow
     - 1.331
     - 1.331
     - 0.166
     - 0.166
     - 1.005
     - 1.000
     - 0.167
     - 0.167
   * - func, typical
     - 3.385
     - 3.388
     - 0.124
     - 0.127
     - 2.995
     - 2.998
     - 0.125
     - 0.126
   * - func, fast
     - 4.197
     - 4.200
     - 0.063
     - 0.063
     - 4.110
     - 4.114
     - 0.064
     - 0.063
   * - shift, slow
     - 6.124
     - 6.124
     - 0.166
     - 0.166
     - 5.919
     - 5.919
     - 0.167
     - 0.167
   * - shift, typical
     - 6.727
     - 6.727
     - 0.124
     - 0.127
     - 6.611
     - 6.611
     - 0.125
     - 0.126
   * - shift, fast
     - 7.074
     - 7.074
     - 0.063
     - 0.063
     - 7.000
     - 7.000
     - 0.064
     - 0.063
   * - capture, slow
     - 6.124
     -
     - 0.166
     -
     - 5.919
     -
     - 0.167
     -
   * - capture, typical
     - 6.727
     -
     - 0.124
     -
     - 6.611
     -
     - 0.125
     -
   * - capture, fast
     - 7.074
     -
     - 0.063
     -
     - 7.000
     -
     - 0.064
     -

The remaining differences of up to 5 ps come from loading three corners
in one session. The functional mode, read in OpenROAD with one corner
alone from ``constraints/func.sdc`` on the views' netlist and SPEF, gave
the sign-off's setup at every corner to 0.1 ps in both revisions (base
1.3306, 3.3884, 4.2004 ns; ECO 0.9999, 2.9979, 4.1137 ns). The written
SDC names the slow library in ``set_driving_cell``, so the check itself
keeps the three corners.

In the layout tool, shift and capture setup read 5.857, 6.561 and 6.962 ns
in the base (5.652, 6.445 and 6.889 ns in the ECO revision), for the
reason above. The functional mode reads within 2 ps of OpenROAD there.

Timed in a wrapper, the slow shift model gives a hold slack of -2.288 ns
at ``axi_awaddr[2]``, and the fast one -1.101 ns at ``lnkb_data[14]``.
Without registers the SDC's helper counts the port delays from the clock
pin, while the model's hold arcs include the clock tree's latency (a hold
time of 2.24 ns slow and 1.04 ns fast on these pins). The port budgets count from the mean
arrival at the registers (at the fast corner 1.268 ns for ``clk`` and
1.112 ns for ``axi_clk`` in f9), so a chip that times against the models
must refer its port delays to that arrival too. The integration notes now
say so.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``make views-faults`` puts each fault of ``tests/cases/views/damage.sh``
into a hard-linked copy of the base views and runs the read-back on it
(``make check-views``). It fails unless every copy fails. Each did:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - ``capture.sdc`` with ``scan_en`` misspelt
     - ``check_setup``: the scan enables of the flops are unconstrained
   * - ``dsib_capture_fast.lib`` missing
     - the model cannot be read
   * - the slow capture model renamed as the fast one
     - capture clock-to-output does not fall from slow to fast
   * - ``func.sdc`` with ``axi_wvalid`` misspelt
     - port not found
   * - the LEF pin ``te`` renamed
     - GDS labels and LEF pins differ
   * - one VDD connection removed from ``dsib_pg.v``
     - 1 of 500,046 supply pins open
   * - one net removed from the fast SPEF
     - fast SPEF differs from the typical one beyond its header

``make views-faults`` stops each read-back at its first failure, so the
timing in OpenROAD did not run on these copies. On the copy with
``scan_en`` misspelt it was run alone (``VIEWS_CHECK=timing
VIEWS_MODE=capture``) and failed as well, with the port not found and
``scan_en`` missing its input delay in ``check_setup``.

The read-back cannot tell the capture SDC from the shift SDC. A capture SDC
that held ``scan_en`` at 1 as shift does would pass.

``make views`` took 4 min 34 s of wall time for both revisions and
1.15 GB at its peak. The six timing sessions in OpenROAD take about 27 s
each of that. The same target before this change, with two modes and no
timing in OpenROAD, took 65 s on the same layouts. ``make views-faults``
took 45 s.

Release 1.2
-----------

``make views`` ran at commit 2586da7 on a clean rebuild of both revisions
at 10 ns (final DEFs 53150652... base, 1e36d571... ECO), in 6 minutes.
Every view was built and every check passed, with the 100 MHz ``func.sdc``.
The OpenROAD read-back gives the sign-off's slacks of these layouts:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base setup / hold
     - ECO setup / hold
   * - func, slow
     - +0.315 / +0.213
     - +0.316 / +0.208
   * - func, fast
     - +3.109 / +0.041
     - +3.108 / +0.048
   * - shift and capture, slow
     - +5.836 / +0.213
     - +4.872 / +0.208
   * - shift and capture, fast
     - +6.980 / +0.041
     - +6.676 / +0.048

``make views-faults`` then failed the read-back on each of its seven
damaged copies, as it must. The LEF is the abstract of release 1.1.1
(``make abstract``).
