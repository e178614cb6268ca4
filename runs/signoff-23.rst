signoff-23: metal revision 1, first sign-off run
================================================

``scripts/full_signoff.sh m1`` (the revision's part of ``make signoff``) in a clean clone of commit b0cead1, beside other work. Every step of the revision's summary but the command passed:

.. code-block:: text

   PASS  m1-synth (34 s)
   PASS  m1-eco (228 s)
   PASS  m1-gds (11 s)
   PASS  m1-four-state (11 s)
   PASS  m1-rules (27 s)
   PASS  m1-floorplan (49 s)
   PASS  m1-scan (69 s)
   PASS  m1-clock (81 s)
   PASS  m1-handoff (173 s)

The command passed lock, design, size, structure, crossings, equiv, placement, antenna, grid, frozen (9 of 9 items, against the archive), parasitics, slack, corners, bench, constrained, exceptions, clocks and sdc, and failed electrical on fanout in both modes at every corner:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst _50861_/Y 11 (at most 8), u_registers.address[3]$_DFFE_PN0P_/Q 9 (at most 8)

The list had hung three new loads on the base's inverse of address bit 0, which already drove eight, and five on address bit 3, which drove four. The run was stopped during its DRC, once the fix was found: the revision makes its own inverse of bit 0 from the flop and drives bit 3's new loads through a spare ``buf_8`` (commit f43e832). With the fix, the command's equiv, structure and electrical checks passed on the list applied to the archive before routing, and the ECO routed clean with setup +0.033 ns. Run signoff-24 judges the fixed revision.
