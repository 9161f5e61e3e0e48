Mombasa-VCQ interface
=====================

This manual states what is seen at the ports of the unit ``vcq_unit`` and of its partition ``vcq_part``.
It is the reference for the testbenches and the reference model, and it is complete enough to verify from.
Clock names, modes and levels are those of the specification (Levels and clocks).

All multi-bit fields are little-endian: bit 0 of a field is its least significant bit, and byte 0 of an
HBM word is bits 7:0. HBM addresses are 40-bit byte addresses.

Sub-stream
----------

Each partition ``p`` has one credit-based sub-stream from the projection engine, ``ss<p>_*`` at the unit and
``rx_*`` at the partition.

========================= ===== =================================================================
Port                      Dir   Meaning
========================= ===== =================================================================
``ss<p>_valid``           in    one beat is present in this cycle
``ss<p>_data[127:0]``     in    eight BF16 values, element ``l`` in bits ``16l+15:16l``
``ss<p>_hdr[63:0]``       in    sideband header of the beat
``ss<p>_credit``          out   one pulse returns one receive-buffer slot to the engine
========================= ===== =================================================================

Credits
~~~~~~~

The receive buffer has 8 slots. The engine may send a beat only while it holds a credit, and it spends one
credit for each beat. A slot is freed when its beat leaves the buffer, and ``ss<p>_credit`` pulses for one
cycle exactly once for each freed slot, no later than 4 cycles after the slot was freed. A slot counts as freed
at the rising ``clk_core`` edge at which its beat leaves the receive buffer, and the credit is back when the
engine can sample the pulse on ``ss<p>_credit`` at one of the four rising edges that follow.

The engine starts every reset with zero credits. After the core reset of the unit is released, each receiver
returns its whole depth, one credit per cycle, so 8 pulses follow within 16 cycles of the release.
The engine must count from the first of these pulses, so the following start-up rule applies:

* the engine's credit counter must be out of reset, and cleared, before ``rst_core_n`` is released;
* every reset of the engine must also assert ``rst_core_n``;
* the engine must hold no credits and send no beat while BIST runs, and a BIST run must be followed by a
  ``rst_core_n`` pulse, released under the first rule.

``ss<p>_credit`` may still pulse in the cycle in which ``rst_core_n`` asserts, and it is low from the next
``clk_core`` edge. The engine must clear its credit counter after that edge and before the release.

A pulse that arrives while the engine is in reset is lost for good, and the stream then runs below full rate
or hangs. The testbenches assert the rule on their engine models.

After start-up, the credits held by the engine, the slots freed and not yet credited back to the engine, the beats
on their way to the receiver and the occupied slots always add up to 8.

Beats and packets
~~~~~~~~~~~~~~~~~

A packet is one configuration beat, one end-of-sequence beat, or a data vector of 16 consecutive beats. The
beats of a vector are sent in order (beat ``b`` carries channels ``8b`` to ``8b+7``), though idle cycles may
fall between them. The kind is read from beat 0 of a packet. In beats 1 to 15 of a vector, every header
field except those listed for that beat is ignored.

================== =========== ======================================================================
Bits of ``hdr``    Beat        Field
================== =========== ======================================================================
63:62              0           ``kind``: 0 data vector, 1 configuration, 2 end of sequence, 3 reserved
61                 0           ``head``: the attention head, 0 or 1
60                 0 (data)    ``mode``: 0 prefill, 1 decode
59                 0 (data)    ``last``: the last token of a prefill sequence
58:55              0 (data)    ``pos``: token position in its page, 0 to 15
54:47              0 (data)    ``exp``: the layer's exponent ``F``, two's complement
39:0               0 (data)    page address (1 KiB aligned; bits 9:0 are ignored)
39:0               1 (data)    scale record address (32-byte aligned; bits 4:0 are ignored)
39:0               2 (data)    tail slot address (2 KiB aligned; bits 10:0 are ignored)
7:0                0 (config)  register index
================== =========== ======================================================================

