Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second round of cases came later from a
reading of the plan and the requirements. Each row gives the failing case, the
fix that the specification now carries, and the test or run that covers it.
The status column says what has been run on the current design.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - L1
     - high
     - A core reset mid-traffic stops every valid, so every gate closes and the
       synchronously reset flops behind them keep stale taps, thresholds and
       state, or stay unknown from power-up.
     - The registered core reset and every configuration strobe are ORed into
       each gate enable.
     - Bench: non-default thresholds and taps, core reset mid-traffic, defaults
       read back. Four-state run from power-up.
     - passes: config run reads defaults back after a core reset; check-xprop finds no unknown output
       after power-up or after a core reset in mid-traffic; the gate-count bench sees every gate open
       through a core reset and on every configuration strobe
   * - L2
     - high
     - A 1 ns core reset clears the read pointer in less than one converter
       period, so the writer misses it and stale words reach HB1.
     - Reset handshake on every two-clock FIFO (interface, section Resets).
     - Bench: resets of 1, 3 and 10 ns at several phases, sequence checked
       against the model.
     - passes: reset_adc, reset_core and reset_bb runs
   * - L3
     - high
     - A reset of one side in the middle of a configuration packet makes a
       payload word be decoded as a header, or a header as payload.
     - Words carry a first-word bit. A mid-packet header drops the partial
       packet. After a core reset the receiver discards the rest of the packet.
     - Bench: reset of each side at each word position, then a bandwidth packet
       that must apply.
     - passes: reset_core and reset_bb runs
   * - L4
     - high
     - After a core reset the delay-line RAM keeps old powers, so the moving sum
       subtracts what it never added and the flag sticks.
     - Fill counter per macro. While it fills the oldest power reads as zero.
       Sums are zeroed at the restart.
     - Bench: tone, core reset, silence, at 160, 20 and 160 MHz. Four-state run.
     - passes: cca run and check-xprop
   * - L5
     - medium
     - A replay after a bandwidth change or a converter reset streams samples of
       two rates under one code.
     - A break starts a new record that keeps its own code. A replay returns only
       the current record.
     - Bench: 80 MHz, change to 160 MHz, replay 5 us later.
     - passes: replay run
   * - O1
     - high
     - A replay at 160 MHz fills the output FIFO in about 110 ns and live beats are
       dropped.
     - Replay writes only while fewer than 56 words are in use. One holding
       register per live stream.
     - Bench at 160 and 20 MHz, replay mid-stream with ``out_ready`` at 1: no live
       ``disc``, replay ends within about 3.5 us.
     - passes: replay run (3.2 us for 256 words)
   * - O2
     - medium
     - A gate opened only on the subchannel strobe gives one edge per sample, but
       each macro needs eight accesses per sample.
     - The energy gate stays open until the access sequence ends.
     - Bench: eight tones at 160 MHz, every flag against the model, on RTL and
       netlist.
     - passes on the RTL and on the synthesized and final netlists (cca run, gatesim); the gate-count
       bench holds ``g_energy`` to the plan's counts at every code
   * - O3
     - medium
     - A second replay soon after a first streams old samples, a silent hole and
       new samples with no flag.
     - The end of a replay is a break.
     - Bench at 20 MHz: replay, wait 20 us, replay again.
     - passes: replay run
   * - O4
     - medium
     - A long HB2 for full 160 MHz edge rejection puts the flag latency over
       4 us.
     - HB1 and HB2 together are capped at 300 ns of group delay. The plan states
       the edge rejection that gives.
     - Bench: ``cca_latency_ns`` at the worst bandwidth.
     - passes: 3,309 ns at the worst bandwidth for a tone 3% above
       ``THRESHOLD``
   * - B1
     - high
     - Trunk, gate, subtree and scan mux add to about 373 ps with the late
       derate, over the 350 ps insertion limit.
     - Insertion split as mux 45, trunk 100, gate 35, subtree 150 ps.
     - Latency script after the clock tree at SS with derates.
     - passes: 293.5 ps at SS with derates (route-2, check-clocks)
   * - B2
     - high
     - Three 24-bit carry-propagate additions take about 975 ps at SS in LVT.
     - About 670 ps of logic a stage: two carry-propagate additions, or one
       carry-save tree and one addition.
     - Trial synthesis and placement at SS, worst path per unit, SLVT share.
     - passes: WNS -10.1 ps placed, +33.6 ps routed, SLVT 5.4% (route-2)
   * - B3
     - medium
     - In shift mode the scan clock reaches core flops through the trunk about
       140 ps later than converter-side flops.
     - The scan clock's branches to the three root muxes are balanced.
     - Skew script in shift at SS and FF.
     - passes: shift skew 18.4 ps at SS, 31.2 ps at FF (route-2)
   * - B4
     - medium
     - An outline sized at 56% from synthesized area ends near 61% once scan,
       taps, tree and repair are in.
     - The outline is derived from the area after the first clock tree and
       repair, and frozen at RTL freeze.
     - Floorplan check in CI; utilization after the tree and after routing.
     - passes: 56.2% on the routed layout of the re-derived outline (route-2)
   * - B5
     - medium
     - With the history macros and most logic east of centre, the east half is
       at 72% and the west at 31%.
     - The history macros sit along the north edge, west to centre.
     - Floorplan check: utilization per half from the placed DEF.
     - see Status

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - passes: 56.4% west, 56.0% east on the routed layout (route-2)
   * - R1
     - high
     - A side enters reset and clears its pointer while its flush request is
       still in the peer's synchronizer, so the peer sees a non-empty FIFO for a
       cycle and reads a stale word (an old replay command, an old converter
       word).
     - The requesting side holds its pointer until the peer acknowledges, and
       the peer clears its own pointer and stops before acknowledging.
     - Bench: resets of each side at several phases, sequence checked, no
       replay beat without a command.
     - passes: reset_adc, reset_core and reset_bb runs
   * - R2
     - high
     - The window sum is never cleared at a restart, so energy from before a
       bandwidth change stays in it for good and the flag sticks.
     - All sums are zeroed in the same cycle as the fill counters restart.
     - Bench: busy channel, bandwidth change, silence. The flag must fall.
     - passes: cca run
   * - R3
     - high
     - A primary-channel change restarts the energy windows, although the
       channel filters are ahead of the mixer, so an occupied channel reads clear
       for up to 3.2 us.
     - Energy windows restart only at a core reset and a bandwidth change. After
       a bandwidth change the active subchannels read busy until their windows
       are full.
     - Bench: primary change during a busy signal. The flag must not drop.
     - passes: cca run
   * - R4
     - medium
     - A replay with no stored samples sends no beat, so a baseband that waits for
       the end of replay hangs.
     - An empty replay sends one beat with ``replay_end`` and ``empty`` set.
     - Bench: replay right after a break, and two replays back to back.
     - passes: replay run
   * - R5
     - medium
     - After a break the packer pairs an old sample with a new one, and the
       history's first word after a break holds old samples.
     - At a break the incomplete pair and the incomplete history word are
       discarded.
     - Bench: converter reset after an odd number of words, then replay.
     - passes: reset_adc run

Closure round
-------------

