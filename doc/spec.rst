=====================================
Pavia-TNE torus network engine
=====================================

.. ===========================================================================
.. spec.rst : specification of the torus network engine
.. ===========================================================================

1. Design
=========

Pavia-TNE is the torus network engine of the lattice-QCD node ASIC. It moves
128-byte datagrams between the node's AXI fabric and eight neighbour links in
a 4D torus. Each link consists of two 32 Gb/s lanes with 64b/66b coding. The
engine is built in ASAP7 and runs its core at 1.0 GHz at the SS corner
(0.63 V, 100 C).

The engine has two levels. The top level ``tne_top`` holds the host
interfaces and eight copies of the hardened link partition ``tne_link``, one
per link, placed in a row in link order.

The following table lists the units of one link partition.

=================  ====================  ==============================================================
Unit               Clock                 Function
=================  ====================  ==============================================================
``tne_lane_rx``    lane receive          32-to-66 gearbox, block lock, descrambler, rate-fill idle drop
``tne_eb``         lane receive, core    elastic and deskew buffer of ``EB_DEPTH`` entries, Gray pointers
``tne_deskew``     core                  lane alignment on markers, one 64-bit word per cycle
``tne_link_rx``    core                  frame parse, CRC checks, sequence check, ACK/NACK, permission
``tne_rq``         core                  receive queue of 16 slots on one 64x256 SRAM, inbound port
``tne_replay``     core                  staging buffers, replay SRAM of 16 slots, slot release on ACK
``tne_link_tx``    core                  frame build, CRC, go-back-N, replay timer, pacing, INIT
``tne_tx_fifo``    core, link transmit   8 lane pairs of 130 bits and an output pair, Gray pointers
``tne_lane_tx``    link transmit         scrambler, sync header, 66-to-32 gearbox, rate-fill idles
=================  ====================  ==============================================================

The following table lists the units of the top level besides the partitions.

=============  ============  ====================================================================
Unit           Clock         Function
=============  ============  ====================================================================
``tne_obc``    core          outbound write controller, 512-bit AXI4 write slave, ``dma_tx_space``
``tne_ibc``    core          inbound write controller, credit table, arbiters, 512-bit AXI4 master
``tne_tap``    core          tap of both half-buses above each partition
``tne_apb``    APB, core     APB3 registers, request and acknowledge crossing, interrupt
=============  ============  ====================================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``tne_sram_64x256``, ``tne_sram_128x64``, ``tne_cg``, ``tne_sync``,
``tne_rst_sync``). The ports, registers and address windows are specified in
the interface document.

The RTL of both levels is frozen. The top level's outline is 1013.040 x
202.500 um, a die area of 0.2051 mm², and each partition's is 103.248 x
143.100 um, which holds the partition's scan netlist at 53.81% of its free
core area against the starting utilization of 54%. A later change to the
RTL needs a reason from a timing or sign-off report, a design review
finding or a failing test, and is entered in the design review.

2. Operation
============

A host sends a message of 1 to 16 datagrams to a neighbour by writing one
AXI burst per datagram to the window of the link and virtual channel (VC).
The last datagram of the message is marked by an address bit. The partition
of that link keeps each datagram in its replay buffer, frames it with a
sequence number and CRC, and sends it on the two lanes. It holds the
datagram until the neighbour acknowledges it, and sends it again after a
negative acknowledgement or a time-out.

The receiving host posts a credit for each message that it expects on a link
and VC. A credit gives a buffer address, a datagram count (1 to 16) and a
notification slot. Each credit posted is forwarded to the sending neighbour
as permission for one message. The sender accepts a datagram from its host
only within that permission, so every datagram that reaches the receiver has
a buffer to go to and one VC without credit never blocks another.

A received datagram that passes its checks is queued in the receive queue,
written by the inbound write controller to the credit's buffer at
``address + 128 * index``, and acknowledged. When all write responses of a
message have returned, a notification is written to the notification slot
and the credit is consumed.

3. Lane coding
==============

3.1 Bit order
-------------

Each lane carries a serial stream of 66-bit blocks, 32 bits per cycle of its
own clock. Bit ``j`` of the lane word in cycle ``t`` is stream bit
``32 t + j``. A block occupies 66 consecutive stream bits. Its first two bits
are the sync header, ``sync[0]`` first, followed by the 64 payload bits from
bit 0 to bit 63. A data block has ``sync = 2'b01`` and a control block has
``sync = 2'b10``.

3.2 Scrambler
-------------

The payload of every block is scrambled with the self-synchronizing
polynomial x^58 + x^39 + 1, in stream order across block boundaries. The
sync header is not scrambled. With ``D(n)`` the payload bits and ``S(n)``
the transmitted bits, ``S(n) = D(n) ^ S(n-39) ^ S(n-58)``. The descrambler
computes ``D(n) = S(n) ^ S(n-39) ^ S(n-58)``. The transmitter's state resets
to all ones. The receiver needs no reset state, and its first 58 bits after
block lock are discarded along with the block that holds them.

3.3 Block lock
--------------

The receiver tests the sync header at one candidate block boundary. While
unlocked, a header of ``2'b00`` or ``2'b11`` slips the boundary by one bit
and clears the count of good headers. Lock is declared after 64 consecutive
good headers. While locked, 16 bad headers within a window of 64 blocks
drop the lock and slip the boundary by one bit. Nothing is written to the
lane buffer while unlocked. A locked block with a bad header is written as a
control block of type ``8'h00``, so that it breaks any frame that it falls
into.

