Derivative in the tall outline
==============================

``rxfe_tall`` is release 1.3's netlist in a tall outline, for a chip whose
four receive chains abut west to east in one row, with the converters below
and the baseband above. The floorplan, its derived figures and the review
round that corrected it before the first layout are in the plan (section
Derivative in the tall outline) and the design review (round Derivative in
the tall outline). This record gives the trials that decided the layout, the
figures against release 1.3 and the sign-off. Every run used the flow's
pinned 8 threads and the same synthesized netlist as release 1.3 (equal
file).

Trials
------

Each trial ran the tall flow from the floorplan to global route or further,
and was judged there before any detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Layout
     - Result and decision
   * - tall-1
     - Reviewed plan: die 129.6 x 203.04 um, input FIFO register files
       facing each other across 24.1 um, held to 50% by a partial
       placement blockage
     - Placement check failed first on 208 row end caps inside the blockage
       (inset by the halo and 0.5 um since). Then global routing left 6
       gcell edges over capacity, all at the low register file's outer
       side (x 43.9 to 52.4 um, y 5 to 13 um). The blockage had pushed 49
       of the 88 cells of ``u_adc_capture``, 469 hold buffers and the write
       muxes west of that register file, and 32 capture cells east of the
       other, so their
       nets crossed the macros, where M1 to M4 are closed and only M6 runs
       horizontally. Setup after repair +23.5 ps at the tree stage.
   * - tall-2a, tall-2b
     - The same gap with the blockage at 100% (none in effect) and at 80%
     - 2a stopped at the tree stage on the scan clock's insertion, 360.8 ps
       at SS against 350 ps, because the ``g_primary`` subtree came out
       33 ps later than in tall-1 and every branch was balanced to it. 2b
       overflowed 73 gcell edges at the same place as tall-1.
   * - tall-3a, tall-3b
     - 3a: a 36.1 um gap with no blockage. 3b: the two register files at
       the south-west and south-east corners, pins facing the middle
     - Both routed globally with no overflow. 3a: setup +4.6 ps and hold
       +4.9 ps at global route, ``clk_core`` 334.9 ps and the scan clock
       344.3 ps at the tree stage. 3b: setup +15.2 ps, gate spread 8.4 ps,
       but the scan clock at 349.1 ps, 0.9 ps under the limit, because the
       converter tree spread over the whole south edge (137.7 ps against
       98.9 ps). 3a was taken. It keeps the write side beside the pins.
   * - tall-4
     - tall-3a routed in detail
     - 3 router violations, all M4 spacing between pins at the facing ends
       of stacked macros (history banks 1 and 2, energy lines 0 and 1).
       Stacked macros now stand 0.96 um apart.
   * - tall-5
     - tall-4 with the macros apart, to GDS
     - No router violation, no antenna. Setup +16.6 ps and hold +10.3 ps in
       the flow's last timing round. This is the signed-off layout.

The regions placed themselves differently from the plan's first bands. The
channel filters, which take HB2's output, sat just north of HB2 (gate at
y 66 to 72 um), and the primary path, which feeds the history, sat north of
them next to the record unit (gate at y 145 to 152 um). The trunk's centre
buffer stood at y 82 to 86 um, and the longest branch ran to ``g_hb1`` near
the south edge.

Worst paths and congestion
--------------------------

Worst setup paths of tall-5 at SS in mode func are within ``chsel``, from
the registered rotations into the lane filters (``make timing-paths``,
``reports/paths_func_SS.txt``)::

    path 16.6 u_chsel.c_rot_q[1][8]$_DFF_P_/QN u_chsel.g_lane[1].u_filter.d_high_q[1][20]$_DFF_P_/D ... 22 cells
    path 17.3 u_chsel.c_rot_q[1][4]$_DFF_P_/QN u_chsel.g_lane[1].u_filter.d_low_q[0][21]$_DFF_P_/D ... 15 cells
    enable primary gate 436.4 u_hb_cascade.g_primary.u_cell/ENA
    enable record register 282.7 u_record.clock_on$_SDFF_PP1_/D

