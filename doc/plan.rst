RXFE plan
=========

RXFE is the Wi-Fi receive front end of one chain of a 4x4 access-point chip.
It takes four complex 12-bit converter samples per 160 MHz converter clock
(640 Msps), decimates them through a cascade of five halfband stages to the
channel bandwidth, moves the primary 20 MHz channel to DC, measures the
energy of every 20 MHz subchannel for clear-channel assessment, keeps the
last 2,048 full-band samples for preamble replay, and streams the results to
the baseband. It is one flat block, ``rxfe``, in ASAP7, with the datapath on
``clk_core`` at 1.2 GHz (0.833 ns) from release 1.3, and at 1.0625 GHz
(0.941 ns) before it. The block still runs at the slower grade. The ports,
packets, registers and reset behaviour are defined in the RXFE interface
note.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used for
   * - ``clk_core``
     - 0.833 ns (0.941 ns up to release 1.2.1)
     - chip PLL, south edge
     - datapath, clock trunk, six regional gates
   * - ``clk_adc``
     - 6.25 ns
     - converter, west edge
     - bus capture, input FIFO write side
   * - ``clk_bb``
     - 2.5 ns
     - baseband, east edge
     - output FIFO read side, configuration receiver, busy flags
   * - ``clk_scan``
     - 10 ns
     - tester, south edge
     - scan shift

The functional clocks are asynchronous to one another. In mode ``func``
``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1, and a
clock mux at the root of each functional domain selects ``clk_scan``, so
every flop shifts on one clock.

Each domain has its own reset, synchronized in that domain with asynchronous
assertion and synchronous release, following the thesis on a configurable
clock and reset controller (section 2.3.1, Synchronous and asynchronous
reset). Behind the synchronizer every flop has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. Datapath registers have no reset
and are qualified by valid bits. In test mode the synchronizer outputs are
held inactive.

Most ``clk_core`` flops sit behind regional clock gates. The registered core
reset is ORed into every gate enable, so that a synchronous reset always sees
clock edges.

Data flow and rates
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Input rate
     - Output rate
     - Core cycles per output
   * - capture, input FIFO
     - 160 M words/s
     - 160 M words/s
     - 6.64
   * - ``sample_unpack``
     - 160 M words/s
     - 640 Msps
     - 1.66
   * - HB1
     - 640 Msps
     - 320 Msps
     - 3.32
   * - HB2
     - 320 Msps
     - 160 Msps
     - 6.64
   * - HB3, HB4, HB5
     - 160, 80, 40 Msps
     - 80, 40, 20 Msps
     - 13.3, 26.6, 53.1
   * - channel filters
     - 160 Msps
     - 8 x 20 Msps
     - 53.1
   * - history
     - up to 160 Msps
     - one word per 8 samples
     - 53.1
   * - output FIFO
     - up to 90 M beats/s live
     - 400 M beats/s drain
     -

``sample_unpack`` reads one FIFO word at most every fourth core cycle and
issues its four samples on consecutive cycles with a valid bit. At 640 Msps
the valid bit is set in 60% of core cycles. Because the write pointer crosses
through a synchronizer, two words can become visible together, so HB1 can see
up to eight samples on eight consecutive cycles. HB2 then sees at most one
input every other cycle, and the channel filters at most one input every
fourth cycle for a short burst, against one every 6.64 cycles on average.
Every unit after HB1 is built for its worst-case burst rate.

The cycle counts above are those of the 941 ps grade. At 833 ps every count
grows by 941/833, so the core takes a converter word every 7 or 8 cycles (7.5
on average), the valid bit is set in 8 of every 15 cycles, and the bursts
stay as they are.

The input FIFO has 64 words. Writes are at 160 MHz and reads keep up every
6.64 core cycles, so the FIFO holds a few words in normal operation and the
depth covers the reset handshake and pointer synchronization with wide
margin.

Datapath arithmetic
-------------------

The reference model (``model/``) implements this section bit for bit.

Notation. ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``, an add of one half
and an arithmetic shift. ``sat12(v)`` limits *v* to -2048 to 2047. Samples
are complex, and every real operation below is applied to I and Q alike.

Sequence numbering. A stage counts its input samples *n* = 0, 1, 2 ... from
its last restart, and treats inputs before the restart as 0.

**Halfband stage.** With coefficients ``c[0..L-1]`` the stage gives one
output for every second input:

``y[m] = sat12(rnd(sum over k of c[k] * x[2m + 1 - k], 15))``

so output *m* is produced when input ``2m + 1`` arrives.

**Cascade.** Bandwidth code *b* selects the full-band tap after stage
``t = 5 - b`` (HB2 at 160 MHz to HB5 at 20 MHz). The full-band stream is the
output of HB\ *t*. The NCO and mixer take the full-band stream. For *t* below
5 the mixer output feeds HB\ *t+1*, and HB5 gives the primary stream. For
*t* = 5 the mixer output is the primary stream.

**NCO.** The phase starts at 0 at a restart of the primary path and advances
by ``PRIMARY_FREQ`` (16 bits, modulo 2^16) per full-band sample. Sample *n*
uses phase ``phi[n] = n * PRIMARY_FREQ mod 2^16`` and table index
``i = phi[n] >> 8``. The tables are

``COS[i] = round(2047 * cos(2 pi i / 256))`` and ``SIN[i] = COS[(i - 64) mod 256]``.

**Mixer.** It multiplies by ``exp(-j theta)``:

``I' = sat12(rnd(I * COS[i] + Q * SIN[i], 11))``

``Q' = sat12(rnd(Q * COS[i] - I * SIN[i], 11))``

**Channel filters.** The eight filters take HB2's output, whatever the
bandwidth, and restart at a core reset, a bandwidth change and an input
discontinuity. With *S* active subchannels (1, 2, 4, 8 for codes 0 to 3),
filter *j* has offset ``o = 2j - S + 1`` in units of 10 MHz, that is ``o/16``
of a turn per 160 Msps sample. Its input sample *n* is rotated by the mixer
formula with table index ``i = (16 * o * n) mod 256``, giving ``r[n]``. With
the ``CHSEL_TAPS`` taps ``h[k]`` of the ``CHSEL_TAP`` registers, output *m*
is

``y[m] = sat12(rnd(sum over k of h[k] * r[8m + 7 - k], 15))``

produced when input ``8m + 7`` arrives. Filters of idle subchannels give no
output.

**Energy detection.** For each active subchannel, ``P[m] = I^2 + Q^2`` of
the filter output *m* (at most 2^23), and the window is

``W[m] = sum of P[i] for i from max(0, m - 63) to m``

where *m* counts the subchannel's outputs since the energy restart. The
energy windows restart only at a core reset and at a bandwidth change, not at
an input discontinuity or a ``PRIMARY_FREQ`` change. At a restart every window
sum is set to zero in the same cycle as the fill counters restart. The flag
after output *m* is ``W[m] > THRESHOLD[j]``. After a bandwidth change the
flags of active subchannels read 1 from the change until output 63 has been
compared. After a core reset they follow the comparison from output 0. A flag
holds its value between outputs.

Coefficients
------------

``model/coefficients.py`` derives every fixed and default coefficient below
from a Kaiser-windowed sinc, rounded to 16-bit two's complement with a DC gain
of exactly 2^15.

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps
     - Passband (ripple)
     - Stopband (rejection)
     - Group delay
   * - HB1
     - 11
     - 0.125 of the input rate, 80 MHz (0.08 dB)
     - from 0.375, 240 MHz (40.6 dB)
     - 5 inputs, 7.8 ns
   * - HB2 to HB5
     - 31
     - 0.2 of the input rate (0.03 dB)
     - from 0.3 (50.5 dB)
     - 15 inputs, 47 ns at HB2
   * - channel filter (default)
     - 32
     - 4 MHz (0.07 dB), 6 dB down at 10 MHz
     - from 16 MHz (42.1 dB)
     - 15.5 inputs, 97 ns

HB1: ``185, 0, -1773, 0, 9780, 16384, 9780, 0, -1773, 0, 185``.

HB2 to HB5: ``-40, 0, 125, 0, -278, 0, 532, 0, -947, 0, 1665, 0, -3211, 0,
10346, 16384, 10346, 0, -3211, 0, 1665, 0, -947, 0, 532, 0, -278, 0, 125, 0,
-40``.

Default ``CHSEL_TAP[0..31]``: ``-19, -82, -174, -278, -367, -402, -343,
-152, 192, 690, 1317, 2020, 2726, 3354, 3825, 4076, 4078, 3825, 3354, 2726,
2020, 1317, 690, 192, -152, -343, -402, -367, -278, -174, -82, -19``.

