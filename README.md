# Almandine-RXFEC

Almandine-RXFEC is the receive FEC path of a G.hn powerline modem: a demapper for BPSK to 4096-QAM carriers with simplified per-axis max-log LLRs, a repetition combiner, and a layered min-sum LDPC decoder with 20 check-node lanes for the 960- and 4320-bit quasi-cyclic codes at rates 1/2, 2/3, 5/6, 16/18 and 20/21. Decoded bytes leave on a 32-bit valid/ready stream, and the block is configured over a register ring on its own clock. It is one flat level, `rxfec`, on IHP SG13G2 with ten kit SRAMs, built for 118 MHz at the slow corner. From release 1.3 it carries 130 groups of spare cells, so that a functional change can be made in the metal layers alone, and release 1.4 is the first such change.

![Placed rxfec with its spare groups](runs/rxfec_placed.png)

The picture shows the placed database of run signoff-22, the build of release 1.3, with cells in blue, flops in green, SRAMs in grey, the spare groups in magenta and the keep-out in red. The north row holds the combining buffer, the input row the bit-allocation table and one check memory, and the middle and south rows the posterior and check memories around the lane channel. `runs/rxfec_routed.png` shows release 1.2's routed block with its clock trunk.

## Release 1.3: spare cells in the base

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, extracted | 118 MHz (8.474 ns) | +0.033 ns in function mode, +6.620 ns in shift mode | [signoff-22](runs/signoff-22.rst) |
| Hold, both corners, extracted | met | +0.043 ns at the fast corner, +0.136 ns at the slow corner | [signoff-22](runs/signoff-22.rst) |
| Decoded throughput, 4320 bits, rate 1/2, 8 iterations | 35 Mb/s | 46.0 Mb/s (`block_cycles` 11,079) | [signoff-22](runs/signoff-22.rst) |
| Insertion delay and skew of `core_clk`, all 9,093 sinks, extracted | at most 3.0 ns and 0.6 ns (aims 2.8 and 0.5 ns) | 2.676 ns and 0.415 ns | [signoff-22](runs/signoff-22.rst) |
| Clock slew at typical | 150 ps | 137.6 ps | [signoff-22](runs/signoff-22.rst) |
| Rule report: trunk, padding, reserved tracks, keep-out | zero | 0, 0, 0, 0 | [signoff-22](runs/signoff-22.rst) |
| Static IR drop | 3% per rail | 0.138% | [signoff-22](runs/signoff-22.rst) |
| DRC, LVS, antennas | clean | clean | [signoff-22](runs/signoff-22.rst) |
| Outline | frozen at RTL freeze | 2,556.48 x 1,704.78 um, 57.4% utilization | [signoff-22](runs/signoff-22.rst) |
| Spare groups | about 100, every logic cell within about 100 um, ten within 150 um of each control unit | 130 groups (2,340 cells, 780 tie cells); 423 logic cells beyond 100 um, and 5 cells of `u_output_unit` beyond 150 um (open) | [signoff-22](runs/signoff-22.rst), [spare-1](runs/spare-1.rst) |
| Spares fixed through the flow | no step resizes, moves or removes them | all 3,120 FIRM, unchanged from `3_spare`, 130 spare flops clocked | [signoff-22](runs/signoff-22.rst) |
| Size | about 31,000 placed cells | 50,885 placed cells (47,765 without the spares) and 10 SRAMs | [signoff-22](runs/signoff-22.rst) |
| Bench coverage and mutants | 90%; 26 of 30 and 14 of 20 | 99.6% of lines, 99.2% of branches; 28 of 30 and 17 of 20 | [signoff-22](runs/signoff-22.rst) |

