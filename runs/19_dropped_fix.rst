DROPPED counts cut write packets
================================

From release 1.2.1 the header that cuts a write packet short adds one to
``DROPPED`` (plan, section Change record). The change is made in ``cfg_regs``,
the one exception to the RTL freeze, and reaches release 1.2's layout as a
metal-only patch on its spare cells. This record covers the tests, the
comparison of the two synthesized netlists and the patch. The closing and
release runs are in the record Release 1.2.1.

Tests on release 1.2's RTL
--------------------------

The testbench run dropped checks every row of the design review round
Release 1.2.1 change (F1 to F12), and ``model/check_dropped.py`` sends the
same stimulus through the reference model (F13, 42 values, none differ).
Before the RTL changed, the run was made once on a copy of the testbench
with ``cfg_regs`` taken from commit 37d0555 (run tests-1, error limit
raised to 100). It failed 12 checks::

    dropped F1: cut after 0 of 4 payload words: register 0002 read 00000000, expected 00000001
    dropped F1: cut after 3 of 4 payload words: register 0002 read 00000000, expected 00000001
    dropped F4: cut at 0xFFFF: register 0002 read 0000fffe, expected 0000ffff
    dropped F6: cut by a write header of count 0: register 0002 read 00000000, expected 00000001
    dropped read: a read of DROPPED cuts a write: register 0002 read 00000000, expected 00000001
    dropped back-to-back: three headers that each cut a write: register 0002 read 00000001, expected 00000003

F2, F3 and F5 read the same under both rules and passed there. The later
checks F7 to F12 were each seen to fail on a broken copy of the new
``cfg_regs`` (a cut counted until the commit, a held header counted, a read
that leaves the packet state, a cutting write that opens no packet), and F8
to F11 also fail on release 1.2's copy. The check of F12 that ``BANDWIDTH``
reads 3 never failed, because only a fault in the configuration FIFO could
let that write through. On the new RTL all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (closing-3)
     - With the change (tests-2)
   * - Testbench runs passing
     - 11 of 11
     - 12 of 12
   * - Line / branch coverage
     - 99.8% / 99.8%
     - 99.8% / 99.8% (962 of 964, 433 of 434)
   * - Mutants, all modules, with the gate-count bench (main alone)
     - 27 of 30 (26)
     - 27 of 30 (26)
   * - Mutants, control (main alone)
     - 18 of 20 (17)
     - 19 of 20 (18)

The changed RTL changed the mutant draw. Survivor 30 left it and 13 came in.
Run reset_adc now checks the first word kept after converter resets over one
clk_adc edge and over none, which the RXFE interface, section Reset release,
now gives as A7 and A8, and that catches control mutant 108: with it every
one-edge pulse kept A6 and every no-edge pulse A7 (16 misses). Survivors 4,
13, 17 and 96 gave the same outputs at every ``clk_bb`` edge of all runs as
the real RTL, and the design review, section Surviving mutants, says why
each cannot reach a port. The main testbench still catches exactly the bar
of 26 over all modules.

Netlist difference
------------------

