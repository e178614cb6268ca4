spare-2: the spare flops and the clock tree at global route
===========================================================

Trials of the tree and global-route stages on spare-1's placed database, on 8 threads, read with the trim's own arrivals over all ``core_clk`` sinks at the slow corner on global-route parasitics.

With the 130 spare flops as sinks of the tree builder, the tree stage's global route spread the arrivals from 2.023 to 3.386 ns, against 2.078 to 2.973 ns in signoff-21, and the trim left 2.120 to 3.929 ns. About 30 registers under the lane_1 tap by the scheduler came 1.0 ns late. Their level-3 buffer stood above the middle SRAM row and drove its leaves below it:

.. code-block:: text

   clkbuf_3_2_0_clknet_trunk_lane_1  buf_16  at (793, 1096)  8 loads over y 778..1096
      0.403 ns slew, 0.206 ns of wire to clkbuf_4_5__f_clknet_trunk_lane_1
   clkbuf_4_5__f_clknet_trunk_lane_1 -> clkbuf_leaf_23: 0.882 ns slew, 0.462 ns of wire

The tree builder had put the buffer on the SRAM, and the legalizer moved it to the far edge of the row, since the spare groups under the row took the sites nearest to it. Hanging the spare flops on the nearest leaf with room after the tree was built left the buffer where it was, and took leaves up to 325 um away (69 um in the median), because most leaves are full. Leaf buffers of their own for the spare flops, and a full leaf split when no parent net had room, made those leaves 0.15 ns late.

The tree stage now brings back each ``core_clk`` buffer whose straight line to the median of its loads crosses an SRAM, and runs again until none moves (commits e1e6d57 and b7c7169). The spare flops stay sinks of the tree builder. The trial of commit e1e6d57 gave 2.088 to 2.539 ns at the tree stage's global route. Its session then stopped, because the script was edited while it ran, so its later stages were not run. The release run signoff-22 of commit b7c7169 is the global-route judgement of the final code (see its record).