3.4 Block types
---------------

Control blocks carry their type in payload bits ``[7:0]``.

==========  ==========  ===========================================================
Type        Value       Use
==========  ==========  ===========================================================
IDLE        ``8'h1E``   rate fill, inserted and dropped per lane, payload exactly
                        ``64'h000000000000001E``
START       ``8'h78``   word 0 of a frame
TERM        ``8'h87``   word 17 of a frame
CTRL        ``8'h4B``   standalone control block
MARKER      ``8'h2D``   alignment marker, payload exactly ``64'hC369F00F963CA52D``
==========  ==========  ===========================================================

3.5 Rate fill
-------------

The transmit lanes drain one block each every 2.0625 cycles, so the core
can write 3% faster than the lanes send. Each lane inserts an IDLE block
when its transmit FIFO holds no pair at a block boundary. The receiver drops
a block only when its payload is exactly the IDLE block, per lane, before
the lane buffer. All other blocks, NULL pads included, enter the buffer.

The transmit FIFO releases the first pair of a frame to the lanes only when
it holds at least two pairs, so that no IDLE falls inside a frame (case 1
of the second review). The core writes a pair only while the FIFO level that
it sees is below four, which bounds the delay through the FIFO to about 10
cycles. That level counts the eight entries but not the output pair, and it
trails the transmit side by about three cycles of synchronizer and register.
A bound of three would let the lanes run dry inside frames.

4. Link layer
=============

4.1 Lane pairs
--------------

Word ``2j`` of the link stream travels on lane 0 and word ``2j+1`` on
lane 1. The link layer writes blocks only in pairs. A frame is nine pairs.
A control pair carries two CTRL blocks, the second a NULL when there is only
one to send. A marker pair carries a MARKER on each lane.

4.2 Frame format
----------------

A frame carries one datagram in 18 words.

======  ========  ============================================================
Word    Kind      Content
======  ========  ============================================================
0       control   ``[7:0]`` START, ``[39:8]`` datagram header, ``[47:40]``
                  sequence number, ``[63:48]`` link control field 0
1-16    data      payload bytes ``8(k-1)`` to ``8(k-1)+7`` of word ``k``,
                  byte ``b`` in bits ``[8(b mod 8)+7 : 8(b mod 8)]``
17      control   ``[7:0]`` TERM, ``[39:8]`` CRC-32, ``[55:40]`` link control
                  field 1, ``[63:56]`` CRC-8 over bits ``[55:0]``
======  ========  ============================================================

The datagram header has the VC in bits ``[2:0]``, the datagram index within
its message in ``[6:3]``, and the last flag in ``[7]``. Bits ``[31:8]`` are
sent as zero and are covered by the CRC.

4.3 Standalone control blocks
-----------------------------

A CTRL block has its subtype in ``[15:8]``, a link control field in
``[31:16]`` (zero unless the subtype is LCF), zero in ``[55:32]`` and a
CRC-8 over ``[55:0]`` in ``[63:56]``.

=========  ==========  ===============================================
Subtype    Value       Meaning
=========  ==========  ===============================================
NULL       ``8'h00``   pad beside a lone control block
LCF        ``8'h01``   link control field
INIT       ``8'h02``   the sender has been reset
INIT_ACK   ``8'h03``   answer to INIT
=========  ==========  ===============================================

4.4 Link control field
----------------------

A link control field (LCF) has 16 bits.

===========  ===================================================================
Bits         Content
===========  ===================================================================
``[1:0]``    kind: 0 none, 1 ACK, 2 NACK
``[9:2]``    the sender's next expected receive sequence number
``[12:10]``  VC
``[15:13]``  cumulative count of credits posted for that VC, modulo 8
===========  ===================================================================

Every LCF carries the permission count of one VC, and the VC advances by
one with each LCF sent, so every VC's count is repeated continually. The
LCF of word 0 is acted on only when the frame's CRC-32 passes. The LCF of
every TERM block, in a frame or not, and that of a CTRL block are acted on
when their CRC-8 passes, whatever the CRC-32. A field that fails its check
is ignored.

Fields, INIT blocks and INIT_ACK blocks are acted on one at a time, in the
order in which they arrived on the link. The only exception is the field of
word 0, which waits for the CRC-32 verdict and so follows the field of
word 17 of its frame. An INIT is never acted on before a field that preceded
it, because that field, applied after the flush, would restore state from
before the neighbour's reset.

4.5 CRCs
--------

Both CRCs shift one bit at a time, in bit order 0 to 63 of each word, with
``fb = c[msb] ^ d`` and ``c = (c << 1) ^ (fb ? POLY : 0)``. The result is
sent without inversion.

=========  ================  ===============  ==========================================
CRC        Polynomial        Initial value    Covers
=========  ================  ===============  ==========================================
CRC-32     ``32'h04C11DB7``  all ones         word 0 and words 1 to 16 of the frame
CRC-8      ``8'h07``         all ones         bits ``[55:0]`` of its block
=========  ================  ===============  ==========================================

4.6 Alignment
-------------

The transmitter sends a marker pair after every 128 pairs, between frames,
and before the first frame after reset. Two cycles in which it has nothing
to send count as one pair, so that an idle link still sends a marker pair
about every 256 cycles. While the link is down, a marker
pair also goes ahead of every INIT pair, because a receiver that locks after
reset can align only on a marker.

