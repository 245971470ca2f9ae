RXFE interface
==============

This note defines what is seen at the ports of ``rxfe`` and through its
configuration registers. It is the reference for the testbench and the
reference model. Arithmetic inside the datapath is defined in the plan
(RXFE plan, sections Datapath arithmetic and Coefficients).

Ports
-----

All ports are active high unless the name ends in ``_n``. Every input is
sampled on the rising edge of its clock. The Edge column gives the pin edge
of ``rxfe``. The derivative ``rxfe_tall`` has the same ports, with the
converter ports (west here) on its south edge and every other port on its
north edge, and none on its west or east edge (plan, section Derivative in
the tall outline).

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - west
     - ``clk_adc``
     - in
     - 1
     -
     - forwarded converter clock, 160 MHz
   * - west
     - ``rst_adc_n``
     - in
     - 1
     - async
     - converter-side reset
   * - west
     - ``adc_data``
     - in
     - 96
     - ``clk_adc``
     - four complex samples per edge
   * - east
     - ``clk_bb``
     - in
     - 1
     -
     - baseband clock, 400 MHz
   * - east
     - ``rst_bb_n``
     - in
     - 1
     - async
     - baseband-side reset
   * - east
     - ``out_valid``
     - out
     - 1
     - ``clk_bb``
     - output beat valid
   * - east
     - ``out_data``
     - out
     - 64
     - ``clk_bb``
     - output beat
   * - east
     - ``out_ready``
     - in
     - 1
     - ``clk_bb``
     - baseband accepts the beat
   * - east
     - ``cfg_valid``
     - in
     - 1
     - ``clk_bb``
     - configuration word valid
   * - east
     - ``cfg_data``
     - in
     - 32
     - ``clk_bb``
     - configuration word
   * - east
     - ``cfg_ready``
     - out
     - 1
     - ``clk_bb``
     - block accepts the word
   * - east
     - ``cca_busy``
     - out
     - 8
     - ``clk_bb``
     - clear-channel busy flag per 20 MHz subchannel
   * - south
     - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.2 GHz (1.0625 GHz grade also supported)
   * - south
     - ``rst_core_n``
     - in
     - 1
     - async
     - core reset
   * - south
     - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - south
     - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - south
     - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - shift enable
   * - south
     - ``scan_in``
     - in
     - 16
     - ``clk_scan``
     - scan chain inputs
   * - south
     - ``scan_out``
     - out
     - 16
     - ``clk_scan``
     - scan chain outputs

A transfer on a valid/ready port happens on a rising edge where both valid
and ready are 1. ``out_valid`` and ``out_data`` hold their values until the
beat is taken. ``cfg_ready`` may fall at any edge, and ``cfg_valid`` and
``cfg_data`` need not be held while ``cfg_ready`` is 0.

In functional operation ``scan_mode`` and ``scan_en`` are 0. ``scan_out`` is
0 in the RTL, because the chains are stitched in the layout.

Converter bus
-------------

``adc_data`` carries four samples per rising edge of ``clk_adc``. Sample 0
is the oldest. Sample *s* occupies bits ``24*s+23 : 24*s`` as ``{Q, I}``,
so I is in bits ``24*s+11 : 24*s`` and Q in ``24*s+23 : 24*s+12``. Both are
12-bit two's complement. The bus is captured on every rising edge of
``clk_adc`` while the converter side is out of reset, giving 640 Msps.

Output beats
------------

Each beat carries two samples of one stream and a 16-bit tag.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``stream``
     - 0 full band, 1 primary, 2 replay, 3 register read
   * - 61
     - ``disc``
     - first beat after a break of its stream (live), first beat of a replay
   * - 60
     - ``replay_end``
     - last beat of a replay
   * - 59:58
     - ``bw``
     - bandwidth code under which the samples were taken
   * - 57
     - ``empty``
     - replay with no stored samples (with ``replay_end``)
   * - 56
     - reserved
     - 0
   * - 55:48
     - ``cca``
     - the core's eight busy flags when the beat was written
   * - 47:24
     - sample 1
     - ``{Q, I}``, the newer sample
   * - 23:0
     - sample 0
     - ``{Q, I}``, the older sample

