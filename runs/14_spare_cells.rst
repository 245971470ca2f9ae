Spare cells and fixed pins
=========================

Release 1.1 had no spare cell in its base layers, so a late fix meant a new
placement, new trees and every mask again. Its pins also came from the pin
placer at every run, and moved between releases 1.0 and 1.1 with the
netlist. Both are changed here, on the flow of release 1.1 with no other
change (plan, section Spare cells and ECOs).

Spare cells
-----------

A stage between global placement and scan stitching (``flow/spares.tcl``)
places 41 clusters of 21 logic cells and two ``TIELOx1`` ties. Clusters stand
on an 8 x 5 grid over the core (25.1 um pitch). Grid points on a macro move
to the nearest row point, and one cluster was added at (128.1, 25.2) um,
which was 18.7 um from its nearest cluster. Every input is tied low, every
output is open, and the cells are fixed after legalization. The two flops
and the clock gate of a cluster sit on the clock net of the regions with
most registers around them, before the trees are built, so the tree builder
balances them. ``clk_adc`` had no cluster of its own and takes the second
flop of cluster 8, 2.5 um from a converter-side register.

::

    spare_clusters 41
    spare_logic_cells 861
    spare_reach_um 17.6
    spare_flops_hb1 2    spare_flops_hb2 4     spare_flops_primary 18
    spare_flops_chsel 22 spare_flops_energy 11 spare_flops_record 12
    spare_flops_free 8   spare_flops_adc 1     spare_flops_bb 4

``make check-spares`` reads the layout and its netlist. It finds 943 spares
in 41 clusters, 1.26% of the 68,476 placed cells (taps, fill and decap not
counted), the farthest row point 18.12 um from a cluster (sampled every
0.5 um), every input on a tie of its own cluster or on a clock net, every
output open, and spare flops in all nine clock regions. Its bad cases are
written from the layout under check. With cluster 39 removed, a point lies
39.89 um from a cluster, and with ``spare_0_and2_0`` driving a functional
net the output is found. Both are rejected.

The placed netlist with the spares is still proved equal to the RTL
(``make equiv-placed``), and the scan shift simulation passes on all 16
chains, which do not include spares.

Fixed pins
----------

The floorplan now reads every signal pin's shape from ``flow/pins.def``, a
view of release 1.1's layout written by ``scripts/pin_view.py``, in place of
the pin placer. ``make pin-view-check`` rebuilds commit 85e088f from git in
``build/base/85e088f`` and finds the view equal to the committed one. That
rebuild also gave a ``final.def`` with the same hash as release 1.1's
layout rebuilt in another folder (``55952258...``), so the flow repeats
exactly at its 8 threads. The sign-off configuration holds a frozen section
with that layout as start and ``pins``, ``pin_order`` and ``outline`` kept.
Run frozen-1 (``signoff run --only frozen``, on the layout with spares)
passed with no change to pins, order or outline.

Results
-------

Run spares-1 is the layout of commit ee3a4f4 (flow to GDS). The fixed pins
left it unchanged. Cells and utilization come from ``scripts/cell_kinds.py``
on the final DEF, timing from the flow's last stage, trees from the tree
stage, power and drop from the sign-off command's power and IR checks alone
(run spares-power). Power and drop are estimates on the abstract SRAM views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rebuilt)
     - spares-1
   * - Spare cells
     - 0
     - 943, 126.1 um2
   * - Hold buffers
     - 3,397, 275.4 um2
     - 3,514, 286.4 um2
   * - Clock cells
     - 578, 108.6 um2
     - 542, 107.8 um2
   * - Other logic
     - 63,474, 10,076.0 um2
     - 63,469, 10,076.6 um2
   * - Placed cells (no taps, fill, decap)
     - 67,449
     - 68,468
   * - Utilization (no fill, decap)
     - 56.02%
     - 56.57%
   * - Setup SS / hold FF, flow
     - +32.4 / +10.1 ps
     - +27.3 / +10.0 ps
   * - ``clk_core`` insertion SS / FF, skew SS
     - 315.6 / 188.1, 22.5 ps
     - 319.1 / 188.7, 22.3 ps
   * - ``clk_adc`` insertion SS / FF
     - 108.4 / 63.6 ps
     - 151.2 / 84.4 ps
   * - ``clk_bb`` insertion SS / FF
     - 149.4 / 86.2 ps
     - 155.9 / 89.7 ps
   * - Regional gate spread SS / FF
     - 5.1 / 5.4 ps
     - 5.1 / 5.4 ps
   * - Power at the workload
     - 39.46 mW (closing-2)
     - 39.58 mW, of which the spares 0.09 mW
   * - Static drop VDD / VSS
     - 0.47% / 0.40% (closing-2)
     - 0.47% / 0.40%

The spares cost 0.55 points of utilization, with 117 more hold buffers from
the changed placement, which puts the block 0.07 points over its window of
56.0 +/- 0.5. The chains are ordered again by leaf net in the next step to
pay for them. The converter tree grew a level: with one more sink 4 um from
its nearest leaf, the tree builder split the eight leaves of release 1.1
under a new level, and the whole tree came 43 ps later at SS with 2.1 ps of
skew. That is well inside the 350 ps limit, but the figure changes at the
chip level.

Not checked here: sign-off slack and the other sign-off checks, which ran on
the release layout only.
