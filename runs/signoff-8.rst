signoff-8: SIGNOFF PASS with a hold floor, release 1.1
======================================================

``make signoff`` ran in a clean clone of commit d8490dd, with an empty ``build/``. It rebuilt every stage from synthesis to the GDS and views (7,720 s on 15 cores, back-end stages on 12 threads), then ran the sign-off command with ``--record`` beside the project's own scripts and the hand-off (4,998 s for the command). A CI run and the trial of eco-3 shared the machine for part of the build.

Against signoff-7 the commit changes two things. The ECO passes pad every endpoint that meets hold by less than 0.02 ns on the extraction, and the passes that run only on misses count hold under that floor as a miss (run eco-3). The abstract gives each signal pin its antenna areas, and the hand-off's read-back recomputes them from the DEF. The synthesized netlist and the floorplan, placed, tree, globally routed and routed databases are bit for bit those of signoff-7. The ECO passes did not repeat those of eco-3 exactly: the first pass's changes were the same up to its detailed route, whose violation counts differed from the trial's after its first 20%, and the pass ended at +0.020 ns of setup where the trial's ended at +0.036 ns. The cause was not traced; the trial shared the machine with other runs, and this build with a CI run, during that route.

.. code-block:: text

   eco: 48 delay cells on 48 endpoints under the hold floor (86 s)
   8_eco slow: setup wns 0.020 ns, tns 0.00 ns, 0 endpoints; hold wns 0.166 ns, tns 0.00 ns, 0 endpoints; over the limit: 18 slew, 3 capacitance, 2 fanout
   8_eco_2 slow: setup wns -0.023 ns, tns -0.02 ns, 1 endpoints; hold wns 0.169 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   8_eco_3 slow: setup wns 0.016 ns, tns 0.00 ns, 0 endpoints; hold wns 0.169 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   8_eco_3 fast: setup wns 2.517 ns, tns 0.00 ns, 0 endpoints; hold wns 0.039 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout

The fourth pass saved the third's result unchanged.

The run's summary:

.. code-block:: text

   signoff summary at commit d8490dd, tree modified:
     PASS  build (7720 s)
     PASS  command (4998 s)
     FAIL  clock (66 s, build/signoff-logs/clock.log)
     FAIL  rules (89 s, build/signoff-logs/rules.log)
     PASS  scan (142 s)
     PASS  four-state (37 s)
     PASS  floorplan (78 s)
     PASS  handoff (386 s)
   make: *** [Makefile:109: signoff] Error 1

The clock and rules steps fail on the project's own misses that ``signoff/pending`` lists. "Tree modified" is ``runs/signoff.csv``, which ``--record`` rewrote before the summary was printed.

The sign-off command's verdict and figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 224 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 364 s
   PASS  lvs          12 of 12 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 4988 s
   figures: bench_block_cycles=11079 synth_cells=41836 die_area_um2=4.3582e+06 core_area_um2=4.2904e+06 cell_area_um2=9.8235e+05 wire_length_um=3.9364e+06 power_mw=94.913 period_ns=8.474 setup_slack_ns=0.016137 hold_slack_ns=0.038822 timed_endpoints=38692 ...
   SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the command passed; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply to this configuration. DRC ran the kit's 862 rules without density.

The project's own scripts on the run's databases:

- Clock script: ``core_clk`` insertion delay 2.505 ns (limit 3.0 ns, met) and skew 0.855 ns (limit 0.6 ns, fails). The earliest sinks are the second check-state slot's near words (1.650 ns) and the latest ``u_registers.blocks[0]`` (2.505 ns), the same sinks as in signoff-7.
- Rule report: 1,017 trunk shapes below Metal4 outside pin access (fails), 0 padding, 0 reserved-track shapes, 0 keep-out shapes.
- Scan shift simulation through all 9 chains, four-state simulation, floorplan check on the placed database, and the hand-off with its read-back: all passed. The read-back matched the antenna areas of all 152 signal pins (81 with gate area, 71 with diffusion area) with the DEF. Its mean clock arrivals were ``core_clk`` 1.795 ns slow and 0.845 ns fast. ``make check-handoff-faults``, run on the folder after the command, caught each of the five planted faults in its own check, the halved gate area of ``car_valid`` in the new antenna check.

