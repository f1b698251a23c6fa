=====================================
Pavia-TNE design review
=====================================

.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

1. Findings
===========

The plan was reviewed twice before the RTL was written, each time by reading
the requirements and the plan and working concrete cases through it. Cases
R1 to R14 come from the first review and S1 to S6 from the second. The
following table keeps every finding that held, its severity, the fix now in
the specification, and the testbench run or sign-off check that covers it.
Run names are those of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 2,048-byte message sent as one 32-beat burst feeds one half-bus, and
       needs 16 free replay slots at once. Links ran at 56 to 58% of line
       rate.
     - serious
     - One datagram per burst, the last marked by an address bit. Longer
       bursts are accepted at a lower rate (specification 5.1).
     - ``workload``, ``axi``
   * - R2
     - One 8:1 round robin in link order served 0.31 datagrams a cycle on the
       west half against 0.43 arriving. Receive queues filled and NACKs
       followed.
     - serious
     - One 4:1 round robin per half with a one-cycle regrant, halves
       alternating on W, three assembly buffers per half reserved at grant
       (specification 5.2).
     - ``workload``, ``axi``
   * - R3
     - Unchecked ACK fields: one line error turned ACK 0x44 into 0x4C and
       freed eight frames that the partner never received.
     - serious
     - CRC-32 over word 0 and payload, CRC-8 on every other control field;
       a field acts only after its check (specification 4.4, 4.5).
     - ``errors``
   * - R4
     - A full TX FIFO added 16.5 cycles at each end, and the staging register
       never carried a sent datagram. The loop needed 16.1 frames against 15
       usable slots.
     - serious
     - Transmit pacing to three FIFO pairs, first pass sent from staging,
       round trip counted outside the pins (specification 3.5, 7.3).
     - ``workload``
   * - R5
     - Back-to-back four-row reads of the single-port receive queue left no
       cycle for link writes.
     - serious
     - Two-row write buffer and grants to one partition at least six cycles
       apart (specification 5.2).
     - ``credits``, assertion in ``tne_rq``
   * - R6
     - VCs shared the receive queue with no flow control, so a VC without
       credit blocked the others and could deadlock the link.
     - serious
     - End-to-end permission per VC (specification 4.8).
     - ``credits``
   * - R7
     - A lone control block beside a dropped idle slipped the lanes by one
       word.
     - serious
     - Blocks written in lane pairs with NULL pads; only rate-fill idles are
       dropped (specification 3.5, 4.1).
     - ``axi``, ``errors``
   * - R8
     - After a core reset at one end, the two ends disagreed on sequence
       numbers and replayed forever.
     - serious
     - INIT and INIT_ACK with a flush at both ends (specification 4.9).
     - ``core_reset``, ``partner_reset``
   * - R9
     - A reset of one side of a Gray FIFO, or a three-bit Gray wrap at depth
       48, decoded as entries never written.
     - serious
     - Reset of each side synchronized into the other; symmetric Gray run for
       depths that are not powers of two (specification 6.2).
     - ``phy_reset``, assertion in ``tne_eb``
   * - R10
     - The front-end row of the latency budget was the best case; the worst
       came to 24 or 25 cycles of 24.
     - serious
     - Announce at the header, grant timed to the verdict, register stages in
       every second tap (specification 5.2, 7.2).
     - ``latency``
   * - R11
     - AXI outputs timed from the pin missed their 500 ps budget by 145 ps.
     - minor
     - Fabric ports timed against the mean arrival at their registers, held
       within 30 ps of it.
     - sign-off ``clocks``
   * - R12
     - An APB read with the core clock stopped never got PREADY.
     - minor
     - PSLVERR at once while the core domain is in reset (interface 5).
     - ``core_reset``, ``apb``
   * - R13
     - 18 cycles a datagram cannot be met with 64b/66b coding.
     - minor
     - Rate restated at line speed, held at 19.0 cycles (specification 7.1).
     - ``workload``
   * - R14
     - The 200 ns round trip did not say whether it included the PHYs.
     - minor
     - Counted outside the block's pins (specification 7.3).
     - ``workload``
   * - S1
     - An idle inside a frame delays the trailer, so a grant timed from the
       header reads a row before it is written and sends stale bytes.
     - serious
     - No idle inside a frame (the FIFO releases a frame's first pair only
       with two pairs held), and a grant before the verdict is answered
       NOT_READY and repeated (specification 3.5, 5.2).
     - ``latency``; ``errors``, whose neighbours pause 20 cycles inside
       and after every frame of a 16-datagram message, so that each grant
       reaches its partition before the TERM and is answered NOT_READY
       and repeated. An instrumented copy of the partition counted 128
       such answers, 16 on each link. Every datagram is written once with
       its payload checked, with no NACK and no receive error. A planted
       fault that answers such a grant with the slot's previous verdict
       fails the run, first on the receive queue's own assertion that a
       row is stored before it is read, and with assertions off on 40 bad
       payloads at the AXI master
   * - S2
     - One bit error in an idle slipped a lane, and the loss of alignment
       triggered INIT, which dropped datagrams that go-back-N could recover.
     - serious
     - Realign on the next marker pair and keep all link state; INIT only
       after a core reset (specification 4.6, 4.9).
     - ``errors``
   * - S3
     - A lost permission update was never repeated, so a VC could wait
       forever.
     - serious
     - Every LCF carries one VC's count in rotation, and idle links send an
       LCF pair every 32 cycles (specification 4.4, 4.7).
     - ``errors``
   * - S4
     - Datagrams of a VC without credit could fill all 16 transmit slots and
       block the other VCs.
     - serious
     - A datagram enters a slot only within its VC's permission, and
       ``dma_tx_space`` includes that limit (specification 4.8).
     - ``credits``
   * - S5
     - INIT zeroed sequence numbers but left the two ends with different
       permission counts.
     - serious
     - INIT zeroes permission at both ends, and the receiver offers its
       unconsumed credits again (specification 4.9).
     - ``partner_reset``
   * - S6
     - A message shorter than its credit left permission that no buffer
       covered.
     - serious
     - Permission counted in credits, one consumed per message at its last
       datagram; an index beyond the credit's count is discarded and
       counted (specification 4.8, 5.2).
     - ``credits``

