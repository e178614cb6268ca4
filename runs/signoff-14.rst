signoff-14: the split at global route, stopped in the first ECO pass
====================================================================

``make signoff`` in a clean clone of commit b644fe3, on 15 cores with back-end stages on 12 threads, beside the trials of run route-6. It is the first build of one commit with the leaf split at global route, the limit step after the last global route and the trunk-first route as the default. The build failed after 6,312 s in the first ECO pass, so no later step ran.

Stages
------

.. code-block:: text

   clock leaves: 1642 leaf nets, 10 nets that drive registers and clock cells, 15 buffers added
   global route: routed again after the design repair
   7_groute on global-route parasitics: slow setup wns -0.167 ns, tns -1.39 ns, fast hold wns -0.158 ns
   trunk route: 660 nets routed alone, 33 router violations, 0 nets without wire
   route: trunk alone, 33 router violations, 0 trunk shapes below Metal4 outside pin access
   route: 158 router violations, 0 antenna violations, 1 trunk shapes below Metal4 outside pin access
   8_route slow: setup wns -0.834 ns, tns -31.06 ns, 148 endpoints; hold wns -0.075 ns, tns -0.25 ns, 5 endpoints; over the limit: 105 slew, 55 capacitance, 0 fanout

All 33 violations of the trunk route are shorts of one ring clock trunk net, ``clknet_3_3_0_ring_clk``, on Metal4 and Metal5 over ``pm0`` (x 644 to 656 um, y 925 to 969 um): to the SRAM's VDD and VSS pins and to its obstructions. Its driver stands below ``pm1`` and its two loads above ``pm0``, and the global route had taken it round the west end of ``pm0`` and ``bat``, on Metal2 and Metal3 for hundreds of microns, rather than through the channel between ``pm0`` and ``pm1``. Routed with Metal4 as its lowest layer, the net could not follow those guides and crossed the SRAM. The main route leaves a trunk net without guides as it is, so the shorts stayed: all but 2 of the 158 violations at ``8_route`` are on that net.

The first ECO pass repaired setup from -0.834 ns to +0.060 ns on the resizer's figures. The hold repair that follows then stopped the pass:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_input_path.u_demapper.table_write_data\[22\]$_DFF_P_/Q'.
   Error: eco.tcl, 378 RSZ-3009

Fixes
-----

- Commit 851b12f: a trunk net that the trunk route leaves in violation loses its wire and keeps its guides, and the main route routes it with the other nets. Such a net then has trunk wire below Metal4 where its guides are, which the rule report counts.
- Commits 851b12f and f37ebc3: RSZ-3009 ends the ECO's hold repair, and the leftover padding that follows takes the endpoints that still miss. Any other error still stops the pass.

Run route-7 continues signoff-14's ``7_groute`` with these fixes.

What was not run: the ECO passes after the first, the final database, the sign-off command and the project's own scripts.
