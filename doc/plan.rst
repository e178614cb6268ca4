Almandine-RXFEC plan
====================

Almandine-RXFEC is the receive FEC path of the G.hn powerline modem. It takes equalized carriers from the FFT block, demaps them into 6-bit LLRs by the simplified per-axis form of max-log, sums repeated copies in the robust modes, and decodes the quasi-cyclic LDPC codes with a layered min-sum schedule. Decoded information bits leave on a 32-bit stream. You configure it over a daisy-chained register ring on its own clock.

The block is one flat level, ``rxfec``, on IHP SG13G2, with ten kit SRAMs and about 31,000 placed cells. It closes at 118 MHz at the slow corner (1.08 V, 125 C) with 5% OCV, and holds at the fast corner. What you see at the ports and registers is specified in the interface specification. This page is the implementation plan: units, memories, pipeline, sizes, floorplan, clocking and power, with the derivations behind the main numbers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup / hold uncertainty
   * - ``core_clk``
     - 8.474 ns (118 MHz)
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``ring_clk``
     - 40 ns, asynchronous to ``core_clk``
     - 40 ns
     - 1.0 / 0.05 ns

The two sign-off modes are ``func`` and ``shift``. Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer. ``test_mode`` bypasses the synchronizers, so the scan pins control the reset in test. While the tester shifts, it holds both resets inactive, so shift mode has no reset timing and its constraints hold the resets by case analysis.

Each synchronizer's output is distributed as a planned buffer tree, not by fanout repair. The flow groups the reset pins by place, at most eight to a buffer and within 60 um, and builds levels upward until eight or fewer remain, which hang on an ``sg13g2_buf_16`` beside the synchronizer. The core reset's 749 loads take four levels and 215 buffers, and the ring reset's 48 loads three levels and 13 buffers (run place-4). Fanout repair had built the same nets from chains of ``sg13g2_buf_1`` about 8 ns deep, which left function-mode recovery to the ECO stage and missed the 8 ns bound of the reset input in shift mode.

Full scan uses mux-D scan flops, with eight chains on ``core_clk`` and one on ``ring_clk``. No chain crosses a domain, so no lockup latch is needed. Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``rxfec_clock_gate``, with the test enable driven by ``test_mode | scan_en``. The scan ports are declared in the RTL with their outputs tied low, and the chains are stitched by location after global placement.

The only crossings are the register ring's request and acknowledge, each a level through a two-flop synchronizer, with the address and data held stable by the handshake, and the two asynchronous resets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Module
   * - Demapper
     - reads the bit loading, scales by the SNR, forms the simplified per-axis max-log LLR of each Gray-coded bit, saturates to six bits
     - ``rxfec_demapper``
   * - LLR writer and combiner
     - writes LLRs into the combining buffer, sums copies in repetition modes
     - ``rxfec_llr_writer``
   * - Handoff
     - copies the finished block into posterior memory, one word a cycle
     - ``rxfec_handoff``
   * - Decoder
     - layered min-sum over 20 check-node lanes, forward and inverse cyclic shifters, scheduler, scoreboard, early stopping
     - ``rxfec_decoder``
   * - Output unit
     - reads the hard decisions of the information bits, reorders them, packs 32-bit words, appends status
     - ``rxfec_output_unit``
   * - Ring node and registers
     - register ring on ``ring_clk``, configuration and status in the core domain, bit-allocation table access
     - ``rxfec_ring_node``, ``rxfec_registers``

The combining buffer holds block n+1 while posterior memory holds block n, so input and decoding overlap. When block n finishes, the output unit reads its information words through posterior port A while the handoff writes block n+1 through port B. The handoff never writes a word that the output unit has not read yet, and the decoder starts block n+1 when the handoff is complete.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Organization
   * - ``bat``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - bit-allocation table, 4096 carriers of 4 bits
   * - ``cb0``, ``cb1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - combining buffer, one 128-bit word of 20 lanes x 6 bits
   * - ``pm0`` to ``pm3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - posterior memory, 128-bit word, port A reads, port B writes
   * - ``cm0`` to ``cm2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - check memory, 192-bit word

