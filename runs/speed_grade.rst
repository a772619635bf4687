Speed grade 100 MHz
===================

Release 1.2 closes both revisions at ``clk`` 10.000 ns and ``axi_clk``
20.000 ns. The port budgets stay in nanoseconds, so every port path loses
the whole 1.111 ns, and ``axi_clk`` paths lose 2.222 ns. This record holds
the baseline timing of release 1.1.1's layouts at the new clock, sorted by
path class, and each fix with its cause. All slacks are the sign-off's
(``signoff run --only slack,clocks,electrical``, OpenROAD with its own
extraction), setup at the slow corner and hold at the fast corner, in ns.
``scripts/timing_classes.py`` sorts the sign-off's endpoint table of a mode
into the classes. A path goes to the first class that matches it, so a
guard path of the change that starts at a port counts as the change's.

Baseline (run s0)
-----------------

Run f10's final layouts of both revisions, unchanged, timed with the
100 MHz ``func.sdc`` (commit d89bc00). The base passes every check. The
change fails on its own guard copy.

.. list-table:: f10 at 100 MHz, functional mode
   :header-rows: 1

   * - Class
     - Endpoints
     - Base setup
     - Base hold
     - Change setup
     - Change hold
   * - macro read
     - 640
     - +0.220 (65 under 0.3)
     - +2.763
     - +0.219
     - +2.763
   * - into the macro
     - 780
     - +0.895
     - +0.092
     - +0.440
     - +0.091
   * - the change's guard
     - 49
     - -
     - -
     - -0.111 (2 failing)
     - +0.075
   * - grant and guard (bank logic)
     - 12,094
     - +1.629
     - +0.085
     - +1.208
     - +0.085
   * - link and pixel ports
     - 226
     - +1.199
     - +0.107
     - +0.360
     - +0.107
   * - AXI ports
     - 91
     - +4.104
     - +0.063
     - +2.965
     - +0.063
   * - scan enable (``func``)
     - 8,832
     - +0.880
     - +0.240
     - +0.879
     - +0.239
   * - scan ports
     - 16
     - +1.812
     - +0.142
     - +1.812
     - +0.142
   * - ``axi_clk`` registers and gates
     - 52
     - +17.949
     - +0.151
     - +17.949
     - +0.149
   * - crossings
     - 10
     - +6.827
     - +0.153
     - +6.835
     - +0.154
   * - ``clk`` gating checks
     - 132
     - +2.158
     - +0.340
     - +2.162
     - +0.341
   * - other ``clk`` registers
     - 4,338
     - +1.060
     - +0.086
     - +1.060
     - +0.085

The worst paths:

* macro read: ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[63]`` to
  ``g_bank[2].u_bank.rd_data[63]``, +0.220
* the change: ``pix_line_req`` to ``u_scan.guard[1]``, -0.111, the load
  enable of the scan-out's ``GUARD`` copy at the frame's start, and
  ``u_scan.guard`` to bank 9's ``A_DIN`` across the spine
* link ports: ``pix_line_req`` to ``u_scan.prio``, +0.360 in the change,
  whose added logic sits on the same enable