The last round came from the first whole sign-off runs, where the open
mutants and the figures that no check judged pointed at gaps in the
specification and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - C1
     - medium
     - The pointer, Gray-code and flush-handshake logic of the three two-clock
       FIFOs is written three times, so a crossing fault has three places to
       hide and a fix must be made three times.
     - One module, ``fifo_side``, serves both sides of every FIFO. The change
       to the frozen RTL is proved equal to the freeze.
     - ``make equiv-frozen``, sign-off crossings and equivalence.
     - passes: run fifo-1
   * - C2
     - medium
     - The regional gates' behaviour is not specified, so an enable held open
       changes no output and no test can tell it from a working one.
     - The plan specifies each gated net's pulses while streaming, when idle
       and for each event (section Gate activity).
     - Gate-count bench: streaming windows per bandwidth code and idle events.
     - passes: gate-count bench on the RTL
   * - C3
     - medium
     - No release latency is specified for the resets, so a converter reset
       released one edge early is not wrong by any rule.
     - The interface gives the edge of the first transfer after each reset
       (section Reset release).
     - Bench: reset_adc, reset_bb and reset_core runs, with an access in the
       first ready cycle.
     - passes: reset runs
   * - C4
     - medium
     - The scan clock's insertion delay is printed but not judged, and it is
       363.6 ps at SS against the 350 ps that holds per domain.
     - The core mux takes ``clk_scan`` straight from the pin, strong buffers
       drive the side branches, and the clock check judges ``clk_scan``.
     - ``check-clocks`` in shift mode at SS and FF.
     - passes: 325.0 / 190.6 ps (closing-3)
   * - C5
     - low
     - The floorplan derives the outline from each netlist, so any change of
       the netlist moves the die that was frozen with the RTL.
     - The outline is a fixed setting, and the floorplan stops outside 56%
       plus or minus 2 points.
     - Floorplan check of die and core sizes.
     - passes: 204.768 x 129.600 um die
   * - C6
     - low
     - Continuous integration proves only the synthesized netlist, not the
       last netlist of its flow.
     - The placed netlist, with scan, lockup latches and repair buffers, is
       proved equal to the RTL with the scan inputs held at 0.
     - ``make equiv-placed`` in CI.
     - passes: CI, placed proof in 24 s

Power round
-----------

The power work of release 1.1 started from the breakdown of release 1.0's
power report (plan, section Power).

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - P1
     - high
     - The macro clocks on ``clk_core`` run at every edge, and the macros'
       views charge their clock energy at each one, so 14.6 mW of release
       1.0's 51.8 mW was macro clock energy, most of it at edges that neither
       read nor wrote.
     - Each macro clock on ``clk_core`` and ``clk_bb`` has a gate of its own
       that passes only the edges of the macro's accesses (interface, section
       Memory clocks).
     - Sign-off power against the goal of 44.0 mW.
     - passes: 39.5 mW (closing-3)
   * - P2
     - medium
     - A memory gate that opens without an access changes only power, so no
       port tells it from a working one.
     - The interface states the pulse rule for every edge, in reset too.
     - Gate-count bench: every edge of each gated macro clock against the
       macro's enable. It fails on all nine gated pins of release 1.0's RTL.
     - passes: gate-count bench on the RTL
   * - P3
     - low
     - The main testbench catches exactly the 26 of 30 mutants that a release
       needs, and it is locked, so one more survivor fails a release.
     - Each new enable is made so that a gate shut at an access loses data
       that the main testbench sees. A gate held open is left to the
       gate-count bench.
     - Sign-off mutants in every whole run.
     - open: 26 of 30 by the main testbench (closing-3), no margin
   * - P4
     - low
     - The status of C4 gave the figures of a rerun, not those of the latest
       closing run.
     - Each status names the run its figures come from, the latest one.
     - None.
     - done

ECO base round
--------------

Release 1.2 adds spare cells, decap, fixed pins and the metal-only fix stage
(plan, section Spare cells and ECOs). These are the cases that its runs
brought up.

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - E1
     - medium
     - The decap takes sites where the shift round of the timing ECO put
       hold buffers, so hold at FF fell from +9.9 ps to +6.7 ps on the
       release 1.1 layout.
     - None in the flow. The margin stays above the 6 ps that flat timing
       at a chip level read worse than a block alone.
     - Sign-off slack.
     - open: +6.5 ps (closing-3)
   * - E2
     - medium
     - A spare flop on the converter tree made the tree builder add a level,
       and ``clk_adc`` insertion rose from 103.2 to 141.8 ps at SS.
     - None. It is inside the 350 ps limit, and the models carry the new
       latency to the chip.
     - ``check-clocks``.
     - passes: 141.8 / 80.0 ps (closing-3)
   * - E3
     - medium
     - A fix that adds routing next to old wires could move them, and a
       moved wire outside the patch would not show in the patch's list.
     - The stage compares every cell and every net's wiring with the base,
       and fails on a moved cell or a net whose pins changed outside the
       patch. Other nets whose wires changed are listed.
     - ``make patch-wires-bad`` in CI, and the trial patch.
     - passes: one other net touched in the trial (eco-trial-2)
   * - E4
     - low
     - The spare check traces a spare clock pin up through any buffer,
       inverter or root mux to a clock port, so a spare on a data net
       buffered from a clock port would pass as ungated.
     - The trace follows clock nets alone: each net on the way is driven by
       a tree buffer or inverter, a clock gate through its clock pin, a root
       mux or a clock port, and feeds only clock pins and tree cells.
     - ``make check-spares-bad``: a spare flop clocked from a buffer that
       takes ``clk_core`` as data must fail.
     - passes (closing-5), fails as it must on the bad case
   * - E5
     - low
     - A replaced flop stays in place with its inputs, as a copy of the
       register under the RTL's name, and its old scan position moves to the
       spare. A spare flop that adds new state is not scanned.
     - Stated in the plan and the integration notes.
     - Trial patch with sign-off equivalence.
     - done

Release 1.2.1 change round
--------------------------