Unlisted bits are reserved and ignored, and so are ``data`` and ``hdr`` while ``valid`` is low. A configuration beat carries its 64-bit value in ``data[63:0]``. An
end-of-sequence beat carries only ``kind`` and ``head``. A reserved beat is dropped, and its slot is freed.

Head alternation rule
~~~~~~~~~~~~~~~~~~~~~

Full rate is one vector per 16 cycles for each partition (32 at 4 lanes), and it is reached only when the two heads alternate
vector by vector. A data vector of head ``h`` is taken into the rotation no earlier than 32 cycles (64 at 4
lanes) after the previous vector of the same head, and no earlier than 14 cycles (30 at 4 lanes) after that
vector's last slot has entered the rotation, so
a stream of one head alone runs at half rate, or slower when its beats have gaps, paced by credits. It is
still processed exactly. Configuration and end-of-sequence beats take one cycle each.

Conversion and arithmetic
-------------------------

Every result below is bit-exact. The reference model follows these rules and no other.

BF16 to fixed point
~~~~~~~~~~~~~~~~~~~

A BF16 value with sign ``s``, exponent ``e`` and fraction ``m`` is converted with the vector's exponent ``F``
to a 16-bit two's-complement value:

* ``e = 0`` (zero and subnormals) gives 0;
* ``e = 255`` (infinity and NaN) gives 32767, or -32768 when ``s = 1``;
* otherwise ``sig = 128 + m`` and ``k = e - 134 + F``. The magnitude is ``sig << k`` for ``k >= 0``, and
  ``(sig + 2^(-k-1)) >> -k`` for ``k < 0`` (round half away from zero). The result is the magnitude with the
  sign applied, saturated to the range -32768 to 32767.

Rotation
~~~~~~~~

For a vector ``x[0..127]`` the rotation gives ``y[i] = sum over j of (-1)^popcount(i & j) x[j]``, the
Walsh-Hadamard transform in natural order, computed without rounding. The stored rotated value is
``z[i] = sat16((y[i] + 8) >> 4)``, with an arithmetic shift.

Statistics and scale
~~~~~~~~~~~~~~~~~~~~

A token group is up to 8 tokens of one head. A channel group ``g`` (0 to 3) is channels ``32g`` to ``32g+31``.
For each channel group, ``mx`` and ``mn`` are the largest and smallest ``z`` over the group's tokens.

* ``S = fp16(( mx - mn ) / 15)``, the exact quotient rounded to FP16, to nearest with ties to even;
* ``M = fp16(mn)``, rounded the same way; ``M`` is always an integer ``m``;
* the reciprocal is 0 when ``S = 0``. Otherwise, with ``S = (1024 + f) x 2^(E-10)`` (``S`` is always normal),
  ``r = floor(2^23 / (1024 + f))``.

Quantizer
~~~~~~~~~

For a stored value ``z`` of channel group ``g``, ``d = z - m``. The code is 0 when ``S = 0`` or ``d <= 0``.
Otherwise, with ``n = 13 + E``, the code is ``min(15, (d x r + 2^(n-1)) >> n)``.

Packing
~~~~~~~

A code word holds the codes of channels ``16w`` to ``16w+15`` of one token, channel ``16w+c`` in bits
``4c+3:4c``. A token has 8 code words, 64 bytes.

A scale record has two 64-bit scale words per token group. Word 0 holds ``S0`` in bits 15:0, ``M0`` in 31:16,
``S1`` in 47:32 and ``M1`` in 63:48; word 1 holds channel groups 2 and 3 in the same way.

HBM layout
----------

============== =========================== ==============================================================
Object         Size                        Place of its parts
============== =========================== ==============================================================
page           16 tokens, 1 KiB            token ``t`` at page address ``+ 64t``, code word ``w`` at ``+ 8w``
scale record   32 bytes a page             token group ``q`` (tokens ``8q`` to ``8q+7``) at ``+ 16q``
tail slot      8 tokens, 2 KiB             token ``j`` of the group at ``+ 256j``, channel ``c`` at ``+ 2c``
============== =========================== ==============================================================

