.. Written by scripts/check_clocks.py (make check-clocks) on the layout of run r15-signoff-1.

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
     - 19.25
     - 21.46
     - 118.3
     - 77.0
   * - ``g_hb2``
     - ``u_hb_cascade.g_hb2.u_cell``
     - 44.74
     - 18.77
     - 117.5
     - 76.1
   * - ``g_primary``
     - ``u_hb_cascade.g_primary.u_cell``
     - 66.77
     - 59.80
     - 110.8
     - 69.1
   * - ``g_chsel``
     - ``u_chsel.g_chsel.u_cell``
     - 156.03
     - 76.28
     - 115.0
     - 73.4
   * - ``g_energy``
     - ``u_energy_detect.g_energy.u_cell``
     - 127.58
     - 31.18
     - 113.1
     - 71.5
   * - ``g_record``
     - ``u_record.g_record.u_cell``
     - 80.22
     - 84.11
     - 109.3
     - 67.5

The gates lie within 9.0 ps at SS and 9.5 ps at FF of one another, against the specification's limit
of 20 ps.
