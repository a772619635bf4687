Guard budget of the base layout
===============================

The engineering change widens the tear guard, which adds about eight gates to
the guard compare of every bank, beside the arbiter and the macro. Before it
we measure how much setup slack the paths through each bank's guard keep, and
how full each bank strip is, on the signed-off layout of f3. The figures
come from ``scripts/guard_paths.tcl``, which ``make guard-paths`` runs again
on each new base.

The script
----------

The script reads a finished layout (DEF or database), the slow-corner
libraries, the sign-off's slow-corner SPEF of that layout and
``constraints/func.sdc``. It times with propagated clocks and on-chip
variation, as the sign-off does, and prints the design's worst setup slack
first, so that a run can be compared with the sign-off's own figure. The
layout and SPEF are given as ``GUARD_LAYOUT`` and ``GUARD_SPEF``, and the
libraries, LEFs and SDC in the variables that the Makefile exports
(``SLOW_LIB_FILES``, ``TECH_LEF``, ``SC_LEF``, ``ADDITIONAL_LEFS``,
``SDC_FILE``), set by hand outside make. It runs in the layout tool or in
OpenROAD, for example::

  GUARD_LAYOUT=build/records/f3/final.def \
  GUARD_SPEF=build/records/f3/parasitics/slow_1p08V_125C.spef \
  openroad -exit scripts/guard_paths.tcl

For each bank it takes the worst setup path through the guard compare, in
this order of what the layout holds:

* the kept module's outputs ``g_bank[i].u_bank.u_guard/a_write_hold`` and
  the other three hold pins;
