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

Testbench at 833 ps
-------------------

The main testbench's three reset runs held constants of the 941 ps grade, so
at 833 ps reset_adc stopped before its first reset and reset_bb expected the
wrong counts (section Tests at both grades). They now take their
expectations from the period. Only these lines of ``tb/rxfe_tb.sv`` differ
from release 1.2.1's file, and ``tb/vectors`` is unchanged:

* reset_bb computes its two d thresholds by the interface's formulas from
  the bench's own ``clk_bb`` period (2.50075 ns, 300 ppm off 2.5 ns) and the
  core period, with the 1 ps band kept. They are 0.6188 and 0.2965 ns at 941
  ps, where the constants 0.618 and 0.294 ns stood, and 0.8348 and 0.8365 ns
  at 833 ps. The three cases at 941 ps (d of 0.080, 0.386 and 0.861 ns)
  expect B8 and B10, B8 and B11, and B9 and B11, as before.
* reset_adc no longer searches the ``clk_adc`` edges for a core phase. It
  holds ``clk_core`` low once, for less than a core period, so that the
  first core edge after A1 falls in the middle of the wanted eighth of a
  period, and fails when the measured lag misses that eighth. No search can
  serve at exactly 1/1.2 GHz, where two converter periods are 15 core
  periods and the lag never moves. All 24 cases run at the same eight lags
  and four phases. The run simulates 51 us at 833 ps and 52 us at 941 ps.
* reset_core expects the first beat at the 25th to 28th ``clk_bb`` edge
  after C1 at 833 ps and at the 26th to 29th at 941 ps.
* A period outside 1% of 0.833 or 0.941 ns fails the run at its start::

      [0.0 ns] ERROR no speed grade has a clk_core period of 0.9000 ns, only 0.941 and 0.833 ns

The whole change against release 1.2.1 (``git diff d083e42 -- tb/rxfe_tb.sv``):