Every address is offset by the sending partition's address offset register (see Configuration) before it
reaches AXI, modulo 2^40.

Prefill and decode
------------------

Prefill
~~~~~~~

A prefill sequence of a head starts at a group boundary and sends its tokens in order. The partition counts the
tokens of the open group itself (``j`` = 0 to 7). The group takes its page, scale record and tail slot addresses
and ``q = pos[3]`` from the header of its first token. A group is finished by its eighth token, by a token with
``last``, or by an end-of-sequence beat of its head. A group of ``n`` tokens then gives:

* ``n`` code writes, token ``j`` at page address ``+ 64(8q + j)``;
* one scale write of 16 bytes at scale address ``+ 16q``;
* when ``n < 8``, its tail: ``4n`` writes of 64 bytes, token ``j`` at tail address ``+ 256j``.

An end-of-sequence beat with no open group has no effect beyond ending the sequence.

Decode
~~~~~~

A decode vector is one step on a token at ``k = pos[2:0]`` of the group ``q = pos[3]``. The partition takes and
rotates the vector, then, for ``k > 0``, fetches the ``k`` earlier tokens from the tail slot, recomputes the
statistics over the ``k + 1`` tokens and gives ``k + 1`` code writes, one scale write and the new token's tail
(4 writes at tail address ``+ 256k``). ``last`` is ignored in decode. A step whose fetch ends in error gives no
write at all, and the token is lost.

A head may change sequence or mode only after a prefill sequence has ended with ``last`` or an end-of-sequence
beat, or after a decode step. A decode step waits until all earlier work of its head has left the tail SRAM.
Decode has no throughput target, and its rate is given in the specification (Performance).

Partition request and read-return ports
---------------------------------------

The partition sends its HBM requests and configuration barriers to the unit on one request port, and receives
fetched tail data on the read-return port. Both are on ``clk``.

=================== ===== ====================================================================
Port                Dir   Meaning
=================== ===== ====================================================================
``rq_valid``        out   a request word is offered
``rq_ready``        in    the word is taken in a cycle where both are high
``rq_head``         out   head queue of the word
``rq_kind[1:0]``    out   0 write, 1 fetch, 2 configuration (3 is never sent)
``rq_data[63:0]``   out   request word
``rq_last``         out   last word of the request
``rr_valid``        in    a 256-bit read-return word is present
``rr_head``         in    head of the fetch
``rr_data[255:0]``  in    16 channels of one fetched token
``rr_last``         in    end of the fetch; with ``rr_valid`` low, the fetch ended in error
=================== ===== ====================================================================

A request is a header word followed by its data words, all with the same ``rq_head`` and ``rq_kind``. Words of
one request are never interleaved with another's. ``rq_valid`` may fall between words of a request. While
``rq_valid`` is high and ``rq_ready`` low, ``rq_valid`` stays high and the other ``rq_*`` outputs hold. The
requests of one token group or decode step may leave in any order. ``rr_head`` is valid whenever ``rr_valid`` or
``rr_last`` is high, and ``rr_valid`` may be low between the R beats of a fetch.

============== ================================================ =================================================
Kind           Header word                                      Data words
============== ================================================ =================================================
write          bits 39:0 address, 63:56 length ``L`` (1 to 8)   ``L`` words; word ``i`` at address ``+ 8i``
fetch          bits 39:0 tail address, 63:56 beats ``4k``       none
configuration  bits 7:0 register index                          one word, the value, sent once with ``rq_head`` 0
============== ================================================ =================================================

Header bits that the table does not list are 0. A write never crosses a 64-byte boundary. A fetch of ``k`` tokens returns ``8k`` words on the read-return port,
token ``j`` word ``w`` (channels ``16w`` to ``16w+15``) in order, the last with ``rr_last``. The read-return
port has no ready: the partition takes a word in every cycle. A fetch that ends in error gives ``rr_last`` with
``rr_valid`` low in its last cycle, and any words already returned are discarded by the partition.