Release 1.2.1 makes ``DROPPED`` also count a write packet cut short by a
header (plan, section Change record). We worked the cases below through
``cfg_regs``, the receiver and the configuration FIFO cycle by cycle. Each
test runs in the testbench run ``dropped`` as the check named in its row.
Every part of a test starts with a read of ``DROPPED``, and D is that value.
In the stimulus the words sent before a baseband reset are given time to
reach the core (20 ns in the tests) before ``rst_bb_n`` falls. The run order
differs from the table's (F10, F11, F12 and F7 before F8 and F9), because a
replay after an output stall needs a restart in between. In F7 the
back-to-back read meets the held cycle only behind a read of four registers,
and F10 and F12 hold the core with reads of two registers, because the
output packer buffers one read beat.

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - F1
     - high
     - A write packet cut by a baseband reset after k of its payload words
       (k from 0 to count - 1) is dropped at the next header, and release
       1.2 records nothing, so the software cannot tell that the write was
       lost. The Resets table also said only that the packet is dropped.
     - The header that cuts a write packet adds one to ``DROPPED``. In
       ``cfg_regs`` the increment also fires for a header taken while the
       packet state is write. The Resets table names the count.
     - ``dropped F1``: header ``0x1004_0000`` and k words of value 1,
       baseband reset, read of ``DROPPED``, for k = 0 to 4. It reads D + 1
       and ``BANDWIDTH`` stays 3 for k below 4. For k = 4 it reads D and
       ``BANDWIDTH`` reads 1.
     - passes: dropped F1
   * - F2
     - medium
     - A header with an unknown opcode that cuts a write packet meets both
       rules, and a reading of the rule as two separate counts adds two.
     - One count per header, whatever the reasons.
     - ``dropped F2``: ``0x1004_0000`` and one word, baseband reset,
       ``0x7000_0000``, read. Again with ``0x7002_0000`` and its two words as
       the cutting header. Each part reads D + 1.
     - passes: dropped F2
   * - F3
     - medium
     - A skip packet (unknown opcode, count 3) cut by a header is a dropped
       partial packet too, and could be counted twice.
     - Only a write packet's cut counts. The skip packet was counted at its
       own header.
     - ``dropped F3``: ``0x7003_0000`` and one word, baseband reset,
       ``0x1000_0000``, read: D + 1. Again with ``0x8001_0000`` as the
       cutting header: D + 2.
     - passes: dropped F3
   * - F4
     - low
     - A cut at saturation could wrap the counter, or a header that both
       cuts and is unknown could add two past 0xFFFE.
     - The cut shares the one saturating increment.
     - ``dropped F4``: unknown headers up to 0xFFFE, a cut write by
       ``0x7000_0000``, read: 0xFFFF. A further cut write by ``0x1000_0000``,
       read: 0xFFFF.
     - passes: dropped F4
   * - F5
     - medium
     - A core reset around the header that cuts a write packet. The header
       may be taken at the last edge before the reset, in the reset, or
       held in the FIFO, and a cut left pending by a baseband reset must
       not count after the core reset.
     - The core reset clears ``DROPPED`` and the packet state, the first
       header after it cuts nothing, and the receiver drops the rest of a
       packet started before it.
     - ``dropped F5``: ``0x1004_0000`` and two words, baseband reset, then
       ``0x7000_0000`` with a core reset of 3 ns swept over 16 offsets
       around it, ``0x1001_0000`` and 2, read: 0, and ``BANDWIDTH`` reads 2.
     - passes: dropped F5
   * - F6
     - low
     - A write with count 0 has no payload, so it must never count as cut,
       while as a header it can cut a write packet.
     - A write with count 0 leaves the packet state idle and cuts like any
       header.
     - ``dropped F6``: ``0x1000_0000``, read: D. Then ``0x1004_0000`` and
       one word, baseband reset, ``0x1000_0000``, read: D + 1.
     - passes: dropped F6
   * - F7
     - medium
     - A header right behind the last payload word waits one cycle for the
       commit, and a cut decided on the delayed header would count a
       complete packet.
     - The packet state is idle from the last payload word, so the held
       header cuts nothing.
     - ``dropped F7``: ``0x1001_0000``, 1 and a read of ``DROPPED`` sent
       back to back with ``cfg_valid`` held: D, and ``BANDWIDTH`` reads 1.
     - passes: dropped F7
   * - F8
     - medium
     - The first text left open whether a read that cuts a write packet
       returns ``DROPPED`` before or after its own cut.
     - The read returns the value with the cut, because the count is
       registered when the header is taken and the value is captured at
       least two cycles later. The interface says so.
     - ``dropped F8``: ``0x1004_0000`` and one word, baseband reset, read:
       D + 1 from that read, and D + 1 from a second read.
     - passes: dropped F8
   * - F9
     - low
     - A replay, or a read with count 0, has no payload and gives no read
       beat, yet as a header it cuts a write packet.
     - Both count the cut. The replay runs as usual.
     - ``dropped F9``: ``0x1004_0000`` and one word, baseband reset,
       ``0x2000_0000``, its end beat, read: D + 1. Again with
       ``0x3000_0000`` as the cutting header: D + 1.
     - passes: dropped F9
   * - F10
     - low
     - A header held back by a pending read or replay could be taken as a
       cut when the hold ends.
     - The packet state is idle while a read or replay holds headers, so a
       held header cuts nothing.
     - ``dropped F10``: ``0x1004_0000`` and one word, baseband reset,
       ``out_ready`` low, read of ``DROPPED`` held by the output FIFO,
       ``0x1000_0000`` behind it, ``out_ready`` high, read. Both reads
       return D + 1.
     - passes: dropped F10
   * - F11
     - low
     - Back-to-back cuts, where the header that cuts one write packet starts
       another that is cut in turn.
     - Each cutting header adds one.
     - ``dropped F11``: ``0x1004_0000`` and one word, baseband reset,
       ``0x1004_0001``, baseband reset, read: D + 2.
     - passes: dropped F11
   * - F12
     - high
     - A baseband reset while the write header is still in the
       configuration FIFO (just sent, or held behind a read or replay)
       flushes the whole packet. No write takes effect and ``DROPPED`` does
       not move, so software that resends only when the count moved loses
       the write. Which words reached the core at the reset depends on the
       FIFO's timing.
     - Must change in the software rule of the change record. The interface
       now says that such a packet is lost without a count and that only a
       read-back shows that a write took effect. ``cfg_regs`` never sees
       the flushed header, so the RTL stays as it is.
     - ``dropped F12``: ``out_ready`` low, read of ``BANDWIDTH`` held by the
       output FIFO, ``0x1001_0000`` and 1 queued behind it, baseband reset,
       ``out_ready`` high, read of ``BANDWIDTH`` and ``DROPPED``: 3 and D.
     - stated in the interface; passes: dropped F12
   * - F13
     - medium
     - The reference model counts only unknown opcodes and applies whole
       packets, so it has no cut and disagrees with the RTL after a
       baseband reset in a write packet.
     - The model's register class must count a cut write packet at the next
       header, one count per header, saturating.
     - ``dropped F1`` to ``dropped F12`` compared with the model.
     - passes: ``model/check_dropped.py``, 42 values

Surviving mutants
~~~~~~~~~~~~~~~~~

With the release 1.3 RTL the draw changed again (run mut-13, the sign-off
command's mutant check at 941 ps, because two runs of the testbench then
failed at 833 ps). Mutant 13 was proved to change no output and was
replaced, and 31 is new. The survivors are 4, 17 and 31 over all modules and
96 in control logic: 27 of 30 caught (26 by the main testbench) and 19 of 20
(18). Once the testbench's reset runs took their expectations from the
period, the check ran at 833 ps as well (runs func-833 and closing-7), with
the same draw, the same counts and the same survivors.

With the release 1.2.1 RTL the sign-off command's mutant draw changed: old
survivor 30 is gone and 13 is new. Run reset_adc now pins the first word kept
after a converter reset of one clk_adc edge (A7) and of none (A8), as the
RXFE interface, section Reset release, gives it, and that catches control
mutant 108. Each survivor left was checked on a copy of the RTL with that one
fault, run through all the testbench runs with every output printed at each
``clk_bb`` edge (each ``clk_scan`` edge in scan mode). The printouts of 4, 13,
17 and 96 equal those of the real RTL in every run. The reasons below say
why. They rest on that comparison and on the reasoning, not on a formal
proof.

