Closing run
===========

Run closing-1 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 93e3184, with an empty build folder. It rebuilt the block from the RTL
to GDS and the hand-off views in 3 minutes, ran the whole sign-off in 16
minutes and then every project check, 19 min 10 s in all, and exited 0. The
layout is the same as that of run route-4 on main at e477858, whose sign-off
gave the same slack to the picosecond.

::

   SIGNOFF PASS rxfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote ``runs/signoff.csv``
from this run. The outline is the one frozen at RTL freeze, and the floorplan
expected 56.2% of it.

The release run followed on the same build, in a folder of its own
(``signoff run signoff/rxfe.toml --release``, 17 minutes). At a release the
mutant score counts the main testbench alone, and no item may be pending.

::

   PASS  mutants      2 of 2 items passed, 851 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the main testbench alone 26 of 30 mutants over all modules are caught
(survivors 3, 15, 17, 30) and 17 of 20 in control logic.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func / shift
     - +38.1 ps / +851.6 ps
   * - Hold slack at FF, func / shift
     - +9.1 ps / +9.1 ps
   * - Synthesized cells, placed cells
     - 59,958, 68,113
   * - Cell area, utilization
     - 10,525 um2, 56.3%
   * - Wire length, router violations, DRC
     - 337,895 um, 0, 0 (on 55 of 273 windows)
   * - Power at the workload, IR drop worst rail
     - 51.8 mW, 1.21% (estimates, abstract SRAM models)
   * - Mutants all / control
     - 27 of 30 (26 by the main testbench) / 18 of 20 (17)
   * - Coverage, lines / branches
     - 99.8% / 99.8%

The notes of the command that bound what was judged: paths that touch the
SRAMs are estimates because their timing views are typical only, one set of RC
rules serves both corners, LVS traced metal and vias to the cells' pins
without device extraction (the kit has no LVS deck), and DRC ran on the
command's sample of 55 windows.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``check-clocks``
     - insertion SS / FF: ``clk_core`` 304.1 / 181.3 ps, ``clk_adc``
       125.8 / 72.2 ps, ``clk_bb`` 143.7 / 83.3 ps, ``clk_scan`` 313.7 /
       185.5 ps; ``clk_core`` skew 23.4 / 16.6 ps; gate pins within 6.9 /
       7.2 ps
   * - ``check-gating``
     - 93.0% of ``clk_core`` flops gated (11,143 of 11,984)
   * - ``check-layout``
     - utilization 56.3% (west and east 56.3%), SLVT 5.1% of 68,113 cells
   * - ``check-floorplan``
     - die 204.768 x 129.600 um, core 200.448 x 125.280 um, placed 54.5%
   * - ``check-abstract``
     - every pin on its edge, M1 to M7 closed but the pin notches
   * - ``check-model``
     - every port group within 0.54 ps of flat timing (tolerance 5 ps)
   * - ``check-scan``
     - 16 of 16 chains shift their length (791 and 792 flops)
   * - ``check-xprop``
     - no unknown control output after power-up or after a core reset in
       mid-traffic

Each check also rejected its bad case in the same run.

Worst paths
-----------

``make timing-paths`` on the closing layout, with the router's timer and the
flow's extraction, one session per mode and corner. Its worst slacks are up
to 7 ps below the sign-off command's at SS and 1 ps below at FF, because the
extraction and the derating of the typical SRAM views differ.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit
     - Cells
   * - 31.0
     - ``c_rot_i[1][2]``
     - ``g_lane[1].u_filter.d_low_i[0][21]``
     - ``u_chsel``
     - 20
   * - 32.2
     - ``c_rot_i[1][7]``
     - ``g_lane[1].u_filter.d_high_i[1][20]``
     - ``u_chsel``
     - 23
   * - 32.3
     - ``c_rot_q[1][7]``
     - ``g_lane[1].u_filter.d_high_q[2][20]``
     - ``u_chsel``
     - 20
   * - 32.7
     - ``u_cfg_regs.bw[1]``
     - ``b_sum_i[1][23]``
     - ``u_cfg_regs`` to ``u_chsel``
     - 28
   * - 33.5
     - ``a_count[1]``
     - ``b_sum_q[1][20]``
     - ``u_chsel``
     - 23

