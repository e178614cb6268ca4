signoff-6: release 1.0
======================

``make signoff`` ran in a clean clone of commit a1c63d8, with an empty ``build/``. It rebuilt every stage from synthesis to the GDS and views (6,253 s on 15 cores, back-end stages on 12 threads), then ran the sign-off command with ``--record`` beside the project's own scripts and the hand-off (5,333 s for the command). This is the run of release 1.0.

Against signoff-5 the commit changes the ECO only: its setup repair keeps a margin of 0.05 ns, it repeats antenna rounds (up to three) while a violation is left, and its limit repair takes every pin within 10% of its slew or capacitance limit on the extracted wires. A run of the commit in between (4fbaf16, with the first two changes only) was stopped at global routing when the third was made, and decided nothing. The placed, tree and globally routed databases are bit for bit those of signoff-5.

.. code-block:: text

   signoff summary at commit a1c63d8, tree modified:
     PASS  build (6253 s)
     FAIL  command: SIGNOFF FAIL rxfec (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record (build/signoff-logs/command.log)
     FAIL  clock (62 s, build/signoff-logs/clock.log)
     FAIL  rules (92 s, build/signoff-logs/rules.log)
     PASS  scan (142 s)
     PASS  four-state (38 s)
     PASS  floorplan (82 s)
     PASS  handoff (368 s)
   make: *** [Makefile:109: signoff] Error 1

"Tree modified" is ``runs/signoff.csv``, which ``--record`` rewrote before the summary was printed. The clock and rules steps fail on the project's own misses that ``signoff/pending`` lists.

The sign-off command's lines for the checks that did not pass:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 213 s
           fail setup/func/slow_1p08V_125C: -0.025359 ns (at least 0), u_decoder.new_edge[3]$_DFFE_PN0N_/Q to u_decoder.g_lane[9].u_lane.new_posterior[3]$_SDFF_PP1_/D; 1 of 18876 endpoints miss, by 0.02536 ns in all
   SIGNOFF FAIL rxfec (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every target of signoff-5's changes held: the clock check passed in both modes (worst register clock pin 79.1 ps against 150), no pin is over a slew, capacitance or fanout limit at any corner, and no net breaks an antenna rule. The ECO's limit repair took 47 nets in its first pass and 8 in its second, and each pass ended with no antenna violation after one extra round.

The one miss of the command is setup in function mode at the slow corner, -0.025 ns on one endpoint, ``u_decoder.new_edge[3]`` to ``u_decoder.g_lane[9].u_lane.new_posterior[3]``, the lane update path that was also signoff-4's worst (+0.096 ns there). The ECO's passes read their input from a fresh extraction, but the repairs judge each net that they change by its placement estimate. The first pass repaired setup to +0.151 ns and the second pass's extraction read -0.002 ns; the second repaired to +0.131 ns and sign-off read -0.025 ns. The margin of 0.05 ns is below that gap of 0.15 ns. ``signoff/pending`` now lists the miss, and ``signoff run signoff/rxfec.toml --only slack`` on this run's database with that row read:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 146 s
           fail setup/func/slow_1p08V_125C: -0.025359 ns (at least 0), u_decoder.new_edge[3]$_DFFE_PN0N_/Q to u_decoder.g_lane[9].u_lane.new_posterior[3]$_SDFF_PP1_/D; 1 of 18876 endpoints miss, by 0.02536 ns in all
   SIGNOFF PARTIAL rxfec (not signed off): 0 passed; open: slack

A third ECO pass on the second pass's extraction was tried on this run's database outside the flow (run eco-2). It changed three cells and read +0.017 ns of setup in the flow's own extraction, which had read the same -0.025 ns as the sign-off command on the second pass's database. That pass is not in the flow and was not judged by the sign-off command, so the release stands on the two-pass database.

The project's own scripts on the run's databases:

- Clock script: ``core_clk`` insertion delay 2.505 ns (limit 3.0 ns, met) and skew 0.856 ns (limit 0.6 ns, fails), from 1.649 ns at the check-state registers to 2.505 ns at the register file. SRAM clock pins arrive from 1.938 to 2.317 ns.
- Rule report: 1,017 trunk shapes below Metal4 outside pin access (fails), 0 padding, 0 reserved-track shapes, 0 keep-out shapes.
- Scan shift simulation through all 9 chains, four-state simulation, floorplan check on the placed database, and the hand-off with its read-back: all passed.

Placed cells: 47,455 and the 10 SRAMs (25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,144 buffers, 1,153 hold delay cells, 1,988 clock buffers, 304 antenna diodes), from ``scripts/cell_classes.tcl`` on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
     - signoff-6
   * - Setup WNS, slow corner, function mode
     - +0.096 ns
     - -0.005 ns on 1 endpoint
     - -0.025 ns on 1 endpoint
   * - Hold WNS, fast corner
     - +0.016 ns
     - +0.002 ns
     - +0.001 ns
   * - Clock slew, worst register pin, typical corner
     - 749.15 ps on 37 pins over
     - 78.8 ps
     - 79.1 ps
   * - Electrical, slow corner (slew, capacitance, fanout pins over)
     - 21, 18, 0
     - 0, 2, 0
     - 0, 0, 0
   * - Antenna nets over the ratio
     - 0
     - 1
     - 0
   * - ``core_clk`` insertion and skew over all sinks, extracted
     - 2.496 ns, 0.826 ns
     - 2.504 ns, 0.855 ns
     - 2.505 ns, 0.856 ns
   * - Rule report trunk count
     - 1,098
     - 1,017
     - 1,017
   * - Placed cells, SRAMs not counted
     - 47,357
     - 47,410
     - 47,455
   * - Static IR drop, worst rail
     - 0.25%
     - 0.27%
     - 0.26%
   * - Power on the workload
     - 94.7 mW
     - 94.9 mW
     - 94.9 mW
