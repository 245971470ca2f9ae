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

Sign-off
--------

tall-signoff-1 ran ``make signoff-tall`` on tall-5 in the working copy. The
sign-off command ended SIGNOFF FAIL on the record check alone, which had no
row of ``rxfe_tall`` yet, with 28 checks passed. Among the project checks
only ``check-floorplan`` failed: it read one pin (``out_data[49]``), placed
exactly at the strap clearance, as on a strap track, because it measured in
floating point. It now measures in whole nanometres, as the floorplan
places pins.

On a clean checkout of af430bf with an empty home folder, ``make
signoff-tall SIGNOFF_FLAGS=--record`` (tall-closing-1, 42.5 min) built
``rxfe_tall`` from the RTL to GDS and its views, rebuilt tall-5's
``final.def`` to the same hash (e2cf9555...), and ended as follows. Every
project check passed and rejected its bad cases, among them the floorplan
check's moved pin::

    moved pin rejected: MISS pins_north: 146 of 147 planned pins, 0 others  cfg_valid
    moved pin rejected: MISS pins_west: 0 of 0 planned pins, 1 others  cfg_valid
    SIGNOFF PASS rxfe_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build (tall-release-1, ``signoff run
signoff/rxfe_tall.toml --release``, 45.7 min) compared the record with the
rows that tall-closing-1 had written::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The function checks are release 1.3's, on the same RTL and testbench: 18 of
18 testbench items, 99.8% of lines and branches, 27 of 30 mutants over all
modules (26 by the main testbench, 86.7%) and 19 of 20 in control logic,
with the same survivors (4, 15, 17, 31, 96, 102), and 24 of 24 gate-level
items.

Release 1.3 unchanged
---------------------

The derivative's settings leave release 1.3's flow as it was. On a clean
checkout of 78e5a20 with an empty home folder, a plain ``make signoff``
(closing-9, 44.8 min) rebuilt release 1.3's layout from the RTL to the same
``final.def``::

    2ff0ad36018e4ab7fef0e1f681d0aa0964303dfe5c0543910a7498d671ce8982  build/rxfe/final.def

and ended as follows, with the record check comparing the figures with
release 1.3's rows of ``runs/signoff.csv``, every project check passing and
rejecting its bad cases, and the LEF pins equal to release 1.2's (247
pins)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the same clone, ``make signoff-fix`` (eco-10, 81.2 min, beside the DRC
seed runs) rebuilt the fix stage's base, release 1.3 at fa67908, to the
released layout::

    base fa67908d7df1fc37cb92e6a3fa9660abc736080b: final.def equals the released one (2ff0ad36018e4ab7fef0e1f681d0aa0964303dfe5c0543910a7498d671ce8982)

applied the trial patch, and judged it by ``signoff/rxfe_eco.toml``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed with its bad case, ``compare-gds`` found only
M1 to M7 and V1 to V6 changed (13 layers changed outside the base, none of
the base's layers changed), the LEF pins were equal (247), and the target
exited 0.

DRC beyond the sample
---------------------

The sign-off command's drc check runs the deck on 55 of a die's 273
windows, drawn by its seed. ``make drc-seeds`` ran that check alone on
release 1.3's final layout (closing-9's build) and ``make drc-seeds-tall``
on the derivative's (tall-flow-2's build), each under 16 seeds, seed 0
among them, with three cores a run, up to five runs side by side and a
folder of its own for each run. ``scripts/drc_windows.py`` placed each run's
window clips on the die's grid by their vias and tallied the windows. The
seed lists come from the draws of 60 seeds (``rxfe``) and 30 seeds
(``rxfe_tall``), read from the window clips of runs started and stopped
once the clips were written, taking each time the seed that added the
most windows not yet drawn. Those readings were not kept; only the full runs
below are counted. Seed 0 is the default draw: closing-9's sign-off run
checked the same 55 windows as the seed 0 run on its layout.

