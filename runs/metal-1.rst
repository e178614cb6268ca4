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