2. Changes after the reviews
============================

2.1 Scope
---------

Six changes to the plan came from runs after the two reviews. Each was then
reviewed in the same way, by working its failing cases through the
specification's rules and the RTL and by checking which testbench run
exercises each case and fails on it. The following table lists the changes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Id
     - Change
     - Reason
     - Specification
   * - C1
     - One outbound staging buffer per half instead of two, released beat by
       beat
     - the same measured rate with the halves alternating, 3,200 fewer cells
     - 5.1
   * - C2
     - Register stages only in the taps of links 2 and 5
     - enough to hold every wire to two partition widths
     - 5.3
   * - C3
     - The two staging buffers of a partition count as transmit space
     - the host's own loop was not hidden, and the rate fell to 19.87 cycles
     - 4.8, 7.3
   * - C4
     - Credit writes no longer hold the AXI write data channel until their
       response
     - credit writes stretched the host's loop on every link
     - 5.1
   * - C5
     - Notification slot read with the credit, a queue of 16, datagram
       writes first until it holds 8
     - the east half starved when many messages ended together
     - 5.2, 7.1
   * - C6
     - Deskew search bounded by half the INIT marker spacing
     - a late lane could pair with the early lane's next marker while the
       link was down
     - 4.6

All ten testbench runs passed on the RTL under Verilator 5.046 with seed 1
(38 of 38 items, 18.93 cycles a datagram, 23 cycles of latency). Monitors
bound to the RTL for this review only, and not kept in the repository,
counted the boundary cases in the same ten runs. Their counts are quoted
below. No run was added to the testbench.

