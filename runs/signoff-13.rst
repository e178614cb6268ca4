signoff-13: the trunk-first route through the ECO passes
==========================================================

This run builds on the routed block of route-5's variant d, in the clone ``/work/pass13`` of this project's main line, on 15 cores. Stages 1 to ``7_groute`` were copied from signoff-9's build (commit 523d867), whose inputs to them are unchanged. ``make TRUNK_FIRST=1 route`` at commit 2a0ea89, on 6 threads, built ``8_route_trunk`` and ``8_route`` (see route-5). The clone was then fast-forwarded to commit 35e20ae, and ``TRUNK_FIRST=1 make signoff`` started at 21:46 with back-end stages on 12 threads. It ran the first ECO pass with that commit's ``flow/eco.tcl``. While that pass ran, the clone was fast-forwarded to commits 551c2ca and f710dd1 (and 2b5cfd9, which changes comments and records only), so the second and later passes ran the ECO of f710dd1: registers moved off clock nets that also drive clock cells, clock nets opened for antenna repair, and nets left without wire guided and routed. This run therefore is not a build of one commit from a clean checkout, and it could not sign off a release.

ECO passes
----------

.. code-block:: text

   eco: clock trunk of 8_eco: 0 shapes below Metal4 outside pin access (0 before), wires of 3 of 648 trunk nets changed (1977 s)
   8_eco slow: setup wns 0.027 ns, tns 0.00 ns, 0 endpoints; hold wns -0.048 ns, tns -0.05 ns, 1 endpoints; over the limit: 14 slew, 5 capacitance, 0 fanout
   clock leaves: 1644 leaf nets, 11 nets that drive registers and clock cells, 11 buffers added
   eco: clock_leaf_8_eco_2_net_1 has no wire, guided over (1778.4 1490.4)-(1785.6 1497.6)
   eco: clock trunk of 8_eco_2: 68 shapes below Metal4 outside pin access (0 before), wires of 3 of 648 trunk nets changed (1530 s)
   8_eco_2 slow: setup wns -0.134 ns, tns -0.69 ns, 21 endpoints; hold wns 0.143 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   8_eco_2 fast: setup wns 2.646 ns, tns 0.00 ns, 0 endpoints; hold wns 0.045 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   eco: clock trunk of 8_eco_2: 659 nets, 393 shapes below Metal4 outside pin access (26 s)
   eco: design repair stopped on RSZ-0074, left to the extraction after the timing repairs (191 s)

The first pass kept the trunk at 0 shapes. The second moved the registers of 11 nets that also drive clock cells behind buffers of their own. Three of the new nets got no global route, and the new step routed them. Those 11 nets then drive clock cells only, so they join the trunk (659 nets), and their wires, routed as leaves, bring the count to 393 shapes below Metal4. The 68 shapes counted on the 648 original trunk nets are on three nets whose pins did not change. The log of each pass names no trunk net among the nets that it cleared, yet the detailed router gave those three new wires in the first and the second pass, and in the second they fell partly below Metal4. The third pass met RSZ-0074 again, in the limit repair after the timing repairs, and went on as the flow now allows.

The fourth pass saved its input unchanged:

.. code-block:: text

   8_eco_3 slow: setup wns 0.031 ns, tns 0.00 ns, 0 endpoints; hold wns 0.143 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   8_eco_3 fast: setup wns 2.646 ns, tns 0.00 ns, 0 endpoints; hold wns 0.050 ns, tns 0.00 ns, 0 endpoints; over the limit: 0 slew, 0 capacitance, 0 fanout
   9_final: slow setup wns 0.031 ns, tns 0.00 ns, slow hold wns 0.143 ns, fast hold wns 0.050 ns, 47734 cells

Checks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12 (default route)
     - signoff-13 (trunk-first route)
   * - ``core_clk`` skew, all sinks, slow corner (limit 0.6 ns)
     - 0.394 ns
     - 0.416 ns
   * - ``core_clk`` insertion delay, slow corner (limit 3.0 ns)
     - 2.639 ns
     - 2.671 ns
   * - the same at the fast corner
     -
     - 0.295 ns and 1.269 ns
   * - trunk shapes below Metal4 outside pin access
     - 1,445
     - 393
   * - setup and fast hold on the flow's extraction
     - +0.133 ns, +0.021 ns
     - +0.031 ns, +0.050 ns
   * - clock slew, worst register pin, typical corner (limit 150 ps)
     - 219.84 ps (fail)
     - passes
   * - placed cells, SRAMs and fillers apart
     -
     - 47,724 (2,951 on the clock network, 439 antenna diodes)

The moved registers and the trunk cells moved off the straps cost 0.022 ns of skew and 0.032 ns of insertion delay. Scan flush, four-state, floorplan and the clock script passed, and the rule report failed on the trunk count alone (0 padding, 0 reserved-track and 0 keep-out shapes).

Sign-off command
----------------

The command's verdict on the final database was SIGNOFF PASS, after 6,098 s, with DRC clean on the kit's rules (density not checked):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 460 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  lvs          12 of 12 items passed, 1689 s
   PASS  drc          3 of 3 items passed, 6087 s
   SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` still ended with an error, because the rule report failed on the trunk count. Its summary named commit 2b5cfd9 with the tree modified, which is ``runs/signoff.csv`` as the command's ``--record`` rewrote it. The run is not a release: its ECO passes ran two versions of ``flow/eco.tcl``, and no single commit from a clean checkout built it.

What was not run: a build of one commit from a clean checkout.
