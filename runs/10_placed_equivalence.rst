Equivalence of the placed netlist
=================================

Until this run, CI proved only the synthesized netlist equal to the RTL. The
requirements ask for the last netlist of the CI flow, which is the detailed
placement. It differs from ``synth.v`` in ways that synthesis never sees:

* every flop but the six of the reset synchronizers is a scan flop (12,661
  ``SDFH`` cells), stitched into 16 chains of 791 or 792 flops with 9 lockup
  latches;
* 208 port buffers (134 inputs, 74 outputs) and the repair buffers of
  placement are added;
* timing-driven placement resizes cells into RVT, so 38,317 of the 63,501
  placed cells are RVT, against none in synthesis.

Set-up
------

The placed netlist (``build/rxfe/detail_place.v``) is written from
``detail_place.odb`` with the taps left out, since they have no function and
no timing view. The equivalence checker reads the RVT views of the slow corner
beside the LVT and SLVT ones, and holds ``scan_mode`` and ``scan_en`` at 0,
which is the functional mode. With ``scan_en`` at 0 the scan mux of every
``SDFH`` passes ``D``, so the scan flops act as the flops of synthesis. The
scan outputs are taken off both the reference and a copy of the netlist. The
``scan_in`` ports and the lockup latches reach only scan inputs, and the
latches are left without a partner among the registers.

The stages that synthesis writes are still given to the checker as hints. They
describe the way to ``synth.v`` and not to the placed netlist, but the
register names survive the scan swap, and the hints served. A trial without
them ended with no answer after 470 s, with no relation found between the
registers, so they are kept. A hint is never taken as proof, so a stale one
can cost time but cannot make a pass.

To see the proof fail on a real difference, ``make equiv-placed-bad`` turns
the first two-input AND of the placed netlist into an OR and expects a
difference. The checker reported one at the write data of an energy detector
RAM (``u_energy_detect.g_line[0].u_ram``). We also checked that each outcome
other than the expected one fails its target: the bad copy's result judged as
a proof, the good proof judged as a rejection, a missing job folder, and both
jobs with a 5 s wall budget (no answer) all failed. The placed netlist's rule
fails when taps are left in.

Results
-------

The figures come from two runs of ``.ci/run`` on clean clones with only
``HOME`` and ``PATH`` in the environment, and 4 checker threads. The first
(commit ``57b03c6``) shared the machine with other jobs at a load average of
16 to 24, and the second (``3aa9d7b``, wall budget 600 s) ran at a load of
about 2. Both placed the same netlist. The checker's result lines are in
``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - First run
     - Second run
   * - Netlists proved equal to the RTL in CI
     - ``synth.v`` (59,803 cells)
     - ``synth.v`` and ``detail_place.v`` (63,501 cells, 8 macros)
     - same
   * - Placed proof, wall / CPU
     - not run
     - 22.1 s / 50.8 s
     - 21.4 s / 56.0 s
   * - Placed proof, peak memory
     - not run
     - 1,663 MB
     - 1,639 MB
   * - Bad copy rejected, wall
     - not run
     - 94.7 s
     - 76.8 s
   * - CI steps for equivalence
     - one step (``synth.v``)
     - 24 + 23 + 96 s
     - 21 + 22 + 78 s
   * - Whole CI run, 7 steps passed
     - not measured here
     - 11 min 26 s
     - 9 min 8 s

We also merged this branch with main at ``3e4b497`` in a scratch clone and ran
the flow to placement and the three jobs there. The placed proof passed in
26.4 s. The bad copy was rejected in 214.8 s, and so was a copy with an output
buffer turned into an inverter (213.3 s), so the time goes into reporting a
difference rather than into the changed gate. Without hints the bad copy took
139.7 s, and a 600 s budget did not change the 213 s. The first wall budget of
300 s left too little room, so every proof now has 600 s. A passing proof
still takes under 30 s, and a stalled one fails its step after ten minutes.

On main at ``f51bb03`` (shared FIFO side, scan output buffers) the placed
proof passed in 23.9 s, but the checker found no answer for the bad copy
within the 600 s budget (exit 2, 527 s of wall time), and the target failed
as it must. A bad copy that takes up to ten minutes does not belong in every
CI run, so CI now runs the placed proof alone, and ``make equiv-placed-bad``
stays a target that is run by hand. It was seen to reject a bad netlist in
the two CI runs above.

Not checked
-----------

* The routed netlist is not proved in CI. A single proof of ``final.odb``
  from an earlier full run, with the same settings, passed in 24 s.
* The shift mode (``scan_en`` at 1) is not compared with the RTL. The shift
  simulation through every chain covers it. A trial with ``scan_mode`` free
  and only ``scan_en`` held also passed in 25 s, but CI holds both at 0.
* Glitches on clocks and resets and the crossings are not looked at by this
  proof, as in the ``synth.v`` proof, because the design has several clocks.
* The bad case is one mutation of one cell. The line it changes depends on the
  netlist's order, so a later netlist may change a different gate.