.. code-block:: diff

    diff --git a/tb/rxfe_tb.sv b/tb/rxfe_tb.sv
    index ed9593b..b92b33b 100644
    --- a/tb/rxfe_tb.sv
    +++ b/tb/rxfe_tb.sv
    @@ -1350,19 +1350,16 @@ module rxfe_tb;
         real width_ns;
         real core_lag_ns;
     
    -    // Start from the clk_adc edge that puts the first clk_core edge after A1 in the eighth of a core period
    -    // centred on core_lag periods. A1 comes covered + 2 edges after it, as the pulse falls after the next.
    +    // Hold clk_core low once so that its first edge after A1 lags A1 by core_lag of a core period. A search
    +    // over clk_adc edges does not serve at 833 ps, where two converter periods are 15.006 core periods and the
    +    // lag hardly moves. A1 comes covered + 2 edges after the edge below, as the pulse falls after the next.
         if (core_lag >= 0.0) begin
    -      bit placed = 1'b0;
    -      for (int tries = 0; tries < 64 && !placed; tries++) begin
    -        real ahead;
    -        real lag;
    -        @(posedge clk_adc);
    -        ahead = $realtime + (covered + 2) * ADC_PERIOD - last_edge_ns[1];
    -        lag = 1.0 - (ahead / core_period - $floor(ahead / core_period));
    -        placed = lag >= core_lag - 0.0625 && lag < core_lag + 0.0625;
    -      end
    -      if (!placed) fail($sformatf("converter release: no clk_adc edge gives clk_core lag %0.3f", core_lag));
    +      real ahead;
    +      real lag;
    +      @(posedge clk_adc);
    +      ahead = $realtime + (covered + 2) * ADC_PERIOD - last_edge_ns[1];
    +      lag = 1.0 - (ahead / core_period - $floor(ahead / core_period));
    +      hold_core(core_period * (core_lag - lag - $floor(core_lag - lag)));
         end
     
         align_to(0, fall_phase);
    @@ -1387,6 +1384,10 @@ module rxfe_tb;
         core_lag_ns = $realtime;
         @(posedge clk_core);
         core_lag_ns = $realtime - core_lag_ns;
    +    if (core_lag >= 0.0 && (core_lag_ns < (core_lag - 0.0625) * core_period ||
    +                            core_lag_ns >= (core_lag + 0.0625) * core_period))
    +      fail($sformatf("converter release: clk_core %0.3f ns after A1, placed for %0.3f of a period", core_lag_ns,
    +                     core_lag));
     
         wait_restart(2500);
         run_live(300);
    @@ -1418,6 +1419,12 @@ module rxfe_tb;
             else converter_release(0, between_edges[k % 4][0], between_edges[k % 4][1], (k + 0.5) / 8.0);
       endtask
     
    +  // SPEED GRADES
    +  // +period_ns must lie within 1% of a grade's clk_core period, which also takes 1/1.0625 GHz and 1/1.2 GHz.
    +  localparam real GRADE_PERIODS [2] = '{0.941, 0.833};
    +  localparam int CORE_FIRST_BEAT [2] = '{26, 25};  // first beat after a core reset, earliest clk_bb edge after C1
    +  int grade = -1;
    +
       real release_c1_ns = 0.0;
       real release_c3_ns = 0.0;
       real release_d_ns = 0.0;
    @@ -1441,6 +1448,8 @@ module rxfe_tb;
         int  beat_edge = 0;
         int  ready_expected [2];
         int  beat_expected [2];
    +    real ready_threshold = BB_PERIOD - 2.0 * core_period;
    +    real beat_threshold = 2.0 * BB_PERIOD - 5.0 * core_period;
     
         align_to(2, 0.3);
         rst_bb_n = 1'b0;
    @@ -1486,10 +1495,10 @@ module rxfe_tb;
         end
     
         // Where d lies within a picosecond of a threshold, either count is allowed.
    -    ready_expected[0] = (release_d_ns < 0.618 + 0.001) ? 8 : 9;
    -    ready_expected[1] = (release_d_ns < 0.618 - 0.001) ? 8 : 9;
    -    beat_expected[0] = (release_d_ns < 0.294 + 0.001) ? 10 : 11;
    -    beat_expected[1] = (release_d_ns < 0.294 - 0.001) ? 10 : 11;
    +    ready_expected[0] = (release_d_ns < ready_threshold + 0.001) ? 8 : 9;
    +    ready_expected[1] = (release_d_ns < ready_threshold - 0.001) ? 8 : 9;
    +    beat_expected[0] = (release_d_ns < beat_threshold + 0.001) ? 10 : 11;
    +    beat_expected[1] = (release_d_ns < beat_threshold - 0.001) ? 10 : 11;
         $display("[%0t] baseband release, d %0.3f ns: cfg_ready high at B%0d, first beat at B%0d", $time, release_d_ns,
                  ready_edge, beat_edge);
         if (release_d_ns < 0.0) fail("baseband release: no clk_core edge after B3");
    @@ -1569,8 +1578,9 @@ module rxfe_tb;
                          (next_bb <= release_c3_ns) ? 7 : 6));
         if (tie && ready_edge != 6 && ready_edge != 7)
           fail($sformatf("core release: cfg_ready high at clk_bb edge %0d after C1, expected 6 or 7", ready_edge));
    -    if (beat_edge < 26 || beat_edge > 29)
    -      fail($sformatf("core release: first beat at clk_bb edge %0d after C1, expected 26 to 29", beat_edge));
    +    if (beat_edge < CORE_FIRST_BEAT[grade] || beat_edge > CORE_FIRST_BEAT[grade] + 3)
    +      fail($sformatf("core release: first beat at clk_bb edge %0d after C1, expected %0d to %0d", beat_edge,
    +                     CORE_FIRST_BEAT[grade], CORE_FIRST_BEAT[grade] + 3));
         wait_restart(2500);
         check_release_write();
         run_live(500);
    @@ -2364,6 +2374,12 @@ module rxfe_tb;
         if (!$value$plusargs("test=%s", test_name)) test_name = "";
         void'($value$plusargs("error_limit=%d", error_limit));
         $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    +    foreach (GRADE_PERIODS[k])
    +      if (core_period >= 0.99 * GRADE_PERIODS[k] && core_period <= 1.01 * GRADE_PERIODS[k]) grade = k;
    +    if (grade < 0) begin
    +      fail($sformatf("no speed grade has a clk_core period of %0.4f ns, only 0.941 and 0.833 ns", core_period));
    +      finish_bench();
    +    end
     
         case (test_name)
           "bandwidth":   test_bandwidth();

``make check-bench-reset-bad`` (run bad-1, 2 s) runs each reset run at 833
ps on a copy of the RTL with one fault, and passes only when the run fails
on that release. Three copies have one more synchronizer stage behind the
converter, core or baseband reset. The core reset's copy fails on
``cfg_ready`` alone, because its first beats stay inside the window, so a
fourth copy writes the input FIFO's first word after a flush two
``clk_adc`` edges late, which only the first beat's window sees. It is part
of ``checks-bad`` and of CI::

    [2906.0 ns] ERROR converter release over 2 edges: first word kept at clk_adc edge 7, expected 6
    [3519.0 ns] ERROR core release: cfg_ready high at clk_bb edge 7 after C1, expected 6
    [2769.0 ns] ERROR core release: first beat at clk_bb edge 31 after C1, expected 25 to 28
    [1754.0 ns] ERROR baseband release, d 0.076 ns: cfg_ready high at B9, expected B8
    [1754.0 ns] ERROR baseband release, d 0.076 ns: first beat at B11, expected B10

Run func-833 judged the function checks at 833 ps on the new testbench
(``signoff run signoff/rxfe.toml --only lock,design,bench,coverage,mutants``)
and run func-941 the same at 941 ps. Both pass every run. Coverage is 99.8%
of lines (982 of 984) and of branches (440 of 441) at both grades, and the
mutant draw and its survivors are those of 941 ps: 27 of 30 caught (26 by
the main testbench) and 19 of 20 (18), with 4, 17, 31 and 96 surviving for
the reasons in the design review (Surviving mutants).

Gate activity
-------------

