Metal-only fix on release 1.3
=============================

From release 1.3 a metal-only fix starts from release 1.3's routed layout.
``BASE_REV`` is now fa67908, the commit that holds release 1.3's flow, and
the default patch is a function-neutral trial on that layout
(``flow/patches/eco_trial_13.patch``, built in ``build/eco_trial``). The
pins of release 1.2 stay the chip's, so the full flow's sign-off keeps
release 1.2's layout (``PINS_REV``, 37d0555) for its frozen check and for
the LEF pin comparison. ``make signoff`` builds and checks that base with
``BASE_REV`` set to ``PINS_REV`` on a make of its own. The trial is not
released.

Base
----

``make base`` exported fa67908 into ``build/base/fa67908/src`` and built it
to GDS in 3 min 25 s (run eco-3). ``make base-hash`` then took the line of
fa67908 from the ``final.def`` of release 1.3's closing run, a clean clone of
fa67908 built by ``make signoff``, and kept the lines of the older bases. The
rebuilt DEF hashes to the same value::

   base fa67908d7df1...: final.def equals the released one (2ff0ad36...71ce8982)

``make base-bad`` appended one line to the rebuilt DEF and saw the
comparison fail::

   the base fa67908d7df1... differs from the release: 7923cabb..., released 2ff0ad36...

Release 1.2's base, rebuilt in the same folder with ``BASE_REV=37d0555``
(3 min 32 s), still matches its line (``2b284efa...95bf812b``). ``make
lef-pins BASE_REV=37d0555`` with release 1.3's own abstract as ``LEF_NEW``
found its 247 pins equal to release 1.2's, and the bad case, one pin moved
by a track, failed.

Patch
-----

Synthesis of the release 1.3 RTL mapped the write address counter of
``cfg_regs`` differently from release 1.2's netlist, so the trial keeps its
intent (bit 6 from a spare XOR2 and a spare flop, the carry terms of bits 8
and 9 from spares) on the gates that now carry it. The counter's XOR of
bit 6 is folded into an AO221, which gives the inverted sum from the inverted
carry into bit 5 and the ``QN`` outputs of bits 5 and 6. A spare NOR2 makes
the carry into bit 6 on a new net (``eco_carry_6``), and the spare XOR2 of
it with bit 6's ``QN`` drives the AO221's net. The carry terms of bits 8 and
9 are now an AND2 (carry into bit 9) and an OR2 (inverted carry into bit 10)
rather than a NAND2 and a NOR2, so they move to the cluster's AND2 and OR2.

The counter now sits at about (129, 50) um. Cluster 13 is the nearest, 12 to
17 um from bit 6's flop, and its first spare flop is on a leaf of the free
clock, the old flop's region. The next clusters, 21 and 12, are 16 to 22 um
away and have no free-clock flop, and cluster 40, the old trial's, is 25 um
away.

.. list-table::
   :header-rows: 1

   * - Old cell
     - Role
     - Spare
     - Distance
   * - ``_069032_`` (AO221x1)
     - inverted sum of bit 6
     - ``spare_13_xor2_0`` (XOR2x1), with ``spare_13_nor2_0`` for the carry
       into bit 6
     - 13.9 um, 16.1 um
   * - ``u_cfg_regs.write_address[6]`` (SDFHx1, leaf 27 of the free clock)
     - bit 6
     - ``spare_13_flop_0`` (SDFHx1, leaf 35 of the free clock)
     - 14.6 um
   * - ``_069030_`` (AND2x2)
     - carry term of bit 8
     - ``spare_13_and2_0``
     - 12.2 um
   * - ``_085723_`` (OR2x2)
     - carry term of bit 9
     - ``spare_13_or2_0``
     - 12.2 um

As before, each spare takes its inputs by ``release`` from the cluster's
tie nets, and the old cells keep their places and inputs with their outputs
open. The spare flop takes the old flop's ``D``, ``SI`` and ``SE`` and drives
its ``QN`` net, which holds the next chain flop's ``SI``.

``make metal-eco`` made 21 edits on 16 nets in 21 s, and no other wire
changed. The router needed four passes (1, 1, 1 and 0 markers).

::

   cells_changed 0
   nets_created 1
   nets_rerouted 16
   other_nets_changed 0
   other_nets_total 75815