The macros cover 1,432,830 um2 (1.433 mm2). Each sits behind a wrapper that ties the BIST inputs off and ``A_DLY``/``B_DLY`` to 1. Every SRAM input is driven from a register, and every SRAM output goes straight into a capture register at the macro's pins, because the slow-corner clock-to-output of these macros takes most of the 8.47 ns period. A request presented in cycle t is loaded into the input registers at the end of cycle t, sampled by the macro at the end of cycle t+1 and captured at the end of cycle t+2, so its read data is usable in cycle t+3. A write requested in cycle t is seen by a read requested in cycle t+1 or later.

Posterior map
~~~~~~~~~~~~~

For a code with circulant size Z the decoder uses P active lanes, the largest divisor of Z not above 20, and W = Z/P words per block column. Codeword position ``c*Z + m*W + w`` is lane m of word w of block column c, at address ``c*W + w``. A slice of P check rows (rows ``w' + m*W`` of a layer) then reads exactly one word of each circulant. For a shift ``s = q*W + r`` the slice reads word ``w' + r`` rotated by q lanes, or word ``w' + r - W`` rotated by q+1 when ``w' + r`` reaches W.

Capacity needs 24 x W <= 512. At Z = 360 this holds for P >= 17, and P = 20 gives W = 18 and 432 words. So LANES below 18 cannot hold the longest code, and LANES stays at 20.

Combining-buffer placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The combining buffer uses the same map, which makes the handoff a word copy. Consecutive coded bits sit in one lane of consecutive words, so the writer places lanes by word to spread them over ``cb0`` (slots 0 to 9) and ``cb1`` (slots 10 to 19). For even W, odd words are rotated by 10 lanes. For odd W, lane m of word w goes to half (m + w) mod 2. The handoff applies the inverse placement to each word. Where two consecutive LLRs still meet in one macro, the writer takes one LLR in that cycle. Repeated copies are added by read-modify-write of the 6-bit field under the macro's bit mask, so no other lane of the word is disturbed.

Check-state records
~~~~~~~~~~~~~~~~~~~

Check memory holds, for each lane and slice, two 3-bit minima, an index and one sign per edge. The index width is set by the code's record class. A slice's state is stored field by field, each field 20 lanes wide: the first minima of all lanes, the second minima, one 20-bit sign group per edge, then the indices. Only the index field moves with the class, which keeps the packing logic small. The state is cut into 192-bit words:

.. list-table::
   :header-rows: 1

   * - Class
     - Codes
     - Row weight
     - Bits per lane
     - Words per slice
   * - 0
     - rate 1/2
     - up to 8
     - 3 + 3 + 3 + 8 = 17
     - ceil(20 x 17 / 192) = 2
   * - 1
     - rate 2/3
     - up to 16
     - 3 + 3 + 4 + 16 = 26
     - ceil(20 x 26 / 192) = 3
   * - 2
     - rate 5/6 and punctured
     - up to 20
     - 3 + 3 + 5 + 20 = 31
     - ceil(20 x 31 / 192) = 4

The 4320-bit rate-1/2 code then needs 12 layers x 18 slices x 2 words = 432 of the 512 words, the rate-2/3 code 8 x 15 x 3 = 360, and the rate-5/6 code 4 x 12 x 4 = 192. A slice's words sit at its position in the iteration's slice order times the words per slice. The old state of a slice is read ahead of it and the new state written after it, so a slice of d circulants needs 2K single-port accesses in d cycles. The code tables show that this holds for every code. The decoder also needs every row of a code to have the same weight, at most 20, and the ROM generator refuses a table that breaks this. In the first iteration of a block the lanes take the old message as 0, so check memory needs no clearing between blocks.

Decoder
-------

The decoder takes one slice of one circulant per cycle: P posterior values from one word, rotated onto the lanes. Each lane computes T = Q - Rold, updates its two minima, index and sign in one cycle, and pushes T into a FIFO that is shared by all lanes, since they move in lockstep. After the slice's last edge each lane forms Rnew from its final state and writes Qnew = T + Rnew. Posterior values have six bits and check messages a sign and three bits of magnitude, the reduced quantization of the reference paper on the multi-mode 802.11ad decoder (section on design techniques). The plan first gave messages four bits, which let converged blocks fall apart without early stopping (see the design review). The arithmetic and every rounding and saturation are those of the interface specification, and the model is bit-exact to it.

.. list-table::
   :header-rows: 1

   * - Pipeline step
     - Cycles
   * - posterior read to capture register at the SRAM
     - 1
   * - forward shift
     - 2
   * - lane update (subtract, two-minimum, FIFO push)
     - 1
   * - new message and posterior sum
     - 1
   * - inverse shift
     - 2
   * - write register at the SRAM, port B write
     - 1
   * - last read of a slice to its first write-back
     - 8 (limit 10)

A read of a posterior word whose write-back is still in flight would use a stale value, and the macro has no conflict handling for a read and a write of one address in one cycle. A scoreboard of in-flight words holds such a read, and an entry is released once its write has been issued. The code table holds each layer's starting slice and circulant order, computed offline by the model so that a layer waits as little as possible for the previous one. The model's cycle model reports the idle cycles per layer for every code.

A block ends when one full iteration reads every check satisfied and no hard decision changes in its write-backs, or at the iteration limit. That rule guarantees that a block reported as passed satisfies every check.

Throughput
~~~~~~~~~~

At rate 1/2, 4320 bits and eight iterations the decoder needs ``8 x (E x 18 + idle)`` cycles, where E is the number of nonzero circulants, plus the turnaround to the next block, in which the handoff copies the next block's 432 words no faster than the output unit reads the 216 information words of the decoded one. The requirement of 35 Mb/s at 118 MHz allows at most 4320 x 118 / 35 = 14,565 cycles per block. The code tables give E, the idle cycles and the block cycles of every code from the model's cycle model. The bench's workload run measures the figure ``block_cycles``, the steady-state cycles between block completions with early stopping disabled, and the sign-off goal ``decoded_mbps`` is computed from it.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated logic cells
   * - 20 lanes (FIFO, two-minimum, arithmetic, state)
     - 13,000
   * - shifters and their registers
     - 2,200
   * - scheduler, code table, scoreboard, early stop
     - 3,800
   * - SRAM capture and write registers
     - 1,100
   * - demapper
     - 2,000
   * - LLR writer, combiner, handoff
     - 1,200
   * - output unit
     - 1,000
   * - ring node, registers, synchronizers
     - 800

That is about 25,000 logic cells. Hold delay cells on the roughly 800 driven SRAM inputs (about 1,600 cells), repair buffers and the clock tree bring the estimate near 31,000 placed cells. The sign-off limit allows 62,000, because synthesis settings alone move the count by half.

The block as built is above that first estimate. Synthesis gives 34,017 cells without the buffers that ABC leaves, 9,031 of them flops, because the 20 lanes' FIFOs and arithmetic are larger than estimated (run synth-1). The kit has no flop without a reset pin, so every flop without a reset holds a tied pin, and every SRAM pin that is tied keeps a tie cell of its own. The fanout limit of 8 holds on the clock and reset trees too. The final database of run signoff-18, a rebuild of release 1.2's flow files, holds 47,727 placed cells and the 10 SRAMs. Release 1.2's own database (run signoff-17) was not kept, and signoff-8's count for release 1.1 is given beside it:

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-18
     - signoff-8
   * - logic
     - 24,935
     - 25,496
   * - flops (all scan)
     - 9,031
     - 9,031
   * - clock gates
     - 38
     - 38
   * - tie cells
     - 3,296
     - 3,301
   * - buffers, reset trees included
     - 6,016
     - 6,144
   * - hold delay cells
     - 1,017
     - 1,172
   * - clock buffers and delay cells on the clock network
     - 2,952
     - 1,988
   * - antenna diodes
     - 442
     - 312
   * - total
     - 47,727
     - 47,492
   * - SRAMs
     - 10
     - 10

``scripts/cell_classes.tcl`` made the signoff-18 column. The signoff-8 column came from a count whose script was not kept, and the same script gives that database 47,459 cells. Filler cells are not counted.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a functional change after the base layers are on masks can be made in the metal and via layers alone. The spares come in groups of 18 kit cells on two rows: one each of ``inv_1``, ``nand2_1``, ``nand3_1``, ``nand4_1``, ``nor2_1``, ``nor3_1``, ``nor4_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_8``, ``dlygate4sd3_1``, ``sdfrbp_1`` and ``antennanp``. Their 42 inputs hang on six ``tielo`` cells of the group's own, at most eight to a tie cell, and their outputs are left open. Two free sites stand between neighbours, so the padded kinds keep their padding clear of each other, and a group is 54.2 um wide.

The number of groups follows from their reach. The standard-cell area is the core (4.29 mm2) less the SRAMs (1.43 mm2) and the keep-out (0.21 mm2), about 2.6 mm2. A triangular lattice that leaves no point more than 100 um from a group needs one group for each 26,000 um2 (2.6 times the square of the reach), so about 100 groups. The rows are broken by the SRAM rows and channels, so ``flow/spares.tcl`` does not lay a lattice. It takes every free place for a group on a 40 um grid along every tenth row, and chooses greedily the place that covers the most globally placed logic cells not yet within 100 um of a group, until the best place covers fewer than ten. That gave 105 groups. The control units then get groups of their own until each has ten within 150 um, because a fix of about 50 gates there takes the and, mux and four-input cells of about ten groups. ``u_registers``, ``u_ring_node``, ``u_decoder.u_scheduler`` and ``u_output_unit`` are found by their flops, at the median of each unit's flops. That adds 25 groups, 130 in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 130
   * - spare cells
     - 2,340
   * - their tie cells
     - 780
   * - share of the placed count
     - 6.7%
   * - groups within 150 um of ``u_registers``, ``u_ring_node``, scheduler, ``u_output_unit``
     - 14, 10, 10, 10

The spares with their tie cells are 6.7% of the placed count, above the estimate of 4%, because a group holds 18 cells rather than 15 and six tie cells. The greedy choice stops when the best place covers fewer than ten cells, so some isolated cells stay beyond 100 um of a group, and no group of two rows fits in the 40 um gaps of the middle SRAM row, where 22 of the output unit's column registers stand. The reach is therefore not met everywhere in release 1.3 (review findings 71 and 72, and the spare report's figures in the record of the release run).