Unit AXI4 port
--------------

The unit is an AXI4 manager on ``clk_noc`` with 4-bit IDs, 40-bit addresses and 512-bit data, with the ports
``axi_aw{id,addr,len,size,burst,lock,cache,prot,qos,valid,ready}``, ``axi_w{data,strb,last,valid,ready}``,
``axi_b{id,resp,valid,ready}``, ``axi_ar{id,addr,len,size,burst,lock,cache,prot,qos,valid,ready}`` and
``axi_r{id,data,resp,last,valid,ready}``, and no REGION or USER signals. The ID of every transaction is
``{partition, head}``.

Writes
~~~~~~

Every write request becomes one single-beat burst: ``AWLEN = 0``, ``AWSIZE = 6``, ``AWBURST = INCR``, with
``AWADDR`` the request's address and ``WSTRB`` set for exactly its ``8L`` bytes, placed at byte lane
``AWADDR[5:0]``. ``WLAST`` is always 1. AW and W carry the same transactions in the same order, so write data is
never interleaved. ``AWCACHE``, ``AWPROT`` and ``AWQOS`` come from the attribute register; ``AWLOCK`` is 0.

Writes of different partitions are issued round-robin: once a write of partition ``p`` has been issued, every
other partition that has a write waiting at the unit before any further write is issued has one issued before the
next write of ``p``. A write is waiting once all its words have been taken, unless its queue has 31 writes without
a B response, a fetch of its queue is outstanding, or it is held behind requests taken in before an attribute
change (Configuration). Writes leave on AW in the order in which they are issued.

Fetches and the write fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fetch becomes one burst with ``ARLEN = 4k - 1``, ``ARSIZE = 6`` and ``ARBURST = INCR``, with ``ARCACHE``,
``ARPROT`` and ``ARQOS`` from the attribute register and ``ARLOCK`` 0. It is issued only
after every earlier write of the same head queue has received its B response (the write fence), so a fetch
always returns the latest tail. Until then the unit holds the fetch, and every later word of the port, behind
it, and ``rq_ready`` falls once the words behind the fetch have filled the unit's buffers. A fetch is issued only
after the previous fetch of its queue has ended, and a write of a queue waits while a fetch of that queue is
outstanding. Fetches of different partitions are issued round-robin: once a fetch of partition ``p`` has been
issued, every other partition with a fetch waiting at the unit has one issued before the next fetch of ``p``.
After a core reset, the unit issues no new write until every write that it issued before the
reset has received its B response, whatever its ID. A write that is being assembled or queued in the unit when ``rst_noc_n`` asserts, and that the NoC side
has not yet taken, is presented after the reset, and a later fetch of its queue still waits for its B response. The NoC side keeps at most three fetches and 31 writes of one
ID outstanding on AXI, counting those issued before a core reset, so after core resets a fetch may wait for the R
responses of earlier fetches of its ID. Each R beat gives two read-return words, bits 255:0 first. Each head has at most one fetch
outstanding, and words of the fetches of the two heads of one partition may alternate, two words at a time,
because AXI may interleave R data of different IDs.

Error responses
~~~~~~~~~~~~~~~

``SLVERR`` and ``DECERR`` are errors, ``OKAY`` is success, and ``EXOKAY`` is never expected. A B error still
closes its entry in the fence, and it increments the write error count. An R error on any beat ends the fetch in
error at the partition, and increments the read error count once for the fetch. Fetches ended by
``rst_noc_n`` are not counted. Both counts saturate at 255 and
are read over JTAG.

Order on one address
~~~~~~~~~~~~~~~~~~~~

Requests of one head queue reach AXI in queue order. Writes from different queues have no defined order, and
writes from different partitions to one address are a software error whose outcome is either value.

Configuration
-------------