2.2 Outbound staging buffer
---------------------------

A half holds one datagram in two beat slots. Slot 0 is offered to the next
datagram once the datagram on the bus has been started, and slot 1 once it
has sent row 1. A beat is written two cycles after its slot is offered. The
following table gives the cases examined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 16 18

   * - Id
     - Failing case
     - Finding
     - Fix
     - Covered by
   * - C1a
     - A beat of the next datagram overwrites a slot whose rows are still
       being read onto the half-bus.
     - Handled. Row 1 is read in the cycle after the start and row 3 in the
       second cycle after row 1, both before the earliest write of the next
       beat into that slot.
     - none needed
     - ``workload`` (384 datagrams per half, payload checked at the
       neighbour)
   * - C1b
     - A datagram starts in the cycle in which its second beat is written.
     - Handled. Row 2 is read two cycles later, from the written slot.
     - none needed
     - ``workload``
   * - C1c
     - A clear strobe discards a datagram while the datagram before it is
       still on the bus.
     - Handled. The discard clears only the state of the filling datagram,
       and its beats were admitted after the earlier rows had been read.
     - none needed
     - ``axi``: clear strobes on the second beat of a datagram and on the
       first beat of a later datagram of a 16-datagram burst. The earliest
       discard the design allows falls while the previous datagram's last
       row is on the half-bus register, so a fault that harms the datagram
       on the bus is not separated from a correct design.
   * - C1d
     - A datagram for a partition without an outbound credit.
     - Handled as specified. It stalls the half and, since beats are taken
       in order, the write data channel. With one buffer, a datagram for
       another partition of the half can no longer pass it.
     - none needed
     - ``axi`` (1,656 cycles of the west half waiting for a credit),
       ``credits``
   * - C1e
     - The next datagram's header overwrites the fields of the one on the
       bus.
     - Handled. The destination is held from the start, the VC, index and
       last flag are read only with ``ob_sop``, and the next first beat is
       written at least three cycles after the start.
     - none needed
     - ``workload``
   * - C1f
     - The host writes to one half only.
     - Handled. A half carries one datagram in four cycles, and its four
       links need one in 4.68 at line rate.
     - none needed
     - ``pacing``, first phase: links 0 to 3 alone, 18.73 cycles a
       datagram on each, against 19.0

2.3 Half-bus register stages
----------------------------