Spares are placed before the scan stitching and fixed (FIRM). Every spare but the flop is dont_touch, and so are the spare tie nets, so that no repair resizes, buffers or removes them. Antenna repair leaves the cells that it protects PLACED, so every repair is followed by a step that fixes the spares again. The spare flop is not dont_touch, which would stop the tree builder (ODB-0370). Its clock pin hangs on ``core_clk``, so the tree builder clocks it from the nearest leaf and the clock script counts it as a sink. Its data, scan data, scan enable and reset are tied low, so it stays in reset and its output is constant. The stitcher, the floorplan check and the scan shift simulation skip ``spare_*`` flops by name and print how many. ``make spare-report`` gives the groups, the kinds within 150 um of each control unit and the largest distance from a logic cell to a group, and fails if a spare moved, changed its master or lost its clock.

Metal revision 1
----------------

Release 1.4 changes the node identifier to 0x16, ``ID`` to 0x52F1, and lets ``FAILS`` and ``DROPS`` stop at 65,535 and clear on a write. The RTL, model and bench change is a patch in ``eco/m1``, and the layout change is made on release 1.3's archived database with spare cells alone. The gate-level change is derived by hand in ``eco/m1/make_changes.tcl`` from the base's netlist:

- The header compare's four-input NOR reads the base's inverses of ``ring_in_data[10]`` and ``[9]`` and ``[8]`` itself, instead of the reverse.
- Bit 0 of the read-back register is ORed with a decode of address 0 in the respond state, from the base's nets for address bits 15 to 4 clear.
- Each counter's increment is an adder chain that starts from its event net. The chain starts from the event held off while a NAND4 and NOR4 tree sees all ones. A clearing write (address 5 or 6 in the execute state of a write) loads the event into bit 0 through a mux and clears bits 1 to 15 through AND gates (``and2``, a ``mux2`` with A1 tied low, or ``nand2`` and ``inv``).

