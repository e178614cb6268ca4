clock-5: clock arrivals by stage with the trunk routed first
============================================================

The fits of runs clock-3 and clock-4 related extracted arrivals to global-route ones on trunks that the detailed router had moved. Since run route-5 the trunk is routed alone on Metal4 and Metal5 before any other net, and its wires are kept to the end, so the relation was measured again on a build with that route.

The build is signoff-18, a clean-clone ``make signoff`` of commit c513d35, whose flow files are those of release 1.2 (commit 0158076). The clock script was run on three of its stages with ``CLOCK_ARRIVALS`` set, which writes every sink's arrival, and ``scripts/clock_fit.py`` fitted each later stage's arrivals against the earlier ones, sink by sink, over all 8,963 ``core_clk`` sinks (8,949 register clock pins and 14 SRAM clock pins), at the slow corner:

.. code-block:: text

   FLOW_DIR=build/flow CLOCK_DB=build/flow/6_cts.odb CLOCK_ARRIVALS=cts.txt openroad -no_init -exit scripts/clock_report.tcl
   FLOW_DIR=build/flow CLOCK_DB=build/flow/7_groute.odb CLOCK_SPEF=build/flow/reports/7_groute_slow.spef CLOCK_ARRIVALS=groute.txt ...
   FLOW_DIR=build/flow CLOCK_DB=build/flow/8_route.odb CLOCK_SPEF=build/flow/8_route_slow.spef CLOCK_ARRIVALS=route.txt ...
   python3 scripts/clock_fit.py groute.txt route.txt

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - Skew (ns)
     - Insertion delay (ns)
     - Mean (ns)
     - Column gate's sinks (ns)
   * - tree stage (``6_cts``), placement estimate with the clock on Metal4 and Metal5
     - 0.298
     - 2.377
     - 2.231
     - 2.110 to 2.247
   * - global route (``7_groute``), its own extraction
     - 0.238
     - 2.415
     - 2.280
     - 2.233 to 2.327
   * - detailed route before the ECO (``8_route``), extracted
     - 0.448
     - 2.705
     - 2.503
     - 2.550 to 2.705
   * - final database (``9_final``), the sign-off extraction
     - 0.428
     - 2.685
     - 2.502
     - not read

.. list-table::
   :header-rows: 1

   * - Fit, later against earlier
     - Slope
     - Offset (ns)
     - Residual, standard deviation (ns)
     - Residual range (ns)
   * - global route against the tree stage
     - 0.963
     - +0.130
     - 0.017
     - -0.055 to +0.179
   * - routed against global route
     - 1.321
     - -0.509
     - 0.060
     - -0.171 to +0.154
   * - routed against the tree stage
     - 1.175
     - -0.119
     - 0.068
     - -0.188 to +0.246

With the trunk held on Metal4 and Metal5, the routed arrivals stretch by 1.32 over the global-route ones, against 0.986 on clock-4g's tree, whose trunk the router had moved, and 1.42 and 1.63 on earlier trees. The spread of 0.238 ns at global route therefore became 0.448 ns once routed, and the ECO passes left 0.428 ns. The latest sinks after routing are the output unit's column gate's registers (``u_output_unit.rows[9][15]``, 2.317 ns at global route and 2.705 ns routed), which lie furthest along the trunk. The tree stage's estimate ranks the sinks well against the global route (0.017 ns of scatter), so a change to the tree can be judged at the tree stage for rank and at global route for the spread, which the routed block stretches by about a third. A routed skew of 0.5 ns needs about 0.28 ns at global route on this tree.

The global-route skew and insertion delay of this build (0.238 ns and 2.415 ns) are those that run route-8 read on its trial of the same tree, with a mean 0.001 ns apart. The main detailed route did not repeat signoff-17's: its first antenna check found 11 violations where signoff-17's found 13 (see signoff-18).

What was not checked: the fit was made on one build. The fast corner and the ``ring_clk`` sinks were not fitted.
