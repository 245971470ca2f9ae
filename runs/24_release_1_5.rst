Release 1.5
===========

Release 1.5 brings the workload's power of both outlines under 38.0 mW with
fourteen clock gates of their own for flop banks below the regional gates
(plan, section Clock structure, subsection Bank gates). Everything else is
release 1.3's in ``rxfe`` and release 1.4's in ``rxfe_tall``, with two flow
changes that every clock figure below depends on: the trunk's root wire is
wider, and branch balancing no longer overshoots. Every run used the flow's
pinned 8 threads.

Bank choice
-----------

Run duty-2 repeated the enable duty count at 833 ps on release 1.3's RTL
(``make enable-duty``, table Enable duty of the flop banks), priced on
release 1.3's sign-off power report (42.40 mW, ``final.def`` 2ff0ad36). The
same 15 banks lead as at 941 ps, and would save 6.89 mW together, 6.83 mW
after their gates and enable registers:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Open at (% of region's edges)
     - Net saving (mW)
     - Gate
   * - tap active, tap shadow
     - 1,024
     - 0.0
     - 1.53
     - ``u_chsel.gb_taps``
   * - accumulator rows 0 to 3
     - 4 x 528
     - 13.3 each
     - 2.66
     - ``u_chsel.gb_acc0`` to ``gb_acc3``
   * - HB3 to HB5 odd lines
     - 3 x 360
     - 7.2, 3.6, 1.8
     - 1.35
     - ``banks.gb_odd`` of each stage
   * - HB3 to HB5 even lines
     - 3 x 192
     - 7.2, 3.6, 1.8
     - 0.71
     - ``banks.gb_even`` of each stage
   * - rotation products
     - 184
     - 13.3
     - 0.23
     - ``u_chsel.gb_rotation``
   * - HB2 odd and even lines
     - 552
     - 25.0
     - 0.35
     - ``u_hb2.banks.gb_odd``, ``gb_even``

The next banks save 0.10 mW or less each: HB1's lines (0.16 mW together, and
HB1's input valid meets the ``smp_first`` restart, which no registered
enable can foresee), the history read data (0.10 mW), the threshold shadow
and active registers (0.09 mW together) and 36 smaller banks. We did not
take them, because each gate and subtree costs clock power and a branch to
balance. The tap shadow and active registers share one gate, since both load
only on configuration strobes and the reset.

Trunk of rxfe_tall
------------------

Release 1.4 found 15 ps more before the regional gates in ``rxfe_tall`` than
in ``rxfe``, against the 8 ps that the plan derived for the longer trunk
wire. ``make trunk-stages`` split it on both final layouts of release 1.4 at
SS (arrival and slew in ps, wire length from the routed net):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rxfe`` (release 1.3)
     - ``rxfe_tall`` (release 1.4)
     - ``rxfe_tall``, trunk-1
   * - Root buffer output
     - 61.9, slew 15.0
     - 62.3, slew 18.1
     - 65.8, slew 27.3
   * - Root wire, length and delay
     - 65.0 um, 5.5
     - 120.4 um, 12.8
     - 120.4 um, 6.4
   * - Centre buffer input slew
     - 21.6
     - 42.9
     - 32.2
   * - Centre buffer delay
     - 35.3
     - 41.0
     - 38.1
   * - Regional gate clock pins
     - 110.1 to 118.0
     - 125.2 to 135.5
     - 119.4 to 130.2

The long wire itself gave 7.3 ps of the difference, and its slow edge at the
far end made the centre buffer 5.8 ps slower, with the rest in the centre
buffer's branches. The root wire now takes 0.16 um on M6 and M7, the next
width of their width tables, against twice the minimum before. Run trunk-1
built ``rxfe_tall`` on release 1.3's RTL with that wire, and brought the
gates 5 ps earlier.

