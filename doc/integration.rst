RXFE integration notes
======================

RXFE is a hard block, and the chip places four instances of it, one for each
receive chain. Each instance takes its converter bus on the west edge, talks to
the baseband on the east edge and gets its core clock, resets and scan ports on
the south edge. These notes give what the chip level needs to place, power,
route, clock and time the block.

Every measured figure in these notes comes from the closing run, closing-5,
of the release commit that the README names. It rebuilt release 1.2's layout
from its commit, applied the fix of release 1.2.1 in metal and vias with
``make signoff``, ended SIGNOFF PASS with every project check passing, and
wrote the view set that the release hands over.

Release
-------

These notes describe release 1.2.1 of RXFE, which is the commit named in the
README. It is release 1.2 with one change of function made in metal and vias
alone (section Release 1.2.1). Release 1.2 has the function, ports, outline and pins of release 1.1,
and its LEF pins equal those of 1.1, so a chip floorplan made with the views
of release 1.1 stands. It is the base for late fixes in metal alone: 41
clusters of spare cells sit in the base layers, the empty rows hold decap,
and a scripted stage maps a fix onto the spares (section Spare cells and
fixes). Release 1.1 gated every macro clock at the macro, which took the
power at the workload from 51.8 mW to 39.5 mW. Pins moved between releases
1.0 and 1.1, and are fixed from 1.1 on.

Release 1.2.1
-------------

``DROPPED`` also counts a write packet that is cut short by a header, one
count per header (RXFE interface, sections Configuration packets and
Registers). Software can read it after a reset of the baseband side to learn
whether the write packet in flight was dropped. A packet whose header was
still in the configuration FIFO at that reset is flushed whole without a
count, so software must still read back the registers of a packet that it
sent just before the reset.

The fix keeps release 1.2's base layers, and only metal and vias changed.
The chip's base masks of release 1.2 therefore stand. Two spare cells of
cluster 12 (a ``NOR2x1`` and an ``OR2x2``) give the counter's increment its
second term, and seven nets were routed again, two of them new. Closing-4
compared the GDS of release 1.2.1 with that of release 1.2 shape by shape on
every layer.

.. list-table:: Layers whose shapes changed
   :header-rows: 1

   * - Layer (GDS)
     - Shapes removed
     - Shapes added
   * - M1 (19/0), V1 (21/0)
     - 16, 16
     - 18, 18
   * - M2 (20/0), V2 (25/0)
     - 84, 30
     - 93, 37
   * - M3 (30/0), V3 (35/0)
     - 65, 7
     - 90, 15
   * - M4 (40/0), V4 (45/0)
     - 12, 0
     - 27, 2
   * - M5 (50/0)
     - 0
     - 3

No other layer changed, among them every layer below M1 routing, M6 to M9,
the pin and text layers and the cell boundary. For the chip, the GDS, the
netlist, the parasitics and the timing models are new. The LEF, the pins and
outline, the supply grid, the clock trunk and every other register and port
are as in release 1.2. The timing, power and drop figures of these notes
equal those of release 1.2 within the rounding of their tables.

Instance
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the LEF's size)
     - 204.768 x 129.600 um
   * - Core
     - 200.448 x 125.280 um, 2.16 um inside the die
   * - Orientations
     - R0 (N) and MY (FN)
   * - Placement grid
     - origin on a multiple of 2.16 um in y, and of 0.048 um in x (R0) or
       0.048 um plus 0.024 um (MY)

The LEF declares ``SYMMETRY Y``. A mirror about the y axis keeps the eight
SRAMs inside in N or FN, the orientations our floorplan allows them. A flip
about the x axis or any turn would put them in other orientations and turn the
pins across their layers' preferred directions, so it is not allowed. MY swaps
the west and east edges, which suits two chains placed back to back.

The signal pins sit on the 48 nm tracks of M4 and M5, at 12 nm past a multiple
of the pitch, as the kit's tracks do. The die is a whole number of tracks
wide and high, so an R0 origin on the 48 nm grid keeps every pin on the
chip's tracks. A mirrored block puts its south pins 24 nm off those tracks,
which an origin shifted by 24 nm in x brings back. The mirrored placement has
not been routed at a chip level.

Pins
----

