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
     - 22.27
     - 25.52
     - 117.0
     - 76.1
   * - ``g_hb2``
     - ``u_hb_cascade.g_hb2.u_cell``
     - 52.89
     - 17.14
     - 116.0
     - 75.1
   * - ``g_primary``
     - ``u_hb_cascade.g_primary.u_cell``
     - 71.74
     - 71.42
     - 111.6
     - 70.5
   * - ``g_chsel``
     - ``u_chsel.g_chsel.u_cell``
     - 154.84
     - 70.06
     - 114.0
     - 72.9
   * - ``g_energy``
     - ``u_energy_detect.g_energy.u_cell``
     - 117.91
     - 24.98
     - 111.9
     - 70.7
   * - ``g_record``
     - ``u_record.g_record.u_cell``
     - 79.35
     - 84.11
     - 112.3
     - 71.3

The gates lie within 5.4 ps at SS and 5.7 ps at FF of one another, against the specification's limit
of 20 ps.
