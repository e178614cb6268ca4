signoff-17: release 1.2, the trunk kept on Metal4 and Metal5 through the ECO
============================================================================

``make signoff`` in a clean clone of commit 0158076, on 15 cores with back-end stages on 12 threads. It is the first build of one commit with the trunk step's retry over the box of a net's pins (run route-9) and the trunk's wires set aside in every antenna repair after the trunk step (run route-10). The build took 2,592 s and the sign-off command 1,966 s. Its verdict was ``SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every step of the summary passed: build, command, clock, rules, scan, four-state, floorplan and hand-off. After the pending list lost its trunk row (commit f42b17b), ``signoff run signoff/rxfec.toml --release --out build/signoff-release`` on the same build gave ``SIGNOFF PASS rxfec: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Stages
------

.. code-block:: text

   trunk route: 660 nets routed alone, 0 router violations, 0 nets without wire
   route: trunk alone, 0 router violations, 0 trunk shapes below Metal4 outside pin access
   antennas: 13 violations after routing round 1
   antennas: repaired with the wires of 660 trunk nets set aside
   antennas: 1 violations after routing round 2
   route: 0 router violations, 0 antenna violations, 0 trunk shapes below Metal4 outside pin access
   eco: clock trunk of 8_eco: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 660 trunk nets changed
   eco: clock trunk of 8_eco_2: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 660 trunk nets changed
   eco: clock trunk of 8_eco_3: 660 nets, 0 shapes below Metal4 outside pin access

Stage times: trunk route 97 s, main route 592 s, ECO passes 360, 323, 39 and 40 s.

Clock script and rule report
----------------------------

.. code-block:: text

   clock report: database build/flow/9_final.odb, slow corner, parasitics from SPEF build/flow/views/rxfec_slow.spef
   clock report: core_clk sinks: 8949 register clock pins, 14 SRAM clock pins, 0 SRAM pins without a propagated arrival
   clock report: insertion delay 2.676 ns (limit 3.000), mean 2.482 ns, earliest 2.251 ns
   clock report: skew 0.424 ns (limit 0.600)
   clock report: 32 clock gates with sinks across an SRAM or over 300 um apart
   (fast corner, same database, parasitics build/flow/views/rxfec_fast.spef)
   clock report: insertion delay 1.265 ns (limit 3.000), mean 1.119 ns, earliest 0.974 ns
   clock report: skew 0.291 ns (limit 0.600)

   rule report: clock trunk: 660 trunk nets and 1655 leaf nets, non-default rules: none
   rule report:   Metal4  trunk wire    67015.6 um, outside pin access      0.0 um
   rule report:   Metal5  trunk wire   106589.5 um, outside pin access      0.0 um
   rule report: PASS trunk     0  trunk shapes off Metal4 and Metal5 outside pin access (2 um from a pin)
   rule report: PASS padding   0  listed instances without one free site on each side
   rule report: PASS reserved  0  Metal5 shapes within spacing of a reserved track (0 signal, 0 supply)
   rule report: PASS keepout   0  signal shapes on Metal1 to Metal3 in the keep-out

The fast-corner lines come from the clock script run by hand on the run's final database after the run, with ``CLOCK_CORNER=fast``; ``make signoff`` runs the slow corner only.

Sign-off command
----------------

.. code-block:: text

   setup/func/slow_1p08V_125C : 0.092586 ns, u_decoder.g_lane[18].u_lane.old_sign_q to u_decoder.g_lane[18].u_lane.index[3]
   hold/func/fast_1p32V_m40C : 0.038388 ns, u_decoder.u_check_mem.far_write_data_q[16] to u_decoder.u_check_mem.cm2.u_macro/A_DIN[16]
   recovery/func/slow_1p08V_125C : 3.6981 ns; removal/func/fast_1p32V_m40C : 0.61421 ns
   setup/shift/slow_1p08V_125C : 6.5128 ns; hold/shift/fast_1p32V_m40C : 0.038393 ns
   clocks: slew 96.669 ps (at most 150) at typ; core_clk port skew 0.1212 ns slow; clock skew figure 0.536 ns
   electrical: 0 pins over slew, capacitance or fanout at any corner in either mode
   drc: 862 KLayout rules, 0 markers; lvs: 190573 instances, 48006 nets, 154 ports, 0 opens, 0 shorts
   routing: 0 violations, 0 opens; wire 3,954,666 um (Metal2 914,841, Metal3 1,518,282, Metal4 659,490, Metal5 862,053)
   ir: VDD 0.133 %, VSS 0.125 %; power 97.89 mW on the workload (clock 20.95 mW, SRAMs 37.64 mW)
   coverage: lines 99.624 %, branches 99.197 %; mutants 28 of 30, control 17 of 20

The command's ``clock_skew_ns`` figure (0.536 ns) is its own measure from the timing views, not the clock script's all-sink skew; the command passed it.

The clock script still lists 32 clock gates whose sinks lie across an SRAM or more than 300 um apart, among them the output unit's column gate (360 sinks, 2.463 to 2.628 ns). Their spread is within the skew above, so no gate was split in this run.