Release 1.3 is built by commit b7c7169 and judged by run signoff-22, `scripts/full_signoff.sh base` (the base part of `make signoff`) in a clean clone of that commit. The sign-off command gave `SIGNOFF PASS rxfec: 28 passed`, and every step of the summary passed: build, command, clock, rules, scan, four-state, floorplan and hand-off. `signoff run signoff/rxfec.toml --release` on the same build gave `SIGNOFF PASS rxfec: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Release 1.3 is signed off by the sign-off command. The project's own reach target for the spares is not met, and stands in `signoff/pending` (see Open). `make signoff` of commit 8b78a41 in a clean clone (run signoff-25) rebuilt the base with the same figures to the digits printed, gave `SIGNOFF PASS rxfec: 29 passed` with every step of its part passing, and `--release` PASS (30 passed). `make signoff` of commit 63158f0 (run signoff-27) gave the same verdict for the base, with setup +0.033404 ns on its rebuild.

The run's final database is archived in `archive/release-1.3` (11.7 MB of xz for a 106.4 MB database, with its sha256 and manifest), because the router does not repeat and a rebuild of b7c7169 is not the base on the masks. `make check-archive` reads it back against its checksum, and `archive/release-1.3/README.rst` says how to open it.

## Release 1.4: metal revision 1

![Routed metal revision 1](runs/rxfec_m1_routed.png)

The picture shows the final database of release 1.4, with the nets that the ECO routed in red over the block: the register block's new logic above the middle SRAM row, and the few long nets that reach it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Functional change | node 0x16, `ID` 0x52F1, `FAILS` and `DROPS` stop at 65,535 and clear on a write | the patched bench passes (12 runs, with 40 clearing writes met by a ring reset in `ring_reset`, at commit 7db1bf6, run metal-1), and the long run `fails_long` (`make bench-m1-long`, outside the sign-off bench, run metal-1) holds `FAILS` at 65,535 and wraps `BLOCKS` (at commit 4debb22); equivalence proves the revised netlist against the patched RTL's synthesis | [signoff-27](runs/signoff-27.rst) |
| Metal-only change | 0 cells added, removed, resized or moved; base layers, placement, clock tree, pins and outline as the archive | 0, 0, 0, 0; `[frozen]` passes against the archive | [signoff-27](runs/signoff-27.rst) |
| Other nets' wires | as in the base | 33 nets beside the change routed again with their pins unchanged (open); every other wire and every cell equal the base's | [signoff-27](runs/signoff-27.rst) |
| Setup, hold | met, slow and fast corners | +0.033 ns setup at the slow corner, +0.043 ns hold at the fast corner | [signoff-27](runs/signoff-27.rst) |
| `core_clk` insertion delay and skew | no worse than release 1.3 | 2.676 ns and 0.415 ns, as the base | [signoff-27](runs/signoff-27.rst) |
| The command's clock figures | no worse than release 1.3 (0.5 ps) | latency -0.9 ps, slew +0.001 ps, skew +0.26 ps (`ring_clk`'s spread, 0.6053 ns against 0.6051 ns) | [signoff-27](runs/signoff-27.rst) |
| Rule report | zero | 0, 0, 0, 0 | [signoff-27](runs/signoff-27.rst) |
| Spare cells used | | 79 of 2,340, at a median of 55 um from the logic they join (at most 303 um), by the connection list's comments | [signoff-27](runs/signoff-27.rst) |

Release 1.4 is metal revision 1 of release 1.3. Its RTL, model and bench change is the patch set in `eco/m1`, which `make` applies to a copy in `build/m1`, so the frozen sources still build release 1.3. `eco/m1/make_changes.tcl` holds the gate-level change, derived by hand, and writes the connection list `eco/m1/changes.txt` from the archive. It takes the nearest free spare of each kind on the side of a `ring_clk` leaf spine over the register block where the pins that it serves lie, so that few new nets cross the spine. `eco/m1/eco.tcl` checks the archive against its sha256, rewires the spares, routes the changed nets with every other net held as special wiring and the tracks beside clock wires on Metal3 to Metal5 closed to them (one on either side, four on Metal4), and stops if any other wire or any cell differs from the base. The revision has its own configuration, `signoff/rxfec_m1.toml`, with the same limits, a `[frozen]` table that starts from the archive, and goals of no added, removed, resized or moved cell and no worse clock figures than the base's.

Release 1.4 is signed off by the sign-off command. Run signoff-27, `make signoff` (`scripts/full_signoff.sh`) in a clean clone of commit 63158f0, gave `SIGNOFF PASS rxfec_m1: 30 passed` for the revision and `SIGNOFF PASS rxfec: 29 passed` for the base, and every step of both summaries passed. Its base stages were built in the same clone at commit 76c4868, whose base sources are the same, and the build step found nothing to do at 63158f0. The revision's goal `clock_skew_over_base_ns` is 0.000263 against 0.0005: the command's `clock_skew_ns` is `ring_clk`'s spread of sink arrivals at the slow corner, whose latest sink hangs on a leaf spine over the register block. Runs signoff-25 and signoff-26 missed that goal by 3.7 ps and 0.9 ps, before the ECO kept its wires off the tracks beside clock wires and before the spares were taken by side of the spine. `signoff run signoff/rxfec_m1.toml --release` on the same build, with the archive's clock figures, gave `SIGNOFF PASS rxfec_m1: 31 passed; not applicable: rebuilt, levels, faults`.

## Open

- The spares' reach: on signoff-22's final database 423 of 41,077 logic cells lie more than 100 um from a group, the farthest 322 um, and 5 registers of `u_output_unit` in the middle row's east gap lie more than 150 um from one (review findings 71 and 72). The greedy cover stops when a place covers fewer than ten cells, and no group of two rows fits in the 40 um gaps. The spare report fails on it, and it stands in `signoff/pending`.
- The tree stage's move of clock buffers across SRAM rows judges a buffer by a point that can lie inside an SRAM (review finding 74). It did no harm in signoff-22.
- The command's own `clock_skew_ns` (0.605 ns in signoff-22 and signoff-25) is `ring_clk`'s spread of sink arrivals at the slow corner, read from the command's timing table in signoff-25. It has no limit in the specification, whose skew limit is `core_clk`'s over every sink (0.415 ns by the clock script).
- Items that no bench run reaches stand in `signoff/pending`: the base's counter wrap, a ring reset that meets an access whose second performance would leave the same values (every access in release 1.3, and every access but a clearing write of `FAILS` or `DROPS` in metal revision 1), and a failed block in the cycle of a clearing write of `FAILS`.

## Earlier releases

Release 1.2 is built by commit 0158076 and was signed off by run signoff-17 (`SIGNOFF PASS`, and `--release` PASS): setup +0.093 ns, fast hold +0.038 ns, skew 0.424 ns and insertion delay 2.676 ns over all `core_clk` sinks, 47,727 placed cells (signoff-18). Release 1.1 is commit 6b90e8a (run signoff-8), and release 1.0 (run signoff-6) was not signed off. Their records are under `runs/`.

## Size

The plan's first estimate was about 31,000 placed cells, and the block is above it. Release 1.3's final database (signoff-22) holds 50,885 placed cells and 10 SRAMs by `scripts/cell_classes.tcl`: 24,935 logic cells, 9,031 scan flops, 38 clock gates, 3,296 tie cells, 6,036 buffers, 1,037 hold delay cells, 3,011 cells on the clock network, 381 antenna diodes, and 2,340 spare cells with 780 spare tie cells. Without the spares it is 47,765, near release 1.2's 47,727 (signoff-18). Synthesis alone gives 34,017 cells for the estimate's 25,000, because the lanes' FIFOs and arithmetic are larger than planned (run synth-1). The kit has no flop without a reset pin, so flops without a reset hold tied pins, which share tie cells up to eight within 60 um. The plan's size section gives the derivation, and its spare section the spares' number and reach.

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

The test command is `make ci` (CI runs it as `bash .ci/run`, step by step). It runs the model's self-test, checks that the committed bench cases are current, runs the bench with coverage and mutants under `signoff` on the base and on metal revision 1's patched copy, shows the patched bench's check of clearing writes met by a ring reset failing on a ring node that performs such a write twice, reads release 1.3's archive back against its checksum and shows that check failing on a changed copy, builds the flow through scan stitching with its floorplan and constraint checks and their fault demonstrations, and runs `signoff --early` on the stitched database.

| Target | What it does |
|---|---|
| `make signoff` | rebuilds every stage of the base from the checkout to the GDS and views, then runs `signoff run signoff/rxfec.toml --record` and the project's scripts (clock, rules, scan shift, four-state, floorplan, hand-off); beside them it runs metal revision 1 on the archive with `signoff/rxfec_m1.toml` and the same scripts; it prints one line a step and fails unless all pass and both verdicts are SIGNOFF PASS |
| `make bench` | the bench under `signoff` |
| `make synth floorplan place` | synthesis, floorplan, placement, saving `build/flow/N_stage.odb` |
| `make cts route eco final views` | clock tree, routing, the ECO passes, final database and GDS, views; the clock trunk is routed alone first, and `TRUNK_FIRST=0` routes every net in one session |
| `make handoff` | the hand-off folder `build/flow/handoff` with its manifest and read-back (see the integration notes) |
| `make rules clock-report clock-report-fast` | the rule report and the clock script on the routed block, at the slow corner and at the fast one |
| `make scan-sim`, `make four-state` | the scan shift and four-state simulations |
| `make spare-report` | the spare groups, their reach and the spares of each kind by each control unit, against the spare stage's database |
| `make archive`, `make check-archive` | archive a release run's final database with its checksum and manifest, and read it back |
| `make m1-tree bench-m1 function-checks-m1` | metal revision 1's patched copy in `build/m1`, its bench, coverage and mutants |
| `make bench-m1-long` | the long run that holds `FAILS` at 65,535 and wraps `BLOCKS` (about 47M core cycles, 9 minutes), outside the sign-off bench |
| `make bench-m1-twice` | the patched bench's 40 clearing writes met by a ring reset, on the patched RTL (must pass) and on a ring node that performs such a write twice (must fail the counter check) |
| `make m1-changes m1-eco m1-gds` | the revision's connection list from the archive, the ECO on the archive, and its GDS |
| `scripts/full_signoff.sh [base] [m1]` | one or both parts of `make signoff`: release 1.3's build and checks, and metal revision 1 on the archive |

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
| `eco/m1/` | metal revision 1: the RTL, model and bench patches, the ECO script and its connection list |
| `archive/` | the archived final database of each release that a metal revision is drawn on |