Every one is in the channel filters. The first three run from a rotation
constant through the filter's product and partial-sum adder, 20 to 23 cells
with single stages of up to 91 ps, so they are bound by the arithmetic depth
that one 941 ps stage holds. The last two come from the ungated bandwidth and
slot-count registers into the tap sums, whose fanout over the two lanes adds
the length. In shift mode the worst setup paths are the reset pins into the
reset synchronizers, with 847.5 ps or more.

.. list-table:: Hold at FF, func and shift
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit
     - Mode
   * - 8.2
     - ``s2_high[2][17]``
     - ``s3_power[1][23]``, D
     - ``u_energy_detect``
     - func
   * - 8.8
     - ``scan_in[5]``
     - ``u_adc_capture.capture_data[68]``, SI
     - port to ``u_adc_capture``
     - shift
   * - 9.1
     - ``c_rot_i[1][2]``
     - ``c_rot_i[1][1]``, SI
     - ``u_chsel``
     - both
   * - 10.2
     - ``a_prod_i[0][8]``
     - ``a_prod_i[0][7]``, SI
     - ``u_chsel``
     - both
   * - 10.3
     - ``u_mixer.wait_q[8]``
     - ``u_mixer.wait_q[10]``, SI
     - ``u_hb_cascade``
     - both

Hold is bound by the repair margin, not by any structure. Every worst path
is a direct flop-to-flop connection, or one through two cells, inside one
region, and repair stops about 10 ps above zero, which is its margin less the
difference between its extraction and the sign-off command's. Scan inputs keep
their hold checks in the functional mode as well, so the chain hops appear in
both modes. The worst data-pin paths after the first are the converter reset
synchronizer (16.1 ps) and the capture registers into the input FIFO's write
data (20.1 ps).

Hold buffers by cause, found by following each buffer that hold repair
inserted to the pin its chain ends on:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
   * - Shift paths (chain hops into scan inputs)
     - 1,378
   * - Input ports (converter bus, baseband inputs)
     - 397
   * - Functional paths within one clock region
     - 1,890
   * - Functional paths between regions (different gates or domains)
     - 180
   * - Total
     - 3,845

The functional buffers within a region sit mostly on the filters' delay lines
and pipelines, where a flop drives the next with no logic between. Between
regions the gate clocks meet within 7 ps, so few paths need repair. The port
buffers sit on inputs whose minimum delay is below the clock latency at their
registers: the baseband inputs, with a minimum delay of 0 against about 83 ps
of ``clk_bb`` latency at FF, and in shift mode the scan inputs and the
functional inputs that the tester drives on ``clk_scan``. The converter bus
needs none in the functional mode, with 374 ps of hold slack.

Mutant survivors
----------------

Three of the 30 mutants over all modules and two of the 20 in control logic
survive. None of them changes a port in two-state simulation, for the reasons
below.

* 3, ``u_input_fifo.u_ram_low.read_pending`` stuck at 1. The register file's
  output changes only at the edge after a read, which is when the wrapper
  loads it anyway, so loading it in every cycle copies the value it already
  holds.
* 17, the reset of ``u_sample_unpack.read_spacing`` lost. The counter runs
  down to zero by itself within three cycles, also during the reset, and the
  input FIFO offers no word until its flush has ended. ``check-xprop`` catches
  it, because from an unknown start the counter never resolves and no word is
  read, but the command's mutant run is two-state.
* 30, the reset condition of ``u_cfg_regs.replay_settle`` stuck true. That
  holds the counter at zero, and the counter only delays commands in cycles
  where ``replay_busy`` already holds them, so it is redundant.
* 96 (control), ``u_cfg_fifo.u_read_side`` keeps running while the baseband
  side's flush request is seen. Through a baseband flush the core is held by
  replay and read beats that wait for the output FIFO's flush, so it never
  takes a configuration word in those cycles.
* 107 (control), ``u_input_fifo.u_write_side.pointers_zero`` ignoring its own
  pointer. The flush clears the write pointer as soon as it starts, and the
  peer's cleared pointer is seen only later, so the own-pointer term is always
  already true when it is read.

Not run or not judged
---------------------

* Layout-versus-schematic has no device extraction, and DRC ran on a sample
  of windows, both as the command does for this kit.
* The SRAM timing, power and IR figures are estimates from abstract models.
* The gate-count bench counts for the command's mutant check, but a release
  run counts the main testbench alone.
