Release 1.2
===========

Release 1.2 is commit 37d0555. It has the function, ports, outline and pins
of release 1.1, and adds the base for metal-only fixes: spare cells, decap,
fixed pins, chains ordered by leaf net and the fix stage (records Spare
cells and fixed pins, Decap in the empty rows, Scan chain order by clock
leaf, Metal-only fix trial).

Closing run
-----------

Run closing-3 cloned the release commit into a fresh folder and ran ``make
signoff SIGNOFF_FLAGS=--record``. That rebuilt release 1.1's layout from
commit 85e088f for the frozen check, the block from the RTL to GDS and its
views, ran the whole sign-off, which rewrote ``runs/signoff.csv``, and every
project check, all of which passed. The lock check had no lock to compare
in the clone's folder. The whole run took 27 min 44 s.

::

    PASS  frozen       3 of 3 items passed, 350 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  power        6 of 6 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 987 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxfe: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The release run (``signoff run signoff/rxfe.toml --release``, run release-3)
on the same build ended as follows. The mutants that survive it are those of
release 1.1: 4, 15, 17 and 30 over all modules, and 96, 102 and 108 in
control logic, of which 15 and 102 are held-open regional enables that only
the gate-count testbench sees.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The LEF of closing-3 has the 247 pins of release 1.1's LEF, each with the
same shapes, layers and ports; the comparison read both abstracts, release
1.1's written by ``make views`` in its rebuild from 85e088f.

Its ``final.def`` hashes to ``2b284efa...95bf812b``, the value that
``flow/base_def.sha256`` holds for 37d0555, and the same as the build in the
working copy before the release commit.

Before and after
----------------

Release 1.1 is closing-2. Cells by kind come from ``scripts/cell_kinds.py``
on the final DEF of each (release 1.1 as rebuilt from 85e088f, which has the
same hash as its release build), hold buffers by cause from ``make
timing-paths`` on the same layouts, and the other figures from the sign-off
report and the project checks of each closing run. Power and drop are estimates on
the abstract SRAM views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (closing-2)
     - Release 1.2 (closing-3)
   * - Spare cells
     - none
     - 943 (861 logic, 82 ties), 126.1 um2
   * - Decap cells
     - none
     - 22,425, 5,578.5 um2
   * - Fill cells
     - 332,191, 9,408.8 um2
     - 139,004, 3,780.0 um2
   * - Hold buffers
     - 3,397, 275.4 um2
     - 2,323, 193.8 um2
   * - Hold buffers by cause: chain hops, ports, within a region, between
     - 1,408, 341, 1,525, 123
     - 281, 343, 1,556, 143
   * - Clock cells
     - 578, 108.6 um2
     - 541, 107.7 um2
   * - Other logic
     - 63,474, 10,076.0 um2
     - 63,446, 10,082.7 um2
   * - Placed cells (no taps, fill, decap)
     - 67,449
     - 67,253
   * - Utilization (no fill, decap)
     - 56.0%
     - 56.2%
   * - Setup at SS, func / shift
     - +37.6 / +899.0 ps
     - +35.5 / +897.1 ps
   * - Hold at FF, both modes
     - +9.9 ps
     - +6.5 ps
   * - ``clk_core`` insertion SS / FF, skew SS / FF
     - 308.9 / 183.4, 32.9 / 22.0 ps
     - 315.2 / 186.3, 32.4 / 20.4 ps
   * - ``clk_adc`` insertion SS / FF
     - 103.2 / 60.4 ps
     - 141.8 / 80.0 ps
   * - ``clk_bb`` insertion SS / FF
     - 143.3 / 82.7 ps
     - 147.5 / 84.8 ps
   * - ``clk_scan`` insertion SS / FF
     - 318.5 / 187.5 ps
     - 325.0 / 190.6 ps
   * - Regional gate spread SS / FF
     - 5.4 / 5.7 ps
     - 5.5 / 5.7 ps
   * - Gated share, SLVT share
     - 93.0%, 4.4%
     - 93.0%, 5.1%
   * - Power at the workload
     - 39.46 mW
     - 39.55 mW
   * - Static drop VDD / VSS
     - 0.47% / 0.40%
     - 0.47% / 0.40%
   * - Wire length
     - 335,633 um
     - 327,520 um

The wire is 2.4% shorter because the chains are shorter, and the record
check of a plain ``make signoff`` failed on that until ``--record`` took the
new value. Hold at FF lost 3.4 ps, because the decap takes sites where the
shift round of the timing ECO put hold buffers (design review E1). It stays
above the 6 ps that flat timing at a chip level has read worse than a block
alone.

Not checked
-----------

DRC ran on the command's 55 sampled windows of 273, and LVS traced metal to
the cells' pins without device extraction. The decap has no capacitance or
leakage in the kit's views. The mirrored placement and routing over the
block at a chip level remain untried.