The same run found the larger cause of the scan clock's small margin. Branch
balancing added a delay cell of about 20 ps wherever a branch's midpoint lay
8 ps or more before the latest, so a branch could end up to 12 ps after the
one it was matched to. In release 1.4 the converter branch's midpoint came
12 ps after the baseband branch's, and its last flop set the scan clock's
344.4 ps, 2.6 ps after the core tree's. With the wider wire alone (run
trunk-0), the core tree's midpoint lay 9.6 ps before the baseband branch's,
so the core branch itself took a cell and reached 356.7 ps. Balancing of the scan
branches and of the ``clk_core`` branches now targets the domain's latest
flop and adds a cell only where it still fits below it. trunk-1 with both
changes:

.. list-table::
   :header-rows: 1

   * - Figure at SS / FF
     - ``rxfe_tall`` release 1.4
     - trunk-1
   * - ``clk_core`` insertion
     - 332.4 / 202.1 ps
     - 309.8 / 189.3 ps
   * - ``clk_scan`` insertion
     - 344.4 / 206.0 ps
     - 319.2 / 193.1 ps
   * - ``clk_core`` skew, shift skew
     - 30.9 / 18.7, 33.5 / 29.4 ps
     - 13.2 / 13.9, 14.2 / 27.9 ps
   * - Regional gate spread
     - 10.3 / 10.7 ps
     - 10.8 / 11.4 ps

Tree trials
-----------

Every trial was judged at the tree stage on placement estimates, with the
latest flop of ``clk_core`` at SS before and after branch balancing.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result and decision
   * - r15-1
     - ``rxfe``, each bank gate at its bank's flop centroid, RTL cell
       ``ICGx2`` everywhere
     - The regional gates now drove up to 80 um of wire to their bank
       gates. ``g_primary``'s own flops came at 376 to 380 ps and
       ``gb_acc2``'s at 394 ps before balancing (release 1.3: 293 to
       302 ps for every region). Stopped at 392.7 ps.
   * - r15-2
     - Bank gates beside their regional gate
     - Still about 40 ps late for every flop of ``g_primary`` and
       ``g_chsel``, whose ``ICGx2`` now drove six gate clock pins: 338 to
       342 and 330 to 335 ps. Balancing then delayed ``g_hb2`` with its
       bank gates on its net, and the HB2 lines a second time on their
       own: 381.1 ps.
   * - r15-3
     - ``ICGx4`` for the regional gates with banks and for the bank gates,
       and a regional branch balanced ahead of its own subtree alone
     - Regions back at 285 to 316 ps, banks at 261 to 330 ps before
       balancing. A delay cell behind a bank gate drove the top of its
       subtree and took about twice its 20 ps: 347.2 ps.
   * - r15-4, r15-5
     - Bank branches balanced ahead of the bank gate's clock pin; then the
       regional balancing kept off those cells
     - 368.0 ps, because the regional cells also drove the new bank cells,
       then 333.7 ps.
   * - r15-6
     - As r15-5, the first full run to GDS
     - ``clk_core`` 329.1 ps, ``clk_scan`` 338.9 ps, setup +26.4 ps and
       hold +7.6 ps in the flow. Power 33.06 mW (estimate).
   * - r15t-1, r15t-2
     - ``rxfe_tall`` as r15-6; then the bank gates moved towards their
       banks until the centroid lay within 20 um
     - HB3 to HB5's odd lines came last at 351 ps before balancing, and a
       delay cell ahead of ``g_primary``'s subtree overshot by 26 ps:
       356.4 ps. Moved gates made the regions later again (``g_chsel``
       306 to 309 ps against 290 to 295 ps): 379.7 ps. Gates stay beside
       their regional gate.
   * - r15t-3
     - A delay cell that ends its branch after the domain's latest flop is
       taken out again
     - ``clk_core`` 349.8 ps, but the scan clock 359.3 ps: its core branch
       came 9.5 ps after ``clk_core``'s, because both large scan branch
       buffers hung on the port net beside the core mux.
   * - r15t-4, r15-7
     - A small buffer at the ``clk_scan`` pin drives both scan branch
       buffers; the tree stages allow 10 ps over the limit on estimates,
       which came 3 to 13 ps above the routed figures
     - Tree stage: ``clk_core`` 349.8 ps and scan 350.1 ps in
       ``rxfe_tall``, 328.3 and 328.8 ps in ``rxfe``. Routed: 340.8 and
       341.0 ps, 325.5 and 327.2 ps. These are the signed-off layouts.

