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
     - 22.22
     - 25.52
     - 117.2
     - 76.1
   * - ``g_hb2``
     - ``u_hb_cascade.g_hb2.u_cell``
     - 53.05
     - 17.14
     - 116.2
     - 75.1
   * - ``g_primary``
     - ``u_hb_cascade.g_primary.u_cell``
     - 71.69
     - 71.42
     - 111.7
     - 70.4
   * - ``g_chsel``
     - ``u_chsel.g_chsel.u_cell``
     - 154.90
     - 70.06
     - 114.8
     - 73.6
   * - ``g_energy``
     - ``u_energy_detect.g_energy.u_cell``
     - 117.80
     - 24.98
     - 112.4
     - 71.1
   * - ``g_record``
     - ``u_record.g_record.u_cell``
     - 79.03
     - 84.11
     - 112.4
     - 71.2

The gates lie within 5.5 ps at SS and 5.7 ps at FF of one another, against the specification's limit
of 20 ps.