The new RTL was synthesized as the reference netlist of the fix (59,930
cells, against 59,926 in release 1.2's netlist). Synthesis maps the logic
again from scratch, so a comparison by gate names or by structure means
nothing: a structural hash of every register's fan-in cone found 10,681
register inputs different, nearly all from other sizes and other mappings
of the same logic. ``make change-registers`` compares by function instead.
It drives 16,384 random patterns, in blocks of their own bias, through both
netlists from the same register, macro and port values, takes as candidates
the register inputs whose patterns differ or whose cone holds a gate with no
partner in the other netlist, and proves each candidate's two cones equal or
different (run diff-1, 4 min 43 s on four jobs).

::

    register inputs proved or disproved: 7881 candidates
    register inputs whose fan-in cone changed: 16
    register inputs left undecided: 0
    gates of the new netlist that carry the change: 18
    gates of the old netlist that the change replaces: 22

The sixteen are the D inputs of ``u_cfg_regs.dropped[0]`` to ``[15]``, and
no other register input changed. Patterns alone told only bits 0 to 3 apart,
since a difference in bit k needs a carry through k bits. In release 1.2's
netlist the increment enable of the counter is ``_062236_``, the AND
(``_109947_``) of the header strobe ``_060015_`` and the unknown-opcode term
``_022545_``. Every gate of the change lies in the counter's carry logic
below that enable, and ``_062236_`` feeds nothing but the counter. The
equivalence checker, run on the same question, named the same sixteen
points and the same AND gate, but gave no verdict within its budget (Tools
notes, log excerpts). As a bad case, release 1.2's netlist was compared
with a copy in which ``_109947_`` is an OR, and the comparison found the
sixteen inputs changed (38 s).

Patch
-----

The change needs the write state, ``packet_state`` equal to
``PACKET_WRITE`` (bit 0 set, bit 1 clear), ORed into the opcode term. In
the base layout bit 0's inverted output is ``_010528_`` and bit 1 runs
through an inverter as ``_023441_``, so a NOR2 of those two is the write
state. Two mappings were weighed:

* An AO22 of spare cluster 12 in place of the AND: strobe AND unknown, OR
  strobe AND write state. It moves the header strobe, the later of the two
  inputs, through a spare 10 um further on.
* An OR2 of cluster 12 in front of the AND's opcode input, which keeps the
  strobe's path and the AND where they are and puts the spare on the
  earlier opcode path. This one was run.

``flow/patches/dropped_cut.patch`` (run fix-1, ``make metal-eco``) creates
the nets ``eco_write_cut`` and ``eco_dropped_term``, releases the four
inputs of ``spare_12_nor2_0`` and ``spare_12_or2_0`` from their ties, and
moves ``_109947_/A`` onto the OR's output. The base was rebuilt from 37d0555
and its DEF found equal to the released one by hash before any edit. The
stage took 26 s.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before / after (um)
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - ``_010528_`` (bit 0, inverted)
     - 0.7 / 9.3
     - +213.1
     - +21.2
   * - ``_023441_`` (bit 1)
     - 1.9 / 8.9
     - +210.0
     - +52.6
   * - ``_022545_`` (unknown opcode)
     - 5.0 / 10.8
     - +358.7
     - +68.5
   * - ``eco_write_cut`` (new)
     - 0 / 4.1
     - +417.9
     - +83.2
   * - ``eco_dropped_term`` (new)
     - 0 / 5.9
     - +358.7
     - +83.2
   * - two tie nets of cluster 12
     - 23.2 / 23.2
     -
     -

The 31.4 um of wire added are the sum over these nets. The worst setup path
through the changed nets runs from ``packet_state[1]`` through ``_023441_``
to ``write_address[5]`` (+210.0 ps), a load that the patch did not touch,
and the worst hold path from ``packet_state[0]`` to ``words_left[2]``
(+21.2 ps). The stage's own report::

    cells_changed 0
    nets_created 2
    nets_rerouted 7
    other_nets_changed 0
    setup_wns_ss_ps 30.3
    hold_wns_ff_ps 6.8
    router_violations 0

The first mapping met timing with more than 200 ps through every changed
net, so no other was run. The stage's figures of the whole block
(``setup_wns_ss_ps``, ``hold_wns_ff_ps``) come from the router's own
extraction and are not the sign-off figures.

Not checked
-----------

The register comparison proves only its candidates. A changed input that no
pattern reaches and whose cone has a partner for every gate would be missed.
The sign-off equivalence of the patched layout with the new netlist covers
the patch, and the rtl check covers that netlist against the RTL. The F7 read
meets the held cycle only by the timing of the configuration FIFO, which the
testbench cannot see from the ports. The broken copies of ``cfg_regs`` ran
in the event simulator only.
