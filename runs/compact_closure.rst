Compact derivative: closure
===========================

The derivative was laid out on outline A of the floorplan study (run record
*Compact derivative: floorplan study*) by the base's stage scripts with
``flow/compact.mk``, four threads a stage. Its netlist is the metal
revision's RTL synthesized afresh (28,434 cells, 8,721 registers).

First route (k4)
----------------

The route stage reached a clean detailed route and the layout tool's own
antenna check found nothing::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  worst slack max 0.40   (global-route estimate after repair)
  worst slack min 0.09

The sign-off's ``antenna`` check, which runs OpenROAD's, failed one net::

  FAIL  antenna      0 of 1 items passed, 371 s
        fail nets: 1 nets break an antenna rule: net9901 on Metal4 at
        g_bank[8].u_bank.u_sram.u_macro/A_ADDR[2] (ratio 211.86, at most 200.00)

The layout tool's check gave 0 violations on the same final DEF, and
OpenROAD's ``check_antennas`` gave the same 211.86 as the sign-off. The
route stage's antenna repair runs at global route with a 30 % margin, and
the net's Metal4 run to the memory's address pin grew in detailed routing
beyond what global route had estimated. Every other check of that run that
had ended before it was stopped (``lock``, ``design``, ``size``,
``structure``, ``equiv``, ``crossings``, ``placement``, ``grid``,
``corners``, ``slack``, ``macros``) passed.

Repair stage
------------

The last misses are mended by a scripted stage on the routed database,
``flow/repair.tcl``. OpenROAD lists the violated pins of the routed DEF
(``scripts/antenna_nets.tcl``), and the stage puts an ``sg13g2_antennanp``
beside each, legalises it with every other cell held, routes only those
nets again and runs the router's clean-up. OpenROAD then lists the
repaired DEF again, and any pin left fails the stage::

  Antenna: 1 violated pins on 1 nets
  Repair: antenna_repair_0 on net9901 at (3037.92 1341.90)
  Repair: 1 diodes on 1 nets
  Antenna: 0 violated pins on 0 nets

The finish stage reads the repair stage's database. Two builds of the
derivative in different folders gave the same final DEF (SHA-256
52e1d37a...).

Sign-off (k5)
-------------

The repaired layout's first sign-off run was stopped by the kernel's
out-of-memory handler after 86 minutes, while eight sign-off runs shared
the machine's 47 GB. Its 27 checks that had ended all passed, ``antenna``
among them; ``drc``, ``gatesim`` and ``mutants`` had not ended. The
release run f15 signed the same layout off (its final DEF has the same
SHA-256).

Figures (run f15)
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Metal revision (f15), for comparison
   * - Setup slack, func, slow corner (ns)
     - +0.371
     - +0.144
   * - Setup slack, shift and capture, slow corner (ns)
     - +5.528
     - +4.825
   * - Hold slack, every mode, fast corner (ns)
     - +0.056
     - +0.048
   * - Clock slew, typical (sign-off) / slow (own check) (ps)
     - 58.6 / 132
     - 55.5 / 119
   * - Port registers from the mean clock arrival, worst (ns)
     - 0.122
     - 0.169
   * - ``GATE`` setup slow / hold fast, own check (ns)
     - +1.704 / +0.273
     - +1.809 / +0.343
   * - Power (mW), frame energy (nJ), IR drop (%)
     - 17.955, 34,997, 0.115
     - 18.337, 35,742, 0.108
   * - Die (mm2), placed cells, cell area (um2)
     - 8.742, 40,659, 856,620
     - 12.707, 40,711, 857,077
   * - Signal wire length (m)
     - 3.68
     - 3.91
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The worst setup path is a memory read, as at global route. The
derivative's frame energy is 2.1 % under the metal revision's, from 6 %
less wire. Its clock tree is shorter (mean latency 2.40 ns against 2.96 ns
in the first chip), so the port registers lie closer to the mean arrival.
The clock slew of 0.132 ns at the slow corner (own check, limit 0.15 ns) is
at ``u_scan.u_pixel_gate``, 0.013 ns more than the first chip's worst.

Not run on the derivative: the idle-window power runs and the power
breakdown by unit, the guard path report (``make guard-paths``) and the
random-start runs, which are RTL runs that the metal revision's cover.
