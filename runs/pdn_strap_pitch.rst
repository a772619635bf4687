Power grid: TopMetal1 strap pitch
=================================

The grid is fed only at the west and east sides of the ring, on TopMetal1.
We took the trial design of the spine trials (stand-in bank controllers,
spine 700 um, row gap 300 um) to detailed route and ran the static IR
analysis at the slow corner with a switching activity of 0.2 on every input,
which is more than the frame workload gives. The sources were points every
50 um along the ring's west and east TopMetal1 sides, where the block pins
VDD and VSS lie. The design drew 57 to 69 mW in these runs.

With TopMetal1 straps 4 um wide at a 100 um pitch (a strap of each net every
100 um), the worst drop was 1.43 % on VDD and 2.36 % on VSS, against a limit
of 3 %. The worst instances sat in the spine under bank 6's pin edge, between
two VSS straps, where clock buffers draw current along the 0.44 um Metal1
rails. Halving the pitch to 50 um brought the drop to 0.86 % and 0.90 %::

  Net              : VSS
  Corner           : slow
  Worstcase IR drop: 2.70e-02 V      (pitch 100 um)
  Percentage drop  : 2.50 %

  Percentage drop  : 0.90 %          (pitch 50 um)

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch (um)
     - Power (mW)
     - VDD drop
     - VSS drop
     - Router violations
     - Setup WNS after route (ns)
   * - 100
     - 68.8
     - 1.43 %
     - 2.36 %
     - 0
     - +0.75
   * - 50
     - 57.4
     - 0.86 %
     - 0.90 %
     - 0
     - +1.12

The denser straps cost no routing: both runs routed without violations. The
power differs between the runs because repair and the clock tree differ, and
the activity is assumed. The figures are estimates on a trial netlist and are
not the sign-off's, which uses the workload's activity and the real banks.
