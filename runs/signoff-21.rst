signoff-21: the flow with review findings 57 to 66 fixed
========================================================

``make signoff`` in a clean clone of commit c7c5aea, on 15 cores with back-end stages on 12 threads. Its flow holds the fixes of findings 57 to 62 (commit 90d0922) and 64 to 66 (commits 70403f7 and c7c5aea), after signoff-20 had crashed in the first fix of finding 65. The build took 2,996 s and the sign-off command 2,172 s. The verdict was ``SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every step of the summary passed: build, command, clock, rules, scan, four-state, floorplan and hand-off.

The run repeated release 1.2's run signoff-17. The main route found 13 antenna violations after its first round and 1 after its second, the trunk wire on Metal4 and Metal5 has signoff-17's lengths to the tenth of a micron, and the clock script, the setup slack and the hold slack read as in signoff-17. No trunk net was retried, handed to the main route or guided again for a violation, and no repair freed a trunk cell.

Stages
------

.. code-block:: text

   trunk route: 660 nets routed alone, 0 router violations, 0 nets without wire
   route: trunk alone, 0 router violations, 0 trunk shapes below Metal4 outside pin access
   antennas: 13 violations after routing round 1
   antennas: repaired with the wires of 660 trunk nets set aside, 0 routed trunk nets and 0 guided again for a violation repaired with the rest, 0 trunk cells given back their status
   antennas: 1 violations after routing round 2
   route: 0 router violations, 0 antenna violations, 0 trunk shapes below Metal4 outside pin access
   eco: 16 antenna violations and 0 drivers over the fanout limit after the route
   eco: 0 antenna violations and 0 drivers over the fanout limit after antenna round 1
   eco: clock trunk of 8_eco: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 660 trunk nets changed, 0 nets joined the trunk
   eco: clock trunk of 8_eco_2: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 660 trunk nets changed, 0 nets joined the trunk
   eco: clock trunk of 8_eco_3: 660 nets, 0 shapes below Metal4 outside pin access

Stage times: trunk route 101 s, main route 653 s, ECO passes 392 and 383 s for the first two, 44 and 46 s for the last two.

Clock script and rule report
----------------------------

.. code-block:: text

   clock report: insertion delay 2.676 ns (limit 3.000), mean 2.482 ns, earliest 2.251 ns
   clock report: skew 0.424 ns (limit 0.600)
   clock report: 32 clock gates with sinks across an SRAM or over 300 um apart
   (fast corner, same database, parasitics build/flow/views/rxfec_fast.spef)
   clock report: insertion delay 1.263 ns (limit 3.000), mean 1.119 ns, earliest 0.974 ns
   clock report: skew 0.289 ns (limit 0.600)

   rule report:   Metal4  trunk wire    67015.6 um, outside pin access      0.0 um
   rule report:   Metal5  trunk wire   106589.5 um, outside pin access      0.0 um
   rule report: PASS trunk     0  trunk shapes off Metal4 and Metal5 outside pin access (2 um from a pin)
   rule report: PASS padding   0  listed instances without one free site on each side
   rule report: PASS reserved  0  Metal5 shapes within spacing of a reserved track (0 signal, 0 supply)
   rule report: PASS keepout   0  signal shapes on Metal1 to Metal3 in the keep-out

The fast-corner lines come from the clock script run on the run's final database after the run. The floorplan check read 53.67% utilization on the placed database.

Sign-off command
----------------

.. code-block:: text

   setup/func/slow_1p08V_125C : 0.092562 ns, u_decoder.g_lane[18].u_lane.old_sign_q to u_decoder.g_lane[18].u_lane.index[3]
   hold/func/fast_1p32V_m40C : 0.039157 ns, u_decoder.u_check_mem.far_write_data_q[16] to u_decoder.u_check_mem.cm2.u_macro/A_DIN[16]
   hold/func/slow_1p08V_125C : 0.13061 ns; recovery/func/slow_1p08V_125C : 3.6619 ns; removal/func/fast_1p32V_m40C : 0.61417 ns
   setup/shift/slow_1p08V_125C : 6.5145 ns; hold/shift/fast_1p32V_m40C : 0.039162 ns
   clocks: slew 98.231 ps (at most 150) at typ; core_clk port skew 0.121 ns slow; clock skew figure 0.536 ns
   electrical: 0 pins over slew, capacitance or fanout at any corner in either mode
   drc: 862 KLayout rules, 0 markers; lvs: 190563 instances, 48008 nets, 154 ports, 0 opens, 0 shorts
   routing: 0 violations, 0 opens; wire 3,954,955 um (Metal2 914,938, Metal3 1,518,256, Metal4 659,515, Metal5 862,246)
   ir: VDD 0.134 %, VSS 0.125 %; power 97.89 mW on the workload (clock 20.95 mW, SRAMs 37.64 mW)
   coverage: lines 99.624 %, branches 99.197 %; mutants 28 of 30, control 17 of 20

Placed cells by class
---------------------

``scripts/cell_classes.tcl`` on the final database: 24,935 logic, 9,031 flops, 38 clock gates, 3,296 tie cells, 6,027 buffers, 1,038 hold delay cells, 2,952 clock buffers and delay cells on the clock network, 478 antenna diodes, 47,795 in all, and 10 SRAMs. The routes of signoff-18 and signoff-19 ended with 68 fewer cells, 34 to 36 of them antenna diodes.
