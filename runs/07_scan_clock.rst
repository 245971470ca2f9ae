Scan clock insertion
====================

``check-clocks`` printed the insertion delay of ``clk_scan`` in shift mode as
information only. Judged against the 350 ps limit like the functional clocks,
the layout of 5a7af45 missed it at SS.

::

   info shift SS clk_scan insertion_ps: 363.6, 12667 flops
   info shift FF clk_scan insertion_ps: 208.6, 12667 flops

The expanded clock path showed the cause. ``clk_scan`` is no clock in the
functional constraints, so port buffering gave it a BUFx2-sized data buffer
and repair in the functional tree stage rebuffered its long wires to the
west and east muxes with RVT inverters (94 ps slew at the adc mux). The west
branch then arrived last, and the shift balancing delayed the core branch
(about 30 ps of delay cell) to meet it.

::

   36.9   38.1 ^ input130/Y (BUFx2_ASAP7_75t_R)
   34.2   72.4 ^ clk_scan_delay_clk_core8600/Y (BUFx2_ASAP7_75t_R)
   29.6  101.9 ^ u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_L)

Fix, in the flow only:

* The port buffer of ``clk_scan`` is removed after port buffering, and the
  nets from the pin to the three root muxes are kept from repair.
* The shift tree stage connects the core mux straight to the pin, as
  ``clk_core`` is, and puts a BUFx12f at the pin for each of the long wires to
  the west and east muxes. Delay cells at those two muxes then bring their
  branches up to the core tree, which now sets the insertion.
* The flow's shift budget and ``check-clocks`` judge the insertion at SS and FF.

.. list-table::
   :header-rows: 1

   * - ``clk_scan``, shift mode
     - Before
     - After
   * - Insertion SS (ps)
     - 363.6
     - 314.0
   * - Insertion FF (ps)
     - 208.6
     - 188.3
   * - Skew SS / FF (ps)
     - 18.4 / 31.2
     - 24.0 / 21.5

Both columns are ``check-clocks`` on routed layouts of the same netlist, with
parasitics from the flow's extraction. The functional figures did not move
(setup +27.9 ps at SS in the flow's own report, hold +10.1 ps at FF).
