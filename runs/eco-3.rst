eco-3: a hold floor in the ECO passes
=====================================

In signoff-7 the fast-corner hold of one SRAM data input, ``u_posterior_mem.pm2.u_macro/B_DIN[18]`` behind ``u_posterior_mem.write_data_q[78]``, read +0.001 ns on the flow's extraction after each of the three ECO passes, and +0.0015 ns at sign-off. The second pass's hold repair started from that endpoint and reported every endpoint repaired to +0.050 ns, yet the path kept the same two cells (``hold15198``, ``load_slew13176``) in ``8_eco.odb``, ``8_eco_2.odb`` and ``9_final.odb``. A probe on ``8_eco.odb`` with its extraction, outside the flow and without the flow's held clock nets, read +0.0015 ns before the resizer's hold repair, and there the repair put a delay cell on the path. Why the flow's pass left the path as it was was not traced.

The ECO script of commit d8490dd therefore pads, before its own repairs, every endpoint that meets hold by less than 0.02 ns at either corner on the extraction, with the same delay cells and setup rules as the hold leftovers, and the passes that run only on misses count hold under 0.02 ns as a miss. This run took a copy of signoff-7's ``8_route.odb`` and its extraction (commit 4593a7e, which the new commit rebuilds bit for bit up to that stage) and ran the four ECO passes and their extractions of commit d8490dd on 12 threads, beside a sign-off build for part of the time. Figures are from the flow's own extraction.

.. code-block:: text

   eco: read: slow setup wns -0.950 ns, slow hold wns -0.322 ns, fast hold wns -0.318 ns (59 s)
   eco: 48 delay cells on 48 endpoints under the hold floor (59 s)
   eco: hold repaired: slow hold wns 0.166 ns, fast hold wns 0.050 ns (111 s)
   8_eco slow: setup wns 0.036 ns, tns 0.00 ns, 0 endpoints; hold wns 0.165 ns, tns 0.00 ns, 0 endpoints; over the limit: 18 slew, 3 capacitance, 2 fanout
   8_eco fast: setup wns 2.487 ns, tns 0.00 ns, 0 endpoints; hold wns 0.039 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 2 capacitance, 2 fanout
   eco: 0 delay cells on 0 endpoints under the hold floor (66 s)
   8_eco_2 slow: setup wns 0.002 ns, tns 0.00 ns, 0 endpoints; hold wns 0.169 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   8_eco_2 fast: setup wns 2.521 ns, tns 0.00 ns, 0 endpoints; hold wns 0.038 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 1 fanout
   eco: 8_eco_2 has nothing to repair on its extraction, saved unchanged as 8_eco_3 (0 s)

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - signoff-7 (no floor)
     - eco-3 (floor of 0.02 ns)
   * - passes that changed the block
     - 3
     - 2
   * - slow setup WNS after the first, second and last pass
     - -0.002, -0.025, +0.017 ns
     - +0.036, +0.002, +0.002 ns
   * - fast hold WNS after the last pass
     - +0.001 ns
     - +0.038 ns
   * - slow hold WNS after the last pass
     - +0.069 ns
     - +0.169 ns
   * - pins over slew and capacitance
     - 0 and 0
     - 0 and 0
   * - antenna violations
     - 0
     - 0
   * - cells without fillers
     - 47,469
     - 47,490
   * - run time of the four passes and their extractions
     - 3,116 s
     - 2,915 s

Fast hold gains 0.037 ns, at a cost of 21 cells. The worst setup path is signoff-7's, ``u_decoder.new_edge[3]`` to ``u_decoder.g_lane[9].u_lane.new_posterior[3]``, and its slack is now +0.002 ns against +0.017 ns: each pass repairs setup to +0.05 ns on estimates, and what is left after extraction varied from -0.025 to +0.036 ns over these five passes. The passes that run only on misses keep 0 as their setup floor, because the last pass may leave a small miss of its own. The run's first pass spent a second antenna round (1,570 s against 1,020 s for signoff-7's first pass).

The committed flow was judged by the sign-off command in run signoff-8, whose ECO passes did not repeat this run's exactly: its first pass's detailed route took another course, and three passes changed the block, ending at +0.016 ns of setup and +0.039 ns of fast hold.
