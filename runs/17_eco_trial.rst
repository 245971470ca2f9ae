Metal-only fix trial
====================

A late fix of release 1.2 changes metal and vias alone. It starts from the
routed database of its base release, connects spare cells in place of the
logic it changes, and routes only the nets whose pins changed. The stage is
``make metal-eco``. It reads a patch (``PATCH``, a file of ``flow/patches/``),
applies it to the base's ``final.odb`` in a folder of its own
(``PATCH_BUILD``, by default ``build/eco_trial``), and writes ``final.odb``,
``final.def``, ``final.spef``, ``final.gds`` and the netlist ``final.v``
there. The trial of this run is not released.

Base
----

``make base`` exports the base commit (``BASE_REV``) with ``git archive`` into
``build/base/<rev>/src``, as for the pin view, and runs the flow's ``make
gds`` there, so the place-and-route tool runs at the pinned 8 threads and
nothing of the working copy takes part. The rebuilt ``final.def`` is then
compared with the SHA-256 that ``flow/base_def.sha256`` holds for that commit,
and a difference stops the stage before any edit. ``make base-hash`` writes
the line of a commit from a released DEF (``RELEASED_DEF``, by default
``build/rxfe/final.def``), so at release 1.2 it runs on the closing run's
build, and only ``BASE_REV``, the ``base`` path of ``signoff/rxfe_eco.toml``
and the new hash line change.

Release 1.2 has no commit yet, so the mechanism was proved on two main
commits, 9b70fc4 (the layout of release 1.1) and ee3a4f4 (spare cells). The
released DEF of each was a ``make gds`` in a working copy at that commit, and
the rebuild was ``make base`` from the export.

.. list-table::
   :header-rows: 1

   * - Base
     - ``final.def`` SHA-256, released and rebuilt
     - Rebuild
     - Other files
   * - 9b70fc4
     - ``55952258...1294f0f0``, equal
     - 3 min 41 s
     - ``synth.v``, ``final.odb``, ``final.spef`` equal
   * - ee3a4f4
     - ``c62f1fa2...44fc2bca42``, equal
     - 3 min 12 s
     - ``synth.v``, ``final.odb``, ``final.spef`` equal

The GDS is not hashed, because KLayout writes the time into every structure
header (948 bytes differ between two equal layouts). ``make base-bad`` appends
one line to the rebuilt DEF and must see the comparison fail. It did::

   the base ee3a4f40f057... differs from the release: 97479fc0..., released c62f1fa2...

Patch and stage
---------------

A patch holds one edit a line, with pins as ``INSTANCE/PIN`` and names as
the DEF writes them.

.. list-table::
   :header-rows: 1

   * - Edit
     - The pin before
     - Effect
   * - ``connect PIN NET``
     - open
     - joins ``NET``
   * - ``release PIN NET``
     - on a net driven by a tie cell
     - leaves the tie net for ``NET``
   * - ``move PIN NET``
     - on any net
     - leaves it for ``NET``
   * - ``disconnect PIN``
     - on a net
     - left open

``flow/metal_eco.tcl`` starts the incremental global route, applies the edits
(lifting dont_touch on the spare, its tie net or a clock net for the edit
alone), destroys the wires of every net that lost or gained a pin, ends the
incremental route and runs the detailed router. No cell is placed or filled.
``scripts/compare_wires.py`` then compares every component and net of the new
DEF with the base's. It fails the stage on a moved, added or removed cell and
on a net whose pins changed outside the patch, and lists the other nets whose
wires changed. ``make patch-wires-bad`` runs it on a small pair of DEFs with a
moved cell and such a net, and passes only on those two misses. A patch line
that does not match its pin (a ``release`` on a pin that is not tied, for
example) stops the stage with the line's pin named.

The first patch (``flow/patches/nand_swap.patch``) swapped A and B of a NAND2
(``_070880_``) on the base 9b70fc4. It rerouted 2 nets in 35 s from base to
GDS and netlist, and no other wire changed. Sign-off passed frozen (3 of 3)
and equiv (6 of 6) on it, and was then killed while available memory was down
to about 1 GB, so its other checks did not run.