A configuration beat becomes a barrier in both head queues of its partition. It enters each queue behind every
request that comes from tokens received before it, except those of a prefill group still open, and behind any
decode step already taken in. A group whose last token has been received (its eighth token, a token with
``last``, or one followed by an end-of-sequence beat) is not open, even while that token is still being rotated.
The partition passes it to the unit once it is at the front of both queues. The
unit applies it when it takes the value word, so every request sent before it uses the old values and every
request after it the new ones.

========= ======================= ========================================================== =======
Index     Register                Fields                                                     Reset
========= ======================= ========================================================== =======
0         AXI attributes          3:0 AxCACHE, 6:4 AxPROT, 11:8 AxQOS, for the unit          0
1         address offset          39:6 offset of the sending partition only (5:0 ignored)    0
others    none                    the packet is dropped at the unit                          -
========= ======================= ========================================================== =======

A request uses the registers as they stand when the unit takes its header word. On each of AW and AR, every
request taken in before a change of the attribute register is presented before any request taken in after it,
so neither channel returns to the older attributes once the newer ones have appeared. The offset should be a multiple
of 2 KiB, so that no fetch crosses a 4 KiB boundary. Writes of the attribute register by different partitions
take effect in the order the unit takes them, which is free.

JTAG and BIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value ``0001``) and no boundary register.
``BYPASS`` is loaded by Test-Logic-Reset.

=========== ========== ==================== =================================================================
Instruction Code       Data register        Fields
=========== ========== ==================== =================================================================
BIST_CTRL   ``1000``   3 bits, read/write   0 start, 2:1 background
BIST_STATUS ``1001``   34 bits, read only   0 busy, 1 done, 33:2 fail flags of SRAM ``4p + s``
ERR_STATUS  ``1010``   16 bits, read only   7:0 write error count, 15:8 read error count
BYPASS      all others 1 bit                -
=========== ========== ==================== =================================================================

A change of ``start`` from 0 to 1 in Update-DR starts a run. A run holds the functional core logic of every
partition and of the unit in reset, clears all fail flags, and runs March C- over all 32 SRAMs (SRAM ``s`` of
each partition: 0 tail 0, 1 page 0, 2 page 1, 3 tail 1). Bit ``i`` of the background of word ``a`` is
``bg[0] xor (bg[1] and (i[0] xor a[0]))``, so ``bg[1]`` selects a checkerboard. ``done`` is set at the end,
with the fail flags stable, and the functional logic stays in reset until the next ``rst_core_n`` pulse. A start
whose falling TCK edge in Update-DR comes while ``rst_core_n`` is low is ignored, unless that edge comes within two
``clk_core`` periods of the release, when it may or may not start a run. A start while a run is busy is ignored. A
run also clears the error counts. Writes and fetches may still be presented on AXI for 24 ``clk_core`` cycles
after the falling TCK edge in Update-DR that starts a run, and one write then waiting on AW may follow, but none
after that. A run erases every open group and queued request. Status is read through synchronizers, so it may lag
by a few TCK cycles.

At the partition the collar ports are:

====================== ===== ======================================================================================
Port                   Dir   Meaning
====================== ===== ======================================================================================
``bist_en``            in    the collars drive the SRAMs; asserted only while ``rst_n`` is low. While it is low
                             the collars ignore every input but ``bist_clear``
``bist_ce``            in    access SRAM ``bist_sel`` at ``bist_addr`` (its low bits) in this cycle
``bist_we``            in    write the background given by ``bist_pattern``, else read
``bist_sel[1:0]``      in    SRAM, numbered as above
``bist_addr[7:0]``     in    word address
``bist_pattern[1:0]``  in    background
``bist_check``         in    compare this read with the background
``bist_clear``         in    clear all fail flags, erasing the failures of reads issued 2 or more cycles before it
``bist_fail[3:0]``     out   sticky fail flag of each SRAM, set within 4 cycles of a failing read, cleared only by
                             ``bist_clear`` (``rst_n`` leaves it), and undefined until the first clear