* the output pins of cells named ``g_bank[i].u_bank.u_guard/*``, as a flat
  database of the kept module names them;
* nets named ``g_bank[i].u_bank.u_guard/*``;
* in a netlist without the guard's names, the paths from the scan-out's
  ``scan_row`` and ``blank`` registers into the bank. Inside a bank the scan
  row feeds the guard alone, so these paths pass through the compare.

From release 1.2 the script also times a bank's own copy of ``GUARD``
where the layout has one, as the worst path launched by the copy and the
worst into its data pins, and the scan-out's copy. ``GUARD_CHECK=min`` with
``GUARD_LIB_FILES`` and ``GUARD_SPEF`` of the fast corner gives hold
instead of setup (``make guard-paths`` passes the four variables, and
``GUARD_RECORD`` names its log).

It fails where a bank has none of these, where the layout holds guard
instances that no pattern matched (so that a kept module never falls back to
the scan row unseen), where a bank has no path, and on a missing input. We
saw it fail on a missing SPEF and on a copy of the f3 DEF without the scan
row registers::

  Error: guard_paths.tcl, 96 guard_paths: bank 0 has no guard pins, cells or nets and no scan row registers

The strip of a bank spans its macro's width, from the macro's pin edge to the
spine's centre line (y 668.28 to 1,018.29 um for the south row and
1,018.29 to 1,368.30 um for the north row in f3). Its density is the area of
the standard cells whose origin lies in it, fill and decap aside, over the
row area inside it. This is the strip of the floorplan check, whose limit is
70 %.

Propagated clocks carry the memory clock advance. The tree brings each
macro's clock 0.70 to 0.75 ns ahead of its bank's registers, and a path that
ends at a macro pin is captured by that earlier edge. The slacks below
therefore already include the advance, and nothing is to be taken off them.

Results on f3
-------------

The netlist of f3 flattened the guard, so every bank took the scan row
method. The table is the layout tool's run. The design's worst setup slack
was +1.229 ns there and +1.230 ns in OpenROAD, as in the sign-off, and the
bank figures of the two runs differ by 2 ps at most.

.. list-table::
   :header-rows: 1

   * - Bank
     - Setup slack through the guard (ns)
     - Endpoint
     - Strip density
   * - 0
     - +2.021
     - ``u_macro/A_DIN[49]``
     - 3.1 %
   * - 1
     - +1.970
     - ``u_macro/A_ADDR[9]``
     - 29.7 %
   * - 2
     - +2.050
     - ``u_macro/A_DIN[6]``
     - 52.1 %
   * - 3
     - +2.835
     - ``u_macro/A_ADDR[7]``
     - 37.4 %
   * - 4
     - +1.847
     - ``u_macro/A_ADDR[6]``
     - 2.8 %
   * - 5
     - +1.882
     - ``u_macro/A_DIN[51]``
     - 4.1 %
   * - 6
     - +1.987
     - ``u_macro/A_ADDR[5]``
     - 48.7 %
   * - 7
     - +2.198
     - ``u_macro/A_ADDR[6]``
     - 56.6 %
   * - 8
     - +2.176
     - ``u_macro/A_ADDR[10]``
     - 56.3 %
   * - 9
     - +2.040
     - ``u_macro/A_DIN[63]``
     - 7.3 %

Every path starts at a ``u_scan.scan_row`` register and ends at its bank's
macro, through the guard, the grant and the address or data mux. The
least margin is bank 4's at +1.85 ns, so the eight more gates of the change
(a few tenths of a nanosecond at the slow corner) fit with room to spare.
The densest strip is bank 7's at 56.6 %, the figure that the floorplan check
gave for f3, well under 70 %. The strips of banks 0, 4, 5 and 9 are nearly
empty because their controllers sit towards the spine's centre, as the
record of the full RTL floorplan tells.

Worst paths of each mode
------------------------

From the sign-off's timing of f3 (slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - +1.230
     - +3.505
     - +4.312
     - +0.255
     - +0.134
     - +0.062
   * - shift
     - +5.298
     - +6.280
     - +6.831
     - +0.255
     - +0.131
     - +0.053

**func, setup at the slow corner.** Bank 7's memory read into its read
register binds, as the specification expects::

  Startpoint: g_bank[7].u_bank.u_sram.u_macro
  Endpoint: g_bank[7].u_bank.rd_data[62]$_DFF_P_
    2.1922 ^ g_bank[7].u_bank.u_sram.u_macro/A_CLK
   11.6723 ^ g_bank[7].u_bank.u_sram.u_macro/A_DOUT[62]
   11.9295   data arrival time
   13.7045 ^ g_bank[7].u_bank.rd_data[62]$_DFF_P_/CLK
   13.1599   data required time
    1.2305   slack (MET)

The macro's access takes 9.48 ns with the derate, and a buffer and two
inverters added by repair take 0.26 ns after it. With the derates of this
report the memory clock is 0.40 ns ahead of this register, less than the
mean advance. To gain margin we would first bring
the bank 7 and 8 memory clocks nearer 0.7 ns ahead of their read registers
and then drop the repair's inverter pair on the ``A_DOUT`` nets.

**shift, setup at the slow corner.** ``axi_rst_n`` is a plain input in
shift mode, with 16 ns of input delay, and runs through the AXI ready logic
to ``axi_wready`` (+5.298 ns). Nothing needs to be done.

**func, hold at the fast corner.** The AXI inputs into the register file
bind (``axi_bready`` to ``u_regs.b_pending$_DFFE_PP_``, +0.062 ns). With a
minimum input delay of 0, the data path is the port buffer and two gates::

   1.1109 ^ axi_bready (in)
   1.1471 ^ input14352/X (sg13g2_buf_1)
   1.2380   data arrival time
   1.1759   data required time
   0.0622   slack (MET)

**shift, hold at the fast corner.** The +0.053 ns of the sign-off's hold
figure is the path from the port ``axi_rst_n`` through its port buffer
``input14354`` into the first stage of the AXI reset synchronizer,
``u_rst_axi.stage_first$_DFF_P_``. The functional SDC has no hold check from
the reset pins, but in shift mode they are plain inputs with a minimum input
delay of 0::

  Startpoint: axi_rst_n (input port clocked by axi_clk)
  Endpoint: u_rst_axi.stage_first$_DFF_P_
   1.1148 v axi_rst_n (in)
   1.2004 v input14354/X (sg13g2_buf_2)
   1.2188   data arrival time
   1.1655   data required time
   0.0533   slack (MET)

Both hold paths are port paths with a single buffer, and both ended just
above the 0.05 ns that the tree and route stages keep in hand when they
repair hold. To gain margin we would raise that margin to 0.1 ns for paths
that start at an input port, which puts a delay cell behind the port
buffer, and time the result with the sign-off's parasitics.

Not checked
-----------

* The kept-module branches of the script have not met a netlist yet, since
  f3 flattened the guard, and neither has its failure on guard instances
  that no pattern matches. The method column of its output tells which
  branch each bank took on the new base.
* On f3 the scan row method times the paths that enter the compare from the
  scan row. Paths that enter it from the queue heads' rows are not told
  apart from the arbiter's other paths there, so the true worst path through
  the guard can have less slack than the table. The paths into the macro
  pins of each bank, guard or not, keep +1.48 ns or more (the record of the
  full RTL floorplan).
* Only the slow corner's setup is timed by the script. Hold through the
  guard is left to the sign-off.
