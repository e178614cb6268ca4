route-8: the buffer of moved registers beside its driver
========================================================

In route-7 the leaf split at global route moved ``u_input_path.u_handoff.pm_write_data[13]`` off a tree net behind a buffer placed at the register, above ``pm1``, while the net's driver stood below it. The buffer's input net drove clock cells only, so it became a trunk net, routed on Metal4 and Metal5 round the SRAM, and the register read 3.078 ns against 2.687 ns for every other sink. The split now places the buffer of registers moved off a tree net beside the net's driver, so that the wire across the SRAM row is leaf wire. Leaves split for their spread (the ring clock) keep their buffers at the centre of each group.

The trial ran the repair and limit steps of the global route and the clock script on its parasitics, from ``7_groute_trim.odb`` of signoff-14's build, on 8 threads beside a CI run.

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics, slow corner
     - signoff-14 (buffer at the registers)
     - route-8 (buffer beside the driver)
   * - ``core_clk`` skew, all sinks
     - 0.502 ns
     - 0.238 ns
   * - ``core_clk`` insertion delay
     - 2.678 ns
     - 2.415 ns
   * - latest sink
     - ``pm_write_data[13]``, 2.678 ns
     - a lane register, 2.415 ns
   * - setup, fast hold
     - -0.167 ns, -0.158 ns
     - -0.058 ns, -0.030 ns
   * - trunk guide boxes below Metal4 away from the pins
     - 59
     - 33

.. code-block:: text

   clock leaves: 1642 leaf nets, 10 nets that drive registers and clock cells, 15 buffers added
   7_groute on global-route parasitics: slow setup wns -0.058 ns, tns -0.17 ns, fast hold wns -0.030 ns
   clock report: insertion delay 2.415 ns (limit 3.000), mean 2.281 ns, earliest 2.176 ns
   clock report: skew 0.238 ns (limit 0.600)

On the hand-built tree of clock-4g, extracted arrivals were 0.986 times the global-route ones plus 0.186 ns, so the figures above are a ranking, not a routed result.

What was not run: the detailed route, the ECO passes and the extraction of this block.