Trial patch
-----------

``flow/patches/eco_trial.patch`` rebuilds four cells of the write address
counter of ``cfg_regs`` (``write_address <= write_address + 16'd1``) from
spares on the base ee3a4f4, with the function unchanged.

.. list-table::
   :header-rows: 1

   * - Old cell
     - Role
     - Spare
     - Distance
   * - ``_108192_`` (XOR2x2)
     - next state of bit 6
     - ``spare_40_xor2_0`` (XOR2x1)
     - 16 um
   * - ``u_cfg_regs.write_address[6]`` (SDFHx1, leaf 23 of the free clock)
     - bit 6
     - ``spare_40_flop_0`` (SDFHx1, leaf 14 of the free clock)
     - 17 um
   * - ``_081183_`` (NAND2x1)
     - carry term of bit 8
     - ``spare_12_nand2_0``
     - 7 um
   * - ``_081184_`` (NOR2x1)
     - carry term of bit 9
     - ``spare_12_nor2_0``
     - 6 um

Each spare takes its inputs by ``release`` from the cluster's tie nets, the
old cell's output is disconnected and the spare's output joins that net. The
spare flop takes the old flop's ``D``, ``SI`` and ``SE`` nets and drives its
``QN`` net, which holds the next chain flop's ``SI``, so the chain keeps its
order. The old cells keep their places and inputs with their outputs open.
The old flop thus stays a copy of the register under its RTL name. With its
inputs tied low instead, that name would take a different next state in the
equivalence checks. The plan's spare flops hang on their region's
clock before the trees are built, and cluster 40's first flop is a sink of a
leaf of the free clock, the old flop's region.

The stage made 17 edits on 15 nets and took about 30 s.

::

   cells_changed 0
   nets_rerouted 15
   other_nets_changed 1
   other_nets_total 75825

.. list-table:: Nets rerouted (wire length without vias)
   :header-rows: 1

   * - Net
     - Pins before / after
     - Base
     - Trial
   * - ``_060162_``, ``_060229_`` (XOR inputs)
     - 2 / 3 each
     - 0.3, 0.4 um
     - 18.2, 18.9 um
   * - ``_060230_`` (next state of bit 6)
     - 2 / 3
     - 0.6 um
     - 21.3 um
   * - ``_008245_`` (bit 6 ``QN``)
     - 5 / 5
     - 5.6 um
     - 28.2 um
   * - ``_001173_`` (scan input of bit 6)
     - 4 / 5
     - 4.8 um
     - 26.4 um
   * - ``net606`` (scan enable)
     - 17 / 18
     - 63.7 um
     - 81.6 um
   * - ``_027845_``, ``_028305_``, ``_028306_``, ``_028307_``, ``_008248_``
       (carry terms)
     - one more pin on each but ``_028307_``, whose driver changes
     - 11.1 um
     - 47.9 um
   * - tie nets of clusters 12 and 40 (four)
     - 24 or 25 / 21 to 23
     - 47.6 um
     - 44.9 um

The total wire grew from 337,950 um to 338,103 um, and the vias from 622,899
to 622,964. The router needed four passes (5, 2, 1 and 0 markers, all on
M2). One other net changed. The router took a single M2 patch rectangle off
``net2715`` at (121.689, 42.507), a neighbour of the rebuilt carry terms.
Sign-off's frozen check counts the same 16 nets rerouted. One net in 75,825 is
few enough that the DEF splice, which would hold every other wire, was not
tried.

Sign-off
--------

``signoff run signoff/rxfe_eco.toml --only frozen,equiv,rtl,routing,slack,drc
--out build/signoff/eco_trial`` took 17 min 54 s. A first run with the same
files, before the base folder moved to ``src``, gave the same results in
22 min 53 s at a higher load. The configuration includes
``rxfe_common.toml``, takes the DEF and GDS of ``build/eco_trial`` and the
base's ``synth.v``, and its ``[frozen]`` section starts from the base's
``final.def`` and keeps ``base_layers``, ``pins`` and ``outline``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
     - Notes
   * - frozen
     - PASS, 3 of 3
     - 262 s
     - cells added, removed, resized, moved 0; nets rerouted 16
   * - equiv
     - PASS, 6 of 6
     - 382 s
     - functional mode only, scan outputs not compared
   * - rtl
     - PASS, 7 of 7
     - 1057 s
     - 883 of 39,218 points (``u_chsel.b_sum_i`` and others) rest on 20,000
       random cycles
   * - routing
     - PASS, 6 of 6
     - 735 s
     - router violations 0
   * - slack
     - PASS, 42 of 42
     - 276 s
     - both modes, SS, TT and FF
   * - drc
     - PASS, 3 of 3
     - 750 s
     - 55 of 273 windows, 0 violations, 42,343 stock markers

.. list-table:: Slack, ps
   :header-rows: 1

   * - Figure
     - Base ee3a4f4
     - Trial
   * - Setup at SS, func / shift
     - +35.3 / +893.1
     - +35.3 / +893.1
   * - Hold at FF, func / shift
     - +9.8 / +9.8
     - +9.8 / +9.8
   * - Worst setup through the patched nets (flow, SS)
     -
     - +121.7 (``write_address[0]`` to ``write_address[15]``)
   * - Worst hold through the patched nets (flow, FF)
     -
     - +18.5 (``cfg_wdata[10]`` to ``spare_40_flop_0``, scan input)

The base's figures come from ``signoff run signoff/rxfe.toml -D
build=build/base/ee3a4f4/build/rxfe --only slack`` (42 of 42 passed). The
worst paths of the block do not pass the patch, so its slack figures are those
of the base to the tenth of a picosecond.

Trial on release 1.2
--------------------

Once release 1.2 was cut (commit 37d0555), ``make base-hash`` took the hash
of its closing run's ``final.def`` (``2b284efa...95bf812b``), ``BASE_REV`` and
the base of ``signoff/rxfe_eco.toml`` moved to 37d0555, and the same patch
ran on it as run eco-trial-2. The chains are ordered by leaf net in release
1.2, so the scan input of bit 6 is now ``_001176_``, and that one line of the
patch changed. Every other net and spare of the patch is as on ee3a4f4.
``make metal-eco`` rebuilt the base from the commit in 3 min 54 s, found its
DEF equal to the released one, and applied the patch.

::

   base 37d05556299d...: final.def equals the released one (2b284efa...95bf812b)
   cells_changed 0
   nets_rerouted 15
   other_nets_changed 1
   other_nets_total 74614

The one other net is again ``net2715``. ``signoff run signoff/rxfe_eco.toml
--only frozen,equiv,rtl,routing,slack,drc --out build/signoff/eco_trial_2``
passed all six checks in 15 min, with nothing else running (a first try
beside the release run was killed for memory after the frozen check).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Notes
   * - frozen
     - PASS, 3 of 3
     - base layers, pins and outline 0 changes; cells added, removed,
       resized, moved 0; nets rerouted 16
   * - equiv
     - PASS, 6 of 6
     - functional mode only
   * - rtl
     - PASS, 7 of 7
     - 886 of 39,218 points rest on 20,000 random cycles
   * - routing
     - PASS, 6 of 6
     - router violations 0
   * - slack
     - PASS, 42 of 42
     - setup +35.5 / +897.1 ps (func / shift), hold +6.5 ps, as the base
   * - drc
     - PASS, 3 of 3
     - 55 of 273 windows, 0 violations

``make check-scan BUILD_DIR=build/eco_trial``, with the base's chain listing
copied into that folder, shifted all 16 chains their length, so the spare
flop carries the chain where the old flop stood.

Checks of the patched layout
----------------------------

Run eco-checks-1 ran the spare check and the GDS comparison on the layout of
eco-trial-2 and on its base, release 1.2 (37d0555), with each check netlist
written from that layout's ``final.odb``. The spare check's clock trace now
takes clock nets only, and ``--patch`` (``SPARE_PATCH``) tells it which spares
the patch used.

.. list-table::
   :header-rows: 1

   * - Layout
     - Patch given
     - Spares used / left
     - Logic share
     - Farthest row point
     - Result
   * - base 37d0555
     - none
     - 0 / 943
     - 1.28%
     - 18.12 um
     - 0 misses
   * - eco-trial-2
     - none
     - 0 / 943
     - 1.28%
     - 18.12 um
     - 2 misses (4 outputs connected, 9 inputs off their ties)
   * - eco-trial-2
     - ``eco_trial.patch``
     - 4 / 939 (nand2, nor2, xor2, flop)
     - 1.27%
     - 18.12 um
     - 0 misses, 17 edits found

The used flop was one of the free clock's eight, so that region keeps 7.
``make check-spares-bad`` wrote its cases from each layout, and each case
failed on its own line below. The case with the used output opened again,
written only with a patch, also fails ``patch_edits_not_in_layout``::

   MISS largest_distance_um: 39.89  limit 20, at (202.61, 127.44) from cluster 31
   MISS spare_outputs_connected: 1  spare_0_and2_0 Y on _013199_ (_067918_, _068294_)
   MISS spare_clock_pins_off_regions: 1  spare_0_flop_0 on net5347, net5347 also feeds u_record.u_history.g_bank[2].u_ram.u_macro ce_in
   MISS used_spares_driving_nothing: 1  spare_40_xor2_0 Y

The clock case puts the hold buffer ``hold5612`` on ``clk_core`` and moves
``spare_0_flop_0`` onto its output, a data net. The check of release 1.2
passed that netlist with 0 misses. On the placed layout of the base the case
takes the port buffer ``input1`` instead, and fails the same way.

``make compare-gds`` on the base's GDS and eco-trial-2's ran in 207 s on one
thread with a peak of 828 MB. Every base layer was equal, and eleven metal
and via layers changed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in base
     - In eco-trial-2
     - Removed
     - Added
   * - 19/0 M1
     - 1,493,604
     - 1,493,602
     - 31
     - 29
   * - 21/0 V1
     - 2,555,355
     - 2,555,353
     - 31
     - 29
   * - 20/0 M2
     - 916,234
     - 916,245
     - 164
     - 176
   * - 25/0 V2
     - 320,565
     - 320,571
     - 62
     - 68
   * - 30/0 M3
     - 614,428
     - 614,483
     - 173
     - 228
   * - 35/0 V3
     - 105,606
     - 105,636
     - 33
     - 63
   * - 40/0 M4
     - 197,738
     - 197,819
     - 66
     - 147
   * - 45/0 V4
     - 56,157
     - 56,176
     - 6
     - 25
   * - 50/0 M5
     - 81,892
     - 81,937
     - 22
     - 67
   * - 55/0 V5
     - 13,475
     - 13,481
     - 5
     - 11
   * - 60/0 M6
     - 25,469
     - 25,478
     - 8
     - 17

``make compare-gds-bad`` swaps the first LVT logic cell of the patched GDS
(an ``FAx1`` at 178.740, 64.508 um) for its SLVT twin and must fail. It did,
in 170 s::

   MISS base_layers_changed: 2  97/0 SLVT drawing shapes -0 +1; 98/0 LVT drawing shapes -1 +0

Not checked
-----------

* The project checks other than ``check-scan`` and ``check-spares`` (run
  eco-checks-1) did not run on the trials, and the base's ``chains.txt``
  still names ``u_cfg_regs.write_address[6]`` where the spare flop now
  stands.
* DRC ran on the command's sample of 55 windows. Two of them hold parts of
  the patch (107 to 118 by 29 to 41 um, and 116 to 127 by 39 to 50 um), and
  none holds cluster 40. The router's own check of the whole die passed.
* The proof of the base hash used a working copy's build as the released DEF,
  not a closing run, and both builds ran on this machine with the tool
  versions of ``tools/``. Another tool version will change the DEF and stop
  the stage, as intended.
* The spare XOR2x1 replaces an XOR2x2, and the old cells' inputs still load
  their nets. Neither shows in the slack above.
* The patch names nets as synthesis named them in the base, so it serves only
  that base.
* The GDS comparison counts a shape drawn twice on one side once, compares
  texts by string and place only, and names 31/0 (placement blockages) from
  a fixed entry, because the technology's map gives that layer no number.