``make m1-changes`` takes the nearest free spare of each kind and writes ``eco/m1/changes.txt``, and ``make m1-eco`` rewires the archive by it, routes the changed nets with every other net held as special wiring, and checks that every other wire and every cell equals the base's. Nets whose held wires keep the router from a pin that the change joins are routed again with their pins unchanged, and named in the list.

Floorplan
---------

The outline is a 3:2 rectangle sized for 52% utilization, standard cells and macros over the core area, from the synthesized netlist after the scan swap. With 1.433 mm2 of macros and about 0.8 mm2 of standard cells the core is near 2,540 x 1,690 um. The flow computes the outline from the synthesized area at every run until RTL freeze, after which it is fixed and never grows.

The northeast corner is kept out for the chip's fuse bank and its programming clamp: a fifth of the die width by a quarter of its height. It has a hard placement blockage and routing blockages on Metal1 to Metal3, and the rows inside it are removed before the grid is built, so no Metal1 rail crosses it. During placement only, a second hard placement blockage keeps the channel between ``cm0`` and ``cm2`` empty for the clock tree (see Clock); the tree stage removes it, so the keep-out is the only blockage that the hand-off carries.

Every SRAM is placed unrotated or mirrored (R0, MX, MY or R180) and never turned by 90 degrees, because its supply pins are vertical Metal4 bars that the horizontal Metal5 straps must cross. The pins of each macro are on one long edge, which faces the logic that uses them. The decoder's nine macros have 5,090 um of pin edge, and the channel between two full-width rows offers under 4,900 um, so one check memory, ``cm2``, sits in the input row with a register stage on its paths.

