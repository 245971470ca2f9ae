Scan output buffers and the shift balance
=========================================

The whole sign-off run route-3 (layout of a4debd2, fixed outline and the new
scan clock branches) ended SIGNOFF FAIL on one item besides the open mutant
score.

::

   FAIL  electrical   12 of 13 items passed, 739 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

Everything else passed, with setup at +34.6 ps (SS) and hold at +9.7 ps (FF).

Cause. Scan stitching connected each ``scan_out`` port straight to the
output net of its chain's last flop. Where that flop's output also drives
functional logic, as ``u_chsel.tap_active[25][14]`` did for chain 3, the port
met logic with no buffer. In route-2 repair had happened to buffer every such
net, so the fault did not show.

Fix. The stitch stage now gives each ``scan_out`` port a BUFx4 of its own at
the port, between the last flop's net and the pin.

The rerun showed a second fault, in the shift ECO round. After routing, the
west and east scan branches arrived about 60 ps before the core branch
(spread 70.5 ps at SS), because the tree stage's placement estimates price
their long wires above the routed delay. The ECO round balanced them again
but took the latest branch anew in every round. A delay cell is about 20 ps,
more than the 8 ps step, so each round's overshoot became the next round's
target and all three branches ratcheted up: 36 delay cells and 532.6 ps of
insertion at SS, which the flow's shift budget stopped. The target is now
the latest branch as routed, fixed before the first cell.

.. list-table::
   :header-rows: 1

   * - Shift mode, flow figures at SS
     - Routed, before the ECO round
     - ECO round as it was
     - ECO round fixed
   * - Delay cells added
     -
     - 36
     - 5
   * - ``clk_scan`` insertion (ps)
     - 324.4
     - 532.6
     - 325.9
   * - Spread over all flops (ps)
     - 70.5
     - 37.3
     - 22.1

``check-clocks`` on the fixed layout gives ``clk_scan`` 325.9 ps (SS) and
192.3 ps (FF), skew 22.1 and 14.2 ps. The sign-off command was not run again
on this layout; the closing run covers it.
