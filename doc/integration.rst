=====================================
Pavia-TNE integration notes
=====================================

.. ===========================================================================
.. integration.rst : placing, powering, clocking and testing the block
.. ===========================================================================

1. Design
=========

The block is ``tne_top``, a hard macro of 1013.040 x 202.500 um (5:1) in
ASAP7. It lies between the SerDes column to its south and the AXI fabric
to its north. Its south edge faces the PHYs of the eight links in link
order, and its north edge faces the fabric, with the AXI ports in the
middle and APB and scan at the west end. Inside it the eight copies of the
hardened partition ``tne_link`` (103.248 x 143.100 um each) sit in a row
along the south edge, under a strip of top logic 48.6 um high.

The block routes on M1 to M7, and its abstract obstructs all of them over
its full height from x = 2.16 to 1010.88 um. The chip routes over it on M8
and M9 only, and feeds its M7 supply straps from M8.

Unless a sentence says otherwise, the figures of the top come from run 27
(RTL of commit 227132b, routed, extracted and after its swap ECO) and those
of the partition from run 24, the partition that run 27 holds. The run
table gives both. Pin and strap positions are read from the abstracts that
``make views`` writes from those runs' final databases.

2. Pins
=======

2.1 Block
---------

Every signal pin is on M5, 0.024 um wide, at a pitch of 0.096 um (two M5
tracks), on the north or south edge. There are no pins on the east and
west edges. The following table gives the groups, with x measured from the
block's west edge.

=======  ======  =====  ==============================================  ==================================
Edge     Layer   Pins   Ports                                           x (um)
=======  ======  =====  ==============================================  ==================================
south    M5      134    ``phy<L>_*`` of link ``L``                      75.324 to 110.652, plus 114.912 L
north    M5      297    ``apb_*``, ``scan_en``, ``scan_in``,            4.188 to 32.604
                        ``scan_out``
north    M5      1,549  ``s_axi_*``, ``m_axi_*``, ``dma_tx_space``,     433.212 to 581.820
                        ``core_rst_n``
north    M5      1      ``core_clk``                                    506.508
=======  ======  =====  ==============================================  ==================================

The PHY pins of a link lie directly under the partition pins that they
feed, on the same M5 tracks, so the PHY of link ``L`` connects within the
partition's own span of the south edge. The following table gives the
subgroups of one link, as offsets from ``52.704 + 114.912 L`` um.

==================  =========================================================================
Offset (um)         Ports
==================  =========================================================================
22.620 to 25.788    ``phy<L>_rx0_clk``, ``phy<L>_rx0_rst_n``, ``phy<L>_rx0_data``
48.444 to 51.612    ``phy<L>_rx1_clk``, ``phy<L>_rx1_rst_n``, ``phy<L>_rx1_data``
51.708 to 57.948    ``phy<L>_tx_clk``, ``phy<L>_tx_rst_n``, ``phy<L>_tx0_data``, ``phy<L>_tx1_data``
==================  =========================================================================

The south pins and ``core_clk`` are 0.240 um deep and the other north
pins 0.084 um. The
ports' directions, widths and clocks are given in the interface document,
section 1.

2.2 Partition
-------------

The partition's pins matter to the chip only for a view of the block that
keeps its hierarchy. They are on M5 too. The 134 PHY pins lie on its
south edge between 22.620 and 57.948 um, and the 623 core-side pins on
its north edge between 8.412 and 70.428 um, with ``core_clk`` at
51.612 um on its centre line (run 24).

3. Power
========

3.1 Supply pins
---------------

``VDD`` and ``VSS`` are pins on the block's M7 straps, 187 of each, 0.544
um wide and running the full height from y = 2.151 to 200.349 um. Each
net's straps repeat every 5.4 um, the ``VDD`` straps from x = 4.528 um and
the ``VSS`` straps from x = 3.888 um (the grid of commit e864333, counted
on the power grid of run 32). The M7 straps join M6 straps across the
whole outline, which cross each partition's M5 supply pins. The partition
has no grid above M5.

3.2 Sources and drop
--------------------

Each bump is a 16 um pad over the M7 straps of its rail, and sign-off
feeds the grid at one source point on every such strap under the pad, at
the bump's height, 444 points in all. The drop is analysed for this map,
so a sparser one needs a new analysis.

