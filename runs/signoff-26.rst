signoff-26: metal revision 1 with its scratch route kept off clock neighbours
============================================================================

``scripts/full_signoff.sh m1`` (the revision's part of ``make signoff``) in a clean clone of commit be46bf0, with the lock folder beside the clone, on 15 cores. Release 1.3's part was not run, since its sources did not change after signoff-25. The part took 91 minutes, of which the sign-off command took 4,920 s beside the own checks. The summary:

.. code-block:: text

   signoff summary at commit be46bf0, tree modified:
     PASS  m1-synth (85 s)
     PASS  m1-eco (420 s)
     PASS  m1-gds (24 s)
     FAIL  m1-command: SIGNOFF FAIL rxfec_m1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
     PASS  m1-clock (129 s)
     PASS  m1-rules (59 s)
     PASS  m1-scan (123 s)
     PASS  m1-four-state (22 s)
     PASS  m1-floorplan (85 s)
     PASS  m1-handoff (274 s)

"Tree modified" is the command's ``--record``, which wrote the revision's rows of ``runs/signoff.csv``.

The change
----------

In signoff-25 a net that the ECO routed ran on the track beside ``u_ring_node``'s ``ring_clk`` leaf and delayed ``ring_clk``'s two latest sinks by 3.7 ps (review finding 82). Commit be46bf0 places an obstruction one track to either side of every held clock wire on Metal3 to Metal5 while the scratch session routes the changed nets, and removes them before the routed DEF is written. A first trial that also covered Metal2 wires longer than 4 um, short of their ends by 1 um, still had 29 violations after five iterations of the detailed route (20 shorts and 6 spacing violations on Metal2, 3 on Metal3) and was stopped, so Metal2 is left open. The scratch session printed:

.. code-block:: text

   eco scratch: 22810 obstructions beside clock wires (37 s)
   eco: wires of 237 changed nets taken from the scratch route (274 s)
   eco: wires of every unchanged net equal the base's, 676 clock trunk nets among them (294 s)
   eco: every cell, filler cells included, equals the base's (299 s)

The result
----------

The command passed 29 checks, among them equiv, rtl, frozen (9 of 9 against the archive), slack, electrical, antenna, drc, lvs, bench, gatesim and mutants, and failed one of its 11 goals:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
           fail clock_skew_over_base_ns: 0.000912 (at most 0.0005)

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (signoff-25)
     - release 1.4, signoff-25
     - release 1.4, signoff-26
   * - command's clock skew (``ring_clk`` spread), over the base
     - 0.605084 ns
     - +3.719 ps
     - +0.912 ps
   * - command's clock latency, over the base
     - 2.36643 ns
     - -0.860 ps
     - -0.873 ps
   * - command's clock slew, over the base
     - 137.577 ps
     - +0.001 ps
     - +0.001 ps
   * - setup slack, function mode, slow corner
     - +0.033078 ns
     - +0.033082 ns
     - +0.033081 ns
   * - hold slack, fast corner
     - +0.043388 ns
     - +0.043332 ns
     - +0.043332 ns
   * - ``core_clk`` insertion delay and skew over all sinks (clock script)
     - 2.676 and 0.415 ns
     - 2.676 and 0.415 ns
     - 2.676 and 0.415 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed by the ECO (``nets_rerouted``)
     -
     - 245
     - 245
   * - rule report: trunk, padding, reserved-track, keep-out shapes
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The latest ``ring_clk`` sink is still ``u_ring_node.local_packet`` (1.613004 ns at the slow corner in the command's timing table, against the earliest, ``u_ring_node.head_data[4]``, at 1.007008 ns). The leaf ``clock_leaf_groute_net_1`` that feeds it now has 4.92 fF at nominal, against 4.78 fF in the base and 5.89 fF in signoff-25's revision, and no coupling entry that differs from the base's by more than 0.003 fF. The rest of the delay is on the net above it, ``clknet_4_13__leaf_ring_clk`` (415.4 fF in the base, 415.9 fF here). Its Metal4 spine at x = 706 um runs from y = 1,383 um down to 1,113 um, where the leaf buffer sits at its far end. In the extraction of the ECO stage, 44 wire pieces of the nets that the ECO routed lie within 0.6 um of the net's wires on its own or an adjacent layer, against 17 of the same nets' wires in the base, because the new logic of the register block lies on both sides of the spine. Most of them cross it on Metal3, where an obstruction beside the spine does not help: a horizontal wire can only cross a vertical Metal4 wire on Metal3 or Metal5. These figures come from ``extract_parasitics`` with the flow's rules on the ECO stage's database and on the archive, run outside the flow.

What stays open
---------------

The revision still misses its skew goal, by 0.41 ps. A route that avoids the spine would have to pass its ends, up to 270 um away, so the next step is in the spare choice: keeping each new gate on the side of the spine where its loads are, so that fewer of the new nets cross ``ring_clk``'s wires. ``--release`` was not run on the revision, since its verdict is not PASS.
