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
     - 16.01
     - 31.18
     - 118.0
     - 77.2
   * - ``g_hb2``
     - ``u_hb_cascade.g_hb2.u_cell``
     - 26.81
     - 47.38
     - 116.9
     - 76.1
   * - ``g_primary``
     - ``u_hb_cascade.g_primary.u_cell``
     - 73.20
     - 50.09
     - 112.0
     - 70.7
   * - ``g_chsel``
     - ``u_chsel.g_chsel.u_cell``
     - 157.06
     - 74.39
     - 117.0
     - 76.0
   * - ``g_energy``
     - ``u_energy_detect.g_energy.u_cell``
     - 125.58
     - 32.53
     - 115.0
     - 73.9
   * - ``g_record``
     - ``u_record.g_record.u_cell``
     - 78.22
     - 84.11
     - 110.1
     - 68.9

The gates lie within 7.9 ps at SS and 8.3 ps at FF of one another, against the specification's limit
of 20 ps.
