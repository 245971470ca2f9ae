Release 1.3
===========

Release 1.3 is the 1.2 GHz grade of RXFE: ``clk_core`` at 833 ps, with the
function, ports, pins, outline and every other target of release 1.2.1
held. It is a full spin of the RTL. The plan's Change record gives each RTL
change and its reason, and the design review round Release 1.3 change reads
it for faults.

Trial at 833 ps
---------------

Run trial-1 laid out release 1.2.1's RTL with only the period changed
(commit c546a76: both modes' constraints at 833 ps, and the tree stage
writing its failing endpoints). It reached global route. Synthesis estimated
the period met with 1 ps to spare. Before repair at the clock trees, 138
setup endpoints failed at SS. ``scripts/trial_endpoints.py`` sorted the tree
stage's endpoint report (``cts_tree.endpoints.tsv``) by class and unit:

.. list-table:: trial-1, failing endpoints at SS before repair
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Between regions
   * - configuration fanout
     - 33
     - -53.6
     - -743.1
     - 33
   * - channel-filter products and adder trees
     - 61
     - -40.4
     - -578.4
     - 47
   * - halfband adder trees
     - 29
     - -59.0
     - -456.4
     - 4
   * - mixer multipliers
     - 3
     - -59.2
     - -84.2
     - 0
   * - energy detection
     - 12
     - -15.7
     - -79.6
     - 5
   * - SRAM read and write paths
     - 0
     -
     -
     -
   * - regional gate enables
     - 0
     -
     -
     -

By unit, ``chsel`` held 94 of the endpoints (-1,321.5 ps in total), HB2 17,
HB3 to HB5 9, HB1 3 (its input from ``sample_unpack``), the mixer 3 and
energy detection 12. The configuration fanout is ``bw`` from ``cfg_regs``
into the rotation sums of chsel stage B, through the angle product and pick
decode. The paths between regions are mostly from registers on the ungated
clock into the chsel stages behind ``g_chsel``.

The enable paths of the regional gates had slack at the trees:

.. list-table:: trial-1, setup slack of the enable paths at SS before repair (ps)
   :header-rows: 1

   * - Region
     - Into the enable register
     - Register to the gate's enable pin
   * - ``g_hb1``
     - +58.8
     - +362.2
   * - ``g_hb2``
     - +111.0
     - +357.1
   * - ``g_primary``
     - +123.0
     - +422.5
   * - ``g_chsel``
     - +43.4
     - +390.2
   * - ``g_energy``
     - +135.1
     - +471.6
   * - ``g_record``
     - +169.8
     - +247.9

After repair the trial met 833 ps: +22.3 ps at SS after the trees and +19.1
ps at global route, with 262 setup repair cells and 6.1% SLVT cells.

RTL
---

Three changes, none of which adds a cycle at a port (plan, Change record):
chsel's stage B picks are registered with their pair, each chsel lane has its
own one-hot stage D select and fresh-slot flags, and the mixer's tree
register sits one carry-save level earlier. Synthesis gave 12,795 registers
(127 more) and 12,470.0 um2 (98.2 um2 more).

A middle register in the carry-save trees of HB2 to HB5 was tried first,
with one more cycle in each. Synthesis gave 15,557 registers and 13,396.8
um2, and the floorplan stopped at once::

    core 200.448 x 125.280 um = 25112.1 um2, 1.60:1, expected utilization 61.2%
    Error: expected utilization 61.2% is outside 56% +/- 2 points on the fixed outline

The halfband trees therefore stay with sizing, as do chsel's constant
products and energy detection.

Tests at both grades
--------------------

The locked main testbench ran on the new RTL at 833 and 941 ps (run
tests-3). At 941 ps all twelve runs pass. At 833 ps ten pass, and reset_adc
and reset_bb fail on constants of the 941 ps grade inside the testbench:

* reset_adc searches 64 ``clk_adc`` edges for one that puts ``clk_core`` at
  a given lag behind A1. Fifteen core periods are 12.495 ns and two
  converter periods 12.5 ns, so at 833 ps the lag barely moves, and the run
  stops before its first reset::

      [2795.0 ns] ERROR converter release: no clk_adc edge gives clk_core lag 0.062

* reset_bb expects B9 above d = 0.618 ns and B11 above d = 0.294 ns, the
  interface's thresholds at 941 ps. At 833 ps they lie above every d, so the
  RTL gives B8 and B10 at every phase::

      [2344.0 ns] ERROR baseband release, d 0.494 ns: first beat at B10, expected B11

The same two runs fail on release 1.2.1's RTL at 833 ps, which the
trial's bench run showed. They are listed in ``signoff/pending``.

Three checks of the project's own cover what these runs cannot:

