First routed layout and first whole sign-off
============================================

The first pass through the clock tree, routing, the ECO stage and the GDS ran
on the outline derived from the synthesis estimate (core 197.0 x 123.1 um).
The flow from RTL to GDS took about ten minutes on eight threads, and the
whole sign-off run 35 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - clock tree, after repair
     - +21.9
     - +9.8
     - 1,963 hold buffers
   * - global route
     - +21.9
     - +4.5
     - no overflow
   * - detailed route
     - +29.8
     - +3.4
     - no router violations
   * - ECO, both modes
     - +29.8
     - +10.1
     - 1,095 cells added
   * - sign-off
     - +38.9
     - +10.0
     - 42 of 42 slack items

The sign-off command passed 23 checks (timing in both modes at SS and FF,
electrical, routing, DRC, LVS, equivalence, the RTL comparison, gate-level
simulation from random starts, coverage, power at 51.7 mW) and failed five:

.. code-block:: text

   FAIL  structure  fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
   FAIL  crossings  fail unlisted/func: 192 crossings with no [[crossing]] entry
   FAIL  clocks     fail slew/func/TT: 78.393 ps (at most 60), u_record.u_history.word[123]$_DFFE_PP_/CLK; 8 of 12675 pins over
   FAIL  ir         fail drop/VDD: 2.8489 % (at most 2), 19.9 mV at u_input_fifo.u_ram_high.u_macro (6.34, 89.664)
                    fail drop/VSS: 3.1929 % (at most 2), 22.3 mV at u_output_fifo.u_ram.u_macro (195.026, 63.648)
   ERROR record     runs/signoff.csv has no row for rxfe
   SIGNOFF FAIL rxfe (not signed off): 23 passed; failed: structure, crossings, ir, clocks, record; open: mutants

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``clk_core`` insertion SS / FF
     - 295.9 / 178.2 ps
     - 350 ps
   * - ``clk_core`` skew SS / FF
     - 34.7 / 24.5 ps
     - 80 ps
   * - regional gate clock pins
     - within 7.2 ps
     - 20 ps
   * - shift skew SS / FF
     - 92.0 / 72.9 ps (miss)
     - 80 ps
   * - gated ``clk_core`` flops
     - 93.0%
     - 85% at least
   * - utilization
     - 58.1% (miss; halves 57.3% and 58.8%)
     - 56%
   * - SLVT share
     - 6.0% of cells
     - 35% at most

Causes and fixes, each in the next run:

* The lockup latches and the crossings were not yet listed in the sign-off
  configuration. Both are now, each with its reason.
* Two history macros hung on one clock leaf 38 um from its driver, which
  slowed that leaf's clock edge to 78 ps at TT. Each SRAM now has its own
  clock buffer beside the leaf driver.
* The scan clock's branches to the west and east root muxes were priced too
  slow at placement. The shift round of the ECO stage now balances them on the
  extracted layout (34 ps at SS on the next outline).
* Cells grew 19% from synthesis to the routed layout, against the 14% the
  outline assumed. The outline is now derived with the measured growth, at
  56.1%.
* The IR drop sits at the three FIFO macros at the west and east edges (3 to
  7 mV elsewhere), so the grid is being reinforced there.

The macro power and the drop rest on the abstract SRAM models and are
estimates.
