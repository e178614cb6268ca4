signoff-9: the hand-built clock tree through the ECO passes
===========================================================

``make signoff`` ran in a clean clone of commit 42a3771 with an empty ``build/`` on 15 cores, back-end stages on 12 threads. The tree stage stopped at once on a Tcl parse error in the check that drops a tap for a single clock gate, after synthesis, floorplan and placement had been built. Commit 523d867 fixes that line and measures SRAM clock pins at their pins in the leaf step. The clone was fast-forwarded to it with no other change in the tree, and ``make signoff`` was started again, which rebuilt every stage from the tree stage on. Synthesis, floorplan and placement are the same files in both commits. The run then shared the machine with the end of run clock-4g and with short read-only probes.

The run was in its fourth ECO pass when these records were committed. Read afterwards, its build log shows that the fourth pass had already stopped: ``repair_design`` after the timing repairs ended on RSZ-0074 ("Failed to build tree from global routes for pin 'place9309/X' ... found route to 7 pins, expected 8") after GRT-0304 warnings that two nets' guides no longer reached a pin. ``full_signoff.sh`` then ran its later steps on the missing final database, and all of them that need it failed. No final database was written, so the sign-off command, the project's own scripts on it and the hand-off judged nothing, and every figure below is the flow's own, read on the run's intermediate databases with the flow's extraction, and this run signs nothing off.

Against signoff-8 the flow changes the clock tree (runs clock-4a to clock-4g): a hard placement blockage keeps the channel between ``cm0`` and ``cm2`` empty through placement, the hand-built upper tree replaces the tree builder's, the column gate's registers are split by zone, far leaf buffers move to their sinks, and the trim runs at global route in a step of its own. The ECO passes count fanout misses, check a clean summary in shift mode, report the trunk count, hold the limit repair's cells through the timing repairs and take a 20% margin on SRAM nets (review findings 24 and 25).

Clock
-----

.. code-block:: text

   clock tree: zone buffer for 267 registers of u_output_unit.u_column_gate.u_cell in zone east at (2197.2 1113.2)
   clock tree: zone buffer for 71 registers of u_output_unit.u_column_gate.u_cell in zone lane at (1390.3 837.3)
   clock tree: zone buffer for 22 registers of u_output_unit.u_column_gate.u_cell in zone east_gap at (1479.1 943.1)
   clock tree: tap gates_13 dropped, u_output_unit.u_column_gate.u_cell on clknet_trunk_east_riser
   clock tree: 128 leaf buffers brought to the centre of their sinks
   clock trim: groute2 round 1, 8977 sinks from 2.195 to 2.436 ns, median 2.331 ns, 0 early and 0 late nets

.. list-table::
   :header-rows: 1

   * - ``core_clk``, slow corner, all 8,963 sinks
     - insertion delay
     - skew
     - column gate's 360 registers
   * - global route, the stage's parasitics
     - 2.419 ns
     - 0.302 ns
     - 2.240 to 2.333 ns
   * - routed, the flow's extraction, before the ECO passes
     - 2.632 ns
     - 0.394 ns
     - 2.433 to 2.595 ns
   * - after the second ECO pass, the flow's extraction
     - 2.637 ns
     - 0.393 ns
     - 2.431 to 2.590 ns
   * - after the second ECO pass, fast corner
     - 1.238 ns
     - 0.271 ns
     -
   * - signoff-8, final database, extracted
     - 2.505 ns
     - 0.855 ns
     -

The earliest sink at global route, ``u_input_path.u_combining_buffer.read_data[119]``, stood 0.057 ns ahead of the next. The routed extraction's latest sink is ``u_decoder.g_lane[19].u_lane.old_magnitude_q[1]`` at 2.632 ns and its earliest ``u_posterior_mem.write_data_q[74]`` at 2.238 ns.

Rule report and ECO passes
--------------------------

The rule report on the routed database counts 1,451 trunk shapes below Metal4 outside pin access on 648 trunk nets, against 1,017 on 370 in signoff-8, with 0 padding, 0 reserved-track and 0 keep-out shapes. The ECO passes report the same count before and after each pass:

.. code-block:: text

   eco: clock trunk of 8_eco: 1447 shapes below Metal4 outside pin access (1451 before), wires of 4 of 648 trunk nets changed (1571 s)
   eco: clock trunk of 8_eco_2: 1447 shapes below Metal4 outside pin access (1447 before), wires of 0 of 648 trunk nets changed (1702 s)
   8_eco slow: setup wns 0.177 ns, tns 0.00 ns, 0 endpoints; hold wns 0.037 ns, tns 0.00 ns, 0 endpoints; over the limit: 8 slew, 3 capacitance, 5 fanout
   8_eco fast: setup wns 2.704 ns, tns 0.00 ns, 0 endpoints; hold wns -0.003 ns, tns -0.00 ns, 1 endpoints; over the limit: 0 slew, 1 capacitance, 5 fanout
   8_eco_2 slow: setup wns 0.180 ns, tns 0.00 ns, 0 endpoints; hold wns 0.037 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   8_eco_2 fast: setup wns 2.696 ns, tns 0.00 ns, 0 endpoints; hold wns -0.003 ns, tns -0.00 ns, 1 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   eco: clock trunk of 8_eco_3: 1447 shapes below Metal4 outside pin access (1447 before), wires of 0 of 648 trunk nets changed (1732 s)
   8_eco_3 fast: setup wns 2.696 ns, tns 0.00 ns, 0 endpoints; hold wns -0.003 ns, tns -0.00 ns, 1 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout

The first pass rerouted four trunk nets whose pins had changed (one ``ring_clk`` net, one of the column gate's lane zone and two split nets under the check-state gates). Setup keeps 0.18 ns at the slow corner, against 0.016 ns in signoff-8.

Two faults of the ECO passes showed here. First, one SRAM data input, ``u_posterior_mem.pm2.u_macro/B_DIN[17]``, read -0.003 ns of fast hold on the extraction after each of the first three passes, while the resizer reported fast hold repaired to 0.051 ns each time, and the hold floor padded only endpoints between 0 and 0.02 ns. This is the resizer fault of signoff-7 again, now on an endpoint that misses hold, which the floor did not cover. The landing commit pads missing endpoints too in every pass after the first; this run does not have that change. Second, one driver over the fanout limit could not be split in the antenna rounds ("1 drivers over the fanout limit: 0 split, 1 left"), so each pass ran all three antenna rounds, each a detailed route of about five minutes, without a change.

Placed cells after the second ECO pass, against signoff-8's final database:

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-8, final
     - signoff-9, after the second ECO pass
   * - logic
     - 25,496
     - 25,515
   * - scan flops
     - 9,031
     - 9,031
   * - clock gates
     - 38
     - 38
   * - tie cells
     - 3,301
     - 3,296
   * - buffers
     - 6,144
     - 6,116
   * - hold delay cells
     - 1,172
     - 1,014
   * - clock buffers
     - 1,988
     - 2,260
   * - antenna diodes
     - 312
     - 442
   * - placed cells, SRAMs apart
     - 47,492
     - 47,722

What was not run: the fourth ECO pass's result, the final database, the GDS and views, the sign-off command and every check of it, the clock script and the rule report on the final database, the scan and four-state simulations on it, the floorplan check and the hand-off. The fast corner's clock figures come from the clock script with ``CLOCK_CORNER=fast``. The picture in the README was drawn from ``8_eco_2.odb``.