``rxfe_tall`` (run drc-t, ``make -j3 drc-seeds-tall`` in the clone of
tall-flow-2; seed 29 ran first by hand with the same options in another folder, moved into
the list's folder). Each row is one run: its seed, the drc check's verdict, the
windows it drew, those that no earlier row drew, the union so far, the
markers outside the stock classes, the markers in stock classes and the
number of those classes::

    die 129.600 x 203.040 um: 13 x 21 = 273 windows
     seed   drc  drawn  new  union  markers   stock rules  failed items
        0  PASS     55   55     55        0   41376    13  -
       29  PASS     55   47    102        0   40832    15  -
        7  PASS     55   31    133        0   41156    15  -
       31  PASS     55   23    156        0   39269    14  -
       20  PASS     55   16    172        0   43070    15  -
       15  PASS     55   12    184        0   40014    15  -
        5  PASS     55    8    192        0   39517    13  -
       21  PASS     55    7    199        0   40572    13  -
        4  PASS     55    4    203        0   41356    15  -
       18  PASS     55    3    206        0   41921    13  -
        6  PASS     55    3    209        0   41362    15  -
       27  PASS     55    2    211        0   41985    13  -
        2  PASS     55    3    214        0   41609    15  -
       16  PASS     55    3    217        0   40900    15  -
       22  PASS     55    1    218        0   41601    15  -
       25  PASS     55    1    219        0   41613    13  -
    windows drawn by at least one run: 219 of 273; never drawn: 54
    map of the die, north up: # drawn, . never drawn
      ..######..##.
      .###########.
      ..###########
      #..########.#
      .##########..
      ..##########.
      ..##########.
      #.#########..
      ..#########..
      ..##########.
      ..##..######.
      ..###########
      .############
      ..###########
      #############
      #############
      #############
      .############
      ############.
      .########....
      #...#####...#

Release 1.3's ``rxfe`` (run drc-w, ``make drc-seeds DRC_SEEDS=...`` on
parts of the list side by side in closing-9's clone, then ``make
drc-seeds`` for the whole list, whose runs were all made, and its tally;
seeds 18 and 29, stopped two minutes in when the parts were regrouped,
ran again from the start)::

    die 204.768 x 129.600 um: 21 x 13 = 273 windows
     seed   drc  drawn  new  union  markers   stock rules  failed items
        0  PASS     55   55     55        0   42362    15  -
        1  PASS     55   37     92        0   41654    15  -
       48  PASS     55   38    130        0   41085    15  -
       28  PASS     55   25    155        0   41893    15  -
       18  PASS     55   16    171        0   41105    16  -
       17  PASS     55   12    183        0   41205    15  -
       53  PASS     55   11    194        0   43030    15  -
       44  PASS     55    6    200        0   40707    13  -
        5  PASS     55    5    205        0   41237    13  -
       27  PASS     55    4    209        0   42125    15  -
       20  PASS     55    4    213        0   40844    15  -
       29  PASS     55    2    215        0   40005    13  -
       26  PASS     55    2    217        0   41733    14  -
        3  PASS     55    1    218        0   41750    15  -
       31  PASS     55    1    219        0   42430    13  -
       46  PASS     55    1    220        0   41652    15  -
    windows drawn by at least one run: 220 of 273; never drawn: 53
    map of the die, north up: # drawn, . never drawn
      ###.##....###..###...
      .##.......##########.
      ##.#....#.###########
      ##..#.....##########.
      ####.###############.
      ####################.
      ####################.
      ####################.
      .####################
      #####################
      #####################
      ############...####..
      ###..#####.#...#..##.

Every run passed, with no marker outside the classes that stock blocks
break, and 39,269 to 43,070 markers in 13 to 16 such classes per run. The windows never drawn were placed against the final
DEFs' macros: on the tall die 29 of the 54 lie half or more over a macro,
16 on the die's outer row or column, and 9 elsewhere; on the wide die
29 of the 53 lie half or more over a macro, 17 on the outer row or column,
and 7 elsewhere. The last five seeds of each list added 10 (tall) and 7
(wide) windows together. The deck has not run on the windows never drawn.

Continuous integration
----------------------

CI runs the derivative's flow to detailed placement with the floorplan
check and both its bad cases, and the derivative's early sign-off check.
On a clean clone of 54cf54a, alone on the machine, CI passed its 11 steps in
30 min 14 s (ci-1.4b), the two steps of the derivative taking 5 min 41 s at
the end. They now run in a lane beside the project checks and the early
check of ``rxfe``, building only in ``build/rxfe_tall``. The lane counts as
failed unless each of its steps and the lane itself report. A copy of the
lane's collection with a failing step and a lane that exits early counted 2
failures and exited 1. On a clean clone of e81769d, CI passed its 11 steps
in 21 min 34 s (ci-1.4c); the lane ended within the early check's time. An
earlier run on 9377eef, beside five DRC seed runs, took 40 min 49 s
(ci-1.4).