The channel filter length ``CHSEL_TAPS`` is 32. The first synthesized netlist
at 48 taps had 71,130 instances, against a planned 50,000, and the channel
filters grow by about 675 cells a tap, so 32 taps comes nearest the plan.
The rounding error of the Q15 quantization sits on the largest tap, so the
table is not exactly symmetric.

HB2 passes 64 MHz and rejects aliases from 96 MHz by 50 dB. At 160 MHz
bandwidth the band edge from 64 to 80 MHz therefore sees aliases from 80 to
96 MHz rejected by less, down to 6 dB at 80 MHz itself. This follows from
capping the group delay of HB1 and HB2, which the clear-channel latency needs
(section Clear-channel latency). The halfband outputs are symmetric filters
with a centre tap of exactly one half, so the DC gain of every stage is one.

Clear-channel latency
---------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Design
   * - capture, input FIFO, unpack
     - 30 ns
     - 1 converter cycle and about 8 core cycles, 15 ns
   * - HB1 and HB2 group delay
     - 300 ns
     - 55 ns
   * - channel filter span at 64 taps
     - 200 ns
     - 97 ns at 32 taps, 197 ns at 64
   * - 20 Msps decision phase
     - 50 ns
     - one output period, 50 ns
   * - compare, synchronizers
     - 20 ns
     - 3 core and 3 baseband cycles, 11 ns
   * - window at threshold
     - 3,200 ns
     - 64 outputs
   * - total
     - 4,000 ns
     - about 3,430 ns

Units and internal interfaces
-----------------------------

One module per file in ``rtl/``. Core-side units see ``clk_free`` (the
ungated ``clk_core`` root after its scan mux), ``rst_core`` (the synchronized
core reset, active high, synchronous) and ``scan_en``. A unit that holds a
regional gate instantiates it as ``clock_gate`` with the instance name of the
region (``g_hb1`` and so on), drives its enable from a register on
``clk_free`` and clocks its datapath from the gated clock.

A sample stream has ``valid``, ``i[11:0]``, ``q[11:0]`` and ``first``.
``first`` marks sample 0 of a new sequence after a restart.

.. list-table::
   :header-rows: 1

   * - Unit (file)
     - Region
     - Inputs
     - Outputs
   * - ``adc_capture``
     - ``clk_adc``
     - ``adc_data``
     - captured word
   * - ``input_fifo``
     - ``clk_adc`` / free
     - captured word
     - 97-bit words, discontinuity bit 96
   * - ``sample_unpack``
     - free
     - FIFO words
     - ``smp_*`` stream, ``smp_valid_next``
   * - ``hb_cascade`` with ``halfband``, ``nco``, ``mixer``
     - ``g_hb1``, ``g_hb2``, ``g_primary``
     - ``smp_*``, ``bw``, ``bw_change``, ``primary_freq``, ``primary_change``
     - ``h2_*`` (HB2 output), ``fb_*`` (full band), ``pr_*`` (primary)
   * - ``chsel`` with ``chsel_filter``
     - ``g_chsel``
     - ``h2_*``, ``bw``, ``bw_change``, configuration bus
     - subchannel outputs, tap read data
   * - ``energy_detect``
     - ``g_energy``
     - subchannel outputs, ``bw``, ``bw_change``, configuration bus
     - ``cca_flags[7:0]``, threshold read data
   * - ``history_buffer``
     - ``g_record``
     - ``fb_*``, ``bw``, replay request
     - replay beats, ``replay_busy``
   * - ``out_packer``
     - ``g_record``
     - ``fb_*``, ``pr_*``, replay beats, register-read beats, ``cca_flags``
     - output FIFO writes
   * - ``output_fifo``
     - free / ``clk_bb``
     - beats
     - ``out_*``
   * - ``cfg_rx``, ``cfg_fifo``
     - ``clk_bb`` / free
     - ``cfg_*``
     - words with a first-word bit
   * - ``cfg_regs``
     - free
     - words
     - ``bw``, ``primary_freq``, changes, configuration bus, replay and read
       commands
   * - ``cca_sync``
     - ``clk_bb``
     - ``cca_flags``
     - ``cca_busy``

Each side of the three two-clock FIFOs is a ``fifo_side`` instance
(``u_write_side``, ``u_read_side``), with the pointer width as a parameter.
It holds the binary and Gray pointer, the ``sync_2ff`` synchronizers of the
peer's Gray pointer and of its flush request and acknowledge, and the flush
handshake. Storage, the SRAM wrappers and the output FIFO's read queue stay
in the FIFO modules.

The configuration bus carries registered one-cycle strobes from
``cfg_regs``: ``cfg_start`` (a header was taken, so every shadow register
reloads from its active register), ``cfg_we`` with ``cfg_addr[15:0]`` and
``cfg_wdata[31:0]`` (a payload write into a shadow register), and
``cfg_commit`` (every active register loads its shadow). Registers live in
the unit that uses them, behind its gate, which opens on any strobe. The
register read port is ``rd_addr[15:0]``, and each owner returns its
``*_rd_data[31:0]``, zero for addresses it does not own.

``bw_change`` and ``primary_change`` are one-cycle pulses in the first cycle
that ``bw`` or ``primary_freq`` shows the new value. A unit that restarts
clears its state in that cycle, and the next sample it takes is sample 0.

Clock structure
---------------

``clk_core`` enters at the south centre, passes its scan mux and drives a
placed trunk of large buffers on M6 and M7, with a double-width,
double-spacing rule. The trunk ends at six regional clock gates, each placed
at the centroid of its region. A seventh tap feeds the ungated flops. The tree
builder makes each region's subtree below its gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable
   * - ``g_hb1``
     - HB1
     - sample valid at the next edge
   * - ``g_hb2``
     - HB2
     - HB1 output valid at the next edge
   * - ``g_primary``
     - NCO, mixer, HB3 to HB5
     - input valids of those stages
   * - ``g_chsel``
     - channel filters and their tap registers
     - filter work pending or a configuration strobe
   * - ``g_energy``
     - power, windows, thresholds, flags, delay-line macros
     - from each subchannel output until its RAM accesses end
   * - ``g_record``
     - history buffer and output packer
     - a sample, a waiting beat, a history write or a replay

Every enable also opens on the core reset and on ``cfg_strobe_next``. Each
enable comes straight from a register on the ungated clock, computed from
next-cycle valids, so it settles at the gate within the cycle although the
gate sees the clock early. The ungated flops are the FIFO control and
synchronizers, ``sample_unpack``, the enable registers, the reset
synchronizers, valid bits and ``cfg_regs``. They must stay under 15% of the
``clk_core`` flops.

Insertion delay is at most 350 ps per domain, so at most 333 ps before the 5%
late derate, split as 45 ps of scan mux, 100 ps of trunk, 35 ps of gate and
150 ps of subtree. Skew is at most 80 ps over every flop of a domain, gated or
not, because data crosses between regions every cycle. The six gate clock
pins are within 20 ps of one another.

The enable path has a budget of about 833 - 150 - 28 - 40 = 615 ps at the
1.2 GHz grade (leaf latency of the launching register, setup uncertainty,
skew allowance), less the gate's setup and OCV, against 720 ps at 941 ps.
The enable register is placed beside its gate, so the path from it to the
gate is short, and the logic that computes the enable ends at the register
on the ungated clock with a whole period.

Each macro clock on ``clk_core`` or ``clk_bb`` has a gate of its own that
opens only at the macro's accesses (interface, section Memory clocks). The
nine memory gates are placed at the macros' clock pins and sized up to ICGx4
in layout, because each drives a 25 fF pin. Their clock pins are kept off the
tree builder's clusters, like the pins of the ungated macro clocks, and are
then hung on the net one level above the nearest leaf, so that the gate's
delay takes the place of a leaf buffer's. ``scan_en`` holds them open in
shift, as it does the regional gates.

The history and delay-line gates take the macros' enables, which are
registers. The input FIFO's read gate takes a register in ``sample_unpack``
that predicts the read a cycle ahead, cleared by the core reset. The output
FIFO's gates take its write and read strobes, which come from registers
through a few gates, because a registered copy would have to repeat the
arbiter's next state. The gates' own latches hold each enable through the
high phase.

``clk_adc`` and ``clk_bb`` have short ordinary trees, because the converter
bus is timed against the forwarded clock at the pin, with a hold margin of
0.4 ns less the capture registers' clock latency. In ``shift`` the scan clock
reaches every flop through the three root muxes, and its branches to them are
balanced so that shift skew stays within 80 ps at SS and FF. The 350 ps
insertion limit holds for ``clk_scan`` as well. The core mux stands beside
the ``clk_scan`` pin and takes it without a buffer, as it takes
``clk_core``, so the scan clock's insertion is that of the core tree. One
large buffer at the pin drives each long wire to the west and east muxes, and
delay cells at those muxes bring their branches up to the core's. These nets
are kept from timing repair, which would otherwise buffer them as data nets,
because ``clk_scan`` is no clock in the functional constraints.

