signoff-24: metal revision 1, second sign-off run (cut off)
===========================================================

``scripts/full_signoff.sh m1`` (the revision's part of ``make signoff``) in a clean clone of commit f43e832, which keeps the address nets within the fanout limit after signoff-23. Every step of the revision's summary but the command passed: m1-synth, m1-eco, m1-gds, m1-four-state, m1-rules, m1-floorplan, m1-scan, m1-clock and m1-handoff. The command had passed 25 checks, lvs, ir, electrical, frozen, equiv and slack among them, and was still running drc, rtl, gatesim, mutants, goals and record when the machine stopped. The run has no verdict, and its logs and database were lost with the machine. Run signoff-25, ``make signoff`` of one commit, judges both releases again.