The plan's forecast (f10's slack at 90 MHz less 1.111 ns, and less
2.222 ns for ``axi_clk`` paths and the AXI ports) gives every class of the
table to the picosecond (``timing_classes.py --shift -1.111 --axi-shift
-2.222`` on f10's own tables). The register file's one gate is listed under
the AXI ports, since its worst path starts at ``axi_arvalid``. Shift and
capture stay at 40 ns and keep more than 14 ns of setup. Hold does not
depend on the period and is the same as in f10 (+0.063).

No class of the base fails, so the base needs no logic change for the
grade. Its closest class is the macro read, which the memories' clock
advance sets.

Base closure (runs s1 to s3)
----------------------------

Each run rebuilt the base from synthesis at the 10 ns clock, through every
layout stage, in about 1.5 minutes, and was timed by the sign-off.

* s1, synthesis and every stage at 10 ns, otherwise the flow of 1.1.1.
  Synthesis estimates the clock missed by 7 ps on a macro read, which the
  clock advance of the layout covers. The sign-off's slack passes, worst
  +0.336 ns on a macro read. But the placer put 167 of the 238 signal pins
  elsewhere than 1.1.1 did, since pin placement follows the netlist, which
  breaks the abstract that the chip holds (``make abstract``).
* s2, the pins placed from release 1.1.1's abstract table, and link B's
  window generator without the protected window (review C13). The
  macro read fell to +0.188 ns, with 257 read paths within 0.3 ns. The
  memories' clock was 0.716 to 0.819 ns ahead of their banks after the
  tree, against the aim of 0.75 ns, because the trim is judged before the
  register tree is built.
* s3, the advance aim raised to 0.80 ns. The read needs about 0.56 ns of
  advance at bank 4 (0.747 ns less its +0.188 ns slack), so the aim leaves
  about 0.25 ns for the read's wire and derate. The memories now lead by
  0.818 to 0.844 ns with a clock-pin slew of 0.038 to 0.041 ns, the read
  keeps +0.315 ns, and hold into the macro pins keeps +0.090 ns at the fast
  corner, against +0.109 ns in s2. A higher aim would trade that hold for
  read slack that no class needs.

.. list-table:: Base, functional mode, setup (slow) and hold (fast)
   :header-rows: 1

   * - Class
     - f10 at 10 ns
     - s1
     - s2
     - s3
   * - macro read
     - +0.220
     - +0.336
     - +0.188
     - +0.315
   * - into the macro
     - +0.895 / +0.092
     - +0.833 / +0.085
     - +0.537 / +0.109
     - +0.463 / +0.090
   * - grant and guard
     - +1.629 / +0.085
     - +1.367 / +0.064
     - +1.106 / +0.080
     - +1.097 / +0.071
   * - link and pixel ports
     - +1.199 / +0.107
     - +1.849 / +0.096
     - +1.374 / +0.029
     - +1.394 / +0.049
   * - AXI ports
     - +4.104 / +0.063
     - +3.439 / +0.059
     - +3.959 / +0.060
     - +4.097 / +0.058
   * - scan enable and scan ports
     - +0.880 / +0.142
     - +1.075 / +0.126
     - +1.186 / +0.043
     - +0.909 / +0.042
   * - ``clk`` gating checks
     - +2.158 / +0.340
     - +2.362 / +0.163
     - +1.748 / +0.359
     - +1.538 / +0.364
   * - crossings
     - +6.827 / +0.153
     - +7.007 / +0.099
     - +4.564 / +0.127
     - +5.038 / +0.131
   * - other ``clk`` registers
     - +1.060 / +0.086
     - +0.928 / +0.106
     - +0.772 / +0.094
     - +0.985 / +0.096

No logic path of the base needed a change of the RTL. The clock-gate check
(``make clock-gates``) on s3 with the sign-off's parasitics gives a clock
slew of at most 0.124 ns (slow), ``GATE`` setup +1.537 ns and hold
+0.300 ns, and test-enable setup +0.920 ns in ``func`` and +19.920 ns in
capture. The views of s3, read back in OpenROAD, give the sign-off's
functional setup of +0.315 ns and +5.836 ns in shift and capture at the
slow corner.

The change (run e8)
-------------------

The change's failing path in the baseline was not the spine. It runs from
``pix_line_req`` through the frame-start enable into the scan-out's copy of
``GUARD`` (-0.111 ns), the pixel stream's port path within the scan-out,
while the paths from that copy to the banks kept +1.07 ns or more. The
change was rebased on the base of run s3 with a copy of ``GUARD`` beside
each bank's arbiter, loaded from ``CTRL`` in blanking (run e8 in the record
*ECO stage*). The copies take the compares off the scan-out's enable, and no
path of the change runs from the scan-out to a bank. The copies load from
the register file in one cycle, because a stage there or a carry from the
scan-out's copy shows at the ports (``make guard-proof``).

Timed by the sign-off on a clean rebuild of commit 2586da7 (run e9, the
stage of e8 on the same base), the change passes with setup +0.316 ns (a
macro read) and hold +0.049 ns, and its ``frozen`` check passes. The
change's own class, 88 endpoints, keeps +0.468 ns of setup, on the path from
``pix_line_req`` into the scan-out's copy, and +0.192 ns of hold. Its bank
logic keeps +0.889 ns and its paths into the macros +0.330 ns.

The 90 MHz grade (run g1)
-------------------------

The same base layout of s3, timed by the sign-off with release 1.1.1's
limits and the 90 MHz constraints (``func.sdc`` with the periods and the
reset bounds of 1.1.1), passes setup with +1.426 ns and hold with
+0.042 ns, so one layout serves both grades.

Power at 100 MHz
----------------

The sign-off's whole run on s3 (``signoff run signoff/dsib.toml``, every
check but ``record`` passing) gives 13.887 mW for the workload at 10 ns,
with the macros at 0.270 mW. ``scripts/macro_power.py`` counts the same
38,400 writes and 19,200 reads, 4.393 mW at 10 ns, so the workload draws
18.010 mW with the macros counted. The frame's energy is then 35,102 nJ,
1.2 % under release 1.1.1's 35,515 nJ counted the same way, within the 5 %
that the grade allows.