Bank gates
~~~~~~~~~~

From release 1.5 fourteen gates of their own stand below the regional gates,
each on a bank of registers that loads at few of its region's edges (table
Enable duty of the flop banks, run duty-2 at 833 ps). Each is a
``clock_gate`` cell, as the regional and memory gates are, with ``scan_en``
on its test enable, so every chain shifts through it. Its enable is a
register on the ungated clock, set from the bank's load condition of the
next edge, so the gate sees a flop output that settles within the cycle, as a
regional gate does. The flops keep their own load condition, so a gate that
is open at an edge where its bank does not load changes nothing, and a gate
must never be closed at an edge where its bank loads. Simulation assertions
in ``chsel`` and ``hb_cascade`` check that after the first core reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Below
     - Bank
     - Flops
     - Enable register set from
   * - ``u_chsel.gb_taps``
     - ``g_chsel``
     - tap shadow and tap active registers
     - 1,024
     - ``rst_core | cfg_strobe_next`` (every tap write, start, commit and
       the reset values)
   * - ``u_chsel.gb_rotation``
     - ``g_chsel``
     - stage A products ``a_prod_i``, ``a_prod_q``
     - 184
     - the next value of ``in_valid``, since ``a_load`` needs ``in_valid``
   * - ``u_chsel.gb_acc0`` to ``gb_acc3``
     - ``g_chsel``
     - partial sums of filter f in both lanes (``row[f].partial_i``,
       ``partial_q``)
     - 528 each
     - ``c_valid & ~restart & c_pair == f``, the next ``d_valid`` and
       ``d_select[f]``
   * - ``banks.gb_odd`` and ``banks.gb_even`` in HB2 to HB5
     - ``g_hb2`` (HB2), ``g_primary`` (HB3 to HB5)
     - the odd and the even delay line of both channels
     - 360 and 192 each
     - ``in_valid_next`` with the next ``fresh`` or the next ``odd_next``
       (``~odd_next`` for the even line)

Only the taps have a reset and configuration writes, so only ``gb_taps``
opens on the core reset and on ``cfg_strobe_next`` (design review, round
Release 1.5 bank gates, G6 and G7). The halfband's next ``fresh`` and
``odd_next`` are the D inputs of those registers, known in the cycle before.
In HB2 to HB5 the stage input valid is already low in a restart cycle, so a
restart never clears the lines at an edge that the enable did not predict.
HB1 has no bank gates, because its input valid meets ``smp_first`` restarts
and its lines load at a third of its edges.

A bank gate stands beside its regional gate, with its enable register beside
it, and takes the place of the top buffer of the region's subtree. The tree
builder makes a subtree of its own below each bank gate, and the branch
balancing of the tree stage treats each bank as a branch. A regional gate
with bank gates below it, and every bank gate, are ``ICGx4`` in layout, the
memory gates' cell, because the RTL's ``ICGx2`` driving six gate clock pins
made its whole region later. The bank gate's clock pin sees the regional
gate's output about 10 ps after the regional gate's own clock pin, and the
enable register sits on the ungated tap, whose leaves come about 150 ps later
at SS, so the enable path has no hold risk and about a period less that
difference for setup.

The fourteen enable registers are ungated flops. They raise the ungated
share of ``clk_core`` flops by about 0.1 point, against the 15% limit. Flops
behind a bank gate count as gated, since the bank gate is below a regional
one.

Gate activity
-------------

A gate passes a pulse at a rising edge of ``clk_core`` when its gated net
rises at that edge. The enable is a register on the ungated clock, so an
event in one cycle opens the gate for the edge that ends the next cycle. We
count pulses on the nets ``u_hb_cascade.hb1_clk``,
``u_hb_cascade.hb2_clk``, ``u_hb_cascade.primary_clk``, ``u_chsel.clk_chsel``,
``u_energy_detect.clk_energy`` and ``u_record.clk_record``, in functional mode
with every clock at its nominal rate. Edges are named as in the interface,
section Reset release. C1 is the first edge at which ``rst_core_n`` is seen
high, B1 the first ``clk_bb`` edge at which ``rst_bb_n`` is seen high, and
the count goes on from there, so B3 comes two ``clk_bb`` edges after B1. The
figures of the 941 ps grade come from the RTL simulation run sim-1 (record Gate
activity and reset release in RTL simulation) and still hold for that slower
grade. Those of the 833 ps grade come from the RTL simulation run sim-3 (record
Release 1.3) on the release 1.3 RTL. ``make gate-activity`` measures both
grades again from the repository, with a testbench of its own, at 0.833 ns,
exactly 1/1.2 GHz, 0.941 ns and exactly 1/1.0625 GHz, and writes the table of
ranges into the build folder. Its run sim-4 gave every figure of sim-3 at 833
ps again, and at 941 ps it widened one range by a pulse (below). Of the table, only the streaming rows
change.

.. list-table:: Gate activity at 941 ps
   :header-rows: 1

   * - Situation
     - ``g_hb1``
     - ``g_hb2``
     - ``g_primary``
     - ``g_chsel``
     - ``g_energy``
     - ``g_record``
   * - streaming at code 3, per 1,000 edges
     - 903 to 904 (752 to 754)
     - 601 to 603 (450 to 453)
     - 960 to 967
     - 1,000
     - 126 to 133
     - 384 to 388
   * - streaming at code 2, per 1,000 edges
     - 903 to 904 (752 to 754)
     - 601 to 603 (450 to 453)
     - 811 to 821
     - 1,000
     - 90 to 95
     - 226 to 234
   * - streaming at code 1, per 1,000 edges
     - 903 to 904 (752 to 754)
     - 601 to 603 (450 to 453)
     - 659 to 673
     - 912 to 919
     - 72 to 76
     - 137 to 143
   * - streaming at code 0, per 1,000 edges
     - 903 to 904 (752 to 754)
     - 601 to 603 (450 to 453)
     - 575 to 590
     - 912 to 919
     - 72 to 76
     - 90 to 96
   * - core reset, ``rst_core_n`` seen low at L edges
     - L + 2
     - L + 2
     - L + 2
     - L + 2
     - L + 2
     - L + 2
   * - converter held in reset, after C3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
   * - baseband reset
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
   * - write packet of N payload words, N at least 1
     - N + 2, or N + 3 if it changes a setting
     - N + 2, or N + 3 if it changes a setting
     - N + 2, or N + 3 if it changes a setting
     - N + 2, or N + 3 if it changes a setting
     - N + 2, or N + 3 if it changes a setting
     - N + 2, or N + 3 if it changes ``PRIMARY_FREQ`` alone, N + 4 if it
       changes ``BANDWIDTH``
   * - write packet with count 0, unknown opcode
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - read packet of N registers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3N
   * - replay of an empty record
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3
   * - replay of W words, W at least 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - every edge

.. list-table:: Streaming at 833 ps, the other rows as at 941 ps
   :header-rows: 1

   * - Situation
     - ``g_hb1``
     - ``g_hb2``
     - ``g_primary``
     - ``g_chsel``
     - ``g_energy``
     - ``g_record``
   * - streaming at code 3, per 1,000 edges
     - 798 to 801 (665 to 668)
     - 532 to 535 (399 to 402)
     - 898 to 951
     - 1,000
     - 112 to 119
     - 348 to 353
   * - streaming at code 2, per 1,000 edges
     - 798 to 801 (665 to 668)
     - 532 to 535 (399 to 402)
     - 744 to 754
     - 932 to 951
     - 80 to 85
     - 205 to 211
   * - streaming at code 1, per 1,000 edges
     - 798 to 801 (665 to 668)
     - 532 to 535 (399 to 402)
     - 610 to 622
     - 814 to 818
     - 64 to 68
     - 122 to 128
   * - streaming at code 0, per 1,000 edges
     - 798 to 801 (665 to 668)
     - 532 to 535 (399 to 402)
     - 542 to 556
     - 814 to 818
     - 64 to 68
     - 80 to 86

Streaming means the converter at 640 Msps and ``out_ready`` high, with no
configuration word, and a window is any 1,000 consecutive edges from 4 us
after the last restart. The core takes a converter word every 6 or 7 cycles,
6.64 on average, and the ranges come from where those gaps fall against the
window's ends and the stages' bursts. They hold for a core period of 0.941 ns
and of exactly 1/1.0625 GHz, over 408 runs of clock phases and bandwidth
change timings in sim-1 and 52 cases at each period in sim-4. sim-1 saw no
fewer than 961 ``g_primary`` pulses at code 3, and sim-4 saw 960 at exactly
1/1.0625 GHz. After a change of ``PRIMARY_FREQ`` alone, which sim-1 did not
run, sim-3 and sim-4 counted up to 403 ``g_record`` pulses at code 3 and as
few as 225 at code 2 at 941 ps, because the primary samples then fall
elsewhere against the full-band samples.

