Runs
====

Each row is one run of the flow on the full design at 8.474 ns. Setup is at the slow corner with 5% OCV and 0.25 ns uncertainty, hold at the fast corner. Placement runs use ideal clocks. Area is standard cells and macros. Each run that decided something has a record under its own name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 5f37ec8
     - synthesis
     -
     -
     -
     -
     -
     - 747,279 cells, SRAMs not counted
   * - place-1
     - 5f37ec8
     - detailed placement
     - -0.118
     - -0.15
     - -0.290
     - 23
     -
     - 2,363,763
   * - place-2
     - 5f37ec8
     - detailed placement
     - -0.227
     - -0.62
     - -0.295
     - 13
     -
     -
   * - place-3
     - f6b8ef6
     - detailed placement
     - +0.119
     - 0.00
     - -0.293
     - 14
     -
     - 2,347,825
   * - groute-1
     - af0f9a8
     - global route
     - -0.673
     - -6.57
     - -0.322
     - 0
     -
     -
   * - route-1
     - 9e789e8
     - detailed route, before antenna repair
     -
     -
     -
     - 0
     - 0 router violations, 91 antenna violations
     -

   * - route-2
     - 6bfe345
     - detailed route with antenna repair, final database and GDS
     - -1.162
     - -113.8
     - -0.368
     - 0
     - 0 router violations, 1 antenna violation, DRC 0
     - 1,041,954 cells, 57.7%
   * - signoff-1
     - 6bfe345
     - full sign-off of route-2
     - -1.162
     - -113.8
     - -0.368
     - 0
     - 0
     - 1,041,954 cells
   * - groute-2
     - 52812fd
     - global route of the placed groute-1 netlist with the new tree
     - -0.236
     - -1.00
     - -0.350
     - 0
     -
     -
   * - eco-1
     - a7e4204
     - two ECO passes on a copy of route-2's routed database
     - -0.163
     - -0.20
     - +0.002
     - 0
     - 0 router violations, 0 antenna violations
     -
   * - synth-2
     - 3e8f2c4
     - synthesis
     -
     -
     -
     -
     -
     - 41,846 instances, 9,031 flops
   * - place-4
     - 3e8f2c4
     - detailed placement
     - +0.157
     - 0.00
     - -0.289
     -
     -
     -
   * - groute-3
     - a7e4204
     - global route
     - -1.909
     - -41.39
     - -0.068
     - 0
     -
     -
   * - route-3
     - a7e4204
     - detailed route with antenna repair
     - -2.406
     - -96.28
     - -0.149
     - 0
     - 0 router violations, 0 antenna violations
     -
   * - signoff-2
     - 43cd08d
     - one ECO pass, final database, GDS and full sign-off
     - -1.618
     - -15.88
     - -0.012
     - 0
     - DRC 0
     - 1,028,128 cells, 57.4%
   * - groute-4
     - 43cd08d
     - clock skew trials at global route
     - -0.232
     -
     - -0.255
     - 0
     -
     -
   * - signoff-3
     - 655068e
     - second ECO pass, final database, GDS and full sign-off
     - +0.126
     - 0.00
     - -0.013
     - 0
     - DRC 0
     - 1,028,173 cells, 57.4%
   * - place-4
     - 372b42a
     - clock tree, with shared tie cells and reset trees
     - +0.177
     - 0.00
     - +0.019
     -
     -
     - 43,178 placed: 24,935 logic, 9,031 flops, 38 clock gates, 3,301 ties, 5,863 buffers, 10 SRAMs
   * - groute-5
     - 372b42a
     - global route, trunks on Metal4 and Metal5
     - -0.242
     - -1.50
     - -0.470
     - 0 (193 on the earlier placement)
     -
     -
   * - clock-1
     - 372b42a
     - hand-built upper clock tree, global route (trial, not in the flow)
     - -0.236
     - -0.79
     - -0.386
     - 0
     -
     - skew 0.550 ns and insertion 2.926 ns at global route
   * - signoff-4
     - 372b42a
     - make signoff from a clean checkout: every stage, two ECO passes, GDS, views, hand-off and full sign-off
     - +0.096
     - 0.00
     - +0.016
     - 0
     - DRC 0
     - 979,734 cells, 56.2%; 47,357 placed: 25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,120 buffers, 1,140 hold delay, 1,945 clock buffers, 286 antenna diodes
   * - clock-2
     - 51b1503
     - hand-built upper clock tree of clock-1 through global and detailed routing on signoff-4's placement (trial, not in the flow)
     - -0.111 at global route
     - -0.11
     - -0.817 at global route
     - 0
     - 0 router violations
     - skew 0.627 ns and insertion 2.920 ns extracted; 1,541 trunk shapes
   * - signoff-5
     - 51b1503
     - make signoff from a clean checkout, with clock leaves at their sinks and limits repaired on extracted wires
     - -0.005
     - -0.005
     - +0.002
     - 0
     - DRC 0
     - 980,941 cells, 56.3%; 47,410 placed: 25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,134 buffers, 1,113 hold delay, 1,988 clock buffers, 309 antenna diodes
   * - signoff-6
     - a1c63d8
     - make signoff from a clean checkout, release 1.0: ECO with a setup margin, repeated antenna rounds and a 10% limit margin
     - -0.025
     - -0.025
     - +0.001
     - 0
     - DRC 0
     - 982,011 cells, 56.3%; 47,455 placed: 25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,144 buffers, 1,153 hold delay, 1,988 clock buffers, 304 antenna diodes
   * - eco-2
     - a1c63d8
     - a third ECO pass on signoff-6's routed database (trial, not in the flow)
     - +0.017
     - 0.00
     - +0.001
     - 0
     - 0 router violations
     - 3 cells changed
   * - clock-3a
     - 4593a7e
     - global route of signoff-6's tree with the trim on global-route parasitics (trial, not in the flow)
     -
     -
     -
     -
     -
     - skew 0.663 to 0.578 ns on the stage's first route; final route not measured
   * - clock-3b
     - 4593a7e
     - global route of signoff-6's tree with a subtree trim (trial, code not kept)
     -
     -
     -
     -
     -
     - stopped with EST-0104 in its third round; skew 0.663 to 0.675 ns after one round
   * - clock-3c
     - 4593a7e
     - tree and global route with review findings 22 and 23 fixed (trial, not in the flow)
     - -0.188 at global route
     - -1.53
     - -0.085 at global route
     -
     -
     - skew 0.737 ns and insertion 2.214 ns at global route
   * - clock-3d
     - 4593a7e
     - hand-built upper tree and the trim on global-route parasitics, through detailed routing (trial, not in the flow)
     - -1.721 at global route
     - -41.25
     - -0.328 at global route
     -
     - 0 router violations
     - skew 0.365 ns and insertion 2.674 ns at global route; routed and extracted without ECO, 0.772 ns and 3.119 ns, or 0.370 ns without the column gate's 360 sinks
   * - clock-3e
     - 4593a7e
     - placement blockage over the cm0-cm2 channel, hand-built tree and the trim at global route (trial, not in the flow)
     - -0.787 before the stage's repairs
     -
     -
     -
     -
     - stopped with EST-0104 in the global-route stage's design repair; sinks 2.453 to 2.769 ns on the first route after the trim
   * - signoff-7
     - 4593a7e
     - make signoff from a clean checkout, with ECO passes repeated on the extraction while it misses: SIGNOFF PASS
     - +0.017
     - 0.00
     - +0.001
     - 0
     - DRC 0
     - 982,057 cells, 56.3%; 47,459 placed: 25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,145 buffers, 1,155 hold delay, 1,988 clock buffers, 305 antenna diodes
   * - eco-3
     - d8490dd
     - the four ECO passes with a hold floor of 0.02 ns on signoff-7's routed database (trial; the flow of signoff-8)
     - +0.002
     - 0.00
     - +0.038
     - 0
     - 0 router violations
     - 47,490 cells without fillers
   * - signoff-8
     - d8490dd
     - make signoff from a clean checkout, release 1.1: ECO passes with a hold floor of 0.02 ns, antenna areas in the abstract: SIGNOFF PASS
     - +0.016
     - 0.00
     - +0.039
     - 0
     - DRC 0
     - 982,349 cells, 56.3%; 47,492 placed: 25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,144 buffers, 1,172 hold delay, 1,988 clock buffers, 312 antenna diodes

   * - repeat-1
     - 6b90e8a
     - signoff-8's first ECO pass run twice more on 12 threads, the second with the machine idle, stopped inside the detailed route
     -
     -
     -
     -
     - 729 and 723 violations at 30% of the first iteration, against 749 (eco-3) and 757 (signoff-8)
     - inputs of the detailed route bit-identical in two further copies
   * - route-3
     - 6b90e8a
     - signoff-8's global route; trunk cells moved off the Metal4 straps, the trunk routed alone on Metal4 and Metal5, then the other nets (trial, not in the flow)
     -
     -
     -
     -
     - trunk alone 0 violations and 0 trunk shapes; the route of the other nets stopped unfinished after 2,651 s
     -
   * - route-4
     - 6b90e8a
     - signoff-8's routed block; the 242 trunk nets with wire below Metal4 rerouted alone on Metal4 and Metal5 around the other nets' wires (trial, not in the flow)
     -
     -
     -
     -
     - 563 router violations left after three iterations, trunk count 0 on that database
     -
   * - clock-4a
     - 09570d8 and changes
     - tree stage with the column registers moved into the east zone, then global route (trial)
     -
     -
     -
     - 925
     -
     - branch 1.881 to 1.903 ns on the placement estimate; stopped on the overflow
   * - clock-4b
     - 09570d8 and changes
     - tree stage with a kept balance target, trim at global route with full routes (trial)
     -
     -
     -
     - 0
     -
     - sinks 2.084 to 2.895 ns over three trim rounds; stopped with EST-0104
   * - clock-4d
     - 09570d8 and changes
     - column gate split by zone, zone buffers on the gate's output (trial)
     -
     -
     -
     -
     -
     - zones 2.60 and 2.67 ns on the placement estimate; stopped
   * - clock-4e
     - 09570d8 and changes
     - as clock-4d with a buffer beside the gate (trial)
     -
     -
     -
     -
     -
     - channel zone up to 3.200 ns on the tree stage's global route, its leaf buffers legalized below cm0; stopped
   * - clock-4f
     - 09570d8 and changes
     - as clock-4e with clock buffers kept out of the channel and the single-gate tap dropped (trial)
     -
     -
     -
     -
     -
     - sinks 2.143 to 2.581 ns on the tree stage's global route; stopped
   * - clock-4g
     - ec387c5
     - make signoff from a clean checkout, stopped after detailed routing: channel blockage, hand-built tree, zone split, trim step
     - -0.072 at global route
     - -0.46
     - -0.329 at global route
     - 0
     - 0 router violations, 0 antenna violations
     - skew 0.253 ns and insertion 2.322 ns at global route; routed and extracted without ECO, 0.419 ns and 2.534 ns
   * - signoff-9
     - 523d867
     - make signoff from a clean checkout, restarted at the tree stage after a fix commit; flow with the hand-built tree; in its fourth ECO pass when recorded
     - +0.180 after the second ECO pass
     - 0.00
     - -0.003 after the second ECO pass
     - 0
     - 0 router violations, 0 antenna violations
     - skew 0.393 ns and insertion 2.637 ns extracted after the second ECO pass (0.271 and 1.238 ns fast); 1,447 trunk shapes; 47,722 cells without fillers
   * - signoff-10
     - 33d9202
     - make signoff in a clean clone, stages to 8_route from signoff-9; ECO passes that count fanout as sign-off does; the command stopped during DRC after its clocks check failed
     - +0.180 (flow's extraction)
     - 0.00
     - +0.021 (flow's extraction)
     - 0
     - 0 router violations; LVS clean; DRC not run to the end
     - skew 0.394 ns, insertion 2.639 ns; clock slew 279.19 ps on a ring clock register (150 ps); 1,447 trunk shapes; 47,720 placed cells
   * - route-5
     - 2a0ea89 and trials
     - clock trunk routed alone first, the rest in a new session (trial, ``TRUNK_FIRST=1``); the special-wiring variants crashed or stopped
     -
     -
     -
     -
     - 0 router violations, 0 antenna violations
     - 0 trunk shapes on the routed block, against 1,451 in signoff-9
   * - signoff-12
     - 35e20ae
     - make signoff in a clean clone, stages to 8_route from signoff-9; ring clock leaves split in the ECO; the command stopped during DRC after four checks failed
     - +0.133 (flow's extraction)
     - 0.00
     - +0.021 (flow's extraction)
     - 0
     - 0 router violations; one net without wire (routing, LVS and parasitics checks fail)
     - skew 0.394 ns, insertion 2.639 ns; clock slew 219.84 ps on one core_clk register; 1,445 trunk shapes
   * - signoff-13
     - 2a0ea89 to 2b5cfd9
     - route-5's trunk-first routed block through four ECO passes and the sign-off command, the clone fast-forwarded during the run
     - +0.031 (flow's extraction)
     - 0.00
     - +0.050 (flow's extraction)
     - 0
     - DRC clean, LVS clean; SIGNOFF PASS
     - skew 0.416 ns, insertion 2.671 ns; clocks check passes; 393 trunk shapes; 47,724 placed cells
   * - route-6
     - d15e84f to b644fe3 and trials
     - leaf split at global route, limit step after the last global route, trunk wires kept in the ECO (trials from signoff-13's ``7_groute_trim`` and route-5's routed block)
     - -0.424 (global-route parasitics, trial c)
     - -17.08
     - -0.041 (global-route parasitics, trial c)
     -
     - ECO trial on route-5's block: 0 router violations
     - 15 split buffers; ECO trial: 86 trunk shapes on 5 trunk nets left without wire in its antenna round
   * - signoff-14
     - b644fe3
     - make signoff in a clean clone; build failed in the first ECO pass on RSZ-3009
     - -0.834 (flow's extraction of 8_route)
     - -31.06
     - -0.087 (flow's extraction of 8_route)
     -
     - 158 router violations at 8_route, 156 of them shorts of one ring clock trunk net over pm0
     - 1 trunk shape at 8_route; no command run
   * - route-7
     - f37ebc3 (trial)
     - signoff-14's ``7_groute`` through the fixed trunk step, four ECO passes, the final database, the clock script and the rule report
     - +0.070 (flow's extraction)
     - 0.00
     - +0.048 (flow's extraction)
     -
     - 1 router violation at 8_route, 0 after the ECO passes
     - skew 0.826 ns and insertion 3.078 ns on one register (0.527 and 1.501 ns fast); 154 trunk shapes; 47,791 cells
   * - route-8
     - the flow of commit 57aff05 (trial)
     - signoff-14's ``7_groute_trim`` through the global route with the buffer of moved registers beside its driver, and the clock script
     - -0.058 (global-route parasitics)
     - -0.17
     - -0.030 (global-route parasitics)
     -
     -
     - skew 0.238 ns and insertion 2.415 ns at global route, against 0.502 and 2.678 ns in signoff-14
   * - route-9
     - the flow of commit 9c1cb42 (trial)
     - route-7's ``8_route_trunk``, the one ring clock trunk net in violation routed again over the box of its pins
     -
     -
     -
     -
     - 0 router violations on the net
     - 0 trunk shapes; M4 374.0 um, M5 197.4 um on the net
   * - route-10
     - the flow of commit 9144f87 with trace lines (trial)
     - route-7's ``8_route`` through the first ECO pass's first antenna round, traced
     -
     -
     -
     -
     -
     - the antenna repair took the wires of six trunk nets, none of them in violation; with the trunk's wires set aside, 0 lost
   * - signoff-16
     - 9c1cb42
     - make signoff in a clean clone; build passed, the machine shut down during the sign-off command
     -
     -
     -
     -
     -
     - rule report: 55 trunk shapes after the ECO's antenna rounds; no verdict
   * - signoff-17
     - 0158076
     - make signoff in a clean clone, release 1.2: SIGNOFF PASS (29 passed), then ``--release``: SIGNOFF PASS (30 passed)
     - +0.093
     - 0.00
     - +0.038
     -
     - 0 (862 rules), LVS clean
     - skew 0.424 ns and insertion 2.676 ns slow, 0.291 and 1.265 ns fast; 0 trunk, 0 padding, 0 reserved; cell area 989,811
   * - signoff-18
     - c513d35
     - make signoff in a clean clone, the flow files of release 1.2; build and every summary step passed, the machine shut down during the sign-off command's DRC
     - +0.056
     -
     - +0.047
     -
     - 0 router violations
     - skew 0.428 ns and insertion 2.685 ns slow; 0 trunk, 0 padding, 0 reserved; design area 2,421,994 with SRAMs, 56.5%; 47,727 placed: 24,935 logic, 9,031 flops, 38 clock gates, 3,296 ties, 6,016 buffers, 1,017 hold delay, 2,952 clock, 442 antenna diodes; no verdict
   * - clock-5
     - c513d35
     - clock script on signoff-18's tree, global-route and routed stages, with every sink's arrival, fitted stage against stage
     -
     -
     -
     -
     -
     - skew 0.298, 0.238, 0.448 and 0.428 ns by stage; routed = 1.321 x global route - 0.509 ns, scatter 0.060 ns
   * - signoff-19
     - 16f960b
     - make signoff in a clean clone, the flow of commit 90d0922 (findings 57 to 62 fixed): SIGNOFF PASS (29 passed)
     - +0.058
     - 0.00
     - +0.047
     -
     - 0 (862 rules), LVS clean
     - skew 0.428 ns and insertion 2.685 ns slow, 0.308 and 1.284 ns fast; 0 trunk, 0 padding, 0 reserved; cell area 989,126; 47,727 placed
   * - signoff-20
     - 2312f9f
     - make signoff in a clean clone with the fixes of findings 64 to 66: the first ECO pass crashed (signal 11) in ``check_net_violation``
     -
     -
     -
     -
     - 13 antenna violations after the main route's first round, 1 after the second
     - build failed after 2,005 s; no verdict
   * - signoff-21
     - c7c5aea
     - make signoff in a clean clone, the flow with findings 57 to 66 fixed: SIGNOFF PASS (29 passed)
     - +0.093
     - 0.00
     - +0.039
     -
     - 0 (862 rules), LVS clean
     - skew 0.424 ns and insertion 2.676 ns slow, 0.289 and 1.263 ns fast; 0 trunk, 0 padding, 0 reserved; cell area 989,830; 47,795 placed
   * - spare-1
     - 10cf0b8
     - spare groups placed on signoff-21's global placement, detailed placement
     - +0.102
     - 0.00
     - -0.704
     -
     -
     - 130 groups, 2,340 spare cells, 780 tie cells; 2,341,807 um2 (55%)
   * - spare-2
     - e1e6d57
     - tree and global route with the spare flops, four trials
     -
     -
     -
     - 0
     -
     - arrivals 2.023 to 3.386 ns with the spare flops as tree sinks, 2.088 to 2.539 ns with the move across SRAM rows
   * - signoff-22
     - b7c7169
     - release 1.3: base part of make signoff in a clean clone, SIGNOFF PASS (28 passed), --release PASS (30 passed)
     - +0.033
     - 0.00
     - +0.043
     - 0
     - 0, LVS clean
     - skew 0.415 ns and insertion 2.676 ns over 9,093 sinks; 0 trunk, 0 padding, 0 reserved, 0 keep-out; 50,885 placed with 3,120 spares and ties
   * - metal-1
     - b0cead1
     - metal revision 1's ECO on release 1.3's archive, five trials
     - +0.033
     - 0.00
     - +0.043
     -
     - 0 router violations
     - 77 spare cells rewired, 243 nets routed, every other wire and every cell as in the base
   * - signoff-23
     - b0cead1
     - metal revision 1's part of make signoff; command FAIL on fanout, stopped in DRC
     - +0.033
     - 0.00
     - +0.043
     -
     -
     - two address nets over the fanout limit (11 and 9 loads), fixed at f43e832
   * - signoff-24
     - f43e832
     - metal revision 1's part of make signoff; cut off by the machine's stop with no verdict
     -
     -
     -
     -
     -
     - every own step passed; 25 command checks had passed when it stopped; logs lost
   * - signoff-25
     - 8b78a41
     - make signoff of one commit: release 1.3 SIGNOFF PASS (29 passed), --release PASS; release 1.4 SIGNOFF FAIL on one goal
     - +0.033
     - 0.00
     - +0.043
     - 0
     - 0, LVS clean
     - revision: 0 cells added, removed, resized or moved, frozen 9 of 9; ring_clk spread 3.7 ps over the base's (goal 0.5 ps)
   * - signoff-26
     - be46bf0
     - metal revision 1's part of make signoff: SIGNOFF FAIL on one goal, every own step passed
     - +0.033
     - 0.00
     - +0.043
     - 0
     - 0, LVS clean
     - scratch route kept off the tracks beside clock wires; ring_clk spread 0.9 ps over the base's (goal 0.5 ps)
   * - signoff-27
     - 63158f0
     - make signoff (base stages built at 76c4868, same base sources): release 1.3 SIGNOFF PASS (29 passed); release 1.4 SIGNOFF PASS (30 passed), --release PASS (31 passed), every own step passed
     - +0.033
     - 0.00
     - +0.043
     - 0
     - 0, LVS clean
     - revision: spares taken by side of a ring_clk spine, four Metal4 tracks closed beside clock wires; ring_clk spread 0.26 ps over the base's (goal 0.5 ps)

Rows up to groute-1 take global-route timing from the flow's stage report, which estimates parasitics from placement. From groute-2 on, global-route figures are on global-route parasitics, and route-2 and signoff-1 figures are the sign-off command's, extracted. groute-2 reached 2.392 ns of insertion delay and 0.881 ns of skew on global-route parasitics, against 2.900 ns and 1.058 ns for groute-1's tree measured the same way.

The signoff rows take every figure from the sign-off command on the extracted block, except signoff-9's, which come from the flow's extraction of its second ECO pass, since the command had not run on it, and the timing figures of signoff-10, signoff-12 and signoff-13, which come from the flow's extraction of the final database, since the first two commands were stopped before a verdict. clock-2's timing figures are from its global-route stage report, since the trial stopped after detailed routing, and eco-2's and eco-3's from the flow's own extraction of their results. The clock-3 trials' figures are on global-route parasitics at the end of the stage, from the stage's own line and the clock script, except where the row says otherwise. The clock-4 trials' figures come from the balancing and trim lines of their stage logs, and clock-4g's from its stage report and the clock script.

The overflow figures come from a global route of the placed database with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. DRC counts start with detailed routing.

The bench's own record is mutants-1.