The same class leads in release 1.3 (+35.5 ps), behind two paths from
``cfg_regs`` into ``chsel`` stage B (+30.3 ps). Hold at FF is set by scan
hops inside ``g_primary`` (+10.3 ps), as in release 1.3. The hold buffers
by cause:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 1.3 (closing-6 layout)
     - ``rxfe_tall`` (tall-5)
   * - Chain hops in shift
     - 279
     - 304
   * - Behind input ports
     - 358
     - 428
   * - Within one region
     - 1,482
     - 1,628
   * - Between regions
     - 175
     - 312
   * - Total
     - 2,294
     - 2,672

The input ports gain 70, because the converter bus now reaches its capture
registers over the south edge's short span with the tree's root beside
them, and the regions gain 137 where the tall layout stretches record and
primary along the history column. Global routing used 16.25% of the
tracks on M2 to M7 with no overflow (release 1.3: 16.79%). M6 carries 13.5%
against 18.3%, since the long horizontal runs of the wide outline became
vertical ones on M3, M5 and M7.

.. image:: layout_tall.png
   :width: 300

The picture is tall-5's final layout without the supply mesh, drawn by
``flow/picture.tcl``. The trunk report that ``make check-clocks`` wrote for
tall-5 is ``trunk_tall.rst`` beside this record.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (closing-6 and closing-7)
     - ``rxfe_tall`` (tall-5, sign-off run tall-signoff-1)
   * - Die, core (um)
     - 204.768 x 129.600, 200.448 x 125.280
     - 129.600 x 203.040, 125.280 x 198.720
   * - Wire length (um)
     - 326,950
     - 312,271
   * - Global route overflow
     - 0
     - 0
   * - ``clk_core`` insertion SS / FF, skew SS / FF (ps)
     - 304.5 / 185.7, 29.8 / 22.5
     - 332.4 / 202.1, 30.9 / 18.7
   * - ``clk_adc`` insertion SS / FF (ps)
     - 121.0 / 69.9
     - 96.9 / 55.7
   * - ``clk_bb`` insertion SS / FF (ps)
     - 149.2 / 85.2
     - 130.3 / 75.1
   * - ``clk_scan`` insertion SS / FF, skew SS (ps)
     - 314.3 / 189.9, 29.8
     - 344.4 / 206.0, 33.5
   * - Gate spread SS / FF (ps)
     - 7.9 / 8.3
     - 10.3 / 10.7
   * - Setup at SS, func / shift (ps)
     - +31.3 / +774.3
     - +23.9 / +765.4
   * - Hold at FF (ps)
     - +9.9
     - +10.3
   * - Hold buffers
     - 2,294
     - 2,672
   * - Power at the workload (mW, estimate)
     - 42.40
     - 42.26
   * - IR drop VDD / VSS (estimate)
     - 0.52% / 0.44%
     - 0.41% / 0.38%
   * - Utilization, spares counted
     - 56.9%
     - 57.6%
   * - SLVT share of cells
     - 6.0%
     - 6.4%
   * - Placed cells, spare logic cells
     - 68,620, 861 in 41 clusters
     - 68,579, 882 in 42 clusters (18.1 um)

``clk_core`` insertion grew by 28 ps. About 15 ps of it comes before the
gates (arrivals 125 to 136 ps against 110 to 118 ps), nearly twice the 8 ps
that the plan derived for the longer trunk wire alone. The run did not
separate the wire from the slower edge at its far end. The rest is the
``g_primary`` subtree, whose 3,600 flops spread along the
history column, to which every branch is balanced. The scan clock follows
the core tree 12 ps later and keeps 5.6 ps to its limit, the least margin of
any clock figure. The converter tree is shorter than release 1.3's, since
its registers sit in one gap beside the pins. IR drop is lower on both
rails, with its largest point on VDD at the trunk's centre buffer and on VSS
beside the input FIFO's low register file, as in release 1.3. Utilization is 0.7 points higher, because
the core is 0.86% smaller and the tall layout needs 378 more hold buffers,
and it keeps 0.4 points to the 58% edge of its band.