* ``g_hb1`` passes exactly six pulses for each converter word and ``g_hb2``
  four, when the cascade last restarted on the first sample of a word, as it
  does at every input discontinuity and core reset. A bandwidth change that
  meets the second or fourth sample of a word leaves ``g_hb1`` five pulses a
  word, and one that meets the second or third sample leaves ``g_hb2`` three.
  The figures in parentheses hold then, until a later restart falls on the
  first sample of a word.
* ``g_energy`` passes P + 3 pulses for each channel filter output, which
  comes once every 8 converter words, with P = 1, 1, 2 and 4 active pairs at
  codes 0 to 3. A window holds 18 or 19 outputs.
* ``g_chsel`` is open at every edge at codes 2 and 3, because the pair
  sequence of one HB2 sample spans 7 or 9 edges and the next sample comes 6 or
  7 cycles later. At codes 0 and 1 the work spans 6 edges, or 7 for the
  sample that completes an output, so the gate shuts for one edge after most
  7-cycle gaps. An enable held on is therefore seen only at codes 0 and 1 or
  when idle.
* ``g_record`` passes 10, 15 and 41 pulses for every 16 converter words at
  codes 0, 1 and 3 after a restart on a word's first sample. At code 2 the
  count over 16 words varies from 23 to 26.
* No gate stays shut at any code. Every code runs HB1, HB2 and the channel
  filters, and HB3 to HB5 carry the full band, the primary channel or both.

At 833 ps the core takes a converter word every 7 or 8 cycles, 7.50 on
average, so the valid bit is set in 8 of every 15 cycles and a window holds
133 or 134 words. The pulses for each word and each output are those of
941 ps, but fewer of them fall together. The ranges hold for a core period of
0.833 ns and of exactly 1/1.2 GHz, over 52 cases at each: eight timings of the
bandwidth change at every code, a change of ``PRIMARY_FREQ`` alone after four
of them, and a converter reset at every code, each with every window in 12 us
of steady traffic counted. The eleven events of the gate-count bench, run 24
times at each period, gave the counts of the other rows.

* ``g_hb1`` and ``g_hb2`` pass six and four pulses a word, or five and three
  after a bandwidth change that met the word after its first sample, as at
  941 ps.
* ``g_energy`` passes P + 3 pulses for each channel filter output, and a
  window holds 16 or 17 outputs.
* At code 3 the primary bursts of eight words last 6, 9, 6, 12, 6, 9, 6 and
  15 edges, as HB3 to HB5 take one word in two, four and eight. A word pair
  takes 15 cycles, so the 6-edge bursts all fall before 7-cycle gaps or all
  before 8-cycle gaps, for about 330 words at a time at 0.833 ns and for good
  at 1/1.2 GHz, and ``g_primary`` passes about 950 or about 900 pulses a
  window accordingly.
* ``g_chsel`` is open at every edge at code 3 only, where the pair sequence of
  one HB2 sample spans 9 edges. At code 2 it spans 7 edges, or 8 for the
  sample that completes an output, so the gate shuts for one edge after most
  8-cycle gaps. At codes 0 and 1 the work spans 6 or 7 edges and the gate
  shuts for one or two edges after most samples. An enable held on is
  therefore seen at codes 0 to 2 or when idle.
* ``g_record`` passes 10, 15 and 42 pulses for every 16 converter words at
  codes 0, 1 and 3, and 24 to 26 at code 2. At code 3 the full band gives 40
  of them at both grades. Each of the two primary samples adds one more at
  833 ps. At 941 ps more of their pulses fall together with the full band's,
  and the two add one between them.

The other rows hold with the converter held in reset (``rst_adc_n`` low) and
one event at a time, counted from the event until the gates are quiet again.

* While the core reset is in force every enable is on. A gate passes a pulse
  at each edge from the second edge after ``rst_core_n`` falls through C3,
  which is L + 2 pulses for L edges seen low (L may be 0).
* After C3 only ``g_record`` passes pulses, two on consecutive edges when the
  output FIFO's flush ends. The first is the fifth ``clk_core`` edge after the
  third ``clk_bb`` edge after C3, which is C13, C14 or C15 when
  ``rst_core_n`` was low over at least 32 edges. From C17 on no gate passes a
  pulse until the next event. At 833 ps the first is C14, C15 or C16, or C17
  when that ``clk_bb`` edge falls less than 6 ps after C12, and the gates are
  quiet from C19 on.
* A baseband reset, with ``rst_bb_n`` low over at least 4 ``clk_bb`` edges,
  gives ``g_record`` its two flush pulses on the sixth and seventh
  ``clk_core`` edges after B3.
* A write packet gives every gate one pulse for the header, one for each
  payload word and one for the commit. A commit that changes ``BANDWIDTH`` or
  ``PRIMARY_FREQ`` (a setting) adds one pulse to every gate, and a change of
  ``BANDWIDTH`` adds one more to ``g_record``. Packets must be at least
  200 ns apart for these counts, because a header taken in the cycle of a
  bandwidth change shares its pulse. Every pulse of a packet comes within
  100 ns of its last word's transfer at ``cfg_data``.
* A read packet gives ``g_record`` three pulses for each register beat, all
  of them before the last beat's transfer at ``out_data``.
* A replay of W words holds ``g_record`` open at every edge from its start,
  no later than the 20th ``clk_core`` edge after the header's transfer,
  through the edge after the one that writes its end beat into the output
  FIFO, also while ``out_ready`` is held low. With ``out_ready`` high after
  that, the last pulse comes before the end beat's transfer at ``out_data``
  and no more than 200 ns before it.

An enable held on breaks every row taken with the converter in reset and every
streaming row below 1,000. An enable held off breaks every row with pulses.

The bank gates of release 1.5 pass, per 1,000 ``clk_core`` edges while
streaming at 833 ps (run sim-5, ``make gate-activity``): 133 to 134 for
``gb_rotation``, each active partial-sum row and each HB2 line, 66 to 67 for
HB3's lines, 33 to 34 for HB4's and 16 to 17 for HB5's, and none for
``gb_taps``. The rows in use follow the bandwidth code: one row at codes 0
and 1, two at code 2 and four at code 3, the others pass nothing. At
941 ps the same gates pass 150 to 151, 75 to 76, 37 to 38 and 18 to 19.
Among the events only ``gb_taps`` pulses, L + 2 times at a core reset
through C3 and as often as the regional gates at a write packet. The
gate-count testbench bounds these ranges at both grades.

Timing plan
-----------

The core period of 833 ps, less 28 ps of setup uncertainty, up to 80 ps of
skew and about 55 ps of clock and data OCV, leaves about 670 ps. Less about
100 ps of scan flop overhead, a stage has about 570 ps of logic at SS in LVT,
against 670 ps at the 941 ps grade.
A stage holds at most two carry-propagate additions, or one carry-save tree
and one carry-propagate addition, and every multiplier is split over two
stages or more. Cells are LVT by default and SLVT where a path needs it, at
most 35% of the cells. Repair after placement may also use RVT cells on paths
with slack, which lowers leakage.

Hold is met at FF with 8 ps of uncertainty, in both modes. The macros' inputs
need 50 ps of hold at every corner, so their input registers sit a few
buffers away. The macro outputs are registered at once, because the abstract
views give 218 ps clock-to-output with only a typical corner.

Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, each with its reason in the constraints.

Power
-----

The block's power is the sign-off command's power check at the testbench's
workload run (``test=workload``: the converter streaming at 640 Msps at
bandwidth code 3), in mode ``func`` at the TT corner with
``clk_core`` at 0.833 ns (0.941 ns up to release 1.2.1). The chip carries
four instances of the block, so
release 1.1 holds it to 44.0 mW, 15% below release 1.0, as a goal of the
sign-off configuration. The SRAMs' share rests on their abstract views, which
give a clock energy in Liberty and a fixed allowance of 8.9 mW for the eight
macros, so every figure here is an estimate.

The tables come from ``scripts/power_breakdown.py`` on the power reports of
run power-1 (the layout of release 1.0) and run power-2 (memory clock
gates). Registers, clock gates and macros keep their unit in the instance
names. Clock-tree and logic cells do not, so they are only counted by kind.

