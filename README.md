# Almandine-RXFEC

Almandine-RXFEC is the receive FEC path of a G.hn powerline modem: a max-log demapper for BPSK to 4096-QAM carriers, a repetition combiner, and a layered min-sum LDPC decoder with 20 check-node lanes for the 960- and 4320-bit quasi-cyclic codes at rates 1/2, 2/3, 5/6, 16/18 and 20/21. Decoded bytes leave on a 32-bit valid/ready stream, and the block is configured over a register ring on its own clock. It is one flat level, `rxfec`, on IHP SG13G2 with ten kit SRAMs, built for 118 MHz at the slow corner.

![Routed rxfec](runs/rxfec_routed.png)

The picture shows the final database of run signoff-17, the build of release 1.2 (commit 0158076), with cells in blue, SRAMs in grey and the clock nets' wires drawn by layer (Metal4 orange, Metal5 violet, lower layers black). The north row holds the combining buffer, the input row the bit-allocation table and one check memory, and the middle and south rows the posterior and check memories around the lane channel. The northeast corner is kept out for the chip's fuse bank, and the channel between the middle row's east memory and the input row's east memory is left empty for the clock tree.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, extracted | 118 MHz (8.474 ns) | +0.093 ns in function mode, +6.513 ns in shift mode; reset recovery +3.70 ns | [signoff-17](runs/signoff-17.rst) |
| Hold, both corners, extracted | met | +0.038 ns at the fast corner, +0.133 ns at the slow corner, in both modes | [signoff-17](runs/signoff-17.rst) |
| Decoded throughput, 4320 bits, rate 1/2, 8 iterations | 35 Mb/s (at most 14,565 cycles a block) | 46.0 Mb/s (`block_cycles` 11,079) | [signoff-17](runs/signoff-17.rst), bench run `workload` |
| Check-node lanes | 12 to 20, planned 20 | 20 | [synth-1](runs/synth-1.rst) |
| Size | about 31,000 placed cells | 47,727 placed cells and 10 SRAMs, above the estimate (see Size) | [signoff-18](runs/signoff-18.rst) |
| Outline | the die frozen at RTL freeze | 2,556.48 x 1,704.78 um, 56.5% utilization routed | [signoff-18](runs/signoff-18.rst) |
| Keep-out, pins, macros, reserved Metal5 tracks, chains | as the plan | every item of the floorplan check passes on the run's placed database | [signoff-17](runs/signoff-17.rst) |
| Bench coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | [signoff-17](runs/signoff-17.rst) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | [signoff-17](runs/signoff-17.rst) |
| Clock slew | 150 ps | 96.7 ps on the worst register clock pin at the typical corner in release 1.2; 79.1 ps in release 1.1 | [signoff-17](runs/signoff-17.rst), [signoff-8](runs/signoff-8.rst) |
| Slew, capacitance and fanout | the kit's limits | no pin over at any corner in either mode | [signoff-17](runs/signoff-17.rst) |
| Antenna ratios | the kit's rules | no net over | [signoff-17](runs/signoff-17.rst) |
| Insertion delay and skew of `core_clk`, all sinks, extracted | at most 3.0 ns and 0.6 ns (aims 2.8 ns and 0.5 ns) | 2.676 ns and 0.424 ns at the slow corner in release 1.2, within the aims; 1.265 ns and 0.291 ns at the fast corner; 2.505 ns and 0.855 ns in release 1.1 (skew failed) | [signoff-17](runs/signoff-17.rst), [signoff-8](runs/signoff-8.rst) |
| Static IR drop | 3% per rail | 0.13% on the worst rail (VDD; VSS 0.12%), fed over the block's TopMetal1 pins | [signoff-17](runs/signoff-17.rst) |
| Power on the workload | reported | 97.9 mW at the typical corner (clock 20.9 mW, SRAMs 37.6 mW) | [signoff-17](runs/signoff-17.rst) |
| Rule report: clock trunk layers, padding, reserved tracks | zero | 0 trunk shapes below Metal4 outside 2 um of a pin, 0 padding, 0 reserved-track shapes in release 1.2; 1,017 trunk shapes in release 1.1 (failed), 154 in the trial route-7 and 55 in signoff-16 | [signoff-17](runs/signoff-17.rst), [signoff-8](runs/signoff-8.rst), [route-7](runs/route-7.rst), [signoff-16](runs/signoff-16.rst) |
| DRC and LVS | clean | DRC 0 markers with the kit's 862 rules (density not checked); LVS clean | [signoff-17](runs/signoff-17.rst) |

