route-9: a trunk net in violation routed again over the box of its pins
=======================================================================

In signoff-14 the global route guided ``clknet_3_3_0_ring_clk`` round the west end of ``pm0`` on Metal2 and Metal3. Its driver stands below the channel between ``pm0`` and ``pm1`` and its two loads above ``pm0``. The trunk step, which routes on Metal4 and Metal5 only, then crossed ``pm0`` with 33 shorts, and from commit 851b12f such a net went to the main route, where it brought 41 trunk shapes (route-7).

The trunk step now guides each net in the router's report over the box of its pins on Metal4 and Metal5, with a stack of guides from Metal1 to Metal5 at each pin, and routes it alone again, before any other net (commit 9c1cb42). A net still in violation gets its global-route guides back and goes to the main route as before.

The trial loaded route-7's ``8_route_trunk.odb``, where that net had been handed over without wire, gave it the box guides and ran the trunk route for it alone, on 3 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (handed to the main route)
     - route-9 (routed again over the box)
   * - router violations on the net
     - 33 shorts in the trunk step, then routed below Metal4
     - 0 (43, 22, 20, 0 over four iterations)
   * - trunk shapes below Metal4 outside pin access, this net
     - 41 on the final database
     - 0
   * - wire on Metal4 and Metal5
     - 
     - 374.0 um and 197.4 um
   * - run time of the extra route, 3 threads
     - 
     - 8 min 38 s

.. code-block:: text

   before: wire NULL guides 57
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   trunk route: 1 nets routed alone, 0 router violations, 0 nets without wire
   retry: shapes shapes 0 lengths {Metal4 373980 Metal5 197400} outside {} examples {}

The control flow of the new step (retry, hand-over with the global-route guides restored) was run once with the router replaced by a stub that names two nets in violation: both went to the main route with their guides back, and the stage saved.

What was not run: the main route, the ECO passes and the extraction after this step. The first full build with it is signoff-16.