.. list-table:: Power by kind, mW
   :header-rows: 1

   * - Kind
     - power-1
     - power-2
   * - macro
     - 24.54
     - 12.74
   * - sequential
     - 14.65
     - 14.68
   * - clock
     - 6.39
     - 5.91
   * - combinational
     - 6.21
     - 6.13
   * - total
     - 51.80
     - 39.46
   * - leakage, in the above
     - 1.11
     - 1.10

.. list-table:: Macro and register power by unit, mW
   :header-rows: 1

   * - Unit
     - Sequential cells
     - Macros, power-1
     - Registers, power-1
     - Macros, power-2
     - Registers, power-2
   * - ``u_input_fifo``
     - 171
     - 6.85
     - 0.19
     - 1.99
     - 0.20
   * - ``u_output_fifo``
     - 416
     - 4.07
     - 0.26
     - 0.62
     - 0.27
   * - ``u_chsel.g_lane[*]``
     - 2936
     - 0.00
     - 4.33
     - 0.00
     - 4.34
   * - ``u_hb_cascade.primary_stage[*]``
     - 3129
     - 0.00
     - 3.94
     - 0.00
     - 3.95
   * - ``u_record.u_history``
     - 443
     - 3.70
     - 0.23
     - 0.55
     - 0.23
   * - ``u_chsel``
     - 1447
     - 0.00
     - 2.04
     - 0.00
     - 2.03
   * - ``u_energy_detect``
     - 1196
     - 1.02
     - 0.35
     - 0.69
     - 0.35
   * - ``u_hb_cascade.u_hb2``
     - 1043
     - 0.00
     - 1.01
     - 0.00
     - 1.01
   * - ``u_hb_cascade.u_hb1``
     - 549
     - 0.00
     - 0.86
     - 0.00
     - 0.86
   * - other units
     - 1351
     - 0.00
     - 1.46
     - 0.00
     - 1.46

Release 1.0 spent its power as follows (run power-1).

* Macros, 24.5 mW. Their views charge 1.345 pJ at each rising and each
  falling edge of every clock pin, enabled or not, which is 2.86 mW for a pin
  on ``clk_core``. Eight pins ran on ``clk_core``, at every edge or behind a
  regional gate, the output FIFO's read pin at every ``clk_bb`` edge and the
  input FIFO's write pins at every ``clk_adc`` edge, so 14.6 mW was clock
  energy, most of it at edges that neither read nor wrote. The other 9.9 mW is
  the fixed allowance and 1.0 mW of the macros' leakage.
* Registers, 14.6 mW, 1.2 to 1.5 uW for a flop whose clock passes every edge.
  ``g_hb1``, ``g_primary`` and ``g_chsel`` are open at 90% to 100% of edges at
  the workload (section Gate activity), so the regional gates save little
  there.
* Clock tree, 6.4 mW, of which 5.1 mW in the leaf buffers and their nets.
  Logic, 6.2 mW. Leakage, 1.1 mW at TT, is counted in each kind.

The gate-count testbench counts each macro's accesses per 1,000 ``clk_core``
edges at the workload's code 3: 151 reads of the input FIFO, 84 writes and 85
reads (of 377 ``clk_bb`` edges) of the output FIFO, 18 accesses of each
history SRAM and 72 to 74 of each energy delay line.

.. list-table:: Measures, largest first
   :header-rows: 1

   * - Measure
     - Expected saving
     - Cost
     - Test
     - Outcome
   * - Memory clock gates (section Clock structure)
     - 11.8 mW: 4.9 on the input FIFO, 3.5 on the output FIFO, 3.1 on the
       history, 0.3 on the delay lines
     - nine ICGx4 cells and one enable register, no tree level for any flop,
       macro clocks one gate delay after the level above their leaf, 4.8 ps
       more ``clk_core`` insertion (run power-2)
     - gate-count testbench, every macro clock edge against its enable; the
       main testbench loses data at a missed access; placed netlist proof
     - taken: 12.3 mW in run power-2, 11.8 of it in the macros and
       0.5 in the clock tree
   * - Gates of their own for flop banks below the regional gates
     - 6.1 mW for the 15 best of 54 banks, listed in Enable duty of the flop
       banks: the channel filter's tap registers (1.4 mW, idle while
       streaming), its four accumulator rows (2.3 mW) and the delay lines of
       HB3 to HB5 (1.9 mW)
     - one gate level for those flops, 25 to 35 ps at SS against the 41 ps
       left under the 350 ps insertion limit, or delay cells on every other
       branch; later capture on the channel filter, whose paths are the
       block's worst for setup; a registered next-cycle enable and a test for
       each bank
     - would need pulse counts per bank gate in the gate-count testbench
     - not taken in release 1.1, because the memory gates reached the goal
       with margin; taken in release 1.5 for 15 banks (section Clock
       structure, subsection Bank gates): 42.40 to 33.04 mW in ``rxfe`` and
       42.26 to 33.22 mW in ``rxfe_tall`` (runs r15-signoff-1 and
       tall-r15-signoff-1, estimates), with the gate-count testbench and
       ``make check-bank-gates`` counting every bank gate's pulses
   * - Leaf buffers of the clock tree
     - under 1 mW from larger clusters or smaller buffers
     - clock slew and skew, balance against the trunk
     - clock checks
     - not taken
   * - Leakage and data activity
     - leakage is 1.1 mW in all, logic 6.2 mW
     - Vt swaps by slack, operand isolation
     - sign-off power
     - not taken, too small for a layout change

Floorplan
---------

The outline is a 1.6:1 rectangle with the long side east to west, in the
direction of the data flow. The first estimate was 7,800 um2 of cells and
3,530 um2 of macros (three 256x64 at 702 um2, two 128x64 at 361 um2 and three
64x64 at 234 um2), with about 1,100 um2 more for scan flops, taps, the clock
tree and repair, which gave a core of about 188 x 118 um at 56%.

The outline was derived again from the first routed run. Synthesis gives
8,864 um2 of cells, and the cells grew by 19% up to the routed layout
(scan, taps, trees, hold buffers), so the content is 8,864 x 1.19 + 3,531 =
14,079 um2 and the core at 56% is 25,141 um2. The height steps by 2.16 um,
which is a whole number of rows (0.27 um) and of the macros' 48 nm pin grid,
so that every macro sits on that grid.

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Value
   * - Core
     - 200.448 x 125.280 um, 25,112 um2, 1.60:1
   * - Die
     - 204.768 x 129.600 um, 26,538 um2 (2.16 um margin)
   * - Expected utilization
     - 56.1%

From the freeze on, the outline is a fixed setting of the floorplan stage
(``core_width``, ``core_height`` and ``core_margin`` in the flow settings), and
no longer follows the netlist. The stage prints the utilization it expects on
that outline (synthesized cells grown by 19%, plus the macros) and stops when
it lies more than 2 points from 56%, which is the final layout's window. A
netlist that stops there needs a new outline decision, recorded in ``runs/``.
The floorplan check holds the placed die and core to the sizes above.

* West: the ``adc_data`` pins in the middle of the edge with ``clk_adc`` among
  them, the capture registers beside them and the two input FIFO macros just
  inside.
* West to centre: HB1 and HB2, the densest logic, in the middle band.
* Centre: the primary region, with the trunk's root coming up from the south
  centre.
* North edge, west to centre: the three 256x64 history macros side by side.
* Centre to east: the channel filters, then energy detection with its two
  128x64 macros along the south edge.
* East: output packer, output FIFO macro, configuration receiver, flag
  synchronizers and all east pins.
* South centre: ``clk_core``, ``rst_core_n``, ``clk_scan`` and the scan ports.

Macros are placed flush with the core edge, in N or FN orientation only,
because their pins are on the left edge on M4, and the pin side faces the
logic it serves. Channels of at least 10 um stay at pin sides, with soft
blockages in their mouths. Signals route on M1 to M7. The grid has M1 and M2
rails, M5 and M6 straps at 5.4 um, M7 straps for the via stacks under the
mesh, and M8 and M9 meshes that carry the block's power pins (19 M9 pin
shapes per net). The mesh alternates the nets every 5.4 um, and its upright
straps fill the core width so that both side edges, where the FIFO register
files sit, have a strap of each net within 7 um. The static drop limit is 2% per
rail, with 1.5 mW per 256x64 macro, 1.0 mW per 128x64 and 0.8 mW per 64x64,
which are estimates because the SRAM models are abstract.

Scan
----

Every flop but the reset synchronizers' is a scan flop (``SDFH``), swapped
after the floorplan and stitched by location after global placement into 16
chains whose lengths differ by at most one. A chain that passes from one
clock tree to another gets a lockup latch. No chain ends on a synchronizer's
first stage. Once the trees stand, and before hold repair, the flops of each
domain segment are ordered again leaf net by leaf net, and the listing of
the chains follows that order. The clock gates' test enable is ``scan_en``.

