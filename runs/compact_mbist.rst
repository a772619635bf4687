Compact derivative with the memory self-test: layout and closure
================================================================

Release 1.5 adds the memory self-test (``mbist_ctrl`` in the spine,
``mbist_bank`` in every bank controller) to the derivative's RTL. The
layout keeps release 1.4's die, pin table, rows, spine, spare rule and
settings (``flow/compact.mk``), four threads a stage. Each run below was
taken to global route by ``make compact-study`` (the tree stage's database,
the route stage's layers and adjustments) before its figures were judged;
the runs that went on were routed by the whole chain (``make compact``).
The global-route slacks are before any repair at that stage, the routed
ones the layout tool's after repair; the sign-off's figures follow.

Synthesis
---------

The derivative's RTL gives 33,504 cells with 9,385 registers (release 1.4:
28,434 and 8,721), an estimated 0.007 ns to spare at 10 ns, and the same
latest path as before, from a macro's ``A_DOUT`` to its read register.

Runs at global route
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Place density
     - Densest bank strip
     - Spares
     - Overflow (edges)
     - Tightest tile
     - Setup / hold at global route
   * - d1
     - 0a71e2b
     - 0.75
     - 64.5 %
     - 968 cells, 44 islands
     - 3
     - 95 %
     - +0.26 / +0.01
   * - d2
     - 9510eb0
     - 0.75
     - 62.9 %
     - 946 cells, 43 islands
     - 1
     - 94 %
     - +0.39 / +0.03
   * - d3
     - 9510eb0
     - 0.70
     - 59.1 %
     - 924 cells, 42 islands
     - 2
     - 89 %
     - +0.29 / +0.02
   * - d4
     - e82f3ee
     - 0.75
     - 67.0 %
     - 924 cells, 42 islands
     - 7
     - 93 %
     - +0.11 / -0.05

Release 1.4's chosen outline (k1) read overflow 0, a tightest tile of 94 %,
a densest strip of 60.3 % and +0.40 / +0.05. Every overflow above is one
Metal2 track on a single edge (capacity 5 after the route stage's 0.65
adjustment, usage 6): in d1 and d2 in the spine's middle, beside the
``clk`` drop and the guard compares of banks 3 and 4; in d4 along the south
row's pin edge, at the scan-out's read path and a bank's gated clock. The
cells gather in the spine's middle three macro columns, as in release 1.4,
and leave its ends nearly empty. A density of 0.70 (d3) spread the middle
(tightest 89 %) without clearing its two edges, and cost 0.1 ns of setup at
global route. Each routed run below ended with no router violation, so the
single-track overflows were taken as the router's to settle, and the
density stays at release 1.4's 0.75.

Pin edges
---------

``make compact-pin-edges`` counts the global-route guides in the two rows
of 7.2 um tiles outside each macro's pin edge, against the tracks of each
layer after the route stage's adjustment (Metal2 5, Metal3 8, Metal4 12,
Metal5 14 of 15 to 18). On d2 the mean Metal2 use along the pin edges is
54 to 62 %, and every macro's worst Metal2 tile is 8 to 11 nets on 5
tracks (160 to 220 %), 383 to 403 um from the macro's west end, where the
functional control and address pins and the BIST port's sit interleaved;
Metal3 to Metal5 stay below 70 %. The router counts no overflow on any
pin-edge tile. On the outline study of release 1.4 without the self-test
(``compact_both``) the same tiles read 9 to 11 nets: every BIST pin was
already on a one-pin net to its tie cell, so the self-test's 17 nets a
macro take the place of that wiring, and the pin-edge demand did not grow.
d4 reads the same (Metal2 mean 53 to 59 %, worst 12 nets on 5 tracks at
g_bank[4]).

Routed runs
-----------

* d2, routed: 0 router violations, 0 antenna violations from OpenROAD's
  list (no repair), setup +0.39, hold +0.06 ns.
* d4, routed: 0 router violations, no repair, setup +0.11, hold +0.08 ns.
  Its sign-off run q2 (the derivative's memory measurement, *Sign-off runs
  and memory* in the release record) passed every check but ``crossings``::

    FAIL  crossings    5 of 6 items passed, 202 s
          fail synchroniser/rst_n: rst_n reaches
          g_bank[0].u_bank.u_arbiter.u_waiting_gate.u_cell.GATE, which is no
          flip-flop, ... and 3013 more

  In ``func`` the sign-off traced the ``rst_n`` pin to every register,
  through the core reset's test-mode bypass. The metal revision's netlist,
  from the same ``reset_sync``, builds that bypass of two terms gated by
  ``test_mode``, which the check's constant blocks (release 1.4's
  derivative passed ``crossings``); d4's synthesis built it with a third
  term, ``stage_second & rst_n``, that no ``test_mode`` gates, and warned
  (MAP-008) that it had built a choice before what may be a synchronizer
  of gates. Synthesis runs on scratch
  copies showed the cause: the reset gate in front of each macro's
  ``A_BIST_EN``, a pin that the kit's Liberty gives no timing arc. Without
  that gate the warning and the third term are gone. ``A_BIST_EN`` now
  comes from its register alone and falls at the reset's first edge; the
  BIST enables keep their reset gate (commit 65a2831).

