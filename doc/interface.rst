==========================================
Pavia-TNE interface
==========================================

.. ===========================================================================
.. interface.rst : ports, registers and address windows
.. ===========================================================================

1. Top-level ports
==================

The top level ``tne_top`` has the following ports. ``L`` is the link
(0 to 7) and ``N`` the lane (0 or 1).

=========================  =====  =======  ===============  ==========================================
Port                       Dir    Width    Clock            Function
=========================  =====  =======  ===============  ==========================================
``core_clk``               in     1        \-               core clock, 1.0 GHz
``core_rst_n``             in     1        async            core reset, active low
``s_axi_awid``             in     4        core_clk         outbound write address
``s_axi_awaddr``           in     40       core_clk
``s_axi_awlen``            in     8        core_clk
``s_axi_awsize``           in     3        core_clk
``s_axi_awburst``          in     2        core_clk
``s_axi_awvalid``          in     1        core_clk
``s_axi_awready``          out    1        core_clk
``s_axi_wdata``            in     512      core_clk         outbound write data
``s_axi_wstrb``            in     64       core_clk
``s_axi_wlast``            in     1        core_clk
``s_axi_wvalid``           in     1        core_clk
``s_axi_wready``           out    1        core_clk
``s_axi_bid``              out    4        core_clk         outbound write response
``s_axi_bresp``            out    2        core_clk
``s_axi_bvalid``           out    1        core_clk
``s_axi_bready``           in     1        core_clk
``m_axi_awid``             out    4        core_clk         inbound write address
``m_axi_awaddr``           out    40       core_clk
``m_axi_awlen``            out    8        core_clk
``m_axi_awsize``           out    3        core_clk
``m_axi_awburst``          out    2        core_clk
``m_axi_awvalid``          out    1        core_clk
``m_axi_awready``          in     1        core_clk
``m_axi_wdata``            out    512      core_clk         inbound write data
``m_axi_wstrb``            out    64       core_clk
``m_axi_wlast``            out    1        core_clk
``m_axi_wvalid``           out    1        core_clk
``m_axi_wready``           in     1        core_clk
``m_axi_bid``              in     4        core_clk         inbound write response
``m_axi_bresp``            in     2        core_clk
``m_axi_bvalid``           in     1        core_clk
``m_axi_bready``           out    1        core_clk
``dma_tx_space``           out    256      core_clk         free datagrams per link and VC
``apb_clk``                in     1        \-               APB clock, 200 MHz
``apb_rst_n``              in     1        async            APB reset, active low
``apb_psel``               in     1        apb_clk          APB3 slave
``apb_penable``            in     1        apb_clk
``apb_pwrite``             in     1        apb_clk
``apb_paddr``              in     12       apb_clk
``apb_pwdata``             in     32       apb_clk
``apb_prdata``             out    32       apb_clk
``apb_pready``             out    1        apb_clk
``apb_pslverr``            out    1        apb_clk
``apb_irq``                out    1        apb_clk          interrupt, active high
``phy<L>_rx<N>_clk``       in     1        \-               recovered lane clock
``phy<L>_rx<N>_rst_n``     in     1        async            lane receive reset, active low
``phy<L>_rx<N>_data``      in     32       phy<L>_rx<N>     lane receive data
``phy<L>_tx_clk``          in     1        \-               link transmit clock
``phy<L>_tx_rst_n``        in     1        async            link transmit reset, active low
``phy<L>_tx<N>_data``      out    32       phy<L>_tx        lane transmit data
``scan_en``                in     1        static           scan shift enable
``scan_in``                in     106      each domain      scan chain inputs
``scan_out``               out    106      each domain      scan chain outputs
=========================  =====  =======  ===============  ==========================================