.. list-table:: Nets rerouted, wire length without vias and worst slack through each
   :header-rows: 1

   * - Net
     - Pins before / after
     - Wire, base / trial (um)
     - Setup at SS, base / trial (ps)
     - Hold at FF, base / trial (ps)
   * - ``_013618_`` (inverted carry into bit 5)
     - 5 / 6
     - 1.7 / 24.3
     - +140.0 / +60.3
     - +81.3 / +91.3
   * - ``_008340_`` (bit 5 ``QN``)
     - 6 / 7
     - 2.4 / 26.2
     - +279.7 / +193.8
     - +21.0 / +31.5
   * - ``eco_carry_6`` (new)
     - 0 / 2
     - 0 / 3.2
     - / +349.6
     - / +80.6
   * - ``_008341_`` (bit 6 ``QN``)
     - 7 / 8
     - 4.6 / 25.6
     - +263.0 / +167.0
     - +24.3 / +29.4
   * - ``_013625_`` (inverted sum of bit 6)
     - 2 / 2
     - 0.8 / 18.4
     - +414.4 / +349.6
     - +55.7 / +71.1
   * - ``_061714_`` (next state of bit 6)
     - 2 / 3
     - 0.5 / 20.4
     - +288.7 / +246.2
     - +34.5 / +40.3
   * - ``_002122_`` (scan input of bit 6)
     - 4 / 5
     - 2.4 / 22.3
     - +589.0 / +557.7
     - +19.0 / +21.3
   * - ``net586`` (scan enable)
     - 25 / 26
     - 24.5 / 40.0
     -
     -
   * - ``_013420_`` (bit 8)
     - 5 / 6
     - 5.4 / 22.3
     - +313.9 / +254.2
     - +44.6 / +53.6
   * - ``_013621_`` (carry into bit 8)
     - 4 / 5
     - 1.4 / 18.4
     - +140.0 / +60.3
     - +59.6 / +68.6
   * - ``_013623_`` (carry into bit 9)
     - 4 / 4
     - 1.9 / 17.6
     - +140.0 / +60.3
     - +71.7 / +85.5
   * - ``_013624_`` (inverted carry into bit 9)
     - 3 / 4
     - 0.4 / 17.7
     - +140.0 / +60.3
     - +76.8 / +100.4
   * - ``_008344_`` (bit 9 ``QN``)
     - 4 / 5
     - 2.2 / 18.9
     - +381.3 / +350.1
     - +17.1 / +24.5
   * - ``_032971_`` (inverted carry into bit 10)
     - 4 / 4
     - 1.3 / 17.5
     - +140.0 / +60.3
     - +59.2 / +74.8
   * - tie nets of cluster 13 (two)
     - 25, 24 / 20, 18
     - 20.4 / 20.5
     -
     -

The trial's slack comes from the stage's own report, the base's from the
same query on the base's database and parasitics. The worst setup path
through the changed nets runs from ``write_address[1]`` to
``write_address[15]`` along the carry chain, which now goes out to cluster 13
and back twice, at the AND2 and at the OR2. It lost 79.7 ps and keeps
+60.3 ps at SS. The worst hold path runs from ``cfg_fifo.rd_data[1]`` into
the spare flop's scan input (+21.3 ps at FF). The total wire grew from
326,950 um to 327,193 um, and the vias from 622,903 to 623,007.

Sign-off
--------

``make signoff-fix`` (``SIGNOFF_FIX_CONFIG=signoff/rxfe_eco.toml``, run
eco-5) took 32 min 30 s, of which the sign-off run took 25 min. The
configuration now takes release 1.3's rebuilt layout and synthesized netlist
as ``base`` and names ``design.json``. The pending list holds the same six
rows for ``rxfe_eco`` as for ``rxfe``, with the same reasons, for the
reset_adc and reset_bb runs of the locked testbench at 833 ps.