.. list-table::
   :header-rows: 1

   * - Region (approximate, core coordinates)
     - Contents
   * - south edge row, y 0 to 220, pins north
     - ``pm2``, ``pm3``, ``cm1``
   * - lane channel, y 220 to 870
     - capture and write registers along both rows, shifters in the middle, lanes, scheduler and code table
   * - middle row, y 870 to 1,090, pins south
     - ``pm0``, ``pm1``, ``cm0``, aligned in x over ``pm2``, ``pm3``, ``cm1`` so that bit columns face each other
   * - east gap of both rows
     - output unit, decoded-output pins on the east edge, ring node
   * - input row, y 1,100 to 1,290, pins north
     - ``bat`` at the west end, ``cm2`` further east, clear of the keep-out
   * - input channel, y 1,290 to 1,510
     - demapper beside the carrier pins on the west edge, LLR writer, combiner, handoff registers, ``cm2`` registers
   * - north edge row, pins south
     - ``cb0``, ``cb1``, clear of the keep-out

Pins: the carrier input, ``core_clk`` and ``core_rst_n`` on the west edge, the ``core_clk`` pin level with the lane channel; the decoded output on the east edge below the keep-out; the ring, ``ring_clk``, ``ring_rst_n`` and the test pins on the south edge. Macro placement, pins and blockages are scripts that find objects by query and compute positions from the outline.

Routing tracks and reserved Metal5
----------------------------------

The block routes on Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip. The block's own tracks have a pitch of 0.42 um on the horizontal layers and 0.48 um on the vertical ones, counted from the die's lower-left corner. Every fifth Metal5 track of that grid (y = 0, 2.1, 4.2 um and so on) is reserved for the chip's feedthroughs and blocked. The same grid is used by the blockages, the rule report and the integration notes.

Power grid
----------

The grid has Metal1 followpin rails, vertical Metal4 straps of 1.2 um on a 50.4 um pitch, horizontal Metal5 straps of 1.4 um on the same pitch, and horizontal TopMetal1 straps of 4 um on a 100.8 um pitch, which are the block's supply pins. The Metal1 rails reach TopMetal1 through Metal4 and Metal5, because a direct via stack would put a Metal5 landing pad on the reserved tracks. Over every SRAM, Metal5 straps every 12.6 um cross the macro's vertical Metal4 supply bars. Every Metal5 strap is centred between two reserved tracks (y = 2.1 k + 1.05 um), with ``VDD`` and ``VSS`` one reserved track apart, and no supply shape touches a reserved track. The static IR drop is at most 3% of the supply on each rail.

