Release 1.2.1
=============

Release 1.2.1 is commit ed5c807. It is release 1.2's layout with one change
of function in metal and vias, ``DROPPED`` counting write packets cut short
by a header (record DROPPED counts cut write packets).

Closing run
-----------

Run closing-5 cloned the release commit into a fresh folder and ran ``make
signoff SIGNOFF_FLAGS=--record``. That synthesized the current RTL as the
reference netlist, rebuilt release 1.2's layout from commit 37d0555 and found
its DEF equal to the released one by hash, applied
``flow/patches/dropped_cut.patch`` in ``build/fix``, wrote the views, ran the
whole sign-off on the patched layout, which rewrote ``runs/signoff.csv``,
and then every project check on that layout (the floorplan check on the
base's placement), the GDS comparison with release 1.2 and the LEF pin
comparison, each with its bad case. All of them passed. The lock check had
no lock to compare in the clone's folder. The whole run took 31 min 25 s.

::

    PASS  frozen       3 of 3 items passed, 270 s
    PASS  slack        42 of 42 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  rtl          7 of 7 items passed, 1246 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxfe: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` compared the patched DEF with release 1.2's rebuilt one and found
the base layers (every cell, its master and place), the pins and the outline
unchanged. ``equiv`` proved the patched layout equal to the netlist
synthesized from the new RTL, and ``rtl`` that netlist equal to the RTL.

The release run (``signoff run signoff/rxfe.toml --release``, run release-5)
on the same build ended as follows (21 min). Its record check compared the
run's figures with the ``runs/signoff.csv`` that closing-5 had written.
The mutants that survive are 4, 13, 15 and 17 over all modules, and 96 and
102 in control logic, of which 15 and 102 are held-open regional enables
that only the gate-count testbench sees (design review, Surviving mutants).

::

    PASS  mutants      2 of 2 items passed, 1113 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Continuous integration passed on a clean clone of the release commit with an
empty home folder in 16 min 9 s, the metal-fix step (base rebuilt, patch,
spare check of the patched layout) taking 303 s of it.

Masks
-----

``make compare-gds`` flattened the GDS of release 1.2 (rebuilt) and of
closing-5 and compared them shape by shape on every layer (174 s). Nine
layers changed, all of them metal or via::

    19/0     M1 drawing         shapes     1493604    1493606       16       18
    20/0     M2 drawing         shapes      916234     916245       84       93
    21/0     V1 drawing         shapes     2555355    2555357       16       18
    25/0     V2 drawing         shapes      320565     320572       30       37
    30/0     M3 drawing         shapes      614428     614453       65       90
    35/0     V3 drawing         shapes      105606     105614        7       15
    40/0     M4 drawing         shapes      197738     197753       12       27
    45/0     V4 drawing         shapes       56157      56159        0        2
    50/0     M5 drawing         shapes       81892      81895        0        3
    ok   base_layers_changed: 0

The M1 and V1 shapes are the spares' input pins leaving their tie nets and
joining the new ones. ``make compare-gds-bad`` swapped one LVT cell for its
SLVT twin in a copy and saw the comparison fail on layers 97/0 and 98/0.
``make lef-pins`` found the 247 pins of the closing-5 LEF equal to those of
release 1.2's LEF, which the base's own flow wrote, and its bad case, a pin
moved by one track, failed.

Before and after
----------------

Release 1.2 is closing-3. Power and drop are estimates on the abstract SRAM
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (closing-3)
     - Release 1.2.1 (closing-5)
   * - Synthesized cells (reference netlist)
     - 59,918
     - 59,922
   * - Placed cells, utilization
     - 67,253, 56.2%
     - 67,253, 56.2%
   * - Spare logic cells used, left
     - 0, 861
     - 2, 859
   * - Setup at SS, func / shift
     - +35.5 / +897.1 ps
     - +35.5 / +897.1 ps
   * - Hold at FF, both modes
     - +6.5 ps
     - +6.5 ps
   * - ``clk_core`` insertion SS / FF, skew SS / FF
     - 315.2 / 186.3, 32.4 / 20.4 ps
     - 315.2 / 186.3, 32.4 / 20.4 ps
   * - ``clk_adc``, ``clk_bb``, ``clk_scan`` insertion at SS
     - 141.8, 147.5, 325.0 ps
     - 141.8, 147.5, 325.0 ps
   * - Regional gate spread SS / FF, gated share
     - 5.5 / 5.7 ps, 93.0%
     - 5.5 / 5.7 ps, 93.0%
   * - Power at the workload, static drop
     - 39.55 mW, 0.47%
     - 39.55 mW, 0.47%
   * - Wire length
     - 327,520 um
     - 327,551 um
   * - Mutants, all / control (main testbench alone)
     - 27 (26) of 30, 18 (17) of 20
     - 27 (26) of 30, 19 (18) of 20
   * - Testbench runs, line / branch coverage
     - 11, 99.8% / 99.8%
     - 12, 99.8% / 99.8%

The slack, clocks and power round to the same values, since the patch
touched seven nets of the counter's enable and the timing of every path
through them has more than 200 ps to spare.

Next full spin
--------------

Run spin-1 cloned the release commit into a fresh folder and ran ``make gds
views-spin`` (2 min 40 s) and then ``make signoff-spin`` (22 min), the flow of the new RTL from
synthesis to GDS judged by ``signoff/rxfe_spin.toml`` with release 1.2's pins,
pin order and outline kept. Every check but one passed, and every project
check passed. The record check failed because ``runs/signoff.csv`` had no row
for the spin's configuration::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxfe_spin: run once with --record, and commit it
    SIGNOFF FAIL rxfe_spin (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Run spin-2 repeated ``make signoff-spin`` on the same build with
``SIGNOFF_FLAGS=--record``, which wrote the spin's rows into
``runs/signoff.csv``. It ended SIGNOFF PASS (28 passed, record
not compared) with every project check passing, in 21 min 27 s. The spin is not released. Its figures
beside those of release 1.2.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (closing-5)
     - Full spin (spin-1)
   * - Placed cells, utilization
     - 67,253, 56.2%
     - 67,370, 56.2%
   * - Setup at SS, func / shift
     - +35.5 / +897.1 ps
     - +39.8 / +871.5 ps
   * - Hold at FF, both modes
     - +6.5 ps
     - +9.3 ps
   * - ``clk_core`` insertion SS / FF, skew SS / FF
     - 315.2 / 186.3, 32.4 / 20.4 ps
     - 301.7 / 179.9, 19.1 / 13.8 ps
   * - ``clk_adc``, ``clk_bb``, ``clk_scan`` insertion at SS
     - 141.8, 147.5, 325.0 ps
     - 128.6, 169.2, 311.5 ps
   * - Regional gate spread SS / FF, gated share
     - 5.5 / 5.7 ps, 93.0%
     - 6.2 / 6.6 ps, 93.0%
   * - SLVT share
     - 5.1%
     - 4.8%
   * - Spare logic cells, reach
     - 859 free (2 used), 18.1 um
     - 861 free, 18.1 um
   * - Power at the workload, static drop
     - 39.55 mW, 0.47%
     - 39.85 mW, 0.47%
   * - Wire length
     - 327,551 um
     - 319,475 um

A full spin moves every cell, so its base layers differ from release 1.2's
everywhere, and it is judged without ``base_layers`` kept.

Not checked
-----------

DRC ran on the command's 55 sampled windows of 273, and LVS traced metal to
the cells' pins without device extraction. The decap has no capacitance or
leakage in the kit's views. The GDS comparison counts a shape drawn twice on
one side once. The mirrored placement and routing over the block at a chip
level remain untried.