The figures of the 833 ps grade in the plan came from run sim-3, whose
harness stayed out of the repository. ``make gate-activity`` now measures
them with a testbench of its own (``tests/gate_activity_tb.sv``), which
drives the ports through 52 steady streaming cases and 24 rounds of the
gate-count testbench's 11 events at 0.833 ns, exactly 1/1.2 GHz, 0.941 ns
and exactly 1/1.0625 GHz, and writes the table of ranges. It takes 15 s.
``make gate-activity-bad`` gives it a log cut in half and passes only when
the script rejects it (22 misses).

Run sim-4 gave every 833 ps figure of the plan again. At exactly 1/1.2 GHz
some ranges are a pulse narrower. At 0.941 ns every range lies inside the
941 ps table, and at exactly 1/1.0625 GHz it reaches the table's outer
values, with one exception. ``g_primary`` passes 960 pulses in some windows
at code 3, one below the 961 of sim-1, so the plan now reads 960 to 967::

    clk_core 0.9411764706 ns: 52 steady cases, every window of 1,000 edges in 12,000 ns counted from 4,000 ns after the last restart
    code 3     13  152763  903 to 904 (752 to 754)  601 to 603 (450 to 453)  960 to 967  1,000  126 to 133  384 to 403

The gate-count testbench's 941 ps range still starts at 961, and it accepts
that period by its 1% rule. The sign-off runs it at 0.941 ns, where sim-4
saw no fewer than 961.

Sign-off at 833 ps
------------------

Run closing-7 cloned commit a401d81 into a fresh folder next to the lock and
ran ``make signoff SIGNOFF_FLAGS=--record`` (24 min 29 s). Between fa67908
and a401d81 only the testbench, the project's checks, CI and the documents
changed, so the flow rebuilt the layout of closing-6: the ``final.def``
hashes are equal (2ff0ad36...), every figure of the layout, timing, power
and drop is closing-6's, and the record left ``runs/signoff.csv`` unchanged.
Sign-off ended SIGNOFF PASS with 29 checks passed, and every project check
and the LEF pin comparison with release 1.2 (247 pins equal) passed, each
with its bad case.

::

    PASS  bench        18 of 18 items passed, 212 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  coverage     12 of 12 items passed, 226 s
    PASS  frozen       3 of 3 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 867 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rxfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 833 ps coverage is 99.8% of lines and branches, and the mutant check
reads 90% over all modules (27 of 30, 86.7% by the main testbench alone,
against the bar of 85%) and 95% in control logic (19 of 20, 90.0% by the
main testbench, against 70%). The gate-level runs on the synthesized and
final netlists pass all 24 items.

The release run (``signoff run signoff/rxfe.toml --release``, run
release-7, 18 min 19 s) on the same build treats nothing as open and
compared the run's figures with ``runs/signoff.csv``. It ended SIGNOFF PASS
with 30 checks passed::

    PASS  bench        18 of 18 items passed, 135 s
    PASS  coverage     12 of 12 items passed, 244 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 834 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

After the fix stage's make was mended (run record Metal-only fix on release
1.3), run closing-8 ran ``make signoff`` without ``--record`` on a clean
clone of 17ab36c (29 min). It rebuilt the same ``final.def`` (2ff0ad36...)
and ended SIGNOFF PASS with 30 checks passed, the record compared, and
every project check and the LEF pin comparison passed with their bad cases.
Nothing that the release ships differs between a401d81 and 17ab36c.

Continuous integration passed on a clean clone of 17ab36c with an empty home
folder in 15 min 42 s: the function checks at 833 ps with coverage and
mutants (328 s), the testbench at 941 ps (70 s), the flow to placement, both
equivalence proofs, the trial patch on the rebuilt release 1.3 (188 s), the
project's own checks with the testbench's reset bad cases and the gate
activity measurement (87 s), and the early constraint checks (184 s).

Not run or not judged
---------------------

* At commit fa67908 the 833 ps grade was not signed off. The release run on
  closing-6's build failed on the open testbench items, as a release run
  must with any item open. Closing-7 and release-7 sign it off at a401d81.
* The main testbench's reset_adc now stretches one low phase of
  ``clk_core`` before each case to set the core's lag behind A1. The lags
  are therefore set, not met by the clocks' own drift, and sit in the middle
  of their eighths.
* The gate-count testbench keeps 961 as the lowest ``g_primary`` count at
  code 3 for the 941 ps grade, which its 1% rule applies to 1/1.0625 GHz as
  well, where sim-4 saw 960. Sign-off runs it at 0.941 ns only.
* The gate activity testbench reads six internal gated nets and the cascade's
  restart, and drives hashed converter words, not the main testbench's.
  The counts came out the same for every case, which is observed, not
  proved, to hold for any data.
* The comparison with release 1.2.1 is by simulation. The equivalence
  checker gave no verdict on the two RTLs.
* The reset release window of the core at 833 ps was measured by the
  project's own testbench (reset-1), which also checks it, so that row
  guards only against later change.
* DRC is the sign-off command's sample of windows, and LVS traces wiring to
  the cells' pins without device extraction, as at earlier releases.
