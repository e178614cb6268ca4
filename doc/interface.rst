Interface specification
=======================

This is what you see of ``rxfec`` at its ports and registers. It is written so that you can verify the block from it: every value that leaves the block is defined here bit for bit, and wherever two requests can meet on one address or resource the outcome is given, or it is stated that the order is free. The reference model in ``model/`` computes exactly the values defined here.

It covers two revisions. Release 1.3 is the base. Metal revision 1 (release 1.4) is a metal-only change of it, and differs only in the ring node's identifier, the value of ``ID`` and the counters ``FAILS`` and ``DROPS``. Where they differ, both are given. The model and the testbench of metal revision 1 are the patches in ``eco/m1/``, which ``make`` applies to a copy of the base.

Ports
-----

All ports are synchronous to the clock named in the table. Resets are asynchronous and active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 118 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz or slower, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``car_valid``
     - in
     - 1
     - core
     - a carrier is offered
   * - ``car_ready``
     - out
     - 1
     - core
     - the carrier is taken in this cycle if ``car_valid`` is high
   * - ``car_i``, ``car_q``
     - in
     - 12 each
     - core
     - equalized carrier, two's complement
   * - ``car_snr``
     - in
     - 8
     - core
     - SNR scale, unsigned
   * - ``car_index``
     - in
     - 12
     - core
     - carrier index, selects the bit loading
   * - ``car_first``
     - in
     - 1
     - core
     - first carrier of a frame
   * - ``dec_valid``
     - out
     - 1
     - core
     - a decoded word is offered
   * - ``dec_ready``
     - in
     - 1
     - core
     - the word is taken in this cycle if ``dec_valid`` is high
   * - ``dec_data``
     - out
     - 32
     - core
     - 32 decoded information bits
   * - ``dec_last``
     - out
     - 1
     - core
     - last word of a block
   * - ``dec_status``
     - out
     - 8
     - core
     - block status, valid with ``dec_last``
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``, ``ring_in_first``
     - in, out, in, in
     - 1, 1, 16, 1
     - ring
     - ring flits from the previous node. ``ring_in_first`` marks a header
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``, ``ring_out_first``
     - out, in, out, out
     - 1, 1, 16, 1
     - ring
     - ring flits to the next node. ``ring_out_first`` marks a header
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizers, enables clock gates
   * - ``scan_en``
     - in
     - 1
     - static in function
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - chain 0 to 7 core, 8 ring
     - scan chains, stitched in the layout. ``scan_out`` is 0 in the RTL.

Every stream uses the usual valid/ready rule. A transfer takes place in a cycle in which valid and ready are both high. Once the block raises ``dec_valid`` or ``ring_out_valid``, it holds the valid and the data unchanged until the transfer. ``dec_data``, ``dec_last`` and ``dec_status`` are 0 in every cycle in which ``dec_valid`` is low, and ``ring_out_data`` and ``ring_out_first`` are 0 in every cycle in which ``ring_out_valid`` is low. ``car_ready`` may change in any cycle and does not depend on ``car_valid`` in the same cycle.

In function mode ``test_mode`` and ``scan_en`` are held low.

Numbers
-------

A log-likelihood ratio (LLR) is an integer from -31 to 31. A positive LLR says that the bit is more likely 0. An LLR is stored in six bits as sign and magnitude, with 0 always stored with a clear sign bit. Posterior values in the decoder use the same format. Check messages have a sign and a 3-bit magnitude (0 to 7).

``clamp(x, a)`` is ``x`` limited to the range -a to a.

Carrier input and demapper
--------------------------

Bit loading
~~~~~~~~~~~

The bit-allocation table holds a 4-bit loading ``b`` for each of 4096 carriers. Carrier ``n`` is nibble ``n[2:0]`` (bits ``4*n[2:0]+3`` down to ``4*n[2:0]``) of table word ``n[11:3]``. A carrier with ``b`` from 1 to 12 gives ``b`` LLRs. A carrier with ``b`` of 0 or 13 to 15 gives none, but is still taken from the stream.

Of the ``b`` bits, ``nI = ceil(b/2)`` are carried on the I axis and ``nQ = floor(b/2)`` on the Q axis. The carrier's LLRs leave in this order: I bits ``k = 0`` to ``nI-1``, then Q bits ``k = 0`` to ``nQ-1``.