Every signal pin is a shape 0.084 um deep and 0.024 um wide that touches the
die edge, on M4 at the side edges and on M5 at the south edge. The positions
are the pin centres in the DEF of closing-5. They are those of release 1.1,
which the floorplan reads from a view of 1.1's layout, and the sign-off
command's frozen check found pins, pin order and outline unchanged against
that layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``adc_data[95:0]``, ``clk_adc`` (y 58.476), ``rst_adc_n`` (y 63.180)
     - y 53.868 to 63.180
   * - east
     - M4
     - ``cfg_ready``, ``cfg_valid``, ``cfg_data[31:0]``, ``out_data[63:0]``,
       ``clk_bb`` (y 27.660), ``cca_busy[7:0]``, ``rst_bb_n`` (y 32.364),
       ``out_valid``, ``out_ready``
     - y 26.988 to 49.740
   * - south
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_mode``, ``clk_scan``
       (x 90.828), ``clk_core`` (x 91.020), ``scan_out[15:0]``,
       ``rst_core_n`` (x 113.388)
     - x 87.564 to 113.388

The order of the pins inside each span is in ``rxfe.lef``. On the east edge
the baseband buses are interleaved over the whole span, with ``cca_busy``
between y 34.764 and 37.068 and ``out_valid`` and ``out_ready`` at y 48.876
and 48.972. What each port carries is defined in RXFE interface, section
Ports.

Power
-----

The block has one supply, VDD and VSS. Its grid runs M1 and M2 rails, M5 and
M6 straps at 5.4 um, M7 via straps, and a mesh on M8 and M9 whose straps
alternate between the nets. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M9 supply pins
     - 19 VDD and 19 VSS, 1.6 um wide, upright from y 2.151 to 127.449,
       10.682 um apart within a net (first VSS at x 2.760 to 4.360, first
       VDD at x 8.101 to 9.701)
   * - M8 mesh
     - 23 horizontal straps, 1.6 um wide, centred 5.4 um apart from y 3.560
       to 122.360 and alternating between the nets (VSS from x 2.760 to
       196.636, VDD from x 8.101 to 201.977)
   * - Static IR drop at TT, VDD / VSS
     - 0.47% (3.30 mV) / 0.40% (2.78 mV) of the supply (estimate)
   * - Power at the workload, TT
     - 39.5 mW (estimate)

The pins and the mesh were read from the DEF and LEF of closing-5, and the
drop and the power from its sign-off report. The largest drop on VDD is at
the input FIFO's high SRAM and on VSS at its low SRAM, both on the west edge.
The workload streams the converter at 640 Msps at bandwidth code 3 (RXFE
plan, section Power, which also gives the power by kind and by unit). The drop was computed with every M9 pin held at the
supply over its whole length, which is how the sign-off command feeds a
block. The chip's grid must therefore meet every one of the 38 pins along its
length, with its own M9 straps laid over them or its bumps' straps dropped
onto them. The budget of 2% is shared, so the chip's drop down to the block's
pins must stay under 1.53% on VDD and 1.60% on VSS. A pin left unfed moves
current into its neighbours and raises the block's drop beyond the figure
above.

Routing over the block
----------------------

The abstract closes M1 to M7 over the whole die, except for a notch of one
track pitch around each signal pin. M8 is closed only under the 23 mesh
straps, and M9 holds only the supply pins. The chip must bring its supply to
every M9 pin. It may route signals across the block on M8 and M9 in the gaps
between the straps. The block's parasitics hold no wire above M7 but its own
mesh, so such wires add coupling to the block's M7 routing that its timing has
not seen. We ask that chip clocks and wide fast buses be kept off the block,
and that a net that crosses it be checked with flat extraction.

Clocks
------

