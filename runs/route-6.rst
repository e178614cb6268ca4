route-6: the leaf split at global route, and the trunk's wires kept in the ECO
==============================================================================

Signoff-13 ended its ECO passes with 393 trunk shapes below Metal4. 325 of them were on 11 nets whose registers the ECO had moved behind buffers of their own after the detailed route: those nets then drove clock cells only, so they became trunk nets with the wires of leaves. The other 68 were on three trunk nets whose pins had not changed. The first pass's detailed route gave them new wires, and in the second pass they were left without wire after the antenna round, so the step for nets without wire guided them on Metal1 to Metal3.

Two changes answer these. The leaf split (``flow/clock_leaf_split.tcl``) moves from the ECO to the repair step of the global route, after the last edit of the tree and before the trunk-first route, so the nets that lose their registers are routed as trunk. Each ECO detailed route now runs with the guides of every wired trunk net cleared, so the router leaves those wires as they are. These trials decided the form that the global route took. They started from ``7_groute_trim.odb`` of signoff-13's build and ran on 12 threads, beside other runs.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Split
     - ``7_groute`` on global-route parasitics
   * - signoff-13's build
     - 523d867
     - none, done later in the ECO
     - setup -0.118 ns, TNS -0.26 ns, fast hold -0.044 ns, 648 trunk nets
   * - a
     - d15e84f
     - 14 buffers, 10 nets that drove registers and clock cells, 2 ring clock leaves
     - setup -2.655 ns, TNS -200.23 ns, fast hold +0.017 ns, 659 trunk nets
   * - b
     - d9bc006
     - 15 buffers, every group of a split leaf moved
     - stopped with EST-0104 in the design repair after the last route
   * - c
     - b644fe3
     - 15 buffers
     - setup -0.424 ns, TNS -17.08 ns, fast hold -0.041 ns, 660 trunk nets

In trial a the route that follows the repairs detoured net ``_02225_``: its driver, a ``sg13g2_nor2_1``, carried 0.332 pF at 4.25 ns of slew to loads 300 um away, with four antenna diodes. In signoff-13's build the repairs before that route had upsized the driver and buffered the net, and in trial a they had not seen it, since the earlier route was shorter. Nothing after the last route repaired the limits. Trial b added a design repair and a second route at the end of the same session, and ``repair_design`` stopped there with EST-0104 (inconsistent parasitics state), as the repairs after the trim had in runs clock-3e and clock-4b. In trial c the repair step saves ``7_groute_repair`` without a second route, and a limit step in a new session routes the block, repairs slew, capacitance and fanout, and routes again when that repair changes a cell:

.. code-block:: text

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 15 capacitance violations.
   global route: routed again after the design repair
   7_groute on global-route parasitics: slow setup wns -0.424 ns, tns -17.08 ns, fast hold wns -0.041 ns

Trial c is 0.31 ns further from setup than signoff-13's build at this stage. Signoff-13's routed block read -0.643 ns and 164 slew misses on its first extraction, and its ECO passes ended at +0.031 ns, so the miss is within what the ECO passes have repaired. Trial a's split kept the group nearest the driver of a split leaf, so ``clknet_4_11__leaf_ring_clk`` still drove a buffer about 1,400 um away and three registers. From trial b on, every group moves, and the leaf drives buffers only.

ECO
---

The first ECO pass of the flow at commit d15e84f ran on route-5's routed block, on 3 threads. Its first detailed route ended with 0 violations and 19 antenna violations. The pass then stopped on a Tcl error, because its script was edited in place while it ran, so it gives no further result. It was run again at commit b644fe3:

.. code-block:: text

   eco: 660 trunk nets: guides of 0 wired ones cleared, 12 without wire (318 s)

No trunk net had guides after the incremental global route of this pass. The 12 nets without wire are the nets whose registers this pass's own split moved, as in signoff-13, since route-5's block was routed before the split moved to the global route. The pass ended so:

.. code-block:: text

   eco: 660 trunk nets: guides of 12 wired ones cleared, 5 without wire (1951 s)
   eco: 9 nets without wire routed (5475 s)
   eco: 0 router violations (5475 s)
   eco: clock trunk of 8_eco: 86 shapes below Metal4 outside pin access (0 before), wires of 5 of 648 trunk nets changed (5478 s)

Clearing the guides did not keep the trunk. In the antenna round the incremental global route gave guides to 12 wired trunk nets, which the pass cleared, but after that round's detailed route four trunk nets that the pass had not changed were left without wire (``clknet_3_3_0_ring_clk``, ``clknet_3_1_0_ring_clk`` and the two that signoff-13 lost), and the step for nets without wire routed them on Metal1 to Metal3. The mechanism is not known: the antenna repair of that round reported wires of 0 nets cleared for its 77 diodes, so the wires did not go through the pass's own clearing. A trunk net that has lost its wire must therefore be routed on Metal4 and Metal5 in the pass itself, alone, as the trunk step does. That is not built yet.

What was not run: a detailed route of trial c's block in this record. Signoff-14 routes it in the flow.
