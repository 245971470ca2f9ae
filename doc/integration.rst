RXFE integration notes
======================

RXFE is a hard block, and the chip places four instances of it, one for each
receive chain. Each instance takes its converter bus on the west edge, talks to
the baseband on the east edge and gets its core clock, resets and scan ports on
the south edge. These notes give what the chip level needs to place, power,
route, clock and time the block.

Every measured figure in these notes comes from closing-6, the first closing
run of release 1.3, and holds for closing-7, the run that signed it off.
Closing-7 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
the release commit, built the block from the RTL to GDS with the same
``final.def`` as closing-6 (equal hash), wrote the view set that the release
hands over, and ended SIGNOFF PASS with every project check passing. The
release run of the sign-off command on the same build (release-7) ended
SIGNOFF PASS too.

Release
-------

These notes describe release 1.3 of RXFE, commit a401d81, whose layout is
that of commit fa67908, where closing-6 ran. It is a full spin
of the RTL for the 1.2 GHz grade and holds the function, ports, pins, pin
order, outline and every other target of release 1.2.1. For the chip it
changes the following:

* ``clk_core`` runs at 1.2 GHz (833 ps). The converter, baseband and scan
  clocks and every port budget are as before.
* The RTL changed inside the core without a cycle of latency at any port.
  The output stream and a replay keep their latency in core cycles and so
  arrive sooner in time. The clear-channel latency is set by windows that
  count samples and stays about the same (3,316 ns at the worst bandwidth for
  a tone 3% above ``THRESHOLD``).
* The reset release counts follow the periods (RXFE interface, section Reset
  release). At 833 ps a baseband reset gives ``cfg_ready`` high at B8 and
  the first transfer at B10 whatever the phase, and after a core reset the
  first transfer comes at the 25th to 28th ``clk_bb`` edge after C1. The
  counts of the 941 ps grade are in the same section.
* The GDS, the netlist, the parasitics and the timing models are new, and
  the chip's timing must use the new models. The power at the workload is
  42.4 mW (estimate), against 39.5 mW for release 1.2.1 at 941 ps.

The pins, the outline, the LEF, the supply grid and the clock trunk do not
change. The LEF is that of release 1.2.1, and closing-6 found its 247 pins
equal to those of release 1.2, so a chip floorplan made with the views of
release 1.1 or later stands. Pins moved between releases 1.0 and 1.1, and
are fixed from 1.1 on.

Release 1.5
-----------

Release 1.5 of both outlines holds the function, ports, pins, pin order and
outline of release 1.3 (``rxfe``) and release 1.4 (``rxfe_tall``), and
every figure of these notes that the following does not replace. For the
chip it changes the following:

* The power at the workload is 33.04 mW for ``rxfe`` and 33.22 mW for
  ``rxfe_tall`` (estimates, against 42.40 and 42.26 mW), because fourteen
  flop banks now have clock gates of their own below the regional gates.
* The clock trees are new, so the GDS, the netlist, the parasitics and the
  timing models are new, and the chip's timing must use the new models. The
  trunk and its six regional gates stand where they did.
* In ``rxfe_tall`` the M8 mesh straps run to the die's west and east edges
  (section Derivative ``rxfe_tall``).

The figures of release 1.5 come from the working-copy sign-off runs
r15-signoff-1 and tall-r15-signoff-1 (``make check-clocks``, sign-off ir).

.. list-table::
   :header-rows: 1

   * - Figure, SS / FF
     - ``rxfe``
     - ``rxfe_tall``
   * - ``clk_core`` insertion
     - 325.5 / 191.8 ps
     - 340.8 / 200.2 ps
   * - ``clk_core`` skew
     - 44.6 / 24.3 ps
     - 38.3 / 17.8 ps
   * - ``clk_adc`` insertion
     - 119.9 / 69.2 ps
     - 99.7 / 57.9 ps
   * - ``clk_bb`` insertion
     - 138.9 / 80.2 ps
     - 125.0 / 71.7 ps
   * - ``clk_scan`` insertion (shift)
     - 327.2 / 191.0 ps
     - 341.0 / 199.2 ps
   * - Regional gate clock pins
     - within 9.0 / 9.5 ps
     - within 13.2 / 13.7 ps
   * - Static IR drop at TT, VDD / VSS
     - 0.47% / 0.43% (estimate)
     - 0.40% / 0.40% (estimate)

Release 1.2.1
-------------

Release 1.2.1 was a fix in metal and vias on the base layers of release 1.2.
Release 1.3 is a full spin, so its masks supersede those of both releases on
every layer, the base layers included. The function of release 1.2.1 stays.
``DROPPED`` also counts a write packet that is cut short by a header, one
count per header (RXFE interface, sections Configuration packets and
Registers). A packet whose header was still in the configuration FIFO at a
reset of the baseband side is flushed whole without a count, so software
must still read back the registers of a packet that it sent just before
that reset.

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