A marker pair is started at least 64 core cycles after the previous one.
One that is due earlier, which happens only after a flush and when the link
comes up (section 4.9), is held until then, and every other pair waits
behind it. At the PHY pins the spacing can be shorter by the spread of the
transmit path delay. That spread is at most seven pairs (14.4 cycles), the
five that the FIFO holds (section 3.5) and two queued before it, so the
MARKER blocks of one lane are at least 49.6 cycles apart. The count starts
afresh at a core reset, so the first marker pair after it is not held.

Until both lanes are locked, the receiver discards every block that reaches
either lane buffer. It then discards blocks on each lane until both lanes
show a marker, and pops the two markers together. While aligned, a marker
on one lane alone is a loss of alignment, and the receiver realigns in the
same way. Markers are removed before the link layer. A loss of alignment
drops the frame in progress and keeps all sequence, replay and permission
state (case 2 of the second review), so go-back-N recovers the datagrams.

A lane that shows a marker waits for the other lane's marker for at most
``W`` core cycles and then discards it. ``W`` is the smaller of
2 (``EB_DEPTH`` - 5), which keeps the lane buffer from filling during the
search, and half the INIT interval of section 4.9 (32 cycles). The second
bound is needed because a link that is down sends a marker pair ahead of
each INIT pair, about every 66 cycles. Those pairs repeat, so a longer wait
can pair the late lane's marker with the early lane's next one, and the
error shows only after the link comes up. The receiver therefore aligns
lanes skewed by up to ``W`` ns. A larger skew is outside this
specification.

The following table gives the largest skew at which a loopback of one
partition delivered every datagram once, with no receive error and no
retry. Both lanes ran at +200 ppm and at -200 ppm against the core clock,
with either lane late and eight phases of reset release. At 1 ns more, runs
with lane 1 late failed at every depth.

============  ===================  ====================
``EB_DEPTH``  ``W`` (core cycles)  Skew tolerated (ns)
============  ===================  ====================
16            22                   22
18            26                   26
20            30                   30
24            32                   32
32            32                   32
============  ===================  ====================

4.7 Sequence numbers and go-back-N
----------------------------------

A datagram receives its 8-bit sequence number at its first transmission, in
the order in which datagrams were accepted into the replay buffer. At most
16 datagrams are unacknowledged.

The receiver keeps its next expected number ``E``. A frame is accepted when
its CRC-32 passes, its sequence number equals ``E`` and the receive queue
has a free slot. ``E`` then advances. A frame whose number lies 1 to 128
behind ``E`` is a duplicate and is dropped without a NACK. Any other frame
that fails (CRC, gap, queue full) is dropped and answered with ``NACK(E)``.
After one NACK no further NACK is sent until ``E`` has advanced.

A frame that fails its CRC-32 is answered with ``NACK(E)`` whatever its
sequence number, because that number is not trusted. A frame broken by a
loss of alignment, by a control block among its words or by a missing or
extra word is dropped and answered in the same way, and so is a run of
payload or TERM words outside a frame, which is a frame whose START was
lost. Such a run ends at a TERM, START or CTRL block or at a loss of
alignment, and a run that starts with the word that broke a frame belongs
to that frame. A START among a frame's words breaks that frame and begins
the next. While down, the receiver drops frames without a NACK. While
up, every frame that it drops, a duplicate included, counts once in
``RX_ERRORS``, and so does every run.

Every frame sent carries ``ACK(E)`` in both of its LCFs, or ``NACK(E)`` in
the first LCF sent after the NACK was decided. A standalone LCF pair is sent
when ``E`` has changed since it was last sent and no frame is being sent,
when a NACK is due, and after every 32 idle cycles to repeat the permission
counts (case 3 of the second review). The idle cycles are counted from the
last pair sent, so a marker pair starts the count again.

The transmitter keeps the oldest unacknowledged number ``A`` and the next
new number ``N``. ``ACK(n)`` or ``NACK(n)`` with ``n`` between ``A`` and
``N`` frees the slots from ``A`` up to ``n`` and sets ``A = n``. A NACK also
restarts transmission at ``n`` after the frame in progress. When an ACK
moves ``A`` past the next frame to be sent, transmission likewise restarts
at ``A`` after the frame in progress. A slot freed while its frame is still
being sent is not written again until that frame ends, and rows are read
only from slots that are not free. A field whose
``n`` lies outside ``A`` to ``N`` is ignored. While ``A != N``, a timer
counts core cycles since ``A`` last advanced, and at ``REPLAY_TIMEOUT``
(register, default 1024) transmission restarts at ``A``, and the count
starts again from zero, so the time-out repeats while ``A`` does not
advance. Every value of the register, 0 included, is a count of cycles. A
time-out and an acknowledgement in the same cycle are applied in that order,
so that transmission restarts at the new ``A``. Every frame sent again
counts in the link's ``RETRIED`` register.

4.8 Permission
--------------

Permission is counted in credits, one credit for one message (case 6 of
the second review). Per VC, the receiver counts the credits posted for its
link (``P``, modulo 8) and the credits that are posted and not yet consumed.
A credit is consumed when the partition delivers the message's last
datagram to the inbound write controller.

The transmitter holds, per VC, the last count received (``R``) and the
number of messages whose last datagram it has accepted (``M``, modulo 8). It
accepts a datagram of a VC into the replay buffer only while
``R - M != 0`` modulo 8 and a slot is free. So every datagram in the replay
buffer can be sent at once, and the VCs of a link share its 16 slots (case 4
of the second review). Datagrams of one VC enter the replay buffer in the
order in which they arrived. A datagram whose VC has no permission waits in
its staging buffer, and a datagram of another VC in the other staging
buffer may pass it.