From release 1.3 the comparison is a project check, ``make
check-mutant-compare``. Each survivor is patched into a copy of the RTL
(``tests/cases/mutant_N``), and every run of the main testbench that the
sign-off command's bench check takes from ``design.json`` is simulated with
``tests/port_trace_tb.sv`` around the unchanged testbench. It prints every
output port at each edge of ``clk_bb`` and of ``clk_scan``, in scan mode or
not, and the printouts of each copy must equal those of the RTL line by
line. The sign-off command runs its mutants in two states from a random
start, so the runs are two-state too, from two random starts and from all
ones. The RTL's printouts must also agree with a four-state run of it on
every known bit. ``make check-mutant-compare-bad`` runs caught mutant 98
(the commit condition of ``bw`` inverted) in the same way and passes only
when both comparisons fail. Run cmp-31 (commit 1f704cc, 833 ps) gave the
following.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Starts
     - Result
   * - Mutants 4, 17, 31 and 96 against the RTL (``make
       check-mutant-compare``, 1 min 42 s)
     - random seeds 1 and 2, all ones
     - every run equal, 733,918 port lines in the 12 runs of each start
   * - The same, ``MUTANT_COMPARE_STARTS`` widened (3 min 12 s)
     - random seeds 1 to 5, all ones, all zeros
     - every run equal
   * - The RTL in two states against four states
     - every start above
     - every known bit agrees
   * - The same in four states (``MUTANT_COMPARE_STARTS=four``)
     - unknown
     - 4, 31 and 96 equal, 17 differs in all 12 runs
   * - Mutant 98, the bad case
     - random seed 1
     - 8 of 12 runs differ from both printouts of the RTL

In four states mutant 17 leaves ``read_spacing`` unknown from power-up,
since no reset clears it, so the input FIFO is never read and all 12 runs
fail the testbench. That unknown is the simulator's and not the chip's,
whose counter holds 0 to 3 and counts down to 0, as the row below says.

Until this comparison the row of mutant 31 gave the wrong fault. The term
``stage2 | scan_mode`` is the inverse of ``rst_core``, so stuck at 0 it holds
``replay_settle`` in reset at every edge, and in the sign-off command's
mutated netlist the counter's next value is 0 whenever the mutant is on.
Mutant 17 is the same term stuck at 1, which takes the reset away from
``read_spacing``. The comparison runs both as the netlist has them.

``make check-cfg-regs`` catches mutant 31 in a testbench of ``cfg_regs``
behind the core reset synchronizer. Its replay owner raises ``replay_busy``
one or two cycles after ``replay_req``. ``cfg_regs`` allows two, and the
block's owner takes one. With two, the mutant requests a second replay and
answers a read before the first replay ends (24 misses). The same
testbench applies the shortest core reset (the pin low between two
``clk_free`` edges, which the synchronizer turns into a reset over C1 and
C2) at each of 28 cycles of a sequence of commands with either owner, 56
pulses in all, and checks the 18 registers of ``cfg_regs`` that have a
reset at each reset edge and at the release. Each of them is met away from
its reset value by at least one pulse. Its bad cases are mutant 31 and the
counter left outside the reset, and each fails. The sign-off command counts
only testbenches of the top, so 31 stays a survivor of its draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 52 10

   * - Mutant
     - Fault
     - Why it cannot be seen at the ports, or the test that catches it
     - Status
   * - 4 (all)
     - ``u_input_fifo.u_ram_low.read_pending`` stuck at 1, so the register
       file's read data is reloaded at every edge
     - The macro's output changes only at an edge where the read enable is
       high, and the wrapper loads it at the next edge. From reset on, the
       wrapper's read data after edge e equals the macro output before edge
       e, which is what the mutant loads at every edge. Before the first
       read the two differ, and ``sample_unpack`` uses the data only after
       that read.
     - survives, no effect
   * - 13 (all)
     - ``~write`` stuck at 1 in the read-pending term of history bank 2, so
       the bank also reloads after a write
     - The extra load comes at the edge after a write and takes the old
       contents of the written address. Recording is frozen from the start
       of a replay to its last beat, so no write meets a replay fetch, and a
       beat leaves only after the next true load.
     - survives, no effect
   * - 15 (all)
     - ``u_record.activity`` held open
     - Power only. The gate-count bench catches it.
     - caught by the gate-count bench
   * - 17 (all)
     - ``stage2 | scan_mode`` stuck at 1 as the reset condition of
       ``u_sample_unpack.read_spacing``, so the core reset never clears it
     - While ``rst_core`` is high the FIFO read is 0 and ``read_spacing``
       (at most 3) counts down alone to 0 by C3, and no word is available
       before C3, so both versions leave reset in the same state. It shows
       only as X in a four-state run.
     - survives, no effect
   * - 31 (all)
     - ``stage2 | scan_mode`` stuck at 0 as the reset condition of
       ``u_cfg_regs.replay_settle``, so the counter is held in reset and
       stays 0
     - The counter keeps ``command_free`` low for three cycles after
       ``replay_req``, so that no replay or read is served before
       ``replay_busy`` is up. In the block ``replay_busy`` is up from the
       first cycle after the request (``replay_start``) until the replay
       ends. The replay header holds ``word_ready`` low up to the edge that
       raises ``replay_req``, so the next command is taken at the end of
       that cycle at the earliest and finds ``replay_busy`` up. New in the
       draw of release 1.3 (run mut-13). ``make check-mutant-compare``
       finds the printouts equal from every start (run cmp-31).
     - survives at the ports, caught by ``make check-cfg-regs``
   * - 96 (control)
     - The peer's flush request seen as low in ``running_next`` of the
       configuration FIFO's read side
     - The read side's running flag differs only in the cycle after the
       request is first seen. In that cycle the request is still seen, so
       the clear term forces the read load to 0 and clears the valid in both
       versions, and from the next cycle the acknowledge is up in both. The
       order is causal, so it holds at any clock ratio.
     - survives, no effect
   * - 102 (control)
     - ``u_chsel.gate_enable`` held open
     - Power only. The gate-count bench catches it.
     - caught by the gate-count bench
   * - 108 (control)
     - The input FIFO write side's pointers taken as zero at once, so its
       flush request falls one ``clk_adc`` edge early
     - Visible after a converter reset over one edge or none. reset_adc
       checks A7 and A8 for such pulses at four phases against ``clk_adc``
       and eight of ``clk_core``. With the fault every one-edge pulse keeps
       A6 and every no-edge pulse A7, 16 misses.
     - caught (reset_adc)

Release 1.3 change round
------------------------

Release 1.3 runs ``clk_core`` at 833 ps and changes the RTL in three places
(plan, section Change record): registered stage B angle picks in ``chsel``,
a one-hot pair select and fresh-slot copy for each ``chsel`` lane, and the
mixer's tree register one carry-save level earlier. The claim is that every
output of release 1.2.1 is kept cycle for cycle, that no port gains latency
and that no regional enable moves against its data.

We tested the claim by simulating release 1.2.1's RTL (commit d083e42, every
module renamed) beside the current RTL in one run, with the same inputs:

* ``make check-release121`` runs ``chsel`` alone under a sweep of bandwidth
  changes and core resets (``tests/chsel_compare_tb.sv``), and the whole
  block under each of the twelve runs of the main testbench
  (``tests/release_compare_tb.sv``). The block's ports are compared at every
  ``clk_bb`` edge. The outputs of ``chsel`` and the mixer, the rotation sums,
  the lane selects, all 64 partial sums and the rows of the old tree
  register are compared in every core cycle. Data that has a valid flag is
  judged only while it is valid, and a difference outside it is listed as
  DIFF.