For stream 3 the payload is the register value in bits 31:0 and the word
address in bits 47:32. Its ``disc``, ``replay_end`` and ``empty`` bits are 0,
and ``bw`` is the code in force when the beat is written into the output
FIFO.

The live streams are:

* full band (stream 0): the halfband output selected by the bandwidth code,
  at 160, 80, 40 or 20 Msps;
* primary (stream 1): the primary 20 MHz channel at 20 Msps.

Within a stream, beats leave in the order their samples were produced, and
the two samples of a beat are consecutive samples of that stream.

Bandwidth codes
---------------

.. list-table::
   :header-rows: 1

   * - Code
     - Bandwidth
     - Full-band rate
     - Active subchannels
   * - 0
     - 20 MHz
     - 20 Msps
     - 0
   * - 1
     - 40 MHz
     - 40 Msps
     - 0 to 1
   * - 2
     - 80 MHz
     - 80 Msps
     - 0 to 3
   * - 3
     - 160 MHz
     - 160 Msps
     - 0 to 7

Subchannel *j* of *S* active subchannels is centred at ``(2j - S + 1) x 10 MHz``
from the band centre. Subchannel 0 is the lowest in frequency. Bit *j* of
``cca_busy`` and of the ``cca`` tag field belongs to subchannel *j*. Flags of
idle subchannels are 0.

Configuration packets
---------------------

The configuration stream carries packets of 32-bit words. The first word is
the header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:16
     - count
   * - 15:0
     - register word address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words after the header
     - Action
   * - 1
     - write
     - count
     - payload word *i* is written to address + *i*
   * - 2
     - replay
     - 0
     - replay the history buffer
   * - 3
     - read
     - 0
     - send ``count`` register-read beats, addresses address to address + count - 1
   * - other
     - unknown
     - count
     - the packet is dropped whole and counted in ``DROPPED``

A write with count 0 is a complete packet that writes nothing. Addresses
wrap from 0xFFFF to 0x0000. Writes to unused addresses and to read-only
registers are ignored. Reads of unused addresses return 0. An unknown opcode is counted when its header is taken.
Payload words that arrive without a header (the rest of a packet cut by a
reset) are ignored.

Writes land in shadow registers. The shadow is loaded from the active
registers when a header is taken, and is copied into the active registers
when the last word of the packet is taken by the core. A header that arrives
before the current packet is complete (this happens only after a reset of
the baseband side) drops the partial packet, so none of its writes take
effect.

From release 1.2.1 a write packet dropped this way is counted in
``DROPPED``. The count is made when the header that cuts the packet is
taken, whatever that header's opcode and count. A header adds at most one to
``DROPPED``, so a header that both cuts a write packet and carries an
unknown opcode adds one. A packet with an unknown opcode that is cut by a
header is not counted again, because it was counted at its own header. A
write with count 0, a read and a replay have no payload and are never cut. A
header that arrives after the last payload word of a write packet is a
normal header, even in the cycle where the core holds headers back for the
commit. A read whose header cuts a write packet returns a ``DROPPED`` value
that already includes that cut. A core reset ends any packet in progress
without a count, and the first header after it cuts nothing.

