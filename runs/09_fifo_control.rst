Shared control for the sides of the two-clock FIFOs
===================================================

A design review found the crossing logic of the two-clock FIFOs kept in three
hand copies. Each of ``input_fifo``, ``output_fifo`` and ``cfg_fifo``
wrote out, for both of its sides, the binary and Gray pointer, the two
synchronizers of the peer's Gray pointer and of its flush request and
acknowledge, and the flush handshake. A fault in the crossing scheme would
have to be found and mended in three places.

We moved that logic into one module, ``fifo_side``, with the pointer width as
a parameter. Each FIFO now holds two instances, ``u_write_side`` and
``u_read_side``, and keeps its storage, SRAM wrappers, queue and flags. The
copies differed in small ways, which the module keeps:

* The write sides of ``output_fifo`` and ``cfg_fifo`` recode the Gray pointer
  from the next pointer in every cycle, and the other four sides load it only
  when the pointer moves. The two forms differ only from power-up to the
  first flush, so the parameter ``GRAY_EVERY_CYCLE`` selects the form each
  side had.
* The next pointer (used count, full flag), the next running flag
  (``flushed``), the clear and the seen flush request (``wr_ready`` of
  ``cfg_fifo``, ``out_valid`` of ``output_fifo``) are outputs.
* ``rd_available``, ``read_issue`` and ``read_load`` stay in their FIFOs as
  written.

Register names move with the logic, for example ``u_input_fifo.write_gray``
to ``u_input_fifo.u_write_side.gray`` and ``u_input_fifo.u_read_gray_sync`` to
``u_input_fifo.u_write_side.u_peer_gray_sync``. The synchroniser crossing
entry, the clock and floorplan bad cases and the plan were updated. The
first stages still match the scan stitch's pattern (``*sync.stage1*``), 54
of them as before. The testbench names no FIFO internals, so it was not
changed.

Proof
-----

The equivalence checker cannot compare two RTL references: it reads the
second design as a netlist and refuses a reference of word-level cells. The
netlist synthesized from the new RTL therefore stands between the two:

.. code-block:: text

   make equiv           netlist against the new RTL                  EQUIVALENT (exit 0), 27 s
   make equiv-frozen    netlist against the RTL of 5a7af45 from git  EQUIVALENT (exit 0), 27 s

Both list the four clocks, hold ``scan_en`` at 0 and take ``scan_out`` off,
with free registers and the stages of synthesis as hints, on four threads.
Before the frozen proof, 251 lines of the frozen reference are renamed to the
new register names. Without the renames it found no pairing of the pointer
registers and ended with no answer after 5 minutes. Two faults planted in a
copy of the RTL were not passed:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Result of ``make equiv-frozen``
   * - ``wr_ready`` of ``cfg_fifo`` without the seen core request
     - not equivalent (exit 1) in 84 s, at ``cfg_ready``
   * - write side of ``output_fifo`` with the Gray pointer loaded only on a
       move
     - no answer (exit 2) at the 600 s budget

Checks
------

The flow ran from synthesis to GDS (``make gds``) in 2 minutes 25 seconds. The sign-off command with
``--only lock,design,bench,coverage,crossings,equiv,rtl,structure`` gave the lines below. The lock
check had no locked files to compare in that working folder and was not applicable.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  coverage     12 of 12 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 171 s
   PASS  rtl          7 of 7 items passed, 584 s

The crossing check found 192 crossings, all listed: 6 of the resets, 54
through synchronizers (46 FIFO pointer and flush bits and the 8 busy flags),
and 132 qualified words of ``cfg_fifo``. ``make checks-bad check-xprop
check-scan``, ``make check-floorplan`` and ``make check-floorplan-bad`` pass;
the floorplan bad case is still rejected for a chain that ends on the renamed
synchronizer.

Mutants
-------

The score over all modules is unchanged, but the draw moved with the
expressions.

.. list-table::
   :header-rows: 1

   * - Draw
     - Freeze (5a7af45)
     - Shared FIFO side
   * - all modules
     - 24 of 30, survivors 3, 12, 14, 16, 23, 29
     - 24 of 30, survivors 3, 12, 15, 17, 24, 30
   * - control logic
     - 19 of 20, survivor 102
     - 17 of 20, survivors 96, 101, 107

Survivors 15, 17, 24, 30 and 101 are the former 14, 16, 23, 29 and 102. The
former 12 (``~write`` stuck at 1 in a history bank's ``read_pending``) was
proved equivalent this time and replaced. The new 12 is bit 0 of the first
stage of ``cfg_fifo``'s write-side Gray synchronizer stuck at 0, which the
testbench does not catch. The new control survivors are in ``fifo_side``:
96 holds the seen write request of ``cfg_fifo``'s read side at 0 in
``running_next``, and 107 holds ``gray == '0`` at 1 in ``pointers_zero`` of
``input_fifo``'s write side. The reason in the pending list still names the
survivors by their old numbers.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (5a7af45)
     - Shared FIFO side
   * - synthesized cells (registers)
     - 59,803 (12,667)
     - 59,966 (12,667)
   * - standard cells at the floorplan
     - 59,795, 8,863.5 um2
     - 59,958, 8,887.0 um2
   * - expected utilization of the 200.448 x 125.280 um core
     - 56.1%
     - 56.2%
   * - placed cells, final cell area and utilization
     - 68,190, 10,508 um2, 56.2%
     - 69,021, 10,583 um2, 56.5%
   * - setup WNS at SS, hold WNS at FF (flow figures)
     - +27.9 ps, +10.3 ps
     - +26.7 ps, +9.9 ps

The register count is the same. We did not trace the 163 more cells (0.27% of
the area) to the FIFOs, as the cell mix changed over the whole netlist. The
two planted one-line faults above moved the count by -224 and -58 cells, so
the difference is of the order of the mapping's own spread. The netlist stays
well inside the floorplan's window of 54% to 58%.

Repeated code
-------------

Over ``rtl/``, the repeated-code listing went from 68 pairs of places in 27
files to 61 in 28. The three long pairs between the FIFO files (28 to 34 lines
each, with 7 to 10 more runs) are gone. What remains between them are the
port lists of the ``fifo_side`` instances, 12 to 22 lines each.

Not run
-------

The other sign-off checks (timing, layout, power, gate-level simulation) were
not run on this layout. The lock check had nothing to compare in this
working copy.
