spare-1: spare groups at placement
==================================

Trials of the spare stage (``flow/spares.tcl``, commits 756b91b and 10cf0b8) from the ``3_global`` of signoff-21, whose flow files equal release 1.2's apart from the spare changes, on 8 threads. The stage covers the globally placed logic greedily from candidate places every 40 um along every tenth row. It chose 105 groups for the cells within 100 um, and 25 more so that each control unit has ten within 150 um.

.. code-block:: text

   spares: a group is 54.2 um wide on two rows
   spares: 1515 candidate places
   spares: 105 groups cover the logic, 186 logic cells beyond 100 um
   spares: registers has 10 groups within 150 um
   spares: 130 groups, 2340 spare cells and 780 tie cells
   scan chains: 130 spare flops skipped by name
   floorplan check: 0 failures (12653 padded instances, 0 without a free site beside them)

Three faults came out of the first tries. With one free site between neighbours the padding of ``nand4`` and ``nor4`` overlapped and ``check_placement`` stopped the stage (DPL-0011), so groups now keep two sites. A tie cell and its net had one name, which no Verilog netlist can hold, so the command's netlist reader stopped. The flops' clock pins were left open, because their pin type is CLOCK and the loop connected signal pins only, so the command's structure check named 130 undriven pins. With those fixed, ``signoff run --only structure,equiv,rtl`` on the placed database passed: the spares need no sign-off setting.

.. list-table::
   :header-rows: 1

   * - Figure (placed, slow corner, ideal clocks)
     - signoff-21
     - spare-1
   * - total displacement of the legalization
     - 133,823 um
     - 145,819 um
   * - average and largest displacement
     - 3.1 and 101.1 um
     - 3.2 and 101.1 um
   * - HPWL after mirroring
     - 2,788,378 um
     - 2,808,489 um
   * - design area, utilization
     - 2,302,652 um2, 54%
     - 2,341,807 um2, 55%
   * - setup WNS, hold WNS at ``5_place``
     - +0.102, -0.704 ns
     - +0.102, -0.704 ns

``make spare-report`` on the placed database counts 39,824 logic cells, of which 299 lie more than 100 um and 88 more than 150 um from a group, the farthest 265.8 um. Some stand in the 40 um gaps of the middle SRAM row, where no group of 54 um fits. Others stand where a group would fit but would cover fewer than ten cells, where the greedy choice stops, among them the port buffers on the west edge (review finding 71). ``u_registers`` has 14 groups within 150 um and the other control units 10 each. The placed picture (``runs/rxfec_placed.png``) marks the groups.
