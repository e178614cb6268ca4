clock-2: hand-built upper clock tree, routed in detail
=====================================================

This run took the hand-built upper tree of run clock-1 (``flow/cts_htree.tcl``) one stage further than before: through the flow's global-route stage with its repairs, then detailed routing with ``flow/route_detail.tcl``, and the clock script on the routed block with extracted parasitics. It started from the placed database of signoff-4 (commit 372b42a), which signoff-5 rebuilt bit for bit, ran ``make clock-trial`` and then the detailed-route stage in the trial's folder, all on 4 threads, beside other runs. The hand-built tree is still not in the flow: the tree stage of the flow is ``flow/cts.tcl``.

.. code-block:: text

   clock balance: u_output_unit.u_column_gate.u_cell                 median 2.449 ns, 2.317 to 2.887 ns over 360 sinks
   route: 0 router violations, 0 antenna violations
   clock report: insertion delay 2.920 ns (limit 3.000), mean 2.562 ns, earliest 2.294 ns
   clock report: skew 0.627 ns (limit 0.600)
   clock report:   late  2.920 ns u_output_unit.rows[7][14]$_DFF_P_/CLK
   rule report: FAIL trunk     1541  trunk shapes off Metal4 and Metal5 outside pin access (2 um from a pin)

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - hand-built tree, global route (stage report)
     - hand-built tree, routed and extracted
     - tree builder, routed and extracted (signoff-5)
   * - ``core_clk`` insertion delay
     - 2.630 ns
     - 2.920 ns
     - 2.504 ns
   * - ``core_clk`` skew over all sinks
     - 0.525 ns
     - 0.627 ns
     - 0.855 ns
   * - setup WNS, func
     - -0.111 ns
     - not measured
     - -0.005 ns at sign-off
   * - fast hold WNS, func
     - -0.817 ns
     - not measured
     - met at sign-off
   * - trunk shapes below Metal4 (rule report)
     - 20 guide boxes away from the pins
     - 1,541
     - 1,017
   * - router and antenna violations
     -
     - 0 and 0
     - 0 and 1

The hand-built tree misses the skew limit by 0.027 ns once routed, and its insertion delay keeps 0.080 ns of the 3.0 ns limit. The latest sinks are again the output unit's ``rows`` registers behind the column gate. The balancing step already finds that gate's 360 sinks spread from 2.317 to 2.887 ns on placement estimates, so no delay stage on the gate can bring its late registers in without making its early ones early. The gate's branch needs a tree of its own that is balanced inside, or the registers kept together, before the tree can meet 0.6 ns. The trunk count rose, because the hand-built trunk has twice the tree builder's trunk nets and the detailed router has no per-net layer range.

The ECO passes, setup and hold repair after routing, and sign-off were not run on this tree. Setup and hold at global route were worse than the flow's tree (-0.111 ns and -0.817 ns against +0.507 ns and -0.391 ns in signoff-5's stage report), and were not traced.

Run times on 4 threads: 670 s for the tree, 974 s for global routing, 4,521 s for detailed routing.