* In the block runs a gate-cover check fails any core edge at which a
  register of the mixer (input, wait, tree or result) or of ``chsel``
  stages A to E is due to load while its gate passes no edge.
* Its bad case, ``make check-release121-bad``, inverts the sign bit of the
  registered sine picks. The sweep then differs in all 2,532 valid outputs,
  and the bandwidth run in 74 compared signals.

The figures below are from ``make check-release121
RELEASE121_PERIODS="0.833 0.941"`` on this branch. At 833 ps the sweep and
all twelve block runs pass, with 886,664 core cycles and 89.0 million values
compared in the block runs, and no miss at a port or a gate. At 941 ps the
twelve runs pass as well (851,116 core cycles). The main testbench's own
verdict fails reset_adc and reset_bb at 833 ps (3 errors each), from its
constants of the 941 ps grade.

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Case
     - Finding
     - Test or run
     - Status
   * - S1
     - low
     - A bandwidth change right after the last sample of a packet, through
       the changed ``chsel`` stages. The picks are registered from the
       bandwidth of the cycle before, so they rely on ``bw_change`` being
       high in the first cycle that shows the new ``bw``. The configuration
       registers load both at the same edge from the commit.
     - Every valid output equals release 1.2.1's. Where a sample is in
       stage A at the change, stage B loads a sum from the old bandwidth's
       picks in the next cycle, with ``b_valid`` low. That stale sum then
       runs through the stage C register, the half products and the lane
       outputs while ``sub_valid`` is low, so ``sub_i0`` to ``sub_q1``
       differ from release 1.2.1 in cycles without ``sub_valid``. In the
       bandwidth run ``bw`` moves to 2 in core cycle 7226, ``b_sum``
       differs from cycle 7227 and ``sub_i0`` in 3 cycles from 7242. No port
       shows it, because energy detection takes the lane outputs only with
       ``sub_valid``. The plan's sentence that the outputs are those of
       release 1.2.1 holds for valid outputs and the block's ports. A proof
       that matches registers against release 1.2.1 cannot pair these
       registers.
     - ``check-release121``: the sweep changes between every two codes at
       0 to 23 cycles after the last sample, at the tightest legal sample
       spacing (144,882 cycles, 2,532 valid outputs). Block runs bandwidth,
       config, dropped and cca.
     - passes; DIFF listed in the block runs without ``sub_valid``
   * - S2
     - medium
     - The first sample after a core reset through the new registers, and a
       configuration access in the first cycle after the reset. The new
       registers have no reset, and the configuration registers return
       ``bw`` to 3 at the reset's first edge without ``bw_change``.
     - No fault. The picks take the pair and count that stage A holds, which
       a restart freezes, and ``rst_core`` in the cycle before clears
       ``a_valid``, so a pick with the old code never meets a valid sum. The
       first sample after the reset has ``in_first`` set, so both lane
       copies open every slot. No control output is unknown after reset.
     - ``check-release121``: resets of 1 to 3 cycles at 0 to 19 cycles after
       a sample, each followed by a commit in the first, second or third
       cycle after it (180 cases). Block runs reset_core and dropped (F5
       moves a core reset over 16 offsets around a header).
       ``check-xprop``.
     - passes
   * - S3
     - medium
     - A regional enable one cycle away from its data. The mixer's new tree
       register loads behind ``g_primary``, and the ``chsel`` lane copies are
       on the ungated clock while the partial sums they select are gated.
     - No fault. The tree register still loads at the edge after
       ``input_valid``, as release 1.2.1's did, so ``mixer_active`` covers it
       unchanged, and ``primary_enable`` equals release 1.2.1's in every
       cycle. The lane copies equal the one-hot of the old ``d_pair`` and the
       old ``d_zero`` in every cycle, and the level after the new tree
       register gives the old register's four rows in every cycle.
     - ``check-release121``, gate-cover check in all twelve block runs at
       833 and 941 ps
     - passes, no gate miss
   * - S4
     - low
     - A replay of the last 2,048 samples right after a bandwidth change.
     - No fault. The history records the full-band stream ahead of ``chsel``
       and the mixer, and no changed register reaches it. A change breaks the
       full-band stream, so a replay right after it returns the empty record
       or the words recorded since, and a full record of 256 words needs
       12.8 us of recording after the change.
     - Block run replay (eight replays, among them an empty record right
       after a change to 20 MHz and a record after an 80 to 160 MHz change),
       ``out_data`` equal to release 1.2.1's at every ``clk_bb`` edge. None of
       its full replays comes right after a change.
     - passes
   * - S5
     - low
     - Clear-channel latency at the worst bandwidth, 4 us in the interface.
     - The latency is set by the energy windows, which count samples, and by
       the ``clk_bb`` synchronizer, not by core cycles. The plan's change
       record says that the ``cca_busy`` latency shortens by 833/941 in time,
       and it does not: for a tone 3% above ``THRESHOLD`` the latest code
       gives 3,316 ns (code 2) at 833 ps against 3,309 ns (code 3) at 941 ps,
       within 4 us at both.
     - Block run cca, ``FIGURE cca_latency_ns`` and the latency of each code
     - passes; plan sentence wrong
   * - S6
     - medium
     - The input cadence of 8 samples in 15 cycles at 833 ps against the
       input FIFO's fill and the gate enables of each cycle.
     - No fault. The workload run sustains 640 Msps. While its write side
       runs, the input FIFO holds at most 2 words of 64 in every run but
       reset_adc, which fills it to 64 with 51 ``clk_adc`` edges meeting a
       full FIFO at both periods, from its own held core. No HB2 sample is
       lost (the ``chsel`` assertion stays silent), and no gate misses a
       load (S3).
     - Block runs workload, backpressure and bandwidth at 833 and 941 ps,
       ``FIGURE input_fifo_peak_words`` and ``input_fifo_full_edges``
     - passes
   * - S7
     - medium
     - Scan shift through the new flops, and the chains still balanced. The
       chains are stitched in layout.
     - No fault at detail placement. Synthesis gives 12,795 registers. The
       16 picks and the 16 lane copies are scan flops in chains 11, 12, 14
       and 15, and the 288 flops of the mixer's tree register are in the
       chains as well. The 16 chains hold 800 flops (chains 0 to 4) and 799
       (5 to 15), and every chain shifts its length. The chain order after
       the clock trees was not built in this round.
     - ``check-scan`` on the new RTL's layout at detail placement
     - passes at detail placement; routed layout open
   * - S8
     - medium
     - A formal proof that the new RTL keeps release 1.2.1's behaviour at the
       ports, in place of simulation.
     - No answer. The equivalence checker, run on the netlist synthesized
       from the new RTL against a reference of release 1.2.1's RTL, ended
       after the 600 s budget without a verdict (exit 2): 4,368 registers
       found no partner, and its runs made paired registers differ with no
       port showing it, as S1 expects of the rotation sums and the lane
       registers after a bandwidth change. The claim rests on S1 to S3.
     - ``make equiv-frozen FROZEN_REV=d083e42 FROZEN_NAMES=``
     - open, no proof

Derivative in the tall outline round
------------------------------------