=======  ================================  ===============================
Rail     x of the bumps (um)               Rows, y (um)
=======  ================================  ===============================
VDD      31.80 + 54 k                      46.8, 90.0, 133.2 and 176.4
VSS      58.16 + 54 k                      46.8, 90.0, 133.2 and 176.4
=======  ================================  ===============================

The specification allows a static drop of 3% on each rail, and the drops
of the two levels add. The specification's limits therefore give the
partition 1.0% and the top 2.0%. The partition's drop is taken from its
M5 supply pins and the top's from the bumps. The following table gives the
figures so far.

=========  ======  ========================================  ==========================
Level      Share   Measured                                  Run
=========  ======  ========================================  ==========================
tne_link   1.0%    0.37% (2.6 mV on VSS), each SRAM at       run 37's signoff run
                   4 mW, 27.3 mW a partition at TT
tne_top    2.0%    7.44% on VDD and 7.68% on VSS with two    run 27's database, with
                   bump rows and straps every 10.8 um;       the grid it was built
                   2.41% and 2.37% with four rows; the       with
                   grid above not yet analysed
=========  ======  ========================================  ==========================

4. Clocks
=========

4.1 Core clock
--------------

``core_clk`` enters at the middle of the north edge, on the block's centre
line. A buffered H-tree of ``BUFx16f_ASAP7_75t_L`` on the lowest row of the
strip carries it to the eight partitions' ``core_clk`` pins and to eight
taps for the strip's own registers. Every partition pin is five buffers
and 402.2 um of horizontal wire from the port (floorplan document,
section 3.6). Each partition's own tree adds about 285 ps at SS behind
its pin, and delay buffers ahead of the strip's taps bring the strip's
registers to the same mean arrival.

The specification caps the core tree at 600 ps of insertion and 100 ps of
skew across both levels. The following table gives the late arrivals of
the rising edge at every sink, flip-flops and SRAM clock pins of both
levels, timed flat on run 27 with both levels' SPEF.

=================================  ===========  ===========
Arrival (ps)                       SS           FF
=================================  ===========  ===========
Mean                               600.7        394.4
Latest                             750.0        520.5
Skew, every sink                   315.3        228.2
Skew, flip-flops alone             226.0        181.9
=================================  ===========  ===========

The latest sinks are the inbound controller's write-data entries behind
their clock gates, which is an open item (section 8). At the clock-tree
stage of run 27, before routing, the trunk reached the partition pins at
260.3 to 263.1 ps at SS and 163.1 to 165.2 ps at FF.

4.2 Other clocks
----------------

The receive and transmit clocks of each link enter on the south edge beside
their data and run straight to the partition's pins, with no tree at the
top. ``apb_clk`` enters at the west end of the north edge and has a tree of
its own. The following table gives their trees at SS, timed flat on
run 27.

======================  ======  ==============  ==============  =========  =================
Clock                   Count   Mean (ps)       Latest (ps)     Skew (ps)  Caps (ps)
======================  ======  ==============  ==============  =========  =================
``phy<L>_rx0_clk``      8       198.6 to 199.0  206.2 to 206.5  15.7       350, 80
``phy<L>_rx1_clk``      8       210.6 to 212.6  222.1 to 224.2  18.4       350, 80
``phy<L>_tx_clk``       8       180.2 to 181.4  186.2 to 187.3  12.0       350, 80
``apb_clk``             1       205.4           231.0           37.1       none
======================  ======  ==============  ==============  =========  =================

5. Port budgets
===============

The following table gives the budget of each port as a delay outside the
block, as the block's constraints state it, and the chip must meet it
outside the pins. Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``,
and outputs as loaded with the given capacitance.

===========================================  ==================  ===========  ===========  ======
Ports                                        Reference           Input (ps)   Output (ps)  Load
===========================================  ==================  ===========  ===========  ======
``s_axi_*``, ``m_axi_*``, ``dma_tx_space``   ``core_clk``,       0 to 500     0 to 500     10 fF
                                             mean arrival
``apb_p*``, ``apb_irq``                      ``apb_clk``,        0 to 2000    0 to 2000    5 fF
                                             mean arrival
``phy<L>_rx<N>_data``                        lane clock          0 to 400     \-           \-
                                             at the pin
``phy<L>_tx<N>_data``                        transmit clock      \-           0 to 400     5 fF
                                             at the pin
``scan_in``, ``scan_out``, shift mode        each chain's clock  0 to 2000    0 to 2000    5 fF
                                             mean arrival
===========================================  ==================  ===========  ===========  ======