::

   PASS  slack        42 of 42 items passed, 252 s
   PASS  frozen       3 of 3 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  rtl          7 of 7 items passed, 1503 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxfe_eco: run once with --record, and commit it
   SIGNOFF FAIL rxfe_eco (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Every other check passed, and bench, coverage, mutants and gatesim failed
only on their pending rows. ``frozen`` found the base layers, pins and outline
unchanged, with no cell added, removed, resized or moved and 16 nets
rerouted. ``equiv`` proved the patched layout equal to release 1.3's
synthesized netlist, and ``rtl`` that netlist equal to the RTL, with 878 of
39,631 points resting on 20,000 random cycles. The record check had no row
for ``rxfe_eco``, since the fix configuration had never run whole.

Run eco-6 was the same target with ``SIGNOFF_FLAGS=--record`` on the same
layout, 25 min 52 s in all and 17 min 42 s for the sign-off run. It wrote the
15 figures of ``rxfe_eco`` into ``runs/signoff.csv`` beside those of
``rxfe`` and ended open on the pending rows alone, with every check
otherwise as in eco-5::

   PASS  frozen       3 of 3 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 388 s
   OPEN  gatesim      20 of 24 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 1062 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxfe_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on the patched layout in eco-5 and again in
eco-6, each with its bad case, the floorplan check on the base's placement.
The scan check shifted all 16 chains their length, so the spare flop carries
the chain where the old flop stood. The spare check found the 5 spares of the patch
used and connected as it says, and 938 spares left (1.25% of placed cells,
farthest row point 18.12 um from a cluster). ``make lef-pins`` found the 247
pins of the trial's LEF equal to release 1.3's, and the bad case failed.

.. list-table:: Slack and figures, sign-off
   :header-rows: 1

   * - Figure
     - Release 1.3 (closing run)
     - Trial (eco-5)
   * - Setup at SS, func
     - +31.3 ps
     - +31.3 ps
   * - Hold at FF, func and shift
     - +9.9 ps
     - +9.9 ps
   * - Timed endpoints
     - 51,957
     - 51,961
   * - Wire length
     - 326,950 um
     - 327,193 um
   * - Power at the workload (estimate)
     - 42.40 mW
     - 42.40 mW

The worst paths of the block do not pass the patch. The four more endpoints
are the spare flop's.

Masks
-----

``make compare-gds`` compared release 1.3's GDS, rebuilt, with the trial's
in 165 s at a peak of 840 MB (eco-5, and the same table in eco-6). Every
base layer was equal, and thirteen metal and via layers changed::

   19/0     M1 drawing         shapes     1512514    1512513       41       40
   20/0     M2 drawing         shapes      929104     929120      206      221
   21/0     V1 drawing         shapes     2559994    2559993       41       40
   25/0     V2 drawing         shapes      323596     323608       76       88
   30/0     M3 drawing         shapes      618852     618907      168      223
   35/0     V3 drawing         shapes      105148     105174       15       41
   40/0     M4 drawing         shapes      197588     197679       29      120
   45/0     V4 drawing         shapes       56524      56551        3       30
   50/0     M5 drawing         shapes       82468      82568        5      105
   55/0     V5 drawing         shapes       13563      13587        0       24
   60/0     M6 drawing         shapes       25329      25389        0       60
   65/0     V6 drawing         shapes       29803      29819        0       16
   70/0     M7 drawing         shapes        8238       8262        0       24
   ok   base_layers_changed: 0

The trial on release 1.2 stopped at M6 and V5. Here the 12 to 16 um hops to
cluster 13 took M6 and M7 as well. ``make compare-gds-bad`` swapped one LVT
inverter for its SLVT twin and the comparison failed on 97/0 and 98/0.

Continuous integration
----------------------

``make ci-fix`` on a fresh clone of the branch (run eco-4) rebuilt the base
to its hash, applied the patch and ran the spare check with it in 3 min
46 s, with 0 misses. Its patched DEF has the same hash as the working copy's
(``aef01e90...``).

Sign-off at 833 ps
------------------

Once the testbench's reset runs took their expectations from the period, run
eco-7 ran ``make signoff-fix`` in the clean clone of a401d81 that closing-7
had used (30 min 32 s). It rebuilt the base from fa67908 to the released
hash, applied the trial patch (16 nets routed, none of the other 75,815
changed, the patched DEF again ``aef01e90...``), and the sign-off of the
patched layout by ``signoff/rxfe_eco.toml`` ended SIGNOFF PASS with its
record compared against eco-6's rows::

    PASS  gatesim      24 of 24 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed with its bad case, and ``compare-gds`` found only
M1 to M7 and V1 to V6 changed. The target still failed, at its last step:
the base's views, which the LEF pin comparison reads, stopped on a missing
``flow/patches/eco_trial_13.patch``. The fix stage's command-line variables
reached the base's own make through the environment, and the base's commit
holds no such patch. eco-6 had not met this, because the base's views were
already in its working copy. Commits 6e78fba and aba18de clear those
variables for the base's build and views, and count the base's views as
made only with their stamp. Run eco-8 then made the base's views in the
same clone (31 s) and ran the LEF pin comparison: 247 pins equal, and the
bad case rejected. Run eco-9 ran the whole ``make signoff-fix`` on a clean
clone of 17ab36c (35 min, after closing-8 in the same clone): the base to
its hash, the same patched DEF, rxfe_eco SIGNOFF PASS with 30 checks passed
and the record compared, and every project check, ``compare-gds`` and the
LEF pin comparison passing with their bad cases. The target exited 0.

Not checked
-----------

* The fix configuration has no 941 ps counterpart, so the gate-level runs
  were not judged on the patched layout at 941 ps.
* DRC ran on the command's sample of 55 of 273 windows. The router's own
  check of the whole die found no marker.
* The spare XOR2x1 and NOR2x1 stand where an AO221x1 was, and the old cells'
  inputs still load their nets. The slack above includes both.
* The patch names nets as synthesis named them in release 1.3, so it serves
  only that base. Release 1.2's trial (``eco_trial.patch``) and 1.2.1's patch
  (``dropped_cut.patch``) stay for their own base, 37d0555.
* The ``rxfe_eco`` rows of ``runs/signoff.csv`` are the trial's figures. A
  real fix on this base will be held within 2% of them until it records its
  own.
* eco-6 wrote the views of the trial again before its sign-off run, because
  the clock check of eco-5 had rewritten ``reports/trunk.rst``, which the
  views depend on. The layout and its DEF were not touched.
* ``make signoff`` itself was not run here. Its new steps, release 1.2's base
  and the LEF pin comparison against it, ran on their own as described under
  Base.
