signoff-10: the hand-built clock tree to the final database, stopped on a ring clock slew miss
================================================================================================

``make signoff`` ran in a clean clone of commit 33d9202 on 15 cores, back-end stages on 12 threads. Stages 1 to ``8_route`` were not built again: they were copied from signoff-9's build (commit 523d867), since no file that those stages read differs between the two commits (``git diff 523d867 33d9202`` touches only ``flow/eco.tcl``, ``flow/limits.tcl``, ``scripts/eco_parasitics.tcl``, ``scripts/clock_report.tcl``, ``flow/back_end.mk`` and records). The clone's files were dated before the copied stages, and the changed scripts after, so ``make`` built every stage from the routed block's extraction on. The run shared the machine with trial route-5 and, from 20:06, with further runs, so its times are not those of an idle machine.

Against signoff-9 the ECO passes count fanout as the sign-off command does, without antenna diodes, end antenna rounds that change nothing, and go on after RSZ-0074 (commit 33d9202), and pad hold misses after the first pass (commit be34310).

Build and ECO passes
--------------------

.. code-block:: text

   eco: 48 delay cells on 48 endpoints under the hold floor (90 s)
   eco: 0 antenna violations and 0 drivers over the fanout limit after antenna round 1 (1120 s)
   eco: clock trunk of 8_eco: 1447 shapes below Metal4 outside pin access (1451 before), wires of 4 of 648 trunk nets changed (1122 s)
   8_eco_2 slow: setup wns 0.180 ns, tns 0.00 ns, 0 endpoints; hold wns 0.050 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   8_eco_2 fast: setup wns 2.692 ns, tns 0.00 ns, 0 endpoints; hold wns 0.021 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   eco: 8_eco_2 has nothing to repair on its extraction in either mode, saved unchanged as 8_eco_3 (82 s)
   9_final: slow setup wns 0.180 ns, tns 0.00 ns, slow hold wns 0.050 ns, fast hold wns 0.021 ns, 47730 cells

The first pass took 1,127 s and the second 1,041 s, against 1,577 s and 1,708 s in signoff-9, whose passes ran all three antenna rounds on a held driver that a diode took to nine pins. ``pm2``'s ``B_DIN[17]``, which read -0.003 ns of fast hold through signoff-9's passes, took a delay cell in the second pass, and the fast corner's worst hold is now +0.021 ns. The build took 2,975 s from the routed block to the views.

Checks
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock script, slow corner, all 8,963 ``core_clk`` sinks
     - PASS: skew 0.394 ns (limit 0.6), insertion delay 2.639 ns (limit 3.0), mean 2.466 ns, earliest 2.244 ns
   * - rule report
     - FAIL: 1,447 trunk shapes below Metal4 outside pin access on 648 trunk nets; 0 padding, 0 reserved-track and 0 keep-out shapes
   * - scan flush, four-state, floorplan, hand-off read-back
     - PASS
   * - sign-off command
     - stopped before its verdict, see below

The sign-off command had passed 27 checks, LVS and the router's check among them, when the clocks check failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 406 s
           fail slew/func/typ_1p20V_25C: 279.19 ps (at most 150), u_ring_node.access_data[3]$_DFFE_PP_/CLK; 3 of 9031 pins over
           fail slew/shift/typ_1p20V_25C: 279.19 ps (at most 150), u_ring_node.access_data[3]$_DFFE_PP_/CLK; 3 of 9031 pins over
   PASS  lvs          12 of 12 items passed, 1987 s

Its DRC was still running after 88 minutes when the command was stopped, at 21:09, to give the machine to signoff-12, since the run could no longer be signed off. This run therefore has no verdict and no DRC result.

The three pins over are two ``u_ring_node`` registers, ``access_data[3]`` and ``flit[1]``, and the ``core_clk`` register ``u_input_path.u_handoff.pm_write_data[13]``. Read afterwards with OpenSTA at the typical corner on the final database and its extraction, they gave 279.19, 278.88 and 191.20 ps. The two ring registers are on ``clknet_4_13__leaf_ring_clk``. The tree builder clustered five ``u_ring_node`` registers into that leaf although they lie between y = 281 um and y = 1,124 um, and the tree stage, which moves a leaf buffer with a sink more than 150 um away to the centre of its sinks, set its ``sg13g2_buf_16`` at y = 666 um, halfway between them. The route stage then put four antenna diodes on the 2.3 mm leaf wire. One more ring clock leaf, ``clknet_4_11__leaf_ring_clk``, spans 1,480 um. Commit 0b6e853 splits such leaves in the first ECO pass (``flow/clock_leaf_split.tcl``): each register group more than 150 um from the others, other than the one nearest the driver, gets an ``sg13g2_buf_8`` at its centre. Leaves that span more than 600 um are split; on this run's routed block that is those two nets, with three buffers. The ``core_clk`` register hangs alone on ``clknet_3_3_0_clknet_trunk_lane_1``, a tree net whose ``sg13g2_buf_16`` at y = 860 um also drives six tree buffers, across the middle SRAM row on 1,548 um of wire. The split does not see it, since a single sink spans nothing. Commit 551c2ca moves every register on a net that also drives two or more clock cells behind a buffer of its own. Signoff-8's clocks check passed with the tree builder's own tree, and the clock script measures skew and insertion delay, not slew.

Placed cells
------------

Counted by ``scripts/cell_classes.tcl`` on the final databases. The script counts antenna diodes, clock gates, scan flops, tie cells, clock network cells, delay cells, buffers and logic, in that order. It gives signoff-8 47,459 placed cells, where the README's earlier table, from a count whose script was not kept, gave 47,492 with other class bounds.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-8, final
     - signoff-10, final
   * - logic
     - 24,935
     - 24,935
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
     - 6,020
     - 6,019
   * - hold delay cells
     - 1,155
     - 1,012
   * - clock buffers and delay cells on the clock network
     - 2,674
     - 2,937
   * - antenna diodes
     - 305
     - 452
   * - placed cells, SRAMs and fillers apart
     - 47,459
     - 47,720

What was not run: the sign-off command's DRC and every check after it, and its verdict.