``dma_tx_space[4(8L+v)+3 : 4(8L+v)]`` holds the space of link ``L`` and VC
``v`` in datagrams. It is registered. The space is the free replay slots of
the link plus its free staging buffers, saturated at 15, less the datagrams
accepted on AXI that the partition does not count yet, and not below zero.
On links 3 and 4 a datagram is counted by both for two cycles as it
enters the partition. It reads zero while the link is not up or the VC has
no permission from the neighbour. It also reads zero while a message's last
datagram of that VC is on its way to a slot, because that datagram can use
up the VC's permission. This holds from the fourth cycle
after the address handshake of the burst that carries it, until the
partition has written the datagram into a replay slot and freed the
outbound buffer that held it, or until the datagram is discarded for a bad
strobe. The partition's own figure shows the permission used before that
buffer is freed, so a host can start the next message of a VC whenever the
VC's space is not zero. When a datagram written beyond the space of another
VC of the link waits ahead of it in the partition, the zero can last until
that datagram has also been taken into a slot.

A burst counts against the space from the fourth cycle after its address
handshake. A host that reads the space in the three cycles after its own
handshake must subtract that burst itself.

Every ``s_axi_`` and ``dma_`` output comes from a register at the top's edge,
and so do ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``. The other
``m_axi_`` address, data, last and strobe outputs leave a 2:1 multiplexer
between the two entries of their channel's output buffer, selected by a
copy of its read pointer. Every input of these ports is captured in a
register, ``s_axi_wstrb`` after an AND of each group of eight strobes. A
ready input of the slave only enables the output register of its own
channel. A ready input of the master reaches only its own channel's entry
count, valid flag and read pointer copies.

Scan chains ``12L`` to ``12L+11`` are those of partition ``L``, and chains 96
to 105 are the top level's own. Partition chains 0 and 1 hold the
flip-flops of lane 0's receive clock, 2 and 3 those of lane 1's, 4 those of
the transmit clock and 5 to 11 the core flip-flops. Top chain 96 holds the
flip-flops of the APB clock and chains 97 to 105 the core flip-flops.

Given known inputs, every output is known (0 or 1) from the fourth edge of
its clock after its domain's reset is asserted. Only ``m_axi_awaddr`` and
``m_axi_wdata`` outside the cycles in which their valid is high, and
``apb_prdata`` outside the last cycle of a read, may be unknown.

2. Partition ports
==================

The partition ``tne_link`` has the following ports. Every input is
registered inside the partition and every output comes from a register.

========================  =====  =====  ==============  =================================================
Port                      Dir    Width  Clock           Function
========================  =====  =====  ==============  =================================================
``core_clk``              in     1      \-              core clock
``core_rst_n``            in     1      async           core reset
``phy_rx0_clk``           in     1      \-              lane 0 receive clock
``phy_rx0_rst_n``         in     1      async           lane 0 receive reset
``phy_rx0_data``          in     32     phy_rx0_clk     lane 0 receive data
``phy_rx1_clk``           in     1      \-              lane 1 receive clock
``phy_rx1_rst_n``         in     1      async           lane 1 receive reset
``phy_rx1_data``          in     32     phy_rx1_clk     lane 1 receive data
``phy_tx_clk``            in     1      \-              transmit clock
``phy_tx_rst_n``          in     1      async           transmit reset
``phy_tx0_data``          out    32     phy_tx_clk      lane 0 transmit data
``phy_tx1_data``          out    32     phy_tx_clk      lane 1 transmit data
``ob_valid``              in     1      core_clk        outbound row valid
``ob_sop``                in     1      core_clk        row 0 of a datagram
``ob_data``               in     256    core_clk        outbound row
``ob_vc``                 in     3      core_clk        VC, with ``ob_sop``
``ob_index``              in     4      core_clk        datagram index, with ``ob_sop``
``ob_last``               in     1      core_clk        last flag, with ``ob_sop``
``ob_credit``             out    1      core_clk        one outbound buffer freed
``ib_announce``           out    1      core_clk        a datagram header has arrived
``ib_ann_vc``             out    3      core_clk        its VC
``ib_ann_index``          out    4      core_clk        its index
``ib_ann_last``           out    1      core_clk        its last flag
``ib_grant``              in     1      core_clk        grant of the oldest unanswered announcement
``ib_valid``              out    1      core_clk        inbound response or row valid
``ib_status``             out    2      core_clk        DATA, NOT_READY or DROPPED, with the first cycle
``ib_data``               out    256    core_clk        inbound row
``cfg_permit``            in     1      core_clk        one credit posted
``cfg_permit_vc``         in     3      core_clk        its VC
``cfg_replay_timeout``    in     16     core_clk        replay time-out in core cycles
``sts_tx_space``          out    32     core_clk        free datagrams per VC, 4 bits each
``sts_link_up``           out    1      core_clk        INIT handshake done
``sts_lane_lock``         out    2      core_clk        block lock per lane
``sts_aligned``           out    1      core_clk        lanes aligned
``sts_ev_dropped``        out    1      core_clk        one datagram dropped by a flush
``sts_ev_retried``        out    1      core_clk        one frame sent again
``sts_ev_rx_error``       out    1      core_clk        one received frame dropped
``sts_ev_init``           out    1      core_clk        a flush after the neighbour's INIT
``scan_en``               in     1      static          scan shift enable
``scan_in``               in     12     each domain     scan chain inputs
``scan_out``              out    12     each domain     scan chain outputs
========================  =====  =====  ==============  =================================================