LLR of one axis
~~~~~~~~~~~~~~~

For an axis value ``y`` (``car_i`` or ``car_q``, -2048 to 2047) and the scale ``g`` (``car_snr``, 0 to 255):

.. code-block:: text

   L0 = y * g
   Lk = (g << (11 - k)) - |L(k-1)|          for k = 1 to 5
   LLRk = sign(Lk) * min(31, |Lk| >> 12)

The shift truncates the magnitude, so the LLR is rounded toward zero. ``sign(0)`` is +1. Bit ``k`` of an axis is therefore 0 where ``Lk`` is positive, which is the binary-reflected Gray labelling of a PAM axis with levels at odd multiples of ``2^(11-n)`` for ``n`` bits on the axis. The same thresholds serve every loading, so a carrier of ``n`` bits on an axis uses ``L0`` to ``L(n-1)``.

This is the simplified per-axis form of the max-log LLR. ``Lk`` equals the max-log value at the same scale wherever ``y`` lies within one level spacing (``2^(12-n)``) of a zero of ``Lk``, which covers the whole axis for the last bit, ``k = n-1``. Elsewhere it has the same sign and a smaller magnitude. For bit 0 of 16-QAM, for example, with ``y`` in units of half the level spacing, it gives ``y`` where max-log gives ``2y - 2`` for ``y`` above 2, which is 25% less at the outer level (3 against 4). The gap grows with the loading.

The odd loadings (3, 5, 7, 9 and 11 bits) are carried as rectangular constellations with one more bit on I than on Q. The G.hn recommendation's cross constellations for odd loadings and its bit-to-carrier order were not available to check against, so they are not implemented. A different mapping changes only the thresholds and the order above, not the rest of the block.

Set ``car_snr`` so that the LLRs are natural log-likelihood ratios, ``g = 2^(24-n) / sigma^2`` for ``n`` bits on the I axis and a noise variance ``sigma^2`` per axis in units of ``car_i``. With an odd loading the Q axis, which has one bit fewer, is then at half that scale. A larger scale costs decoding gain, because check messages stop at 7.

Frames and blocks
~~~~~~~~~~~~~~~~~

LLRs fill codewords in the order in which they leave the demapper. A carrier with ``car_first`` high starts a new frame, and the next LLR after it is taken, its own first LLR if it has any, is the first LLR of a new block. If a block was partly filled when that carrier is taken, the partial block is dropped and the ``DROPS`` register counts it. After ``core_rst_n`` the writer starts a block at the first LLR, with or without ``car_first``. LLRs that follow a complete block start the next block.

A block of a code with ``N_tx`` transmitted bits and ``R`` copies takes ``R * N_tx`` LLRs. The first ``N_tx`` are copy 0 of codeword positions 0 to ``N_tx - 1``, the next ``N_tx`` are copy 1 of the same positions, and so on. Positions ``N_tx`` to ``N - 1`` are punctured and are not transmitted.

Repetition
~~~~~~~~~~

With ``R`` copies, the copies of a position are added in the order in which they arrive, copy 0 first, and the running sum is saturated after each addition: ``S0 = x0`` and ``Sc = clamp(S(c-1) + xc, 31)``. The copies themselves are not limited, so one strong copy is not outweighed by weak ones of the other sign (copies of +31, -7, -7 and -7 give +10). With one copy the LLR is unchanged. The summed LLR ``S(R-1)`` is the channel value of the position. Punctured positions have a channel value of 0.

The sum saturates only where the copies agree strongly, and then a later copy of the other sign lowers it from 31 rather than from the true sum. You can keep the sums below saturation by lowering ``car_snr`` in repetition modes, since it scales every LLR of a carrier alike.

Carrier flow
~~~~~~~~~~~~

``car_ready`` is low from the assertion of ``core_rst_n`` until the edge given under Resets, while the demapper's LLR buffer has no room, while the combining buffer holds a complete block that has not yet been handed to the decoder, and in the cycle in which a ring access uses the bit-allocation table. Otherwise it is high. The loading of a carrier is read from the table in the cycle in which the carrier is taken.

Codes
-----

