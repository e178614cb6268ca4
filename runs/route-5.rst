route-5: the clock trunk routed alone first, in a session of its own
======================================================================

Trial of the trunk rule's third remedy: route the 648 trunk nets alone on Metal4 and Metal5, then route every other net around their finished wires. Every session started from ``7_groute.odb`` of signoff-9's build (commit 523d867), which has the same inputs as the later runs' global route. The runs shared the machine with signoff-10 and signoff-12, so their times are those of a loaded machine.

The first session, the same in every variant, moves each trunk cell whose trunk pins come within 0.5 um of a Metal4 supply strap to the nearest clear position in its row (392 of 2,329 trunk cells, by at most 27.84 um, none without room), legalizes the rows, fills them, sets the other nets' guides aside and routes the trunk nets with Metal4 as the lowest layer:

.. code-block:: text

   trunk route: 392 of 2329 trunk cells moved off the Metal4 straps, by at most 27.84 um, 0 without room
   trunk route: 0 trunk pins within 0.5 um of a Metal4 strap after legalizing
   trunk route: 648 nets routed alone, 0 router violations, 0 nets without wire
   antennas: 0 violations on the trunk after its route, round 1
   route: trunk alone, 0 router violations, 0 trunk shapes below Metal4 outside pin access

How the other nets were then routed:

.. list-table::
   :header-rows: 1

   * - Variant
     - How the trunk was kept
     - Result
   * - a, 4 threads
     - trunk wires copied into special wiring and the wires detached, in the session that routed the trunk
     - the router did not read the design again, and its first iteration printed no progress in 16 minutes, where a tenth of it takes about 1.5 minutes; stopped
   * - b, 4 threads
     - the same, in a new session from the saved trunk route
     - every other net routed, violations 14,315, 3,506, 2,727, 25, 2, 2, 0 by iteration, in 45 minutes; the router then crashed with signal 11 in ``drt::io::Writer::updateDbAccessPoints`` (``odb::dbITerm::setAccessPoint``) and nothing was saved
   * - c, 12 threads (first start of signoff-11, commit 0e136f2)
     - the same as b, with the trunk's guides kept
     - the router stopped at once on DRT-0218 ("Guide is not connected to design") for trunk nets at moved clock gates, whose global-route guides end where the cells stood
   * - d, 6 threads (``TRUNK_FIRST=1``, commit 2a0ea89)
     - the trunk's guides cleared after its route, the rest routed in a new session; the router leaves a net without guides as it is
     - see below

Variant d is ``make TRUNK_FIRST=1 route`` in the flow (``flow/route_detail.tcl``, steps ``trunk`` and ``rest``).

Variant d
---------

The trunk step took 741 s. In the new session every other net routed to 0 violations (17,081, 2,265, 1,469, 13, 2, 2, 0 by iteration, against 14,503, 3,110, 2,546, 34, 7, 7, 0 in signoff-9's route of all nets together) in 40 minutes of detailed routing on 6 threads. Two antenna rounds followed (14, then 2 violations), and the stage took 4,199 s in all:

.. code-block:: text

   route: 0 router violations, 0 antenna violations, 0 trunk shapes below Metal4 outside pin access

Against signoff-9's routed block, 1,451 trunk shapes fell to 0, with the same router violation and antenna counts. After the antenna rounds the router's total wire length was 3,978,210 um against 3,972,678 um, and its vias 368,630 against 368,131.

The ECO passes that follow still route a trunk net whose pins change together with the other nets, without the layer floor; signoff-13 continues this routed block through them with ``TRUNK_FIRST=1``.