Every bank gate's subtree spans its whole region, because the bank's flops
spread over it: the accumulator rows cover the channel filters' full
extent, and the odd lines of HB3 to HB5 spread over 50 to 95 um. So a bank
branch is a gate's delay longer than its region's, as the design review's
row G1 expected, and every other branch of the domain is balanced to it.
``clk_core``'s insertion rose by 21 ps in ``rxfe`` and 8 ps in
``rxfe_tall``, where the trunk and balancing changes gave back most of it.

Power
-----

The sign-off power check at the workload (TT, ``clk_core`` at 833 ps) on the
final layouts, by kind (``scripts/power_breakdown.py``; before: release 1.3
and 1.4's layouts rebuilt from their commits, runs power-13 and power-14;
after: the sign-off runs r15-signoff-1 and tall-r15-signoff-1). Every figure
rests on the abstract SRAM models and is an estimate.

.. list-table:: Power by kind, mW
   :header-rows: 1

   * - Kind
     - ``rxfe`` 1.3
     - ``rxfe`` 1.5
     - ``rxfe_tall`` 1.4
     - ``rxfe_tall`` 1.5
   * - macro
     - 12.74
     - 12.74
     - 12.74
     - 12.74
   * - sequential
     - 16.17
     - 9.64
     - 16.18
     - 9.65
   * - clock
     - 7.26
     - 4.43
     - 7.07
     - 4.52
   * - combinational
     - 6.23
     - 6.23
     - 6.27
     - 6.31
   * - total
     - 42.40
     - 33.04
     - 42.26
     - 33.22
   * - leakage, in the above
     - 1.11
     - 1.11
     - 1.11
     - 1.12

.. list-table:: Register power by unit, mW (macros unchanged)
   :header-rows: 1

   * - Unit
     - Sequential cells
     - ``rxfe`` 1.3
     - ``rxfe`` 1.5
     - ``rxfe_tall`` 1.4
     - ``rxfe_tall`` 1.5
   * - ``u_chsel.g_lane[*]``
     - 2,952
     - 4.86
     - 2.37
     - 4.86
     - 2.36
   * - ``u_hb_cascade.primary_stage[*]``
     - 3,129
     - 4.25
     - 2.24
     - 4.25
     - 2.24
   * - ``u_chsel``
     - 1,462
     - 2.31
     - 0.59
     - 2.31
     - 0.59
   * - ``u_hb_cascade.u_hb2``
     - 1,043
     - 1.01
     - 0.72
     - 1.01
     - 0.72
   * - every other unit
     - 4,354
     - 3.79
     - 3.79
     - 3.78
     - 3.81

The gates saved 9.4 mW in ``rxfe`` and 9.0 mW in ``rxfe_tall``, against the
6.8 mW that the duty table priced. The table counts only the flops' internal
power; the gates also save the leaf buffers and clock wires of the gated
subtrees, 2.8 and 2.6 mW of clock power, and they cost 14 gates and enable
registers and some 300 hold buffers that the table does not price.

Clock tree
----------

``make check-clocks`` on the sign-off layouts, at SS and FF with the late
derate:

.. list-table::
   :header-rows: 1

   * - Figure, SS / FF
     - ``rxfe`` 1.3 (closing-7)
     - ``rxfe`` 1.5
     - ``rxfe_tall`` 1.4 (tall-closing-1)
     - ``rxfe_tall`` 1.5
   * - ``clk_core`` insertion
     - 304.5 / 185.7 ps
     - 325.5 / 191.8 ps
     - 332.4 / 202.1 ps
     - 340.8 / 200.2 ps
   * - ``clk_scan`` insertion
     - 314.3 / 189.9 ps
     - 327.2 / 191.0 ps
     - 344.4 / 206.0 ps
     - 341.0 / 199.2 ps
   * - ``clk_adc`` insertion
     - 121.0 / 69.9 ps
     - 119.9 / 69.2 ps
     - 96.9 / 55.7 ps
     - 99.7 / 57.9 ps
   * - ``clk_bb`` insertion
     - 149.2 / 85.2 ps
     - 138.9 / 80.2 ps
     - 130.3 / 75.1 ps
     - 125.0 / 71.7 ps
   * - ``clk_core`` skew
     - 29.8 / 22.5 ps
     - 44.6 / 24.3 ps
     - 30.9 / 18.7 ps
     - 38.3 / 17.8 ps
   * - shift skew
     - 29.8 / 22.5 ps
     - 45.9 / 24.3 ps
     - 33.5 / 29.4 ps
     - 38.3 / 23.5 ps
   * - regional gate spread
     - 7.9 / 8.3 ps
     - 9.0 / 9.5 ps
     - 10.3 / 10.7 ps
     - 13.2 / 13.7 ps