The decoder covers ten codes: two information sizes, each at rates 1/2, 2/3 and 5/6 and at the two punctured rates 16/18 and 20/21. The punctured rates use the rate-5/6 matrix of their size, with the last ``N - N_tx`` positions punctured.

.. list-table::
   :header-rows: 1

   * - Code
     - Size ``K``
     - Rate
     - Rate index
     - ``Z``
     - Layers
     - ``N``
     - ``N_tx``
     - Lanes ``P``
     - Words ``W``
   * - 0
     - 960
     - 1/2
     - 0
     - 80
     - 12
     - 1920
     - 1920
     - 20
     - 4
   * - 1
     - 960
     - 2/3
     - 1
     - 60
     - 8
     - 1440
     - 1440
     - 20
     - 3
   * - 2
     - 960
     - 5/6
     - 2
     - 48
     - 4
     - 1152
     - 1152
     - 16
     - 3
   * - 3
     - 960
     - 16/18
     - 3
     - 48
     - 4
     - 1152
     - 1080
     - 16
     - 3
   * - 4
     - 960
     - 20/21
     - 4
     - 48
     - 4
     - 1152
     - 1008
     - 16
     - 3
   * - 5
     - 4320
     - 1/2
     - 0
     - 360
     - 12
     - 8640
     - 8640
     - 20
     - 18
   * - 6
     - 4320
     - 2/3
     - 1
     - 270
     - 8
     - 6480
     - 6480
     - 18
     - 15
   * - 7
     - 4320
     - 5/6
     - 2
     - 216
     - 4
     - 5184
     - 5184
     - 18
     - 12
   * - 8
     - 4320
     - 16/18
     - 3
     - 216
     - 4
     - 5184
     - 4860
     - 18
     - 12
   * - 9
     - 4320
     - 20/21
     - 4
     - 216
     - 4
     - 5184
     - 4536
     - 18
     - 12

Every code has 24 block columns. The first ``24 - layers`` block columns are the information bits, so codeword positions 0 to ``K - 1`` are the information bits in order. The parity part has the usual dual-diagonal form, so each code can be encoded by back substitution.

The base matrices and shifts are in the code table of the reference model, and the decoder reads the same table as a ROM. The G.hn recommendation (ITU-T G.9960, clause on forward error correction) defines these codes by the same sizes, rates, circulant sizes and puncturing amounts, but its base matrices, shift values and punctured positions were not available to check against. The model's matrices are therefore the project's own quasi-cyclic codes of the G.hn dimensions, free of 4-cycles. A corrected table changes the ROM and no datapath.

The check-node record class of each code sets the width of its stored state, given in the code tables that the model generates (see the plan).

Decoding
--------

The decoder runs layered min-sum. The posterior value ``Q[v]`` of every position starts at its channel value. One iteration visits the layers in order 0, 1 and so on. Within a layer every check row is processed once, and because the rows of a layer share no position, their order is free. For a check row with edges ``e`` to positions ``v(e)``:

.. code-block:: text

   Rold(e) = 0                                   in the block's first iteration
   Rold(e) = s(e) * (e == idx ? min2 : min1)     otherwise, from the row's state of the previous iteration
   T(e)    = clamp(Q[v(e)] - Rold(e), 31)
   a(e)    = min(7, T(e) >= 0 ? T(e) : -T(e) - 1)
   sgn(e)  = T(e) < 0
   min1    = the least a(e);  idx = an edge where it occurs
   min2    = the least a(e) over the other edges
   prod    = XOR of all sgn(e)
   Rnew(e) = (prod XOR sgn(e) ? -1 : +1) * (e == idx ? min2 : min1)
   Q[v(e)] = clamp(T(e) + Rnew(e), 31)

The row's state (``min1``, ``min2``, ``idx``, ``sgn(e)`` of every edge) is kept for the next iteration, and ``s(e)`` there is the sign of the ``Rnew(e)`` it gave, that is -1 when ``prod XOR sgn(e)`` is 1. Messages are limited to a magnitude of 7 so that a posterior saturated at 31 keeps a reserve of more than two messages. With a limit of 15, a converged 4320-bit rate-1/2 block at an Eb/N0 of 4 dB or more fell apart again within eight iterations without early stopping. ``a(e)`` is the one's complement magnitude of ``T(e)``, taken by inverting the bits of a negative value without the increment, as in the reference paper on the multi-mode 802.11ad decoder (section on design techniques). When two edges share the least magnitude, ``min1`` equals ``min2``, so the choice of ``idx`` never changes a value.

