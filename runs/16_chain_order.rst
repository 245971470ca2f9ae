Scan chain order by clock leaf
==============================

Release 1.1 has 3,397 hold buffers, 275.4 um2 of its 10,460 um2 of cells.
Run order-0 is ``make gds timing-paths`` on commit 9b70fc4, which rebuilds
the layout of release 1.1 (its sign-off figures equal those of closing-2).
The worst-path report sorts the hold buffers by the pin that each one
ends on::

   hold_buffers shift 1408
   hold_buffers port 341
   hold_buffers within_region 1525
   hold_buffers between_regions 123

Cause
-----

The stitch stage orders each chain by location after global placement,
before the trees exist. In order-0, 4,752 of the 12,639 hops from flop to
flop join two leaf nets. We counted the hold buffers along every chain of
the final layout: none of the 7,887 hops within one leaf has one, and the
hops across two leaves carry 1,386. A hop from ``QN`` to ``SI`` has no logic.
With launch and capture on one leaf it meets hold at FF with about the 10 ps
margin of repair, so a few picoseconds of skew between two leaves are enough
to take a buffer.

Fix
---

The tree stage now orders every chain again once the trees are built and
balanced, before any hold repair (``flow/scan_order.tcl``). Each chain is
walked from its ``scan_in`` port, and each domain segment keeps its flops,
its lockup and its place in the chain. Inside a segment the flops are
grouped by leaf net. The groups are visited in a short path from the element
before the segment to the one after it, and the flops of each group in a
short path from the one nearest the previous group to the one nearest the
next. A lockup's own leaf comes last in its segment, and a chain never ends
on a synchronizer's first stage.

The stage then walks the chains again and stops if a chain gained or lost a
member or breaks a rule. It writes ``chains.txt`` from that walk, so the
listing is that of the routed layout, which the shift simulation and the
hand-off views read. The stitch stage's listing, which the floorplan check
reads when the flow stops at placement, has the same members and lengths.
The stitch stage leaves spare flops (``spare_*``) out of the chains, and the
re-order stops if it finds one in a chain.

In order-1 (commit 3646d92) the hops across two leaves drop to 619, the
least possible for the 642 leaf groups of the 23 segments, and the chain
wire (hop lengths between cell centres) drops from 28.4 mm to 18.7 mm::

   scan_stitched_hops_two_leaves 4752
   scan_stitched_hop_length_um 28447
   scan_ordered_hops_two_leaves 619
   scan_ordered_hop_length_um 18748

Regions first
-------------

The chains of order-1 still change clock region 121 times within their
segments, where 28 changes would do. Order-2 (commit 2443bc5) visits the
regions of a segment in a short path and the leaves of each region one after
another. It took 65 fewer hold cells in the two tree sessions and 2,211 hold
buffers in all. However, its
functional ECO round left an input of a history SRAM at +5.3 ps, which is
inside the round's 5 ps margin. Sign-off read that input at +1.3 ps::

   hold/func/FF 0.001345 ns (at least 0), u_record.u_history.word[100]$_DFFE_PP_/QN
     to u_record.u_history.g_bank[1].u_ram.u_macro/wd_in[36]

The path has no chain hop, and in order-1 the same input came out of
routing at +4.2 ps, where the ECO round repaired it. However, the layout
did not hold the hold slack, so the regions were taken out again and the
flow orders by leaf alone. The ECO margin rests on sign-off reading hold at
most 3 ps worse than the flow, and this input was 4.0 ps worse.

Results
-------

