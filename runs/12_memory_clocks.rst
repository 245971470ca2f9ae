Memory clock gates
==================

Release 1.0 drew 51.8 mW at the workload (run power-1: the sign-off power
check alone, on the layout of commit fc8a2f4, which is that of the closing
run closing-1). Nearly half of it was macro power, and most of that was the
clock energy that the macros' views charge at every edge of their clock pins,
read or write or not. The input FIFO's read clock and the output FIFO's write
clock ran at every ``clk_core`` edge, 2.86 mW a pin, while the macros were
accessed at 15% and 8% of the edges.

Each macro clock on ``clk_core`` and ``clk_bb`` now has a gate of its own that
opens only at the macro's accesses (interface, section Memory clocks). The
register files and SRAM wrappers gate with the macro's enable pin, and the
input FIFO's read gate takes a registered copy of the next cycle's read from
``sample_unpack``, cleared by the core reset. The converter-side write clock
of the input FIFO stays free, because it writes at nearly every edge.

Placement of the gates
----------------------

The gates stand at the macros' clock pins. Four ways of hanging them on the
tree were tried on the same netlist, each to GDS with the flow's timer.
Insertion and skew come from ``check-clocks``.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk_core`` insertion SS / FF
     - ``clk_core`` skew SS
     - ``clk_bb`` insertion SS
     - Hold buffers at the tree stage
     - Setup / hold at the end
   * - gates-1: gates as sinks of the tree builder
     - 320.4 / 190.5 ps
     - 36.5 ps
     - 175.5 ps
     - 1,675
     - +37.9 / +9.9 ps (sign-off)
   * - gates-2: held off the tree, hung on the nearest leaf by a buffer
     - 304.6 / 180.2 ps
     - 19.4 ps
     - 141.0 ps
     - 3,580
     - +20.1 / +9.8 ps (flow)
   * - gates-3: held off the tree, on the nearest leaf net itself
     - 305.1 / 180.7 ps
     - 21.4 ps
     - 141.2 ps
     - 3,307
     - +28.3 / +5.1 ps (flow)
   * - power-2: held off, on the net above the nearest leaf, sized to ICGx4
     - 308.9 / 183.4 ps
     - 32.9 ps
     - 143.3 ps
     - 2,088
     - +37.6 / +9.9 ps (sign-off, power-2)

As sinks, the gates at the die's edges stretched the leaf clusters and the
balance step raised every branch, which cost 16 ps of ``clk_core`` insertion
and 32 ps of ``clk_bb`` against release 1.0. Held off the tree and hung on a
leaf, the gates left the tree as it was, but the macros were clocked a gate
delay into a 25 fF pin after their flops. The worst hold path of the third
trial (gates-3) ran into a history SRAM's ``ce_in``, with the macro clock at
226.4 ps against 152.5 ps at the launching flop (FF), and hold repair took
about 1,200 more buffers than in the last trial. One level higher and with the
stronger cell, the gate's delay takes the place of the leaf buffer's, and the
last trial was kept.

Sign-off of the change
----------------------

Run power-2 is ``make signoff`` on main at commit c205145 with the memory
gates, the gate-count testbench's macro checks and the power goal. Every
check passed but ``record``, whose stored figures are those of release 1.0
(power 51.8 mW), and every project check passed.

::

   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL rxfe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - power-1 / closing-1 (release 1.0)
     - power-2
   * - Power at the workload (estimate)
     - 51.8 mW
     - 39.5 mW
   * - Setup slack at SS / hold slack at FF, func
     - +38.1 / +9.1 ps
     - +37.6 / +9.9 ps
   * - ``clk_core`` insertion SS / FF, skew SS / FF
     - 304.1 / 181.3 ps, 23.4 / 16.6 ps
     - 308.9 / 183.4 ps, 32.9 / 22.0 ps
   * - ``clk_scan`` insertion SS / FF
     - 313.7 / 185.5 ps
     - 318.5 / 187.5 ps
   * - Gate pins, spread SS / FF
     - 6.9 / 7.2 ps
     - 5.4 / 5.7 ps
   * - Gated share of ``clk_core`` flops
     - 93.0%
     - 93.0%
   * - Utilization, placed cells
     - 56.3%, 68,113
     - 56.0%, 67,449
   * - IR drop, worst rail (estimate)
     - 1.21%
     - 0.47%
   * - Mutants all / control, by the main testbench alone
     - 27 / 18 of 30 / 20, 26 / 17
     - 27 / 18 of 30 / 20, 26 / 17

The power went down by 12.3 mW: 11.8 mW in the macros and 0.5 mW in the
clock tree, whose leaves no longer carry the macros' pins. The registers and
logic stayed within 0.1 mW. The plan's section Power has the figures by kind
and by unit. Every power and IR figure rests on the abstract SRAM models.

The gate-count testbench passed on the RTL in the coverage and mutant runs,
with each gated macro clock matching its accesses at every edge. On the RTL
of release 1.0 it failed at the first edge of each of the nine gated pins, for
example ``u_input_fifo.u_ram_low.u_macro rclk gave one pulse at the clk_core
edge of 1.154 ns with ren_in low, expected no pulse``. Per 1,000 ``clk_core``
edges at code 3 it counted 151 reads of the input FIFO, 84 writes and 85
reads (of 377 ``clk_bb`` edges) of the output FIFO, 18 accesses of each
history SRAM and 72 to 74 of each delay line.

The same five mutants survive as at release 1.0, under new numbers (4, 17,
30, 96 and 108). The first is the input FIFO wrapper's ``read_pending`` stuck
at 1, which copies a value that the gated macro changes only at a read. Both
equivalence proofs passed: the synthesized netlist and the placed netlist
with scan, each in about 28 s.

Not run
-------

* Gates of their own for flop banks were weighed and not built (plan, section
  Power). Trials gates-2 and gates-3 were judged by the flow's timer only.