Links 3 and 4 have no register stage to the controllers and the other links
have one each way. The down sideband of links 0, 1, 6 and 7 has a second
stage. The following table gives the cases examined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 16 18

   * - Id
     - Failing case
     - Finding
     - Fix
     - Covered by
   * - C2a
     - A grant to a link without a stage reaches it before the verdict, or
       its response overlaps another on the OR bus.
     - Handled. A grant waits in the controller for one cycle and for the
       stages that its link does not cross, four cycles for links 3 and 4,
       two for links 2 and 5 and one for the others, so every position
       answers eight cycles after the decision.
     - none needed
     - ``workload`` (no NOT_READY response on any link), ``errors`` (NOT_READY
       answered and repeated on all eight links, links 3 and 4 included)
   * - C2b
     - ``sts_tx_space`` takes a datagram in from the fourth cycle at the
       controller for links 3 and 4 and from the sixth for the others, while
       the controller stops counting it after the fifth, so a cycle could
       count it nowhere.
     - Handled. The far links are exact, and links 3 and 4 count the
       datagram twice for two cycles, which only understates the space.
     - none needed
     - every run with the space check: a slot counts as freed only once
       its ACK can have reached the pins, and a planted one-cycle gap fails
       ``pacing``, ``workload``, ``credits`` and ``axi``
   * - C2c
     - The far links exceed the latency bound.
     - Handled. One stage each way, 23 cycles against 24.
     - none needed
     - ``latency`` (links 0 and 7)
   * - C2d
     - A wire of two partition widths does not meet its cycle.
     - Open. The down sideband of links 0, 1, 6 and 7 has a second stage,
       the outbound row select no longer waits for the strobe check, and the
       APB side takes the core reset from a register of its own. The placed
       top still misses by 400 to 520 ps. Placement spreads the controllers
       over the whole strip, so a tap stage can land two partitions from its
       loads. The inbound write path now chooses each write a cycle ahead
       and the AXI master drives its ports from output buffers of two
       entries, so ``m_axi_wready`` and ``m_axi_awready`` reach only a few
       pointer and count registers. Run 18 then missed by 410.1 ps at
       placement, on wires across the strip rather than logic depth. The
       outbound controller now keeps the strobes as eight groups, takes the
       beat fields and the credit word without an enable, forms the burst
       queue's count for both outcomes of a pop, decodes a discarded last
       datagram by link and VC in a register before the per-VC counters,
       and passes the slave-error event through a second register. Each
       outbound half selects its bus row from a one-hot register of its own.
       Every inbound grant waits at least one cycle in the controller, so the
       grant registers and buffer states see no round-robin logic. The
       inbound halves take each assembly-row gate enable from a register and
       pick a response's lookup result a cycle ahead, and the write
       scheduler's data selects are registers decoded from the next job.
       The write outputs of the AXI master now leave registers directly,
       since on the global route's estimate of run 20 the read pointer's
       select missed the output budget by 184.1 ps, and no run has timed
       this change yet. On run 23's global-route estimate ``m_axi_wready``
       fanned out to the 514 head selects of the write-data buffer and
       missed by 187.0 ps, so the head now loads through clock gates whose
       enables take the ready input. On run 26's global-route estimate those
       enables missed by 288.3 ps, since the tree clocks the gates 187 ps
       ahead of the registers and a gate's enable needs 82 ps of setup. The
       two entries of each output buffer are now written in turn from
       registered state alone and read through a 2:1 multiplexer, whose
       select is one of sixteen copies of the read pointer (two for the
       address). The ready inputs reach only these copies, the counts and
       the valid flags. On run 26's placement estimate the write-data
       outputs had 152.5 ps to spare, which the multiplexer and the
       pointer's fanout of 32 are expected to halve. Run 27 on this RTL read
       -19.0 ps after its tree (run 26 -134.8 ps), and -139.7 ps at a
       global route from scratch, where the worst paths are the AXI
       master's address and data outputs and no longer the ready inputs.
       Routed and after its swap ECO, run 27 misses setup by 78.8 ps on
       the write-data entries and output setup by 74.4 ps on 11 bits of
       ``m_axi_wdata``, and hold by 89.5 ps at FF inside the entries.
       Those setup paths start at ``u_ibc.data_sel_q[0]``, the west half's
       data select, which reached all 512 bits of its beat, and at the
       read-pointer copy ``u_ibc.w_read_q[4]``, which drove 66 multiplexer
       pins. Each half's data select is now copied once per 64-bit word,
       16 flip-flops that synthesis keeps apart, and the read pointer once
       per byte of write data, 64 copies of 18 pins each. No run has timed
       this change yet. Flat timing of run 26 missed by 495.4 ps on link 0's
       replay time-out, driven from a stage register of the east chain's
       tap 6, because synthesis had merged the equal bits of the two chains'
       stage registers. Synthesis now keeps every tap stage register.
     - timing closure of the top
     - not covered until the top is timed on routed partitions (pending
       list, top timing). On this RTL and the 48.6 um strip the top's
       core paths met setup at placement with +6.7 ps, and after the tree
       the whole top met setup with +9.4 ps and hold with +1.6 ps (run 20)
   * - C2e
     - Single-cycle pulses (grants, ``cfg_permit``, ``ob_credit``) are lost
       or doubled at a stage.
     - Handled. Every sideband bit passes the same register, and both ends
       drive it low in reset.
     - none needed
     - ``credits``, ``workload``

2.4 Staging buffers as transmit space
-------------------------------------