Each run is ``make gds timing-paths`` followed by ``signoff run
signoff/rxfe.toml --only slack,clocks,electrical``. The three checks passed
in every run. Hold buffers, their area and the cell area (without macros,
taps and fill) come from the worst-path report at FF, and the hold cells per
step from the stage figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - order-0 (release 1.1)
     - order-1 (kept)
     - order-2 (taken out)
   * - Hold buffers on shift hops
     - 1,408
     - 291
     - 170
   * - Hold buffers behind input ports
     - 341
     - 282
     - 330
   * - Hold buffers within one region
     - 1,525
     - 1,632
     - 1,495
   * - Hold buffers between regions
     - 123
     - 220
     - 216
   * - Hold buffers in all, area
     - 3,397, 275.4 um2
     - 2,425, 202.4 um2
     - 2,211, 184.7 um2
   * - Hold cells: tree, shift, ECO func, ECO shift
     - 2,088, 560, 0, 719
     - 1,439, 549, 274, 123
     - 1,354, 569, 0, 274
   * - Placed cells, cell area, utilization
     - 67,449, 10,460.0 um2, 56.0%
     - 66,579, 10,390.4 um2, 55.7%
     - 66,247, 10,361.2 um2, 55.6%
   * - Hops across two leaves, chain wire
     - 4,752, 28.4 mm
     - 619, 18.7 mm
     - 619, 19.0 mm
   * - Setup slack at SS, func / shift (sign-off)
     - +37.6 / +899.0 ps
     - +36.3 / +884.3 ps
     - +31.2 / +894.3 ps
   * - Hold slack at FF, func and shift (sign-off)
     - +9.9 ps
     - +9.9 ps
     - +1.3 ps
   * - Clock latency, skew (sign-off)
     - 279.0, 36.0 ps
     - 279.3, 36.3 ps
     - 278.8, 40.0 ps
   * - ``clk_core`` insertion SS / FF, spread SS / FF (tree stage)
     - 315.6 / 188.1, 22.5 / 17.4 ps
     - 315.6 / 188.0, 22.3 / 17.3 ps
     - 315.2 / 187.8, 22.4 / 17.1 ps
   * - ``clk_scan`` insertion SS / FF, spread SS / FF (shift stage)
     - 326.3 / 197.6, 23.7 / 23.0 ps
     - 326.4 / 197.6, 23.5 / 22.9 ps
     - 326.4 / 197.6, 24.1 / 23.0 ps

``check-clocks`` on the final layout of order-1 gives ``clk_core`` 306.3 /
181.9 ps with skew 30.3 / 20.2 ps, ``clk_scan`` 317.5 / 186.1 ps with skew
31.7 / 20.2 ps, and the gate pins within 5.2 / 5.5 ps. For release 1.1
(closing-2) these were 308.9 / 183.4, 32.9 / 22.0, 318.5 / 187.5 and
5.4 / 5.7 ps. The tree stage builds the same trees in all three runs (550
tree and 10 balance cells), since the chains are ordered after them. None
of the five worst setup paths of either mode ends on a chain input.

The recovery is 972 hold buffers and 69.6 um2 of cells, 0.3 points of
utilization, which pays for about two thirds of the spare cells' 108 um2.
Most of the saving is at the tree stage and in the shift ECO round. The
functional causes moved by 59 to 107 buffers either way. The report puts a
buffer under the first pin that it drives, and repair can share one buffer
between a chain input and the functional loads of the same net.

Checks
------

``make check-scan check-floorplan`` passed on the final layout of order-1.
All 16 chains shift their length (791 or 792 flops, chains 6 to 15
inverted), and no chain ends on a first stage. The bad cases of both checks
are still rejected.

The re-order's own check was run against two altered copies of the stage,
each on the detailed placement of these runs (the same in all three), and
both runs stopped before any listing was written:

::

   Error: cts.tcl, 276 chain 0 changed its members in re-ordering
   Error: cts.tcl, 276 chain 4 ends on a synchronizer's first stage

The first copy moves the last converter flop of chain 0 into its core
segment. The second puts a first stage at the end of each chain that has one
in its last segment.

Not checked
-----------

* The whole sign-off was not run. DRC, LVS, power, IR drop and the hand-off
  views were not redone on the new layout.
* The equivalence proofs were not rerun. They compare the placed netlist,
  which is written before the trees and the re-order, in the functional
  mode, without the scan outputs.
* The spare cells are not yet in the layout. The chains leave out any
  ``spare_*`` flop, but no such flop existed in these runs.
* The direction of the 619 hops across two leaves was not chosen by clock
  arrival, which could spare some of the 291 hold buffers that are left on
  shift hops.
* The hold cells of the shift stage and of the shift ECO round were not
  sorted by cause, because the report sorts in the functional mode only.
