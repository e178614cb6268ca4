Integration notes
=================

``rxfec`` is a hardened block of the G.hn receive path: one flat level with ten kit SRAMs, routed on Metal1 to Metal5 and TopMetal1, with its supply on TopMetal1 straps. These notes tell you, as the chip integrator, how to place the block, how to time it, and what each hand-off view is for. The ports and registers are specified in the interface specification, and the floorplan and clocking are derived in the plan. Figures marked with a run name come from that run's record under ``runs/``.

Placing the block
-----------------

The die is 2,556.48 x 1,704.78 um (4.358 mm2), fixed at RTL freeze. Place it unrotated (R0). A flipped or rotated block moves the reserved Metal5 tracks off the chip's track grid. The core is inset by 8.64 um on the east and west edges and 7.56 um on the north and south edges.

The northeast corner, x from 2,043.26 um and y from 1,275.75 um in die coordinates, holds no cells, no macros and no block routing below Metal4. It is left for the chip's fuse bank and its programming clamp. You may route over it on Metal4 and above, except where the block's own Metal4 and Metal5 shapes are, which the abstract obstructs.

Pins are placed on the die edge, on Metal3 on the west and east edges and on Metal2 on the south edge. Positions are the pin centres in die coordinates.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins
     - Position
   * - west, Metal3
     - ``core_rst_n``, ``core_clk``
     - y = 545.58 and 551.88 um, level with the lane channel
   * - west, Metal3
     - ``car_valid``, ``car_first``, ``car_ready``, ``car_index``, ``car_snr``, ``car_i``, ``car_q``
     - y = 1,296.96 to 1,498.56 um, beside the demapper
   * - east, Metal3
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_status``, ``dec_data``
     - y = 884.10 to 1,262.94 um, below the keep-out
   * - south, Metal2
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x = 2,295.84 to 2,375.52 um
   * - south, Metal2
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_*``, ``ring_out_*``
     - x = 2,379.84 to 2,544.48 um

The LEF abstract gives every pin's exact shape.

The block's tracks have a pitch of 0.48 um on the vertical layers (Metal2, Metal4) and 0.42 um on the horizontal ones (Metal3, Metal5), counted from the die's lower-left corner. Every fifth Metal5 track of that grid, at y = 0, 2.1, 4.2 um and so on from the die's lower edge, is reserved for the chip's feedthroughs and carries no block shape, supply straps and via pads included. You can route Metal5 feedthroughs east to west across the whole block on those 812 tracks. The abstract leaves a corridor of 0.62 um free along each of them, and the hand-off gives the same tracks as routing blockages for the chip's router (see the views below).

The block's supply pins are 28 ``VDD`` and 28 ``VSS`` TopMetal1 straps across the core. Connect them from TopMetal2 with vias only. The static IR drop inside the block, fed over those pins, is at most 0.13% of the supply per rail (run signoff-17, release 1.2; 0.26% in release 1.1) against a budget of 3%. The chip's own grid drop adds to it, so the chip's budget for its part must leave room for the block's figure.

Timing the block
----------------

``core_clk`` (118 MHz, 8.474 ns) and ``ring_clk`` (25 MHz, 40 ns) are asynchronous to each other. Each drives its own tree from a ``sg13g2_buf_16`` beside its pin. At the slow corner with extracted parasitics the latest ``core_clk`` sink is reached 2.676 ns after the pin and the earliest 2.251 ns, and at the fast corner 1.265 ns and 0.974 ns (run signoff-17, release 1.2; 2.505 ns at the slow corner in release 1.1). The timing views of signoff-17 give a mean register clock arrival of 2.364 ns for ``core_clk`` and 1.284 ns for ``ring_clk`` at the slow corner, and 1.066 ns and 0.667 ns at the fast one. The port budgets count from the registers' mean clock arrival, which the hand-off writes for each corner. Inside the block every endpoint meets hold at the fast corner by at least 0.038 ns (run signoff-17): the flow gives a delay cell to any endpoint that meets it by less than 0.02 ns, as a margin for chip-level timing, which may read the block's paths a few picoseconds differently.

