route-7: signoff-14's global route through the fixed route and ECO passes
=========================================================================

Signoff-14 (commit b644fe3) failed in its first ECO pass. This trial continues its build from ``7_groute``, with the fixes of commits 851b12f and f37ebc3: the trunk step hands a trunk net that it leaves in violation to the main route, and the ECO's hold repair goes on after RSZ-3009. Stages 1 to ``7_groute`` were copied from signoff-14's build into a clone of commit f37ebc3 (``/work/pass16``), whose inputs to them are the same, and ``make final views``, the clock script and the rule report ran there on 12 threads. It is a trial, not a build of one commit from a clean checkout.

Route
-----

.. code-block:: text

   trunk route: 660 nets routed alone, 33 router violations, 0 nets without wire
   route: 1 trunk nets with router violations handed to the main route: clknet_3_3_0_ring_clk
   route: 1 router violations, 0 antenna violations, 41 trunk shapes below Metal4 outside pin access
   8_route slow: setup wns -0.966 ns, tns -36.74 ns, 139 endpoints; hold wns -0.074 ns, tns -0.27 ns, 6 endpoints; over the limit: 106 slew, 58 capacitance, 0 fanout

Handing the net to the main route removed the 33 shorts over ``pm0``. Its wire follows its global route below Metal4 for 41 trunk shapes.

First ECO pass
--------------

.. code-block:: text

   eco: hold repair stopped on RSZ-3009, its misses left to the leftover padding (157 s)
   eco: 23 delay cells on 23 hold leftovers (158 s)
   eco: 660 trunk nets: guides of 1 wired ones cleared, 0 without wire (256 s)
   eco: 24 antenna violations and 0 drivers over the fanout limit after the route (708 s)
   eco: 51 cells changed, wires of 0 nets cleared (0 clock nets) (781 s)
   eco: 660 trunk nets: guides of 0 wired ones cleared, 6 without wire (785 s)
   eco: 6 nets without wire routed (1584 s)
   eco: clock trunk of 8_eco: 154 shapes below Metal4 outside pin access (41 before), wires of 6 of 660 trunk nets changed (1586 s)
   8_eco slow: setup wns 0.020 ns, tns 0.00 ns, 0 endpoints; hold wns 0.019 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 2 capacitance, 0 fanout
   8_eco fast: setup wns 2.747 ns, tns 0.00 ns, 0 endpoints; hold wns 0.008 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout

RSZ-3009 came back, and the pass went on as designed. With the split at global route the pass split nothing, and every trunk net kept its wire through the pass's own edits and its main detailed route. The six trunk nets that lost their wires lost them in the antenna round. Its antenna repair put 51 diodes in, and the pass's clearing then found no wire to clear on any net whose pins had changed, so the wires went inside the antenna repair. The log does not name the nets that got diodes, so whether the six trunk nets were among them is not known. Those nets got no guides in the incremental global route, the antenna round's detailed route left them open, and the step for nets without wire routed them on Metal1 to Metal3. Signoff-13's 68 shapes and route-6's ECO trial show the same sequence. Clearing the guides of wired trunk nets does not reach it.

Later passes and the final database
-----------------------------------

The second pass kept every trunk wire. The incremental global route gave guides to six wired trunk nets, which the pass cleared, and its antenna round put in 2 diodes and left every trunk net its wire. The third and fourth passes found nothing to repair in either mode and saved their inputs unchanged.

.. code-block:: text

   eco: clock trunk of 8_eco_2: 154 shapes below Metal4 outside pin access (154 before), wires of 0 of 660 trunk nets changed (1078 s)
   8_eco_2 slow: setup wns 0.070 ns, tns 0.00 ns, 0 endpoints; hold wns 0.140 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   8_eco_2 fast: setup wns 2.747 ns, tns 0.00 ns, 0 endpoints; hold wns 0.048 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   9_final: slow setup wns 0.070 ns, tns 0.00 ns, slow hold wns 0.140 ns, fast hold wns 0.048 ns, 47791 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13
     - route-7
   * - setup and fast hold on the flow's extraction
     - +0.031 ns, +0.050 ns
     - +0.070 ns, +0.048 ns
   * - ``core_clk`` skew, all sinks, slow corner (limit 0.6 ns)
     - 0.416 ns
     - 0.826 ns (fails)
   * - ``core_clk`` insertion delay, slow corner (limit 3.0 ns)
     - 2.671 ns
     - 3.078 ns (fails)
   * - the same at the fast corner
     - 0.295 ns and 1.269 ns
     - 0.527 ns and 1.501 ns
   * - trunk shapes below Metal4 outside pin access
     - 393
     - 154
   * - padding, reserved-track and keep-out shapes
     - 0, 0, 0
     - 0, 0, 0

The trunk count fell from 393 to 154: 41 shapes on ``clknet_3_3_0_ring_clk``, which the trunk step handed to the main route, and 113 on the six nets that lost their wires in the first pass's antenna round.

The clock targets fail on one register. ``u_input_path.u_handoff.pm_write_data[13]`` reads 3.078 ns, 0.39 ns after the next latest sink (2.687 ns). It is the register that the split moves off ``clknet_3_3_0_clknet_trunk_lane_1``, whose driver stands at (916, 858) um below ``pm1``, behind a buffer at its own place, (930, 1104) um, above ``pm1``. The buffer's input net is now a trunk net, routed on Metal4 and Metal5 only, and it goes round the SRAM. Signoff-13 made the same move in its second ECO pass, routed that net on Metal3 to Metal5, and read 0.416 ns. The buffer of a moved register now stands beside its driver, so that the wire over the SRAM row is leaf wire (run route-8, measured at global route only).

The picture in the README is drawn from this run's final database.

ECO trial with the trunk routed alone
-------------------------------------

``ECO_TRUNK_ALONE=1`` (the working tree after commit f37ebc3, committed with this record) routes each trunk net that has no wire alone on Metal4 and Metal5 before an ECO detailed route, on guides over the box of its pins. A first pass on route-5's routed block ran on 3 threads beside this run. Its 12 open trunk nets (those that its own split had moved) went into the alone route, which took 22 minutes an iteration on 3 threads and stood at 40 violations after its third iteration (219, 88, 76, 40) when this record was written. It gives no result yet.

What was not run: the sign-off command on this database, and a build of one commit with these fixes.
