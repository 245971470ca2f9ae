Gate activity and reset release in RTL simulation
=================================================

Run sim-1 measured two things the specification left open: how many pulses
each regional clock gate passes, and how many edges each reset takes from its
release at the pin to the first transfer at the ports. It simulated the frozen
RTL in four states with a measurement bench of its own, which drives the ports
like the testbench and logs, at every rising edge of ``clk_core``, which of the
six gated nets rose, together with every port transfer and every converter
word written into the input FIFO. The bench was not kept. The results are
stated in the plan (section Gate activity) and the interface (section Reset
release).

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Swept
   * - streaming, codes 0 to 3
     - 408
     - three clock phases, core period 0.941 ns and 1/1.0625 GHz, eight
       timings of the bandwidth change, with and without a converter reset
       after it
   * - converter in reset, packets, empty replay, resets
     - 72
     - ``clk_bb`` and ``clk_core`` phases, core reset of 30 and 100 ns
   * - replay of a full record, alone and with a 2 us stall
     - 2
     - codes 0 and 3
   * - ``rst_adc_n`` release
     - 72
     - phases, pulses of 0.5 to 40 ns
   * - ``rst_bb_n`` release
     - 220
     - phases, pulses of 1 to 200 ns
   * - ``rst_core_n`` release
     - 375
     - phases of all three clocks

Each streaming run counts pulses over every window of 1,000 consecutive core
edges in 12 us of steady traffic. The ranges in the plan are the smallest and
largest counts of all runs. Every other count in the plan came out the same in
every run, and the edge positions that depend on phase fell within the stated
windows. The first converter word after a converter reset was also checked
against the reference model: the full-band beats after the release match the
cascade restarted at the word sampled at A6 and at no other word from A1 to
A10.

.. code-block:: text

   code 3   hb1 903-904  hb2 601-603  primary 961-967  chsel 1000     energy 126-133  record 384-388
   code 0   hb1 903-904  hb2 601-603  primary 575-590  chsel 912-919  energy 72-76    record 90-96
   code 0   hb1 752-754  hb2 450-453  (bandwidth change on the second sample of a word)
   rst_bb_n    cfg_ready B8 (37 of 56 runs) or B9 (19), first beat B10 (17) or B11 (39)
   rst_core_n  cfg_ready 6th (100 of 375 runs) or 7th (275) clk_bb edge after C1
               first beat 26th (52), 27th (142), 28th (145) or 29th (36) clk_bb edge after C1

Two results were not expected. The pulse counts of ``g_hb1`` and ``g_hb2``
while streaming depend on where the last bandwidth change met a converter
word, because the change restarts the cascade on whichever sample it meets and
so moves the odd samples within the word. And ``g_chsel`` never closes while
streaming at codes 2 and 3, so its enable can only be checked at codes 0 and 1
or while the converter is idle.

Short reset pulses were measured but are not specified. A converter reset that
the clock sees at no edge puts the first word at A8, and a baseband reset of
1 ns puts the first beat up to three edges later than the stated B11, because
the flush handshake is still running at the release. Clock stalls, scan mode,
other clock ratios and the gate-level netlists were not run.
