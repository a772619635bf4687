Power recovery by clock gating
==============================

Release 1.0.1 drew 21.85 mW in the workload (run p1, record *Power of
release 1.0.1*), 91 % of it in flip-flops and the clock tree that feeds
them. Only the write-queue entries were gated. Release 1.1 puts 77 more
register groups behind gates of the ``clock_gate`` wrapper, as the
specification's *Clock gating* section lists, and builds the clock tree
through them. The target is at most 16.4 mW in both revisions, from the
sign-off's ``power`` with the same workload run and window.

Runs
----

Run g3 is the gated RTL of commit 66b48cf (the RTL of 0d7eb5c with the
floorplan's removal of the unloaded gate), built in the working tree by
``make finish`` and ``make eco`` with the layout flow of that commit. Its
sign-off figures come from ``--only`` runs of the sign-off: ``power``,
``slack``, ``electrical`` and ``clocks`` for the base, the same with
``frozen``, ``goals`` and ``equiv`` for the change, and ``power`` of
``signoff/dsib_idle.toml`` for the idle window. The figures of the release
run from a fresh clone, f9 at commit 1596a43, follow at the end, and the
record *Release 1.1* in ``signoff_release.rst`` gives its other figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (p1 to p4)
     - 1.1 (g3)
   * - Workload power, base
     - 21.851 mW
     - 12.759 mW
   * - Workload power, change
     - 21.886 mW
     - 12.786 mW
   * - Links idle, base (0.6 to 2.16 ms)
     - 19.735 mW
     - 9.745 mW
   * - Clock gates
     - 60
     - 137
   * - Flip-flops behind a gate
     - 5,400 of 8,685
     - 8,234 of 8,695
   * - Setup, slow corner
     - +1.205 ns
     - +1.124 ns
   * - Hold, fast corner
     - +0.036 ns
     - +0.011 ns
   * - Cells added or moved by the change
     - 297
     - 330

The workload power is 41.6 % below release 1.0.1 in the base and 41.6 % in
the change, against the 25 % that the target asks for. With the links idle
it is 50.6 % lower.

By clock group
--------------

Figures in mW from ``scripts/power_breakdown.py`` on each power run. The
groups add up to the sign-off's ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Group
     - p1
     - g3
     - p3
     - g3 idle
   * - clk flops on the free clock
     - 12.039
     - 1.714
     - 12.005
     - 1.731
   * - clk flops behind a gate
     - 0.878
     - 4.707
     - 0.012
     - 2.991
   * - clock gates
     - 0.083
     - 0.255
     - 0.081
     - 0.229
   * - clk tree above the gates
     - 6.536
     - 2.786
     - 6.536
     - 2.786
   * - clk tree below the gates
     - 0.043
     - 1.337
     - 0.001
     - 1.039
   * - axi_clk flops
     - 0.109
     - 0.047
     - 0.109
     - 0.047
   * - axi_clk tree
     - 0.109
     - 0.077
     - 0.109
     - 0.077
   * - combinational
     - 1.808
     - 1.591
     - 0.846
     - 0.808
   * - macros
     - 0.245
     - 0.245
     - 0.036
     - 0.036
   * - total
     - 21.851
     - 12.759
     - 19.735
     - 9.745

The free clock now reaches 437 ``clk`` flip-flops (3,229 in 1.0.1), and the
tree above the gates fell from 6.54 to 2.79 mW, because most leaf buffers now
hang below a gate. The axi_clk groups above count the read-data gate's 32
flops as gated (0.000 mW).

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - p1
     - g3
     - p3
     - g3 idle
   * - u_link_a
     - 2.563
     - 2.044
     - 2.375
     - 1.729
   * - u_link_b
     - 2.539
     - 2.021
     - 2.350
     - 1.713
   * - u_win_a
     - 1.629
     - 0.392
     - 1.495
     - 0.067
   * - u_win_b
     - 1.463
     - 0.358
     - 1.359
     - 0.062
   * - u_scan
     - 1.512
     - 0.916
     - 1.516
     - 0.920
   * - u_counters
     - 0.526
     - 0.042
     - 0.526
     - 0.042
   * - u_regs
     - 0.156
     - 0.086
     - 0.156
     - 0.086
   * - banks, all ten
     - 4.728
     - 2.652
     - 3.268
     - 1.175
   * - reset synchronizers
     - 0.012
     - 0.012
     - 0.012
     - 0.012
   * - top-level port logic
     - 0.033
     - 0.036
     - 0.034
     - 0.036
   * - clock tree clk
     - 6.579
     - 4.123
     - 6.537
     - 3.826
   * - clock tree axi_clk
     - 0.109
     - 0.077
     - 0.109
     - 0.077

The link receivers saved least. Their head, candidate, role and output
groups (about 290 flops a link) load at every edge at which the pipeline
can move, also while the link is idle, because the empty head takes the
pins in every cycle. Their gates are open in 99.8 % of the workload's edges
and in every edge of the idle window. The scan-out's two row-mux words
(128 flops, 0.53 mW) load at every edge and stay on the free clock.

Gate activity
-------------

The sign-off's activity gives each gate's output its own rate, read from
the workload. Share of ``clk`` edges that pass each gate, in g3 and in the
idle window:

.. list-table::
   :header-rows: 1

   * - Gate
     - Gates
     - Workload
     - Idle
   * - queue entries, all banks
     - 60
     - 0.34 %
     - 0.00 %
   * - bank read register
     - 10
     - 1.00 %
     - 1.00 %
   * - bank waiting scan address
     - 10
     - 9.98 %
     - 10.08 %
   * - link head, candidate, role, output (each link)
     - 4
     - 99.79 %
     - 100 %
   * - link spare, hold, parser state, decoder word (each link)
     - 4
     - 19.71 %
     - 0.00 %
   * - link skid (each link)
     - 1
     - 0.21 %
     - 0.00 %
   * - window packer slots, lanes, address, carry (each window)
     - 8
     - 9.85 %
     - 0.00 %
   * - window last pixel (each window)
     - 1
     - 19.72 %
     - 0.00 %
   * - window column, page and protected window
     - 5
     - 0.01 %
     - 0.00 %
   * - scan-out pixel
     - 1
     - 39.40 %
     - 39.89 %
   * - scan-out row, word count and address
     - 3
     - 0.14 to 9.99 %
     - 0.12 to 10.10 %
   * - scan-out word slots
     - 3
     - 3.28 %
     - 3.32 %
   * - event counters
     - 8
     - 0.01 %
     - 0.00 %
   * - register file read data (``axi_clk``)
     - 1
     - 0.01 %
     - 0.00 %

The queue entries give 0.342 %, the 640 pushes and 27 reset cycles of each
entry, as in 1.0.1. The read register's 1.00 % is the ten scan reads and
the merge reads of each bank's share of the frame.

Layout
------

The tree stage reports each gate. In g3 the 137 gates clock 8,234 flops
through 1,639 buffers and 75.96 pF below them, with 260 buffers and
11.55 pF above. Every leaf below a gate drives at most 7 flops. The tree
builder puts each gate beside the root of its own subtree, 33.9 um from its
flops' centroid on average and 263.7 um at most, and a gate sees the edge
0.7 to 0.9 ns before its flops. The memories lead their banks by 0.715 to
0.818 ns at the slow corner. The gating checks after routing::

  Gates: gating check in slow, GATE setup 3.352 hold 0.917 ns, SCE setup 2.382 hold 1.080 ns
  Gates: gating check in fast, GATE setup 4.711 hold 0.308 ns, SCE setup 4.251 hold 0.476 ns
  Gates: gating check in shift_slow, GATE setup 16.364 hold 0.917 ns, SCE setup none hold none ns
  Gates: gating check in shift_fast, GATE setup 20.502 hold 0.308 ns, SCE setup none hold none ns

Synthesis keeps the gate of link B's protected window although it removes
the 34 registers behind it, which nothing reads. The floorplan now deletes
a gate that clocks nothing and the cells whose only load was its enable
(two cells in g3), and the ECO patcher passes over the same gate in the
changed netlist. The worst hold path is the input ``lnkb_data[16]`` into
``u_link_b.spare_data[16]`` at the fast corner (+0.011 ns), a port path
like 1.0.1's worst. Setup is limited by the macro's read into the read
register, as before (+1.124 ns).

What was not done
-----------------

* The link receivers' pipeline groups could load only on a taken word,
  which would save most of their 1.7 mW with the links idle. Their
  contents would then differ from 1.0.1 while a link is idle, so the port
  miters would need another form. The target is met without it.
* The scan-out's row-mux words could take a flag of their own to load
  only when a read returns, which adds a register.
* Glitch power is left out, as the sign-off notes.

The release run
---------------

Run f9 rebuilt both revisions from a fresh clone of 1596a43, whose RTL
differs from g3's in the scan-out's slots (one packed register) and whose
route stage repairs the ``test_mode`` net. ``make power-breakdown`` in that
clone gave (mW):

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0.1
     - f9 base
     - f9 ECO
   * - Workload
     - 21.851 (p1), 21.886 (p2)
     - 12.691
     - 12.719
   * - Links idle
     - 19.735 (p3), 19.771 (p4)
     - 9.695
     - 9.722
   * - ``clk`` tree above the gates, workload
     - 6.536
     - 2.747
     - 2.752
   * - ``clk`` tree below the gates, workload
     - 0.043
     - 1.275
     - 1.275
   * - ``clk`` flops on the free clock, workload
     - 12.039
     - 1.715
     - 1.723
   * - ``clk`` flops behind a gate, workload
     - 0.878
     - 4.705
     - 4.705

The workload's power is 41.9 % below 1.0.1 in both revisions, and with the
links idle 50.9 % below. Every unit's figure lies within 0.1 mW of g3's.

Macro power, restated
---------------------

Every figure above gives the macros the sign-off's 0.245 mW in the
workload and 0.036 mW idle. Counted from their accesses and priced from the
typical macro Liberty they draw 3.955 and 1.118 mW (record *Macro access
power*). ``scripts/macro_power.py`` on g3's power folders, which are still
on disk, counts 38,400 writes and 19,200 reads in both revisions and 14,000
reads in the idle window. f9's activity is gone, and its rows take the same
difference as f10's (+3.710 mW in the workload, +1.083 mW idle). Restated,
in mW:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0.1
     - g3
     - f9
   * - Workload, base
     - 25.562 (p1)
     - 16.469
     - 16.402
   * - Workload, change
     - 25.596 (p2)
     - 16.496
     - 16.429
   * - Links idle, base
     - 20.818 (p3)
     - 10.827
     - 10.778
   * - Links idle, change
     - 20.854 (p4)
     - -
     - 10.805

On the restated figures release 1.1 does not meet its 16.4 mW target: f9's
base is 0.002 mW over it and its change 0.029 mW. The gating saves 35.8 %
of the restated 1.0.1 power in both revisions, against the 25 % asked.
