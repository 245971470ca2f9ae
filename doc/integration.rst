RXFE integration notes
======================

RXFE is delivered as a hard block with one instance per receive chain. These
notes cover what the chip level needs to place, connect and time it. Figures
are from the last whole sign-off run (``runs/04_signoff_open.rst``).

Views
-----

``make views`` writes the hand-off views into ``build/rxfe/views``, and
``make gds`` the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/rxfe/final.gds`` (the three SRAM types are empty cells, to be
       merged with their own layouts)
   * - Abstract
     - ``rxfe.lef``
   * - Timing models
     - ``rxfe_slow.lib`` (SS, 0.63 V, 100 C), ``rxfe_fast.lib`` (FF), each
       written in a session of its own without a port driving cell
   * - Netlist and parasitics
     - ``rxfe.v``, ``rxfe.spef``
   * - Constraints
     - ``rxfe_func.sdc``, ``rxfe_shift.sdc``

Outline and pins
----------------

The die is 204.768 x 129.600 um with the core 2.16 um inside it. Signals use
M1 to M7, and M8 and M9 carry power only. The supply pins are the block's M9
straps, 19 per net at about 10.7 um pitch. The chip's grid must reach every
one of them, because the block's drop of 1.2% (an estimate, with the SRAM
power the specification states) was computed with all of them fed. The chip
level's own drop comes on top of it, so the 2% limit is shared between the
levels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``adc_data``, ``clk_adc`` among them, ``rst_adc_n``
   * - east
     - ``out_*``, ``cfg_*``, ``cca_busy``, ``clk_bb``, ``rst_bb_n``
   * - south, centre
     - ``clk_core``, ``rst_core_n``, ``clk_scan``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - ``clk_core``
     - 293.5 / 176.4
     - 18.4 / 14.1
   * - ``clk_adc``
     - 113.9 / 66.2
     - 3.5 / 2.5
   * - ``clk_bb``
     - 153.8 / 90.0
     - 6.5 / 3.5
   * - ``clk_scan`` (shift)
     - through each root mux
     - 18.4 / 31.2

The converter bus is timed against ``clk_adc`` at its pin, with the data
window of 0.4 to 2.8 ns after each rising edge. The baseband ports are timed
from the mean clock arrival at their registers, with 1.0 ns of input delay and
1.1 ns of output delay, so the chip level sees them through the timing model
with the block's clock latency included. The three functional clocks are
asynchronous to one another, and the block holds every crossing inside.

Resets and test
---------------

Each domain's reset is asynchronous and active low, and may be asserted and
released alone, for any length. The block flushes its FIFOs as
``doc/interface.rst`` describes. In functional operation ``scan_mode`` and
``scan_en`` must be tied or driven low. In shift mode both are high and
``clk_scan`` clocks every flop through the three root muxes. The 16 chains
have 791 or 792 flops each. Chains 0 to 4 come out true and chains 5 to 15
inverted, because the scan flops have only an inverted output. The chains are
listed in ``build/rxfe/chains.txt``.

Open items
----------

The block is not signed off: the mutant score over all modules is 24 of 30
against 26 (``signoff/pending``). Power (51.7 mW at the workload) and IR drop
rest on the abstract SRAM models and are estimates.
