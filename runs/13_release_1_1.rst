Closing run of release 1.1
==========================

Run closing-2 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 85e088f, with an empty build folder. It rebuilt the block from the RTL
to GDS and the hand-off views, ran the whole sign-off and then every project
check, 27 min 17 s in all, and exited 0. The layout is the same as that of run
power-2 on c205145: every figure of the sign-off report is equal.

::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run followed on the same build, in a folder of its own
(``signoff run signoff/rxfe.toml --release``, 22 minutes). At a release the
mutant score counts the main testbench alone, and no item may be pending.

::

   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the main testbench alone 26 of 30 mutants over all modules are caught
(survivors 4, 15, 17 and 30) and 17 of 20 in control logic (96, 102 and 108),
as at release 1.0. Survivors 15 and 102 hold the enables of ``g_record`` and
``g_chsel`` open, which only the gate-count testbench sees, so the whole run
catches them.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closing-1)
     - Release 1.1 (closing-2)
   * - Power at the workload (estimate)
     - 51.8 mW
     - 39.5 mW (goal 44.0 mW)
   * - Power by kind: macros, registers, clock tree, logic
     - 24.5, 14.7, 6.4, 6.2 mW
     - 12.7, 14.7, 5.9, 6.1 mW
   * - Setup slack at SS, func / shift
     - +38.1 / +851.6 ps
     - +37.6 / +899.0 ps
   * - Hold slack at FF, func / shift
     - +9.1 / +9.1 ps
     - +9.9 / +9.9 ps
   * - Synthesized cells, placed cells
     - 59,958, 68,113
     - 59,918, 67,449
   * - Cell area, utilization
     - 10,525 um2, 56.3%
     - 10,460 um2, 56.0%
   * - Wire length, router violations, DRC
     - 337,895 um, 0, 0
     - 335,633 um, 0, 0 (on 55 of 273 windows)
   * - IR drop, worst rail (estimate)
     - 1.21%
     - 0.47%
   * - Mutants all / control (main testbench alone)
     - 27 / 18 (26 / 17)
     - 27 / 18 (26 / 17)
   * - Coverage, lines / branches
     - 99.8% / 99.8%
     - 99.8% / 99.8%

The notes of the command that bound what was judged are those of release
1.0: paths that touch the SRAMs are estimates because their timing views are
typical only, one set of RC rules serves both corners, LVS traced metal and
vias to the cells' pins without device extraction, DRC ran on the command's
sample of 55 windows, and the power and IR drop of the SRAMs are only what
their views state.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``check-clocks``
     - insertion SS / FF: ``clk_core`` 308.9 / 183.4 ps, ``clk_adc``
       103.2 / 60.4 ps, ``clk_bb`` 143.3 / 82.7 ps, ``clk_scan`` 318.5 /
       187.5 ps; ``clk_core`` skew 32.9 / 22.0 ps; gate pins within 5.4 /
       5.7 ps
   * - ``check-gating``
     - 93.0% of ``clk_core`` flops gated (11,143 of 11,985)
   * - ``check-layout``
     - utilization 56.0% (west 56.2%, east 55.8%), SLVT 4.4% of 67,449 cells
   * - ``check-floorplan``
     - die 204.768 x 129.600 um, core 200.448 x 125.280 um, placed 54.5%
   * - ``check-abstract``
     - every pin on its edge, M1 to M7 closed but the pin notches
   * - ``check-model``
     - every port group within 0.46 ps of flat timing (tolerance 5 ps)
   * - ``check-scan``
     - 16 of 16 chains shift their length (792 and 791 flops)
   * - ``check-xprop``
     - no unknown control output after power-up or after a core reset in
       mid-traffic

Each check also rejected its bad case in the same run. The hand-off SDC of
each mode, read again on its own, matched the source constraints on 268
figures in mode func and 252 in mode shift.

Worst paths
-----------

``make timing-paths`` on the closing layout, with the router's timer and the
flow's extraction, one session per mode and corner. The script was changed
after the release commit to follow a macro's clock through its own gate, and
ran on this layout from main.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit
     - Cells
   * - 32.4
     - ``u_cfg_regs.bw[1]``
     - ``b_sum_q[1][22]``
     - ``u_cfg_regs`` to ``u_chsel``
     - 24
   * - 33.1
     - ``c_rot_i[1][9]``
     - ``g_lane[1].u_filter.d_high_i[0][20]``
     - ``u_chsel``
     - 22
   * - 33.5
     - ``u_cfg_regs.bw[1]``
     - ``b_sum_q[1][20]``
     - ``u_cfg_regs`` to ``u_chsel``
     - 25
   * - 35.5
     - ``u_cfg_regs.bw[1]``
     - ``b_sum_i[1][23]``
     - ``u_cfg_regs`` to ``u_chsel``
     - 26
   * - 36.2
     - ``c_rot_i[1][1]``
     - ``g_lane[1].u_filter.d_low_i[2][21]``
     - ``u_chsel``
     - 20

The worst setup paths are the channel filters' arithmetic and the bandwidth
register's fanout into the tap sums, as at release 1.0. No path through a
memory gate or a macro is among them.

Hold at FF is bound by the repair margin: the five worst paths, 10.1 to
10.4 ps in both modes, are chain hops into scan inputs inside one region. The
worst data-pin paths are the converter capture registers and the input FIFO's
write pointer into lockup latches (15.3 and 15.6 ps), the baseband and
converter reset synchronizers (15.8 and 16.4 ps), and the write pointer into
the input FIFO's register file (19.2 ps).

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - Cause
     - Release 1.0
     - Release 1.1
   * - Shift paths (chain hops into scan inputs)
     - 1,378
     - 1,408
   * - Input ports
     - 397
     - 341
   * - Functional paths within one clock region
     - 1,890
     - 1,525
   * - Functional paths between regions
     - 180
     - 123
   * - Total
     - 3,845
     - 3,397

Mutant survivors
----------------

The survivors are those of release 1.0 under new numbers, with the same
reasons (run record Closing run): 4 is the input FIFO wrapper's
``read_pending`` stuck at 1, which now copies a value that the gated macro
changes only at a read; 17 is the lost reset of ``read_spacing``, which
``check-xprop`` catches; 30 shows that ``replay_settle`` is redundant; 96 and
108 in control logic are the configuration FIFO's read side running through a
baseband flush and the input FIFO's ``pointers_zero`` ignoring its own
pointer.

Not run or not judged
---------------------

* Layout-versus-schematic has no device extraction, and DRC ran on a sample
  of windows, both as the command does for this kit.
* The SRAM timing, power and IR figures are estimates from abstract models.
* The gate-count testbench counts for the command's mutant check, but a
  release run counts the main testbench alone.
* ``make equiv-frozen``, which proves the FIFO refactor of release 1.0 equal
  to the RTL freeze, is not part of the closing run. Run on the netlist of
  release 1.1 afterwards, it reports the design not equivalent, at the macro
  clock pins that the memory gates now drive (first
  ``u_input_fifo.u_ram_low.u_macro.rclk``), as expected. Both equivalence
  checks of CI and the sign-off command prove release 1.1 against its own RTL.