The sizes are those of the LEF and DEF of closing-6. The LEF declares
``SYMMETRY Y``. A mirror about the y axis keeps the eight SRAMs inside in N or
FN, the orientations our floorplan allows them. A flip about the x axis or any
turn would put them in other orientations and turn the pins across their
layers' preferred directions, so it is not allowed. MY swaps the west and east
edges, which suits two chains placed back to back.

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
are the pin centres in the DEF of closing-6. They are those of release 1.1,
which the floorplan reads from a view of 1.1's layout, and the sign-off
command's frozen check found pins, pin order and outline unchanged against
release 1.2's layout, rebuilt from its commit.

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
     - 0.52% (3.65 mV) / 0.44% (3.10 mV) of the supply (estimate)
   * - Power at the workload, TT, ``clk_core`` at 833 ps
     - 42.4 mW (estimate)

The pins and the mesh were read from the DEF and LEF of closing-6, and the
drop and the power from its sign-off report. The largest drop on VDD is at
the centre buffer of the clock trunk, near the middle of the die, and on VSS
at a clock buffer beside the input FIFO's low SRAM on the west edge. The
workload streams the converter at 640 Msps at bandwidth code 3 (RXFE plan,
section Power). The drop was computed with every M9 pin held at the
supply over its whole length, which is how the sign-off command feeds a
block. The chip's grid must therefore meet every one of the 38 pins along its
length, with its own M9 straps laid over them or its bumps' straps dropped
onto them. The budget of 2% is shared, so the chip's drop down to the block's
pins must stay under 1.48% on VDD and 1.56% on VSS. A pin left unfed moves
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
derate, as ``make check-clocks`` measured it in closing-6. The model latency
is the range of the clock tree paths of a rising edge in the Liberty models
of closing-6 at zero input slew, which includes the SRAMs' clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Model latency SS / FF (ps)
   * - ``clk_core``, 1.2 GHz
     - chip PLL
     - 304.5 / 185.7
     - 29.8 / 22.5
     - 245 to 307 / 147 to 181
   * - ``clk_adc``, 160 MHz
     - converter, forwarded with the bus
     - 121.0 / 69.9
     - 3.5 / 2.7
     - 99 to 111 / 57 to 65
   * - ``clk_bb``, 400 MHz
     - baseband
     - 149.2 / 85.2
     - 4.3 / 2.6
     - 125 to 163 / 73 to 90
   * - ``clk_scan``, 100 MHz (shift)
     - tester
     - 314.3 / 189.9
     - 29.8 / 22.5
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
position and clock-pin latency at SS and FF. In closing-6 the gates lie within
7.9 ps of one another at SS and 8.3 ps at FF. The converter tree has three
levels with or without its spare flop, which now sits beside the converter
register nearest to its cluster. Its insertion is 121.0 ps at SS, against
141.8 ps in release 1.2.1, where the spare flop added a level. Each SRAM clock
on ``clk_core`` and ``clk_bb`` passes a clock gate of its own beside the
macro, which opens only at the macro's accesses (RXFE interface, section
Memory clocks). ``scan_en`` holds these gates open in shift, as it does the
regional gates.

A functional clock may pause, held at either level, for any length while its
domain's reset is high, and start again with no phase shorter than at its
nominal rate. After a pause of ``clk_adc`` the converter stream goes on with
the next word, without a break. After a pause of ``clk_bb`` the baseband side
resumes as after a stall of ``out_ready``, and only the live beats that such
a stall drops are lost. A pause of ``clk_core`` longer than about 400 ns fills
the input FIFO (RXFE interface, section Memory access).

Resets
------

Each domain has its own asynchronous, active-low reset. Assertion reaches the
synchronizer at once, and the domain's flops reset at its next clock edges.
Release passes the two-flop synchronizer, so it takes effect on the second
rising edge of that domain's clock. The two-clock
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
as the clocks of its neighbours keep running. A domain's own clock must run
while its reset is low. With ``scan_mode`` high the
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
block's mean register arrival to the block's ``clk_bb`` pin by 137 ps at SS
and 78 ps at FF in closing-6 (the mean of the early and late arrival at the
reference register).

``make check-model`` times each port group with the hand-off SDC, once flat on
the routed layout and once through the models. The table gives the block's
slack against these budgets in closing-6 and the difference between the two.
The largest difference is 0.45 ps, against a tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup slack at SS, flat (ps)
     - Model - flat (ps)
     - Hold slack at FF, flat (ps)
     - Model - flat (ps)
   * - ``adc_data``
     - 3,159.24
     - -0.06
     - 378.04
     - +0.17
   * - ``cfg_valid``, ``cfg_data``
     - 878.77
     - -0.37
     - 33.23
     - +0.03
   * - ``out_ready``
     - 869.88
     - -0.15
     - 42.47
     - +0.07
   * - ``out_valid``, ``out_data``
     - 1,019.86
     - -0.44
     - 40.21
     - -0.04
   * - ``cfg_ready``
     - 1,006.68
     - -0.14
     - 68.34
     - -0.17
   * - ``cca_busy``
     - 1,027.15
     - -0.45
     - 41.85
     - -0.05

