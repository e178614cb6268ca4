route-10: where the ECO's antenna round takes trunk wire
========================================================

A trial on route-7's ``8_route`` with the ECO of commit 9144f87 and trace lines added around each step of the first pass, on 12 threads. After the first pass's detailed route every trunk net still had its wire. ``repair_antennas`` then found 24 nets over the limit and placed 54 diodes, and afterwards six trunk nets had no wire, the same six as in route-7:

.. code-block:: text

   clknet_delay_..._cell_2_015109, clknet_delay_..._cell_1_015154,
   clknet_3_0__leaf_clknet_trunk_input_8, clknet_4_5__leaf_u_decoder.u_check_state.active_clk,
   clknet_3_6_0_clknet_trunk_lane_1, clknet_4_11__leaf_clknet_trunk_lane_0

None of them was over the antenna limit or got a diode of its own, and no existing cell moved; each had a new diode abutting one of its buffers. The later steps of the pass lost no more wire. The exact trigger inside the repair was not traced. A second trial on the same database detached every trunk net's wire before the repair and attached it after: the repair found 22 nets and placed 50 diodes, all 660 wires came back with the same shapes, and none was lost through the detailed placement, the fillers and the incremental global route after it. The flow does this in every antenna repair after the trunk step (``repair_antennas_beside_trunk`` in ``flow/route_trunk.tcl``), and signoff-17 kept all 660 trunk wires through its ECO passes.