Only a packet whose header the core has taken can be cut and counted. Words
still in the configuration FIFO at a reset of the baseband side are flushed
(section Resets), and a packet whose header was among them is lost without a
count. An unchanged ``DROPPED`` therefore does not show that a packet took
effect. To know that, the baseband must read back the registers it wrote.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x0000
     - ``BANDWIDTH``
     - 1:0
     - 3
     - rw
     - bandwidth code
   * - 0x0001
     - ``PRIMARY_FREQ``
     - 15:0
     - 0
     - rw
     - NCO frequency word, two's complement, in 1/65536 turn per full-band sample
   * - 0x0002
     - ``DROPPED``
     - 15:0
     - 0
     - ro
     - packets dropped, saturating at 0xFFFF: each header with an unknown
       opcode, and from release 1.2.1 each header that cuts a write packet
       short (one count per header)
   * - 0x0010 + *j*
     - ``THRESHOLD[j]``
     - 31:0
     - 0x0004_0000
     - rw
     - busy threshold of subchannel *j*, *j* = 0 to 7
   * - 0x0100 + *k*
     - ``CHSEL_TAP[k]``
     - 15:0
     - plan, table of default taps
     - rw
     - channel-select filter tap *k*, two's complement, *k* below ``CHSEL_TAPS``

Unused bits read as 0 and are ignored on a write. Every register returns to
its reset value when the core side is reset.

Effect of a commit
------------------

* ``BANDWIDTH`` changed: the datapath restarts at the next sample boundary
  under the new code. The halfband cascade, NCO, channel filters and energy
  windows restart, and the first beat of each live stream at the new setting
  has ``disc`` set. While a window refills after a bandwidth change, the
  flags of the active subchannels read 1 (busy).
* ``PRIMARY_FREQ`` changed: only the primary path restarts (NCO phase, the
  halfband stages after the full-band tap). The full-band stream, channel
  filters, energy windows and flags run on undisturbed. The next primary beat
  has ``disc`` set.
* ``THRESHOLD`` and ``CHSEL_TAP``: used from the next comparison or filter
  output. An output that is being accumulated at the commit may use old and
  new taps. The order is free there.
* A write of the value already held has no effect.

A restart clears the halfband delay lines and the NCO phase, and restarts the
decimation phase of every stage, so the first sample in after the restart is
sample 0 of the new sequence. A converter sample that reaches the cascade in
the same cycle as the restart is that sample 0. Samples inside the cascade at
the restart are discarded. After a ``PRIMARY_FREQ`` change the first
full-band sample after the change cycle is primary sample 0, at phase 0.

Breaks and the discontinuity bit
--------------------------------

A live stream has a break at a core reset, a bandwidth change, an input
discontinuity (after a converter-side reset, a flush of the input FIFO or a
converter word dropped by a full input FIFO), and for the primary stream a
``PRIMARY_FREQ`` change. At a break the cascade
restarts, and an incomplete beat pair is discarded, so the first sample after
the break starts a new beat. That beat has ``disc`` set.

``disc`` is also set on the next beat of a live stream after one of its beats
was dropped, and on the next beat of each live stream after the output FIFO
was flushed by a baseband-side reset.

An input discontinuity restarts the halfband cascade, the NCO and the channel
filters, but not the energy windows, whose stored powers are still valid
measurements of the channel.

History and replay
------------------

The history buffer records the full-band stream in words of eight samples and
holds the last 256 words (2,048 samples, 12.8 us at 160 MHz). A break of the
full-band stream, and the end of a replay, discard any incomplete word and
start a new record. A record keeps the bandwidth code it was recorded under.

A replay command freezes recording and sends the complete words of the current
record, oldest first, at most 256 words, four beats a word, as stream 2. Its
first beat has ``disc`` set, its last beat has ``replay_end`` set, and all its
beats carry the record's bandwidth code. A replay of an empty record is one
beat with ``disc``, ``replay_end`` and ``empty`` set and zero samples, which
carries the code in force when it is written into the output FIFO.
Full-band samples produced from the replay command until the end beat is
written are not recorded, and the first sample after the cycle in which the
end beat is written starts the new record. Every accepted replay command gives
exactly one beat with ``replay_end`` set. A core reset abandons a
replay without an end beat.

A replay or read command that arrives while a replay or a read is running
waits until it ends. The configuration words behind it wait too, so
``cfg_ready`` can fall. A read returns the registers as they stand after the
packets ahead of it and before any behind it. Packets behind a running read
or replay, other than reads and replays, may take effect before it ends.