``dma_tx_space`` for a link and VC is zero while the link is not up or the
VC has no permission. It is also zero while a message's last datagram of
that VC is accepted on AXI and its outbound buffer in the partition is not
yet freed, since that datagram can use up the permission and the partition
shows this only once it holds a slot. Otherwise it is the free replay slots
of the link plus its free staging buffers, saturated at 15, less the
datagrams accepted on AXI that the partition does not count yet, and not
below zero. On links 3 and 4 a datagram is counted by both for two
cycles as it enters the partition. A staged datagram takes the next slot to
free, so the host can refill the staging buffers while every slot is held
(section 7.3). The VCs of a link share this space. A host that writes beyond
it stalls the AXI write data channel until the partition takes the datagram,
which holds up every link.

4.9 Initialization
------------------

After its core reset a partition is down. It sends an INIT pair every 64
cycles and drops received frames and LCFs. While down it sends no other
pairs than INIT, INIT_ACK and marker pairs. An INIT_ACK with a good CRC-8
brings it up, except during the first ``INIT_GUARD`` (1,024) cycles after
the release of its core reset, in which every INIT_ACK is ignored. The guard
is longer than a round trip with a frame in progress at each end (section
7.3), so an INIT_ACK that answers an INIT sent before the reset has left the
link when the guard ends. Such an INIT_ACK would otherwise bring the
partition up before its neighbour has seen the new INIT, and the neighbour
would keep its sequence and permission state. A partition is disarmed after
its core reset.

A partition that receives a good INIT answers with an INIT_ACK pair. If it
is up and armed, it first flushes its link state:

- every datagram in the replay buffer and staging buffers is dropped and
  counted in ``DROPPED``, and ``A``, ``N`` and ``E`` become zero;
- the rest of any message of which a datagram had reached the partition,
  in a staging buffer or a slot, is dropped as it arrives, up to and
  including its last datagram, and counted in ``DROPPED``;
- ``R`` and ``M`` become zero for every VC, and ``P`` becomes the number of
  credits posted and not consumed, which are thus offered again (case 5 of
  the second review);
- the inbound write controller discards the partial message of every VC of
  the link, without counting it in ``DROPPED``, keeps the credit, and starts
  it again at index 0.

A flush cuts a frame in progress short at the next pair boundary, with a
NULL block beside a lone lane 0 word, and then sends a pair of NULL blocks,
so that the neighbour drops the frame. The NULL pair ends the frame on both
lanes, because the marker pair that follows may be held (section 4.6) and
the lanes then send IDLE blocks.

``P`` is taken in the cycle in which the receive queue has finished its part
of the flush, so that it excludes the credit of a DATA response in progress
and of any grant answered during the flush. The INIT_ACK pair is sent after
that cycle. A datagram that would move from staging into a slot in the cycle
of the flush is dropped with the others.

The flush disarms the partition. Any other good frame or LCF from the
neighbour arms it again, so the repeated INITs of one reset flush once.
A partition sends a marker pair after a flush and when it comes up, ahead
of any other pair but the NULL pair of a cut frame. A lane slip during the
handshake could otherwise carry an earlier INIT past a later LCF and flush
the neighbour twice, and the receiver's realignment on that marker discards
every block sent before it.
Frames that the neighbour sends after its INIT_ACK follow that INIT_ACK on
the link, so none is lost to the handshake. ``dma_tx_space`` is zero while
the link is down.

4.10 Protocol model
-------------------

The rules of sections 4.4 and 4.7 to 4.9 are checked with two Murphi
models. ``make model`` runs them with
Rumur, whose C output is compiled with ``-O2 -mcx16`` and run on four
threads. The models are ``model/tne_link_protocol.m`` and
``model/tne_link_pipeline.m``.

The message model holds two link ends. Each end has its transmitter (replay
slots, ``A``, ``N``, the replay pointer, ``R`` and ``M`` per VC, the down,
up and armed states, an INIT_ACK due and the guard), its receiver (``E``,
the NACK state, ``P``, the receive queue) and its hosts (credits posted and
messages written). Each direction of the link is an ordered channel of
blocks: frames with their sequence number, VC, index, last flag and both
fields, and LCF, INIT and INIT_ACK blocks. A block may be lost, and a frame
may arrive with its CRC-32, its CRC-8 or both failing. A loss of alignment
is covered by the loss of blocks. The replay time-out, the LCF refresh and
the repeated INIT may fire at any time, and a core reset may strike either
end within the budget of the run.

The pipeline model holds one partition cycle by cycle, as the partition's
units exchange it. link_rx checks the field of word 17 at the TERM word and
that of word 0 with the verdict a cycle later, queues them with INIT and
INIT_ACK, and registers one report per cycle. link_tx applies the report in
the next cycle to the slot table, ``A``, ``N``, the replay pointer and
``R``, and keeps ``M``, ``P`` and the credits available, with ``cfg_permit``
and ``rx_consume`` each one register late. A frame occupies the transmitter
for two cycles and reads its slot in each. tne_rq answers a grant with a
DATA response of two cycles and reports the flush done after it. The
neighbour is reduced to its ``E``, ``P``, credits, ``R``, ``M``, the
messages that it has queued for the partition, and its core reset.

The following table lists the properties. A violation of any of them is an
error, and so is a state without an enabled rule.