The figures come from one `make signoff` run in a clean clone of commit 0158076 (run signoff-17), the build of release 1.2, where the sign-off command's verdict was SIGNOFF PASS, and the same build judged with `--release`, also SIGNOFF PASS. The size and outline rows give run signoff-18, a rebuild of release 1.2's flow files in a clean clone of commit c513d35, since signoff-17's databases were not kept for the count by class; the sign-off command's verdict on signoff-18 was cut off when the machine was shut down during its DRC, after every other group had passed. The fast-corner clock figures come from the clock script run on signoff-17's final database after the run.

## Status

Closed: the interface specification with the outcome of every meeting of requests, the plan and its review table (66 findings), the bit-exact reference model with the code tables, the full RTL with all ten SRAMs, the self-checking bench (12 runs, all pass), coverage and mutants, constraints for `func` and `shift`, and the flow from synthesis to the GDS with up to four scripted ECO passes, the views and the hand-off folder. Release 1.1 (run signoff-8) and release 1.2 (run signoff-17) are signed off by the sign-off command.

Since release 1.1 the flow builds the upper clock tree by hand (runs clock-1 to clock-4). Placement keeps the channel between `cm0` and `cm2` empty, the output unit's column gate drives one buffer for each zone of its registers, and far leaf buffers move to their sinks. On the final databases of signoff-10 and signoff-12 the clock script read 0.394 ns of skew and 2.639 ns of insertion delay over every `core_clk` sink, against 0.855 ns and 2.505 ns in release 1.1, within the aims of 0.5 ns and 2.8 ns. Neither run has a verdict. The sign-off command failed both on clock slew at the typical corner, first on ring clock registers behind a leaf buffer set halfway between register groups 843 um apart, then on a `core_clk` register hung alone on a tree net of six buffers. The ECO passes now split clock leaves that span more than 600 um and move registers off nets that also drive clock cells. In signoff-12 one net made by that split got no wire, which the routing, LVS and parasitics checks caught. Each ECO pass now guides and routes any net left without wire and stops if one stays open. The ECO passes also count fanout as the sign-off command does, without antenna diodes, which ends the idle antenna rounds of signoff-9.

The clock trunk is routed alone first (run route-5, the default since commit d15e84f, and `TRUNK_FIRST=0` routes every net in one session): the trunk's nets are routed on Metal4 and Metal5 in a session of their own, their guides are cleared, and the rest is routed in a new session, which leaves a net without guides as it is. Route-5's routed block had 0 trunk shapes below Metal4, 0 router violations and 0 antenna violations, against 1,451 trunk shapes in signoff-9. Run signoff-13 took that block through the ECO passes and the sign-off command, in a clone that was fast-forwarded during its ECO passes, so it is not a build of one commit. Its final database met setup by 0.031 ns and fast hold by 0.050 ns on the flow's extraction, read 0.416 ns of skew and 2.671 ns of insertion delay, and had SIGNOFF PASS (29 passed), with 393 trunk shapes after the ECO passes.