Output arbitration
------------------

The core writes at most one beat a cycle into the 64-word output FIFO. When
several beats are waiting, the order is full band, primary, register read,
replay. Replay and register-read beats are written only while the core sees
fewer than 56 words in use, so they never take the last eight words from the
live streams.

Each live stream has one holding register. A completed beat that finds its
holding register occupied replaces the held beat, which is dropped, and the
new beat has ``disc`` set. Because the FIFO drains at 400 Mbeat/s and the live
streams need at most 90 Mbeat/s, a live beat is dropped only while
``out_ready`` is held low.

Memory access
-------------

The input FIFO and the history buffer keep their data in SRAM macros. What
the ports see where a read and a write of one macro meet is as follows.

The input FIFO's two 64x64 register files have a write port on ``clk_adc``
and a read port on ``clk_core``, and each converter word takes one address.

* The core reads a word only after its write has crossed the two-flop
  pointer synchronizer, so a read never meets the write of its own address,
  and every word that enters is read once, whole and in order.
* The write side stops while 64 words are in use, so no word is overwritten
  before it is read. A converter word that finds the FIFO full is dropped,
  and the next word written starts an input discontinuity. The core can read
  a word every fourth cycle, 265 M words/s against the 160 M words/s written,
  so at the nominal rates the FIFO holds a few words and never fills. It
  fills only when the core reads more slowly, while ``clk_core`` stops for
  more than about 400 ns or in scan mode, where every domain runs on
  ``clk_scan``.
* A word read stays at the read port until the next read, and a write to its
  address, 64 words later at the earliest, does not change it. The core takes
  the four samples of a word in the four cycles after it arrives and never
  stalls them.

The history buffer's three 256x64 single-port SRAMs hold one word of eight
samples per address. Words are written while recording and read only during a
replay.

* A read and a write never share a cycle, because recording is frozen from
  the replay command until its end beat is written.
* The last word completed before the freeze can be written in the cycle just
  before the replay's first read, to the same address when the record holds
  only that word. The read then returns the new word, so every word completed
  before the command is replayed as recorded.
* While ``out_ready`` is held low during a replay, the replay keeps its
  current word at the read port for the whole stall, because nothing is
  written while recording is frozen. After a stall of any length the replay
  goes on with the beats it would have sent without it. Only live beats can be
  dropped meanwhile, as the section Output arbitration describes.

Memory clocks
~~~~~~~~~~~~~

A macro's clock energy is drawn at every edge of its clock pin, whether or
not the cycle reads or writes, so every macro clock on ``clk_core`` or
``clk_bb`` has a clock gate of its own beside the macro. The gate passes a
rising edge of its parent clock when, and only when, the macro takes an
access at that edge. An access is the macro's enable pin high at the edge:
``ren_in`` or ``wen_in`` for a register file, ``ce_in`` for an SRAM. In
shift mode ``scan_en`` holds every gate open.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin
     - Parent clock
     - Pulses
   * - input FIFO, both register files
     - ``rclk``
     - ``clk_core``
     - one for each word the core reads, one word per converter clock
   * - input FIFO, both register files
     - ``wclk``
     - ``clk_adc``
     - every edge, not gated
   * - output FIFO register file
     - ``wclk``
     - ``clk_core``
     - one for each beat written
   * - output FIFO register file
     - ``rclk``
     - ``clk_bb``
     - one for each beat read into the prefetch queue
   * - history SRAMs, all three
     - ``clk``
     - ``clk_core`` behind ``g_record``
     - one for each history word written or read
   * - energy delay-line SRAMs, each
     - ``clk``
     - ``clk_core`` behind ``g_energy``
     - one for each read or write of that macro

The rule holds at every edge in functional mode, in reset as well: no pulse
comes without an access and no access without a pulse. A pulse lost at an
access loses the read or write, which the ports see as a wrong or repeated
sample or beat. A gate that opens without an access changes only power. The
gate-count testbench counts each macro clock's pulses against its accesses
at every edge of the parent clock.