==============================  ====================================================================
Property                        Check
==============================  ====================================================================
unexpected block                a good frame beyond the window or older than it, an ACK or NACK
                                outside ``A`` to ``N``, a count that permits more messages than
                                credits are posted
delivery                        every datagram that reaches the inbound controller is the next
                                index of the next message of its VC and finds a credit
slot ownership                  slots in use equal ``N - A``, each number in one slot, frames sent
                                only from slots in use within ``A`` to ``N``
agreement after INIT            while both ends are up, ``E`` lies within ``A`` to ``N`` of the
                                other end, and ``P - R`` does not exceed the credits posted
progress                        from every state, a state can be reached in which both ends are
                                up, the channels are empty, every slot is free and every credit
                                is consumed (message model)
pipeline                        no frame that the neighbour still needs is read from a freed or
                                reused slot, no frame starts outside ``A`` to ``N``, every message
                                sent and every datagram delivered has a credit, no LCF from before
                                the neighbour's reset is applied after its INIT
==============================  ====================================================================

Each run must end within five minutes, so the models are smaller than the
design, and each run leaves out a part of the collisions. The following
table gives the runs of ``make model``, every one without an error, with
the wall time of one run on a shared machine.

====================  ========  ==================================================  ============  =======
Run                   Model     Size                                                States        Seconds
====================  ========  ==================================================  ============  =======
``protocol_vcs``      message   2 VCs, messages of one datagram, data one way,      5,586,168     208
                                no reset
``protocol_reset``    message   1 VC, messages of one or two datagrams against a    1,334,175     48
                                credit of two, data one way, two resets
``protocol_wire``     message   as ``protocol_reset`` with two blocks in flight     4,476,448     199
                                per direction and one reset
``protocol_twoway``   message   1 VC, data both ways with one slot each, sequence   1,756,896     63
                                numbers modulo 3, no reset
``pipeline``          pipeline  1 VC, one reset of the neighbour                    596,442       90
====================  ========  ==================================================  ============  =======

Unless the table says otherwise, every message run has two replay slots,
sequence numbers modulo 5 (1 to 2 behind ``E`` taken as duplicates),
permission counts modulo 3, one credit per VC, one receive-queue slot and
one block in flight per direction. These values keep the relations of the design (numbers
modulo more than twice the window, counts modulo more than the credits a VC
holds) at the smallest size at which requests collide. The models leave out
the following:

- the rotation of the VC in successive fields, for which any VC is chosen
  freely;
- the staging buffers, the outbound controller and ``dma_tx_space``, since
  a host writes straight into a slot within its permission;
- markers, lane alignment and CTRL pairs, which the loss of blocks covers,
  and a second LCF block in flight in one direction;
- time, except that the guard of section 4.9 is taken to end only after
  every block and INIT_ACK answer sent before the reset has left the link;
- NOT_READY responses, the receive-queue SRAM port and the datagram data;
- in the message model, two VCs and two-datagram messages in one run, and
  two-way traffic with a window above one;
- in the pipeline model, more than one VC and the frame's 18 words, which
  take two cycles.

The models found the following faults in the rules as first written, and
the rules of sections 4.4, 4.7 and 4.9 now exclude each of them. Each model
keeps a switch for the rule, and ``make -C model counterexamples`` runs
each rule switched off and passes only when the model finds the fault
again. Each counterexample must also be a case of the testbench.

==================  ==================================================  ============================================
Counterexample      Fault found                                         Rule
==================  ==================================================  ============================================
``cex_ack_next``    After a replay time-out, ``ACK(1)`` frees slot 0    the pointer moves to ``A`` when an ACK
                    while the replay pointer is still at 0, and frame   passes it (section 4.7)
                    0 is sent from a freed slot
``cex_same_cycle``  A time-out and ``ACK(1)`` in one cycle leave the    time-out first, then the ACK (section 4.7)
                    pointer behind ``A``
``cex_down_lcf``    A partition that is down sends ``P = 0``, and the   a partition that is down sends only INIT,
                    neighbour, which accepted a message under an older  INIT_ACK and marker pairs (section 4.9)
                    count, gets ``R - M = -1``
``cex_guard``       A second INIT_ACK, answering an INIT of the         INIT_ACK ignored during ``INIT_GUARD`` after
                    previous life, brings a partition up after a        reset (section 4.9)
                    second reset, and the neighbour never flushes
``cex_order``       INIT reported ahead of a word 0 field that waited   reports in link order (section 4.4)
                    for its verdict, so a field from before the reset
                    is applied after the flush
``cex_flush_p``     ``P`` taken in the flush cycle counts a credit      ``P`` taken when the receive queue has
                    that a DATA response then consumes                  finished (section 4.9)
``cex_flush_wins``  A datagram accepted in the flush cycle survives it  the flush wins (section 4.9)
                    with ``R - M = -1``
==================  ==================================================  ============================================

Two rules were settled by the models without a fault. A partition is
disarmed after its core reset. An INIT that finds a partition up and
disarmed needs no flush, because every good frame or field arms the
partition, so it has acted on nothing from its neighbour since its last
reset or flush. It has therefore accepted no datagram either, since
``R - M`` is zero until a field arrives. The meaning of a partly accepted
message in section 4.9, which counts datagrams in staging, was decided by
analysis, since the models leave staging out.

5. Host side
============

5.1 Outbound
------------

The outbound write controller accepts one datagram per two beats on the
AXI slave. A burst of ``k`` datagrams (``awlen = 2k - 1``) starts at the
index in its address and takes consecutive indices. The last flag in the
address applies to the burst's last datagram. A burst with a bad attribute
is consumed, its datagrams are discarded, and it is answered with SLVERR.
A clear strobe is seen only with its beat, so it discards the datagram of
that beat and every later one of the burst. The datagrams before it are
delivered, and the burst is answered with SLVERR.

