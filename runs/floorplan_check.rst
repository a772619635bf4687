Floorplan check on a bad input
==============================

``scripts/check_floorplan.py`` holds a DEF to the floorplan and scan targets.
We ran it once on a placed DEF that had been damaged on purpose, to see it
fail. The input was the placed DEF of floorplan trial t7, with the pin
``lnkb_valid`` moved from the east edge to the west edge::

  sed '/^    - lnkb_valid /,/PLACED/ s/PLACED ( 4430040 1236060 )/PLACED ( 360 1236060 )/' \
    2_place.def > bad_pin.def
  python3 scripts/check_floorplan.py bad_pin.def --netlist dsib.v

It exited with 1 and named the pin::

  FAIL  pin edges and layers: 238 signal pins on Metal1 to Metal5; 1 misses: ["lnkb_valid on ['west'], not east"]
  1 checks failed: pin edges and layers

On the unchanged DEF every check passed and it exited with 0. Two more
failures were seen during the trials:

- Given the netlist of another trial, the utilization (50.55 % against 52 %)
  and the scan flop list (874 flops of the netlist missing) failed.
- A DEF path that does not exist ended with ``FAIL  cannot check`` and exit
  code 2, as does any file that the script cannot read or parse.

The first placed DEF that it saw, from trial t3, failed on two buffers that
touched the keep-out by a fraction of a micron and on supply straps that ran
0.7 um into it, as the record of the channel trials tells.

Tolerances
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Tolerance
   * - Die aspect
     - 3:2
     - 0.5 % of the ratio
   * - Keep-out area
     - ``FP_KEEPOUT_SHARE`` of the die
     - 0.2 % of the die
   * - Utilization, netlist cells as scan flops and macros over the core less
       the keep-out
     - ``FP_UTILIZATION``
     - 0.5 % absolute
   * - Edges, macro rows, keep-out bottom
     - exact
     - 0.5 um
   * - Clock and reset pins
     - beside the keep-out
     - within 200 um west of it
   * - Bank strip density
     - at most 70 %
     -
   * - Chain lengths
     - balanced within each clock
     - one flop

Not checked by the script: timing, the supply grid's connectivity (the
power grid stage runs its own check) and anything of the routed layout but
its signal layers and the wide TopMetal2 lines of the grid.
