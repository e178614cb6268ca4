signoff-20: the first ECO pass crashed in the new trunk check
=============================================================

``make signoff`` in a clean clone of commit 2312f9f, on 15 cores with back-end stages on 12 threads, to build the fixes of review findings 64 to 66 (commit 70403f7) once before landing. The build failed after 2,005 s, in the first ECO pass, so no later step ran.

.. code-block:: text

   antennas: 13 violations after routing round 1
   antennas: repaired with the wires of 660 trunk nets set aside, 0 routed trunk nets and 0 guided again for a violation repaired with the rest, 0 trunk cells given back their status
   antennas: 1 violations after routing round 2
   eco: clock trunk of 8_route: 660 nets, 0 shapes below Metal4 outside pin access (12 s)
   eco: clock leaves split (17 s)
   Signal 11 received
    3# ant::AntennaChecker::Impl::checkNet(...)
    4# ant::check_net_violation(char*)

The fix of finding 65 asked ``ant::check_net_violation`` for each trunk net without guides. In the route stage that worked, because ``check_antennas`` had already run in the session. The ECO pass calls the repair before any ``check_antennas``, and the call crashed. On a copy of signoff-19's ``8_route_first.odb``, the proc of commit 70403f7, called in a fresh session, crashed the same way.

Commit c7c5aea reads the nets in violation from a ``check_antennas`` report instead, and stops if the report names a different number of nets than the count it returns. On the same copy, in a fresh session, it set all 660 trunk wires aside under the kit's rules, and with the ratio lowered to 50 it guided and repaired the six trunk nets in violation. Run signoff-21 builds that commit.

The main route of this run found 13 antenna violations after its first round, as signoff-17 did, where signoff-18 and signoff-19 found 11.
