.. Written by scripts/check_clocks.py (make check-clocks) on the layout of run tall-r15-signoff-1.

Clock trunk
===========

The regional gates of ``clk_core`` in ``final.odb``, with the latency at their clock pins in mode
func, late derate included. Parasitics were read from final.spef. Positions are cell centres in
microns.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
     - x (um)
     - y (um)
     - SS (ps)
     - FF (ps)
   * - ``g_hb1``
     - ``u_hb_cascade.g_hb1.u_cell``
     - 50.95
     - 20.66
     - 122.8
     - 77.6
   * - ``g_hb2``
     - ``u_hb_cascade.g_hb2.u_cell``
     - 25.62
     - 43.34
     - 122.8
     - 77.7
   * - ``g_primary``
     - ``u_hb_cascade.g_primary.u_cell``
     - 46.52
     - 139.72
     - 130.6
     - 85.8
   * - ``g_chsel``
     - ``u_chsel.g_chsel.u_cell``
     - 87.72
     - 75.47
     - 118.5
     - 73.2
   * - ``g_energy``
     - ``u_energy_detect.g_energy.u_cell``
     - 97.28
     - 138.91
     - 129.0
     - 84.1
   * - ``g_record``
     - ``u_record.g_record.u_cell``
     - 28.38
     - 148.09
     - 131.7
     - 86.9

The gates lie within 13.2 ps at SS and 13.7 ps at FF of one another, against the specification's
limit of 20 ps.
