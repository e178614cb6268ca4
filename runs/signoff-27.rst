signoff-27: make signoff with the revision's spares taken by side of a ring_clk spine
=====================================================================================

``scripts/full_signoff.sh`` (``make signoff``, both parts) in a clean clone of commit 63158f0, with the lock folder beside the clone, on 15 cores. The base's stages were built by ``make final views`` in the same clone at commit 76c4868 (131 minutes), whose base sources are the same as 63158f0's: the two commits differ only in ``eco/m1``. After the pull, the script's build step found nothing to do (1 s), and every check of both parts ran at 63158f0. The run took 90 minutes. The summary:

.. code-block:: text

   signoff summary at commit 63158f0, tree modified:
     PASS  build (1 s)
     PASS  command (4277 s)
     PASS  clock (67 s)
     PASS  rules (94 s)
     PASS  scan (163 s)
     PASS  four-state (32 s)
     PASS  floorplan (105 s)
     PASS  handoff (409 s)
     PASS  m1-synth (121 s)
     PASS  m1-eco (517 s)
     PASS  m1-gds (24 s)
     PASS  m1-command (4737 s)
     PASS  m1-clock (177 s)
     PASS  m1-rules (70 s)
     PASS  m1-scan (149 s)
     PASS  m1-four-state (26 s)
     PASS  m1-floorplan (101 s)
     PASS  m1-handoff (339 s)

The command's verdicts:

.. code-block:: text

   SIGNOFF PASS rxfec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rxfec_m1: 30 passed; not applicable: rebuilt, levels, faults, record

"Tree modified" is the command's ``--record``, which wrote both parts' rows of ``runs/signoff.csv``.

The change
----------

In signoff-26 the revision missed its goal ``clock_skew_over_base_ns`` by 0.41 ps. ``ring_clk``'s latest sink, ``u_ring_node.local_packet``, hangs on ``clock_leaf_groute_buf_1``, which sits at the south end of a Metal4 wire of ``clknet_4_13__leaf_ring_clk`` at x = 706 um, from y = 1,113 to 1,383 um, over the register block. That wire lies about 2.4 mm of wire from the net's driver, so a wire that crosses it loads the whole net. The revision's spares lie on both sides of it: the list of signoff-26 crossed the net's wires in 24 more places than the archive (949 wire pieces within 0.6 um on its own or an adjacent layer, against 925), and the leaf buffer's output net in 5 more (35 against 30), from ``eco/m1/eco.tcl``'s database and the archive read outside the flow.

Commit 63158f0 changes two scripts:

- ``eco/m1/make_changes.tcl`` takes each spare on the side of that wire where the pins that it serves lie, and none within 25 um of the leaf buffer. The ID decode stands west of the wire by the address registers, so only its result crosses to the read-back OR. The ``DROPS`` event gate stands by the carry chain. A counter flop east of the wire takes a ``mux2`` on the clear net that already crosses. ``net13958`` joins the nets rerouted beside the change, since the first trial left a Metal2 short at the pin of the new ``mux2`` beside it, and ``eco_id_read`` (about 190 um from the decode to the OR) gets the spare diode ``spare_g098_diode``, since the jumpers did not clear its antenna ratio.
- ``eco/m1/route_changed.tcl`` closes four tracks on either side of Metal4 clock wires to the changed nets, in place of one (Metal3 and Metal5 keep one, and Metal2 stays open).

The connection list now joins 79 spare cells (9 ``and2``, 11 ``buf_8``, 2 diodes, 14 ``inv``, 14 ``mux2``, 10 ``nand2``, 10 ``nand4``, one ``nor3``, 7 ``nor4``, one ``or2``) by 285 connections and 77 new nets, at a median of 55 um from the cells that they serve and at most 303 um, by the list's own comments, and reroutes 33 neighbouring nets.

The trials before the commit, each a ``make m1-eco`` and a ``signoff run signoff/rxfec_m1.toml --only clocks`` judged against the archive's figures:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``ring_clk`` spread over the base
     - spine net over the base (extraction)
   * - signoff-26's list and route (rebuilt at 76c4868)
     - +0.912 ps
     - +0.50 fF
   * - spares by side, one Metal4 track closed
     - +0.627 ps
     - +0.36 fF
   * - spares by side, two Metal4 tracks closed
     - +0.529 ps
     - +0.30 fF
   * - spares by side, four Metal4 tracks closed (this commit)
     - +0.263 ps
     - +0.12 fF

With one track closed, the extraction of the trial with and without single nets' wires gave 0.27 fF of the 0.36 fF to ``_02171_``, a rerouted neighbour, which ran 15 um on Metal4 two tracks from the spine; with two closed, the same net three tracks away still gave 0.13 fF, since the closed tracks left nothing between. The first trial of the side rule left the short named above, and the second an antenna violation on ``eco_id_read``; both were mended in the list before the trials in the table.

The result
----------

The revision's part:

.. code-block:: text

   eco scratch: 22810 obstructions beside clock wires (48 s)
   eco scratch: 0 router violations (299 s)
   eco: wires of 237 changed nets taken from the scratch route (366 s)
   eco: wires of every unchanged net equal the base's, 676 clock trunk nets among them (387 s)
   eco: every cell, filler cells included, equals the base's (394 s)
   eco: no antenna violation (407 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (archive)
     - release 1.4, signoff-26
     - release 1.4, signoff-27
   * - command's clock skew (``ring_clk`` spread), over the base
     - 0.605084 ns
     - +0.912 ps
     - +0.263 ps
   * - command's clock latency, over the base
     - 2.36643 ns
     - -0.873 ps
     - -0.874 ps
   * - command's clock slew, over the base
     - 137.577 ps
     - +0.001 ps
     - +0.001 ps
   * - setup slack, function mode, slow corner
     - +0.033078 ns (signoff-25)
     - +0.033081 ns
     - +0.033081 ns
   * - hold slack, fast corner
     - +0.043388 ns (signoff-25)
     - +0.043332 ns
     - +0.043332 ns
   * - ``core_clk`` insertion delay and skew over all sinks (clock script)
     - 2.676 and 0.415 ns
     - 2.676 and 0.415 ns
     - 2.676 and 0.415 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed by the ECO (``nets_rerouted``)
     -
     - 245
     - 244
   * - rule report: trunk, padding, reserved-track, keep-out shapes
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

All 11 goals passed, with ``clock_skew_over_base_ns`` at 0.000263 against 0.0005. In the command's slow-corner extraction ``clknet_4_13__leaf_ring_clk`` carries 0.12 fF more than in the archive and ``clock_leaf_groute_net_1`` 0.05 fF more, against 0.50 fF and 0.14 fF in signoff-26.

The base part rebuilt release 1.3's sources (not the archive, which the revision starts from) and gave ``SIGNOFF PASS rxfec: 29 passed``, with setup +0.033404 ns against signoff-25's +0.033078 ns: the route does not repeat across builds (review finding 67), and the other recorded figures moved by less than 0.03%.

Release bars
------------

``signoff run signoff/rxfec_m1.toml --release -j 4`` on the same build, with the archive's clock figures from ``build/m1/flow/base_clocks.txt``, took 32 minutes and gave ``SIGNOFF PASS rxfec_m1: 31 passed; not applicable: rebuilt, levels, faults``, its record check matching the rows that the run above wrote. ``--release`` was not run on the base part at this commit; signoff-25 ran it on the same base sources (PASS).

What stays open
---------------

The 33 rerouted neighbours (review finding 77) and the spares' reach (``signoff/pending``) stand as before.
