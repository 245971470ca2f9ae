Decap in the empty rows
=======================

From release 1.2 the empty rows carry the kit's decap cells (plan, section
Spare cells and ECOs). The detailed routing stage now places them in the empty
sites before the router runs, widest cell first from the west end of each
gap, and fixes them. A gap takes decap when it is

* within 10 um of the trunk buffers (``clk_trunk_root``, ``clk_trunk_centre``,
  ``clk_free_tap``) or of one of the six regional gates,
* in one of the densest 10 um bins, whose logic cells cover at least 68% of
  their row area (18 bins, about the densest tenth),
* elsewhere, 3.24 um wide or more, which leaves about half of the free sites
  there to the repair cells of the ECO rounds.

What is left of a gap, narrower than ``DECAPx1``, and every other gap take
plain fill after routing, as before. The cells are the RVT ``DECAPx1`` to
``DECAPx10``, and the settings stand in their own section at the end of the
flow settings.

.. list-table::
   :header-rows: 1

   * - Zone
     - Decap cells
     - Area
   * - Near the trunk and the regional gates
     - 4,910
     - 956.0 um2
   * - Dense bins
     - 2,401
     - 348.7 um2
   * - Elsewhere
     - 13,305
     - 4,008.7 um2
   * - All
     - 20,616
     - 5,313.4 um2

The ``DECAPx10``, 14,115 of them, make up most of the count.

What the kit does with decap
----------------------------

The decap cells carry M1 rails and M1 obstructions inside the cell, at least
40 nm from its side edges, and signals are routed from M2 up. The router made
exactly the same wires with decap as without. The two ``detail_route.def``
files from ``global_route.odb`` have equal NETS sections, with 335,035 um of
wire and 614,225 vias, and no violation.

The decap cells are spacers (``CLASS CORE SPACER``), like the fillers, and
``remove_fillers`` removed every one of them, placed or fixed, in a session on
``global_route.odb``. The ECO rounds called it before each repair,
so the decap would have been lost after routing. They now remove the fill
cells by name, and a round fails when a decap cell has moved or gone. A shift
round with ``remove_fillers`` put back, on ``eco_func.odb`` of decap-1, failed
as it should::

   decap_cells 0
   decap_cells_moved_or_lost 20616

The platform has no Liberty view of the decap cells, nor of fill and taps, so
the power check gives them no leakage and the static drop check no current.
The kit gives no capacitance for them either. The hand-off netlist leaves them
out, as it does taps and fill. ``make views`` on decap-1 wrote a netlist with
no decap cell, and its abstract and constraint checks passed. In
``final.gds`` every decap cell has its layout from the kit's GDS.

The sign-off command's utilization counts no decap. Its ``placed_cells`` and
``cell_area_um2`` leave out fill, decap and taps, and its ``utilisation_pct``
went from 56.02% to 56.00% with 5,313 um2 of decap added, which counted would
have been 21 points more. ``check-layout`` leaves out fill and decap too.

Before and after
----------------

Run decap-0 is ``make gds`` on 9b70fc4, whose layout has the sign-off figures
of release 1.1, and decap-1 is ``make gds`` on 9fa299e, the first commit with
decap. The sign-off checks
placement, power, ir, routing, drc and lvs ran on each layout in a folder of
its own, and slack in a second run. On decap-0 the routing check's OpenROAD
session was killed for memory while other jobs shared the machine
(``openroad exited with -9``), and it ran again alone and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - decap-0
     - decap-1
   * - Decap cells, area
     - 0
     - 20,616, 5,313.4 um2
   * - Placed cells and cell area without fill, decap and taps
     - 67,449, 10,460 um2
     - 67,381, 10,454 um2
   * - Utilization, sign-off / ``check-layout``
     - 56.02% / 56.0%
     - 56.00% / 56.0%
   * - Power at the workload (estimate)
     - 39.464 mW
     - 39.461 mW
   * - Leakage
     - 1.1030 mW
     - 1.1030 mW
   * - Static drop VDD / VSS (estimate)
     - 0.471% (3.30 mV) / 0.397% (2.78 mV)
     - 0.471% (3.30 mV) / 0.397% (2.78 mV)
   * - Router violations, detail_route stage / sign-off
     - 0 / 0
     - 0 / 0
   * - Wire length, vias (sign-off)
     - 335,633 um, 617,034
     - 335,845 um, 616,950
   * - DRC on 55 of 273 windows, stock markers not judged
     - 0, 42,002
     - 0, 42,000
   * - LVS
     - pass, 7 of 7 items
     - pass, 7 of 7 items
   * - Shift ECO round, cells added / resized
     - 719 / 146
     - 651 / 112
   * - Setup at SS / hold at FF (sign-off)
     - +37.6 / +9.9 ps
     - +37.7 / +6.7 ps
   * - detail_route stage, in ``make gds``
     - 25 s
     - 24 s

The decap step takes about half a second, and the router's time did not
change. Run alone twice on the same ``global_route.odb``, the stage took 19.6
and 14.7 s without decap and 18.0 and 12.4 s with it, on a shared machine.

Power fell by 4 uW, leakage by less than 0.1 uW and the static drop of VSS by
0.0001 points, and these come from the ECO rounds, not from the decap. Up to
the shift ECO round the two layouts differ only in the decap, and they time
alike (hold -16.4 ps at FF in shift mode before the round in both). The decap
takes sites that the round's repair cells could otherwise use, and the round
ended with 68 fewer cells and nearer its 5 ps hold margin. Hold at FF in
sign-off fell by 3.2 ps, to +6.7 ps, on the chain hop from
``u_input_fifo.u_ram_low.read_data[7]`` into the ``SI`` pin of
``u_hb_cascade.u_hb1.channel[0].even_line[0][6]`` through one hold buffer
(+7.3 ps by the flow's timer). On decap-0 the worst was a hop within
``u_record.u_history.word`` at +9.9 ps.

Not checked
-----------

* The benefit of the decap. The kit states no capacitance for the cells, and
  no dynamic drop analysis was run, so the power and static drop figures
  cannot show it. Their leakage on silicon is not in the estimate.
* DRC ran on the sign-off command's sample of 55 windows, which held 5,760 of
  the decap cells (2,205 near the clock, 1,376 in dense bins, 2,179
  elsewhere). LVS traced metal and vias to the cells' pins without device
  extraction.
* No whole sign-off ran on decap-1. Function, equivalence, structure, timing
  other than slack, and the project checks other than ``check-layout`` and
  ``check-clocks`` (which ``make views`` runs, and which gave the figures of
  release 1.1) were not run on it.
