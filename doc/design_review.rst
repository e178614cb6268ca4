Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each worked concrete cases through it and reported only faults that they could show with a failing case. Findings 13 to 16 came from a second reading of the plan against the requirements, after the first layout pass, and each was checked against the design as it then stood. Findings 17 to 21 came from a third reading, of the reset, tie-cell and clock changes to the plan and of the interface specification's reset rules, by a reader who had no part in those changes, with read-only timing sessions on the placed and globally routed block. Findings 22 to 26 came from a fourth reading, of the clock-leaf step in the tree stage and the ECO's repair of limits on extracted wires, by a reader who had no part in them, against the logs and databases of signoff-5. Findings 27 to 34 came from a fifth reading, of the hand-built tree's entry into the flow at commit ec387c5, by a reader who had no part in it, against the logs and databases of the clock-4 trials and of run clock-4g's tree stage. Findings 35 to 47 came from a sixth reading, of the trunk-first route (run route-5), the clock leaf split and the ECO changes up to commit f710dd1, by a reader who had no part in them, against the logs and databases of route-5, signoff-10 and signoff-12, with read-only timing sessions on them. Findings 48 to 56 came from a seventh reading, of commit d15e84f (the leaf split at global route, the trunk's wires kept in the ECO and the trunk-first route as the default), by a reader who had no part in it, against the logs of its trials and of signoff-13, with read-only timing sessions on the trial's database. Findings 57 to 63 came from an eighth reading, of commits 9c1cb42, 9e0baf2 and 0158076 (the trunk step's retry over the box of a net's pins, and the trunk's wires set aside in every antenna repair), by a reader who had no part in them, against the records of route-9, route-10 and signoff-17 and with test sessions on copies of signoff-18's databases. Findings 64 to 66 came from a ninth reading, of commit 90d0922 (the fixes of findings 57 to 62), by a reader who had no part in it, with test sessions on copies of signoff-19's databases. Findings 67 to 70 came from a reading of the plan's spare-cell base and metal revision 1 by a reader who had the requirements and the whole plan. Findings 71 to 75 came from a reading of the spare stage and its changes to the flow and scripts at commit d11943d, by a reader who had no part in them, against the databases of the release run signoff-22 up to its tree stage. Findings 76 to 81 came from a reading of metal revision 1's ECO script, connection list and sign-off configuration at commit b0cead1, by a reader who had no part in them, against the archive and the revision's database of run metal-1. The table keeps every finding, its fix in the plan or the reason it was kept, and the test or run that covers it. Where the cover does not exist yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Check memory at Z = 360 and 20 lanes with a 5-bit index: a weight-7 slice is 20 x (4+4+5+7) = 400 bits, three 192-bit words, and the 4320-bit rate-1/2 code needs 522 to 540 words of 512.
     - high
     - The index and sign fields are sized by the code's record class (3-bit index and 8 signs up to row weight 8). A rate-1/2 slice is then two words, 432 in all. The code tables list words per slice and in total for every code.
     - ``model/test_model.py`` checks every code against 512 words. Bench run ``workload`` decodes the 4320-bit rate-1/2 code.
   * - 2
     - SRAM clock pins 0.5 to 0.8 ns ahead of registers spread by 0.2 ns give 0.7 to 1.0 ns between sinks of ``core_clk``, over the 0.6 ns skew limit. The SRAM input hold was understated (up to 1.4 ns slow, 0.65 ns fast).
     - high
     - SRAM clock pins stay inside the registers' skew window. Input hold is met with delay cells on the driven SRAM inputs, which are counted in the size estimate. Skew is measured over every sink.
     - The clock script over all sinks of ``core_clk`` (run groute-1: 0.455 ns of skew with the SRAM clock pins inside the window). Hold at both corners in the sign-off run, not run yet.
   * - 3
     - ``bat`` and ``cm2`` turned by 90 degrees have horizontal Metal4 supply bars, parallel to the Metal5 straps, so the grid never reaches them.
     - medium
     - No SRAM is turned by 90 degrees. Every macro is placed R0, MX, MY or R180.
     - Sign-off checks ``grid`` and ``macros``, and the floorplan check of macro orientation in CI.
   * - 4
     - A placement blockage leaves rows in the northeast keep-out, and the grid draws a Metal1 rail on each (about 110 rails of 510 um), which is block routing below Metal4 there.
     - medium
     - Rows inside the keep-out are removed before the grid is built.
     - The floorplan check in CI counts rows, cells and Metal1 to Metal3 shapes in the keep-out.
   * - 5
     - The platform's track script lays Metal5 at 0.48 um while every fifth track of a 0.42 um grid is reserved, so block wire can land on feedthrough tracks while a rule report on the other grid reads zero.
     - medium
     - One grid serves the block's Metal5 tracks, the blockages, the rule report and the integration notes (0.42 um from the die's lower edge).
     - The floorplan check in CI reads the track definition. The rule report on the routed database follows routing.
   * - 6
     - With QPSK payload the demapper reads the single-port bit-allocation table in every cycle of a frame, so a ring write never gets a cycle and the next write overwrites it.
     - high
     - A ring access takes the table's port for one cycle with ``car_ready`` low. Tables are written between frames, and a write during a frame applies from the next carrier taken.
     - Bench run ``bat_stream``.
   * - 7
     - ``ring_rst_n`` asserted in the middle of a three-flit packet: with valid-only ring ports the node can neither refuse nor forward, so flits are lost and the next header is taken as data.
     - medium
     - The ring ports have valid and ready. A node in reset holds ``ring_in_ready`` low. Finding 15 adds the header flags that let the node find the next header after a reset.
     - Bench run ``ring_reset``, with an access in the first cycle after the reset.
   * - 8
     - Repetition copies +20, +20, +20 and -31 saturate at six bits to 20, 31, 31 and 0, while the true sum is +29 and the reverse order gives +29.
     - medium
     - First fixed by limiting each copy to floor(31/R) before the sum. Finding 13 showed that this reverses the sign of a strong copy outvoted by weak ones, so the limit was replaced by a sum saturated in arrival order. This case now gives 0 instead of +29, an erasure rather than a wrong sign. Lowering ``car_snr`` in repetition modes keeps such sums below saturation.
     - ``model/test_model.py`` and bench run ``repetition`` with an impulse-hit last copy.
   * - 9
     - A fixed lane rotation puts 18 consecutive LLRs of one lane in one single-port macro, and with odd W (Z = 270, W = 15) bits 14 and 15 meet in one macro under any word-parity rotation. Two LLRs a cycle are not reached, and a naive writer issues two accesses to one port.
     - medium
     - Lanes are placed by word and by the parity of W, and the handoff undoes the placement for each word. Where a pair still meets in one macro, the writer takes one LLR that cycle. The code tables give the writer's rate for every code.
     - Bench runs ``codes_960`` and ``codes_4320`` decode every code. Bench run ``frames`` bounds the carrier stalls of copy 0 for every code by the writer's rate that the model tables, with 4096-QAM and QPSK carriers, and for the 960-bit codes with BPSK carriers.
   * - 10
     - A rate-5/6 block followed by a punctured rate: the writer skips the punctured positions, so the handoff copies the previous block's LLRs into them. In the first iteration the lanes read the previous block's check state as the old message.
     - medium
     - The handoff writes 0 into punctured positions. The lanes take the old message as 0 in a block's first iteration.
     - Bench run ``iterations``, which decodes a rate-5/6 block followed by a punctured block, and a block after a failed one.
   * - 11
     - The limits set ``cells = 62000``, twice the planned 31,000, and bind no goal on clock insertion delay or skew.
     - medium
     - Kept. The cell ceiling is twice the estimate because synthesis settings alone move the count by half. The planned size stays in the README's target table from the placed count. Insertion delay and skew are measured by the project's clock script over every sink of ``core_clk``, because the sign-off command's clock figures count registers only.
     - The README's target table, and the clock script once the tree is built.
   * - 12
     - Check messages with 4-bit magnitudes against 6-bit posteriors: a 4320-bit rate-1/2 block at an Eb/N0 of 6 dB converges in two iterations and falls apart in the fourth without early stopping (6,172 of 8,640 bits wrong after eight), because a check whose least input reads -1 drops all its messages from 15 to 0 while posteriors saturated at 31 hold no reserve. Found by the reference model after the plan review.
     - high
     - Message magnitudes are limited to 7 (three bits), the reduced quantization of the reference paper. Such blocks then stay decoded, and the check-state records shrink by two bits a lane with the same number of words per slice.
     - ``model/test_model.py`` (converged blocks stay decoded to the iteration limit; it fails with a limit of 15). Bench run ``workload`` runs eight iterations without early stopping.
   * - 13
     - Repetition with each copy limited to ``floor(31/R)`` before the sum: at R = 4 one clean copy of +31 and three noisy copies of -7 sum to -14, where the true sum is +10. The robust modes lose much of their gain on carriers of uneven SNR, and a bit-exact model with the same rule hides it.
     - high
     - The copies are added unlimited in arrival order, copy 0 first, and only the running sum is saturated to 31. ``car_snr`` scales all copies of a carrier alike, so the chip can keep sums below saturation in repetition modes.
     - ``model/test_model.py`` (the case above gives +10, and a saturating order case). Bench run ``repetition`` at R = 4 and R = 8 with one clean copy against noisy copies of the other sign.
   * - 14
     - No rule says when a new code or repetition setting takes effect. A frame in the 4320-bit rate-1/2 code still has blocks in the combining buffer and decoder when software writes the 960-bit rate-5/6 code in the gap before the next frame. A unit that reads the register directly decodes those blocks with the wrong code.
     - high
     - Already handled. ``CODE``, ``REPEAT`` and ``ITER`` are read once for each block when its first LLR is written, and travel with the block to its output. A block spans at least 84 carriers, far more than the input path holds, so every block of a frame has taken its values before the frame's last carrier is taken.
     - Bench run ``reconfigure``, which writes a new code right after a frame's last carrier is taken, while the frame's blocks are still in the block.
   * - 15
     - A ring reset after the node has taken a header and an address: the upstream node holds the data flit, and after reset the node takes it as a header. It then writes a wrong register or absorbs the next packet, since valid, ready and data carry no packet boundary.
     - medium
     - Ring ports get ``ring_in_first`` and ``ring_out_first``, high with a header. After reset the node discards flits up to the next header, and a header in the middle of a packet abandons it. Flits taken before a reset are lost.
     - Bench run ``ring_reset``, with a reset in the middle of a packet, a header in the middle of a packet and stray flits after one.
   * - 16
     - Metal1 rails fed by via stacks straight from TopMetal1 put a Metal5 pad of at least 0.62 um on or next to reserved tracks in three rows of five, so either rails lose supply or the chip's feedthroughs short to it. A rule report that counts only wires would pass.
     - high
     - Already handled. The rails reach TopMetal1 through vertical Metal4 straps and Metal5 straps centred between reserved tracks, so no via pad lies near one. The rule report counts supply straps and via pads as well as signal wire, within the feedthrough's spacing of each reserved track.
     - Rule report, reserved count (0 on the final database of route-2, with 23,403 supply shapes on Metal5 tested). The rule report's fault run places a supply strap 0.1 um from a reserved track.
   * - 17
     - Tie cells shared by count alone, eight loads to a cell: one ``sg13g2_tielo`` net ran 1,054 um and tied five pins of ``cb0`` together with pins of ``pm1``. At the slow corner ``pm1/B_BM[22]`` saw 1.63 ns and ``pm1/A_DIN[13]`` 1.51 ns of slew against the SRAM pins' 0.38 ns limit, and 35 tie nets were longer than 200 um.
     - high
     - Loads on cells are grouped at most eight to a tie cell and no wider than 60 um. SRAM pins keep a tie cell each.
     - Sign-off electrical check on the routed block. The placed count by class is in run place-4 and the plan's size section.
   * - 18
     - Clock trunks guided on Metal3 to Metal5 for every trunk net, to clear an overflow at one SRAM corner: the rule that trunks run on Metal4 and Metal5 is then given up for all 358 trunk nets (1,954 Metal3 guide boxes away from pins at global route), although Metal4 was only 13% used.
     - high
     - Global routing keeps the trunks on Metal4 and Metal5 and falls back to Metal3 only when that leaves overflow, and reports the fallback. The trunk rule is still open, because the detailed router has no per-net layer range.
     - Rule report, trunk count. The fallback line in the global-route log.
   * - 19
     - Reset trees grouped by count alone: one leaf buffer drove eight reset pins spread over 1,371 um, and fanout repair then added ``sg13g2_buf_1`` inside the tree.
     - low
     - Leaf groups are kept within 60 um, like the clock leaves. Recovery slack was positive in both versions (+3.37 ns at worst).
     - Stage reports of recovery in function mode. Sign-off slack check.
   * - 20
     - Shift mode holds both resets inactive, so the reset bypass path (reset pin, test multiplexer, reset pins of the flops) is timed in neither sign-off mode.
     - low
     - Kept. The requirements name only the function and shift modes, the tester holds the resets inactive while it shifts, and the interface specification says so. Function mode times the same reset tree from the synchronizer.
     - Interface specification, scan shift section. Shift-mode constraints.
   * - 21
     - A ``core_rst_n`` pulse shorter than about 70 ns: the core performs a ring access that it had already performed a second time while the ring node captures the first response, and a read response's data flit can mix bits of two values.
     - medium
     - The interface specification requires ``core_rst_n`` to be held low for at least two ``ring_clk`` cycles (80 ns at 25 MHz). The bench's core resets last 339 ns and 1,017 ns.
     - Not covered by a bench run. A simulation of the ring node and register file outside the bench showed the repeat up to 70 ns and none from 74 ns.
   * - 22
     - The clock-leaf step counts the tree builder's dummy loads (``clkload`` cells, whose outputs drive nothing) as tree loads, so a leaf net that carries one is treated as an upper net. Its far sink then gets an extra ``sg13g2_buf_8`` stage instead of a copy of the leaf buffer at the same depth: ``cm1`` ``A_CLK``, 330 um from its buffer, arrived 0.171 ns later than in signoff-4 (2.149 against 1.978 ns), 0.205 ns after the register mean, which takes that time from the ``cm1`` read path.
     - medium
     - Closed, no longer applies. The flow's tree stage is now the hand-built upper tree (run clock-4), which has no clock-leaf step: the tree builder makes every leaf below the taps, the clock gates and the zone buffers, and the step's script is removed. A fix of the step itself, tried in run clock-3, raised the skew at global route from 0.633 to 0.737 ns.
     - Run signoff-9, the clock script's SRAM arrivals, and signoff-17, whose 14 SRAM clock pins lie within the 0.424 ns skew over all sinks.
   * - 23
     - A far group of sinks on opposite sides of its driver is centred on the driver: a new buffer 5 um from its driver adds a stage without shortening any wire (``clknet_5_13__leaf_u_decoder.u_fifo.output_clk``), and a leaf buffer that moved 2 um keeps its far sink more than 150 um away.
     - low
     - Closed, no longer applies, for the reason given under finding 22.
     - Run signoff-9, the tree-stage log.
   * - 24
     - The setup repair that follows the ECO's limit repair begins by removing buffers, judging the new net by its placement estimate. It may remove a buffer that the limit repair put beside an SRAM output (about 0.13 to 0.17 ns on the read path, against 0.11 ns saved at the pin), and the final design repair, working on estimates, would not see the violation again.
     - medium
     - Fixed in the ECO's limit repair. The buffers that it resizes or adds, and the nets that they drive, are marked as not to be touched, as the clock network is, until the pass's timing repairs are done. The marks come off before the route, because the antenna repair cannot connect a diode to a held net. A hold delay cell may still go in front of an endpoint on such a net, because it leaves the repair's buffer in place.
     - Run signoff-9, and the sign-off ``electrical`` check, last in signoff-17 (no pin over a limit at any corner in either mode).
   * - 25
     - The 10% margin is below the gap measured between the flow's extraction and the sign-off command's on SRAM outputs: 63.5 fF in the flow read 71.45 fF at sign-off, 12.5% more. A pin at 57.0 fF in the flow would read about 64.1 fF against 64 fF. Upsizing a buffer also adds 5.6 to 7.9 fF to its driver's net, which is not read again.
     - medium
     - Fixed in the ECO's limit repair. Every net with an SRAM pin takes a margin of 20%. With the sign-off reading 12.5% above the flow's, a flow reading of 80% of the limit reads 90% at sign-off, the same 10% that other nets keep. The repair reads the limits again after each round of edits, so a driver's net that a larger buffer's input capacitance takes within its margin is repaired in the next round, up to three rounds.
     - Run signoff-9, and the sign-off ``electrical`` check, last in signoff-17 (no pin over a limit at any corner in either mode).
   * - 26
     - A pin near a limit on a net driven by an input port finds no cell driver, and the limit repair neither repairs it nor counts it as left.
     - low
     - Fixed at commit 4593a7e: the limit repair reports each net that has no cell driver and counts it as left.
     - The ECO log's limit line. No run has yet had such a net.
   * - 27
     - The hand-built tree has no step after the tree builder that brings a leaf buffer to its sinks. In the tree stage of run clock-4g, 52 of the 82 ``ring_clk`` sinks stood more than 150 um from their leaf buffer, two of them about 1,080 um, with 0.357 ns of slew at ``u_ring_reset.released`` on the placement estimate. That is the clock-slew failure of signoff-4.
     - high
     - Fixed at commit 42a3771: a leaf buffer with a register or SRAM clock pin more than 150 um away moves to the centre of its sinks before the tree is legalized.
     - Run signoff-9, the sign-off ``clocks`` check.
   * - 28
     - The plan splits a clock gate whose registers lie on both sides of an SRAM row, or more than about 300 um apart, by place, and gives the output unit's column gate one copy for each lane group. The flow instead keeps the channel over ``cm0`` empty through placement and drives each zone of a gate's registers from a buffer of its own behind the one gate, and the 31 other gates that span more than 300 um stay whole.
     - medium
     - Kept, with the reason recorded in run clock-4 and in the plan's clock section. The split keeps the netlist as synthesized, so equivalence needs no change. At global route in clock-4g the column gate's 360 registers spread 0.109 ns and no other gate's more than 0.108 ns, all inside a tree skew of 0.253 ns. Gate copies would be a post-freeze RTL change with no measured gain.
     - Run signoff-9, the clock script's gate listing.
   * - 29
     - The hand-built tree has 614 trunk nets in clock-4g against the tree builder's 370 in signoff-8, and its routed trunk count was 1,541 and 1,547 in the trials (runs clock-2 and clock-3). The flow's detailed route still has no per-net layer range, and routing the trunk first did not finish (run route-3).
     - medium
     - Open, in the pending list with the figure of the release run.
     - Rule report.
   * - 30
     - The channel blockage and the step that kept clock buffers out of the channel both started at ``cm2``'s west edge, so they also covered the strip over ``pm1`` and the top of the gap between ``pm1`` and ``cm0``. With registers in the channel (run clock-4f) the step moved 8 leaf buffers to the channel's east end, leaving leaf wires up to 719 um.
     - low
     - Fixed at commit 42a3771: the blockage starts at ``cm0``'s west edge, and the step is removed, since placement leaves no register in the channel.
     - Placement log.
   * - 31
     - Registers of a small zone group are moved to the nearest larger group without regard to their paths: ``rows[0..3][12..13]`` moved from over ``pm1`` to the lane channel in clock-4g.
     - low
     - Kept. The tree stage's setup on the placement estimate was +0.144 ns after the move, and the repairs that follow see the new wires.
     - Tree-stage report.
   * - 32
     - Group balancing only adds delay, so the insertion delay is set by the latest group, and both trims in the tree stage still moved late groups up a level, which had made the latest sinks later at global route (runs clock-3b and clock-4b). The trim on the stage's global route also ran without new parasitics after the balancing.
     - low
     - Fixed in part at commit 42a3771: the tree stage's trims delay early groups only, and the trim on its global route reads fresh parasitics. The target is not bounded.
     - Clock script, insertion delay.
   * - 33
     - The clock script's gate listing merged SRAMs into rows by their lower edge, so a gate with sinks below ``cm0`` and in the channel over it was not marked as lying on both sides of an SRAM.
     - low
     - Fixed at commit 42a3771: each SRAM is tested on its own.
     - Clock script's gate listing.
   * - 34
     - A register tap left with one sink would be dropped like a gate tap, and ``clock_groups`` would then look for a buffer output on a register. A tap left without sinks stayed as a buffer driving nothing.
     - low
     - Fixed at commit 42a3771: only a tap with a single clock gate is dropped, and an empty tap is removed.
     - Tree-stage log.
   * - 35
     - When the ECO's antenna rounds ended early, with no antenna violation and no driver that could be split, the pass left the loop after removing the fillers and before placing them again, so it would have saved its block without filler cells.
     - high
     - Fixed at commit 551c2ca: the rows are filled and connected before the loop ends.
     - No run has yet taken that path.
   * - 36
     - The third clock slew miss of signoff-10 was not a ring clock register but ``u_input_path.u_handoff.pm_write_data[13]``, alone on a tree net that also drives six buffers, across an SRAM row on 1,548 um of wire (191 ps at the typical corner, 219.84 ps in signoff-12). The leaf split measures only the spread between sinks and cannot see it.
     - high
     - Fixed at commit 551c2ca: registers on a net that also drives two or more clock cells move behind an ``sg13g2_buf_8`` of their own (10 nets on route-5's block).
     - Run signoff-13, the sign-off ``clocks`` check.
   * - 37
     - A clock net counts as trunk only if it drives no sink, so a net that drives the next buffer level and a register is a leaf, and its wire below Metal4 is not counted: ten nets on route-5's block drive two or more clock cells and one to three registers.
     - medium
     - Fixed in part at commit 551c2ca: such nets lose their registers and become trunk nets that the rule report counts. Nets with one clock cell and registers stay leaves. The ECO routes the changed nets without a layer floor, so the rule count can rise (finding 43).
     - Rule report of signoff-13.
   * - 38
     - The trunk-first route checks the trunk's antennas only at the start of each round, its route check asks only that each trunk net has some wire, and its trunk count is printed but not enforced.
     - medium
     - Kept while the trunk-first route is a trial. The sign-off command's antenna, routing and LVS checks judge the final database, and the rule report counts the trunk.
     - Sign-off command and rule report of signoff-13.
   * - 39
     - Clock nets stay held while ``repair_antennas`` runs, and it stops the pass on a held net (ODB-0373, seen in an earlier ECO trial). The leaf split reroutes long ring clock leaves inside the pass, which makes this likelier.
     - high
     - Fixed at commit 551c2ca: the clock nets are opened around each ``repair_antennas``.
     - ECO logs of signoff-13.
   * - 40
     - The flow now counts fanout without antenna diodes, as the sign-off command does, while Liberty counts a diode as one load and ``repair_design`` still does. Diodes are never removed, so they accumulate (452 in signoff-10 against 305 in signoff-8), and a Liberty-based check at chip level flags nets that sign-off passes.
     - low
     - Kept: the sign-off command's electrical check notes that antenna diodes count as capacitance and not as fanout. The integration notes say so.
     - Sign-off ``electrical``.
   * - 41
     - The ECO comment gave GRT-0304 as the cause of RSZ-0074 in signoff-9's fourth pass, but the error came on another net, after the shift-mode repair, and the repair after a caught error is left unfinished.
     - low
     - The comment now says that the cause is not known. The pass's extraction and the later passes or sign-off judge what the repair left.
     - Extraction summary of each pass.
   * - 42
     - Run route-5's record labelled final wire lengths and via counts as those of the first route.
     - low
     - Fixed in the record.
     - Router logs of route-5 and signoff-9.
   * - 43
     - No ECO pass had run on a trunk-first block, and a trunk net whose pins change in a pass gets new guides down to Metal1 in the incremental global route, so it loses its Metal4 floor.
     - medium
     - Fixed in part at commit d9bc006. Signoff-13's 68 shapes were on three trunk nets whose pins had not changed: the ECO's detailed routes gave them new wires, and in the second pass they ended without wire and were guided on Metal1 to Metal3 (finding 49). Each ECO detailed route now runs with the guides of the wired trunk nets cleared, so the router leaves their wires as they are. A trunk net whose pins do change is still routed without the floor.
     - Rule report of signoff-14.
   * - 44
     - The trunk-first route moves trunk cells off the Metal4 straps after the trim, and the legalizer displaced other cells by up to 28.4 um, while skew is measured only after the route.
     - low
     - Kept for the trial.
     - Clock script of signoff-13.
   * - 45
     - The leaf split applies to every clock, so a later ``core_clk`` leaf over 600 um would get a buffer stage with only a log line to show it.
     - low
     - Kept. Every split is printed with its net, and the clock script measures the result.
     - Clock script.
   * - 46
     - The route mode is not part of the routed stage's state, so a default build after a ``TRUNK_FIRST=1`` build keeps the trunk-first ``8_route.odb``.
     - low
     - Fixed at commit d15e84f: the setting is written to ``build/flow/route_mode.txt`` only when it changes, and the routed stages depend on that file. The trunk-first route is the default.
     - None; a make dry run with each setting.
   * - 47
     - After a failed build, ``full_signoff.sh`` overwrote the command's "not run, the build failed" with "no verdict line".
     - low
     - Fixed: the verdict is read only when the command ran.
     - None; the summary line only.
   * - 48
     - With the split at global route, the trial of commit d15e84f ended ``7_groute`` 2.655 ns short on global-route parasitics (TNS -200.23 ns). The route after the repairs detoured the net of a ``sg13g2_nor2_1`` to 0.332 pF and 4.25 ns of slew, which the repairs before it had not seen, and nothing after that route repaired it.
     - high
     - Fixed at commit b644fe3: a limit step in a session of its own routes afresh, runs ``repair_design`` and routes again when it changes a cell. In the same session as the repairs, that ``repair_design`` stopped with EST-0104.
     - Trial of ``7_groute`` on signoff-13's ``7_groute_trim``, and signoff-14.
   * - 49
     - ``flow/unrouted.tcl`` guides a net without wire on Metal1 to Metal3 only. In signoff-13's second ECO pass three trunk nets were left without wire after the antenna round and were routed there, which gave the 68 shapes.
     - medium
     - Fixed in part at commit d9bc006: the trunk's guides are cleared before that route too, so the router leaves the trunk's wires alone. A trunk net that has lost its wire is still guided on Metal1 to Metal3, and each pass's trunk count and the rule report show it.
     - Trunk count of each ECO pass in signoff-14.
   * - 50
     - The split kept the group nearest the driver on the leaf, so a split ring clock leaf drove one new buffer about 1,400 um away and three registers. The wire to that buffer is trunk wire, but the net counts as a leaf and is routed without the floor.
     - medium
     - Fixed at commit d9bc006: every group of a split leaf moves behind a buffer of its own, so the leaf drives buffers only and becomes a trunk net.
     - Split log of the trial of ``7_groute``.
   * - 51
     - With the trunk's guides cleared, the router cannot move a trunk wire to clear a conflict with a new cell's wires, and the ECO prints its router violation count without stopping on it.
     - medium
     - Kept. The sign-off command's routing and DRC checks judge the final database. In the first ECO trial on route-5's block the pass's detailed route ended with 0 violations.
     - ECO trial on route-5's block, sign-off DRC of signoff-14.
   * - 52
     - ``7_groute.odb`` did not depend on ``flow/clock_leaf_split.tcl`` and ``flow/fanout_tree.tcl``, which its step now reads.
     - medium
     - Fixed at commit d9bc006.
     - None; the build rules.
   * - 53
     - The trunk-first route became the default while findings 38 and 44, kept for the trial, still stand, and a non-zero trunk count at ``8_route`` does not stop the build.
     - medium
     - Kept. The rule report in ``make signoff`` fails on any trunk shape, and the sign-off command's antenna, routing and LVS checks judge the final database.
     - Rule report of signoff-14.
   * - 54
     - Antenna diodes that the trim step put on a leaf stay on it when its registers move, and the trunk route must reach them.
     - low
     - Kept. The diodes' Metal1 pins lie within the rule report's pin-access radius, and the trunk-first route of route-5 reached such pins without violations.
     - Rule report and router violations of signoff-14.
   * - 55
     - The route mode file was written while make read its rules, so a dry run or another target with ``TRUNK_FIRST=0`` rewrote it and the next default build routed again.
     - low
     - Fixed at commit d9bc006: the file is a forced rule that rewrites it only when the setting changes, and only a build that needs the routed stages runs it.
     - None; a scratch make test.
   * - 56
     - ``keep_trunk_wires`` counted trunk nets that had no guides as cleared, and it used the trunk traced at the start of the pass, which leaves out nets that become trunk nets during it.
     - low
     - Fixed at commit d9bc006: the trunk is traced again before each route, and only nets with guides are counted.
     - ECO logs of signoff-14.
   * - 57
     - A trunk net handed to the main route keeps its wire and its global-route guides. In the set-aside repair its detached wire was rebuilt from those guides, the repair stopped with an error, and the 628 trunk wires still to be attached stayed detached. On a copy of signoff-18's ``8_route_first.odb`` with ``clknet_3_3_0_ring_clk`` in that state, the repair failed and 628 trunk nets were left without wire. No recorded build handed a net over with 0158076.
     - high
     - Fixed at commit 90d0922. Only trunk nets without guides, which the trunk step laid and no later route touches, are set aside. A trunk net with guides is repaired with the other nets. Every wire is attached again before an error is raised.
     - The same case on the fixed script: no error, 659 wires set aside and back unchanged, 0 trunk nets without wire, 0 trunk shapes below Metal4.
   * - 58
     - The trunk step's own antenna repair runs while only the trunk has wire, and it built a wire from the global guides of every other net: on a copy of signoff-18's ``8_route_trunk.odb`` one call placed no diode and the nets with wire went from 660 to 42,817. The step runs only when the trunk route leaves an antenna violation, which no recorded build has had.
     - high
     - Fixed at commit 90d0922. The other nets' guides stand aside for that repair and come back after it.
     - The same case on the fixed script: 660 nets with wire before and after. With the antenna ratio lowered to 50 on a copy of signoff-19's ``7_groute.odb``, the step repaired 6 violations and then 1, and every reroute left 660 nets with wire and 0 router violations.
   * - 59
     - After the trunk step, every repair sets the trunk's wires aside, so an antenna violation left on a trunk net by the trunk step's last reroute could never be repaired, and the later rounds would each cost a detailed route.
     - medium
     - Fixed at commit 90d0922. The trunk step checks its antennas after its last reroute too and stops the build on any violation left on the trunk.
     - The lowered-ratio test above: 1 violation stayed after two repairs, and the step stopped with an error without saving.
   * - 60
     - The retry's ``catch`` also took router errors, after which the other nets' guides were never put back and the stage was saved.
     - medium
     - Fixed at commit 90d0922. ``route_trunk_alone`` restores the guides before any error goes on and raises open trunk nets with the error code ``TRUNK_OPEN``, which is the only error that the retry and the ECO's trial route catch.
     - A test session with the router replaced by stubs on a copy of signoff-18's ``7_groute.odb``: a router error goes on with all 46,923 guided nets' guides back, and open nets are caught by their code.
   * - 61
     - After a retry the trunk step printed the first route's violation count (33 for route-9's net, where the retry read 0).
     - low
     - Fixed at commit 90d0922 where the retry routes every net, and at commit 70403f7 where it leaves one open (finding 64).
     - A test session with a stubbed router (finding 64).
   * - 62
     - The ECO counted and compared the trunk as traced at the start of the pass, so a leaf that the pass turned into a trunk net was left out of the pass's count while the rule report counts it.
     - low
     - Fixed at commit 90d0922: the trunk is traced again before the count, and the pass names nets that joined it.
     - None; no recent pass has split a leaf.
   * - 63
     - signoff-18 rebuilt the flow files of signoff-17 on the same thread count, and its main detailed route found 11 antenna violations after its first round where signoff-17's found 13, although run repeat-1 had recorded one full route repeating bit for bit.
     - low
     - Kept. The README and the records say that a rebuild can give other routed figures, and each document quotes its own run.
     - Runs signoff-17 to signoff-21 and repeat-1. Five clean builds gave two outcomes of the main route: 13 violations after the first round in signoff-17, signoff-20 and signoff-21, and 11 in signoff-18 and signoff-19.
   * - 64
     - When the retry left a trunk net without wire, ``TRUNK_OPEN`` was raised before the retry's count was kept, so the stage still printed the first route's count. A stubbed router that wrote 3 violations and then 1, and left the net open, made the stage print 3.
     - low
     - Fixed at commit 70403f7: the error code carries the count, and the retry takes it from there.
     - The same stub on the fixed script, on a copy of signoff-19's ``7_groute.odb``: the stage printed 1.
   * - 65
     - The ECO clears the guides of every wired trunk net before each route, those that the main route or a pass laid too. From then on the set-aside repair took such a net for one laid by the trunk step and set it aside, so its antenna violations were counted in every later round and never repaired. On a copy of signoff-19's ``8_route_first.odb`` with the ratio lowered to 50, a trunk net in that state kept its violation and got no diode.
     - medium
     - Fixed at commit c7c5aea. A trunk net without guides that a ``check_antennas`` report names is guided over the box of its pins on Metal4 and Metal5 and repaired with the other nets, and the next route lays it again. The first fix, at commit 70403f7, asked ``ant::check_net_violation`` instead, which crashed in the first ECO pass of run signoff-20.
     - The same case on the script of commit 70403f7: 6 such nets were guided and repaired, the net under test got 3 diodes and no violation, and the other 654 wires were set aside and attached again. On the script of commit c7c5aea, in a fresh session as the ECO calls it, the same 6 nets were guided and repaired, and under the kit's rules all 660 wires were set aside.
   * - 66
     - ``repair_antennas`` leaves the cells whose gates it protects PLACED. In the trunk step these are FIRM trunk cells, which the next legalization could move from under their trunk wires. With the ratio lowered to 50 on a copy of signoff-19's ``8_route_trunk.odb``, 8 of 2,394 trunk cells became PLACED. None moved in that test.
     - low
     - Fixed at commit 70403f7. Every repair beside the trunk records the trunk cells' placement status and gives it back after the repair.
     - The same case on the fixed script: 2,394 trunk cells FIRM after the repair and after legalization. The whole trunk step with the ratio lowered gave back the status of 8 cells after its first repair and 1 after its second.
   * - 67
     - The metal revision is drawn on a rebuild. Five clean builds of one commit gave two routed outcomes, and the ECO passes' routes do not repeat even from identical input, so a rebuild's diodes, hold cells and sizes can differ from the released base. The new metal would then fit no wafer that was made, while the frozen check, LVS and DRC all pass.
     - high
     - Release 1.3's final database is archived in the repository, compressed, with the sha256 of the decompressed database and a manifest of its run and commit (``make archive``). The ECO script starts from the archive, stops when it differs from the sha256, and ``[frozen]`` compares the revision with it.
     - ``make check-archive-fault`` (one byte changed in a copy of the archive) and the ECO script's checksum stop in ``make m1-faults``.
   * - 68
     - A spare scan flop with its clock tied low is an unclocked register pin to ``check_setup``, which the command's constrained check and CI's check fail. The stitcher, the floorplan check and the scan shift simulation take every scan flop for a chain member and stop. Under dont_touch the flop stops the tree builder.
     - high
     - The spare flop hangs on ``core_clk`` and the tree builder clocks it from the nearest leaf. Its data, scan data, scan enable and reset are tied low, so it stays in reset. It is fixed, not dont_touch. The scan scripts skip ``spare_*`` flops by name and print the count.
     - The trial's first placement had the flops' clock pins open (their pin type is CLOCK), and the command's structure check named 130 undriven pins. The floorplan check and the scan shift simulation print "130 spare flops skipped by name"; ``make scan-sim-fault`` puts a spare flop on a chain and fails; the clock script counts the spare flops among the sinks and fails on one without an arrival (``make check-spare-faults``).
   * - 69
     - Once ``FAILS`` or ``DROPS`` saturates, only ``core_rst_n`` clears it, and that reset drops every block in flight and the configuration. Firmware again cannot tell a failed link from a healthy one.
     - medium
     - A write of any value clears ``FAILS`` or ``DROPS``. An event in the cycle of the clearing write is counted, so the register reads 1. The fix takes about 50 gates, so the groups by the register block must hold them.
     - The patched bench's ``registers`` run (saturation of ``DROPS``, clearing writes, drops beside clearing writes) and the long run ``fails_long`` outside the sign-off bench (``FAILS`` held at 65,535). The connection list uses 79 spare cells, at a median of 55 um from the cells they serve and at most 303 um, by its own comments (commit 63158f0, run signoff-27); run metal-1's list used 80 at a median of 44 um, before the spares were taken by side of a ``ring_clk`` spine (finding 82).
   * - 70
     - 2% of the placed count (about 64 groups, 200 um apart) leaves about 1 mm2 of logic up to 145 um from a group, and its tie cells (about 350) were not counted.
     - medium
     - The budget comes from the reach: about 100 groups and their tie cells, denser by the control units. The plan's size section gives the derivation and the counts.
     - ``make spare-report`` on the placed and final databases gives the largest distance and the cells beyond 100 um, and the spare cells of each kind within 150 um of each control unit.
   * - 71
     - The greedy cover stops when the best place covers fewer than ten cells, and its candidates lie on every tenth row at 40 um steps, so isolated cells stay beyond 100 um where a group would fit. On signoff-22's ``3_spare`` the 130 groups leave 173 cells beyond 100 um, and a site-by-site search gives 130 of them a group within 100 um with about 40 more groups. ``wire4250`` on the west edge is 265.8 um from a group on ``5_place``, and a group fits 20.4 um from it.
     - medium
     - Kept in release 1.3, whose base is on masks once released. The reach of 100 um is open, and the spare report fails on it (finding 73). The next base change can cover the remaining cells one by one after the greedy pass, at about 40 more groups.
     - ``make spare-report`` on signoff-22's databases (see its record), and the pending row ``spares-reach``.
   * - 72
     - ``u_output_unit`` keeps 22 column registers in the 40 um east gap of the middle SRAM row, and 5 of its cells lie beyond 150 um of every group, the farthest 242.7 um. The stage counts the unit's groups from the median of its 517 flops, 724 um east of those registers, so it reports the unit as served.
     - medium
     - Kept in release 1.3, with finding 71. A group of the same cells on four rows, about 27 um wide, fits the 32 um of rows in the gap, and each unit can be judged by its farthest cell.
     - The spare report judges each control unit by its farthest cell (finding 73) and fails for ``u_output_unit``.
   * - 73
     - The spare report printed the reach and the per-unit counts but failed on neither: on signoff-22's ``5_place`` it printed 299 cells beyond 100 um and ended in PASS, and a database without the groups near a control unit would pass too.
     - medium
     - Fixed: the report fails on a logic cell beyond 100 um, and on a control unit with fewer than ten groups within 150 um or with a cell beyond 150 um of every group.
     - ``make check-spare-faults`` removes the groups round ``u_ring_node`` from a copy and the report fails naming the unit.
   * - 74
     - The tree stage's move of clock buffers across SRAM rows judges a buffer by the point made of its loads' median x and median y, which can lie inside an SRAM when no load is across one. In signoff-22 ``clkbuf_3_2_0_clknet_trunk_lane_1`` was moved over ``pm1`` and back into it in the step's passes, and only the legalizer put it below the row again. The placement after the last legalization is not checked.
     - low
     - Kept in release 1.3: in signoff-22 every buffer ended on its loads' side, and a change would alter the base's tree. The next change of the tree stage can move buffers from the leaves up, judge a buffer by the side of most of its loads, and check again after the legalization.
     - The arrivals at global route in signoff-22's record.
   * - 75
     - The comment on spares in ``signoff/rxfec.toml`` said that structure, equiv and rtl had passed on the placed trial database, but equiv and rtl passed only on the first trial, whose spare flops had no clock yet, and that output was not kept.
     - low
     - Fixed: the comment says what each trial showed, and the release run judges all three.
     - signoff-22's structure, equiv and rtl.
   * - 76
     - The checksum file was taken from beside whatever ``M1_BASE`` named, so another database with its own checksum file passed the checksum, the frozen check (whose start is the database that the script unpacks) and the clock goals.
     - medium
     - Fixed: ``M1_BASE_SHA256`` names release 1.3's recorded checksum whatever ``M1_BASE`` is.
     - ``make m1-faults`` (checksum case) on the archive.
   * - 77
     - The ECO routes 33 nets beside the change again, with their pins unchanged, and leaves them out of the wire comparison. Four scan-enable nets, two register D nets and a ring crossing bit are among them. The work order asks that every other net keep its wires.
     - medium
     - Kept and stated: with those wires held the router could not reach the pins that the change joins (run metal-1). The nets are named in the connection list as ``reroute`` lines, and the README lists the deviation as open. Their timing is judged by the revision's sign-off run.
     - signoff-27's timing and crossings checks passed on the revision.
   * - 78
     - The ECO script's stops had been shown failing only on the stand-in base, not on release 1.3's archive.
     - medium
     - Fixed: ``make m1-faults`` run on the archive.
     - ``make m1-faults`` on the archive at commit 4debb22 (record of run metal-1): every stop seen on its bad input.
   * - 79
     - Releasing a used spare's tie net from dont_touch frees the tie pins of the unused spares on the same net (162 pins), which a later revision's repairs could then touch.
     - low
     - Kept: no step after the ECO repairs the revision. A second revision must start from its own archive and check them.
     - None.
   * - 80
     - The record of run metal-1 and finding 69 gave the spare count of an earlier list (77 and 68 spares) where the list of commit b0cead1 joins 78.
     - low
     - Fixed in both.
     - None.
   * - 81
     - The revision's setup margin is +0.033 ns, and its route does not repeat, so a rerun can miss.
     - low
     - Kept: the revision's sign-off run judges its own routed database. If a rerun misses, the revision's final database is archived as release 1.3's was.
     - signoff-25: setup +0.033 ns on the revision's own route.
   * - 82
     - The ECO keeps other nets' wires, clock leaves among them, but not their neighbours: a net that it routes may run beside an unchanged clock wire and delay it by coupling. In signoff-25 ``net13116`` runs beside ``u_ring_node``'s ``ring_clk`` leaf ``clock_leaf_groute_net_1`` (1.32 fF of coupling where the base has none), whose two sinks are ``ring_clk``'s latest and arrive 3.7 ps later at the slow corner.
     - medium
     - Fixed in three steps. The scratch route closes the tracks beside clock wires on Metal3 to Metal5 to the changed nets, one track on either side and four on Metal4 (Metal2 stays open, because obstructions there left shorts that the router did not clear). The connection list takes each spare on the side of the leaf's parent net's Metal4 spine (x = 706 um over the register block, about 2.4 mm of wire from its driver) where the pins that it serves lie, and none within 25 um of the leaf buffer, so that only the few nets that must cross the spine do.
     - signoff-25's and signoff-26's goals check failed (0.003719 and 0.000912 against 0.0005); signoff-27's passed (0.000263 against 0.0005).
