Second whole sign-off: every check passes but the mutant score
==============================================================

This run rebuilt the block from the RTL with the fixes of the first sign-off
(record First routed layout and first whole sign-off): the outline from the measured growth, a clock
buffer of its own for each SRAM, the shift-mode balance on the extracted
layout, the lockup latches and crossings listed, and a power mesh at 10.8 um
with straps over both side edges. It ran as ``make signoff
SIGNOFF_FLAGS=--record``: the flow to GDS in about three minutes, the
sign-off command in 25 minutes, then the project's own checks.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  crossings    7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  ir  drop/VDD: 1.0999 % (at most 2), 7.7 mV at u_input_fifo.u_ram_high.u_macro (6.34, 90.72)
             drop/VSS: 1.2116 % (at most 2), 8.48 mV at u_output_fifo.u_ram.u_macro (198.428, 64.752)
   figures: setup_slack_ns=0.033638 hold_slack_ns=0.010137 power_mw=51.695
            die_area_um2=26538 core_area_um2=25112 cell_area_um2=10508
   SIGNOFF OPEN rxfe (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
     - Limit
   * - setup slack at SS
     - +38.9 ps
     - +33.6 ps
     - 0
   * - hold slack at FF
     - +10.0 ps
     - +10.1 ps
     - 0
   * - clock pin slew at TT
     - 78.4 ps (8 pins)
     - within limit
     - 60 ps
   * - IR drop VDD / VSS
     - 2.85% / 3.19%
     - 1.10% / 1.21% (estimate)
     - 2%
   * - ``clk_core`` insertion SS / FF
     - 295.9 / 178.2 ps
     - 293.5 / 176.4 ps
     - 350 ps
   * - ``clk_core`` skew SS / FF
     - 34.7 / 24.5 ps
     - 18.4 / 14.1 ps
     - 80 ps
   * - regional gate pins
     - 7.2 ps
     - 5.2 ps
     - 20 ps
   * - shift skew SS / FF
     - 92.0 / 72.9 ps
     - 18.4 / 31.2 ps
     - 80 ps
   * - utilization
     - 58.1%
     - 56.2% (56.4% west, 56.0% east)
     - 56%
   * - SLVT share of cells
     - 6.0%
     - 5.4%
     - 35%
   * - gated ``clk_core`` flops
     - 93.0%
     - 93.0%
     - 85%
   * - power at the workload
     - 51.7 mW
     - 51.7 mW (estimate)
     -

The shift-mode scan simulation shifts every one of the 16 chains (791 and 792
flops) by exactly its length, and the four-state run from power-up sees no
unknown control output. The trunk report is ``trunk.rst``.

The only open item is the mutant score over all modules, 24 of 30 against a
bar of 26. Its six survivors and the reason that no test reaches each are in
``signoff/pending``. The power and IR figures rest on the abstract SRAM models'
stated power and are estimates.