Resets
------

Each domain has its own asynchronous active-low reset, released synchronously
inside the block. A reset of one domain leaves the other domains running, and
the two-clock FIFOs between them flush as follows.

* Each side of a two-clock FIFO, on entering reset, stops its port, holds its
  pointer and requests a flush from its peer.
* A side that sees a flush request stops writing or reading, clears its
  pointer, and acknowledges.
* The requesting side clears its own pointer only after the acknowledge.
* Neither side resumes until the request and acknowledge are both withdrawn,
  and it sees the peer's pointer equal to its own. A reset pulse of any
  length, even shorter than the peer's clock period, is seen whole.

No stale word is read after a flush, and no word is repeated.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_adc_n``
     - Capture registers and input FIFO cleared. Converter samples are
       dropped until the FIFO has resumed. The first sample afterwards starts
       an input discontinuity.
   * - ``rst_core_n``
     - Datapath, history, energy windows and registers return to reset
       values. Every FIFO flushes. ``cfg_ready`` stays 0 until the core is
       out of reset, then ``cfg_rx`` discards the rest of any packet it had
       started. The input FIFO's first word afterwards starts an input
       discontinuity.
   * - ``rst_bb_n``
     - Output FIFO, configuration receiver and ``cca_busy`` cleared. The core
       drops live beats while the output FIFO flushes, and sets ``disc`` on the
       next beat of each live stream. Replay and read beats wait. A partly
       received packet in the core is dropped, and a write packet dropped
       this way is counted in ``DROPPED`` when the next header is taken. The
       configuration words queued in the configuration FIFO are dropped
       without a count. A read command that is already
       waiting behind a running replay or read may be answered or dropped, so
       the baseband must not count on its beats after its own reset.

While its reset or a flush is in progress, ``out_valid`` and ``cfg_ready``
are 0 and ``cca_busy`` is 0.

A domain's own clock must run while its reset is low. ``rst_core_n`` is
asynchronous to ``clk_bb``, so ``cfg_ready`` falls two to three ``clk_bb``
cycles after the core reset is asserted. A word taken in that window is
discarded with the rest of its packet and has no effect.

Reset release
-------------

A reset is released at the first rising edge of its domain's clock at which
the pin is seen high. We call that edge A1, B1 or C1 for ``clk_adc``,
``clk_bb`` and ``clk_core``, and number the later rising edges of the same
clock from it, so A2 is the next edge of ``clk_adc``.

The counts below hold when the other two clocks run at their nominal rates,
the other two resets were released at least 1 us before, and the pin was low
over at least 2 rising edges of ``clk_adc``, 4 of ``clk_bb`` or 32 of
``clk_core``. A shorter pulse is still seen whole, but its flush may not have
finished at the release, which can add edges. For ``rst_adc_n`` the count is
then exact as well: a pulse low over one rising edge of ``clk_adc`` keeps the
word on ``adc_data`` at A7, and a pulse low over none keeps it at A8, or at A6
and A7 when the input FIFO's write pointer is 0 at the assertion (a multiple
of 128 words written since its last flush). The write side withdraws its flush
request once it sees the core's acknowledge with both pointers at 0, and a
write pointer that is already 0 needs no clearing edge, so the request falls
one ``clk_adc`` edge sooner. Apart from that case, the counts were measured
in the RTL simulation run sim-1 (record Gate activity and reset release in
RTL simulation) and follow from the synchronizers as explained below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port event
     - Rising edge at which it is seen
   * - ``rst_adc_n``
     - first converter word of the new stream
     - the word on ``adc_data`` at A6, exactly
   * - ``rst_bb_n``
     - ``cfg_ready`` first high
     - B8 if d is below one ``clk_bb`` period less two ``clk_core``
       periods, otherwise B9
   * - ``rst_bb_n``
     - first transfer on ``out_valid``
     - B10 if d is below two ``clk_bb`` periods less five ``clk_core``
       periods, otherwise B11
   * - ``rst_core_n``
     - ``cfg_ready`` first high
     - 7th ``clk_bb`` edge after C1 if a ``clk_bb`` edge falls after C1 and
       no later than C3, otherwise the 6th
   * - ``rst_core_n``
     - first transfer on ``out_valid``
     - 26th to 29th ``clk_bb`` edge after C1 at 941 ps, 25th to 28th at
       833 ps

