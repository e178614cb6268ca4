signoff-22: release 1.3, the spare-cell base
============================================

``scripts/full_signoff.sh base`` in a clean clone of commit b7c7169, on 15 cores with back-end stages on 12 threads, while other work shared the machine. The base part of ``make signoff`` was run alone, because the revision's part needs this run's archive. The build took 3,417 s and the sign-off command 2,237 s. The verdict was ``SIGNOFF PASS rxfec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, and every step of the summary passed: build, command, clock, rules, scan, four-state, floorplan and hand-off. The clone had no lock folder beside it, so the command did not compare the locked limits in this run; ``--release`` on the same build, with the lock folder beside the clone, follows below.

Spares and the tree
-------------------

.. code-block:: text

   spares: 105 groups cover the logic, 186 logic cells beyond 100 um
   spares: 130 groups, 2340 spare cells and 780 tie cells
   scan chains: 130 spare flops skipped by name
   clock tree: clkbuf_3_2_0_clknet_trunk_lane_1 moved from (797.0 841.0) across an SRAM to the median of its loads (819.2 1097.9)
   clock tree: clkbuf_4_5__f_clknet_trunk_lane_1 moved from (799.0 1098.1) across an SRAM to the median of its loads (767.8 871.1)
   clock tree: clkbuf_3_2_0_clknet_trunk_lane_1 moved from (819.2 1097.9) across an SRAM to the median of its loads (819.2 870.9)
   clock trim: groute1 round 1, 9107 sinks from 2.120 to 2.791 ns, median 2.316 ns, 10 early and 1 late nets
   clock trim: groute2 round 1, 9107 sinks from 2.177 to 2.471 ns, median 2.317 ns, 0 early and 1 late nets
   7_groute: func mode: slow setup wns -0.287 ns, tns -1.29 ns, slow hold wns 0.041 ns, fast hold wns -0.482 ns
   eco: 12 antenna violations and 0 drivers over the fanout limit after the route
   eco: 0 antenna violations and 0 drivers over the fanout limit after antenna round 3
   eco: clock trunk of 8_eco_2: 0 shapes below Metal4 outside pin access (0 before), wires of 0 of 676 trunk nets changed

At global route the spread of arrivals after the trim, 2.177 to 2.471 ns, is near signoff-21's 2.182 to 2.436 ns. No antenna repair left a spare PLACED ("0 spares fixed again" in every round). The spare report found all 3,120 spares FIRM, in the places of ``3_spare``, with their masters, and all 130 spare flops clocked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-21 (release 1.2's flow)
     - signoff-22 (release 1.3)
   * - setup slack, function mode, slow corner
     - +0.093 ns
     - +0.033 ns
   * - hold slack, fast corner
     - +0.039 ns
     - +0.043 ns
   * - ``core_clk`` insertion delay and skew over all sinks, slow corner (clock script)
     - 2.676 and 0.424 ns
     - 2.676 and 0.415 ns
   * - ``core_clk`` sinks
     - 8,963
     - 9,093 (130 spare flops)
   * - clock slew at the typical corner (command)
     - 98.2 ps
     - 137.6 ps (limit 150)
   * - rule report: trunk, padding, reserved-track, keep-out shapes
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - static IR drop, worst rail
     - 0.13%
     - 0.138%
   * - power on the workload, typical corner
     - 97.9 mW
     - 99.4 mW
   * - DRC, LVS, antenna
     - clean
     - clean
   * - placed cells (``scripts/cell_classes.tcl``)
     - 47,795
     - 50,885, of which 2,340 spare cells and 780 spare tie cells

Cells by class in signoff-22's final database: 24,935 logic, 9,031 flops, 38 clock gates, 3,296 tie cells, 6,036 buffers, 1,037 hold delay cells, 3,011 clock cells, 381 antenna diodes, 2,340 spare cells and 780 spare tie cells.

The spare report on the final database fails on reach: 423 of 41,077 logic cells lie more than 100 um from a group and 129 more than 150 um, the farthest 322.3 um (a ``wire*`` buffer that repair added on the west edge after the spares were placed). ``u_output_unit`` has 5 cells beyond 150 um. The other control units pass (``u_registers`` 14 groups within 150 um, farthest cell 63.9 um). These stand in ``signoff/pending`` as ``spares-reach`` (review findings 71 and 72).

The command's own ``clock_skew_ns`` reads 0.605 ns and has no limit; the specification's skew is the clock script's over all sinks (README, Open). The clock slew rose with the spare flops on the leaves, and stays under the limit of 150 ps.

Archive
-------

``make archive ARCHIVE_RUN=signoff-22 ARCHIVE_COMMIT=b7c7169`` in the same clone wrote ``archive/release-1.3``: the final database of 106,435,601 bytes, xz-compressed to 11,737,212 bytes, with the sha256 of the decompressed database (``14736991...bfaf618``) and a manifest. Metal revision 1 starts from it.