The hard decision of a position is 1 when its posterior value is negative.

In an iteration, a check row is satisfied when the XOR of the hard decisions of the values it reads (before its update) is 0. A hard decision changes when the sign of the value that a row writes differs from the sign of the value that it read. An iteration meets the stopping rule when every row was satisfied and no hard decision changed. The hard decisions at the end of such an iteration satisfy every check.

The decoder stops after the first iteration that meets the stopping rule when early stopping is enabled, and otherwise after the iteration limit. It always stops at the iteration limit. The block passes when the last iteration it ran met the stopping rule.

In hardware, rows are processed in slices of ``P`` rows, and a slice may read a posterior word while the previous layer's update of it is still in the pipeline. A scoreboard holds such a read until the write-back has been issued, so the result is exactly that of the sequential schedule above.

No error rate is specified. The output is that of the algorithm above.

Decoded output
--------------

The information bits of a block leave as ``K/32`` words (30 or 135), in the order in which blocks were completed. Bit ``b`` of word ``n`` is the hard decision of information bit ``32*n + b``. ``dec_last`` is high with the last word of the block, and ``dec_status`` is valid with it:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7
     - pass: the last iteration met the stopping rule
   * - 6:4
     - rate index of the block's code
   * - 3:0
     - iterations run, 1 to 15

``dec_status`` is 0 on every other word. The output never drops a word. While ``dec_ready`` is low, the output unit waits, and after the next block has been received and the decoder is idle, the carrier input stops.

With ``dec_ready`` high, the last word of a block leaves at most ``B1 + B2`` ``core_clk`` cycles after the block's last carrier is taken. For a block of a given code and iteration limit, ``B = block cycles + (limit - 8) x cycles per iteration``, both from the code tables. ``B2`` is that of the block itself, and ``B1`` that of the block before it, or ``B2`` again for the first block after a reset.

Register ring
-------------

Packets
~~~~~~~

The ring carries packets of exactly three 16-bit flits: a header, an address and a data flit. The header travels with ``ring_in_first`` (``ring_out_first`` on the way out) high, and the address and data flits with it low.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - header
     - 15:14
     - operation: 00 read request, 01 write request, 10 read response, 11 write response
   * - header
     - 13:8
     - node identifier
   * - header
     - 7:0
     - tag, passed on unchanged
   * - address
     - 15:0
     - register address
   * - data
     - 15:0
     - write data, or read data in a response

This node's identifier is 0x11 in release 1.3 and 0x16 in metal revision 1, where a request to 0x11 goes on unchanged like any packet for another node. A request with this node's identifier is performed, and the packet goes on as a response: the operation's bit 15 is set, the address is unchanged, and the data flit carries the register's value after the access (the read value, or for a write the value written as it reads back). Every other packet, responses included, goes on unchanged. Each flit leaves at least one ``ring_clk`` cycle after it was taken, and flits leave in the order taken.

The data flit of a request to this node is held (``ring_in_ready`` low) until the access has been performed in the core domain. The hold is 6 ``ring_clk`` cycles of handshake and synchronizers plus the core domain's answer, which takes at most 5 ``core_clk`` cycles (7 for ``BAT``) and is rounded up to whole ``ring_clk`` cycles. With the next node taking every flit and the core domain out of reset, the node therefore takes the data flit 7 or 8 ``ring_clk`` cycles after the first edge at which it is offered, with ``core_clk`` at 118 MHz and ``ring_clk`` at 25 MHz or slower.

The node finds packets by ``ring_in_first``, never by counting. After ``ring_rst_n`` it takes and discards every flit until one arrives with ``ring_in_first`` high. Flits that arrive with ``ring_in_first`` low after a complete packet are discarded in the same way. The node takes them with ``ring_in_ready`` high and nothing leaves for them.