Datagrams reach the partition over the half-bus of their half (links 0 to 3
west, 4 to 7 east), four rows of 256 bits each. A partition takes a datagram
only into a free outbound buffer, and returns a credit to the controller for
each buffer freed. The controller stages one datagram per half and sends it
only when its partition has a credit. Each slot of the staging buffer takes
the next datagram's beat as soon as its own rows have left, so a half
carries one datagram in four cycles, and the write data channel runs at one
beat a cycle when the host alternates halves and spreads its datagrams over
at least two links of each half, since a partition holds two outbound
buffers. A datagram for a partition without a credit stalls the write data
channel.

The controller counts a datagram against ``dma_tx_space`` from its address
handshake until five cycles after its first row leaves the controller. The
partition's ``sts_tx_space`` includes it at the controller from the sixth
cycle for links 0 to 2 and 5 to 7 and from the fourth for links 3 and 4.
The register shows a burst from the fourth cycle after its address
handshake.

The controller holds the space of a VC at zero while a message's last
datagram of that VC is on its way to a slot, in two spans. The first runs
from the burst's decode until the datagram's first row leaves the
controller, with a count per link and VC. The second runs until the
partition returns the outbound credit of the buffer that held the datagram.
For it the controller keeps, per link, the two datagrams that the partition
can hold, in the order sent, and retires one for each credit. A credit
retires the older one, unless the two are of different VCs and the older
one's VC has shown no space at the controller since it was sent. The younger
one has then passed it, which the partition allows only when the older one
has no permission. A datagram that is taken into a slot had a free slot and
its VC's permission, so its VC shows space at the controller two cycles
later, ahead of its credit, and the older one is never retired wrongly for a
host that keeps within the space.

The following table gives the timing of a last datagram taken into a slot
in the first cycle that it can be, counted at the controller from the cycle
in which its first row leaves.

=============================================  =============  ===========
Event                                          Links 3 and 4  Other links
=============================================  =============  ===========
taken into a slot                              5              6
``sts_tx_space`` shows the permission used     8              10
outbound credit, at the earliest               11             13
=============================================  =============  ===========

The credit leaves the partition at least three cycles after its figure
counts the permission and climbs the same taps, so the figure already shows
it when the zero ends. A datagram waits longer for its slot while the
replay buffer is full, and the zero lasts as long. A datagram discarded for
a bad strobe leaves the first count two cycles after its second beat is
checked, because the discard is decoded by link and VC in a register of its
own first.

A credit write waits for the credit write before it to be posted. It also
waits while a notification of its own link and VC is staged or that
notification's consumption is on its way, so that a credit freed by the
consumption is counted before the post. Section 5.2 bounds that wait at 67
cycles while the AXI master's output buffers have room. Datagram beats
behind the credit write go on, and its write response keeps its place in
address order.

5.2 Inbound
-----------

A partition announces a datagram to the inbound write controller when its
header arrives with the expected sequence number. The controller arbitrates
the four links of each half by round robin, regranting in one cycle, and
times the grant to reach the partition with the CRC verdict. The partition
answers a grant two cycles after it arrives with one of three responses:
DATA (four rows follow in consecutive cycles), NOT_READY (the verdict is not
yet known, the controller frees its assembly buffer and grants again) or
DROPPED (the datagram failed, the controller frees the buffer and moves on).
A grant that finds no datagram held is answered with DROPPED.
A grant that reaches the partition ``ANNOUNCE_TO_VERDICT`` cycles or more
after the announcement left it finds the verdict known, provided that no
more than four cycles without a word fell between the frame's START and
TERM words at the deskew output. The announcement leaves the partition two
cycles after the START word, and the verdict is known to the receive queue
two cycles after the TERM word.
A grant to one partition follows the previous one by at least six cycles, so
the receive queue's single port has two free cycles in every six for link
writes.

Each granted datagram gets an assembly buffer, reserved at grant, three per
half. The credit lookup of a grant reads the credit table two or three
cycles after the decision. Its result, with the buffer address already
added, is stored in the half five or six cycles after the decision, and the
response that uses it is decoded nine cycles after the decision. A datagram
is written as one burst of two beats to ``credit address + 128 * index``. A
datagram whose index is not below its credit's datagram count is discarded
and counted in ``DROPPED``. After all write responses of a message have
returned, the notification is written and the credit is consumed.

The write scheduler chooses each write one cycle before the write enters the
output buffers. It chooses from registered state alone among the west half,
the east half and the staged notification, and the choice is registered. A
datagram can be chosen while its third row is written. Its address and
first beat enter the output buffers in the next cycle, and its second beat
in the cycle after that. The datagram leaves its half's order with the first
beat, and its assembly buffer is freed with the second. A discarded
datagram takes a cycle of the scheduler and no write. A half then waits a
cycle before its next choice.

The AXI write address and write data channels each have an output buffer of
two entries, written in turn and read in turn. A write enters a buffer only
while the buffer held at most one entry at the start of the cycle, so the
writes never wait for a ready input, and a channel that accepts in every
cycle takes one entry per cycle. Each port bit leaves a 2:1 multiplexer
between the two entries. The multiplexers' select is the read pointer, kept
in several copies: 64 for the write data (one per byte), one for
``m_axi_wlast`` and ``m_axi_wstrb``, and two for the address, ID and
length. A ready input reaches only these copies, the entry count and the
valid flag of its channel, and no clock-gate enable and no port.