Skew rose because each bank branch ends a little apart from its region, and
balancing now stops short of the latest flop rather than passing it.

Worst paths and hold buffers
----------------------------

``make timing-paths`` on the final layouts (``reports/paths_*.txt``). The
worst setup paths at SS are still the stage C products of ``chsel``, from
the registered rotations into the lane filters, +19.6 ps in ``rxfe`` and
+19.4 ps in ``rxfe_tall`` in the flow's own timing (sign-off: +26.9 and
+28.3 ps)::

    path 19.6 u_chsel.c_rot_q[0][4]$_DFF_P_/QN u_chsel.g_lane[0].u_filter.d_low_q[0][20]$_DFF_P_/D ... 15 cells
    path 19.4 u_chsel.c_rot_i[0][6]$_DFF_P_/QN u_chsel.g_lane[0].u_filter.d_high_i[3][20]$_DFF_P_/D ... 21 cells

No path into a partial-sum row is among the worst (row G2). The enable paths
keep a wide margin. The worst into a bank enable register is +188.4 ps in
``rxfe`` (HB3's even line) and +203.7 ps in ``rxfe_tall`` (``gb_taps``), and
the worst into a bank gate's enable pin +369.7 and +399.9 ps (``gb_taps``),
against +77.4 and +104.7 ps into the ``g_primary`` enable register.

Hold buffers by cause, from the same report:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - ``rxfe`` 1.3
     - ``rxfe`` 1.5
     - ``rxfe_tall`` 1.4
     - ``rxfe_tall`` 1.5
   * - Chain hops in shift
     - 279
     - 573
     - 304
     - 550
   * - Behind input ports
     - 358
     - 288
     - 428
     - 417
   * - Within one region
     - 1,482
     - 1,526
     - 1,628
     - 1,620
   * - Between regions
     - 175
     - 232
     - 312
     - 375
   * - Total
     - 2,294
     - 2,619
     - 2,672
     - 2,962

The growth is in shift hops, where a chain passes between a bank branch and
the rest of its region, whose arrivals now differ by up to a gate's delay,
and between regions, whose skew grew. Hold at FF is +8.6 ps in ``rxfe`` and
+8.9 ps in ``rxfe_tall`` in sign-off.

Against releases 1.3 and 1.4
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxfe`` 1.3
     - ``rxfe`` 1.5
     - ``rxfe_tall`` 1.4
     - ``rxfe_tall`` 1.5
   * - Power at the workload (mW, estimate)
     - 42.40
     - 33.04
     - 42.26
     - 33.22
   * - Setup at SS, func (ps)
     - +31.3
     - +26.9
     - +23.9
     - +28.3
   * - Hold at FF (ps)
     - +9.9
     - +8.6
     - +10.3
     - +8.9
   * - ``clk_core`` / ``clk_scan`` insertion at SS (ps)
     - 304.5 / 314.3
     - 325.5 / 327.2
     - 332.4 / 344.4
     - 340.8 / 341.0
   * - IR drop VDD / VSS (estimate)
     - 0.52% / 0.44%
     - 0.47% / 0.43%
     - 0.41% / 0.38%
     - 0.40% / 0.40%
   * - Utilization, spares counted
     - 56.9%
     - 57.1%
     - 57.6%
     - 57.7%
   * - SLVT share of cells
     - 6.0%
     - 5.3%
     - 6.4%
     - 6.4%
   * - Placed cells
     - 68,620
     - 69,154
     - 68,579
     - 68,928
   * - Synthesized cells, registers
     - 60,906, 12,795
     - 60,953, 12,809
     - 60,906, 12,795
     - 60,953, 12,809

Sign-off
--------

r15-signoff-1 ran ``make signoff SIGNOFF_FLAGS=--record`` in the working
copy at 4065ab8. It built ``rxfe`` from the RTL to GDS and its views, ended
SIGNOFF PASS with 29 checks passed (record written, not compared), and every
project check passed and rejected its bad cases, the new
``check-release13``, ``check-bank-gates`` and the floorplan's short strap
among them. Its ``final.def`` equals r15-7's. tall-r15-signoff-1 ran ``make
signoff-tall SIGNOFF_FLAGS=--record`` at ae0180e and ended SIGNOFF PASS with
28 checks passed and every project check passing, on r15t-4's ``final.def``::

    SIGNOFF PASS rxfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxfe_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On a clean checkout of ae0180e with an empty home folder, ``make signoff
SIGNOFF_FLAGS=--record`` (closing-10, 49.6 min beside other runs) rebuilt
``rxfe`` to the same ``final.def`` (94c92835...), ended SIGNOFF PASS with 28
checks passed and every project check passing, and wrote the same figures to
``runs/signoff.csv``. That clone did not sit beside the lock folder, so its
lock check was not applicable. Moved beside it, the release run on the same
build (release-10, ``--release``) ended SIGNOFF PASS with 30 checks passed,
the lock and the record (17 of 17 figures) among them::

    SIGNOFF PASS rxfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

On a clean checkout of b41ee66, ``make signoff-tall SIGNOFF_FLAGS=--record``
(tall-closing-2, 52.8 min) rebuilt ``rxfe_tall`` to the same ``final.def``
(1b64bb44...) and ended SIGNOFF PASS with 28 checks passed, the lock among
them, with every project check passing and the same figures. The release run on that build (tall-release-2) ended SIGNOFF PASS with 29
checks passed, the record 17 of 17::

    SIGNOFF PASS rxfe_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutant check lists what the design's own testbench misses:
4, 15, 17, 30, 96 and 102 in both outlines. 15 and 102 hold a regional enable
high in ``record`` and ``chsel``, which changes only the power, and the
gate-count testbench catches them. The other four are release 1.3's
survivors, 30 being the settle-counter fault that release 1.3's draw
numbered 31.

DRC beyond the sample
---------------------

``make drc-seeds`` and ``make drc-seeds-tall`` ran the sign-off command's
drc check alone on the final layouts under the first seeds of each
configuration's list, with the seed list given on the command line. Time
allowed 5 of the 16 seeds on ``rxfe`` (0, 1, 48, 28 and 18) and 4 on
``rxfe_tall`` (0, 29, 7 and 31). One run of seed 1 was stopped part-way to
free memory while two sign-off runs were going, and was run again. Every run
passed, with no marker outside the classes that stock blocks break
(``reports/drc_seeds.txt``):

.. list-table::
   :header-rows: 1

   * - Die
     - Seeds run
     - Windows drawn
     - Never drawn
     - Stock markers per run
   * - ``rxfe``, 204.8 x 129.6 um
     - 5 of 16
     - 167 of 273
     - 106
     - 41,012 to 42,833 in 13 to 15 classes
   * - ``rxfe_tall``, 129.6 x 203.0 um
     - 4 of 16
     - 150 of 273
     - 123
     - 40,046 to 42,111 in 13 to 15 classes

Release 1.4's 16 draws reached 220 and 219 windows. The 11 and 12 seeds not
run this time are left for a later session, so 106 and 123 windows of the
release 1.5 layouts were never checked by DRC.

Continuous integration
----------------------

CI passed its 11 steps on a clean clone of 4065ab8 with an empty home folder
in 33 min 19 s beside a sign-off run (ci-1.5a), and on a clean clone of
afcb876 alone on the machine in 23 min 45 s (ci-1.5b), against 21 min 34 s
for release 1.4. The new ``check-release13`` and ``check-bank-gates`` run in
its project checks step.