The four clocks enter as in the table. The functional clocks are asynchronous
to one another, and every crossing between them is inside the block. The
insertion delay is the latest clock arrival at a flip-flop, with the 5% late
derate, as ``make check-clocks`` measured it on closing-5. The model latency
is the range of the clock tree paths of a rising edge in the Liberty models
of closing-5 at zero input slew, which includes the SRAMs' clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Model latency SS / FF (ps)
   * - ``clk_core``, 1.0625 GHz
     - chip PLL
     - 315.2 / 186.3
     - 32.4 / 20.4
     - 252 to 316 / 150 to 184
   * - ``clk_adc``, 160 MHz
     - converter, forwarded with the bus
     - 141.8 / 80.0
     - 2.5 / 2.3
     - 119 to 131 / 67 to 74
   * - ``clk_bb``, 400 MHz
     - baseband
     - 147.5 / 84.8
     - 7.1 / 5.3
     - 122 to 162 / 70 to 89
   * - ``clk_scan``, 100 MHz (shift)
     - tester
     - 325.0 / 190.6
     - 32.4 / 23.7
     - not in the models

Every clock, ``clk_scan`` included, is held to 350 ps of insertion and 80 ps
of skew at both corners.

The chip's timer reads each block's latency from the models, so no offset is
needed to time through them. A chip tree that balances a block against other
sinks should take the insertion delay above as the block's pin delay. No
functional path joins two instances, so the four ``clk_core`` pins need not
be balanced with one another. In shift the chains of different instances meet
only through the chip's own scan wiring.

``clk_core`` drives a placed trunk that ends at six regional clock gates. The
trunk report (``trunk.rst`` in the view set) gives each gate's instance,
position and clock-pin latency at SS and FF. In closing-5 the gates lie
within 5.5 ps of one another at SS and 5.7 ps at FF. The converter tree has
one level more than in release 1.1, because a spare flop joined it, and its
insertion rose from 103.2 to 141.8 ps at SS. Each SRAM clock on
``clk_core`` and ``clk_bb`` passes a clock gate of its own beside the macro,
which opens only at the macro's accesses (RXFE interface, section Memory
clocks). ``scan_en`` holds these gates open in shift, as it does the regional
gates.

Resets
------

Each domain has its own asynchronous, active-low reset. Assertion takes effect
at once, and release passes a two-flop synchronizer in the domain, so it
takes effect on the second rising edge of that domain's clock. The two-clock
FIFOs between the domains flush through a request and acknowledge handshake
(RXFE interface, section Resets), which completes only while both of their
clocks run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized by
     - Effect of this reset alone
   * - ``rst_adc_n``
     - ``clk_adc``
     - capture registers and the converter side of the input FIFO cleared;
       samples dropped until the FIFO resumes, and the first sample after it
       starts an input discontinuity
   * - ``rst_core_n``
     - ``clk_core``
     - datapath, history, energy windows and registers back to their reset
       values; every FIFO flushed; ``cfg_ready`` low until the core is out
       of reset
   * - ``rst_bb_n``
     - ``clk_bb``
     - output FIFO, configuration receiver and ``cca_busy`` cleared; the core
       drops live beats during the flush and marks the next beat of each live
       stream with ``disc``

At power-up we expect the chip to start all three functional clocks, pull the
three resets low together and release them in any order. A pulse of any
length is enough, because each synchronizer holds its domain in reset until
the second edge after the release. ``out_valid``, ``cfg_ready`` and
``cca_busy`` stay 0 until the domains concerned are out of reset and the
flushes have ended. A domain may later be reset alone, for any length, as long
as the clocks of its neighbours keep running. With ``scan_mode`` high the
synchronizers hold their outputs inactive, so the resets have no effect in
test.

The rising edge at which each port event is first seen after a release
(the first converter word, ``cfg_ready`` high and the first ``out_valid``
transfer) is given exactly in RXFE interface, section Reset release,
together with the pulse length and clock conditions under which those counts
hold.

Boundary timing
---------------

The converter bus is source synchronous. ``adc_data`` must change between
0.4 ns and 2.8 ns after each rising edge of ``clk_adc``, measured at the
block's pins. The chip should route the bus and its clock as one matched
group and check that window at the block's pins at both corners, with the
converter's own output window and the chip's skew inside it.

The baseband ports are budgeted from the mean clock arrival at the block's
``clk_bb`` registers. The baseband has 1.0 ns after that arrival to drive
``cfg_valid``, ``cfg_data`` and ``out_ready``, and ``out_valid``, ``out_data``,
``cfg_ready`` and ``cca_busy`` must be captured with 1.1 ns of the 2.5 ns
period left for the baseband. The minimum delays are 0 in both directions.
At the chip these become register-to-register paths through the chip's
``clk_bb`` tree. They should be timed through the Liberty models, with the
clock propagated to each block's ``clk_bb`` pin and the chip's 5% derates on
the model instances as on any cell. The models' delay arcs carry no derate of
their own. Where the baseband is still a budget, its reference moves from the
block's mean register arrival to the block's ``clk_bb`` pin by 133 ps at SS
and 76 ps at FF in closing-5 (the mean of the early and late arrival at the
reference register).

