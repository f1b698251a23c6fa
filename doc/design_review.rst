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
     - ``latency``; no run puts an idle inside a frame toward the
       design, so NOT_READY is open in the pending list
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

The following changes to the plan came from runs, not from a review. They
have not yet had a review of their own, which stands as an open item in the
pending list.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Change
     - Reason
     - Covered by
   * - One outbound staging buffer per half instead of two, released beat by
       beat
     - the same measured rate with the halves alternating, 3,200 fewer cells
     - ``workload``
   * - Register stages only in the taps of links 2 and 5
     - enough to hold every wire to two partition widths
     - ``latency``
   * - The two staging buffers of a partition count as transmit space
     - the host's own loop was not hidden, and the rate fell to 19.87 cycles
     - ``workload``
   * - Credit writes no longer hold the AXI write data channel until their
       response
     - credit writes stretched the host's loop on every link
     - ``workload``, ``credits``
   * - Notification slot read with the credit, a queue of 16, datagram
       writes first until it holds 8
     - the east half starved when many messages ended together
     - ``workload``
   * - Deskew search bounded by half the INIT marker spacing
     - a late lane could pair with the early lane's next marker while the
       link was down
     - ``phy_reset``, ``partner_reset``
