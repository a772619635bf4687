First synthesis
===============

This is the first synthesis of the full RTL, once every unit was in
``rtl/``. It ran ``make synth`` (``tools/synth.tcl``) at the slow corner with
the functional SDC, the technology LEF for wire loads, registers kept by name
and polarity, and four threads. Synthesis slacks here are those of the
unrepaired netlist, with ideal clocks and fan-out wire loads, in ns. We then
took the netlist through the CI flow to placement (runs c1 and p1).

Cell count and queue depth
--------------------------

The package first had ``WRITE_QUEUE_DEPTH`` = 4, and the netlist came to
33,822 cells, 2,822 over the specification's estimate of 31,000. The
specification sets the depth, among the depths from 3 to 8 that meet the
``frame_cycles`` bound of 39,168, to the one nearest 31,000 cells. We built
every depth from 3 to 8 with ``make synth QUEUE_DEPTH=N``, which synthesizes
from a copy of the package in ``build/synth/depth_N/`` and leaves the
committed RTL alone. Depth 2 is out by the specification.

The bank controller was revised soon after (its write queue and arbiter), so
we built the sweep again on that revision. The second count column is the
current one.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, first RTL
     - Cells, bank revision
     - Flops, bank revision
     - Off 31,000
     - ``frame_cycles``
   * - 3
     - 31,720
     - 31,938
     - 8,685
     - +938
     - 38,806
   * - 4
     - 33,822
     - 35,206
     - 10,505
     - +4,206
     - 38,766
   * - 5
     - 37,999
     - 39,747
     - 12,345
     - +8,747
     - not run
   * - 6
     - 41,568
     - 43,503
     - 14,145
     - +12,503
     - not run
   * - 7
     - 44,994
     - 48,081
     - 15,945
     - +17,081
     - not run
   * - 8
     - 47,314
     - 49,456
     - 17,765
     - +18,456
     - not run

Each step of depth costs about 1,800 flops and 1,400 to 4,600 cells, close to
the plan's figures. The testbench's workload gave ``frame_cycles`` 38,806 at
depth 3, under the bound with 362 cycles to spare, and ``line_latency`` 6. We
first ran it with Verilator against the package copy of depth 3, where the
other six runs of the testbench also passed, and then through the sign-off
command's bench check once the package held depth 3. Depths 5 to 8 are further
from 31,000 than depth 3 whatever their cycle count, so their workload was not
run.

**Depth 3 is the choice**: it meets the bound and is the nearest to 31,000
cells. The package now holds it. The locked planned size of 62,000 cells stays
listed in ``signoff/pending``, since it is twice the specification's estimate.

At depth 3 synthesis warns that the queue's head read can pass the end of its
three-entry arrays (``write_queue.sv`` lines 120 to 124). Simulation gives x
there and the netlist any value, so the read pointer should be held within the
array. The first RTL had the same warning on the scan-out FIFO, which its
revision cured.

Cells by unit
-------------

A second build of the bank revision at depth 3 kept the hierarchy of the
units, which stops optimisation at their borders and adds about 2,500 cells
to the flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Plan
   * - ``bank_ctrl``
     - 10
     - 18,291
     - 24,500
   * - ``link_rx``
     - 2
     - 7,041
     - 3,600
   * - ``window_gen``
     - 2
     - 4,681
     - 1,200
   * - ``scan_out``
     - 1
     - 1,968
     - 1,500
   * - ``event_counters``
     - 1
     - 729
     - 400
   * - ``axi_regs``
     - 1
     - 434
     - 1,000
   * - top level and wrappers
     -
     - 1,252
     - 700

The bank controllers come in under the plan, since the plan counted depth 4,
and the link receivers and window generators at about twice and four times
it. The estimate's split between the units needs correcting more than its
total.

Timing
------

The first RTL missed the clock almost only in the bank controllers. At depth
4, 300 of the 301 failing endpoints of the unrepaired netlist lay there: the
queue head's read pointer selected the head entry, whose row went through the
tear guard compare and the arbiter into the memory's address and data pins and
into the queue flags::

  Endpoint g_bank[4].u_bank.u_sram.u_macro/A_ADDR[10], slack -2.8656
  Startpoint g_bank[4].u_bank.u_queue_a.read_pointer[0]$_DFFE_PP_/CLK, rising edge of clk
      14.0722   arrival at g_bank[4].u_bank.u_sram.u_macro/A_ADDR[10] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
      11.2066   required

The bank revision shortened that path, and at depth 3 the same endpoints now
miss by half a nanosecond before repair. The link receivers' parser keeps a
few endpoints that miss by tens of picoseconds.

.. list-table::
   :header-rows: 1

   * - Unit and endpoint
     - First RTL, depth 4
     - Bank revision, depth 3
   * - ``bank_ctrl``, memory address
     - -2.87
     - -0.50
   * - ``bank_ctrl``, queue ``full`` and ``count``
     - -1.61
     - -0.47
   * - ``bank_ctrl``, memory data
     - -0.66
     - -0.15
   * - ``bank_ctrl``, memory ``A_WEN`` and ``A_MEN``
     - +1.03, +0.82
     - +0.28, +0.88
   * - ``link_rx`` (``hold_data`` to the parser's ``cand_next``)
     - -0.09
     - -0.04
   * - ``window_gen`` (``win_ec`` to ``last_row`` and ``last_bank``)
     - +0.21
     - +0.43
   * - ``scan_out``
     - +2.39
     - +2.55
   * - Failing endpoints, TNS
     - 301, -175.47
     - 79, -10.39

Synthesis's own estimate of the layout, with sizing and buffers, meets the
clock with 0.16 ns to spare on the bank revision at depth 3, and its latest
path runs from a queue's read pointer into a memory's data pins.

After placement and design repair in the CI flow (runs c1 and p1) every
setup path meets, and the worst is the memory read into the bank's read
register, which the plan expects to bind:

.. list-table::
   :header-rows: 1

   * - Path after placement
     - c1, first RTL, depth 4
     - p1, bank revision, depth 3
   * - memory read into ``rd_data``
     - +0.61
     - +0.75
   * - queue head into ``A_ADDR``
     - +1.13
     - +1.86
   * - queue head into ``A_DIN``
     - +1.30
     - +1.76
   * - grant into ``A_MEN``
     - +2.26
     - +2.74
   * - link receivers
     - +2.25
     - +2.35
   * - worst hold, before the clock tree
     - -0.52
     - -0.55

The plan clocks each memory 0.6 to 0.9 ns ahead of its bank's registers. That
advance comes off every path into the memory pins, so at 0.75 ns the address
path keeps about 1.1 ns and the enables about 2.0 ns, against the plan's
figure of over 4 ns on the enables, while the read path gains it.

Equivalence
-----------

The placed netlists of c1 and p1, with their scan flops and chains, were proved
equal to the RTL in about 5 seconds each, with ``scan_en`` held at 0 and ``scan_out``
removed from both designs. To see that the proof can fail, one NAND2 of the
netlist copy was replaced by an AND2, and the proof ended with exit 1 and named the
bank 8 memory pins that differ.

Not checked
-----------

- Hold is not timed in synthesis, and the placement figures of -0.52 and
  -0.55 ns are before the clock tree and hold repair.
- The workload was run at depths 3 and 4 only.
- The unit figures of the first RTL rest on its depth 4 and 3 builds, which
  the bank revision replaced.
- The per-unit counts come from a build with the hierarchy kept, not from the
  flat netlist.