Here d is the time from B3 to the next rising edge of ``clk_core``. Where d
equals a threshold, or a ``clk_bb`` edge coincides with C3, the two edges
meet and either count can occur. With ``clk_core`` at 941 ps the two
thresholds are 0.618 ns and 0.294 ns. At 833 ps they are 0.834 ns and 0.835
ns, above every d, so ``cfg_ready`` rises at B8 and the first transfer is at
B10 whatever the phase.

* ``rst_adc_n``. The synchronizer lets the capture register and the input
  FIFO's write side out at A3, and the write side withdraws its flush request.
  The core drops its acknowledge three ``clk_core`` cycles later, at most
  2.82 ns at 941 ps and 2.50 ns at 833 ps. That round trip fits in one ``clk_adc`` period, so the write side
  sees the acknowledge gone at A5 whatever the phase, and the first word it
  writes is the one captured at A6. Every later word follows without a gap.
* Telling that word from the output. The testbench numbers the words it drives
  by the ``clk_adc`` edge that samples them. The first full-band beat after
  the release has ``disc`` set, and from it the stream must equal the
  reference model restarted at the word of A6. Consecutive words of the
  driven sequence must differ, so that a restart one word earlier or later
  gives other samples.
* ``rst_bb_n``. The baseband sides of the configuration FIFO and the output
  FIFO withdraw their flush requests at B3. The core answers on its third
  ``clk_core`` edge after B3, two to three core periods later (1.88 to 2.82
  ns at 941 ps, 1.67 to 2.50 ns at 833 ps). That round trip does not
  fit in one ``clk_bb`` period, so the answer is seen at B4 or B5, and
  ``cfg_ready`` rises at B8 only when the third core edge comes before B4
  (d below one ``clk_bb`` period less two ``clk_core`` periods). The output
  FIFO's first write lands on the sixth ``clk_core`` edge after B3 and is
  seen at B5 only when d is below two ``clk_bb`` periods less five
  ``clk_core`` periods. The beat count needs a live beat waiting in the core,
  which holds while the converter streams at bandwidth code 3 with
  ``out_ready`` high. That first beat is a full-band beat with ``disc`` set.
* ``rst_core_n``. The core side of the configuration FIFO withdraws its flush
  request at C3, and ``cfg_ready`` is first high at the sixth ``clk_bb`` edge
  after C3. C3 is two ``clk_core`` periods (1.882 ns at 941 ps, 1.666 ns at 833 ps)
  after C1, so one
  ``clk_bb`` edge at most lies between them. The first beat needs the whole
  datapath to restart behind the input FIFO's flush with the converter side,
  whose phase moves the first word by up to one ``clk_adc`` period (2.5
  ``clk_bb`` periods). With the baseband phase on top, the first beat is seen
  at the 26th to 29th ``clk_bb`` edge after C1, measured at 941 ps over 375
  phases of the three clocks with the converter streaming and ``out_ready`` high. The
  bandwidth code is 3 after the reset, and the first beat is a full-band beat
  with ``disc`` set. At 833 ps the core's share of that time is shorter, and
  run reset-1 (record Release 1.3) saw the first beat at the 25th to 28th
  edge over 383 phases.

Latency and throughput
----------------------

The block takes 640 Msps without a stall. The clear-channel busy flag of a
subchannel rises within 4 us of the first converter edge that carries a
signal whose window power exceeds the threshold.
