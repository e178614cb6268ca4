signoff-25: make signoff of one commit, both releases
=====================================================

``make signoff`` in a clean clone of commit 8b78a41, with the lock folder beside the clone, on 15 cores with back-end stages on 12 threads. The CI run of the same commit shared the machine for its first 40 minutes. The base's build took 7,612 s, its sign-off command 4,999 s, and the revision's command 5,352 s, beside the base's checks. The summary:

.. code-block:: text

   signoff summary at commit 8b78a41, tree modified:
     PASS  build (7612 s)
     PASS  command (4999 s)
     PASS  clock (60 s)
     PASS  rules (89 s)
     PASS  scan (134 s)
     PASS  four-state (32 s)
     PASS  floorplan (71 s)
     PASS  handoff (387 s)
     PASS  m1-synth (105 s)
     PASS  m1-eco (504 s)
     PASS  m1-gds (20 s)
     FAIL  m1-command: SIGNOFF FAIL rxfec_m1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
     PASS  m1-clock (186 s)
     PASS  m1-rules (46 s)
     PASS  m1-scan (169 s)
     PASS  m1-four-state (16 s)
     PASS  m1-floorplan (97 s)
     PASS  m1-handoff (441 s)

"Tree modified" is the command's ``--record``, which wrote the revision's rows of ``runs/signoff.csv``.

Release 1.3's part
------------------

The base's verdict was ``SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with lock passing. ``signoff run signoff/rxfec.toml --release`` on the same build gave ``SIGNOFF PASS rxfec: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Every figure of the command and of the clock script equals signoff-22's to the digits printed: setup +0.033078 ns, fast hold +0.043388 ns, ``core_clk`` skew 0.415 ns and insertion delay 2.676 ns over all sinks, clock slew 137.577 ps, IR 0.138%, power 99.415 mW, 50,885 placed cells, 3,992,551 um of wire. This build is not the archive, which stays signoff-22's final database.

Release 1.4's part
------------------

The revision starts from release 1.3's archive. Its ECO rewired 80 spare cells and routed 245 nets (the command's ``nets_rerouted``), and printed that every unchanged net's wires, the 676 clock trunk nets among them, and every cell, filler cells included, equal the base's. The command passed 29 checks, among them structure, equiv (the revised netlist against the patched RTL's synthesis), rtl, frozen (9 of 9 items against the archive), electrical, slack, antenna, drc, lvs, bench, gatesim and mutants on the patched copy. It failed one of its 11 goals:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
           fail clock_skew_over_base_ns: 0.003719 (at most 0.0005)

The goals ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` read 0, ``clock_latency_over_base_ns`` -0.00086 and ``clock_slew_over_base_ps`` 0.001. ``--release`` was not run on the revision, since its verdict is not PASS.

Where the skew comes from
-------------------------

The command's ``clock_skew_ns`` is ``ring_clk``'s spread of sink arrivals at the slow corner: the ``sink`` rows of the command's own timing table (``timing/func/slow_1p08V_125C/sta.tsv``) give a spread of 0.605084 ns for ``ring_clk`` in the base and 0.608803 ns in the revision, the figure's values to the last digit, against 0.395653 and 0.395613 ns for ``core_clk``. The two latest ``ring_clk`` sinks, ``u_ring_node.local_packet`` and ``u_ring_node.flit[1]``, arrive 3.7 ps later at the slow corner (2.7 ps at typical). They are the loads of the leaf net ``clock_leaf_groute_net_1``, whose wires the ECO left as they were, but whose extracted capacitance at the slow corner rose from 4.78 fF to 5.88 fF. Its coupling entries in the slow SPEF differ from the base's in one net: ``net13116``, one of the 245 nets that the ECO routed (``eco_nets.txt``), now runs beside the leaf with 1.32 fF of coupling, where the base has none. The ECO routes its nets next to an unchanged clock leaf, and the coupling delays that leaf. The clock tree itself is unchanged: the clock script's figures over all ``core_clk`` sinks are the base's (skew 0.415 ns, insertion delay 2.676 ns, 9,093 sinks).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (base part of this run)
     - release 1.4 (revision part)
   * - setup slack, function mode, slow corner
     - +0.033078 ns
     - +0.033082 ns
   * - hold slack, fast corner
     - +0.043388 ns
     - +0.043332 ns
   * - setup slack, shift mode, slow corner
     - +6.620 ns
     - +6.597 ns
   * - ``core_clk`` insertion delay and skew over all sinks (clock script)
     - 2.676 and 0.415 ns
     - 2.676 and 0.415 ns
   * - command's clock latency, skew (``ring_clk`` spread), slew
     - 2.36643 ns, 0.605084 ns, 137.577 ps
     - 2.36557 ns, 0.608803 ns, 137.578 ps
   * - port skew
     - 0.398 ns
     - 0.401 ns
   * - rule report: trunk, padding, reserved-track, keep-out shapes
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - static IR drop, power on the workload
     - 0.138%, 99.415 mW
     - 0.138%, 99.420 mW
   * - wire length, vias
     - 3,992,551 um, 383,986
     - 4,002,442 um, 384,917
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - synthesis cells (the command's count)
     - 41,836
     - 42,097
   * - placed cells
     - 50,885
     - 50,885

Placed cells by class are release 1.3's in both, since the revision adds, removes, resizes and moves no cell: 24,935 logic, 9,031 flops, 38 clock gates, 3,296 tie cells, 6,036 buffers, 1,037 hold delay cells, 3,011 clock cells, 381 antenna diodes, 2,340 spare cells and 780 spare tie cells (signoff-22's count of the same database). Of the spares, the revision uses 80; the changed pins and nets with their spare cells are in ``eco/m1/changes.txt`` and in the record of run metal-1.

What is left
------------

Release 1.4 is not signed off. The ECO must keep its new wires off the neighbour tracks of clock nets, or the goal must be judged again with a reason; neither was done in this run. ``runs/rxfec_m1_routed.png`` is drawn from this run's final database of the revision.