Rows of a datagram follow ``ob_sop`` in three consecutive cycles, and the
inbound DATA rows likewise follow the response cycle, which carries row 0.
``sts_tx_space`` counts a datagram written on the outbound port from the
fourth cycle after its ``ob_sop`` cycle.
``ib_status`` is IB_DATA (1), IB_NOT_READY (2) or IB_DROPPED (3). The top
holds two outbound credits per partition after reset.

Row ``r`` of a datagram holds payload bytes ``32r`` to ``32r + 31``, byte
``b`` in bits ``[8(b mod 32)+7 : 8(b mod 32)]``, in both directions. A
partition has at most 16 announcements unanswered. An announcement in the
cycle of ``sts_ev_init`` is the first after the flush, and the top ignores
the response to any grant still unanswered when ``sts_ev_init`` arrives.
Every row of a DATA response decided before a flush precedes its
``sts_ev_init``, and the datagrams held at the flush are never answered
with DATA.

The partition's outputs are known from reset as the top level's are. Only
``ib_ann_vc``, ``ib_ann_index`` and ``ib_ann_last`` while ``ib_announce`` is
low, and ``ib_data`` outside the rows of a DATA response, may be unknown.

3. AXI slave windows
====================

The block decodes ``s_axi_awaddr[18:0]``. A write whose bits ``[39:19]``
are not zero gets SLVERR.

==================  ========  ================================================================
Window              Bit 18    Address fields
==================  ========  ================================================================
datagram            0         ``[6:0]`` zero, ``[10:7]`` first index, ``[11]`` last flag,
                              ``[14:12]`` VC, ``[17:15]`` link
credit              1         ``[5:0]`` zero, ``[11:6]`` 8 x link + VC, ``[17:12]`` zero
==================  ========  ================================================================

A datagram burst has ``awsize = 6``, ``awburst = INCR``, ``awlen = 2k - 1``
for ``k`` datagrams with index + ``k`` at most 16, and every strobe set.
A credit write is one beat with ``awsize = 6`` and strobes ``[7:0]`` set,
and its other strobes are ignored. Any other write is consumed and answered
with SLVERR. A datagram beat with a strobe clear discards its datagram and
the rest of the burst, while the datagrams before it are delivered.
Responses return in the order of the addresses, with the burst's ID.

The credit word has the following fields.

=============  =============================================
Bits           Field
=============  =============================================
``[32:0]``     buffer address bits ``[39:7]``
``[36:33]``    datagram count less one
``[44:37]``    notification slot
``[63:45]``    zero
=============  =============================================

Each link and VC holds at most two credits. A third is answered with SLVERR,
dropped, and sets ``IRQ_STATUS[16]``. Every write answered with SLVERR,
other than a third credit, sets ``IRQ_STATUS[17]``.

4. AXI master writes
====================