The block's fanout limit of 8 is met as the sign-off command counts it, with antenna diodes counted as capacitance and not as loads. A check at chip level that counts every input pin from Liberty, where ``sg13g2_antennanp`` has the default fanout load of 1, will report some nets of the block at 9 to 10 pins, each with three to eight real loads.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block, input and output
     - Driver and load assumed
   * - ``car_*``
     - ``core_clk``
     - 3.4 ns (the FFT block abuts)
     - ``sg13g2_buf_4``, 10 fF
   * - ``dec_*``
     - ``core_clk``
     - 4.2 ns (the MAC sits across the die)
     - ``sg13g2_buf_4``, 20 fF
   * - ``ring_*``
     - ``ring_clk``
     - 18 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (chains 0 to 7), ``ring_clk`` (chain 8)
     - 8 ns in shift mode
     - ``sg13g2_buf_4``, 10 fF

Both resets are asynchronous and active low, and each is released inside the block through a two-stage synchronizer, so you can drive them from any domain. The block bounds each reset input to 8 ns from its pin. Hold ``core_rst_n`` low for at least two ``ring_clk`` cycles (80 ns at 25 MHz). The only other crossings are the register ring's request and acknowledge, which the block synchronizes itself. You need no constraint between the two clocks beyond treating them as asynchronous.

The block is judged by the sign-off command in two modes. Release 1.2 (run signoff-17) and release 1.1 (run signoff-8) have the command's verdict SIGNOFF PASS; release 1.0 (run signoff-6) is not signed off, since one lane path missed setup by 0.025 ns. The README's release section lists what stays open. In function mode ``test_mode`` and ``scan_en`` are low. In shift mode the tester holds ``test_mode`` and ``scan_en`` high, holds ``core_rst_n`` and ``ring_rst_n`` inactive (high), holds the ring inputs static and samples no function output, and clocks both ``core_clk`` and ``ring_clk`` at 25 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate. The SDC of each mode is in the hand-off.

Register ring and carriers
--------------------------

The ring ports carry a header flag (``ring_in_first``, ``ring_out_first``) next to valid, ready and data. The nodes on either side of the block must drive and accept it, high with every header flit, because the block finds packets only by the flag. After a ring reset it drops flits up to the next header. What leaves of a packet that a reset or a new header abandons is given in the interface specification.

Set ``car_snr`` for each carrier so that its LLRs are natural log-likelihood ratios, as given in the interface specification (LLR of one axis). Do not raise it to fill the six bits, because a larger scale costs decoding gain. In repetition modes the copies of a bit are summed and the sum saturates at 31. You can keep strong copies from saturating by lowering ``car_snr`` for the frame, since it scales every LLR of a carrier alike.

Scan
----

There are nine chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 7 on ``core_clk`` and chain 8 on ``ring_clk``, 9,031 scan flops in all. Shift with ``scan_en`` high at 25 MHz on both clocks. No chain crosses a clock domain, so no lockup latch is needed between them. The chain order is written with the database (``scan_chains.txt``). A scan test can write any SRAM word, so reload the bit-allocation table after one.

Hand-off views
--------------