* ``make check-reset-release`` (run reset-1) drives the Reset release table
  at both grades over phase sweeps: 441 cases at 833 ps, 445 at 941 ps. Every
  count holds. The core release's first transfer comes at the 25th to 28th
  ``clk_bb`` edge after C1 at 833 ps (the 25th in 10 of 383 phases) and at
  the 26th to 29th at 941 ps. The locked testbench's reset_core expects 26
  to 29 at either grade, and passes at 833 ps only because its two phases
  give the 26th and 27th. Its bad case, one more synchronizer stage behind
  the baseband reset, fails with 52 misses.
* ``make check-release121`` (run cmp-1) simulates release 1.2.1's RTL beside
  the new one: chsel alone under a sweep of bandwidth changes and core
  resets, and the whole block under every run of the main testbench, ports
  compared at each ``clk_bb`` edge. No port differs at 833 ps (886,664 core
  cycles) or 941 ps (851,116). The chsel lane outputs differ only while
  ``sub_valid`` is low after a bandwidth change (design review S1). Its bad
  case, an inverted pick bit, differs in 2,532 cycles.
* The gate-count testbench now has ranges at both grades (run sim-3): long
  simulations at 833 ps and at exactly 1/1.2 GHz, with 52 steady cases each,
  and every bench event 24 times. The ranges are in the plan's Gate
  activity. With ``g_chsel`` held open it fails at 833 ps. The harness and
  traces of sim-3 are not in the repository; the gate-count testbench checks
  its ranges at six windows and 11 events in every run.

The clear-channel latency at the worst bandwidth is 3,316 ns at 833 ps and
3,309 ns at 941 ps, against 4 us, and the input rate 640 Msps at both.

Layout runs
-----------

Run spin-3 laid out the new RTL with the flow of release 1.2.1 and ran
``make signoff`` on it in the working copy. Sign-off timing passed (setup
+21.1 ps at SS, hold +10.0 ps at FF, 42.42 mW), and only the two testbench
runs above, the checks that need every run, and the record failed. Two flow
changes followed, each tried on its own in a working copy:

* The spare flop on ``clk_adc``. In spin-3 it sat in a cluster 3.8 um from
  the converter column, and ``clk_adc`` took 120.2 ps at SS through a tree
  of three levels below its mux (88.6 to 91.0 ps there). Placed beside the
  converter register nearest its cluster, it gave 125.0 ps. A run with no
  spare flop on ``clk_adc`` at all still built three levels (88.1 to 89.7
  ps). The depth is the tree builder's for about 139 sinks in a 72 um
  column, not the spare flop's, so the spare stays beside the register and
  the insertion is recorded, well inside 350 ps.
* Decap and hold. Decap goes in before routing, and the routed timing
  rounds then put hold buffers where sites were left. A round that repairs
  hold now first frees the decap within 4 um (in x and y) of each failing
  endpoint, and fill takes what the buffers leave. In the shift round 37
  endpoints were short by up to 11.3 ps, 428 decap cells were freed, and 41
  buffers mended them, where spin-3's shift round took 273. The first
  functional round freed 11 cells for one endpoint. 21,534 decap cells stay.

Closing run
-----------

Run closing-6 cloned commit fa67908 into a fresh folder next to the lock and
ran ``make signoff SIGNOFF_FLAGS=--record`` (29 min 4 s). That built the
block from the RTL to GDS, rebuilt release 1.2 from 37d0555 for its pins and
outline (DEF equal by hash), wrote the views, ran the whole sign-off, which
rewrote ``runs/signoff.csv``, and then every project check and the LEF pin
comparison with release 1.2, each with its bad case. Every project check
passed, and the LEF's 247 pins equal release 1.2's.

::

    OPEN  bench        16 of 18 items passed, 247 s
    PASS  slack        42 of 42 items passed, 258 s
    PASS  frozen       3 of 3 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 692 s
    OPEN  gatesim      20 of 24 items passed, 866 s
    PASS  power        6 of 6 items passed, 941 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN rxfe (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Each open item is a row of ``signoff/pending``: reset_adc and reset_bb in
bench and gatesim, and coverage and mutants, which need every run to pass.
The same function checks at 941 ps passed on closing-6's build (run
function-941, ``signoff run signoff/rxfe_941.toml --only
lock,design,bench,coverage,mutants,gatesim`` in the clone, 12 min): 18 of 18
bench items, coverage 99.8% of lines and branches, mutants 27 of 30 (26 by
the main testbench) and 19 of 20 (18), and all 24 gate-level items, every
run on the synthesized and the final netlist from every start. Run mut-13
had found the same on spin-3.

::

    PASS  bench        18 of 18 items passed, 120 s
    PASS  coverage     12 of 12 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 731 s
    SIGNOFF PARTIAL rxfe_941 (not signed off): 6 passed; not run: size, equiv, rtl, ...