Spare cells and ECOs
--------------------

From release 1.2 the base layers (cells, fill and everything below M1
routing) are meant to outlive a late fix, so the block carries spare cells
for a metal-only ECO, decoupling capacitance in its empty rows and pins that
stay where the chip floorplan took them.

**Mix.** A cluster holds the gates that late fixes of this design need:
control logic and state machines in ``cfg_regs``, the FIFO controls and the
record unit, comparators and counters in energy detection and the history
buffer, and an occasional missed enable on a register bank.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell (LVT)
     - Count
     - Use
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - polarity fixes, a mux select, the stronger one for a net of fanout
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - a hold or slew fix on a changed net
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - control terms and qualifiers, the commonest fix
   * - ``NAND3x1``, ``NOR3x1``
     - 1, 1
     - state decode and three-way qualifiers
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - a term added to an enable without changing its polarity
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - a comparator bit, a counter's next-state bit, a parity
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - two-level terms and comparator reduction
   * - ``AO22x1``
     - 1
     - a mux with one inverter, or the hold mux of a flop with an enable
   * - ``SDFHx1``
     - 2
     - a state bit, a counter bit or a pipeline stage
   * - ``ICGx1``
     - 1
     - a clock gate for a spare flop, where an enable is better gated than muxed
   * - ``TIELOx1``
     - 2
     - tie-offs of the cluster's inputs

That is 21 logic cells and two tie cells a cluster, 3.1 um2.

**Count and spread.** Clusters stand on an 8 x 5 grid over the core, at
25.1 um in both directions. A grid point on a macro or its halo moves to the
nearest row point outside it, and a cluster is added where a row point is
still more than 18 um from one. On the frozen floorplan that gives 41
clusters (one added beside the energy macros), 861 spare logic cells and 82
ties, 1.28% of the 67,261 placed cells of release 1.2, and the farthest row
point is 18.1 um from a cluster (``make check-spares``, closing-3). Cells are
named ``spare_<cluster>_<kind>_<index>`` so that every report can find them.

**Tie-offs.** Every input of a spare is tied low by one of the cluster's two
``TIELOx1`` cells, and every output is left open. A fix releases an input by
moving it from the tie net to a functional net, which is a change of metal
and vias only. Spares are created after global placement, legalized with the
rest, then fixed and marked dont_touch.

**Clocking.** A metal-only fix cannot add a clock buffer, so each spare flop
and the cluster's clock gate are clocked from the start. They are sinks of a
leaf net of their clock region, placed before the trees are built so that the
tree builder balances them with the functional flops. The cluster's two flops
go to the two regions with most flops around it, and every region of
``clk_core`` (the six gated ones and the free one) and the ``clk_adc`` and
``clk_bb`` logic has spare flops. The cost is the clock pins of about 105
cells, about 0.1 mW in the trees and no measurable skew, against a new
clock wire of unknown length if the flops were left unclocked.

The spare check follows each spare flop's and clock gate's clock pin up to
its port through clock nets only. A clock net is driven by a tree buffer or
inverter, a clock gate or a root mux, and feeds nothing but clock pins, tree
cell inputs and the muxes' clock inputs. The functional port must be reached
through its root mux, so that a spare also takes ``clk_scan`` in the shift
mode.

**Scan.** Spare flops are out of the chains, with ``SI``, ``SE`` and ``D``
tied low. A fix that replaces a chain flop moves its ``SI`` and its ``QN``
load to the spare, so that the chain keeps its length and order. A spare
flop that adds new state stays unscanned.

**Cost.** The spares take 126.1 um2 with their ties, 0.50 points of
utilization on the frozen outline, which has to stay within 0.5 points of
56%. They have no timing paths, so they take no hold buffers, and they draw
0.09 mW at the workload (run spares-power, an estimate). The chain order
below pays for most of the area.

**Decap and fill.** Empty rows take the kit's RVT ``DECAP`` cells where they
route clean and fillers elsewhere, inserted before detailed routing. Every
gap within 10 um of the trunk buffers and the regional gates takes decap, as
does every gap in a 10 um bin whose rows are at least 68% covered by logic.
Elsewhere only gaps of 3.24 um or more take decap, which leaves about half
of those free sites to the repair cells of the timing ECO rounds. Release
1.2 holds 22,425 decap cells of 5,578.5 um2. Utilization counts neither
decap nor fill, as at release 1.0. The kit's Liberty has no decap cell, so
the power, leakage and drop figures cannot show them (record Decap in the
empty rows).

**Pins.** Release 1.1's pin shapes are a committed view, which the floorplan
places instead of running the pin placer, so the LEF pins of 1.2 equal those
of 1.1. The sign-off command's frozen check holds pins, pin order and
outline against release 1.1's layout, which ``make`` rebuilds from commit
85e088f.

**Hold buffers.** Release 1.1 has 3,397 hold buffers, 1,408 of them on chain
hops into scan inputs within one region. The chains are stitched by location
before the trees exist, so neighbours in a chain often sit on different leaf
nets. Once the trees stand, each chain is ordered again by leaf net within
its domain segments, so that a hop stays on one leaf where it can. That
leaves 2,425 hold buffers of 202.4 um2, against 275.4 um2, and takes 69.6 um2
off the cell area, about two thirds of the spares' cost (run order-1, record
Scan chain order by clock leaf). Release 1.2, with the spares and decap as
well, has 2,323 hold buffers of 193.8 um2: 281 on chain hops, 343 behind
input ports, 1,556 within one region and 143 between regions, and its
utilization is 56.2% (closing-3).

**ECO stage.** A fix starts from the routed database of its base release.
The patch is a list of netlist changes mapped onto spares (connections to
spare pins, tie-offs released, functional nets reconnected). The stage keeps
every cell, filler and decap where it is, destroys and routes again only the
nets whose pins changed, and writes the database, DEF, GDS and netlist. The
base of the first fix is release 1.2's routed database, which a clean
checkout rebuilds from the release commit with the flow's pinned thread
count, and whose DEF is compared with the released one by a stored hash.
The sign-off configuration of a fix holds a ``[frozen]`` section with that
base as start and ``base_layers``, ``pins`` and ``outline`` kept.

A fix of function follows the RTL. The new RTL is synthesized as the
reference netlist of the fix, and ``make change-registers`` compares it with
the base's synthesized netlist by register name. Synthesis maps the same
logic differently from run to run, so the comparison is by function: random
patterns over both netlists' Liberty functions pick the register inputs that
may differ, and a proof over each one's two fan-in cones settles it. The
report lists the register inputs whose fan-in function changed and the gates
of each netlist that carry the change. The patch is written by hand from that
report onto the spares nearest the changed gates, and may create a net
between spares (``net NAME``). Sign-off then proves the patched layout equal
to the reference netlist, and the reference equal to the RTL.

Two project checks judge a patched layout. The spare check takes the patch
(``SPARE_PATCH``): the spares it names are used and must be connected as it
says, with their outputs driving nets and their released inputs off the
ties, and every other spare must still be unused. Count, share, reach and
regions are then those of the spares left, since they are what the next fix
can use. ``make compare-gds`` flattens the base's GDS and the patched one and
compares them shape by shape on every layer. It fails when a layer below M1
routing differs. These are the wells, fins, gate, dummy gate and gate cut,
active, the select, trench and threshold layers, LIG and LISD (the M0 level
of ASAP7), V0 and the cell boundary. M1 is routing here and may change.

Derivative in the tall outline
------------------------------

Release 1.4 adds ``rxfe_tall``, release 1.3's netlist laid out for a chip
whose four receive chains stand side by side in one row. The converters lie
below the row, and the baseband, the clock spine and test access above it.
Each instance abuts its neighbours on its west and east edges, so those
edges carry no signal pin, and data flows from south to north. The RTL, the
constraints, the clocks and every target are those of release 1.3, which
stays buildable and unchanged beside the derivative.

One flow builds both outlines. The outline, pin plan, macro plan, trunk
entry, grid offsets and spare grid are settings of the configuration
(``FLOW_OUTLINE``, with ``flow/outline_wide.tcl`` for ``rxfe`` and
``flow/outline_tall.tcl`` for ``rxfe_tall``), and the stage scripts find
cells, macros and ports by query. The section was reviewed before the first
layout (design review, round Derivative in the tall outline), and the
figures below carry its fixes.

**Outline.** Release 1.3's core is turned on its side. The margins and the
core height step by 2.16 um, a whole number of rows (0.27 um) and of the
macros' pin grid (48 nm). The die width is 15 times 8.64 um, a whole number
of 54 nm sites and of the M1, M3, M5, M7 and M9 track pitches, so that rows
and tracks run on from one abutted instance to the next.