A flit with ``ring_in_first`` high always starts a new packet. If the packet before it is incomplete, that packet is abandoned. Every flit of it that the node has taken leaves ahead of the new header, so the abandoned packet leaves as its header alone or as its header and address flit, and the next node abandons it too. Its header leaves as it would in a complete packet. The node sets bit 15 of a request to this node as it takes the header, so that header leaves as a response. The request itself is not performed, and no data flit follows its response header.

There is one exception. If the data flit of a request to this node has been offered and is then withdrawn without a transfer, which a previous node does only when its own reset is asserted, the access has already been handed to the core domain. It is then performed, the new header is held until it has been, and no data flit leaves for it.

A ring reset abandons the packet that the node is passing on, and the flits still held inside the node are lost. Of that packet, exactly the flits that the next node took before the reset have left (none, the header, or the header and the address flit), and nothing more of it leaves after the reset.

Registers
~~~~~~~~~

Registers are 16 bits wide and live in the core domain. Bits not listed read 0 and ignore writes. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - 0x52F0, or 0x52F1 in metal revision 1
     - block identifier. [3:0] counts metal revisions and is 0 in release 1.3
   * - 0x0001
     - ``CODE``
     - read, write
     - 0x0001
     - [0] size: 0 for 960, 1 for 4320. [3:1] rate index 0 to 4. 5 to 7 read back as written and select rate index 4
   * - 0x0002
     - ``REPEAT``
     - read, write
     - 0x0001
     - [3:0] copies ``R`` of every codeword; 0 and 1 both mean one copy
   * - 0x0003
     - ``ITER``
     - read, write
     - 0x0018
     - [3:0] iteration limit, 1 to 15 (0 acts as 1). [4] early stopping enabled
   * - 0x0004
     - ``BLOCKS``
     - read
     - 0
     - decoded blocks, counting from 0 and wrapping at 65,536
   * - 0x0005
     - ``FAILS``
     - read; in metal revision 1 also write
     - 0
     - decoded blocks that did not pass
   * - 0x0006
     - ``DROPS``
     - read; in metal revision 1 also write
     - 0
     - partial blocks dropped at ``car_first``
   * - 0x0007
     - ``LAST``
     - read
     - 0
     - [7:0] ``dec_status`` of the last decoded block
   * - 0x1000 to 0x13FF
     - ``BAT``
     - read, write
     - not reset
     - address 0x1000 + 2w + h holds bits 16h+15 to 16h of bit-allocation word w

``BLOCKS``, ``FAILS`` and ``LAST`` change when the decoder finishes a block, which is before its words leave on the output.

In release 1.3 ``FAILS`` and ``DROPS`` wrap at 65,536 like ``BLOCKS``, and writes to them are ignored. In metal revision 1 they stop at 65,535, and a write of any value clears them. A failed or dropped block in the cycle of the clearing write is counted, so the register then reads 1. The response to the write carries the value after the access, that is 0, or 1 after such a block. ``BLOCKS`` wraps at 65,536 in both revisions.

``CODE``, ``REPEAT`` and ``ITER`` are read once for each block, when its first LLR is written. A block keeps these values to the end of its output, whatever is written later. A register write that is performed before that cycle applies to the block, and one performed after it applies to the next block. A write that is in the ring's crossing at that moment applies to one of the two, and which one is free. To be sure, you write the configuration while no carrier is being offered. A block spans at least 84 carriers (1,008 LLRs at 12 bits a carrier), far more than the input path holds, so every complete block of a frame has had its first LLR written by the time the frame's last carrier is taken. A write performed after that carrier is taken, in the gap between frames, therefore applies from the next frame's first block, and the blocks of the earlier frame that are still in the block keep their own values.

Requests that meet
------------------