At the trees, before repair, closing-6 had 48 failing endpoints with a total
of -875.9 ps, against 138 and -1,941.7 ps in trial-1. The classes that the
RTL changes aimed at are gone (configuration fanout) or nearly so (the
mixer, one endpoint at -0.2 ps). The halfband trees, left to sizing, hold
30 of them, and the worst, -131.6 ps, starts at one pre-sum bit of HB2
placed away from its tree. Repair and routing closed them all: +15.4 ps
after the trees, +2.8 ps at global route and +19.3 ps on the routed layout
by the flow's own extraction, +31.3 ps by sign-off's.

The release run (``signoff run signoff/rxfe.toml --release``, run release-6,
17 min 31 s) on the same build treats nothing as open. Its record check
compared the run's figures with the ``runs/signoff.csv`` that closing-6 had
written.

::

    ERROR coverage     1 of 2 items passed, 120 s
    FAIL  bench        16 of 18 items passed, 126 s
    ERROR mutants      0 of 1 items passed, 176 s
    PASS  slack        42 of 42 items passed, 226 s
    FAIL  gatesim      20 of 24 items passed, 749 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rxfe (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Continuous integration passed on a clean clone of 4ee4582 with an empty home
folder in 14 min 12 s: the function checks at 941 ps (318 s), the testbench
at 833 ps with its pending runs (77 s), the flow to placement, both
equivalence proofs, the trial patch on the rebuilt release 1.3 (175 s), the
project's own checks (52 s) and the early constraint checks.

Worst paths
-----------

``make timing-paths`` on the routed layouts, with each layout's own
constraints and the flow's parasitics (release 1.2.1 from its closing run,
closing-5, at 941 ps). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.2.1 at 941 ps
     - Release 1.3 at 833 ps
   * - func, setup at SS
     - +30.3, ``cfg_regs.bw`` to ``chsel.b_sum_i``
     - +19.3, ``energy_detect.s3_power`` to ``window``
   * - func, hold at FF
     - +6.8, ``sample_unpack.smp_q`` to HB1 ``pre_sum``
     - +10.0, history word to its scan input
   * - shift, setup at SS
     - +897.8, ``rst_core_n`` to its synchronizer
     - +773.0, ``rst_core_n`` to its synchronizer
   * - shift, hold at FF
     - +6.8, as in func
     - +10.0, as in func

The next four setup paths of release 1.3 at SS run into chsel's filter
products (``c_rot`` to ``d_high``, +23.4 and +24.6 ps). At release 1.2.1 the
worst were the bandwidth and the angle count into the rotation sums, which
the registered picks took away. Hold buffers number 2,294 (189.2 um2): 279
for shift, 358 at ports, 1,482 within a region and 175 between regions,
against 2,323 at release 1.2.1.

The enable paths of the regional gates on the routed layout, at SS in mode
func:

.. list-table::
   :header-rows: 1

   * - Region
     - Into the enable register, 1.2.1 / 1.3 (ps)
     - Register to the gate's enable pin, 1.2.1 / 1.3 (ps)
   * - ``g_hb1``
     - +203.5 / +206.9
     - +549.4 / +413.7
   * - ``g_hb2``
     - +201.8 / +220.8
     - +548.7 / +481.2
   * - ``g_primary``
     - +254.1 / +129.5
     - +531.8 / +434.2
   * - ``g_chsel``
     - +229.7 / +179.5
     - +495.6 / +392.5
   * - ``g_energy``
     - +307.3 / +246.8
     - +542.7 / +460.9
   * - ``g_record``
     - +329.4 / +269.1
     - +457.5 / +425.8

The enable reaches its gate within the cycle with at least 392 ps to spare,
although the trunk delivers the gate's clock early.

Power and drop
--------------

Sign-off's power at the workload, at 833 ps, is 42.40 mW against the goal
of 44.0 mW: 12.74 mW in the macros, 16.17 mW sequential, 7.26 mW in the
clock network, 6.23 mW combinational, 1.11 mW of it leakage. Release 1.2.1
gave 39.55 mW at 941 ps. The rise is in the ungated clock and its flops,
which switch 13% more often, since every sample still makes the same
accesses. The worst static drop is 0.52% (3.65 mV). Both rest on the
abstract SRAM models and are estimates. The gated share of ``clk_core``
flops is 92.8%, so no more gating was needed.

Not run or not judged
---------------------

* The 833 ps grade is not signed off. The release run on closing-6's build
  fails on the open items, as a release run must with any item open.
* Coverage, mutants and gate-level simulation are judged at 941 ps only.
* The comparison with release 1.2.1 is by simulation. The equivalence
  checker gave no verdict on the two RTLs.
* The reset release window of the core at 833 ps was measured by the
  project's own testbench (reset-1), which also checks it, so that row
  guards only against later change.
* DRC is the sign-off command's sample of windows, and LVS traces wiring to
  the cells' pins without device extraction, as at earlier releases.
