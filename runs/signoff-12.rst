signoff-12: the leaf split through the sign-off command, with one net left open
================================================================================

``make signoff`` ran in a clean clone of commit 35e20ae on 15 cores, back-end stages on 12 threads. As in signoff-10, stages 1 to ``8_route`` were copied from signoff-9's build (commit 523d867): the route step of 35e20ae runs with ``ROUTE_STEP=all`` and does what the single route session of 523d867 did, and no other file that those stages read differs. A first start at commit 0b6e853 stopped in the first ECO pass on ODB-0372, because the leaf split disconnected a register from a held clock net. ``full_signoff.sh`` then started its post-build steps on the missing final database, and four of them each began the ECO passes again side by side. Commit 35e20ae opens the held net for the edit and runs no post-build step after a failed build. The run shared the machine with route-5 and signoff-13.

Against signoff-10 the first ECO pass splits the two ring clock leaves that span more than 600 um, with three ``sg13g2_buf_8``:

.. code-block:: text

   clock leaves: clknet_4_13__leaf_ring_clk spans 843 um, 2 sinks at (720.4 1115.1) moved behind clock_leaf_8_eco_buf_0
   clock leaves: clknet_4_13__leaf_ring_clk spans 843 um, 2 sinks at (742.3 287.3) moved behind clock_leaf_8_eco_buf_1
   clock leaves: clknet_4_11__leaf_ring_clk spans 1480 um, 2 sinks at (2224.5 215.5) moved behind clock_leaf_8_eco_buf_2
   8_eco_2 slow: setup wns 0.133 ns, tns 0.00 ns, 0 endpoints; hold wns 0.050 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   8_eco_2 fast: setup wns 2.679 ns, tns 0.00 ns, 0 endpoints; hold wns 0.021 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   9_final: slow setup wns 0.133 ns, tns 0.00 ns, slow hold wns 0.050 ns, fast hold wns 0.021 ns, 47706 cells

The third and fourth passes saved their input unchanged. The clock script read 0.394 ns of skew and 2.639 ns of insertion delay over every ``core_clk`` sink, as in signoff-10, and the rule report 1,445 trunk shapes. Scan flush, four-state, floorplan and hand-off passed.

The sign-off command was stopped at 22:18, during its DRC, once it had failed four checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 230 s
           fail slow_1p08V_125C: 1 of 47136 loaded nets have no or partial parasitics (unrouted or open?): clock_leaf_8_eco_net_1
   FAIL  clocks       14 of 16 items passed, 487 s
           fail slew/func/typ_1p20V_25C: 219.84 ps (at most 150), u_input_path.u_handoff.pm_write_data[13]$_SDFF_PP0_/CLK; 1 of 9031 pins over
   FAIL  routing      5 of 6 items passed, 943 s
           fail opens: 1 of 47280 signal nets open: clock_leaf_8_eco_net_1 (u_ring_node.spare_data[15]$_DFFE_PN0P_/CLK on Metal1 at 740.117 293.205 um does not reach clock_leaf_8_eco_buf_1/X)
   FAIL  lvs          11 of 12 items passed, 1592 s
           fail opens: 1 opens: clock_leaf_8_eco_net_1 is in 3 pieces, the smallest with u_ring_node.spare_data[15]$_DFFE_PN0P_/CLK (737.04, 292.95)

The ring registers' slew is fixed: the one pin over is the ``core_clk`` register that signoff-10's record first missed (see there), now at 219.84 ps. Commit 551c2ca moves it and the registers of nine more such nets behind buffers of their own.

``clock_leaf_8_eco_net_1``, one of the split's new nets, had no wire at all. Its guides were empty, so the incremental global route had never routed it, and the detailed router reported no violation. Reconnecting its pins in a later incremental session did not bring it into the global route either ("rerouting 0 nets"). Commit f710dd1 ends each ECO pass by finding every net with two or more pins and no wire, guiding it over its pins' box on Metal1 to Metal3, and routing it. On this run's last ECO database that step routed the net with 0 router violations and left no net without wire. The flow had no check for such a net before, so this open reached the sign-off command.

The other 23 checks that had reported passed, among them slack, electrical, antenna, grid, IR and the 11 other LVS items. What was not run: DRC and every later check of the command, and its verdict.