The two channels run independently, so a write address can be presented
before or after its first data beat.

The notification slot is read with the credit at the lookup of the message's
last datagram. Notifications wait in one queue of 16 entries for the write
responses of their link, and the oldest is staged for writing once its
responses have returned. Datagram writes go ahead of the staged notification
until the queue holds eight, and the two halves and the notification then
take turns. A notification staged for 64 cycles is chosen as the next write,
ahead of both halves. The write in progress finishes first, so the
notification enters the output buffers at most 66 cycles after it was
staged, plus any cycles in which the output buffers are full. Its credit is
consumed in the cycle after that. A half whose next datagram completes a
message waits while the queue is full.

5.3 Half-buses
--------------

Each half-bus runs from the controllers through a tap above each of its four
partitions, starting with links 3 and 4. The tap above the second partition
from the controllers (links 2 and 5) holds the half's register stage, so
that no wire spans more than two partition widths in a cycle. Every signal
between the controllers and a partition passes the same taps: rows both
ways, grants, credits, announcements and status. The tap above the third
partition (links 1 and 6) registers the down sideband (grants, permits and
the replay time-out) once more, because placement can leave the first stage
up to two partition widths from links 0, 1, 6 and 7, and the grant then
misses its cycle. The grant has time to spare before its verdict, so the
extra stage costs no latency. Links 3
and 4 thus have no register stage between them and the controllers, links 2
and 5 one each way, and links 0, 1, 6 and 7 one up and two down.

The inbound half-bus is an OR of the taps' outputs. A tap drives zeros while
its partition's ``ib_valid`` is low, and the controller schedules the
responses so that no two overlap. A grant is decided 15 cycles after its
announcement arrives at the controller, so that it reaches the partition
``ANNOUNCE_TO_VERDICT`` cycles after the announcement left it. A grant waits
in the controller for one cycle and for the stages that its partition does
not cross, four cycles for links 3 and 4, two for links 2 and 5 and one for
the others, so that every response arrives eight cycles after its decision.
Every grant therefore leaves the controller from a register rather than
from the round robin. The bus is booked in slots of four cycles, and each
half decides at most one grant in four cycles. A partition has at most one
grant unanswered, which keeps its grants at least ``IB_GRANT_SPACING``
cycles apart.

6. Clocks and resets
====================

6.1 Clocks
----------

The clocks are asynchronous to one another.

=====================  ======  ===========  ================================
Clock                  Count   Period       Tree
=====================  ======  ===========  ================================
``core_clk``           1       1.000 ns     600 ps insertion, 100 ps skew
``phy<L>_rx<N>_clk``   16      0.9998 ns    350 ps insertion, 80 ps skew
``phy<L>_tx_clk``      8       1.000 ns     350 ps insertion, 80 ps skew
``apb_clk``            1       5.000 ns     no target
=====================  ======  ===========  ================================

The core tree's 600 ps are shared between the levels as the following
table gives, at SS on late edges from the ``core_clk`` pin of each level.
Skew counts every sink of the tree, the SRAM clock pins included. The SRAMs
may be clocked ahead of their flip-flops only within the 100 ps window.

==========================  ==========  ======================================
Part of the core tree       Insertion   Contents
==========================  ==========  ======================================
Trunk and strip taps        300 ps      port to each partition pin and strip tap
Partition                   250 ps      partition pin to every sink inside
Margin                      50 ps       routed wire over its estimate
==========================  ==========  ======================================

The top's own registers are balanced to the partitions' registers, so that
both lie within the 100 ps skew window.

Each crossing is a Gray-coded pointer, a two-flop synchronizer of a level,
or a request and acknowledge handshake. There are 48 Gray pointer buses,
six per link: the write and read pointer of each lane buffer and of the
transmit FIFO. Each is bounded at 600 ps from launch to the first
synchronizer stage, with 150 ps between its bits.

Every other path between two clocks is bounded at the same 600 ps. In the
APB handshake the held address, write data and write flag are therefore
copied into core registers in the first core cycle of the request, and the
registers are decoded only from the copies. The read data is returned in a
core register and taken into ``apb_prdata`` on the synchronized
acknowledge. An access takes three core cycles from the synchronized
request to the acknowledge. The APB side learns the core reset from a core
register of its own, next to its synchronizer, and not from the reset net,
which spans the whole strip. It therefore sees the core reset one core cycle
and two APB cycles after the synchronized core reset.

6.2 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a ``tne_rst_sync`` of that level. ``core_rst_n`` is held low
for at least 20 core cycles. Datapath flip-flops use
synchronous reset from it. At the top the synchronized core reset reaches
each unit of the strip, the APB block's core side, both controllers and the
register stage of each tap chain, through a register of its own (``tne_rst_tree``), so that
it crosses the strip in one cycle and fans out within each unit in the next.
All units enter and leave reset in the same cycle, one core cycle after the
synchronizer. No port accepts a transfer while the logic behind it is in
reset.

The reset of one side of a Gray FIFO is synchronized into the other side,
so both pointers clear together, and the FIFO reads empty and full until
both sides are out of reset. Each side holds its reset, as the other side
sees it, for seven cycles after its own release, and clears its pointer
three cycles after it is held. The other side has then stopped reading that
pointer before it jumps. While either side is held, the transmit FIFO shows
the core a level of eight.