Every memory and register serves one request at a time. Where two units share one, the block arbitrates or schedules them so that they never reach the same port in one cycle. The memories are inside the block, but their outcomes decide the values that you see at the ports, so they are listed too.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - bit-allocation table ``bat`` (one port)
     - a ring read or write of ``BAT``, and the demapper's read for a carrier, on the same word or another
     - The ring access takes the port for one cycle in which ``car_ready`` is low, so the two never share a cycle. A carrier taken before that cycle uses the old loading and a carrier taken after it uses the new one, whichever word it reads. A write changes only its own 16-bit half of the word. Tables are meant to be written between frames, and a write during a frame applies from the next carrier taken.
   * - ``CODE``, ``REPEAT``, ``ITER``
     - a ring write, and the first LLR of a block
     - The block takes the values that the registers hold when its first LLR is written, as given under Registers, and blocks already inside keep their own. A read returns the register, not the values of a block in flight.
   * - ``BLOCKS``, ``FAILS``, ``DROPS``, ``LAST``
     - a ring read, and a block finishing or being dropped
     - The read returns the value before or after the update, and which one is free. ``BLOCKS``, ``FAILS`` and ``LAST`` change in one cycle, but each read sees one register, so two reads can fall on either side of an update. Writes to ``BLOCKS``, ``LAST`` and ``ID`` are ignored in both revisions, and in release 1.3 writes to ``FAILS`` and ``DROPS`` are too, so there a write never meets an update.
   * - ``FAILS``, ``DROPS`` in metal revision 1
     - a ring write, and a failed or dropped block in the same cycle
     - The write clears the register and the block is counted, so it reads 1, and the write's response carries 1. A failed block also counts in ``BLOCKS`` and sets ``LAST`` as usual.
   * - ``FAILS``, ``DROPS`` in metal revision 1
     - a ring write, and a failed or dropped block in another cycle
     - A block counted before the write's cycle is cleared with the rest, and one after it counts from 0. The response carries 0. Which cycle the write takes against the carrier and decoder flow is set by the ring's crossing, so whether a block falls before, in or after it is free.
   * - ``FAILS``, ``DROPS`` in metal revision 1
     - a ring write, and a ring read of the same register
     - Performed one at a time in arrival order, as for any two ring requests. A read after the write returns the count since the write.
   * - ``FAILS``, ``DROPS`` in metal revision 1
     - a ring write, and a counter that has stopped at 65,535
     - The write clears it like any other value. A failed or dropped block at 65,535 leaves the register unchanged.
   * - register file
     - two ring requests to this node
     - They are performed one at a time, in the order in which their packets arrive, because the node holds the data flit of the next request until the previous access has been performed.
   * - combining buffer ``cb0``, ``cb1`` (one port each)
     - the writer's write of a copy, the writer's read of a stored sum for a later copy, and the handoff's read of a complete block
     - Each macro serves one request a cycle. The write goes first, and an LLR of a later copy whose stored sum would be read on that macro in the same cycle waits one cycle. A stored sum is read at least 1,008 LLRs after the previous copy of its position was written, so the read always sees that write. A write changes only its own 6-bit lane of the word, so the lanes of one word never disturb each other. While a complete block waits, the writer takes no LLR and ``car_ready`` is low. The handoff reads the block only after its last write, and the writer starts the next block only after the handoff's last read, so the handoff never meets the writer.
   * - posterior memory ``pm0`` to ``pm3``, port A (read)
     - the decoder's reads, and the output unit's reads
     - Never in one cycle. The output unit reads a block only after the decoder has finished it, and the decoder starts the next block only after the output unit has read the last information word of the previous one.
   * - posterior memory, port B (write)
     - the decoder's write-backs, and the handoff's writes
     - Never in one cycle. The handoff copies a block only while the decoder is idle, and the decoder starts only after the handoff's last write.
   * - posterior memory, port A and port B on one word
     - a decoder read and a write-back of the same word, or an output-unit read and a handoff write of the same word
     - The macros do not define the result of a read and a write of one word in one cycle, so the block never issues them. The scoreboard holds a decoder read until the write-back of that word has been issued, so the read reaches the macro at least one cycle after the write and returns the written value. The handoff writes a word of the next block only after the output unit has read that word of the finished block, so the output unit always reads the decoded value. A read and a write of different words in one cycle are ordinary two-port use.
   * - check memory ``cm0`` to ``cm2`` (one port)
     - the write of a finished slice's check state, and the read ahead of the next slice's state
     - The write goes first and the read waits, so they never share a cycle. A slice's record is read one iteration after it was written, with at least 11 other slices between, so the read always sees that write. In a block's first iteration nothing is read, so contents left by an earlier block or by a reset are never used. ``cm2`` gets every request one cycle after ``cm0`` and ``cm1``, in the same order.

Resets
------