Clock
-----

The clock enters on the west edge, level with the lane channel. Its trunk, from the root to the last buffer level, runs on Metal4 and Metal5 apart from pin access, to the lane channel's centre and from there to each region. The insertion delay is at most 3.0 ns at the slow corner and the skew at most 0.6 ns over every sink of ``core_clk``, SRAM clock pins included. SRAM input hold (up to 1.4 ns at the slow corner and 0.65 ns at the fast one) is met with delay cells on the driven SRAM inputs, not by clocking the macros early. The sign-off command's clock figures count registers only, so a script of the project measures insertion delay and skew over all sinks.

As built, the upper tree of ``core_clk`` is laid by the flow itself, and the tree builder works only below its taps. A ``sg13g2_buf_16`` at the clock pin drives a Metal5 spine east along the lane channel, with a ``sg13g2_buf_16`` under each gap of the middle row and one at the east strip. Two risers leave the spine, one up the west edge to the input channel and one up the east strip. The registers get five taps in the lane channel, four in the input channel and one in the east region, each at the centre of its group, and the clock gates get taps of their own. A tap that would drive a single gate is dropped, and the gate hangs on the trunk. Each tap and each gate is then delayed with ``sg13g2_buf_4`` stages until its median arrival is within half a stage of the latest group's at the first count, on placement estimates and once more on a global route inside the stage. The kit's fanout limit of 8 holds on clock nets too, so a tree buffer that the builder leaves with more loads gets a new level of equal buffers below it. The SRAM clock pins are taken off the clock before the tree is built and are then hung on the nearest register leaf with room. A leaf buffer with a sink more than 150 um away is moved to the centre of its sinks, because the builder sets leaf buffers where its H-tree branches, up to 1,089 um from the ring clock's registers (run clock-4).

The output unit's column gate drives 360 registers that global placement strung from the posterior memories to the packing logic east of ``cm2``, 75 of them through the 37 um channel between ``cm0`` and ``cm2``, where the tree's wires ran round both check memories (runs clock-3 and clock-4). Placement therefore keeps that channel empty with a hard placement blockage, which the tree stage removes, and the tree stage sorts each gate's registers by zone. A zone with under 16 registers joins the nearest larger one. A gate left with registers in more than one zone drives a buffer beside it, which drives one buffer for each zone at the zone's median, and each zone gets a tree of its own, balanced as a group. This departs from a copy of the gate for each lane group (review finding 28), keeps the netlist as synthesized, and held the column gate's branch to 0.109 ns at global route. The other 37 gates each have their registers in one zone. 31 of them span more than 300 um of the lane channel, and none spread more than 0.108 ns at global route.

After global routing the flow trims the tree on global-route parasitics: early leaf groups get a delay buffer, the block is routed afresh, and the repairs follow in a new session, since they stopped with EST-0104 in the session that had trimmed (run clock-4). The global router guides the trunk nets on Metal4 and Metal5, and falls back to Metal3 for them on overflow and says so. The detailed router takes no layer range for a single net, so the trunk is routed alone first, on Metal4 and Metal5 only, in a session of its own, and the rest of the block is routed in the next session with the trunk's guides cleared, which leaves the trunk's wires as they are (run route-5). Trunk cells whose pins would come within 0.5 um of a Metal4 supply strap move to a site clear of it first, so that the via stack to the pin does not short to the strap. A trunk net that the trunk route leaves in violation is guided again over the box of its pins on Metal4 and Metal5, with a stack of guides at each pin, and routed alone once more. Only a net still in violation after that goes to the main route with its global-route guides (run route-9). Every antenna repair after the trunk step, in the route stage and in the ECO passes, detaches the trunk's wires and attaches them again after it, since the repair took the wires of trunk nets it did not repair (run route-10). Each ECO pass counts the trunk shapes below Metal4, and the rule report counts them on the final database.