.. list-table::
   :header-rows: 1

   * - Outline
     - ``rxfe``
     - ``rxfe_tall``
   * - Core
     - 200.448 x 125.280 um, 25,112.1 um2
     - 125.280 x 198.720 um, 24,895.6 um2 (2,320 sites, 736 rows)
   * - Die
     - 204.768 x 129.600 um, 26,537.9 um2
     - 129.600 x 203.040 um, 26,314.0 um2
   * - Margin
     - 2.16 um
     - 2.16 um

The core is 0.86% smaller than release 1.3's. The floorplan stage expects
57.3% on it (9,030 um2 of synthesized cells grown by 19%, plus 3,531 um2 of
macros), and release 1.3's final 56.9% scales to 57.4%. Both lie inside the
band of 54% to 58%, with less room above than release 1.3 had. The die stays
224 um2 under the 26,538 um2 goal. A wider die would have to add a whole
8.64 um to keep the tracks on, and would break the goal.

**Macros.** The macros keep N and FN only, since their pins lie on the left
edge on M4, and each pin side faces the logic it serves. Positions are from
the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - x, y (um)
     - Pins face
   * - ``u_input_fifo.u_ram_low`` (64x64)
     - south edge, west of the converter pins
     - 36.234, 0 (FN)
     - east
   * - ``u_input_fifo.u_ram_high`` (64x64)
     - south edge, east of the converter pins
     - 80.676, 0 (N)
     - west
   * - history banks 0, 1, 2 (256x64)
     - west edge, stacked from the north edge down, 0.96 um apart
     - 0, 156.72 / 113.76 / 70.80 (FN)
     - east
   * - energy lines 0, 1 (128x64)
     - east edge, stacked 0.96 um apart
     - 108.56, 108.0 / 130.56 (N)
     - west
   * - ``u_output_fifo.u_ram`` (64x64)
     - east edge at the north corner
     - 116.92, 170.688 (N)
     - west

The input FIFO's register files face each other across a 36.1 um gap that
opens to the north. The converter pins enter the gap from the south, and the
capture registers, their hold buffers and the FIFO's write side belong in
it, about 550 um2 of cells in 1,010 um2 of rows. A 24 um gap held to 50% by
a partial blockage pushed them round the register files, whose M1 to M4
obstructions left only M6 for the wires back, and global routing overflowed
there (run record Derivative in the tall outline). The output FIFO
stands 0.032 um below the north edge, because its 28 um height is no whole
number of the 48 nm pin grid, and is flush with the east edge instead.
Stacked macros stand 0.96 um apart, because the M4 pins at the facing ends
of two abutted macros broke the spacing rule in the first routed layout.

**Regions.** No region is fenced. The bands below follow from each region's
cell area at the block's density, south to north:

* 0 to about 42 um: input FIFO, capture registers and the FIFO's read side,
  then HB1 and HB2.
* about 42 to 79 um: the primary region (NCO, mixer, HB3 to HB5).
* about 79 to 168 um: the channel filters, with energy detection against its
  macros on the east edge.
* above 168 um: the record unit and output packer, the output FIFO's
  control, the configuration receiver, ``cfg_regs`` and the flag
  synchronizers, below the baseband pins. The history banks' registers stay
  in a strip along the history column over its whole height, as release
  1.3's sat along its north edge.

**Channels.** No two pin sides face each other closer than 24 um, so the
tall outline needs no channel blockage. Between the history column
(x 0 to 16.72 um) and the energy column (x 108.56 um on) the logic has
91.84 um of width. The output FIFO's pins face 100 um of open rows, and the
energy macros' pins 91.84 um.