Placed cells: 47,492 and the 10 SRAMs (25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,144 buffers, 1,172 hold delay cells, 1,988 clock buffers, 312 antenna diodes), from ``scripts/cell_classes.tcl`` on the final database. The sign-off command's own count of placed cells is 47,482. The committed layout picture is drawn from this run's final database by ``scripts/routed_image.tcl`` and ``scripts/layout_image.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7
     - signoff-8
   * - Setup WNS, slow corner, function mode
     - -0.025 ns on 1 endpoint
     - +0.017 ns
     - +0.016 ns
   * - Setup WNS, slow corner, shift mode
     - +6.601 ns
     - +6.601 ns
     - +6.600 ns
   * - Hold WNS, fast and slow corners
     - +0.001 ns and +0.069 ns
     - +0.001 ns and +0.069 ns
     - +0.039 ns and +0.169 ns
   * - Recovery, slow corner, function mode
     - +3.1115 ns
     - +3.1115 ns
     - +3.1059 ns
   * - Clock slew, worst register pin, typical corner
     - 79.1 ps
     - 79.1 ps
     - 79.1 ps
   * - Electrical, slow corner (slew, capacitance, fanout pins over)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Antenna nets over the ratio
     - 0
     - 0
     - 0
   * - ``core_clk`` insertion and skew over all sinks, extracted
     - 2.505 ns, 0.856 ns
     - 2.505 ns, 0.856 ns
     - 2.505 ns, 0.855 ns
   * - Rule report trunk count
     - 1,017
     - 1,017
     - 1,017
   * - Placed cells, SRAMs not counted (cell classes)
     - 47,455
     - 47,459
     - 47,492
   * - Cell area, utilization
     - 982,011 um2, 56.3%
     - 982,057 um2, 56.3%
     - 982,349 um2, 56.3%
   * - Static IR drop, worst rail
     - 0.26%
     - 0.26% (VSS), 0.22% (VDD)
     - 0.26% (VSS), 0.22% (VDD)
   * - Power on the workload, typical corner
     - 94.9 mW
     - 94.9 mW (clock 18.0 mW, SRAMs 37.6 mW)
     - 94.9 mW (clock 18.0 mW, SRAMs 37.6 mW)
   * - ``block_cycles``, decoded rate
     - 11,079, 46.0 Mb/s
     - 11,079, 46.0 Mb/s
     - 11,079, 46.0 Mb/s
   * - Coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Fast hold now keeps 0.039 ns (``u_posterior_mem.write_data_q[70]`` into ``pm2``'s ``B_DIN[10]``), where signoff-7 kept 0.001 ns. Function-mode setup keeps 0.016 ns on the same lane update path as in signoff-7 (``u_decoder.new_edge[3]`` to ``u_decoder.g_lane[9].u_lane.new_posterior[3]``).

Outside the flow, the kit's antenna deck was also run on this run's GDS in a stricter form that gives no credit for a diode on the net. It marked two gates, both also marked on signoff-7's GDS: one inside ``u_posterior_mem.pm2`` at (111.2, 216.1) um, with a Metal2 ratio of 200.5 and 201.4 summed over Metal1 and Metal2, and the input of ``output13121`` at (2536.4, 8.3) um, 200.6 summed up to Metal4, against the deck's 200. The sign-off command's antenna check and the kit's deck as it stands pass both. This is listed as a weakness, not repaired.

The run took 7,720 s to build and 4,998 s for the command, 3.5 hours in all, with the DRC deck (4,988 s) the longest step.