In run clock-4g (commit ec387c5, stopped after detailed routing) the clock script read 0.253 ns of skew and 2.322 ns of insertion delay at global route, and 0.419 ns and 2.534 ns routed and extracted before the ECO passes. Sink by sink, the extracted arrival is 0.986 times the global-route one plus 0.186 ns, with 0.064 ns of scatter, where the tree builder's tree stretched by 1.42 (run clock-3). The tree builder's own tree, in signoff-8, reached 0.855 ns and 2.505 ns. In run signoff-9 (commit 523d867), with far leaf buffers brought to their sinks, the routed block read 0.394 ns and 2.632 ns before the ECO passes, and 0.393 ns and 2.637 ns after the second of them, at the slow corner; the fast corner read 0.271 ns and 1.238 ns. The final databases of signoff-10 and signoff-12 read 0.394 ns and 2.639 ns. The tree builder still clusters the sparse ring clock loosely, and it hangs a few registers on nets of the upper levels, so leaves that span more than 600 um are split and such registers move behind buffers of their own (runs signoff-10 and signoff-12). The split runs at global route, before the detailed route, so that the nets that lose their registers are routed as trunk. The trunk is routed on Metal4 and Metal5 only when it is routed alone first (run route-5), which is the flow's default route. The ECO passes keep the trunk's wires by clearing its guides before each of their detailed routes. In the trial route-7 the split's buffer for one register, ``u_input_path.u_handoff.pm_write_data[13]``, stood above ``pm1`` while its driver stood below it, so the buffer's input wire became trunk wire round the SRAM, and the register read 3.078 ns, 0.39 ns after every other sink. The buffer of a moved register therefore stands beside its driver, which took the skew on global-route parasitics from 0.502 ns to 0.238 ns (run route-8).

Release 1.2 (run signoff-17, commit 0158076) is the first build with all of these. Its trunk step routed the 660 trunk nets alone with 0 router violations, and every later antenna repair kept their wires, so the final database had 0 trunk shapes below Metal4. Over all 8,963 ``core_clk`` sinks the clock script read 0.424 ns of skew and 2.676 ns of insertion delay at the slow corner, and 0.291 ns and 1.265 ns at the fast corner. The clock script still marks 32 gates whose sinks lie across an SRAM or more than 300 um apart: the column gate, whose zones each have a tree of their own, and 31 gates whose registers lie along the lane channel in one zone. Their sinks' arrivals lie within the skew above (the column gate's from 2.463 to 2.628 ns), so no gate is copied or fenced. A rebuild of the same flow files (run signoff-18) read 0.428 ns and 2.685 ns. On that rebuild the routed arrivals were 1.321 times the global-route ones less 0.509 ns, with 0.060 ns of scatter, so a skew of 0.238 ns at global route became 0.448 ns routed and 0.428 ns after the ECO passes (run clock-5). With the trunk routed first, the global-route skew must therefore stay near 0.28 ns for a routed skew of 0.5 ns. Run signoff-21 built the flow with review findings 57 to 66 fixed and repeated signoff-17's clock figures.

Manufacturability rules
-----------------------

The three rules are applied by script from the installed kit at build time:

- The clock trunk is routed on Metal4 and Metal5, apart from pin access.
- Scan flops and cells with five or more signal pins get one placement site of padding on each side, from a padding list generated from the kit's Liberty.
- Every fifth Metal5 track is reserved and blocked.

The rule report from the routed database counts clock trunk wire by layer, padded instances against the generated list, and block wire in reserved tracks. All three counts must be zero.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget, input and output
   * - Carrier input
     - ``car_*``
     - west
     - 3.4 ns (the FFT block abuts)
   * - Decoded output
     - ``dec_*``
     - east, below the keep-out
     - 4.2 ns (the MAC sits across the die)
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - south
     - 18 ns
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 8 ns in shift mode

Port budgets count from the mean clock arrival at the registers. Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF, the decoded output with 20 fF. The carrier and decoded-output ports are registered right at the port, so the 3.4 ns and 4.2 ns budgets leave more than half the period for the wire to the pin.