``make handoff`` collects everything that you receive into one folder, ``build/flow/handoff``, from the final database of a ``make final views`` run. Its ``MANIFEST`` names each file, the commit and run it came from, and the command that made it. Nothing in the folder is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``9_final.odb``, ``9_final.def``
     - the routed block
   * - ``9_final.gds``
     - the block's layout, with its ten SRAMs as references to the kit's cells
   * - ``rxfec.lef``
     - the abstract for the chip's placement and routing: pins on their edges and layers, Metal1 to Metal3 obstructed over the whole die with openings at the pins, the keep-out obstructed below Metal4, the reserved Metal5 tracks left free, and each signal pin's antenna areas (see below)
   * - ``rxfec_slow.lib``, ``rxfec_fast.lib``
     - timing models, each written in a session with only its corner loaded, from the function-mode constraints without driving cells on the ports
   * - ``rxfec_slow_arrival.txt``, ``rxfec_fast_arrival.txt``
     - the registers' mean clock arrival at each corner, from which the port budgets count
   * - ``rxfec.v``
     - the netlist, for chip-level simulation and equivalence
   * - ``rxfec_slow.spef``, ``rxfec_fast.spef``
     - extracted parasitics for flat chip-level timing
   * - ``rxfec_func.sdc``, ``rxfec_shift.sdc``
     - the block's constraints in each mode
   * - ``rxfec_rules.rpt``
     - the rule report of the routed block, with its three counts
   * - ``padding.txt``
     - the padding list that the flow used, generated from the kit's Liberty
   * - ``rxfec_blockages.def``, ``rxfec_blockages.tcl``
     - the reserved Metal5 tracks and the keep-out as DEF blockages, and as OpenROAD routing and placement blockages, in die coordinates

The chip's antenna check sees the block only through the abstract, so each signal pin carries the areas that its net has inside the block: ``ANTENNAGATEAREA``, the gate area of the cells and SRAM pins that it reaches, from the kit's views; ``ANTENNADIFFAREA``, the diffusion of the cell that drives an output and of any antenna diode on the net; and ``ANTENNAPARTIALMETALAREA`` for each layer, the block's own wire and via pad area on the net, overlaps counted twice. With these areas your router's antenna check counts the block's gates on each net that enters it, and its repair can protect a long chip-level wire into an input pin with a diode at the chip level, as it would for a standard cell.

The timing models carry no on-chip variation and only the latest clock-to-output delay of each output, so output hold read from them is optimistic. Time the chip with propagated clocks, because with ideal clocks at the top the models' arcs lose the block's insertion delay. The models follow function mode, so they have no scan arcs.

The hand-off reads its views back in a fresh session and fails on a mismatch. It passed every check in runs signoff-6, signoff-7 and signoff-8, and in signoff-17 (release 1.2) and signoff-19. The abstract's 154 pins agreed with the routed DEF in name, direction, layer, edge and position, the 812 reserved tracks were free in the abstract, and both blockage files agreed with the DEF's 816 blockages. Both timing models' ports agreed with the abstract's pins, and every budgeted port had a path through each model. Timed in a small top level against the port budgets, counted from the registers' mean clock arrival (1.795 ns for ``core_clk`` at the slow corner and 0.845 ns at the fast one in signoff-8, 1.794 ns and 0.845 ns before), no interface missed its budget at either corner. The GDS referenced the same ten SRAMs that the DEF places. From signoff-8 on, the read-back also recomputes each signal pin's gate and diffusion areas from the DEF's nets and the kit's views, and matched all 152 with the abstract; it does not recompute the metal areas.

Spare cells and metal revisions
-------------------------------

From release 1.3 the block holds 130 groups of spare cells (``spare_g*``), fixed in place, with their inputs tied low and their outputs open, so that a later functional change can be made in the metal and via layers alone. Each group holds one each of ``inv_1``, ``nand2_1`` to ``nand4_1``, ``nor2_1`` to ``nor4_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_8``, ``dlygate4sd3_1``, ``sdfrbp_1`` and ``antennanp``. The spare flops are clocked by ``core_clk`` and held in reset, so they count among the clock's sinks but hold no state. They are on no scan chain. The plan gives their number and reach.

A metal revision starts from the archived final database of the release that it revises (``archive/release-1.3``), never from a rebuild, because the router does not repeat and a rebuild is not the base on the masks. Metal revision 1 (release 1.4) changes the node identifier to 0x16, ``ID`` to 0x52F1, and lets ``FAILS`` and ``DROPS`` stop at 65,535 and clear on a write, as the interface specification gives. Its base layers, cells, pins and clock tree are those of release 1.3. ``make m1-handoff`` writes its views into ``build/m1/flow/handoff``, beside the base's folder, with the same files and manifest.
