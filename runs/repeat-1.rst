repeat-1: does the detailed router repeat at a pinned thread count
==================================================================

The first ECO pass of signoff-8 took another detailed route than the same pass in run eco-3, although both started from the same ``8_route.odb`` and the same extraction (bit-identical but for the SPEF's date line) and both ran on 12 threads. Both had shared the machine with other runs. This run repeated that pass twice more with the machine otherwise idle, to tell load from the router itself.

Each repeat copied signoff-8's ``8_route.odb``, its two extractions and reports into a folder of its own and ran ``flow/eco.tcl`` of commit 6b90e8a (the same script as commit d8490dd) on 12 threads, as the flow runs it. The second repeat ran with no other process on the machine. During the first, a one-thread read of a placed database ran for about a minute before the detailed route began. Both repeats were stopped once the router's first iteration had gone past 50%, since the question was settled there.

Everything before the detailed route came out the same in all four runs, line for line: the same counts of slew, fanout and capacitance repairs, the same 48 delay cells under the hold floor, and the same setup and hold repairs. The detailed router's first iteration then counted different violations at its first checkpoint:

.. list-table::
   :header-rows: 1

   * - Run of the first ECO pass, 12 threads
     - machine
     - violations at 30% of the first iteration
     - at 60%
   * - eco-3
     - shared with a sign-off build
     - 749
     - 1,466
   * - signoff-8
     - shared with other runs
     - 757
     - 1,431
   * - first repeat
     - idle but for one short read
     - 729
     - 1,432
   * - second repeat
     - idle
     - 723
     - not reached

Two more copies of the pass, stopped just before the detailed route and run side by side, wrote bit-identical databases and route guides there. The input that the router gets is therefore the same each time, and the divergence comes from the router itself.

So this OpenROAD's detailed router does not repeat at a pinned thread count in the ECO pass's incremental route, with or without other load. The flow's full detailed route did repeat once: signoff-8 rebuilt signoff-7's ``8_route.odb`` bit for bit on 12 threads. A rebuild at the same commit and thread count can therefore give other routed figures, such as the setup slack and the fanout pins of the ECO passes. The flow keeps its thread count pinned, and the documents quote the release run's own figures. Why the router diverges was not traced.

The full route does not always repeat either. signoff-18 rebuilt the flow files of signoff-17 on 12 threads, and its main detailed route found 11 antenna violations after the first round where signoff-17's found 13, with 0 and 1 after the second (review finding 63). Its global route had given the same clock figures as run route-8 (run clock-5).

Three later clean-clone builds on 12 threads fell into the same two outcomes. signoff-19 repeated signoff-18 (11 violations after the first round, the same trunk wire lengths and clock figures), and signoff-20 and signoff-21 repeated signoff-17 (13 violations). signoff-21 also matched signoff-17's trunk wire lengths, clock figures and slacks. Their flow files differ only in the trunk route's error paths and the antenna repair beside the trunk, whose changed paths none of them took.
