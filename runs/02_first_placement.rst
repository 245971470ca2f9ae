First placement of the full netlist
===================================

The first placement of the 32-tap netlist ran the floorplan, scan swap, grid,
global placement, stitching and detailed placement in about three minutes on
eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 197.9 x 123.7 um (1.60:1)
   * - Utilization
     - 55.8% (west 55.6%, east 56.0%)
   * - Placement overflow
     - 0.10
   * - Scan chains
     - 16, 791 to 792 flops, 8 lockup latches
   * - WNS / TNS after global placement
     - -0.7 / -0.7 ps
   * - WNS / TNS after detailed placement
     - -10.1 / -18.9 ps

The worst paths are the last carry chain of the power computation in energy
detection, from ``s1_value`` to ``s2_high``:

.. code-block:: text

   u_energy_detect.s1_value[0][5] (SDFHx1) ... 13 x FAx1 ... XOR2x1
   u_energy_detect.s2_high[0][16]/D        data arrival 898.8   required 888.7
                                           slack (VIOLATED)  -10.1

The placed WNS is inside 5% of the period (47 ps), the project's own target for a trial netlist, so
no RTL change was made for it. Synthesis builds the final addition of that
stage as a ripple chain because its estimate met the clock, and repair after
the clock tree can resize it. The floorplan check passes with no misses, and
the picture of the placed design is ``placed.png`` (supply straps left out).