``dma_tx_space`` is the 16 slots and two staging buffers less the slots held,
the staged datagrams not yet in a slot and the datagrams accepted on AXI
that the partition has not yet counted. The following table gives the cases
examined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 16 18

   * - Id
     - Failing case
     - Finding
     - Fix
     - Covered by
   * - C3a
     - A staged datagram already in a slot still occupies its staging buffer
       during its four SRAM writes, so the space overstates the room by one
       when every slot is held.
     - Handled. The buffer frees within a few cycles, before a datagram
       written on that figure can reach the partition. The monitors saw the
       overstatement in 313 cycles of link 0 in ``workload``, and the west
       half waited 5 cycles for an outbound credit in that run.
     - none needed
     - ``workload``
   * - C3b
     - The space cannot show when a message's last datagram has used up its
       VC's permission. A host that starts the next message of a VC on
       ``dma_tx_space`` alone can fill both staging buffers with datagrams
       that have no permission. The partition then returns no outbound
       credit, the write data channel stalls for every link, and credit
       writes behind it cannot be posted. Two nodes that do this to each
       other can deadlock, since each waits for a credit that the other
       cannot post.
     - Defect, serious. The testbench host starts a message of a VC only
       after the previous one has been delivered, a rule that the interface
       does not state and that a host cannot observe.
     - Fixed. The space of a VC reads zero from the fourth cycle after the
       address handshake of a burst that carries a message's last datagram,
       until the partition frees the outbound buffer that held that datagram
       or it is discarded (specification 4.8 and 5.1). The partition's
       figure counts the permission used at least three cycles before the
       buffer's credit reaches the controller. A fixed lag after the
       datagram leaves the controller cannot serve, because the datagram
       waits for a slot while the replay buffer is full. A host can start a
       message on ``dma_tx_space`` alone.
     - ``pacing`` (each message started on the space alone, no datagram
       written before its credit, longest WREADY wait 12 cycles), and
       ``credits`` (datagrams of other VCs pass one that has no permission)
   * - C3c
     - A host reads ``dma_tx_space`` in the cycles after its address
       handshake and counts its own burst twice or not at all.
     - Defect, minor, in the interface. The register includes a burst from
       the fourth cycle after its handshake. The testbench host relies on
       that figure, but the interface does not give it.
     - Fixed in the interface. A burst counts from the fourth cycle after
       its handshake, and the host subtracts its own burst before that.
     - ``workload`` (bound on ``dma_tx_space``); ``pacing``, whose host
       relies on the lag of four cycles
   * - C3d
     - A flush meets datagrams in staging.
     - Handled. Full and held buffers are freed and counted in ``DROPPED``,
       and a buffer still filling leaves the space at once and is freed
       with its last row.
     - none needed
     - ``partner_reset`` (the space bound is off in that run)
   * - C3e
     - A count wraps. Up to six 16-datagram bursts wait for one link.
     - Handled. The controller's count of 7 bits holds at most five queued
       bursts (80), and the partition's sum cannot go below zero.
     - none needed
     - ``axi``
   * - C3f
     - In one cycle the outbound controller discards a message's last
       datagram and sends another last datagram of the same link and VC.
     - Defect, minor, found by reading the RTL and not shown by a run. The
       per-VC count of last datagrams in flight took one decrement for the
       two, so that VC's space would read zero until the next reset. A
       discard needs a burst with bad strobes or beyond the VC's space, so
       only a host that breaks the interface can cause it.
     - Fixed. The discard and the send each take their own decrement.
     - not coverable at the pins. A discard leaves the count three cycles
       after the second beat is taken, and the half takes the next
       datagram's first beat in that cycle at the earliest, so that datagram
       is sent three cycles after the discard. A datagram sent before it
       left the half at least five cycles earlier. ``axi`` discards a
       message's last datagram and writes it again at once beyond the space,
       which brought the two within three cycles in an instrumented copy of
       the controller. With the two decrements merged, every run passes.

