metal-1: metal revision 1's ECO on release 1.3's archive
========================================================

Trials of ``make m1-changes m1-eco`` on ``archive/release-1.3`` (signoff-22's final database), on 4 to 8 threads. The connection list comes from ``eco/m1/make_changes.tcl``, whose logic is derived by hand from the revision's RTL change, and the ECO script routes the changed nets in a scratch session that holds every other net as special wiring.

The logic was proved first. With the list applied to signoff-22's final database without routing, the command's ``equiv`` and ``structure`` passed against the patched RTL's synthesis, and ``equiv`` on the unpatched database failed on 36 registers (``access_read_data[0]``, ``FAILS`` and ``DROPS``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - 68 spares, 200 changed nets (the logic that the equivalence check proved above)
     - the scratch route kept about 30 violations for 45 iterations, all on Metal2 at pins that the change joins, against held wires of 29 other nets
   * - 2 and 3
     - those nets, then two more, rerouted beside the change (``reroute`` lines)
     - 1 violation left each time against one more held net
   * - 4
     - 32 nets rerouted
     - 0 router violations; 1 antenna violation on ``net16065``, which no jumper cleared
   * - 5
     - a spare diode on ``net16065``
     - clean route; setup -1.573 ns at ``DROPS[11]``: the clear net hung on a one-strength NOR and a far inverter
   * - 6
     - spare ``buf_8`` cells drive the decode and clear nets; nand2 pairs taken last
     - setup -0.090 ns at ``FAILS[14]``: the mux at the carry chain's start
   * - 7 and 8
     - a spare three-input NOR replaces the mux, by the chain's first cell, through a spare ``buf_8``
     - setup -0.051 ns with the NOR alone, then +0.033 ns with the buffer

.. code-block:: text

   eco: 127 spare cells and tie nets released from dont_touch
   eco: 243 changed nets lose their wires
   eco scratch: 47997 nets held as special wiring with 89647 patches
   eco scratch: 0 router violations
   eco scratch: 0 antenna violations on the changed nets after route 1
   eco: wires of every unchanged net equal the base's, 676 clock trunk nets among them
   eco: every cell, filler cells included, equals the base's
   eco: extracted func mode: slow setup wns 0.033 ns, tns 0.00 ns, slow hold wns 0.136 ns, fast hold wns 0.043 ns

The list of this run joined 78 spare cells. After signoff-23 failed fanout on two address nets, the list (commit f43e832) joins 80: 12 ``and2``, 11 ``mux2``, 10 ``nand2`` with 15 ``inv``, 10 ``nand4``, 7 ``nor4``, 12 ``buf_8``, one ``nor3``, one ``or2`` and one diode, at a median of 44 um from the cells they serve and at most 244 um (Manhattan), by 288 connections and 79 new nets. The header compare of the ring node needs no spare: its four-input NOR takes the base's inverses of ``ring_in_data[10]`` and ``[9]`` and ``[8]`` itself.

The work order asks that the ECO leave every other net's wires as they are. It does not: 32 nets beside the change are routed again with their pins unchanged, because with their wires held the router could not reach the pins that the change joins. They are listed in the connection list, and the script compares every other wire with the base.

Stops and the long run, at commit 4debb22
------------------------------------------

``make m1-faults`` on release 1.3's archive printed:

.. code-block:: text

   m1 fault: a database one byte off the archive stopped on its checksum
   m1 fault: a missing cell, pin and net each stopped the script before any change
   m1 fault: a lengthened clock trunk wire stopped the comparison with the base
   m1 fault: a driverless 900 um net stopped on its antenna violation
   m1-faults: every stop was seen on its bad input

``make bench-m1-long`` (the test ``fails_long`` on the patched copy, Verilator, 775 s) ended ``BENCH PASS`` at core cycle 46,734,968 after 65,541 blocks. Its register reads: ``BLOCKS`` (0x0004) read 0x0004, wrapped; ``FAILS`` (0x0005) read 0xFFFF, held at 65,535; the clearing write of ``FAILS`` returned 0x0000, and a later read 0x0001 after one more failed block.

Clearing writes met by a ring reset, at commit 7db1bf6
-------------------------------------------------------

The patched bench's ``ring_reset`` case ends with 40 clearing writes of ``DROPS`` and ``FAILS``, each met by a ring reset, and judges every counter read against the carriers and blocks that the bench saw taken and leave. CI's run in a clean clone of commit 7db1bf6 (``make function-checks-m1``) passed every run of the patched bench, and its ``ring_reset`` run printed:

.. code-block:: text

   counter check: 42 clearing writes, 29 met by a ring reset (26 performed, 2 not performed, 1 either), 120 reads, 5526 drops and 25 failed blocks counted

The two writes met by the reset and not performed are those whose reset came before the next ``ring_clk`` edge after the data flit was offered, and the one whose reads fit either outcome is a write of ``FAILS`` with no failed block counted between the clear before it and its own. The data flits of the other 11 writes of the rounds were taken before the reset, so those writes were performed before it, and the first two writes clear the counters with no reset. The same run gave 99.6% of lines and 99.2% of branches, and 28 of 30 and 17 of 20 mutants caught. The survivors are 27, 29, 95, 104 and 109 of this draw, all outside the ring node and register file. The bench runs took 8.2 s together.

``make bench-m1-twice`` in the same clone ran the rounds alone (case ``ring_reset_clears``) on the patched RTL and on a ring node whose packet state survives a ring reset, so that a write whose data flit is held through the reset is performed again after it:

.. code-block:: text

   counter check: 42 clearing writes, 29 met by a ring reset (25 performed, 3 not performed, 1 either), 120 reads, 5848 drops and 25 failed blocks counted
   bench-m1-twice: good ring node, exit status 0
   ring op 69: DROPS reads fit neither one clear in the write's window nor the clear before it
   counter check: 42 clearing writes, 28 met by a ring reset (17 performed, 2 not performed, 1 either), 120 reads, 5848 drops and 25 failed blocks counted
   bench-m1-twice: the counter check passed on the patched RTL and failed on the node that performs a write twice

On that node 8 rounds fail the counter check. In 7 of them every read is one or two drops below the fewest that one clear allows. The eighth is a write that the reset met before its data flit was seen, whose reads fit neither clear because the write before it had been performed twice. The second performance also sends a response that no packet expects, which the bench reports 9 times. The bench's bounds were also tried narrower in scratch copies: with the clear's limit at the reset's assertion and the settling time of a read at 3 cycles, both cases still passed, so the limits the bench uses leave a margin. A write performed a second time within five core cycles of the reset cannot be told from one performance, and the rule for the other accesses stays in ``signoff/pending``.
