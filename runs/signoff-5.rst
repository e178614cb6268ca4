signoff-5: clock leaves at their sinks, limits repaired on extracted wires
==========================================================================

``make signoff`` ran in a clean clone of commit 51b1503, with an empty ``build/``. It rebuilt every stage from synthesis to the GDS and views (5,680 s on 15 cores, back-end stages on 12 threads), and ran the sign-off command with ``--record`` beside the project's own scripts and the hand-off. Its placed database is bit for bit that of signoff-4, and so is its tree stage's database up to the new step below, which a scratch run of the tree stage on signoff-4's placement reproduced.

The run tried two flow changes, each at the cause that a reading of signoff-4's final database had found:

- Clock slew. Of the 38 clock pins over 150 ps at the typical corner in signoff-4, 35 were ring-node registers whose ``ring_clk`` leaf buffers stood 300 to 540 um away, where the tree builder's H-tree branched, and two were output-unit registers that the column gate's tree hung on an upper net 1 mm away (the last is the update gate's clock pin). The tree stage now brings the leaf buffers to their sinks (``flow/clock_leaves.tcl``): a leaf buffer with a sink more than 150 um away moves to the centre of its largest group of sinks, each other group gets a copy of the buffer on the same parent, and far sinks on an upper net get an ``sg13g2_buf_8`` of their own. It changed 106 nets, with 3 copies and 42 new buffers.
- Slew and capacitance. The worst capacitance pins of signoff-4 carried no antenna diode: ``place12977``, an ``sg13g2_buf_2``, drove 0.68 pF of routed wire to the ring node 900 um away, while ``repair_design`` judged the net on its placement estimate. The ECO now strengthens the driver of every net over a limit on the extracted wires (``flow/limits.tcl``): buffers become ``sg13g2_buf_8``, and other drivers get an ``sg13g2_buf_8`` beside them. It took 27 nets in the first pass and 5 in the second.

.. code-block:: text

   signoff: PASS  build (5680 s)
   signoff: PASS  four-state (38 s)
   signoff: FAIL  clock (61 s, build/signoff-logs/clock.log)
   signoff: FAIL  rules (76 s, build/signoff-logs/rules.log)
   signoff: PASS  floorplan (77 s)
   signoff: PASS  scan (129 s)
   signoff: PASS  handoff (334 s)

The sign-off command's lines for the checks that did not pass:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 127 s
           fail nets: 1 nets break an antenna rule: u_decoder.u_check_mem.far_capture[40] on Metal3 at u_decoder.u_check_mem.read_data[168]$_DFF_P_/D (ratio 304.61, at most 200.00)
   FAIL  electrical   15 of 19 items passed, 182 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place12987/X 618.3 fF (at most 600), u_decoder.u_check_mem.cm2.u_macro/A_DOUT[47] 71.45 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_decoder.u_check_mem.cm2.u_macro/A_DOUT[47] 64.25 fF (at most 64)
   FAIL  slack        35 of 36 items passed, 188 s
           fail setup/func/slow_1p08V_125C: -0.005047 ns (at least 0), u_output_unit.row[1]$_DFFE_PN0P_/Q to u_output_unit.pack[5]$_DFFE_PN0P_/D; 1 of 18876 endpoints miss, by 0.005047 ns in all
   PASS  clocks       16 of 16 items passed, 314 s

The other checks passed, DRC among them (0 markers with the kit's 862 rules, density not checked, 5,286 s), and the verdict line was:

.. code-block:: text

   SIGNOFF FAIL rxfec (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both targets of the run were met: the clock check passed in both modes, with the worst register clock pin at 78.8 ps against 150 ps, and no pin is over the slew limit at any corner, where signoff-4 had 21. What failed came from the ECO's last pass:

- Setup. The second ECO pass read +0.002 ns on its extracted input, which is not below zero, so its setup repair did nothing. Its hold, shift-mode and limit repairs then cost 7 ps on one output-unit path. The ECO's setup repair now keeps a margin of 0.05 ns.
- Capacitance. The two pins over read 599.7 fF and 63.5 fF in the flow's own extraction, just under the limits, and 618.3 fF and 71.45 fF in the sign-off command's. The ECO now repairs every pin within 10% of its limit, repair_design's margin.
- Antenna. The ECO's single antenna round after its route left this one net over the ratio (``8_eco_2_antenna.rpt`` lists it). The ECO now repeats rounds, up to three, while any is left.

Hold at the fast corner is +0.002 ns, setup in shift mode +6.600 ns, static IR drop 0.27%, and power on the workload 94.9 mW. The project's own misses: ``core_clk`` skew over all sinks is 0.855 ns (insertion 2.504 ns), and the rule report counts 1,017 trunk shapes below Metal4 outside pin access. Padding, reserved tracks and the keep-out count 0.

The make signoff script was stopped from outside after its own steps had printed their lines and while the sign-off command was still running, by a command meant for another run, so it printed no summary line for the command. The command ran to its end, and the lines above are from its log.

Placed cells: 47,410 and the 10 SRAMs (25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,134 buffers, 1,113 hold delay cells, 1,988 clock buffers, 309 antenna diodes), from ``scripts/cell_classes.tcl`` on the final database.
