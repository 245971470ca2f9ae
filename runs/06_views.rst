Hand-off views of the routed run of 5a7af45
============================================

This run made the view set for chip integration from the routed layout of
5a7af45 (``make gds``), with no new layout. ``make views`` took about a minute
with four threads, ``make check-model`` a few seconds. Three faults of the old
view step were found and mended.

Abstract
--------

The router's ``write_abstract_lef -bloat_occupied_layers`` closed every layer
in use over the whole die: all 208 M4 pins and 37 M5 pins lay under an
obstruction, M9 was closed over the 38 supply pins, and M8 was closed whole.
The view step now keeps the pins the router writes and rebuilds the
obstructions from the layout. M1 to M7 are closed but for a notch of one track
pitch around each pin, M8 only under the mesh straps, and M9 not at all. The
abstract also declares ``SYMMETRY Y``, the one mirror that keeps the SRAMs in N
or FN. ``check-abstract`` holds the LEF to the floorplan's edges and layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M1 to M3, M6, M7
     - closed
     - closed
   * - M4, M5
     - closed, all 245 signal pins covered
     - closed, 245 pins open in notches (0 um2 open elsewhere)
   * - M8
     - closed
     - 23 mesh straps, 26.9% of the die
   * - M9
     - closed, 38 supply pins covered
     - open, 38 supply pins
   * - threshold-voltage layers
     - six, closed
     - none
   * - ``SYMMETRY``
     - none
     - ``Y``
   * - ``check-abstract``
     - 5 misses
     - 0 misses

Constraints
-----------

The project's SDC sources a helper from the sign-off installation for the
baseband budgets. The view step writes each mode's constraints as read, and a
session of its own reads the written file again on the routed layout. It must
find no ``source``, path, environment or file access, no query that matches
nothing, and the same figures as the source constraints: worst and total
negative slack at both corners, slack at every port, the count and summed
slack of the timed endpoints, and every unconstrained endpoint.

The driving cell was written with the name of the slow library, which a
session of the fast corner alone cannot find, so the option is dropped. The
check was seen to fail twice on files made by hand. With the input delays of
``cfg_data[19:10]`` removed, ten ports read ``INF`` and the endpoint sum
changed (11 differences). With a ``source`` line appended, the text check
found it twice, once as a source and once as a path.

.. code-block:: text

   abstract: 96 obstructions, 23 of them M8 straps
   func: 268 figures compared with the source constraints, 0 differences, 0 empty queries
   shift: 252 figures compared with the source constraints, 0 differences, 0 empty queries

Timing models
-------------

Each model is written in a session of one corner, whose constraints are
written out once more to prove that no port has a driving cell. With the
guard of ``rxfe_func.sdc`` removed by hand, that session stopped on 155 driven
ports. A model written with the driving cell came out identical to the clean
one, byte for byte, so this version of the router does not count the driver
into the arcs, and that model could not serve as the bad case. The bad case is
instead a pair of models written in one session with both corners loaded. Its
slow model carries fast delays and reads setup 51 to 258 ps too good, which
``check-model-bad`` rejects with 6 misses.

``check-model`` times each port group with the hand-off SDC, flat on the
routed layout with its SPEF and through a wrapper around each model. Two
findings shaped it. The model's delay arcs hold no derate, so the SDC's 5%
derates must act on them as on any cell; with them taken off, the outputs read
about 22 ps better than flat at SS. Pessimism removal is off in both sessions,
because the outputs' required time counts from a register inside the block
whose clock path the model cannot share; with it on, flat timing of
``out_valid`` was 12.2 ps better than any model can show.

The tolerance is 5 ps, the hold margin that the ECO stage keeps on routed
parasitics, so that a model error inside it is covered by margin the block
already holds. The largest difference seen is 0.59 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup SS flat (ps)
     - Setup SS model (ps)
     - Difference
     - Hold FF flat (ps)
     - Hold FF model (ps)
     - Difference
   * - ``adc_data``
     - 3,184.92
     - 3,184.88
     - -0.04
     - 375.27
     - 375.38
     - +0.11
   * - ``cfg_valid``, ``cfg_data``
     - 855.98
     - 855.62
     - -0.36
     - 22.30
     - 22.32
     - +0.02
   * - ``out_ready``
     - 876.86
     - 876.80
     - -0.06
     - 25.72
     - 25.75
     - +0.03
   * - ``out_valid``, ``out_data``
     - 985.33
     - 984.88
     - -0.45
     - 44.33
     - 44.27
     - -0.06
   * - ``cfg_ready``
     - 916.55
     - 916.17
     - -0.38
     - 103.36
     - 103.22
     - -0.14
   * - ``cca_busy``
     - 973.18
     - 972.59
     - -0.59
     - 51.10
     - 51.04
     - -0.06

Not checked
-----------

* The whole sign-off was not run on this commit. The power and IR figures of
  the integration notes are those of route-2.
* The models leave out exceptions given with ``-to``, so their arcs to
  ``scan_out`` and across the crossings are tighter than the constraints. No
  port group depends on them.
* The mirrored orientation, routing over the block on M8 and M9, and the
  block's drop with a real chip grid were not tried.
* The SDC re-read and the model session's driving-cell guard have no bad case
  in ``tests/cases``, since both need the routed layout. Their failures above
  were made by hand.