Each domain has its own reset. Assertion acts on the domain's flops at once, without a clock edge. Release passes through a two-stage synchronizer, which ``test_mode`` bypasses. Hold ``core_rst_n`` low for at least two ``ring_clk`` cycles (80 ns at 25 MHz). After a shorter pulse the core domain can perform a ring access a second time while the ring node captures the response of the first, and the data flit of a read response can then mix the bits of two values.

.. list-table::
   :header-rows: 1

   * -
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``car_ready``
     - Low at once. It goes high at the third rising edge of ``core_clk`` after ``core_rst_n`` rises (the fourth if the release comes too close to the first edge to be captured), so a carrier is taken at the fourth edge at the earliest.
     - Unchanged.
   * - ``dec_valid``, ``dec_data``, ``dec_last``, ``dec_status``
     - Low at once, even if a word was offered and not taken. A block whose words were leaving is cut short without ``dec_last``.
     - Unchanged. Decoding and output go on without a break.
   * - ``ring_in_ready``
     - Unchanged, except that the data flit of a request to this node is held until the core domain has left reset and performed the access, so the packets behind it wait.
     - Low at once, and low until the ring domain has left reset.
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_first``
     - Unchanged. Packets keep moving.
     - ``ring_out_valid`` low at once, even if a flit was offered and not taken.
   * - lost
     - The blocks in the combining buffer, the decoder and the output unit, and a partly filled block. Every register returns to its reset value.
     - The flits held in the node (at most two), the packet that was arriving, the rest of a packet of which part had left, and the response of a register access in the crossing.
   * - kept
     - The bit-allocation table, and the ring node with every flit in it.
     - Every register, the bit-allocation table, and every block in the core domain.

After ``ring_rst_n`` the node discards flits up to the next header, so a packet that the previous node was in the middle of sending is lost as a whole, and the next one is taken normally. What leaves of a packet that the node was passing on is given under Packets.

A register access to this node that meets a reset of either domain has one of these outcomes:

.. list-table::
   :header-rows: 1

   * - Reset
     - State of the access when the reset is asserted
     - Outcome
   * - ``core_rst_n``
     - not yet performed
     - Performed after the core domain leaves reset, on the reset values.
   * - ``core_rst_n``
     - performed, and its completion not yet seen by the ring node
     - Performed again after the reset, because the crossing still requests it. The response carries the second result, so a read returns the reset value and a write is in effect after the reset.
   * - ``core_rst_n``
     - performed, and its completion seen by the ring node
     - Not repeated. The response carries the result from before the reset, and the reset then clears a register write.
   * - ``ring_rst_n``
     - handed to the core domain
     - Performed once or not at all, never twice. The response is lost.

Which of the first three applies is free. Every write can be repeated without harm and no read has a side effect, so an access that meets a core reset is seen either performed on the values after the reset, or performed on the values before it and then cleared. A write to ``BAT`` is in effect after the reset in every case, because the table is not reset.

An access in the first cycle after either reset ends is taken normally.

Scan shift
----------

While the tester shifts, it holds the pins as in the table. The shift-mode constraints are derived from it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setting while the tester shifts
   * - ``test_mode``, ``scan_en``
     - high
   * - ``core_rst_n``, ``ring_rst_n``
     - high (inactive)
   * - ``core_clk``, ``ring_clk``
     - 25 MHz
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7, driven and sampled with ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8, driven and sampled with ``ring_clk``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_first``, ``ring_out_ready``
     - held static
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``, ``ring_out_first``
     - not sampled
   * - ``car_ready``, ``dec_valid``, ``dec_data``, ``dec_last``, ``dec_status``
     - not sampled

With ``test_mode`` high the reset synchronizers are bypassed and every clock gate is open. Both resets stay inactive, so no flop is reset during the shift and no reset recovery or removal check applies to it. No chain crosses a clock domain, so the two clocks need no phase relation. The carrier inputs and ``dec_ready`` reach only the functional inputs of flops and the enables of clock gates, so their values do not matter while ``scan_en`` is high.

The shift moves arbitrary values through the flops that drive the SRAM inputs, so it can write any SRAM word. After a scan test every memory, the bit-allocation table included, holds undefined data, and you reload the table before the block decodes again.