The plan's section Derivative in the tall outline was reviewed before the
first layout of ``rxfe_tall``, against the specification and the RXFE
interface note only, for faults between the outline, the regions, the
trunk, the pins, the grid and the spares. The review worked every figure of
the section through again. Nothing had been laid out, so its region areas
are estimates that share the synthesized cell area out by the architecture
note's cell budget. The fixes went into the section and the flow settings
before the first layout. The status column gives the layout runs that
cover each row (run record Derivative in the tall outline).

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - T1
     - high
     - The region bands were not sized from area. The primary path, the
       channel filters and energy detection (about 6,670 um2 of cells) were
       planned between 72 and 140 um, about 6,920 um2 of rows or 96%
       density, while the northern band was at 21%. The gate positions and
       the trunk centre rested on a placement that cannot occur.
     - The bands are restated from cell area at the block's density:
       capture, HB1 and HB2 up to about 42 um, the primary path to about
       79 um, the channel filters and energy detection to about 168 um,
       record, output and configuration above. No fence is set, so the
       placer spreads the regions, and the trunk centre follows the gates
       that the tree stage places at their flop centroids.
     - Cell density of each band and the flop centroid of each region after
       global placement; gate positions and branch lengths in the trunk
       report.
     - passes in tall-5: global route with no overflow, halves at 53.8%
       (south) and 61.3% (north); the channel filters settled north of HB2
       and the primary path beside the record unit
   * - T2
     - medium
     - History banks 1 and 2 stand south of the record band with their pin
       sides facing the primary path and the channel filters. About 280
       record nets cross other regions, and the ``g_record`` subtree must
       reach from y 73 um to the output packer in the north-east.
     - The history column stays. Release 1.3's record region spanned the
       three banks along its north edge and the output FIFO on its east
       edge, about 170 um, so the tall column asks no more of the subtree.
       The bank registers follow the macros' pins in placement, in a strip
       along the column.
     - ``clk_core`` insertion and skew at the tree stage and in the clock
       check at SS and FF; sign-off setup on the bank read paths.
     - passes in tall-5: ``clk_core`` 332.4 ps and skew 30.9 ps at SS,
       setup +23.9 ps (tall-signoff-1)
   * - T3
     - medium
     - A centre buffer moved towards one far gate lengthens the branch to
       the other, and a second centre buffer in series adds one buffer delay
       to some gates only, which wire can match at SS but not at FF. The
       fallback of the section could not hold the 20 ps gate spread at both
       corners.
     - The fallback is two centre buffers in parallel, driven from one trunk
       node, each with its own group of gates, so that every gate sees the
       same number of buffers. It is used only if the gate spread exceeds
       15 ps at the tree stage.
     - Gate clock-pin arrivals at SS and FF in the trunk report and the
       clock check, within 20 ps, with the buffer count on every gate's
       path.
     - passes in tall-5: 10.3 ps at SS and 10.7 ps at FF, so the fallback
       was not needed
   * - T4
     - medium
     - A core 126.36 um wide is no whole number of 2.16 um steps, and a die
       130.68 um wide is 2,722.5 M5 pitches, so every second abutted
       instance would have its south and north pins half a track off its
       neighbours' M5 grid, and the M9 straps would not alternate across the
       abutted edge.
     - Core 125.280 x 198.720 um and die 129.600 x 203.040 um
       (26,314.0 um2). The die width is 15 times 8.64 um, a whole number of
       sites and of every vertical layer's track pitch, so rows and tracks
       run on across abutted edges. The core is 0.86% smaller than release
       1.3's, and expected utilization rises to about 57.3%. The input
       FIFO's register files move to x 36.234 and 80.676 um, the energy
       column to 108.56 um and the output FIFO to 116.92 um.
     - The floorplan check holds die and core to the settings and every M5
       pin to the 48 nm grid from the die corner (``pins_off_M5_grid``).
       Utilization in the layout check, against 54% to 58%.
     - passes: ``check-floorplan`` on tall-5, utilization 57.6%
   * - T5
     - medium
     - Each net has 12 M9 straps instead of 19, each 203 um long instead of
       130 um, and the section gave no drop estimate. The history column
       (4.5 mW by the specification's estimate) lies under four straps.
     - The straps keep release 1.3's pitch, so the mesh density per unit
       area is unchanged, and sign-off feeds the grid over all its top
       straps, as it does for release 1.3. The limit is the specification's
       2% per rail for the block.
     - Sign-off ``ir`` on ``rxfe_tall``, worst rail against 2%.
     - passes: 0.41% on VDD and 0.38% on VSS (tall-signoff-1, estimate)
   * - T6
     - medium
     - The specification's floorplan, the 1.6:1 outline at RTL freeze and
       the interface note's Edge column describe ``rxfe``. Held to them,
       ``rxfe_tall`` would fail the floorplan check.
     - Each configuration has its own outline settings, which the floorplan,
       layout and abstract checks read. The interface note's Edge column
       belongs to ``rxfe``, and the note gives the derivative's edges beside
       it. The locked sign-off limits are the same for both.
     - The floorplan check on both outlines, each against its own settings;
       its bad cases are the committed broken floorplan and, on each
       outline's own layout, one baseband pin moved to the west edge.
     - passes: ``check-floorplan`` and both bad cases on each outline
   * - T7
     - medium
     - The 24.1 x 28 um gap between the input FIFO's register files takes
       about 288 macro pins, the 98 converter nets and about 495 um2 of
       cells, 73% of the gap, with no halo or blockage.
     - The first fix, a partial blockage holding the gap to 50%, pushed the
       capture registers and their hold buffers round the register files,
       and global routing overflowed on 6 gcell edges beside them, where
       the macros leave only M6 for wires across. The gap is widened to
       36.1 um instead, with no blockage, so that the same cells take about
       55% of its rows.
     - Global route overflow (none), router DRC after detailed routing, and
       sign-off ``drc`` windows over the gap.
     - passes: no overflow from tall-3a on, no router violation in tall-5,
       sign-off ``drc`` clean
   * - T8
     - low
     - The M5 straps (two nets, 0.12 um wide, every 5.4 um) cross the pin
       groups' tracks, so a pin on a strap's track cannot continue on M5
       into the core.
     - The pin plan skips every slot within a strap pair and 36 nm either
       side. ``clk_adc``, ``clk_core`` and ``clk_bb`` take the nearest free
       slot to their planned place.
     - The floorplan check finds no planned pin on a strap track
       (``pins_on_M5_straps``). Router DRC at the pins.
     - passes: no planned pin on a strap track, no router violation
   * - T9
     - low
     - Seven of the 40 spare grid points fall on macros, and moving them
       aside could leave a row point beside the energy column 20.3 to
       22.6 um from a cluster.
     - The spare stage already moves a grid point off a macro and its halo
       to the nearest row point, then adds a cluster wherever a row point
       is still more than 18 um from one.
     - ``check-spares``: every row point within 20 um of a cluster.
     - passes: 42 clusters, farthest row point 18.08 um
   * - T10
     - low
     - Figures of the section were wrong: the margin under the die goal, the
       distance of the straps from the side edges, release 1.3's scan branch
       to the converter mux (about 165 um, not 90) and the direction of its
       longest trunk branch.
     - Corrected in the section, with release 1.3's gate positions taken
       from its trunk report.
     - Reading of the section against release 1.3's trunk report.
     - fixed

Release 1.5 bank gates round
----------------------------

Release 1.5 adds fourteen clock gates below the regional gates, each on a
bank of registers that loads at few of its region's edges (plan, section
Clock structure, subsection Bank gates). The subsection and section Power
were reviewed before the RTL, against the specification, the RXFE interface
note and release 1.3's RTL of ``chsel``, ``chsel_filter``, ``halfband``,
``hb_cascade`` and ``cfg_regs``. We worked each enable of the bank table
against its bank's load condition edge by edge, through restarts, short core
resets, commits and scan, and recomputed the clock figures of both outlines.
Flop counts are those of that RTL at 32 taps. Rows G10 to G13 came later
from the tests and the tree trials, and the status column gives the runs
that cover each row (run record Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 5 6 30 30 20 9

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - G1
     - high
     - The subsection counts no delay for a bank gate, because the gate
       takes the place of the upper buffer levels. That needs the bank's
       subtree to be a level shallower than what stays under the regional
       gate, and in two places it is not. The HB2 lines hold 552 of the
       1,034 flops behind ``g_hb2``, and the pre-sums, centre, tree register
       and result keep 482. ``gb_taps`` drives 1,024 flops, not a few
       hundred, and about 1,100 stay directly under ``g_chsel``. Those banks
       see the regional gate, the bank gate and a subtree as deep as before,
       which is the 25 to 35 ps that section Power prices. In ``rxfe_tall``
       ``clk_core`` reaches 332.4 ps and ``clk_scan`` 344.4 ps at SS, so a
       bank branch that ends more than 5.6 ps after today's latest leaf
       breaks the specification's 350 ps limit for ``clk_scan``. In
       ``rxfe`` a 35 ps level takes ``clk_scan`` from 314.3 to 349.3 ps.
       Section Power still quotes 41 ps left, a figure of neither outline.
     - The subsection gives each bank branch's latency at SS against the
       latest leaf of ``clk_core`` and ``clk_scan`` in both outlines, and
       counts the gate as a full level wherever the bank's subtree is not
       shallower than the rest of its region. A bank gate is kept in an
       outline only if its tree stage holds both domains under 350 ps with
       it, and the HB2 lines and the tap bank are the first to drop in
       ``rxfe_tall``. Section Power quotes the margins of both outlines.
     - The tree stage's insertion of ``clk_core`` and ``clk_scan`` at SS in
       both outlines, with each bank branch's latency listed.
       ``check-clocks`` in both modes at SS and FF.
     - passes with every bank kept, after the tree changes of the run record
       Release 1.5: ``clk_core`` 325.5 ps and ``clk_scan`` 327.2 ps at SS
       in ``rxfe`` (r15-7), 340.8 and 341.0 ps in ``rxfe_tall`` (r15t-4).
       Each bank branch came a gate's delay after its region, as found
   * - G2
     - medium
     - The partial sums are among the block's worst setup paths at 833 ps.
       In trial-1 the channel-filter trees had 61 failing endpoints down to
       -40.4 ps before repair, and the whole trial met with +19.1 ps at
       global route after it. Each slot reads its row through the select
       of all four rows, so the timed paths run from every row to every row,
       and from every row to ``f_sum_i`` and ``f_sum_q`` under ``g_chsel``.
       In release 1.3 the four rows of a slot sat side by side on one subtree.
       With ``gb_acc0`` to ``gb_acc3`` they hang on four branches and
       ``f_sum`` on a fifth, so each path takes the skew between two
       branches. A row branch 10 ps late at SS takes 10 ps from every path
       into ``f_sum``, half of that margin.
     - The four row branches and the ``g_chsel`` leaves that take the sums
       (``f_sum`` and the half products) are balanced as one skew group,
       so that the sum paths keep the local skew of release 1.3. The
       subsection names the group.
     - The release 1.3 comparison at 833 and 941 ps of setup slack on the
       ``chsel_filter`` endpoints after the tree stage and at global route.
       Sign-off setup at SS.
     - passes: the partial-sum paths keep their slack (setup +19.6 ps in
       ``rxfe`` and +19.4 ps in ``rxfe_tall`` in the flow, both set by
       stage C products), without a skew group; sign-off slack in the
       closing runs
   * - G3
     - medium
     - A bank gate that replaces buffers can be matched to them at SS, but
       a gate and buffers do not scale alike to FF, as row T3 found for a
       buffer against wire. Several paths cross a bank's edge without
       logic. The result of HB1, of the mixer or of the stage before is
       copied into ``odd_line[0]`` and ``even_line[0]`` (48 flops a stage,
       192 in all), ``even_line[7]`` is copied into ``centre`` (26 a stage),
       and ``cfg_wdata`` on the ungated clock reaches the 512 shadow taps
       through one multiplexer. A bank branch 10 ps late at FF against its
       region fails hold on the copies into it, and 10 ps early fails the
       copies out of it, with 8 ps of uncertainty and hold margins of a few
       picoseconds (row E1). The shifts inside a line stay on one subtree
       and hold as before.
     - The tree stage balances each bank branch against its region at FF as
       well as at SS and reports the skew of both. Hold repair on the copy
       paths above is budgeted, and its buffer count is compared with
       release 1.3's.
     - Sign-off hold at FF on the paths into and out of every bank, the
       tree stage's skew per bank branch at SS and FF, and the hold buffer
       count against release 1.3.
     - passes: hold +10.0 ps (``rxfe``) and +9.2 ps (``rxfe_tall``) at FF
       in the flow, with 2,619 and 2,962 hold buffers against 2,294 and
       2,672; the growth is in shift hops (run record Release 1.5)
   * - G4
     - medium
     - An enable held on changes no output, and section Gate activity and
       the gate-count testbench count only the six regional nets. A bank
       enable tied to 1 passes every test and saves nothing. The mutants
       have no margin (row P3, 26 of 30), and each new enable adds mutants
       that only a pulse count kills. An enable that is too narrow can show
       only in a narrow case. A ``gb_taps`` that misses ``cfg_start`` is
       seen only when a write packet cut by a baseband reset leaves tap
       writes in the shadow and a later write packet commits them
       (interface, section Configuration packets).
     - Section Gate activity gives every bank gate's pulses while streaming
       at each code and grade, and for each event. At code 3 and 833 ps
       that is about 133 per 1,000 edges for ``gb_rotation``, each
       accumulator row and each HB2 line, about 67, 33 and 17 for the lines
       of HB3, HB4 and HB5, and none for ``gb_taps``. ``gb_acc1`` passes
       none at codes 0 and 1, and ``gb_acc2`` and ``gb_acc3`` none at codes
       0 to 2. The gate-count testbench also checks at every edge that a
       bank that loads gets a pulse, as it does for the memory clocks.
     - The gate-count testbench's pulse counts per bank gate at 833 and
       941 ps, with the per-edge check and an enable held on as its bad
       case. The cut tap packet in the config run. Sign-off mutants.
     - passes: ``check-bank-gates`` at 833 and 941 ps; the per-edge load
       check runs there alone, since the flattened netlist of sign-off's
       mutant check has no RTL names. Mutants 27 of 30 and 19 of 20
   * - G5
     - low
     - The subsection cites a table Enable duty at 833 ps in section Power,
       which has no such table. The duties and the 6.1 mW behind the bank
       list come from run duty-1, the workload at 941 ps, code 3 and
       ``PRIMARY_FREQ`` 0, priced on release 1.0's power report of
       51.80 mW. Release 1.3 draws 42.4 mW at 833 ps, where each bank's
       share of its region's edges is lower and ``g_chsel`` is no longer
       open at every edge at code 2, so the saving is not shown at the grade
       that is signed off.
     - Section Power carries the duty table of a run at 833 ps on release
       1.3's RTL, and the subsection cites it by its title. The expected
       saving is stated against release 1.3's 42.4 mW.
     - ``make enable-duty`` at 833 ps. Sign-off power at the workload
       before and after the bank gates.
     - fixed: run duty-2 at 833 ps on release 1.3's RTL and power report;
       33.06 mW after (r15-6, estimate)
   * - G6
     - low
     - Thirteen banks hold no configuration register and no reset, yet
       their enables open on ``rst_core`` and ``cfg_strobe_next``. A write
       packet of N words opens all thirteen for N + 2 or N + 3 edges, and a
       core reset for L + 2. ``gb_taps`` opens for every payload word of
       any write, although the taps load only on tap addresses, on
       ``cfg_start`` and on the commit, and for the edge after a commit that
       changes a setting. The power is small, because configuration is
       rare. The cost is timing. ``cfg_strobe_next`` comes from the
       configuration FIFO's read side through ``cfg_regs`` and gains
       fourteen loads, among them the HB2 lines, which lie more than
       120 um south of ``cfg_regs`` in ``rxfe_tall``.
     - Only ``gb_taps`` opens on ``rst_core`` and ``cfg_strobe_next``. The
       other thirteen enables are their load conditions alone, and the
       subsection's sentence on every bank enable is narrowed to match.
     - Sign-off setup on the enable registers in the release 1.3
       comparison at 833 and 941 ps. The gate-count testbench sees no pulse
       on the thirteen for a write packet.
     - fixed in the RTL; ``check-bank-gates`` sees no pulse on the
       thirteen during write packets
   * - G7
     - low
     - A core reset pulse that spans no rising edge (L = 0). The
       synchronizer then holds ``rst_core`` high at C1 and C2 only, so C2
       is the one edge at which a synchronous reset loads with the gates
       open.
     - No fault. Each bank enable register samples ``rst_core`` at C1, as
       the regional one does, so ``gb_taps`` and ``g_chsel`` both pass C2
       and the taps take their defaults. The enable register must not be
       reset to 0 itself, nor be fed from the regional enable register, or
       C2 is lost.
     - The gate-count testbench's core reset row for ``gb_taps`` (L + 2
       pulses for L from 0 to 3), and the config run reading default taps
       after a 1 ns core reset in a tap write packet.
     - holds: ``check-release13`` and its bad case without ``rst_core`` in
       the enable of ``gb_taps``
   * - G8
     - low
     - At a bandwidth change HB3 to HB5 switch their input source
       (``from_mixer``) one cycle after ``bw_change``, so a line enable set
       in the change cycle predicts the next input from the old source. A
       restart also clears the lines, and no enable can foresee it.
     - No fault. Every stage restarts in the change cycle, so neither source
       is valid in the cycle after it, and the input valid of HB2 to HB5 is
       low in every restart cycle. ``in_valid_next`` equals the next valid
       of its source, and the next ``fresh`` and ``odd_next`` are exact. The
       rotation and row enables equal the next ``in_valid`` and the next
       ``d_valid`` with ``d_select[f]``, through restarts, input
       discontinuities, ``PRIMARY_FREQ`` changes and commits. While
       streaming no enable is wider than its loads, since at code 3 a new
       HB2 sample meets the last pair of the one before.
     - The gate-count testbench's per-edge check over the bandwidth sweep of
       the release 1.3 comparison (changes 0 to 23 cycles after a sample)
       and its ``PRIMARY_FREQ`` changes.
     - holds: ``check-release13`` (24 runs) and ``check-bank-gates``
   * - G9
     - low
     - A latch-based gate below another in shift, and in capture with
       ``scan_mode`` high and ``scan_en`` low, could pass a glitch or a stale
       enable. The bank gates also load the regional gates' outputs, which
       could move the six regional clock pins out of 20 ps.
     - No fault. Behind a closed regional gate the bank gate's clock input
       is low, so its latch follows the enable and passes nothing. When the
       regional gate opens, the latch closes at the bank gate's clock edge,
       ahead of the enable register's leaf. ``scan_en`` opens both in shift,
       and in capture ``scan_mode`` holds ``rst_core`` off and both enables
       come from scan flops. The regional clock pins see only the trunk and
       the regional cells' own inputs, so the spread (7.9 ps in ``rxfe``,
       10.3 ps at SS and 10.7 ps at FF in ``rxfe_tall``) stays, provided the
       tree stage buffers a regional output and does not resize the gate.
     - ``check-scan`` shift simulation through every chain. The tree stage's
       gate spread at SS and FF in both outlines.
     - holds: gate spread 9.0 / 9.5 ps in ``rxfe`` and 13.2 / 13.7 ps in
       ``rxfe_tall`` at SS / FF, with three regional gates resized to
       ``ICGx4`` (row G11); ``check-scan`` flushes every chain
   * - G10
     - low
     - Found by ``check-release13`` in the config run. A core reset that
       arrives while ``g_chsel`` is open loads the taps' defaults at its
       first edge in release 1.3, but ``taps_gate_enable`` sees
       ``rst_core`` only at that edge, so release 1.5 loads them one edge
       later. The taps differ for one cycle inside the reset.
     - No fault at a port, since ``rst_core`` lasts at least two edges.
       The comparison judges the banks outside the core reset, and fails a
       reset seen at one edge only.
     - ``check-release13`` and its bad case with ``gb_taps`` open on
       ``cfg_strobe_next`` alone, which fails on the taps after the reset
       and on the ports.
     - passes
   * - G11
     - medium
     - Found at the tree stage (run r15-2). An ``ICGx2`` regional gate
       driving six bank gate clock pins made every flop of its region about
       40 ps later, and placing the bank gates at their banks' centroids
       (r15-1) was worse, because the regional gate then drove their wires.
     - The regional gates with bank gates and the bank gates take
       ``ICGx4``, and the bank gates stand beside their regional gate.
     - The tree stage's branch figures, the gate spread in ``check-clocks``.
     - passes in r15-7 and r15t-4
   * - G12
     - low
     - Found by the gate-count testbench. The delay line assertions fired
       at time zero from a random start, before any reset, and the
       testbench's own load check read RTL names that the flattened netlist
       of sign-off's mutant check does not have, so that check could not
       build.
     - The assertions hold from the first core reset on, and stand in
       ``hb_cascade``. The load check is bound in by ``check-bank-gates``
       alone.
     - Sign-off mutants and coverage, ``check-bank-gates`` and its bad
       cases.
     - passes
   * - G13
     - low
     - Found by ``check-release121`` on the new RTL. The chsel sweep raised
       ``cfg_strobe_next`` in the cycle of each strobe, not the cycle
       before as ``cfg_regs`` does, so ``gb_taps`` was closed and the
       assertion fired.
     - The sweep raises it a cycle ahead.
     - ``check-release121`` and its bad cases.
     - passes


Status
------

The testbench statuses are from its twelve runs on the RTL (all pass) and on
the synthesized and final netlists, from the gate-count bench on the RTL, and from the
project's own checks. Layout figures are in ``runs/``. At 833 ps ten of the
twelve runs pass on the RTL, and reset_adc and reset_bb fail on the
testbench's constants of the 941 ps grade.
