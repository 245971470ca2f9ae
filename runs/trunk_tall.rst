.. Written by scripts/check_clocks.py (make check-clocks) on the layout of run tall-5.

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
     - 36.75
     - 19.04
     - 131.0
     - 87.9
   * - ``g_hb2``
     - ``u_hb_cascade.g_hb2.u_cell``
     - 25.30
     - 43.60
     - 130.4
     - 87.2
   * - ``g_primary``
     - ``u_hb_cascade.g_primary.u_cell``
     - 50.30
     - 151.88
     - 134.9
     - 91.8
   * - ``g_chsel``
     - ``u_chsel.g_chsel.u_cell``
     - 83.35
     - 68.44
     - 125.2
     - 81.7
   * - ``g_energy``
     - ``u_energy_detect.g_energy.u_cell``
     - 96.96
     - 126.50
     - 131.9
     - 88.7
   * - ``g_record``
     - ``u_record.g_record.u_cell``
     - 27.68
     - 142.16
     - 135.5
     - 92.4

The gates lie within 10.3 ps at SS and 10.7 ps at FF of one another, against the specification's
limit of 20 ps.