========================  ====================================================================
Reset alone               Effect
========================  ====================================================================
``core_rst_n``            All core logic clears: credit table, replay and receive queues,
                          registers. AXI ready outputs stay low. APB accesses end at once
                          with PSLVERR once the APB side has seen the reset. An access in
                          progress when the reset is asserted ends within five APB cycles,
                          with PSLVERR, or with OKAY and the register's value where the
                          core side had answered it before the reset. Each partition sends
                          INIT after the release.
``apb_rst_n``             The APB port and its side of the crossing clear. Registers keep
                          their values. ``apb_irq`` is low.
``phy<L>_rx<N>_rst_n``    Lane N of link L loses lock. The frame in progress is dropped,
                          the lanes realign on the next marker pair, and go-back-N
                          recovers every datagram.
``phy<L>_tx_rst_n``       Link L's transmit lanes and FIFO clear and send zeros. The core
                          side holds its words. Frames in the FIFO are lost and are sent
                          again after the neighbour's NACK or the replay timer.
========================  ====================================================================

6.3 Modes
---------

The functional mode ``func`` runs the clocks above. In the scan shift mode
``shift`` every clock runs at 10 ns, ``scan_en`` is 1 and clock gates are
open. Each chain holds one clock domain, at most 2,000 flip-flops, and never
ends on the first stage of a synchronizer. The reset inputs are held inactive
while shifting. The two flip-flops of each ``tne_rst_sync`` have an
asynchronous reset, for which the kit has no scan flip-flop, so they are left
out of the chains. Every scan flip-flop drives only its inverted output, so a
chain of ``n`` flip-flops returns its input ``n`` cycles later, inverted when
``n`` is odd.

7. Budgets
==========

7.1 Throughput
--------------

A frame of 18 words takes 18 x 33/32 = 18.5625 cycles on the lanes. A
marker pair every 128 pairs adds 0.8%, so a link sustains one datagram per
18.72 cycles each way, within the bound of 19.0. Every link holds this rate
with all eight loaded both ways when the host presents its write data
without gaps, alternates halves over at least two links of each, and leaves
eight cycles between credit writes (section 5.1).

Inbound, the eight links at that rate fill 0.85 of the AXI write data
channel with two beats per datagram. A notification takes one beat and one
address, so messages that all complete together on every link, one per
datagram, exceed the channel. The notification queue of section 5.2 holds
such a burst of up to 16 while the datagrams go on.

7.2 Latency
-----------

The latency from the last PHY word of a datagram to its first AXI beat,
uncontended, is at most 24 cycles.

==========================================================================  ======
Step                                                                        Cycles
==========================================================================  ======
PHY input, gearbox, descrambler, buffer write, synchronizer, buffer read,   10
merge of the trailer
CRC verdict                                                                 1
receive-queue read of four rows and output register                         2
half-bus to the controller, far link                                        1
assembly, choice of the write, AXI output buffer                            4
Total                                                                       18
==========================================================================  ======

7.3 Replay buffer
-----------------

A replay slot is held for one frame (18.6 cycles), both transmit paths
(2 x 10), the cable and PHYs outside the pins (200), both receive paths
(2 x 10) and the wait for an ACK to ride on a returning frame (up to 17.5),
about 277 cycles in all. That is 14.9 frames against 16 slots.

With the two staging buffers counted as space, 18 datagrams per link are in
flight, which covers 18 x 18.72 = 337 cycles. That leaves 60 cycles for the
host's own loop, from a slot freeing through ``dma_tx_space``, the AXI slave
and the half-bus to a full staging buffer.

7.4 Partition port budgets
--------------------------

The partition is timed alone against port budgets that leave the top its
share of every path that crosses the partition's edge. Core ports are
measured from the mean clock arrival at the partition's registers, which
the core tree balances with the top's, and PHY ports from the clock's edge
at the partition's pin. The following table gives the budgets, as delays
outside the partition.

===========================  ============  ============  ==============================================
Ports                        Input (ps)    Output (ps)   Derivation
===========================  ============  ============  ==============================================
``ob_``, ``ib_``,            0 to 600      0 to 600      the top's tap register and up to two partition
``cfg_``, ``sts_``                                       widths of wire, which leaves 370 ps inside
``phy_rx<N>_data``           -40 to 440    \-            the top's 400 ps, plus 40 ps of port buffer and
                                                         wire on the data and 40 ps on the clock
``phy_tx<N>_data``           \-            0 to 480      the top's 400 ps, plus 40 ps on the data and
                                                         40 ps on the clock
``scan_in``, ``scan_out``    0 to 600      0 to 600      functional mode, so that the partition's
                                                         timing views carry the scan arcs to the top
``scan_in``, ``scan_out``    0 to 4000     0 to 4000     shift mode, the tester's 2.0 ns plus 2.0 ns of
                                                         wire from the top's west end
===========================  ============  ============  ==============================================

Every input but ``core_clk`` is driven by a ``BUFx4_ASAP7_75t_R``. At the
top a BUFx16f leaf of the trunk drives ``core_clk`` alone; the partition is
built and judged with a ``BUFx8_ASAP7_75t_R`` there, the strongest mid-size
driver, so its insertion bounds the one at the top from above. Core outputs
drive 10 fF, since a tap's wire may reach them before the top buffers it,
and the other outputs drive 5 fF.

Every reset input is bounded at 600 ps from its top-level pin to the
flip-flops of its ``tne_rst_sync``. The partition takes 200 ps of it behind
its own pin and the top 400 ps.
