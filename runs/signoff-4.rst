signoff-4: make signoff from a clean checkout
=============================================

``make signoff`` ran in a clean clone of commit 372b42a, with an empty ``build/``. It rebuilt every stage from synthesis to the GDS and views (5,791 s on 15 cores, back-end stages on 12 threads), then ran the sign-off command with ``--record`` beside the project's own scripts and the hand-off. The flow changes of this run are the shared tie cells and the reset trees (place-4), shift-mode repair at every stage, the check-state clock level, trunks on Metal4 and Metal5 (groute-5), and a design repair after the ECO's timing repairs.

.. code-block:: text

   signoff summary at commit 372b42a, tree modified:
     PASS  build (5791 s)
     FAIL  command: SIGNOFF FAIL rxfec (not signed off): 26 passed; failed: crossings, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record (build/signoff-logs/command.log)
     FAIL  clock (62 s, build/signoff-logs/clock.log)
     FAIL  rules (90 s, build/signoff-logs/rules.log)
     PASS  scan (143 s)
     PASS  four-state (38 s)
     FAIL  floorplan (7 s, build/signoff-logs/floorplan.log)
     PASS  handoff (366 s)
   make: *** [Makefile:109: signoff] Error 1

"Tree modified" is ``runs/signoff.csv``, which ``--record`` rewrote before the summary was printed. The clock and rules steps fail on the misses that ``signoff/pending`` lists for the project's own scripts (skew 0.826 ns against 0.6, and 1,098 trunk shapes).

The sign-off command's own lines for the checks that did not pass:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 208 s
           fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
   OPEN  electrical   11 of 19 items passed, 213 s
           fail slew/func/slow_1p08V_125C: 21 pins over; worst u_decoder.u_check_mem.cm2.u_macro/A_DIN[50] 0.7982 ns (at most 0.5952), _50987_/B1 2.673 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 18 pins over; worst place12977/X 690.6 fF (at most 600), place12981/X 684 fF (at most 600)
   FAIL  clocks       14 of 16 items passed, 342 s
           fail slew/func/typ_1p20V_25C: 749.15 ps (at most 150), u_output_unit.rows[1][17]$_DFF_P_/CLK; 37 of 9031 pins over
           fail slew/shift/typ_1p20V_25C: 749.15 ps (at most 150), u_output_unit.rows[1][17]$_DFF_P_/CLK; 37 of 9031 pins over
   SIGNOFF FAIL rxfec (not signed off): 26 passed; failed: crossings, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

What the run closed, against signoff-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Setup WNS, slow corner, function mode
     - +0.126 ns
     - +0.096 ns
   * - Reset recovery, shift mode
     - -0.802 ns on 14 endpoints
     - not timed (the tester holds the resets inactive in shift)
   * - Reset recovery, function mode, slow corner
     - met after the second ECO pass
     - +4.206 ns
   * - Hold WNS, fast corner
     - -0.013 ns on 2 endpoints
     - +0.016 ns
   * - Clock slew at the typical corner
     - 600.3 ps on 37 pins
     - 749.15 ps on 37 pins
   * - Electrical, slow corner (slew, capacitance, fanout pins)
     - 11, 19, 7
     - 21, 18, 0
   * - ``core_clk`` insertion and skew over all sinks, extracted
     - 2.450 ns, 0.766 ns
     - 2.496 ns, 0.826 ns
   * - Rule report trunk count
     - 1,058
     - 1,098
   * - Placed cells, SRAMs not counted
     - 54,317
     - 47,357
   * - Static IR drop, worst rail
     - 0.13%
     - 0.25%
   * - Power on the workload
     - 94.7 mW
     - 94.7 mW

Two steps of ``make signoff`` failed for the script, not the block. The floorplan check ran on the final database, which it refuses ("this check reads only placed databases"). Run on the same run's ``5_place.odb``, every item passed, once the fallback in the global-route stage named its layer ranges literally, since the check reads every ``set_routing_layers`` line of the flow and stopped on a variable. Both are fixed in the next commit. The crossing check failed on the shift-mode reset entry, which matched nothing once shift mode held the resets; with the entry removed, ``--only crossings`` on the same database passed 7 of 7.

Causes of the misses that remain, each in ``signoff/pending``:

- Clock slew. The 37 pins are registers of the output unit's column-gate tree that hang on its upper buffers. ``u_output_unit.rows[1][17]`` is driven by a level-3 buffer at (1726.6, 850.5) from (918.2, 1096.2), about 1 mm of wire. The gate sits under ``cm0`` while almost all of its 360 registers are above it (run clock-1 moves it). The ring node, which signoff-3's pending row named, is not among them.
- Electrical. The worst capacitance pins drive nets that carry up to eight ``sg13g2_antennanp`` diodes, which antenna repair adds after the last design repair. Fanout is now within the limit of 8 everywhere.
- Clock skew and trunk wire below Metal4: the tree builder's upper levels, and the detailed router's layer choice. Run clock-1 has the hand-built tree that met skew at global route.

With the pending list of commit ac24909 (signoff-4's misses) and the crossing entry dropped, ``signoff run signoff/rxfec.toml --only crossings,clocks,electrical`` on the same database gave::

   PASS  crossings    7 of 7 items passed, 43 s
   OPEN  electrical   11 of 19 items passed, 145 s
   OPEN  clocks       14 of 16 items passed, 268 s

So every failure of the run stands on the pending list, and the full run of the next commit is expected to read OPEN, not PASS. That has not been run.

Two of the causes above were wrong, as a later reading of this run's final database with its typical and slow parasitics showed (see signoff-5). Of the 38 clock pins over 150 ps at the typical corner, 35 are ring-node registers on ``ring_clk`` leaves whose buffers stood 300 to 540 um away, two are output-unit registers on the column gate's tree, and one is the update gate's clock pin. The capacitance misses carry no antenna diode: ``place12977``, an ``sg13g2_buf_2``, drives 0.68 pF of routed wire to the ring node about 900 um away, which the design repair judged on its placement estimate.
