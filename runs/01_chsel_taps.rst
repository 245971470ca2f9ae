Channel filter length from the first synthesis
==============================================

The plan sizes the design by the instance count of the first synthesized
netlist, with ``CHSEL_TAPS`` set within 32 to 64 to come nearest 50,000
instances.

The first synthesis of the full RTL at 48 taps (941 ps, SS, LVT with SLVT
allowed) gave:

.. code-block:: text

   cells 71130 (8 macros), registers 14721, area 13923 um2
   SLVT 2721 of 71122 cells (3.8%)
   estimate: the clock of 941 ps is met with 2 ps to spare

Trial synthesis of the channel filters alone at 32, 48 and 64 taps gave
23,086, 33,884 and 44,344 cells, about 675 cells a tap. The rest of the block
holds about 37,000 cells whatever the tap count, so no legal length reaches
50,000, and 32 taps comes nearest.

.. list-table::
   :header-rows: 1

   * - ``CHSEL_TAPS``
     - Instances
     - Cell area with macros (um2)
   * - 48
     - 71,130
     - 13,923
   * - 32
     - 59,803
     - 12,303

The default lowpass keeps its 10 MHz cutoff at 32 taps: 0.07 dB of ripple to
4 MHz, 6 dB down at 10 MHz and 42 dB of rejection from 16 MHz. Its group
delay falls from 147 to 97 ns, and the testbench's clear-channel latency from
3,359 to 3,309 ns. The count stays 20% over the plan's estimate, mostly in the
channel filters' accumulators and tap registers and in the halfband delay
lines, which the plan's cell budget underestimated. It is well under the
specification's ceiling of 100,000.
