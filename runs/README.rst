Runs
====

Every run that decided something is listed here, failed ones too, with the
record that tells its cause and outcome. Slacks are at the slow corner
(1.08 V, 125 C) with the 5 % derates of the functional SDC, in ns. Synthesis
slack is the unrepaired netlist's with ideal clocks and fan-out wire loads,
and synthesis does not time hold. Placement slack is after design repair with
placement parasitics and ideal clocks, while the floorplan trials give it at
global route before any repair, as their records tell. Routed trials before
r1 give the flow's estimate after routing. From r1 on, routed runs carry the
sign-off's own slacks, worst over modes and corners for hold, and the global
route overflow against the adjusted capacity. DRC counts the router's
violations, and from f1 on the DRC deck's markers as well. Area is
standard-cell area without the ten macros. A dash marks a figure that the
stage does not give or that the run's record does not hold. The ECO
stage's runs e1 to e7 give its global-route estimate of setup slack after
repair, on the base that each one started from.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - t1
     - `floorplan_channels <floorplan_channels.rst>`_
     - global route
     - +0.23
     - -
     - -
     - 10,557
     - -
     - -
   * - t2
     - `floorplan_channels <floorplan_channels.rst>`_
     - global route
     - -2.65
     - -
     - -
     - 10,370
     - -
     - -
   * - t3
     - `floorplan_channels <floorplan_channels.rst>`_
     - global route
     - +0.65
     - -
     - -
     - 3
     - -
     - -
   * - t5
     - `floorplan_spine <floorplan_spine.rst>`_
     - global route
     - -6.77
     - -
     - -
     - 27,184
     - -
     - -
   * - t6
     - `floorplan_spine <floorplan_spine.rst>`_
     - global route
     - -2.66
     - -
     - -
     - 15,501
     - -
     - -
   * - t7
     - `floorplan_spine <floorplan_spine.rst>`_
     - global route
     - -0.19
     - -
     - -
     - 2
     - -
     - -
   * - s1
     - `synth_first <synth_first.rst>`_
     - synthesis, first RTL, depth 4
     - -2.87
     - -175.47
     - -
     - -
     - -
     - 716,803
   * - s2
     - `synth_first <synth_first.rst>`_
     - synthesis, first RTL, depth 3
     - -2.70
     - -72.79
     - -
     - -
     - -
     - 625,810
   * - s3
     - `synth_first <synth_first.rst>`_
     - synthesis, first RTL, depth 5
     - -2.77
     - -74.47
     - -
     - -
     - -
     - 819,853
   * - s4
     - `synth_first <synth_first.rst>`_
     - synthesis, first RTL, depth 6
     - -2.39
     - -79.97
     - -
     - -
     - -
     - 922,200
   * - s5
     - `synth_first <synth_first.rst>`_
     - synthesis, first RTL, depth 7
     - -1.92
     - -42.68
     - -
     - -
     - -
     - 1,019,378
   * - s6
     - `synth_first <synth_first.rst>`_
     - synthesis, first RTL, depth 8
     - -2.10
     - -68.29
     - -
     - -
     - -
     - 1,114,215
   * - c1
     - `synth_first <synth_first.rst>`_
     - placement (CI flow), first RTL, depth 4
     - +0.61
     - 0.00
     - -0.52
     - -
     - -
     - 928,655
   * - t9
     - `pdn_strap_pitch <pdn_strap_pitch.rst>`_
     - detailed route, TopMetal1 pitch 50 um
     - +1.12
     - 0.00
     - +0.10
     - -
     - 0
     - 1,073,713
   * - t10
     - `pdn_strap_pitch <pdn_strap_pitch.rst>`_
     - detailed route, TopMetal1 pitch 100 um
     - +0.75
     - 0.00
     - +0.10
     - -
     - 0
     - 1,092,882
   * - t11
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - global route, spine 700, gap 300
     - +0.62
     - -
     - -
     - 1
     - -
     - -
   * - t12
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - global route, spine 560, gap 300
     - -2.21
     - -
     - -
     - 6,808
     - -
     - -
   * - t13
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - global route, spine 700, gap 150
     - +0.93
     - -
     - -
     - 0
     - -
     - -
   * - t14
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - global route, spine 620, gap 300
     - -0.84
     - -
     - -
     - 23
     - -
     - -
   * - t15
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - detailed route, flow estimate, spine 700, gap 150
     - +1.50
     - -
     - +0.10
     - -
     - 0
     - -
   * - t16
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - placement, bank regions, global route failed
     - -10.70
     - -
     - -
     - failed
     - -
     - -
   * - t17
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_
     - detailed route, flow estimate, queue depth 3
     - +1.12
     - -
     - +0.10
     - 8
     - 0
     - -
   * - r1
     - `cts_route_first <cts_route_first.rst>`_
     - detailed route and GDS, sign-off timing, first RTL, depth 4
     - +1.14
     - 0.00
     - -0.05
     - 2
     - 0
     - 974,578
   * - r2
     - `cts_route_first <cts_route_first.rst>`_
     - detailed route and GDS, sign-off timing, shift mode repaired
     - +1.10
     - 0.00
     - +0.01
     - 3
     - 0
     - 971,421
   * - s7
     - `synth_first <synth_first.rst>`_
     - synthesis, bank revision, depth 3
     - -0.50
     - -10.39
     - -
     - -
     - -
     - 644,663
   * - s8
     - `synth_first <synth_first.rst>`_
     - synthesis, bank revision, depth 4
     - -1.26
     - -12.25
     - -
     - -
     - -
     - 751,610
   * - s9
     - `synth_first <synth_first.rst>`_
     - synthesis, bank revision, depth 5
     - -0.37
     - -1.84
     - -
     - -
     - -
     - 864,943
   * - s10
     - `synth_first <synth_first.rst>`_
     - synthesis, bank revision, depth 6
     - -2.87
     - -164.94
     - -
     - -
     - -
     - 973,625
   * - s11
     - `synth_first <synth_first.rst>`_
     - synthesis, bank revision, depth 7
     - -0.89
     - -18.85
     - -
     - -
     - -
     - 1,090,027
   * - s12
     - `synth_first <synth_first.rst>`_
     - synthesis, bank revision, depth 8
     - -1.52
     - -45.25
     - -
     - -
     - -
     - 1,181,512
   * - p1
     - `floorplan_full_rtl <floorplan_full_rtl.rst>`_, `synth_first <synth_first.rst>`_
     - placement (CI flow), bank revision, depth 3
     - +0.75
     - 0.00
     - -0.55
     - -
     - -
     - 833,180
   * - f1
     - `signoff_first <signoff_first.rst>`_
     - whole sign-off, port buffers, depth 3
     - +1.23
     - 0.00
     - +0.05
     - 4
     - 0
     - 873,250
   * - f2
     - `signoff_first <signoff_first.rst>`_
     - whole sign-off, recorded, gate-level resets run open
     - +1.23
     - 0.00
     - +0.05
     - 4
     - 0
     - 873,250
   * - f3
     - `signoff_first <signoff_first.rst>`_
     - whole sign-off, SIGNOFF PASS
     - +1.23
     - 0.00
     - +0.05
     - 4
     - 0
     - 873,250
   * - f4
     - `signoff_closure <signoff_closure.rst>`_
     - whole sign-off from a fresh clone, frozen outline, SIGNOFF PASS
     - +1.22
     - 0.00
     - +0.04
     - 3
     - 0
     - 873,095
   * - e1
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, repair of the whole design with placement parasitics; legalizer stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - e2
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, repair with global-route parasitics; 313 added, 100 moved
     - +0.29
     - -
     - -
     - -
     - -
     - -
   * - e3
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, base held during repair; proof found four registers different
     - +1.20
     - -
     - -
     - -
     - -
     - -
   * - e4
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, reused nets proved by the solver; proof inconclusive
     - +1.20
     - -
     - -
     - -
     - -
     - -
   * - e5
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, core flops into the shortest chains
     - +1.20
     - -
     - -
     - -
     - -
     - -
   * - e6
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, fixed undefined values, clusters of 7, two-step proof; sign-off found unannotated nets
     - +1.24
     - -
     - -
     - -
     - -
     - -
   * - e7
     - `eco_stage <eco_stage.rst>`_
     - ECO stage at global route, flat names, port buffers, hold margin on new flops; 296 added, 1 moved
     - +1.24
     - -
     - -
     - -
     - -
     - -
   * - f5
     - `signoff_release <signoff_release.rst>`_
     - whole sign-off of the base from a fresh clone, with the ECO, SIGNOFF PASS
     - +1.20
     - 0.00
     - +0.04
     - 1
     - 0
     - 873,909
   * - f5 ECO
     - `signoff_release <signoff_release.rst>`_, `eco_stage <eco_stage.rst>`_
     - whole sign-off of the ECO revision, same run, SIGNOFF PASS
     - +0.92
     - 0.00
     - +0.04
     - -
     - 0
     - 875,530
   * - f6
     - `signoff_release <signoff_release.rst>`_
     - release 1.0.1 candidate at 9e729a0 from a fresh clone, both revisions, SIGNOFF PASS and release bars passed; final DEF identical to f5's
     - +1.20
     - 0.00
     - +0.04
     - 1
     - 0
     - 873,909
   * - f6 ECO
     - `signoff_release <signoff_release.rst>`_
     - same run, ECO revision, SIGNOFF PASS; final DEF identical to f5's
     - +0.92
     - 0.00
     - +0.04
     - -
     - 0
     - 875,530
   * - f7
     - `signoff_release <signoff_release.rst>`_
     - release 1.0.1 at f8ee7f8 (one more reset-length run) from a fresh clone, both revisions, SIGNOFF PASS; final DEF identical to f5's
     - +1.20
     - 0.00
     - +0.04
     - 1
     - 0
     - 873,909
   * - f7 ECO
     - `signoff_release <signoff_release.rst>`_
     - same run, ECO revision, SIGNOFF PASS; final DEF identical to f5's
     - +0.92
     - 0.00
     - +0.04
     - -
     - 0
     - 875,530
   * - g1
     - `gating_layout <gating_layout.rst>`_
     - release 1.0.1 RTL through the 1.0.1 flow, to test the tree's handling of the 60 queue-entry gates
     - +1.20
     - -
     - +0.04
     - -
     - -
     - -
   * - g2
     - `gating_layout <gating_layout.rst>`_
     - same RTL with gate placement and the gate reports in the flow
     - +1.17
     - -
     - +0.03
     - -
     - -
     - -
   * - g3
     - `power_recovery <power_recovery.rst>`_
     - release 1.1 clock-gated RTL, 137 gates, working tree at 66b48cf; power 12.76 mW
     - +1.12
     - -
     - +0.01
     - 2
     - -
     - -
   * - g3 ECO
     - `power_recovery <power_recovery.rst>`_
     - the change rebased and run as the ECO stage on g3's routed base, 330 cells added or moved; power 12.79 mW
     - +1.12
     - -
     - +0.01
     - -
     - -
     - -
   * - f8
     - `signoff_release <signoff_release.rst>`_
     - release 1.1 candidate at 7ef0dc4 from a fresh clone: SIGNOFF FAIL in both revisions on the slew of the test_mode net, which case analysis hides from the flow
     - -
     - -
     - -
     - -
     - 0
     - -
   * - f9
     - `signoff_release <signoff_release.rst>`_
     - release 1.1 at 1596a43 from a fresh clone, both revisions, SIGNOFF PASS; power 12.69 mW
     - +1.33
     - 0.00
     - +0.06
     - -
     - 0
     - 855,025
   * - f9 ECO
     - `signoff_release <signoff_release.rst>`_
     - same run, ECO revision, SIGNOFF PASS, 320 cells added or moved; power 12.72 mW
     - +1.00
     - 0.00
     - +0.06
     - -
     - 0
     - 856,840
   * - c1
     - `signoff_release <signoff_release.rst>`_
     - release 1.1.1 working tree on copies of f9's layouts: the timing checks with the new capture mode pass in both revisions (capture setup +6.12, +5.92 ECO)
     - +1.33
     - -
     - +0.06
     - -
     - -
     - -
   * - f10
     - `signoff_release <signoff_release.rst>`_
     - release 1.1.1 at 7b90256 from a fresh clone, both revisions, SIGNOFF PASS with capture timed; final DEFs equal to f9's; power 12.69 mW
     - +1.33
     - 0.00
     - +0.06
     - -
     - 0
     - 855,025
   * - f10 ECO
     - `signoff_release <signoff_release.rst>`_
     - same run, ECO revision, SIGNOFF PASS, 320 cells added or moved; power 12.72 mW
     - +1.00
     - 0.00
     - +0.06
     - -
     - 0
     - 856,840
   * - s0
     - `speed_grade <speed_grade.rst>`_
     - baseline: f10's routed base timed at 10 ns with the sign-off's parasitics, unchanged
     - +0.22
     - 0.00
     - +0.06
     - -
     - -
     - 855,025
   * - s0 ECO
     - `speed_grade <speed_grade.rst>`_
     - baseline: f10's routed ECO revision at 10 ns; fails on the scan-out's guard copy
     - -0.11
     - -0.15
     - +0.06
     - -
     - -
     - 856,840
   * - s1
     - `speed_grade <speed_grade.rst>`_
     - routed: synthesis and every stage at 10 ns; 167 pins moved from 1.1.1's places
     - +0.34
     - 0.00
     - +0.06
     - -
     - -
     - -
   * - s2
     - `speed_grade <speed_grade.rst>`_
     - routed: pins from 1.1.1's abstract, link B without protected window (C13)
     - +0.19
     - 0.00
     - +0.03
     - -
     - -
     - -
   * - s3
     - `speed_grade <speed_grade.rst>`_
     - routed: memory clock advance aim 0.80 ns; the base of release 1.2
     - +0.31
     - 0.00
     - +0.04
     - -
     - 0
     - 850,630
   * - g1
     - `speed_grade <speed_grade.rst>`_
     - s3 timed with the 90 MHz constraints and 1.1.1's limits
     - +1.43
     - 0.00
     - +0.04
     - -
     - -
     - 850,630
   * - e8
     - `eco_stage <eco_stage.rst>`_
     - ECO stage on s3 with a GUARD copy per bank, own extraction; 341 added, 0 moved
     - +0.32
     - -
     - +0.05
     - -
     - 0
     - -
   * - e9
     - `speed_grade <speed_grade.rst>`_
     - routed: the change with a GUARD copy per bank on s3, 341 cells added
     - +0.32
     - 0.00
     - +0.05
     - -
     - 0
     - -
   * - f11
     - `signoff_release <signoff_release.rst>`_
     - release 1.2: fresh clone of ec76801, base SIGNOFF PASS at 10 ns, release bars passed; power 13.89 mW reported, 18.01 mW with the macros counted
     - +0.31
     - 0.00
     - +0.04
     - -
     - 0
     - 850,634
   * - f11 ECO
     - `signoff_release <signoff_release.rst>`_
     - same run, ECO revision, SIGNOFF PASS, 341 cells added or moved; power 14.02 mW reported, 18.15 mW counted
     - +0.32
     - 0.00
     - +0.05
     - -
     - 0
     - 854,054
   * - b1
     - `spares_metal <spares_metal.rst>`_
     - release 1.2 rebuilt at 376f39f without spare cells, the reference of release 1.3; layout estimate at route +0.30 / +0.06
     - -
     - -
     - -
     - -
     - -
     - -
   * - i1
     - `spares_metal <spares_metal.rst>`_
     - routed: base with 16 spare-cell islands; sign-off hold misses on ``scan_in[7]`` and ``scan_in[6]`` at the fast corner
     - +0.28
     - 0.00
     - -0.03
     - -
     - -
     - -
   * - i1 ECO
     - `spares_metal <spares_metal.rst>`_
     - same base, ECO stage, 341 cells added or moved; hold misses on ``scan_in[7]``
     - +0.21
     - 0.00
     - -0.03
     - -
     - -
     - -
   * - i2
     - `spares_metal <spares_metal.rst>`_
     - routed: wire parasitics estimated before the constraints in the route and ECO stages; slack and electrical pass
     - +0.30
     - 0.00
     - +0.06
     - -
     - -
     - -
   * - i2 ECO
     - `spares_metal <spares_metal.rst>`_
     - ECO stage on i2, 344 added, 1 moved, no spare touched; frozen passes
     - +0.15
     - 0.00
     - +0.05
     - -
     - -
     - -
   * - i2 metal
     - `spares_metal <spares_metal.rst>`_
     - metal stage on i2's ECO revision: 5 nets rewired, no cell changed, Metal1 to Metal5 and Via1 to Via4; frozen passes
     - +0.15
     - 0.00
     - +0.05
     - -
     - -
     - -
   * - f12
     - `spares_metal <spares_metal.rst>`_
     - release attempt on a fresh clone of 6b9e661, stopped: the change and metal revisions failed ``clocks`` (port skew 0.791 ns, bank 6's GUARD copy on a leaf that also feeds clock gates); the base passed every check it had reached
     - +0.30
     - 0.00
     - +0.06
     - -
     - -
     - -
   * - f13
     - `signoff_release <signoff_release.rst>`_
     - release run of 1.3, fresh clone of 18e8338, all three revisions to GDS and signed off (see the release record for the reruns)
     - +0.30
     - 0.00
     - +0.06
     - -
     - 0
     - 853,574
   * - f13 ECO
     - `signoff_release <signoff_release.rst>`_
     - the change on f13's base: 341 added, 1 moved, 114 removed; frozen and ``eco_cells`` (342) pass
     - +0.14
     - 0.00
     - +0.05
     - -
     - 0
     - 857,077
   * - f13 metal
     - `signoff_release <signoff_release.rst>`_
     - the metal stage on f13's ECO revision: 5 nets routed again, no cell changed, Metal1 to Metal5 and Via1 to Via4
     - +0.14
     - 0.00
     - +0.05
     - -
     - 0
     - 857,077
   * - k1
     - `compact_floorplan <compact_floorplan.rst>`_
     - derivative, outline A (spine 700.86 um, channels 44.93 um, 8.742 mm2), global route; taken
     - +0.40
     - 0.00
     - +0.05
     - 0
     - -
     - -
   * - k2
     - `compact_floorplan <compact_floorplan.rst>`_
     - derivative, outline B (the base's width, spine 666.84 um, 8.746 mm2), global route
     - +0.45
     - 0.00
     - +0.04
     - 2
     - -
     - -
   * - k3
     - `compact_floorplan <compact_floorplan.rst>`_
     - derivative, outline C (spine 666.84 um, channels 44.93 um, 8.596 mm2), global route
     - +0.39
     - 0.00
     - +0.03
     - 6
     - -
     - -
   * - k4
     - `compact_closure <compact_closure.rst>`_
     - derivative on outline A routed and finished; the sign-off's ``antenna`` failed one memory address net (ratio 211.86 against 200) that the layout tool's check passed; stopped
     - +0.40
     - 0.00
     - +0.09
     - 0
     - 0
     - -
   * - k5
     - `compact_closure <compact_closure.rst>`_
     - k4 with the repair stage (one diode); sign-off stopped by the out-of-memory handler after 27 checks had passed, ``antenna``, ``slack``, ``ir`` and ``lvs`` among them
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - f14
     - `signoff_release <signoff_release.rst>`_
     - release 1.3 again in one pass, fresh clone of d5876d3: DEFs equal f13's; ``lock`` failed in all three (the lock's new derivative limits); the base's other 28 checks passed; the ECO and metal runs were stopped by the out-of-memory handler
     - +0.30
     - 0.00
     - +0.06
     - -
     - -
     - 853,574
   * - f15
     - `signoff_release <signoff_release.rst>`_
     - release run of 1.4, fresh clone of b32deb0: all four levels to GDS and SIGNOFF PASS in one ``make signoff``, every own check passing; the first chip's DEFs equal f13's
     - +0.30
     - 0.00
     - +0.06
     - -
     - 0
     - 853,574
   * - f15 ECO
     - `signoff_release <signoff_release.rst>`_
     - the change, as in f13 (``eco_cells`` 342)
     - +0.14
     - 0.00
     - +0.05
     - -
     - 0
     - 857,077
   * - f15 metal
     - `signoff_release <signoff_release.rst>`_
     - the metal revision, as in f13 (``metal_cells`` 0)
     - +0.14
     - 0.00
     - +0.05
     - -
     - 0
     - 857,077
   * - f15 compact
     - `compact_closure <compact_closure.rst>`_
     - the derivative on outline A with the repair stage (one diode), 8.742 mm2
     - +0.37
     - 0.00
     - +0.06
     - -
     - 0
     - 856,620
   * - q1
     - `signoff_release <signoff_release.rst>`_
     - the base's sign-off run alone (layout of f13), for its peak memory: SIGNOFF PASS, 66.8 min, 15.96 GiB
     - +0.30
     - 0.00
     - +0.06
     - -
     - 0
     - 853,574
   * - d1
     - `compact_mbist <compact_mbist.rst>`_
     - the derivative with the self-test (0a71e2b) at global route, density 0.75
     - +0.26
     - -
     - +0.01
     - 3
     - -
     - -
   * - d2
     - `compact_mbist <compact_mbist.rst>`_
     - 9510eb0 at global route, then routed (no repair); pin edges read
     - +0.39
     - 0.00
     - +0.06
     - 1
     - 0
     - -
   * - d3
     - `compact_mbist <compact_mbist.rst>`_
     - 9510eb0 at global route with density 0.70
     - +0.29
     - -
     - +0.02
     - 2
     - -
     - -
   * - d4
     - `compact_mbist <compact_mbist.rst>`_
     - e82f3ee routed; its sign-off q2 (alone, 68.7 min, 16.27 GiB) failed ``crossings`` on the reset bypass
     - +0.20
     - 0.00
     - +0.03
     - 7
     - 0
     - 968,290
   * - d5
     - `compact_mbist <compact_mbist.rst>`_
     - 65a2831 routed; its sign-off q3 (alone, 66.9 min, 17.56 GiB) passed all but ``record``; clock slew 0.148 ns at a bank's self-test gate
     - +0.18
     - 0.00
     - +0.02
     - 4
     - 0
     - 961,510
   * - d6
     - `compact_mbist <compact_mbist.rst>`_
     - 9d1b57f (bank gates enabled from the bank) routed; partial sign-off passed; clock slew 0.124 ns; farthest flip-flop 293.3 um from an island
     - +0.27
     - 0.00
     - +0.03
     - 1
     - 0
     - 954,420
   * - d7
     - `compact_mbist <compact_mbist.rst>`_
     - 6fd7572 (reach islands planned at 240 um) routed; its whole sign-off d7_full passed all but ``record`` (18.838 mW, 36,718 nJ against 36,747); clock slew 0.126 ns; farthest flip-flop 258.3 um
     - +0.28
     - 0.00
     - +0.05
     - 3
     - 0
     - 961,480
   * - b1
     - `reset_faults <reset_faults.rst>`_
     - af84086: base from the mended RTL (readies and ``pix_valid`` gated, reset pins at 2 ns) routed; partial sign-off failed ``electrical``: the clock-tree stage's repair had removed ``axi_araddr[5]``'s port buffer
     - +0.33
     - 0.00
     - +0.02
     - 2
     - 0
     - 852,810
   * - e8
     - `reset_faults <reset_faults.rst>`_
     - the ECO stage on b1: 355 cells added, 115 removed, 1 moved; the same ``port_buffers`` miss
     - +0.33
     - 0.00
     - +0.02
     - -
     - 0
     - 856,370
   * - b2
     - `reset_faults <reset_faults.rst>`_
     - fc92c39: base with every port buffer held after placement repair; 13 checks of the partial sign-off passed
     - +0.36
     - 0.00
     - +0.01
     - 2
     - 0
     - 856,538
   * - e9
     - `reset_faults <reset_faults.rst>`_
     - the ECO stage on b2: 360 added, 116 removed, 1 moved (``eco_cells`` 361); partial sign-off passed, ``frozen`` 8 of 8
     - +0.36
     - 0.00
     - +0.02
     - -
     - 0
     - 860,129
   * - d9
     - `reset_faults <reset_faults.rst>`_
     - fc92c39: the derivative from the change's sources with the self-test (``GUARD`` resetting to 0); 18.813 mW, 36,669 nJ against 36,747; 1,188 spares in 54 islands, farthest flip-flop 244.3 um
     - +0.32
     - 0.00
     - +0.04
     - 5
     - 0
     - 958,841
   * - f16
     - `signoff_release <signoff_release.rst>`_
     - release run of 1.5, fresh clone of cd95f43: three levels to GDS and SIGNOFF PASS in one ``make signoff``, every own check passing; ``make release`` stopped unfinished
     - +0.36
     - 0.00
     - +0.01
     - -
     - 0
     - 856,538
   * - f16 ECO
     - `signoff_release <signoff_release.rst>`_
     - the change on f16's base (``eco_cells`` 361)
     - +0.36
     - 0.00
     - +0.02
     - -
     - 0
     - 860,129
   * - f16 compact
     - `signoff_release <signoff_release.rst>`_
     - the derivative with the self-test, 18.813 mW, 36,669 nJ
     - +0.32
     - 0.00
     - +0.04
     - -
     - 0
     - 958,841

Three records hold runs that build no layout: the extra mutant draws of
release 1.0.1 (seeds 2, 3 and 4 on both revisions) in the
`mutant draw record <mutant_draws.rst>`_, the hand-off views of both
revisions in the `views record <views.rst>`_, and the idle-window power
runs m1 and m2 on f10's layouts, with the counted macro power of f7, f9 and
f10, in the `macro power record <power_macros.rst>`_.