``make check-model`` times each port group with the hand-off SDC, once flat on
the routed layout and once through the models. The table gives the block's
slack against these budgets in closing-5 and the difference between the two.
The largest difference is 0.40 ps, against a tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup slack at SS, flat (ps)
     - Model - flat (ps)
     - Hold slack at FF, flat (ps)
     - Model - flat (ps)
   * - ``adc_data``
     - 3,167.31
     - -0.03
     - 360.24
     - +0.05
   * - ``cfg_valid``, ``cfg_data``
     - 941.37
     - -0.31
     - 27.62
     - +0.04
   * - ``out_ready``
     - 946.69
     - -0.17
     - 33.49
     - +0.08
   * - ``out_valid``, ``out_data``
     - 1,040.83
     - -0.07
     - 40.35
     - -0.05
   * - ``cfg_ready``
     - 1,035.71
     - -0.40
     - 76.14
     - -0.09
   * - ``cca_busy``
     - 1,054.33
     - -0.37
     - 40.39
     - -0.05

The resets, ``scan_in`` and ``scan_out`` are bounded in mode func by
``set_max_delay -ignore_clock_latency`` (941 ps for the resets, one scan period
for the scan ports). The models leave out exceptions given with ``-to``, so
their arcs to ``scan_out`` are tighter than the block's constraints.

Scan
----

Every flip-flop but those of the three reset synchronizers is a scan flop, in
16 chains. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and each
``scan_out`` pin is driven by a port buffer of its own, so the chip's scan
wiring does not load the last flop's functional net. The scan flops have only
an inverted output, so some chains come out inverted. Seven lockup latches
sit where a chain passes from one clock tree to another, and add no shift
stage. Within each clock domain the flops of a chain are ordered by leaf net
of the clock tree, so the order differs from release 1.1 while the lengths
do not. ``rxfe_chains.txt`` in the view set lists every chain in order. The
lengths and polarities below come from a shift simulation of every chain on
the netlist of closing-5. Spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0 to 5
     - 792
     - true
   * - 6 to 15
     - 791
     - inverted

In shift ``scan_mode`` and ``scan_en`` are both 1, and ``clk_scan`` reaches
every flop through the root mux of each functional domain. The core mux takes
``clk_scan`` straight from the pin, and a BUFx12f at the pin drives each of
the long branches to the west (``clk_adc``) and east (``clk_bb``) muxes. The
pin therefore loads the chip's scan clock with 5.4 fF at SS and 6.5 fF at FF
in the models, against 0.8 and 0.9 fF on ``clk_core``. ``scan_mode`` is a
static test-mode select, and ``scan_en`` also opens every regional clock gate.
The tester drives and samples the scan ports on ``clk_scan`` with the shift
budgets of ``rxfe_shift.sdc`` (3.0 ns of input and output delay). In
functional operation both must be tied or driven low, and ``clk_scan`` may be
held.

Spare cells and fixes
---------------------

Release 1.2 is the base for fixes in metal and vias alone. Its base layers
hold 41 clusters of spare cells, one within 18.1 um of every point of the
rows, and its empty rows hold decap. ``rxfe_spares.txt`` in the view set
lists each cluster's centre and every spare cell with its place. A cluster
has 21 logic cells and two ``TIELOx1`` ties, all LVT.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells a cluster
   * - ``INVx2``, ``INVx4``
     - 2, 1
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - ``NAND3x1``, ``NOR3x1``, ``AND2x2``, ``OR2x2``
     - 1 each
   * - ``XOR2x1``, ``XNOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
   * - ``SDFHx1``
     - 2
   * - ``ICGx1``
     - 1