The fabric and APB budgets count from the mean arrival of the clock at the
block's registers on those ports, not from the clock pin. The constraints
find that arrival in the routed layout at every corner, so the chip
balances the fabric's clock to the block's insertion (section 4.1) and
gets 500 ps of the 1,000 ps period on each side. Sign-off requires the
port registers to lie within 50 ps of their mean, and in run 27 they
spread by 86.3 ps (section 8).

The PHY budgets count from the edge of the link's own clock at the
block's clock pin. A receive word may change at the pin no earlier than
the edge of its lane clock and must settle at most 400 ps after it. A
transmit word settles at the pin at least 400 ps before the next edge of
the transmit clock and holds until that edge. The clocks are taken
asynchronous to each other and to the core, and a receive clock may run
200 ppm fast (period 999.8 ps).

In the scan shift mode every clock runs at 10 ns, and the budgets above
stand as well. In the functional mode ``scan_in`` is not timed for setup
and ``scan_out`` not at all.

6. Resets
=========

Each clock domain has its own active-low reset input. The following table
gives them.

=========================  ==================  ====================================
Reset                      Domain              Synchronizers
=========================  ==================  ====================================
``core_rst_n``             ``core_clk``        the top's and one in each partition
``apb_rst_n``              ``apb_clk``         the top's
``phy<L>_rx<N>_rst_n``     ``phy<L>_rx<N>``    one in partition ``L``
``phy<L>_tx_rst_n``        ``phy<L>_tx``       one in partition ``L``
=========================  ==================  ====================================

Every reset is asserted asynchronously and released through a two-stage
synchronizer clocked by its own domain. Each input is bounded at 600 ps
from its pin to the synchronizer's flip-flops, 400 ps of it at the top
and 200 ps inside a partition, so a reset can come from any domain of the
chip without a synchronizer of its own. The datapath clears synchronously,
so the domain's clock must run while its reset is asserted. Given known
inputs, every output is known from the fourth edge of its clock after its
reset is asserted.

The resets can be released in any order, together or one at a time, and
each domain can be reset alone while the others run. The effect of each
reset alone is given in the specification, section 6.2. The testbench
releases every reset at once, and its ``core_reset``, ``apb`` and
``phy_reset`` tests reset each domain alone while the others run. All pass
on the RTL of commit 227132b. The following points matter to the chip's
reset sequence.

- While ``core_rst_n`` is held, and until the APB side has seen its
  release, every APB access ends at once with ``PSLVERR``.
- A core reset clears every register and the credit table, so the host
  programs ``NOTIFY_BASE`` again and posts its credits anew.
- After a core reset each link is down for at least ``INIT_GUARD``
  (1,024 core cycles), and ``dma_tx_space`` reads zero until it is up.
- A reset of a lane or transmit clock loses the frames in flight on that
  link, and go-back-N sends them again without a host's action.

7. Scan
=======

The block has 106 scan chains, each holding the flip-flops of one clock
domain, with ``scan_en`` common to all. The following table gives them,
with lengths from run 24 for the partition and run 27 for the top.

=====================  =====================  ===================================  ==============
Chains                 Clock                  Ports                                Flip-flops
=====================  =====================  ===================================  ==============
12 L, 12 L + 1         ``phy<L>_rx0_clk``     ``scan_in``, ``scan_out`` bits       760 each
                                              ``12L`` and ``12L+1``
12 L + 2, 12 L + 3     ``phy<L>_rx1_clk``     bits ``12L+2`` and ``12L+3``         760 each
12 L + 4               ``phy<L>_tx_clk``      bit ``12L+4``                        618
12 L + 5 to 12 L + 11  ``core_clk``           bits ``12L+5`` to ``12L+11``         914, 915, 915,
                                                                                   914, 915, 915,
                                                                                   915
96                     ``apb_clk``            bit 96                               92
97 to 105              ``core_clk``           bits 97 to 105                       1,914, then
                                                                                   1,915 each
=====================  =====================  ===================================  ==============

A partition holds 10,061 scan flip-flops and the top's own chains 17,326,
97,814 in all. Every clock runs at 10 ns while shifting, ``scan_en`` is 1,
every clock gate is open and every reset input is held inactive. The two
flip-flops of each reset synchronizer have an asynchronous reset and stay
out of the chains. Each scan flip-flop passes its inverted output, so a
chain of ``n`` flip-flops returns its input ``n`` cycles later, inverted
when ``n`` is odd. The shift simulation of run 27 flushed every chain with
no mismatch.

