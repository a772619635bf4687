Floorplan trials: channels and the north band
=============================================

These runs were made before any unit RTL existed, on a trial netlist of the
top level with stand-in units of about the planned size (29,071 cells, 9,377
flops, 0.78 mm2 of cells as scan flops) and a trial SDC with the plan's
clocks and port delays but without derates. They settled how the macro rows
are cut and where the register file may sit, not the timing figures.
Every run went through floorplan, placement with scan stitching, and global
route with the final layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above).

Spine 560 um, row gap 150 um (t1)
---------------------------------

The first floorplan left the row gap at 150 um, so the other three channels
in each row were 72 um wide. Global route overflowed by 10,557, almost all of
it on Metal2 and Metal4 in the channels between banks 5 and 6 and between
banks 6 and 7, and in the die margin west of bank 5::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          566142         93915           16.59%             0 /  9 / 8944
  Metal4         1372332        139332           10.15%             0 /  2 / 1603
  Total          5570123        562439           10.10%             4 / 11 / 10557

The nets there were bank read data and queue entries. The placer had pushed
about 900 bank flops across the north macros into the rows behind them, so
every such flop pulled its wires through a channel. The register ports were
spread over the whole north edge, which added the register file's nets to
the same channels.

Row gap 300 um (t2)
-------------------

A 300 um gap left 22 um channels, and the register ports were held above the
north gap. The overflow stayed (10,370), now all in the 22 um channels and
the west margin, because the cells behind the north row were still there.

North band closed (t3, t4)
--------------------------

A placement blockage now covers the north band west of the register area
(200 um west of the north gap up to the keep-out). Cells can no longer land
behind the north macros, and the overflow fell to 3. The worst path at global
route was a memory read into its read register, as the plan expects::

  Startpoint: g_bank[8].u_bank.u_sram.u_mem
  Endpoint: g_bank[8].u_bank.rreg[27]$_DFF_P_
  0.65   slack (MET)

The check of the placed DEF then found two repair buffers that overlapped the
keep-out edge by less than a micron and supply straps that ran 0.7 um into it.
Since t4 the rows end at the keep-out's west edge, and the top supply layers
get a second obstruction 5 um wider than the keep-out. The check passed on t4.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Row gap (um)
     - Channels (um)
     - North band
     - Overflow
     - WNS at global route (ns)
   * - t1
     - 560
     - 150
     - 72
     - open
     - 10,557
     - +0.23
   * - t2
     - 560
     - 300
     - 22
     - open
     - 10,370
     - -2.65
   * - t3
     - 560
     - 300
     - 22
     - register area only
     - 3
     - +0.65

The t2 slack comes from window generator paths that the stand-in units had
spread between the spine and the north band. It did not recur once the band
was closed. Timing on these runs rests on stand-in logic and is not carried
forward.
