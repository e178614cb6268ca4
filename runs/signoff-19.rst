signoff-19: the flow with review findings 57 to 62 fixed
========================================================

``make signoff`` in a clean clone of commit 16f960b, on 15 cores with back-end stages on 12 threads. Its flow files are those of commit 90d0922, which fixed findings 57 to 62 of the review table after release 1.2. The build took 3,104 s and the sign-off command 2,219 s. The verdict was ``SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every step of the summary passed: build, command, clock, rules, scan, four-state, floorplan and hand-off.

The run repeated signoff-18 (the flow files of release 1.2) almost exactly. Both main routes found 11 antenna violations after the first round and none after the second, the trunk wire is the same length on each layer, and the clock script reads the same skew and insertion delay. The placed count differs by two buffers and two antenna diodes. The changed paths of commit 90d0922 were not taken: no trunk net was retried or handed to the main route, and the trunk step found no antenna violation.

Stages
------

.. code-block:: text

   trunk route: 399 of 2394 trunk cells moved off the Metal4 straps, by at most 27.84 um, 0 without room
   trunk route: 660 nets routed alone, 0 router violations, 0 nets without wire
   antennas: 0 violations on the trunk after its route, round 1
   route: trunk alone, 0 router violations, 0 trunk shapes below Metal4 outside pin access
   antennas: 11 violations after routing round 1
   antennas: repaired with the wires of 660 trunk nets set aside, 0 routed trunk nets repaired with the rest
   antennas: 0 violations after routing round 2
   route: 0 router violations, 0 antenna violations, 0 trunk shapes below Metal4 outside pin access
   eco: clock trunk of 8_eco: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 660 trunk nets changed, 0 nets joined the trunk
   eco: clock trunk of 8_eco_2: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 660 trunk nets changed, 0 nets joined the trunk
   eco: clock trunk of 8_eco_3: 660 nets, 0 shapes below Metal4 outside pin access

Clock script and rule report
----------------------------

.. code-block:: text

   clock report: core_clk sinks: 8949 register clock pins, 14 SRAM clock pins, 0 SRAM pins without a propagated arrival
   clock report: insertion delay 2.685 ns (limit 3.000), mean 2.503 ns, earliest 2.257 ns
   clock report: skew 0.428 ns (limit 0.600)
   (fast corner, same database, parasitics build/flow/views/rxfec_fast.spef)
   clock report: insertion delay 1.284 ns (limit 3.000), mean 1.129 ns, earliest 0.975 ns
   clock report: skew 0.308 ns (limit 0.600)

   rule report: clock trunk: 660 trunk nets and 1655 leaf nets, non-default rules: none
   rule report:   Metal4  trunk wire    67152.8 um, outside pin access      0.0 um
   rule report:   Metal5  trunk wire   106558.0 um, outside pin access      0.0 um
   rule report: PASS trunk     0  trunk shapes off Metal4 and Metal5 outside pin access (2 um from a pin)
   rule report: PASS padding   0  listed instances without one free site on each side

The fast-corner lines come from the clock script run on the run's final database after the run, with ``CLOCK_CORNER=fast``. The floorplan check read 53.67% utilization on the placed database.

Sign-off command
----------------

.. code-block:: text

   setup/func/slow_1p08V_125C : 0.058017 ns, u_decoder.g_lane[18].u_lane.old_sign_q to u_decoder.g_lane[18].u_lane.index[3]
   hold/func/fast_1p32V_m40C : 0.047024 ns, u_input_path.u_combining_buffer.enable[0] to u_input_path.u_combining_buffer.cb0.u_macro/A_REN
   hold/func/slow_1p08V_125C : 0.13994 ns; recovery/func/slow_1p08V_125C : 3.7038 ns; removal/func/fast_1p32V_m40C : 0.59218 ns
   setup/shift/slow_1p08V_125C : 6.5007 ns; hold/shift/fast_1p32V_m40C : 0.047007 ns
   clocks: slew 116.97 ps (at most 150) at typ; core_clk port skew 0.117 ns slow; clock skew figure 0.641 ns
   electrical: 0 pins over slew, capacitance or fanout at any corner in either mode
   drc: 862 KLayout rules, 0 markers; lvs: 190541 instances, 47974 nets, 154 ports, 0 opens, 0 shorts
   routing: 0 violations, 0 opens; wire 3,959,600 um (Metal2 915,281, Metal3 1,517,906, Metal4 663,198, Metal5 863,216)
   ir: VDD 0.138 %, VSS 0.126 %; power 97.90 mW on the workload (clock 20.96 mW, SRAMs 37.64 mW)
   coverage: lines 99.624 %, branches 99.197 %; mutants 28 of 30, control 17 of 20

The command's ``clock_skew_ns`` figure is 0.641 ns here and was 0.536 ns in signoff-17, while the clock script reads 0.428 ns and 0.424 ns over all ``core_clk`` sinks. The command sets no limit on that figure, and what it measures was not traced. OpenSTA's ``report_clock_skew`` on the same database and SPEF read 1.52 ns for ``core_clk`` at setup, because it pairs a register clock pin with the column gate's clock pin and adds the clock uncertainty. Neither is the specification's measure, which is the spread of arrivals over every sink.

Placed cells by class
---------------------

``scripts/cell_classes.tcl`` on the final database: 24,935 logic, 9,031 flops, 38 clock gates, 3,296 tie cells, 6,014 buffers, 1,017 hold delay cells, 2,952 clock buffers and delay cells on the clock network, 444 antenna diodes, 47,727 in all, and 10 SRAMs.