Since then the leaf split runs at global route, before the trunk-first route, so the nets that lose their registers are routed as trunk (325 of signoff-13's shapes), and a limit step in a session of its own repairs what the last global route breaks (run route-6). Signoff-14, the first `make signoff` of one commit with these changes (commit b644fe3), failed in its first ECO pass on RSZ-3009 in the resizer's hold repair, and its trunk route had left one ring clock trunk net with 33 shorts over `pm0`, because its global route ran round the SRAM below Metal4. The trunk step now hands such a net to the main route, and the ECO goes on after RSZ-3009. Run route-7 continued signoff-14's global route with both fixes (see Open for its figures). The trunk still loses wire in the ECO's antenna rounds. In route-7's first pass six trunk nets lost their wires inside the antenna repair, for a cause not yet traced, and the step for nets without wire routed them below Metal4.

The bench bounds the carrier stalls of every code by the writer's rate that the model tables. Findings 35 to 56 of the review table came from two readings of the trunk-first route, the leaf split and the ECO changes by readers who had no part in them, and each is fixed or kept there with its reason.

The detailed router does not repeat its ECO route at a pinned thread count, even with the machine idle, although its input is bit-identical (run repeat-1). A rebuild at the same commit can therefore give other routed figures, and these notes quote each named run's own figures.

Since route-7 the trunk step routes a trunk net in violation again over the box of its pins on Metal4 and Metal5 before it hands the net to the main route (run route-9), and every antenna repair after the trunk step sets the trunk's wires aside and attaches them again after it (run route-10), since the repair took the wires of trunk nets it did not repair. Signoff-16 (commit 9c1cb42), which had the first fix and not the second, counted 55 trunk shapes after its ECO's antenna rounds, and the machine was shut down before its command gave a verdict. Signoff-17 (commit 0158076), with both, kept all 660 trunk wires unchanged through the ECO passes and gave SIGNOFF PASS with every step of the summary passing: 0.424 ns of skew and 2.676 ns of insertion delay over every `core_clk` sink at the slow corner, and 0, 0 and 0 in the rule report. It is release 1.2.

After release 1.2 an eighth reading of the review table, of the trunk step's retry and the set-aside antenna repair, found faults on paths that neither signoff-17 nor signoff-18 took: a trunk net handed to the main route lost its wire in the set-aside repair, the trunk step's own antenna repair built wires for every other net from their global guides, and a router error or an open net in the trunk route was not raised with all guides restored (findings 57 to 62). Commit 90d0922 fixes them, with tests on copies of signoff-18's databases. Signoff-18, a rebuild of release 1.2's flow files, read 0.428 ns of skew and 2.685 ns of insertion delay, and its sign-off command was cut off during DRC. Signoff-19, a clean-clone `make signoff` of commit 16f960b with those fixes, gave SIGNOFF PASS with every step of the summary passing, and repeated signoff-18's routed figures (0.428 ns and 2.685 ns, 47,727 placed cells, 0 trunk shapes). A ninth reading, of commit 90d0922, found three more faults on paths that no build has taken (findings 64 to 66): a trunk net that the main route or an ECO pass laid was set aside from every later antenna repair, repairs left trunk cells free to move, and an open net after the retry kept the first route's count. Commit 70403f7 fixed them, with tests on copies of signoff-19's databases, but its check of a trunk net's antennas crashed the first ECO pass of signoff-20 (signal 11 in `check_net_violation`, in a session that had not yet run `check_antennas`). Commit c7c5aea reads the nets in violation from a `check_antennas` report instead. Signoff-21, a clean-clone `make signoff` of commit c7c5aea, gave SIGNOFF PASS with every step of the summary passing, and repeated release 1.2's figures: 0.424 ns of skew and 2.676 ns of insertion delay, setup +0.093 ns and fast hold +0.039 ns, and 0 trunk shapes. On signoff-18 the routed arrivals were 1.321 times the global-route ones less 0.509 ns, with 0.060 ns of scatter (run clock-5): with the trunk routed first, a global-route skew near 0.28 ns gives 0.5 ns routed. Five clean builds on the same thread count gave two outcomes of the main detailed route: 13 antenna violations after its first round in signoff-17, signoff-20 and signoff-21, and 11 in signoff-18 and signoff-19, each outcome with its own routed figures (run repeat-1).

Open:

- The clock script lists 32 clock gates whose sinks lie across an SRAM or more than 300 um apart, among them the output unit's column gate (360 sinks). In signoff-17 their sinks' arrivals stay within the skew above (the column gate's from 2.463 to 2.628 ns), so none was split or given a placement region.
- The command's own `clock_skew_ns` figure is 0.536 ns in signoff-17 and signoff-21 and 0.641 ns in signoff-19, where the clock script reads 0.424 ns, 0.424 ns and 0.428 ns over all sinks. The command sets no limit on that figure, and what it measures was not traced. OpenSTA's `report_clock_skew` reads 1.52 ns on signoff-19, because it pairs register clock pins with the column gate's clock pin and adds the clock uncertainty. The specification's measure is the spread of arrivals over every sink, which is what the clock script reports.

A stricter form of the kit's antenna deck, which gives no credit for a diode on the net, run outside the flow on the GDS of signoff-7 and signoff-8, marks two gates at ratios of 200.5 to 201.4 against its 200: one inside the posterior memory `pm2` and the input of one output buffer. The sign-off command's antenna check and the kit's deck as it stands pass both. They are not repaired.

## Release

The landed repository carries no tags, so each release is named by its commits.

Release 1.2 is built and judged by one `make signoff` run in a clean clone of commit 0158076 (run signoff-17). The sign-off command's verdict was `SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every step of the summary passed, so release 1.2 is signed off by the sign-off command. Every target of the clock closure is met: the `core_clk` skew (0.424 ns) and insertion delay (2.676 ns) over all sinks at the slow corner, and 0 trunk, 0 padding and 0 reserved-track shapes in the rule report. Commit f42b17b then recorded the run in `runs/signoff.csv` and dropped the trunk row from `signoff/pending`, and `signoff run signoff/rxfec.toml --release` on the same build gave `SIGNOFF PASS rxfec: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The two bench rows left in `signoff/pending` name items that no run can reach (see the bench notes); the release run did not count them as open. The landing commit that carries this section adds to commit 0158076 only the run's records, the pending list's change, the picture and the documents.

Release 1.1 is the landing commit 6b90e8a. It was built and judged by one `make signoff` run in a clean clone of commit d8490dd (run signoff-8), and adds to that commit only the run's records, `runs/signoff.csv`, the picture drawn from the run, the documents, the figures of the pending rows and a comment in the build rules. The sign-off command's verdict was `SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, so release 1.1 is signed off by the sign-off command. Two of the project's own targets stayed open in `signoff/pending`, the `core_clk` skew (0.855 ns) and the trunk wire below Metal4 (1,017 shapes), so `signoff run --release` was not run.

Release 1.0 was built and judged by one `make signoff` run in a clean clone of commit a1c63d8 (run signoff-6), and **release 1.0 is not signed off**: the sign-off command's verdict was `SIGNOFF FAIL rxfec (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record`. Its open items were a setup miss of -0.025 ns on 1 of 18,876 endpoints in function mode at the slow corner, closed at commit 4593a7e (run signoff-7), and the skew (0.856 ns) and trunk (1,017 shapes) items above.

## Size

The plan's first estimate was about 31,000 placed cells, and the block is above it. In signoff-18, the rebuild of release 1.2's flow files, it holds 47,727 placed cells and 10 SRAMs by `scripts/cell_classes.tcl`: 24,935 logic cells, 9,031 scan flops, 38 clock gates, 3,296 tie cells, 6,016 buffers, 1,017 hold delay cells, 2,952 clock buffers and delay cells on the clock network, 442 antenna diodes. Release 1.1 (signoff-8) held 47,492, by a count whose script was not kept, with 1,988 cells on the clock network: the clock network has grown by 964 cells with the hand-built upper tree, its zone buffers and the trim, while the buffers and hold delay cells fell by 283. Synthesis alone gives 34,017 cells for the estimate's 25,000, because the lanes' FIFOs and arithmetic are larger than planned (run synth-1). The kit has no flop without a reset pin, so flops without a reset hold tied pins, which share tie cells up to eight within 60 um, and each tied SRAM pin keeps a tie cell of its own (2,034). The fanout limit of 8 also holds on the clock and reset trees. The plan's size section gives the derivation. `scripts/cell_classes.tcl` counts a database by class. It gives signoff-8's final database 47,459 placed cells and signoff-10's 47,720, with 2,937 cells on the clock network and 452 antenna diodes (table in signoff-10).

## RTL freeze

The RTL was frozen at commit f6b8ef6. The outline that 52% utilization gave for its netlist is fixed from then on and never grows: a die of 2,556.48 x 1,704.78 um (4.358 mm2) with a core of 2,539.20 x 1,689.66 um. `flow/floorplan.tcl` holds these values and reports a netlist that would need more, and the sign-off limits hold the die to them. A later RTL change needs a reason from a report, a review or a failing test. These are the changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 18445be | ring header flags `ring_in_first` and `ring_out_first` | review finding 15: a ring reset in mid-packet made the node take a data flit as a header |
| 18445be | repetition copies summed unlimited, running sum saturated | review finding 13: one clean copy was outvoted by weak copies of the other sign |
| 18445be | LLR writer's code shape registered with the code | worst paths at global route in run groute-1 |
| 3e8f2c4 | record class copied for each group of five lanes | worst setup path at global route in run groute-1 (-0.673 ns) |

## Using the repository

You need the tools of this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform files in `$FLOW_HOME`, and the sign-off command `signoff`. The `signoff` command is the project's sign-off, and the project never wraps or copies its checks. Only its verdict SIGNOFF PASS is signed off.

The test command is `make ci` (CI runs it as `bash .ci/run`, step by step). It runs the model's self-test, checks that the committed bench cases are current, runs the bench with coverage and mutants under `signoff`, builds the flow through scan stitching with its floorplan and constraint checks and their fault demonstrations, and runs `signoff --early` on the stitched database.

| Target | What it does |
|---|---|
| `make signoff` | rebuilds every stage from the checkout to the GDS and views, then runs `signoff run signoff/rxfec.toml --record`, the clock script, the rule report, the scan shift simulation, the four-state simulation, the floorplan check and the hand-off, and prints one line for each; it fails unless all pass and the verdict is SIGNOFF PASS |
| `make bench` | the bench under `signoff` |
| `make synth floorplan place` | synthesis, floorplan, placement, saving `build/flow/N_stage.odb` |
| `make cts route eco final views` | clock tree, routing, the ECO passes, final database and GDS, views; the clock trunk is routed alone first, and `TRUNK_FIRST=0` routes every net in one session |
| `make handoff` | the hand-off folder `build/flow/handoff` with its manifest and read-back (see the integration notes) |
| `make rules clock-report clock-report-fast` | the rule report and the clock script on the routed block, at the slow corner and at the fast one |
| `make scan-sim`, `make four-state` | the scan shift and four-state simulations |

`build/` is a work folder and is never committed. A full `make signoff` took 3.5 hours on 15 cores in run signoff-8 and 1.3 hours in run signoff-17, on a faster machine of the same size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, integration notes, code tables, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, code tables, ROM and case generators |
| `tb/`, `tests/` | top-level bench, its cases, and the benches of the own checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | the flow's Tcl by stage, and its checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, records and pictures |