* d5, routed (65a2831, ``A_BIST_EN`` from its register): global route
  overflowed on 4 single Metal2 edges (tightest tile 95 %, +0.35 / -0.01);
  routed with 0 router violations, +0.35 / +0.08. Its sign-off run q3
  passed every check but ``record`` (whose figures are release 1.4's):
  setup +0.185 ns, hold +0.016 ns at the fast corner, at the BIST address
  pins of bank 7's macro from its ``mbist_bank`` registers. The own
  clock-gate check, on q3's parasitics, passed with a worst clock slew of
  0.148 ns at the slow corner (limit 0.15), at the clock pin of bank 0's
  self-test gate. That gate's enable came from the spine (``bc_run``) and
  from the bank's registers, so the placer put it at (1760.6, 945.0),
  halfway between the spine's middle and bank 0, on a tree net of six
  loads spanning about 530 x 530 um. The farthest flip-flop stood 280.0 um
  from an island (placed DEF).
* d6, routed (9d1b57f, each bank takes ``bc_run`` on the free clock, and
  its gate is enabled from the bank's own registers): +0.27 / +0.06 routed;
  the partial sign-off (``--only`` the timing, structure, crossing, routing
  and proof checks) passed with setup +0.271 ns and hold +0.032 ns; clock
  slew 0.124 ns at the slow corner (own check). The farthest flip-flop
  stood 293.3 um from an island: the reach islands are planned with bin
  centres at 270 um, and a flip-flop lies up to 50 um from its bin's centre.
  The derivative's bench, coverage and mutants passed with one survivor
  (``run`` inverted in a bank gate's enable), which got a test of its own.
* d7, routed (6fd7572, reach islands planned at 240 um, SPARE_REACH_PLAN
  0.8): 31 reach islands, 47 islands and 1,034 spare cells (2.21 % of the
  final cells); global route overflowed on 3 single edges (+0.24 / -0.04
  before repair); routed with 0 router violations, +0.24 / +0.06. The
  partial sign-off passed: setup +0.276 ns, hold +0.049 ns, and ``clocks``,
  ``sdc``, ``constrained``, ``exceptions``, ``crossings``, ``equiv``. Own
  checks on d7: clock slew 0.126 ns at the slow corner (limit 0.15), every
  gate's enable check met; the farthest flip-flop 258.3 um from an island
  (limit 300) on the final DEF; utilization 69.88 %, aspect 2.106:1; the
  routed netlist EQUIVALENT to the derivative's RTL; scan shift through all
  eight chains (86 and 1,329 to 1,330 flip-flops); Metal2 along the pin
  edges 53 to 61 % on the mean. Its whole sign-off run d7_full (beside the
  memory runs q4 and q5) passed 29 checks, ``drc``, ``lvs``, ``gatesim``,
  ``mutants`` (with the testbench before the second-start case) and ``ir``
  (0.117 %) among them, and failed only ``record``, whose figures are
  release 1.4's. Its workload power read 18.838 mW, and the own macro-power
  check gave 36,718.2 nJ against the bound of 36,746.8 nJ: a margin of
  0.08 %, against 36,266 nJ on d5.

Self-test power (w1 to w3)
--------------------------

``make compact-mbist-ir`` runs the self-test's power configuration
(``signoff/dsib_compact_mbist.toml``: the bench's ``mbist_power`` test, the
window from 2,300 ns to 408,200 ns inside its operations) with ``--only
power,ir``. Its first run stopped on the bench's watchdog, since the test
then waited for a frame that no panel requested; the test now starts the
panel before it scans the black frame. On d4 (w1), d5 (w2) and d7 (w3) the
power step gave 169.0, 168.9 and 169.0 mW for the block, 147.0 mW of it in
the macros (168.8 mW on d6), and the count found 203,035 writes and
202,865 reads at the BIST clock pins, one access a macro in each of the
window's 40,590 cycles, with the configured share of 3.033 mW a macro
within 0.01 % of the count. The static drop was 0.73 % (8.7 mV) on the
worse rail in all three, against 3 %. The block draws 12 mW more than the
plan's estimate of 157 mW, and the macros' counted 147.0 mW is 7 mW over
its 140 mW, which took the typical Liberty's access energies alone
(138.9 pJ a cycle for the test's mix).