2.5 Credit writes
-----------------

A credit write's beat is taken at once, and its response waits in place in
the response queue until the credit table answers. A second credit beat
waits until the first credit has been posted. The following table gives the
cases examined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 16 18

   * - Id
     - Failing case
     - Finding
     - Fix
     - Covered by
   * - C4a
     - Two credit writes in a row are posted out of order, or the answer of
       one reaches the response of the other.
     - Handled. The second beat is held until the first is posted, so one
       register tracks the response that waits.
     - none needed
     - every run. The host posts up to 128 credits at once after reset, and
       second credits held the channel for 264 to 1,527 cycles a run.
   * - C4b
     - Datagram beats behind a credit that is being posted.
     - Handled. They pass it, and their responses queue behind the credit's.
       With four responses queued the channel stalls at the fourth burst.
     - none needed
     - ``workload`` (51 beats passed a posting credit), response order
       checked by the host
   * - C4c
     - A credit write with clear strobes, and a third credit on one link
       and VC.
     - Handled. SLVERR at once for the first, after the table's answer for
       the second, and ``IRQ_STATUS[16]`` set.
     - none needed
     - ``axi``, ``credits``
   * - C4d
     - A datagram arrives before its credit is in the table.
     - Handled. Permission leaves for the neighbour with the post, in the
       cycle of the table write, and a datagram that uses it comes back a
       round trip later.
     - none needed
     - ``credits``
   * - C4e
     - A post waits while a notification of the same link and VC is staged
       or its consumption is in flight. Under C5e that can last about 1,000
       cycles, and a second credit write then holds the write data channel.
     - Defect, minor. The specification said that a credit write waits only
       for the credit write before it. The wait ends with the notification.
     - Fixed with C5e. The wait is named in the specification (section 5.1)
       and lasts at most 67 cycles while the AXI master's output buffers
       have room.
     - the notification's wait, which bounds the post's, is timed in
       ``partner_reset`` and ``axi`` (C5e). An instrumented copy of the
       controller saw a post held behind a staged notification once in all
       runs, for one cycle (``apb``), so no run times the post's own wait.

2.6 Notifications
-----------------

A message's notification slot is read with the credit at the lookup of its
last datagram and queued when that datagram's write starts. The following
table gives the cases examined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 16 18

   * - Id
     - Failing case
     - Finding
     - Fix
     - Covered by
   * - C5a
     - The slot belongs to another credit, after a repeated lookup or a
       flush.
     - Handled. A NOT_READY repeats the lookup, and a flush restarts the
       message on the same credit.
     - none needed
     - ``workload``, ``errors``, ``partner_reset`` (address of every
       notification checked)
   * - C5b
     - A notification is written before every response of its message.
     - Handled. Each entry waits for the writes of its link in flight at its
       push, its own included, and responses of one ID return in order.
     - none needed
     - ``axi``: the memory answers links 1 and 7 late (40 and 24 cycles),
       so other IDs overtake them (160 responses), and no notification
       comes before all responses of its message
   * - C5c
     - The queue fills while a half's next datagram completes a message.
     - Handled. That half waits, and entries drain on write responses alone,
       so no cycle of waits forms.
     - none needed
     - ``workload`` (16 entries for 12 cycles, a half waited 10)
   * - C5d
     - A message whose last datagram is discarded beyond its credit's count.
     - Handled. Its entry waits only for the writes already in flight.
     - none needed
     - ``credits`` (link 5)
   * - C5e
     - A staged notification with fewer than eight queued behind it waits as
       long as a half has a datagram ready. Its credit stays unconsumed, so
       the host's next credit for that VC and the neighbour's permission
       wait with it.
     - Defect, minor. The monitors saw a wait of 964 cycles with 130 datagram
       writes passing it (``partner_reset``) and of 967 cycles with 127
       (``axi``), both with memory stalls. Nothing is lost, and the wait
       ends when writes pause or eight notifications queue.
     - Fixed. A notification staged for 64 cycles is chosen as the next
       write, ahead of both halves, and enters the output buffers at most 66
       cycles after it was staged (specification 5.2).
     - ``axi`` and ``partner_reset`` reach the bound, as an instrumented
       copy of the controller showed. With memory stalls, a notification
       staged for 64 cycles went ahead of a ready half 3 and 6 times, and
       the longest wait from staging to the write was 88 and 97 cycles, of
       which at most 32 and 25 found room in the output buffers. The
       testbench's memory slave now times every notification's wait at the
       pins against the 66 cycles, with every cycle in which the head of an
       output buffer was refused taken off, and each of the two runs must
       hold a notification back for 64 cycles or more. The longest waits
       with room were 21 cycles in ``partner_reset`` (100 in all) and 52 in
       ``axi`` (84 in all). An age count one bit short, planted as a fault,
       fails ``partner_reset`` with 102 cycles. With every output buffer
       ready, the halves cannot keep a datagram ready in every cycle, so
       a notification finds a free cycle within about 13 cycles. The
       last phase of ``axi`` therefore refuses every fifth write data
       beat, which holds the channel below the halves' rate while link 3
       stages a notification every few dozen cycles. Seven notifications
       were then held 64 or 65 cycles, with room in 51 or 52 of them, and
       the run must hold one for the age limit with room in three quarters
       of it. An age limit of 128 cycles, planted as a fault, fails
       ``axi`` with 103 cycles.

