Runs
====

One row per run that reached a stage. Slack is at SS with the functional
constraints (28 ps setup uncertainty, 5% derates); before the clock tree the
clocks are ideal. Area is the cell area without macros, as the stage reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-48
     - synthesis, ``CHSEL_TAPS`` 48
     - +2 (estimate)
     -
     -
     -
     -
     - 71,130 instances, 13,923 um2 with macros
     - ``01_chsel_taps.rst``
   * - synth-32
     - synthesis, ``CHSEL_TAPS`` 32
     - 0 (estimate)
     -
     -
     -
     -
     - 59,803 instances, 12,303 um2 with macros
     - ``01_chsel_taps.rst``
   * - place-1
     - detailed placement, scan stitched
     - -10.1
     - -18.9
     - not run
     - 0.10 (placement)
     - not run
     - 55.8% of a 197.9 x 123.7 um core
     - ``02_first_placement.rst``
   * - route-1
     - GDS and whole sign-off
     - +38.9
     - 0
     - +10.0
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,479 um2, 58.1%
     - ``03_first_signoff.rst``
   * - route-2
     - GDS and whole sign-off, SIGNOFF OPEN
     - +33.6
     - 0
     - +10.1
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,508 um2, 56.2%
     - ``04_signoff_open.rst``
   * - views-1
     - hand-off views of the routed run of 5a7af45, no new layout
     -
     -
     -
     -
     -
     -
     - ``06_views.rst``
   * - route-3
     - GDS and whole sign-off, SIGNOFF FAIL (``port_buffers``)
     - +34.6
     - 0
     - +9.7
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,538 um2
     - ``08_scan_out_buffers.rst``
   * - fifo-1
     - GDS, sign-off of function, crossings and equivalence only
     - +26.7 (flow)
     - 0
     - +9.9 (flow)
     - 0 (global route)
     - 0 (router), DRC not run
     - 10,583 um2, 56.5%
     - ``09_fifo_control.rst``
   * - ci-equiv
     - detailed placement in CI, placed netlist proved equal to the RTL
     - -234.6
     - -1,982.7
     - not run
     - not reported
     - not run
     - 54.4%
     - ``10_placed_equivalence.rst``
   * - route-4
     - GDS, views and whole sign-off, SIGNOFF FAIL (``record`` only: figures
       not yet recorded)
     - +38.1
     - 0
     - +9.1
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,525 um2, 56.3%
     - ``11_closing.rst``
   * - closing-1
     - clean checkout to GDS, views, whole sign-off with ``--record`` and
       every project check, SIGNOFF PASS
     - +38.1
     - 0
     - +9.1
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,525 um2, 56.3%
     - ``11_closing.rst``
   * - power-1
     - sign-off power check alone on the layout of fc8a2f4 (release 1.0)
     - +38.1 (closing-1)
     - 0
     - +9.1 (closing-1)
     -
     -
     - 51.8 mW at the workload
     - ``12_memory_clocks.rst``
   * - gates-1 to gates-3
     - GDS, memory clock gate trials, the first with sign-off clocks, slack
       and power
     - +20.1 to +37.9
     - 0
     - +5.1 to +9.9
     - 0 (global route)
     - 0 (router), DRC not run
     - 39.4 mW (first trial)
     - ``12_memory_clocks.rst``
   * - power-2
     - GDS, views and whole sign-off, SIGNOFF FAIL (``record`` only: release
       1.0 figures recorded)
     - +37.6
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,460 um2, 56.0%, 39.5 mW
     - ``12_memory_clocks.rst``
   * - closing-2
     - clean checkout of 85e088f to GDS, views, whole sign-off with
       ``--record`` and every project check, SIGNOFF PASS; release run PASS
     - +37.6
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,460 um2, 56.0%, 39.5 mW
     - ``13_release_1_1.rst``
   * - spares-1
     - GDS of ee3a4f4, spare cells after global placement; sign-off power
       and IR alone (spares-power), frozen alone (frozen-1)
     - +27.3 (flow)
     - 0
     - +10.0 (flow)
     - 0 (global route)
     - 0 (router), DRC not run
     - 10,597 um2, 56.6%, 39.6 mW
     - ``14_spare_cells.rst``
   * - decap-0
     - GDS of 9b70fc4 (release 1.1's layout), sign-off placement, power,
       IR, routing, DRC, LVS and slack
     - +37.6
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,460 um2, 56.0%, 39.5 mW
     - ``15_decap.rst``
   * - decap-1
     - GDS of 9fa299e, decap in the empty rows before detailed routing,
       same sign-off checks
     - +37.7
     - 0
     - +6.7
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,460 um2, 56.0%, 20,616 decap cells
     - ``15_decap.rst``
   * - order-0
     - GDS and worst paths of 9b70fc4 (release 1.1's layout), sign-off
       slack, clocks and electrical
     - +37.6
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC not run
     - 10,460 um2, 56.0%, 3,397 hold buffers
     - ``16_chain_order.rst``
   * - order-1
     - GDS and worst paths, chains ordered by leaf, sign-off slack, clocks
       and electrical
     - +36.3
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC not run
     - 10,390 um2, 55.7%, 2,425 hold buffers
     - ``16_chain_order.rst``
   * - order-2
     - GDS and worst paths, chains ordered by region and leaf, sign-off
       slack, clocks and electrical
     - +31.2
     - 0
     - +1.3
     - 0 (global route)
     - 0 (router), DRC not run
     - 10,361 um2, 55.6%, 2,211 hold buffers
     - ``16_chain_order.rst``
   * - eco-trial-1
     - metal-only fix of four cells on spares, base ee3a4f4 rebuilt to its
       hash; sign-off frozen, equiv, rtl, routing, slack, drc PASS (not
       released)
     - +35.3
     - 0
     - +9.8
     - not counted (incremental route)
     - 0 (router), DRC pass
     - base cells, none moved, 16 nets rerouted
     - ``17_eco_trial.rst``
   * - closing-3
     - clean checkout of 37d0555 to GDS, views, whole sign-off with
       ``--record`` and every project check, SIGNOFF PASS; release run
       (release-3) PASS
     - +35.5
     - 0
     - +6.5
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,510 um2, 56.2%, 39.5 mW
     - ``18_release_1_2.rst``
   * - eco-trial-2
     - the same patch on release 1.2 (37d0555) rebuilt to its hash; sign-off
       frozen, equiv, rtl, routing, slack, drc PASS; check-scan PASS (not
       released)
     - +35.5
     - 0
     - +6.5
     - not counted (incremental route)
     - 0 (router), DRC pass
     - base cells, none moved, 16 nets rerouted
     - ``17_eco_trial.rst``
   * - eco-checks-1
     - spare check with the patch and GDS comparison by layer on eco-trial-2
       and its base; check-spares, check-spares-bad, compare-gds and
       compare-gds-bad as expected (not released)
     -
     -
     -
     -
     -
     - 4 spares used, 939 left; 11 metal and via layers changed, no base layer
     - ``17_eco_trial.rst``
   * - tests-1
     - testbench run dropped on release 1.2's ``cfg_regs`` (37d0555), before
       the change; BENCH FAIL, 12 checks, as it must
     -
     -
     -
     -
     -
     -
     - ``19_dropped_fix.rst``
   * - tests-2
     - sign-off bench, coverage and mutants on the changed RTL with the
       dropped run and the short converter resets; all PASS
     -
     -
     -
     -
     -
     - 12 of 12 runs, 99.8% / 99.8%, mutants 27 (26) of 30, 19 (18) of 20
     - ``19_dropped_fix.rst``
   * - diff-1
     - release 1.2's synthesized netlist against the new one, by register
       (``make change-registers``)
     -
     -
     -
     -
     -
     - 59,926 and 59,930 cells; 16 register inputs changed, 0 undecided
     - ``19_dropped_fix.rst``
   * - fix-1
     - DROPPED patch on release 1.2 rebuilt to its hash (``make metal-eco``),
       two spares of cluster 12; sign-off of the working copy PASS (30)
     - +35.5
     - 0
     - +6.5
     - not counted (incremental route)
     - 0 (router), DRC pass
     - base cells, none moved, 7 nets routed (2 new), 31.4 um of wire added
     - ``19_dropped_fix.rst``
   * - closing-5
     - clean checkout of ed5c807: release 1.2 rebuilt to its hash, the
       DROPPED patch, views, whole sign-off with ``--record`` and every
       project check, GDS and LEF comparisons with release 1.2, SIGNOFF PASS;
       release run (release-5) PASS
     - +35.5
     - 0
     - +6.5
     - not counted (incremental route)
     - 0 (router), DRC pass
     - 10,510 um2, 56.2%, 39.5 mW; M1 to M5 and V1 to V4 changed
     - ``20_release_1_2_1.rst``
   * - spin-1
     - clean checkout of ed5c807, full flow of the new RTL to GDS and views,
       ``make signoff-spin``; every check but record PASS (no row for the
       spin in ``runs/signoff.csv``)
     - +39.8
     - 0
     - +9.3
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,502 um2, 56.2%, 39.8 mW
     - ``20_release_1_2_1.rst``
   * - spin-2
     - the same build, ``make signoff-spin SIGNOFF_FLAGS=--record``, SIGNOFF
       PASS with every project check (not released)
     - +39.8
     - 0
     - +9.3
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,502 um2, 56.2%, 39.8 mW
     - ``20_release_1_2_1.rst``
   * - trial-1
     - release 1.2.1's RTL with ``clk_core`` at 833 ps (c546a76), to global
       route; failing endpoints before repair sorted by class
     - +19.1 (before repair at the trees -59.2)
     - 0 (before repair -1,941.7, 138 endpoints)
     - +5.5
     - 0 (global route)
     -
     - 56.4%, 6.1% SLVT
     - ``21_release_1_3.rst``
   * - mid-1
     - synthesis of a middle register in the trees of HB2 to HB5; the
       floorplan stopped at 61.2% expected utilization
     -
     -
     -
     -
     -
     - 13,396.8 um2 synthesized, 15,557 registers
     - ``21_release_1_3.rst``
   * - tests-3
     - the locked testbench on the new RTL at 833 and 941 ps: 10 of 12 runs
       pass at 833 ps (reset_adc, reset_bb fail on its 941 ps constants),
       12 of 12 at 941 ps
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - cmp-1
     - ``make check-release121``: release 1.2.1's RTL beside the new one, no
       port differs at 833 or 941 ps
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - sim-3
     - gate activity at 833 ps and at 1/1.2 GHz, 52 steady cases each, for
       the gate-count testbench's ranges
     -
     -
     -
     -
     -
     -
     - plan, Gate activity
   * - reset-1
     - ``make check-reset-release``: the Reset release table at 833 and 941 ps
       over phase sweeps, every count holds; core window 25 to 28 at 833 ps
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - spin-3
     - the new RTL with release 1.2.1's flow, ``make signoff``: timing, power
       and every project check pass; bench items and record fail
     - +21.1
     - 0
     - +10.0
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,690 um2, 56.9%, 42.4 mW, 6.3% SLVT
     - ``21_release_1_3.rst``
   * - mut-13
     - the function checks at 941 ps (``signoff/rxfe_941.toml``) on spin-3's
       RTL and netlists: all pass, 27 of 30 and 19 of 20 mutants
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - spin-4
     - spin-3 with the ``clk_adc`` spare flop beside the converter register;
       a run with no such flop kept the three-level tree
     - +19.3 (flow)
     - 0
     - +10.0 (flow)
     - 0 (global route)
     - 0 (router)
     - ``clk_adc`` 125.0 ps at SS
     - ``21_release_1_3.rst``
   * - spin-5
     - spin-4 with decap freed for hold buffers in the routed rounds
     - +19.3 (flow)
     - 0
     - +10.0 (flow)
     - 0 (global route)
     - 0 (router)
     - 439 decap freed, 41 shift hold buffers in place of 273
     - ``21_release_1_3.rst``
   * - closing-6
     - clean checkout of fa67908: full flow, views, release 1.2 rebuilt for
       pins, whole sign-off with ``--record``, every project check and the LEF
       comparison pass; SIGNOFF OPEN on the pending testbench items
     - +31.3
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,688 um2, 56.9%, 42.4 mW, 6.0% SLVT
     - ``21_release_1_3.rst``
   * - eco-3
     - release 1.3 (fa67908) rebuilt to the hash of its closing run's DEF,
       trial patch ``eco_trial_13.patch`` on five spares of cluster 13
       (``make metal-eco``; not released)
     - +19.3 (flow)
     - 0
     - +10.0 (flow)
     - not counted (incremental route)
     - 0 (router)
     - base cells, none moved, 16 nets routed (1 new), 243 um of wire added
     - ``22_eco_base_1_3.rst``
   * - eco-4
     - ``make ci-fix`` on a fresh clone: base rebuilt to its hash, the trial
       patch and the spare check with it, 0 misses in 3 min 46 s
     -
     -
     -
     -
     -
     - 5 spares used, 938 left
     - ``22_eco_base_1_3.rst``
   * - eco-5
     - ``make signoff-fix`` on eco-3: whole sign-off SIGNOFF FAIL on record
       alone (no row for ``rxfe_eco``), bench, coverage, mutants and gatesim
       open as pending; every project check, compare-gds and lef-pins with
       their bad cases PASS
     - +31.3
     - 0
     - +9.9
     - not counted (incremental route)
     - 0 (router), DRC pass
     - 10,688 um2, 42.4 mW; M1 to M7 and V1 to V6 changed
     - ``22_eco_base_1_3.rst``
   * - eco-6
     - ``make signoff-fix SIGNOFF_FLAGS=--record`` on eco-3: whole sign-off
       SIGNOFF OPEN (25 passed; bench, coverage, mutants and gatesim open as
       pending), ``rxfe_eco`` rows in ``runs/signoff.csv``; every project
       check, compare-gds and lef-pins with their bad cases PASS (not
       released)
     - +31.3
     - 0
     - +9.9
     - not counted (incremental route)
     - 0 (router), DRC pass
     - 10,688 um2, 42.4 mW; M1 to M7 and V1 to V6 changed
     - ``22_eco_base_1_3.rst``
   * - tests-4
     - the main testbench with its reset runs taken from the period, at 833
       and 941 ps: 12 of 12 runs pass at each
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - bad-1
     - ``make check-bench-reset-bad``: reset_adc, reset_core (twice) and
       reset_bb at 833 ps, each fails on its copy of the RTL with a later
       release
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - func-833
     - function checks at 833 ps (``signoff/rxfe.toml``) and at 941 ps
       (func-941, ``signoff/rxfe_941.toml``): every run passes, coverage
       99.8% / 99.8%, 27 of 30 and 19 of 20 mutants at both
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - sim-4
     - ``make gate-activity`` at 0.833 ns, 1/1.2 GHz, 0.941 ns and
       1/1.0625 GHz: sim-3's 833 ps figures again, ``g_primary`` 960 at
       code 3 at 1/1.0625 GHz
     -
     -
     -
     -
     -
     -
     - plan, Gate activity
   * - closing-7
     - clean checkout of a401d81: full flow (``final.def`` equal to
       closing-6's), views, whole sign-off with ``--record``: SIGNOFF PASS,
       29 passed; every project check and the LEF comparison pass
     - +31.3
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,688 um2, 56.9%, 42.4 mW, 6.0% SLVT
     - ``21_release_1_3.rst``
   * - release-7
     - ``signoff run signoff/rxfe.toml --release`` on closing-7's build:
       SIGNOFF PASS, 30 passed, record included
     - +31.3
     - 0
     - +9.9
     -
     - DRC pass
     - 42.4 mW
     - ``21_release_1_3.rst``
   * - eco-7
     - ``make signoff-fix`` on a clean clone of a401d81: base rebuilt to its
       hash, trial patch, whole sign-off of ``rxfe_eco`` SIGNOFF PASS (30
       passed, record compared), every project check and compare-gds pass;
       the LEF pin comparison stopped on the base's views (a spare patch
       leaked into the base's make)
     - +31.3
     - 0
     - +9.9
     - not counted (incremental route)
     - 0 (router), DRC pass
     - 10,688 um2, 42.4 mW; M1 to M7 and V1 to V6 changed
     - ``22_eco_base_1_3.rst``
   * - eco-8
     - eco-7's clone with the base's make mended: the base's views and the
       LEF pin comparison with its bad case, 247 pins equal
     -
     -
     -
     -
     -
     -
     - ``22_eco_base_1_3.rst``
   * - ci-833
     - CI on a clean clone of 17ab36c with an empty home folder: 9 steps
       pass, function checks at 833 ps and testbench at 941 ps among them,
       15 min 42 s
     -
     -
     -
     -
     -
     -
     - ``21_release_1_3.rst``
   * - closing-8
     - clean checkout of 17ab36c (the fix stage's make mended): full flow
       (same ``final.def``), ``make signoff`` with the record compared:
       SIGNOFF PASS, 30 passed; every project check and the LEF comparison
       pass
     - +31.3
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,688 um2, 56.9%, 42.4 mW, 6.0% SLVT
     - ``21_release_1_3.rst``
   * - eco-9
     - ``make signoff-fix`` in closing-8's clone: rxfe_eco SIGNOFF PASS (30
       passed, record compared), every project check, compare-gds and the
       LEF pin comparison pass; the target exits 0
     - +31.3
     - 0
     - +9.9
     - not counted (incremental route)
     - 0 (router), DRC pass
     - 10,688 um2, 42.4 mW; M1 to M7 and V1 to V6 changed
     - ``22_eco_base_1_3.rst``
   * - cmp-31
     - ``make check-mutant-compare`` at 1f704cc, 833 ps: mutants 4, 17, 31
       and 96 print the RTL's ports in all 12 runs from seeds 1 and 2 and
       all ones, and from seeds 1 to 5 and all zeros too; in four states 17
       differs; bad case 98 differs in 8 runs; ``make check-cfg-regs``
       passes and catches 31
     -
     -
     -
     -
     -
     -
     - design review, Surviving mutants
   * - tall-1
     - ``rxfe_tall``, reviewed plan with a 24 um input FIFO gap held to 50%:
       global route
     - +23.5 (tree stage)
     - 0
     - +10.1
     - 6 gcell edges
     -
     - 57.1% at the tree stage
     - Derivative in the tall outline
   * - tall-2a, tall-2b
     - the same gap unblocked (tree stage, scan clock 360.8 ps over 350) and
       held to 80% (global route)
     - +19.0, +22.9 (tree stage)
     - 0
     - +10.0
     - 2b: 73 gcell edges
     -
     - 57.2%, 57.1%
     - Derivative in the tall outline
   * - tall-3a, tall-3b
     - a 36.1 um gap, and the register files at the south corners: global
       route
     - +4.6, +15.2
     - 0
     - +4.9, +5.6
     - 0, 0
     -
     - 57.2%, 57.1%
     - Derivative in the tall outline
   * - tall-4
     - tall-3a to detailed route, stacked macros abutted
     - +15.1
     - 0
     - +4.4
     - 0
     - 3 (router, M4 spacing at macro ends)
     -
     - Derivative in the tall outline
   * - tall-5
     - stacked macros 0.96 um apart, to GDS and views; clock check passes
     - +16.6 (flow)
     - 0
     - +10.3 (flow)
     - 0
     - 0 (router)
     - 10,702 um2, 57.6%, 6.4% SLVT
     - Derivative in the tall outline
   * - tall-signoff-1
     - ``make signoff-tall`` on tall-5 in the working copy: SIGNOFF FAIL on
       the record alone (no row yet), 28 passed; ``check-floorplan`` failed
       on one pin read as on a strap by rounding, fixed in the check
     - +23.9
     - 0
     - +10.3
     -
     - DRC pass (default draw)
     - 42.26 mW, IR 0.41%
     - Derivative in the tall outline
   * - tall-closing-1
     - clean checkout of af430bf with an empty home folder: ``make
       signoff-tall SIGNOFF_FLAGS=--record``, the derivative from the RTL to
       GDS and views (``final.def`` equal to tall-5's, e2cf9555...): SIGNOFF
       PASS, 28 passed; every project check passes with its bad cases;
       42.5 min
     - +23.9
     - 0
     - +10.3
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,702 um2, 57.6%, 42.26 mW, 6.4% SLVT
     - Derivative in the tall outline
   * - tall-release-1
     - ``signoff run signoff/rxfe_tall.toml --release`` on tall-closing-1's
       build: SIGNOFF PASS, 29 passed, record 17 of 17; 45.7 min
     - +23.9
     - 0
     - +10.3
     -
     - DRC pass
     - 42.26 mW
     - Derivative in the tall outline
   * - closing-9
     - clean checkout of 78e5a20 with an empty home folder: plain ``make
       signoff``, release 1.3's full flow to the same ``final.def``
       (2ff0ad36...), SIGNOFF PASS, 30 passed, record compared; every
       project check and the LEF comparison pass; 44.8 min
     - +31.3
     - 0
     - +9.9
     - 0 (global route)
     - 0 (router), DRC pass
     - 10,688 um2, 56.9%, 42.4 mW, 6.0% SLVT
     - Derivative in the tall outline
   * - eco-10
     - ``make signoff-fix`` in closing-9's clone: base fa67908 to the same
       hash, rxfe_eco SIGNOFF PASS (30 passed, record compared), every
       project check, compare-gds and the LEF pin comparison pass; the
       target exits 0; 81.2 min beside the DRC seed runs
     - +31.3
     - 0
     - +9.9
     - not counted (incremental route)
     - 0 (router), DRC pass
     - 10,688 um2, 42.4 mW; M1 to M7 and V1 to V6 changed
     - Derivative in the tall outline
   * - tall-flow-2
     - clean checkout of 78e5a20: ``make flow-tall``, the same ``final.def``
       (e2cf9555...), the layout of the DRC seed runs; 3.5 min
     -
     -
     -
     -
     -
     -
     - Derivative in the tall outline
   * - ci-1.4
     - CI on a clean clone of 9377eef with an empty home folder: 11 steps
       pass, the derivative's flow to placement with its floorplan check
       and bad cases and its early check among them; 40 min 49 s beside
       five DRC seed runs that took the other cores
     -
     -
     -
     -
     -
     -
     - Derivative in the tall outline
   * - drc-t
     - ``make -j3 drc-seeds-tall`` on tall-flow-2's layout: the drc check
       alone under 16 seeds, each PASS with no marker outside the stock
       classes; 219 of 273 windows drawn, 54 never
     -
     -
     -
     -
     - DRC pass (16 draws)
     -
     - Derivative in the tall outline
   * - drc-w
     - ``make drc-seeds`` (in parts, then whole) on closing-9's layout of
       release 1.3: the drc check alone under 16 seeds, each PASS with no marker outside the stock
       classes; 220 of 273 windows drawn, 53 never
     -
     -
     -
     -
     - DRC pass (16 draws)
     -
     - Derivative in the tall outline
   * - ci-1.4b
     - CI on a clean clone of 54cf54a with an empty home folder, alone on
       the machine: 11 steps pass in 30 min 14 s, the derivative's two steps
       taking 5 min 41 s of it at the end
     -
     -
     -
     -
     -
     -
     - Derivative in the tall outline
   * - ci-1.4c
     - CI on a clean clone of e81769d, the derivative's steps in a lane
       beside the project checks and the early check: 11 steps pass in
       21 min 34 s, alone on the machine
     -
     -
     -
     -
     -
     -
     - Derivative in the tall outline
   * - duty-2
     - enable duty of the flop banks at 833 ps, workload on release 1.3's
       RTL, priced on power-13: the 15 best banks save 6.89 mW, 6.83 mW net
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - power-13
     - sign-off power check alone on release 1.3's layout rebuilt at 2625853
       (final.def 2ff0ad36): 42.40 mW (estimate)
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - power-14
     - sign-off power check alone on release 1.4's rxfe_tall rebuilt at
       2625853 (final.def e2cf9555): 42.26 mW (estimate)
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - trunk-0
     - rxfe_tall on release 1.3's RTL to the shift ECO, trunk root wire 0.16
       um wide: stopped on the scan clock, 356.7 ps, after the old balancing
       gave the core branch a 20 ps cell
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - trunk-1
     - as trunk-0 with balancing to the latest flop, to GDS: clk_core 309.8
       ps, scan 319.2 ps at SS
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - r15-1 to r15-5
     - rxfe with bank gates, tree stage trials (gate placement, gate cells,
       balancing)
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - r15-6
     - rxfe with bank gates to GDS: clk_core 329.1 ps, scan 338.9 ps, power
       33.06 mW (estimate)
     - +26.4
     -
     - +7.6
     -
     -
     -
     - Release 1.5
   * - r15t-1 to r15t-3
     - rxfe_tall with bank gates, tree stage trials
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - r15-7, r15t-4
     - both outlines to GDS with the scan fanout buffer and the tree stages'
       estimate margin; the layouts of the sign-off runs (same final.def)
     - +19.6, +19.4 (flow)
     -
     - +10.0, +9.2 (flow)
     - none
     - no router violation
     -
     - Release 1.5
   * - r15-signoff-1
     - make signoff SIGNOFF_FLAGS=--record in the working copy at 4065ab8:
       SIGNOFF PASS, 29 passed, every project check passing
     - +26.9
     -
     - +8.6
     -
     - pass
     - 10,744 um2
     - Release 1.5
   * - tall-r15-signoff-1
     - make signoff-tall SIGNOFF_FLAGS=--record in the working copy at
       ae0180e: SIGNOFF PASS, 28 passed, every project check passing
     - +28.3
     -
     - +8.9
     -
     - pass
     - 10,742 um2
     - Release 1.5
   * - ci-1.5a
     - CI on a clean clone of 4065ab8 with an empty home folder, beside a
       sign-off run: 11 steps pass in 33 min 19 s
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - sim-5
     - make gate-activity at 833, 1/1.2 GHz, 941 ps and 1/1.0625 GHz on
       release 1.5's RTL: the bank gates' pulses while streaming and at the
       events
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - closing-10
     - make signoff SIGNOFF_FLAGS=--record on a clean checkout of ae0180e
       with an empty home folder: final.def 94c92835 as r15-signoff-1,
       SIGNOFF PASS (28 passed, lock not applicable outside the lock folder's
       parent), every project check passing, 49.6 min
     - +26.9
     -
     - +8.6
     -
     - pass
     - 10,744 um2
     - Release 1.5
   * - release-10
     - signoff run signoff/rxfe.toml --release on closing-10's build, beside
       the lock folder: SIGNOFF PASS, 30 passed, record 17 of 17
     - +26.9
     -
     - +8.6
     -
     - pass
     -
     - Release 1.5
   * - tall-closing-2
     - make signoff-tall SIGNOFF_FLAGS=--record on a clean checkout of
       b41ee66 with an empty home folder: final.def 1b64bb44 as
       tall-r15-signoff-1, SIGNOFF PASS (28 passed), every project check
       passing, 52.8 min
     - +28.3
     -
     - +8.9
     -
     - pass
     - 10,742 um2
     - Release 1.5
   * - tall-release-2
     - signoff run signoff/rxfe_tall.toml --release on tall-closing-2's
       build: SIGNOFF PASS, 29 passed, record 17 of 17
     - +28.3
     -
     - +8.9
     -
     - pass
     -
     - Release 1.5
   * - drc-w15
     - make drc-seeds on rxfe's release 1.5 layout, seeds 0, 1, 48, 28 and
       18: every run PASS, no marker outside the stock classes; 167 of 273
       windows drawn, 106 never
     -
     -
     -
     -
     - DRC pass (5 draws)
     -
     - Release 1.5
   * - drc-t15
     - make drc-seeds-tall on rxfe_tall's release 1.5 layout, seeds 0, 29, 7
       and 31: every run PASS, no marker outside the stock classes; 150 of
       273 windows drawn, 123 never
     -
     -
     -
     -
     - DRC pass (4 draws)
     -
     - Release 1.5
   * - ci-1.5b
     - CI on a clean clone of afcb876 with an empty home folder, alone on the
       machine: 11 steps pass in 23 min 45 s
     -
     -
     -
     -
     -
     -
     - Release 1.5
   * - ci-1.5c
     - CI on a clean clone of 74a8d56 (specification fixes, documents only)
       with an empty home folder, alone on a new machine: 11 steps pass in
       19 min 42 s
     -
     -
     -
     -
     -
     -
     - Release 1.5