Every spare input is tied low by a tie of its cluster and every output is
open. The cells are fixed and dont_touch, and named
``spare_<cluster>_<kind>_<index>``. The two flops and the clock gate of each
cluster sit on a leaf net of a clock region, balanced with the functional
flops by the tree, so a fix needs no new clock buffer. The flops are in no
scan chain.

.. list-table::
   :header-rows: 1

   * - Clock region
     - Spare flops
   * - ``clk_core`` behind ``g_hb1``, ``g_hb2``
     - 2, 4
   * - ``clk_core`` behind ``g_primary``, ``g_chsel``
     - 18, 22
   * - ``clk_core`` behind ``g_energy``, ``g_record``
     - 11, 12
   * - ``clk_core`` ungated
     - 8
   * - ``clk_adc``, ``clk_bb``
     - 1, 4

Release 1.2.1 uses ``spare_12_nor2_0`` and ``spare_12_or2_0``, which
``rxfe_spares.txt`` marks as used. The other 859 logic spares and every tie
are free, and every point of the rows is still within 18.1 um of a cluster.

A fix is a patch of netlist edits on the spares (connect, release a tie,
move a load, disconnect an old output, and new nets between spares). ``make metal-eco`` rebuilds the
released layout from its commit, stops unless its DEF equals the released
one by a stored hash, applies the patch and routes again only the nets whose
pins changed. Cells, fill, decap and pins stay where they are, so the chip
takes a new GDS, netlist, parasitics and timing models with the LEF
unchanged. A fix that replaces a flop leaves the old flop in place with its
inputs connected and its output open, and moves its scan position to the
spare.

The decap is 22,425 RVT ``DECAP`` cells of 5,578.5 um2 in the rows, with
every gap near the clock trunk and the regional gates taken and the rest
where gaps are wide enough. The kit's Liberty has no decap cell, so the
decap is in neither the netlist nor the power and drop figures.

Views
-----

``make views`` writes the view set of the patched layout into
``build/fix/views``, and the release hands over the set written by
closing-5. Its LEF pins equal those of release 1.2. Timing views are at SS (0.63 V,
100 C) and FF (0.77 V, 0 C), each written in a session of its own from
constraints without a driving cell.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners
   * - ``rxfe.gds``
     - layout; the SRAMs are empty cells, to be merged with their own layouts
     - none
   * - ``rxfe.lef``
     - abstract: outline, signal pins, supply pins on M9, obstructions
     - none
   * - ``rxfe_slow.lib``, ``rxfe_fast.lib``
     - timing models, with port arcs against ``clk_adc``, ``clk_bb`` and
       ``clk_core`` and the clock pins' latencies
     - SS and FF, one file each
   * - ``rxfe.v``
     - routed netlist without taps, fill and decap, spares included
     - none
   * - ``rxfe.spef``
     - parasitics of ``rxfe.v``
     - one extraction for SS and FF
   * - ``rxfe_func.sdc``, ``rxfe_shift.sdc``
     - resolved constraints of each mode for the routed netlist, with no
       file or path outside the view set
     - SS and FF
   * - ``trunk.rst``
     - regional gate positions and latencies of ``clk_core``
     - SS and FF
   * - ``rxfe_chains.txt``
     - scan chains in shift order
     - none
   * - ``rxfe_spares.txt``
     - spare clusters with their centres, and every spare cell with its
       cell, kind, place, orientation and whether a fix uses it
     - none

The SDC files were read again on the routed layout in a session of their own
and gave the same slack at both corners, at every port and over every
endpoint, with the same unconstrained endpoints, as the project's
constraints. In closing-5 that comparison covered 268 figures in mode func
and 252 in mode shift, with no difference. Their baseband delays refer to a
register inside the block (``-reference_pin``), so they serve only the
block's own netlist.
``make check-abstract`` and ``make check-model`` check the abstract and the
models.

Estimates
---------

The SRAMs are abstract models. Their timing views have a typical corner only,
which the constraints derate by 10% on both sides, and their layouts are empty
cells. The power, the IR drop and the SRAMs' timing therefore rest on the
models' stated figures (1.5 mW for each 256x64, 1.0 mW for each 128x64 and
0.8 mW for each 64x64) and are estimates. The decap has no capacitance or
leakage in the kit's views, so what it adds to the supply is not measured. The chip's DRC and LVS must merge
the real SRAM layouts.
