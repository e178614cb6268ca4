eco-2: a third ECO pass on the release database
===============================================

signoff-6 missed setup by 0.025 ns on one endpoint after the flow's second ECO pass had repaired it to +0.131 ns on placement estimates. This run took a copy of that run's ``8_eco_2.odb`` outside the flow, extracted it with ``scripts/eco_parasitics.tcl``, ran ``flow/eco.tcl`` once more with ``ECO_INPUT=8_eco_2 ECO_OUTPUT=8_eco_3``, and extracted the result again, all on 4 threads at commit a1c63d8's scripts. Figures are from the flow's own extraction, which read the same -0.025 ns on ``8_eco_2`` as the sign-off command did on the final database.

.. code-block:: text

   8_eco_2 slow: setup wns -0.025 ns, tns -0.03 ns, 1 endpoints; hold wns 0.069 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   eco: read: slow setup wns -0.025 ns, slow hold wns 0.069 ns, fast hold wns 0.001 ns (78 s)
   eco: 0 nets within 10% of a limit: 0 drivers resized, 0 buffered, 0 left (112 s)
   eco: setup repaired: slow setup wns 0.131 ns, tns 0.00 ns (119 s)
   eco: 3 cells changed, wires of 5 nets cleared (0 clock nets) (201 s)
   eco: 0 antenna violations after antenna round 1 (2093 s)
   eco: 0 router violations (2093 s)
   8_eco_3 slow: setup wns 0.017 ns, tns 0.00 ns, 0 endpoints; hold wns 0.069 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   8_eco_3 fast: setup wns 2.516 ns, tns 0.00 ns, 0 endpoints; hold wns 0.001 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - second pass (signoff-6)
     - third pass
   * - cells changed by the pass
     - 58, and 13 in its antenna round
     - 3, and 1 in its antenna round
   * - slow setup WNS
     - -0.025 ns, 1 endpoint
     - +0.017 ns
   * - slow and fast hold WNS
     - +0.069 ns, +0.001 ns
     - +0.069 ns, +0.001 ns
   * - pins over slew and capacitance
     - 0 and 0
     - 0 and 0
   * - antenna and router violations
     - 0 and 0
     - 0 and 0

Each pass reads the same +0.131 ns after its setup repair, because the repaired path's changed nets are judged by their estimates. With three cells changed the third pass's estimate error was small enough, and setup read +0.017 ns once extracted. The pass was not put through the sign-off command, and it is not in the flow: the release run ends with two passes. The flow's own check counts one fanout pin over the limit on both databases, where the sign-off command's electrical check counts none; that difference was not traced.

The next flow change is a third pass, or a loop of passes that ends when the extracted setup slack is not below zero, before the final stage. The pass took 2,093 s on 4 threads, most of it in two incremental detailed routes.