The resets, ``scan_in`` and ``scan_out`` are bounded in mode func by
``set_max_delay -ignore_clock_latency`` (833 ps for the resets, one scan period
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
of the clock tree. The RTL of release 1.3 has 127 more registers, so the
lengths and the split between true and inverted chains differ from release
1.2.1. ``rxfe_chains.txt`` in the view set lists every chain in order. The
lengths and polarities below come from a shift simulation of every chain on
the netlist of closing-6. Spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0 to 4
     - 800
     - true
   * - 5 to 15
     - 799
     - inverted

In shift ``scan_mode`` and ``scan_en`` are both 1, and ``clk_scan`` reaches
every flop through the root mux of each functional domain. The core mux takes
``clk_scan`` straight from the pin, and a BUFx12f at the pin drives each of
the long branches to the west (``clk_adc``) and east (``clk_bb``) muxes. The
pin therefore loads the chip's scan clock with 5.5 fF at SS and 6.5 fF at FF
in the models, against 0.8 and 0.9 fF on ``clk_core``. ``scan_mode`` is a
static test-mode select, and ``scan_en`` also opens every regional clock gate.
The tester drives and samples the scan ports on ``clk_scan`` with the shift
budgets of ``rxfe_shift.sdc`` (3.0 ns of input and output delay). In
functional operation both must be tied or driven low, and ``clk_scan`` may be
held.

Spare cells and fixes
---------------------

Release 1.3 holds spare cells for fixes in metal and vias alone, in the mix of
release 1.2. Its base layers hold 41 clusters of spare cells, one within 18.1
um of every point of the rows, and its empty rows hold decap.
``rxfe_spares.txt`` in the view set lists each cluster's centre and every
spare cell with its place. A cluster has 21 logic cells and two ``TIELOx1``
ties, all LVT.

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
     - 3, 8
   * - ``clk_core`` behind ``g_primary``, ``g_chsel``
     - 19, 24
   * - ``clk_core`` behind ``g_energy``, ``g_record``
     - 9, 8
   * - ``clk_core`` ungated
     - 8
   * - ``clk_adc``, ``clk_bb``
     - 1, 2

No fix uses a spare in release 1.3, and ``rxfe_spares.txt`` marks none as
used. All 861 logic spares (1.25% of the placed cells) and all 82 ties are
free. The reach, the mix and the flops' regions above are those that ``make
check-spares`` found in closing-6.

A fix is a patch of netlist edits on the spares (connect, release a tie,
move a load, disconnect an old output, and new nets between spares). ``make metal-eco`` rebuilds the
released layout from its commit, stops unless its DEF equals the released
one by a stored hash, applies the patch and routes again only the nets whose
pins changed. Cells, fill, decap and pins stay where they are, so the chip
takes a new GDS, netlist, parasitics and timing models with the LEF
unchanged. A fix that replaces a flop leaves the old flop in place with its
inputs connected and its output open, and moves its scan position to the
spare. The stage's base is release 1.3, whose DEF hash is stored. A trial
patch that keeps the function, on five spares of cluster 13, routed 16 nets
again on that base and changed only M1 to M7 and V1 to V6 (run record
Metal-only fix on release 1.3).

The decap is 21,534 RVT ``DECAP`` cells of 5,260.9 um2 in the rows of
closing-6, with every gap near the clock trunk and the regional gates taken
and the rest where gaps are wide enough. The routed timing rounds then freed
the decap within 4 um of each failing hold endpoint for the hold buffers, 439
cells in closing-6. The kit's Liberty has no decap cell, so the decap is in
neither the netlist nor the power and drop figures.

Views
-----

``make views`` writes the view set of the routed layout into
``build/rxfe/views``, and the release hands over the set written by
closing-6. Its LEF pins equal those of release 1.2. Timing views are at SS (0.63 V,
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
constraints. In closing-6 that comparison covered 268 figures in mode func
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

Derivative ``rxfe_tall``
------------------------

``rxfe_tall`` is the same block, with the same netlist, ports, constraints,
clocks, resets, scan chains and timing budgets, laid out in a tall outline
for a chip whose four chains abut west to east in one row. Everything above
holds for it except the outline, the pins, the grid and the figures below,
which come from its sign-off run tall-signoff-1 on the layout of run tall-5
(run record Derivative in the tall outline). Its cell name is ``rxfe`` as
well, and its views are built in their own folder
(``build/rxfe_tall/views``), so a chip uses one of the two.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the LEF's size)
     - 129.600 x 203.040 um
   * - Core
     - 125.280 x 198.720 um, 2.16 um inside the die
   * - Orientations
     - R0 (N) and MY (FN)
   * - Placement grid
     - origin on a multiple of 8.64 um in x and of 2.16 um in y

**Abutment.** Instances abut on their west and east edges with no gap, at a
pitch of 129.6 um, all at the same y. The die width is 15 times 8.64 um, a
whole number of 54 nm sites and of the M1, M3, M5, M7 and M9 track pitches,
so rows and tracks run on from one instance to the next when every origin
lies on the grid above. The west and east edges carry no signal pin. Only
the M8 mesh straps reach them, and those of neighbouring instances join
there (table below). A mirrored instance (MY) puts its pins 24 nm off the
M5 tracks, as for ``rxfe``, and has not been placed at a chip level.

**Pins.** Every signal pin is an M5 shape 0.084 um deep and 0.024 um wide
that touches the die edge. Positions are pin centres from the die's west
edge, in the DEF of tall-5. Pins stand every 96 nm within a group, except
where a slot would lie on the track of an M5 strap pair, which is skipped.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - x (um)
   * - south
     - ``adc_data[0]`` to ``adc_data[47]``, ``clk_adc``, ``adc_data[48]``
       to ``adc_data[95]``, ``rst_adc_n``
     - 59.820 to 69.900, ``clk_adc`` at 64.812
   * - north
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_mode``, ``clk_scan``,
       ``clk_core``, ``scan_en``, ``rst_core_n``, ``scan_out[0]`` to
       ``scan_out[15]``
     - 63.084 to 66.540, ``clk_core`` at 64.812
   * - north
     - ``cca_busy[0]`` to ``cca_busy[7]``, ``cfg_valid``, ``cfg_ready``,
       ``cfg_data[0]`` to ``cfg_data[31]``, ``clk_bb``, ``rst_bb_n``,
       ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[63]``
     - 100.956 to 112.092, ``clk_bb`` at 105.372
   * - west, east
     - none
     -

**Power.** The grid keeps the layers, widths and pitch of ``rxfe``, with
every mesh offset measured from the die's south-west corner, so that the
straps of neighbouring instances stand at the same places.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M9 supply pins
     - 12 VSS and 12 VDD, 1.6 um wide, upright from y 2.151 to 200.889,
       centred at x 2.70 + 10.8k um (VSS) and 8.10 + 10.8k um (VDD), the
       last VDD at 126.90 um, so the nets alternate every 5.4 um across an
       abutted edge
   * - M8 mesh
     - horizontal straps 1.6 um wide, centred at y 3.56 + 10.8k um (VSS)
       and 8.96 + 10.8k um (VDD), each from x 0 to 129.6 um
   * - Static IR drop at TT, VDD / VSS
     - 0.40% (2.77 mV) / 0.40% (2.83 mV) of the supply in release 1.5,
       0.41% / 0.38% in release 1.4 (estimates)
   * - Power at the workload, TT, ``clk_core`` at 833 ps
     - 33.22 mW in release 1.5, 42.26 mW in release 1.4 (estimates)

Every M8 strap runs from the west to the east die edge, so the straps of
abutted instances meet end to end at the same heights and the row shares one
M8 mesh with no wiring from the chip. This holds for a mirrored instance too,
because the straps span the whole width. The floorplan check on the layout of
release 1.5 finds every strap at both edges. The strap ends are not pins,
and the supply pins stay on M9. In the abstract the M8 obstructions follow the
straps out to the edges. The drop above holds with each instance fed over its
own M9 pins, as for ``rxfe``.

**Clocks.** Measured by ``make check-clocks`` on tall-5, with the 5% late
derate, for release 1.4. Release 1.5's figures are in section Release 1.5.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - ``clk_core``
     - north pin at x 64.812 um
     - 332.4 / 202.1
     - 30.9 / 18.7
   * - ``clk_adc``
     - south pin at x 64.812 um
     - 96.9 / 55.7
     - 3.3 / 2.6
   * - ``clk_bb``
     - north pin at x 105.372 um
     - 130.3 / 75.1
     - 4.5 / 2.8
   * - ``clk_scan`` (shift)
     - north pin at x 64.716 um
     - 344.4 / 206.0
     - 33.5 / 29.4

The six regional gates lie within 10.3 ps at SS and 10.7 ps at FF
(``trunk.rst`` of the view set). The port budgets are those of ``rxfe``.
Setup is +23.9 ps at SS and hold +10.3 ps at FF in mode func, and the
shift mode has +765.4 ps of setup.

**Views.** The view set is that of ``rxfe`` (section Views), written from
the tall layout by ``make views-tall``, each timing model in a session of
its own.
