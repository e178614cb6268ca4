signoff-18: a rebuild of release 1.2's flow files
=================================================

``make signoff`` in a clean clone of commit c513d35, on 15 cores with back-end stages on 12 threads. Commit c513d35 adds only records and documents to commit 0158076, so its flow files are those of release 1.2 (run signoff-17). The run was made to read the placed cells by class and the clock arrivals by stage (run clock-5), which signoff-17's databases, not kept, could not give.

The build passed in 6,508 s, and every step of the summary that ran passed: build, clock, rules, scan, four-state, floorplan and hand-off. The sign-off command had passed every group up to its DRC when the machine was shut down, so **the run has no verdict**, and its databases were lost with the machine.

Stages
------

.. code-block:: text

   trunk route: 660 nets routed alone, 0 router violations, 0 nets handed to the main route
   antennas: 11 violations after routing round 1 (signoff-17: 13)
   antennas: 0 violations after routing round 2 (signoff-17: 1)
   route: 0 router violations, 0 antenna violations, 0 trunk shapes below Metal4 outside pin access
   eco: every pass kept the wires of all 660 trunk nets

Stage times: tree stage 594 s, trunk route 251 s, main route 1,317 s, first and second ECO passes 1,116 and 803 s, third and fourth about 71 s each.

The flow's report of the final database: setup +0.056 ns at the slow corner, hold +0.140 ns at the slow corner and +0.047 ns at the fast corner, 47,737 cells, design area 2,421,994 um2 with the SRAMs, 56.5% of the core's 4,290,380 um2.

Clock script and rule report
----------------------------

.. code-block:: text

   clock report: insertion delay 2.685 ns (limit 3.000), mean 2.502 ns, earliest 2.257 ns
   clock report: skew 0.428 ns (limit 0.600)
   clock report: 32 clock gates with sinks across an SRAM or over 300 um apart

   rule report:   Metal4  trunk wire    67152.8 um
   rule report:   Metal5  trunk wire   106558.0 um
   rule report: PASS trunk     0  (660 trunk nets)
   rule report: PASS padding   0
   rule report: PASS reserved  0
   rule report: PASS keepout   0

The floorplan check passed every item, at 53.67% utilization on the placed database.

Placed cells by class
---------------------

``scripts/cell_classes.tcl`` on the final database: 24,935 logic, 9,031 flops, 38 clock gates, 3,296 tie cells, 6,016 buffers, 1,017 hold delay cells, 2,952 clock buffers and delay cells on the clock network, 442 antenna diodes, 47,727 in all, and 10 SRAMs. Against signoff-8 (release 1.1) the clock network has 964 more cells, for the hand-built upper tree, the zone buffers and the trim, and there are 155 fewer hold delay cells.

Repeatability
-------------

signoff-18 and signoff-17 ran the same flow files on the same thread count, and their main detailed routes differ from the first antenna round on (11 against 13 violations). The routed figures of the two runs therefore differ slightly: 0.428 ns against 0.424 ns of skew, 2.685 ns against 2.676 ns of insertion delay (see run repeat-1).
