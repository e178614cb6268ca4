signoff-7: SIGNOFF PASS
=======================

``make signoff`` ran in a clean clone of commit 4593a7e, with an empty ``build/``. It rebuilt every stage from synthesis to the GDS and views (6,957 s on 15 cores, back-end stages on 12 threads), then ran the sign-off command with ``--record`` beside the project's own scripts and the hand-off (5,393 s for the command). Other runs (the trials of clock-3 and a CI run) shared the machine on 4 to 6 threads.

Against signoff-6 the commit adds up to two ECO passes after the second one. Each starts from the extraction of the pass before, and saves its input unchanged when that extraction shows no setup, hold, slew, capacitance or antenna miss. The limit repair also counts nets without a cell driver, which changed no cell here. The placed, tree, globally routed and routed databases and both earlier ECO passes' results are bit for bit those of signoff-6, and the third pass's result is bit for bit that of run eco-2, on 12 threads instead of 4.

.. code-block:: text

   eco: 8_eco_2 misses on its extraction: slow setup -0.025 ns (0 s)
   eco: setup repaired: slow setup wns 0.131 ns, tns 0.00 ns
   eco: 3 cells changed, wires of 5 nets cleared (0 clock nets) (130 s)
   eco: 1 antenna violations after the route (467 s)
   8_eco_3 slow: setup wns 0.017 ns, tns 0.00 ns, 0 endpoints; hold wns 0.069 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   8_eco_3 fast: setup wns 2.516 ns, tns 0.00 ns, 0 endpoints; hold wns 0.001 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   eco: 8_eco_3 has nothing to repair on its extraction, saved unchanged as 8_eco_4 (0 s)

The run's summary:

.. code-block:: text

   signoff summary at commit 4593a7e, tree modified:
     PASS  build (6957 s)
     FAIL  command: SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (build/signoff-logs/command.log)
     FAIL  clock (57 s, build/signoff-logs/clock.log)
     FAIL  rules (85 s, build/signoff-logs/rules.log)
     PASS  scan (121 s)
     PASS  four-state (35 s)
     PASS  floorplan (66 s)
     PASS  handoff (374 s)
   make: *** [Makefile:109: signoff] Error 1

The sign-off command gave SIGNOFF PASS. The summary's ``FAIL  command`` line is a fault of ``scripts/full_signoff.sh``: it compared the whole verdict line with the bare words ``SIGNOFF PASS``, which no earlier run had reached. The script now accepts a verdict line that begins with ``SIGNOFF PASS`` and a space or ends there; the new test was tried on the lines ``SIGNOFF FAIL ...``, ``SIGNOFF PARTIAL ...``, ``SIGNOFF PASSED ...`` and an empty line, and fails on each. The clock and rules steps fail on the project's own misses that ``signoff/pending`` lists. "Tree modified" is ``runs/signoff.csv``, which ``--record`` rewrote before the summary was printed.

The sign-off command's verdict and figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 223 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  lvs          12 of 12 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 5384 s
   figures: bench_block_cycles=11079 synth_cells=41836 die_area_um2=4.3582e+06 core_area_um2=4.2904e+06 cell_area_um2=9.8206e+05 wire_length_um=3.9422e+06 power_mw=94.916 period_ns=8.474 setup_slack_ns=0.017082 hold_slack_ns=0.001462 timed_endpoints=38692 ...
   SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the command passed; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply to this configuration. DRC ran the kit's 862 rules without density.

The project's own scripts on the run's databases:

- Clock script: ``core_clk`` insertion delay 2.505 ns (limit 3.0 ns, met) and skew 0.856 ns (limit 0.6 ns, fails), as in signoff-6. Run clock-3 reads where the skew comes from.
- Rule report: 1,017 trunk shapes below Metal4 outside pin access (fails), 0 padding, 0 reserved-track shapes, 0 keep-out shapes.
- Scan shift simulation through all 9 chains, four-state simulation, floorplan check on the placed database, and the hand-off with its read-back: all passed. The read-back's mean clock arrivals were those of signoff-6: ``core_clk`` 1.794 ns slow and 0.845 ns fast.

Placed cells: 47,459 and the 10 SRAMs (25,496 logic, 9,031 flops, 38 clock gates, 3,301 ties, 6,145 buffers, 1,155 hold delay cells, 1,988 clock buffers, 305 antenna diodes), from ``scripts/cell_classes.tcl`` on the final database. The layout picture drawn from this run's final database by ``scripts/routed_image.tcl`` and ``scripts/layout_image.py`` is byte for byte signoff-6's, since the three changed cells do not show at its scale.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
     - signoff-7
   * - Setup WNS, slow corner, function mode
     - -0.005 ns on 1 endpoint
     - -0.025 ns on 1 endpoint
     - +0.017 ns
   * - Setup WNS, slow corner, shift mode
     - +6.600 ns
     - +6.601 ns
     - +6.601 ns
   * - Hold WNS, fast and slow corners
     - +0.002 ns fast
     - +0.001 ns and +0.069 ns
     - +0.001 ns and +0.069 ns
   * - Recovery, slow corner, function mode
     - not recorded here
     - +3.1115 ns
     - +3.1115 ns
   * - Clock slew, worst register pin, typical corner
     - 78.8 ps
     - 79.1 ps
     - 79.1 ps
   * - Electrical, slow corner (slew, capacitance, fanout pins over)
     - 0, 2, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Antenna nets over the ratio
     - 1
     - 0
     - 0
   * - ``core_clk`` insertion and skew over all sinks, extracted
     - 2.504 ns, 0.855 ns
     - 2.505 ns, 0.856 ns
     - 2.505 ns, 0.856 ns
   * - Rule report trunk count
     - 1,017
     - 1,017
     - 1,017
   * - Placed cells, SRAMs not counted
     - 47,410
     - 47,455
     - 47,459
   * - Cell area, utilization
     - 980,941 um2, 56.3%
     - 982,011 um2, 56.3%
     - 982,057 um2, 56.3%
   * - Static IR drop, worst rail
     - 0.27%
     - 0.26%
     - 0.26% (VSS), 0.22% (VDD)
   * - Power on the workload, typical corner
     - 94.9 mW
     - 94.9 mW
     - 94.9 mW (clock 18.0 mW, SRAMs 37.6 mW)
   * - ``block_cycles``, decoded rate
     - not recorded here
     - 11,079, 46.0 Mb/s
     - 11,079, 46.0 Mb/s
   * - Coverage, lines and branches
     - not recorded here
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Mutants caught, all and control
     - not recorded here
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The margins that stand are small: function-mode setup keeps 0.017 ns at the slow corner and fast hold 0.001 ns, both on single paths (the lane update path, and the posterior memory's write data into ``pm2``). The ECO's setup repair still judges the nets that it changes by placement estimates, and with only three cells changed the third pass's estimate error stayed small.

The run took 6,957 s to build and 5,393 s for the command, 3.4 hours in all, with the DRC deck (5,384 s) the longest step.