====================== ===== ======================================================================================

Resets
------

Each clock domain has its own reset, asserted asynchronously and released synchronously. No port completes a
transfer while the logic behind it is in reset, and every port works in the first cycle after its reset ends.
At the partition, ``rq_valid`` and ``rx_credit`` are low from the first rising edge of ``clk`` with ``rst_n`` low.

================= ================= ====================================================================
Reset             Minimum length    Clears, and what is lost
================= ================= ====================================================================
``rst_core_n``    16 ``clk_core``   partitions, edge registers, merge and read return on the core side,
                  cycles, with      configuration registers, BIST engine and error counts. Open groups,
                  ``clk_noc``       queued requests and beats in the receive buffers are lost. Writes not
                  running           yet taken by the NoC side are dropped; one already on AXI is completed.
                                    B and R responses of earlier transactions are dropped.
``rst_noc_n``     20 ``clk_noc``    the AXI side, with the requests that it has taken from the crossing
                  cycles, with      FIFOs: on each of AW and AR the one presented and at most one waiting
                  ``clk_core``      behind it. Those writes are lost, and each outstanding fetch that is
                  running           not still queued in the unit ends in error at its partition. Requests
                                    still queued in the unit are presented after the reset, each once and
                                    in order, and the write fence counts the queued writes. B and R
                                    responses not yet passed to the core side are dropped, and their
                                    errors are not counted. Only responses accepted fewer than 12
                                    ``clk_noc`` cycles before the assertion can be dropped. Partitions are
                                    not reset. AXI valid and ready outputs stay low during the reset. The
                                    AXI subordinate must be reset with it, or answer no transaction issued
                                    before it.
``jtag_trst_n``   10 ns, with or    the TAP, asynchronously, and ``BIST_CTRL`` (Test-Logic-Reset does not
                  without TCK       clear it). The TAP acts on the first rising TCK edge after the release.
                                    A BIST run in progress continues.
================= ================= ====================================================================

After ``rst_core_n`` asserts, the NoC side takes writes and fetches from the core side for at most four
``clk_core`` and three ``clk_noc`` periods (6.0 ns). A core reset that asserts in the release of a round for a NoC
reset alone, or up to three ``clk_core`` periods before it, waits for that round to end, and the NoC side may take
the requests kept through the round for at most seven ``clk_core`` and seven ``clk_noc`` periods (11.8 ns). Each
one that it takes is presented on AXI at once, or as soon as the one ahead of it is accepted, and one still
waiting behind another when the NoC side stops is dropped. Both times are shorter than the minimum length of
``rst_core_n``, so no write or fetch from before a core reset is presented on AXI for the first time after the
reset ends, though one already presented holds its valid until the subordinate accepts it.

The resets may be asserted and released in any order and at any time relative to one another, subject to the
credit start-up rule for ``rst_core_n``.

Test
----

In mode ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every functional clock is replaced by ``clk_test`` and
every domain's reset comes from its reset pin. Each partition has 4 scan chains and the unit 4 of its own; the
unit's ``scan_in[35:0]`` and ``scan_out[35:0]`` carry all 36, chain ``4p + c`` for partition ``p`` and 32 to 35
for the unit. Leaving test mode, every domain is in reset.

Scan data is captured on the rising edge of ``clk_test``. Every scan flop has only an inverting output and the
buffers of a chain do not invert, so a chain of L flops gives at ``scan_out`` the bit shifted in L cycles
earlier, inverted when L is odd. The chains are stitched by location after placement, so their lengths are a
property of the layout: the scan shift simulation reads them from the netlist.

The unit drives ``jtag_tdo`` in every TAP state and has no output enable. It is 0 from ``jtag_trst_n`` until the
first Capture state, and it changes on the falling edge of ``jtag_tck``. After ``rst_core_n``, ``BIST_STATUS``
reads 0 (not busy, not done, no fail flag) until a run starts.