**Pins.** Signal pins lie on the south and north edges on M5, at 96 nm
(every second M5 track), each pin 24 nm wide and 84 nm deep from the die
edge. A slot whose track runs within 36 nm of an M5 strap pair is skipped,
because the pin's wire could not go on into the core on M5 there, and each
group's anchor takes the nearest free slot to its planned place. The west
and east edges carry only the supply mesh.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order from west to east
     - Span (from the die's west edge)
   * - South
     - ``adc_data[0:47]``, ``clk_adc``, ``adc_data[48:95]``, ``rst_adc_n``
     - 98 pins, 59.82 to 69.90 um, ``clk_adc`` at 64.81 um
   * - North, centre
     - ``scan_in[0:15]``, ``scan_mode``, ``clk_scan``, ``clk_core``,
       ``scan_en``, ``rst_core_n``, ``scan_out[0:15]``
     - 37 pins, 63.08 to 66.54 um, ``clk_core`` at 64.81 um
   * - North, east
     - ``cca_busy[0:7]``, ``cfg_valid``, ``cfg_ready``, ``cfg_data[0:31]``,
       ``clk_bb``, ``rst_bb_n``, ``out_valid``, ``out_ready``,
       ``out_data[0:63]``
     - 110 pins, 100.96 to 112.09 um, ``clk_bb`` at 105.37 um

That is 0.76 pins per micron of the south edge and 1.13 of the north edge,
against 2,700 M5 tracks on each, and a pin every 96 nm within a group, as on
release 1.3's west and east edges. The pins come from the plan at the
floorplan, not from the pin placer, so their order is fixed.

**Trunk.** ``clk_core`` enters at the north edge's centre. Its scan mux
stands at the pin, and the root buffer 1 um south of it drives one
double-width wire on M6 and M7 south to the centre buffer at the middle of
the six regional gates' bounding box. The gates stand at the flop centroids
of their regions, from about y 20 um (HB1) to 185 um (record), so the centre
lies near y 100 um and the trunk wire is about 100 um long, against about
55 um in release 1.3. Each branch from the centre buffer to a gate is at
most about 85 um, against 97 um from the centre to ``g_hb1`` in release 1.3,
whose branches also ran mostly along its long axis. The longer trunk adds
about 560 ohm and 19 fF (M6 at half the platform's 11.9 ohm/um for double
width, 0.2 fF/um), that is about 8 ps of Elmore delay against 3.5 ps for
55 um. Release 1.3 measured 304.5 ps of ``clk_core`` insertion at SS
(closing-7), so the derivative should give about 310 to 315 ps against the
350 ps limit. Release 1.3's six gates lay within 7.9 ps at SS. If the
derivative's gates spread by more than 15 ps at the tree stage, a second
centre buffer is driven in parallel with the first from the same trunk node,
each taking one group of gates, so that every gate still sees the same
number of buffers at SS and FF.

``clk_adc`` and its root mux stand at the south edge with the capture
registers, and ``clk_bb`` and its mux at the north-east. In mode ``shift``
``clk_scan`` enters beside ``clk_core``. Its branch to the converter mux is
a wire of about 195 um from the north edge to the south, against about
150 um from the south centre to the west mux in release 1.3. That branch is
delayed to the core tree's arrival in either outline, so the longer wire
takes the place of delay cells and does not set the scan insertion.

**Port budgets.** The converter bus keeps its source-synchronous budget
against ``clk_adc`` at the pin. From the south pins to the capture registers
in the gap is under 10 um, and to the register files' write pins under
25 um, as on release 1.3's west edge. The output FIFO's read pins lie on its
west side at x 119 um from the die edge, 2 to 30 um below the north edge,
and the ``out_*`` pins 7 to 18 um west of it, so the longest wire from the
FIFO to an output register and on to its pin is about 50 um, against about
30 um in release 1.3. The outputs are registered on ``clk_bb`` with 1.4 ns
of the 2.5 ns period left after the 1.1 ns output budget, so the extra
20 um (under 10 ps) does not bind.

**Power grid.** The mesh keeps release 1.3's layers, pitch and widths: M1
and M2 rails, M5 and M6 straps at 5.4 um, M7 via straps under the M9 straps,
and M8 and M9 straps of 1.6 um at a pitch of 10.8 um per net, the two nets
alternating every 5.4 um. In release 1.3 the upright straps were spread to
fill the core width. In the derivative every mesh offset is measured from
the die's south-west corner, so that abutting instances agree.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Centres from the die corner
   * - M8
     - horizontal, crosses the abutted edges
     - VSS at y = 3.56 + 10.8k um, VDD at 8.96 + 10.8k um
   * - M9 (and M7 via straps)
     - vertical
     - VSS at x = 2.70 + 10.8k um, VDD at 8.10 + 10.8k um, 24 straps, the
       last at 126.90 um

The M8 straps of neighbouring instances therefore meet at the same heights,
and the M9 straps alternate every 5.4 um across an abutted edge, since the
die is 12 periods wide. The outermost M9 straps overhang the core by
0.26 um into the margin. Each side edge of the core has a strap of each net
within 6 um. M9 carries the block's supply pins, 12 straps per net, each
203 um long. Release 1.3 had 19 per net of 130 um, so the mesh density per
unit area is the same.

**Spares and hold buffers.** The spare grid turns with the outline, 5
columns by 8 rows at 25.1 x 24.8 um, so that a row point is at most 17.6 um
from a grid point before the macros move clusters aside. A grid point on a
macro moves to the nearest free row point, and a cluster is added wherever a
row point is still more than 18 um from one. The taller outline changes no
path count, so hold buffers should stay near release 1.3's, except on the
scan branch to the converter mux (delay in wire instead of cells) and on
chain hops, which the chain order keeps within leaf nets.

**Checks.** The floorplan check holds the derivative to this section: its
die and core, every macro on its edge in N or FN, no signal pin on the west
or east edge, the pin groups on their edges with ``clk_core`` within 2 um of
the centre line, every M5 pin on the 48 nm grid and off the strap tracks,
the chains and the layers. Its bad cases are the committed broken floorplan
and the configuration's own layout with one baseband pin moved to the middle
of the west edge.

RTL freeze
----------

The RTL is frozen, with the outline above. A later change in ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded in
``runs/``. Coverage runs in continuous integration from the freeze on.

Change record
-------------

**Release 1.2.1: cut write packets counted in ``DROPPED``.** After a reset
of the baseband side, the baseband software cannot tell whether the write
packet it was sending took effect. The core drops that partial packet when
the next header arrives (RXFE interface, section Configuration packets), and
until release 1.2 nothing recorded it. The chip's software asked for the drop
to be counted, so that it can read ``DROPPED`` after a baseband reset and
send the packet again if the count moved. A packet whose header was still in
the configuration FIFO at the reset is flushed whole without a count, so the
count alone cannot show that every packet in flight took effect, and the
software must read back the registers of any packet it sent just before the
reset (design review, round Release 1.2.1 change, row F12).

From release 1.2.1 the header that cuts a write packet adds one to
``DROPPED``, unless it already adds one for its own unknown opcode. The
counter's width, saturation, reset value and read-only access, every other
register, every port and pin, and every budget stay as they were. The
RXFE interface, sections Configuration packets and Registers, gives the
rule.

The change is the one exception to the RTL freeze, and it stays inside
``cfg_regs``. Its reason is the change request above, a change of function
that no flow or constraint can make. The counter's increment gains one term,
the packet state being a write, taken with a header:

.. code-block:: systemverilog

   if (take_header & (opcode_unknown | packet_state == PACKET_WRITE) & dropped != 16'hFFFF)
     dropped <= dropped + 16'd1;

Release 1.2.1 keeps release 1.2's base layers and is a metal-only fix on its
spare cells (section Spare cells and ECOs). The new RTL is synthesized as the
reference netlist of the fix, and sign-off proves the patched layout equal to
it. The next full spin builds the new RTL from the start.

**Release 1.3: the 1.2 GHz speed grade.** The chip's faster grade runs
``clk_core`` at 833 ps. Every other clock, port budget, pin, the outline and
every target of release 1.2.1 are held. The converter still delivers 640
Msps, so the core takes a sample in 8 of every 15 cycles.

The reason for each RTL change after the freeze is the trial of the new
period on release 1.2.1's RTL, run trial-1 (record Release 1.3): the period
alone changed, laid out to the clock trees and global route. Before the
flow's repair, at the clock trees, 138 setup endpoints failed at SS, with a
worst slack of -59.2 ps and a total of -1,941.7 ps
(``scripts/trial_endpoints.py`` on the tree stage's endpoint report):

.. list-table:: Failing endpoints of trial-1 by class, before repair
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Between regions
   * - configuration fanout (``bw`` into the chsel rotation sums)
     - 33
     - -53.6
     - -743.1
     - 33
   * - channel-filter products and adder trees
     - 61
     - -40.4
     - -578.4
     - 47
   * - halfband adder trees (HB1 input, HB2 to HB5)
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

The enable paths had slack to spare: +43.4 ps at worst into an enable
register (``g_chsel``) and +247.9 ps at worst from a register to its gate's
enable pin (``g_record``). After repair the trial met 833 ps with +22.3 ps at
the trees and +19.1 ps at global route, with sizing and 6.1% SLVT cells.

We changed the RTL where a change costs few registers and no cycle:

* ``chsel`` registers its stage B angle picks with the pair and count they
  belong to, from the values those take at the same edge. The bandwidth, the
  4-bit angle product and the pick decode leave the paths into the rotation
  sums, which were the largest total of the trial. The picks use the
  bandwidth of the cycle before the edge. Where it changes at that edge,
  ``bw_change`` restarts the unit in the next cycle and stage B holds no
  valid sum. The lane outputs can then differ from release 1.2.1's for a few
  cycles while ``sub_valid`` is low, which no unit reads, and every valid
  output and every port are those of release 1.2.1 (design review, round
  Release 1.3 change, S1). The picks rely on ``bw_change`` in the first
  cycle that shows a new ``bw`` (section Units and internal interfaces).
  This adds 16 registers on the ungated clock.
* Each ``chsel`` lane has its own one-hot copy of the stage D pair select and
  of the slots that start from zero, registered at the edge that loads
  ``d_pair``. Before, one 2-bit select drove the read and write muxes of all
  64 partial sums of both lanes. This adds 16 registers on the ungated clock.
* The mixer's tree register moves one carry-save level earlier, where six
  rows remain in place of four. The partial products and four levels come
  before it, and three levels, the final addition and the saturation after
  it. The trial's paths after that register had slack. This adds 96
  registers behind ``g_primary``.

No change adds a cycle, so the latency of the output stream and of a
replay stays the same in core cycles and shortens by 833/941 in time. The
clear-channel latency is set by the energy windows, which count samples, so
it stays about the same in time (3,316 ns at 833 ps against 3,309 ns at 941
ps at the worst bandwidth, for a tone 3% above ``THRESHOLD``). No regional enable moves against its data. The
model is unchanged.

We left three classes to sizing. A register inside a carry-save tree holds
every row at that level. A middle register in the trees of HB2 to HB5 was
tried: synthesis gave 15,557 registers and 13,396.8 um2, and the floorplan
stopped at an expected utilization of 61.2%, outside the fixed outline's
56% +/- 2 points. The constant products of ``chsel`` stage A would need 184
registers on the ungated clock, and energy detection misses by 16 ps at
worst. Synthesis of the new RTL gives 12,795 registers (127 more) and
12,470.0 um2 (98.2 um2 more).

At 833 ps the insertion budget of 350 ps per domain and the trunk stay as
they are, and the enable budget is 615 ps. In the closing run of release
1.3, closing-6, the six gates' clock pins lie at 110.1 to 118.0 ps at SS
behind the trunk, ``clk_core`` reaches its flops within 304.5 ps, and the
worst enable path has 129.5 ps to spare into its register and 392.5 ps from
the register to its gate. Utilization in the fixed outline is 56.9%, and the
power at the workload 42.4 mW against 44.0 mW (an estimate on the abstract
SRAM models), so no further gating was needed. The reset release counts on
the baseband side follow the periods (RXFE interface, section Reset
release).

**Release 1.5: gates of their own for flop banks.** At 833 ps release 1.3
draws 42.4 mW at the workload (``rxfe_tall`` 42.26 mW, both estimates), 1.6
mW under the 44.0 mW goal. Release 1.5 brings both outlines to 38.0 mW at
most, with every other target held. Section Power ranked gates of
their own for the flop banks below the regional gates first in line. The
enable duty at 833 ps on release 1.3's RTL (table Enable duty of the flop
banks, run duty-2, priced on release 1.3's sign-off power report) puts the
same 15 banks first as at 941 ps: the tap shadow and active registers, the
four accumulator rows of the channel filters, the odd and even delay lines of
HB2 to HB5 and the stage A rotation products. Together they would save about
6.8 mW. That table is the reason for the RTL change, which is the second
exception to the RTL freeze after release 1.2.1's.

The change adds fourteen gates and their enable registers in ``chsel`` and
``halfband`` (section Clock structure, subsection Bank gates) and splits the
partial sums of ``chsel_filter`` into one register row per filter, each on
its gate. No register changes its load condition, so every port and the
model are unchanged. Release 1.3's RTL is simulated beside the new one under
every run of the testbench at 833 and 941 ps (``make check-release13``), with
every port compared at every ``clk_bb`` edge and every gated bank in every
core cycle outside a core reset. The banks not taken save 0.11 mW or less
each (HB1's lines, the history read data, the threshold registers and the
smaller banks), less than a gate and its subtree cost in clock power and
insertion delay.