8. Views and open items
=======================

8.1 Hand-off views
------------------

``make views`` writes the hand-off views of both levels into one folder
from their final databases, with ``VIEWS_FROM`` naming another build
folder and ``VIEWS_OUT`` another output folder. It never rebuilds a stage.
The following table lists what it writes.

===============================  ============================================================
File                             Content
===============================  ============================================================
``tne_top.gds``                  the block's layout, partitions included
``tne_top.lef``                  abstract, M1 to M7 obstructed over the outline
``tne_top_<corner>.lib``         timing views at ``slow``, ``fast`` and ``typical``
``tne_top.v``                    netlist, partitions as ``tne_link`` instances
``tne_top.spef``                 parasitics of the top's own nets
``tne_link.*``                   the same views of the partition
``*.func.sdc``, ``*.shift.sdc``  constraints of each mode, with the files that they read
PHY timing views                 copied from their generator's folder
===============================  ============================================================

Each timing view is written in a session of its own with one corner
loaded, from the constraints without their input driver, since
``write_timing_model`` would count it into every arc. The top's views time
the partitions by the partition's views in the same folder.

The flow extracts one SPEF for each level with the kit's single set of
extraction rules, and the same SPEF serves every corner. The constraints
source the installed signoff helper ``/opt/signoff/sdc.tcl``, which finds
the mean clock arrivals of section 5, so a tool without it reads them only
after those references are replaced by their values.

8.2 PHY timing views
--------------------

The timing views of the PHYs, which sit outside the block, are written by
their own generator and described in the PHY timing views document.
``make views`` copies them beside the block's views and fails when they
have not been written.

8.3 Open items
--------------

The partition is signed off on run 37, whose signoff run passed every
check. The top is not. The following table gives what is still open, as
the sign-off pending list and the project's own scripts give it.

======================  ===========================================================  =========================
Item                    Figure                                                       Run
======================  ===========================================================  =========================
top setup               -78.8 ps at SS on 70 endpoints in the write-data entries,    run 27, its signoff run
                        output setup -74.4 ps on 11 ``m_axi_wdata`` bits
top hold                -54.8 ps at SS (24 endpoints), -76.5 ps at TT (264),         run 27, its signoff run
                        -89.5 ps at FF (988), in the write-data entries
top slew, capacitance   301 pins over 0.32 ns at SS (0.867 ns at worst), 2 pins      run 27, its signoff run
                        over 46.08 fF (48.9 fF)
top clocks              ``core_clk`` port skew 86.3 ps against 50, clock slew        run 27, its signoff run
                        355 ps at TT against 60 on 57 pins of one entry word
top crossing            ``u_ibc.m_axi_bready_reg`` merged with the APB block's       run 27, its signoff run
                        synchronizer source
top power and drop      power 41.56 mW passes; drop 7.44% and 7.68% with two bump    run 27's database
                        rows, against 2%
core tree               750.0 ps latest against 600, skew 226.0 ps among             run 27, flat
                        flip-flops against 100
flat timing             setup -203.3 ps at SS on the outbound rows into link 0,      run 27, flat
                        hold -89.5 ps at FF, shift hold -35.2 ps at FF
partition core tree     passes: 238.7 ps at SS against the partition's 250 ps, with   run 37
                        ``core_clk`` driven by a BUFx8 in the constraints, skew
                        53.9 ps with its SRAM clock pins
partition views         the flow's timing views keep the input driver in every       run 24's views, run 27
                        arc, so at SS their clock-to-output is 23 to 33 ps longer
                        than the hand-off view's, setup 7 to 24 ps shorter and
                        hold 10 to 27 ps longer. Timed with them, the top's PHY
                        transmit outputs read 29.2 ps late and its receive
                        inputs' hold 12.6 to 20.4 ps long
======================  ===========================================================  =========================

The top's power and drop checks have run on run 27's database only. Run 27 was built and signed off against the flow's partition
views, and no run of the top has used the hand-off views of section 8.1.
``make signoff`` as a whole, run from a clean checkout of commit 3f35fa9
on run 44's layout, fails the top's drc and lvs checks in its hub; both
stand in ``signoff/pending`` with their figures.
The open items of the design review (C3f, C4e and C6d) concern cases that
the testbench cannot force or time, and change nothing at the block's
edge.