A datagram is written as ``awlen = 1``, ``awsize = 6``, ``awburst = INCR``
and ``awid = L``, with every strobe set. A notification is written as one
beat to ``NOTIFY_BASE + 64 x slot`` with ``awid = 8 + L`` and strobes
``[7:0]`` set. Its data holds the link in ``[2:0]``, the VC in ``[5:3]``, the
number of datagrams written in ``[10:6]``, and a one in ``[11]``. Other bits
are zero. The number written is the last datagram's index plus one, or the
credit's datagram count if that is smaller. ``m_axi_bready`` is high outside
reset. An error response sets ``IRQ_STATUS[18]``.

The address and the first data beat of a write enter the master's output
buffers in the same cycle. The two channels are presented independently, so
the address can be presented and accepted before or after that beat.

5. Registers
============

The APB registers have the following map. Unlisted addresses answer with
PSLVERR. A write to a read-only register is ignored and ends with OKAY.
Bits outside the listed fields read as zero and ignore writes. Registers
sit in the core domain, so every access crosses by request and
acknowledge. While the core domain is in reset they end with PSLVERR, as
section 6 gives.

=============  ==================  ======  ==============  ======================================================
Address        Name                Access  Reset           Fields
=============  ==================  ======  ==============  ======================================================
``0x000``      ID                  RO      ``0x544E0001``  identification
``0x004``      REPLAY_TIMEOUT      RW      ``0x00000400``  ``[15:0]`` core cycles
``0x008``      NOTIFY_BASE_LO      RW      0               ``[31:6]`` notification address bits ``[31:6]``
``0x00C``      NOTIFY_BASE_HI      RW      0               ``[7:0]`` notification address bits ``[39:32]``
``0x010``      IRQ_STATUS          W1C     0               ``[7:0]`` datagrams dropped on link L, ``[15:8]``
                                                           flush after INIT on link L, ``[16]`` credit
                                                           overflow, ``[17]`` a write answered SLVERR,
                                                           other than a third credit, ``[18]`` AXI
                                                           master error response
``0x014``      IRQ_ENABLE          RW      0               same bits as IRQ_STATUS
``0x020+4L``   LINK_STATUS(L)      RO      0               ``[0]`` lane 0 locked, ``[1]`` lane 1 locked,
                                                           ``[2]`` aligned, ``[3]`` up
``0x040+4L``   DROPPED(L)          RO      0               ``[15:0]`` datagrams dropped, saturating
``0x060+4L``   RETRIED(L)          RO      0               ``[15:0]`` frames sent again, saturating
``0x080+4L``   RX_ERRORS(L)        RO      0               ``[15:0]`` received frames dropped, saturating
=============  ==================  ======  ==============  ======================================================

``apb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

6. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one
register or resource in the same cycle.

==================================================================  =================================================================
Case                                                                Outcome
==================================================================  =================================================================
W1C of an IRQ_STATUS bit and its event                              the bit stays set
counter increment and a read                                        the read returns the value before the increment
credit post and consumption on one link and VC                      both take effect, and the count of posted credits is unchanged
third credit on one link and VC                                     SLVERR, the credit is dropped
two bursts to one link and VC                                       datagrams are accepted in address order
datagrams of different links                                        the order of their AXI writes is free
datagrams of one link and VC                                        written in sequence order
notification and the next message's data writes                     their order is free
NOTIFY_BASE written while a notification is due                     not allowed: the notification can take the old base, the new
                                                                    one, or one register of each
announcements of four links in one half                             round robin, regrant in one cycle
the two halves and a staged notification on the write data channel  they take turns west, east, notification, and a turn with nothing
                                                                    ready passes to the next (specification, section 5.2)
grant before the CRC verdict                                        NOT_READY, and the grant is repeated
APB access while the core domain is in reset                        PSLVERR at once after the APB side has seen the reset. An access
                                                                    in progress when the reset is asserted ends within five APB
                                                                    cycles, with PSLVERR, or with OKAY and the register's value
                                                                    where the core side had answered it before the reset. An access
                                                                    that ends with PSLVERR changes no register
==================================================================  =================================================================