2.7 Deskew search bound
-----------------------

The search waits ``W`` cycles, the smaller of 2 (``EB_DEPTH`` - 5) and half
the INIT interval (32). The following table gives the cases examined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 16 18

   * - Id
     - Failing case
     - Finding
     - Fix
     - Covered by
   * - C6a
     - At the chosen depth of 18 the change has no effect. ``W`` is 26, set
       by the buffer, and the bound of 32 acts only from a depth of 22.
     - Handled. The RTL at depth 18 is the same with or without the change.
     - none needed
     - ``pacing``: link 6 at 26 cycles of lane skew comes up and delivers
       with no error. The depths at which the bound acts (22 and above)
       cannot be reached from the pins at ``EB_DEPTH`` 18.
   * - C6b
     - While the link is down, the late lane's marker pairs with the early
       lane's next marker.
     - Handled. Marker pairs repeat every 64 to 66 cycles, and a skew of at
       most ``W`` leaves more than ``W`` cycles to the next one.
     - none needed
     - ``phy_reset``, ``partner_reset`` at ``W`` = 26 only
   * - C6c
     - The bound assumes marker pairs at least 2 ``W`` apart, but the marker
       pair after a flush and the one at coming up are sent at once and can
       follow the previous pair by a few cycles. A lane whose copy of the
       previous marker is lost (lock, one lane buffer released first, a bit
       error) leaves the other lane holding it, and the next marker of the
       first lane is then paired with it.
     - Defect, minor. The pairing lasts until the older lane reaches the new
       marker. It is harmless at coming up, because INIT follows its marker
       on lane 0. After a flush it is harmless while the reset partition is
       within ``INIT_GUARD``, because it then ignores the INIT_ACK. If its
       INITs were lost for longer than that, and lane 0's copy of the
       marker before the flush was lost within ``W`` cycles of it, the
       partition comes up and then applies lane 1 LCFs sent before the
       flush, so ``R`` takes a count from before it.
     - Fixed. The transmitter holds a marker pair until 64 cycles after the
       previous one, and every other pair waits behind it. A frame cut by
       the flush ends with a NULL pair, since the lanes send IDLEs during
       the hold (specification 4.6, 4.9). At the pins the pairs are at
       least 49.6 cycles apart, so at ``W`` = 26 the search cannot reach
       the next marker at up to 23.6 ns of skew, above the 20 ns of the
       requirements.
     - ``markers``, and every run at link-up. Every run checks that the
       MARKER blocks of each lane leave the transmit pins at least 49.6
       cycles apart, but for the first one after a core reset (C6d). In
       ``markers`` the cables are 3 to 17 cycles long, and every neighbour
       resets as soon as a marker pair arrives, so that the INIT_ACK at
       link-up and the INIT of the reset both reach the partition soon
       after its last marker pair. Without the hold, on the RTL before the
       fix, the pairs left the pins 37 to 60 cycles apart at link-up and
       39 to 47 cycles apart after the flush on links 0 to 3. On the fixed
       RTL the closest MARKER blocks were 64.0 cycles apart in ``markers``
       and 58.0 in ``core_reset``. A planted fault that sends a due marker
       pair at once fails all twelve runs at link-up, and ``markers`` also
       after the flush. No run ends a core reset soon enough after a marker
       pair for the C6d exception to act (161 to 175 cycles in
       ``core_reset``).
   * - C6d
     - A core reset starts the count afresh, so the first marker pair after
       a short reset can follow the last one before it by less than
       2 ``W``. With a marker copy lost as in C6c, the neighbour pairs
       lane 0 blocks sent after the reset with lane 1 blocks sent before it.
     - Defect, minor, found while C6c was fixed. The neighbour is up and
       armed, so it acts on the INIT and then on a lane 1 field from before
       the reset. The first pair after a reset leaves the pins about 18
       cycles after the release, so the reset must end less than about 35
       cycles after the last pair before it left the pins.
     - Open. A count that starts at zero after reset closes the case and
       delays the first INIT by 64 cycles. That variant fails ``errors``
       on a second LCF pair two cycles after the first, selected for a
       NACK that the first pair's lane 1 word already carried, which is a
       separate defect of the LCF scheduling (C6e).
     - not covered
   * - C6e
     - An LCF sent in the last word of a control pair or of a frame updates
       the sent ``E`` and the NACK flag only at the clock edge. In that
       same cycle the selection still sees them as unsent and chooses
       another LCF pair, which repeats the ACK or NACK two cycles later.
     - Defect, minor. The repeated ACK is harmless to the receiver, but the
       pair takes a slot that a frame could use, and a repeated NACK can
       restart the neighbour's transmission a second time. It was found
       by the gate-level simulation of routed run 28, where ``partner_reset``
       with random initial values (seed 3) saw a pair repeat ``ACK(26)``
       after 2 cycles against the testbench's bound of 21.7.
     - Fixed. No LCF pair is selected in a cycle in which an LCF is sent
       (specification 4.7 asks for a standalone pair only when ``E`` has
       changed since it was last sent).
     - ``partner_reset`` with seed 3 on the RTL fails before the fix and
       passes after it. Every run passes with seeds 1 and 3 on the fixed
       RTL.

2.8 Open items
--------------

The following table collects the defects and open cases of this section.
They stand in the pending list until each is fixed and covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Id
     - Severity
     - State
   * - C2d
     - open
     - met at placement (+6.7 ps) and after the tree (+9.4 ps) on the
       RTL of section 2.3 (run 20), not yet on a routed top; run 26 missed
       by 288.3 ps at global route at the head-data clock-gate enables,
       which the read-pointer copies of the output buffers replace; run 27
       on the new RTL misses setup by 78.8 ps routed, on the write-data
       entries and the AXI master's outputs, and hold by 89.5 ps at FF;
       the data selects and read pointer behind those setup paths are now
       copied by word and by byte, not yet timed
   * - C3f
     - minor
     - fixed, but a discard and a send of one VC fall three cycles apart at
       the nearest, so no run at the pins can put them in one cycle
   * - C4e
     - minor
     - fixed with C5e, whose wait is timed, but no run holds a post behind
       a staged notification for more than a cycle
   * - C6d
     - minor
     - open, a marker pair after a short core reset closer than 2 ``W`` to
       the last one before it
