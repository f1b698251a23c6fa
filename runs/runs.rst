=====================================
Pavia-TNE run table
=====================================

.. ===========================================================================
.. runs.rst : one row per flow run that decided something
.. ===========================================================================

1. Runs
=======

The following table lists the flow runs of both levels. Slacks are at the
SS corner with 5% derates and the specification's uncertainty, from the
flow's own timing reports (ideal clocks before the tree, propagated after
it). Area is standard-cell area. The runs were made from the working tree
while the RTL was still changing. Runs 5 to 7 predate the APB crossing and
throughput changes of commits f8c3a50 and b3694cd, and their flow scripts
are those of commit 63c0da0. A dash marks a figure that the stage does
not give. Every figure rests on the typical-only SRAM model and is an
estimate until sign-off. Runs 8 to 12 use the RTL of commit b3694cd, and
the DRC column of run 10 gives the router's violation counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - tne_link, ``EB_DEPTH`` 32
     - placement
     - 36,567
     - +28.1
     - 0
     - \-
     - \-
     - \-
     - 6,386
   * - 2
     - tne_link, ``EB_DEPTH`` 32
     - clock tree
     - 36,567
     - +36.5
     - 0
     - +0.3
     - \-
     - \-
     - \-
   * - 3
     - tne_link, ``EB_DEPTH`` 32
     - global route, stopped
     - 36,567
     - \-
     - \-
     - \-
     - not cleared after 40 of 50 extra iterations
     - \-
     - \-
   * - 4
     - tne_link, ``EB_DEPTH`` 18
     - clock tree
     - 33,197
     - +23.0
     - 0
     - +3.2
     - \-
     - \-
     - 9,189
   * - 5
     - tne_link, ``EB_DEPTH`` 18
     - placement
     - 32,488
     - +34.6
     - 0
     - \-
     - \-
     - \-
     - 5,992
   * - 6
     - tne_link, ``EB_DEPTH`` 18
     - global route, two iterations
     - 32,488
     - \-
     - \-
     - \-
     - 1,438 (948 on M3, 312 on M5)
     - \-
     - \-
   * - 7
     - tne_top
     - placement
     - 41,591
     - -714.7
     - -1,516,744
     - \-
     - \-
     - \-
     - \-
   * - 8
     - tne_link, SRAMs staggered
     - global route trial from global placement
     - 32,477
     - +31.0
     - 0
     - \-
     - 17 after 20 iterations
     - \-
     - \-
   * - 9a
     - tne_link, run 8
     - clock tree, global route trial
     - 36,567
     - +29.7
     - 0
     - +4.0
     - 301 after 10 iterations
     - \-
     - \-
   * - 9b
     - tne_link, north pins moved west
     - clock tree, global route trial
     - \-
     - \-
     - \-
     - \-
     - 186 after 10 iterations
     - \-
     - \-
   * - 9c
     - tne_link, pin edge strips, level balancing
     - clock tree, global route trial
     - \-
     - -68.6
     - -97.5
     - +3.7
     - 431 after 10 iterations
     - \-
     - \-
   * - 9d
     - tne_link, run 9c placement, stock tree, SRAM clocks 4 up
     - clock tree
     - \-
     - +25.2
     - 0
     - \-
     - \-
     - \-
     - \-
   * - 9e
     - tne_link, run 9c placement, small clusters, SRAM clocks 4 up
     - clock tree, global route trial
     - \-
     - +27.8
     - 0
     - +3.8
     - 0 after 10 iterations
     - \-
     - \-
   * - 10
     - tne_link, flow of commit 8ba9f37
     - detailed route and extraction, GDS
     - 36,504
     - -17.4 (-39.0 at global route)
     - -70.8
     - -5.5
     - 0
     - 0 router markers at iteration 7 (17,478 at iteration 0)
     - 6,493
   * - 11
     - tne_top, partition views after its tree, flow of commit 8ba9f37
     - placement
     - 55,542
     - -568.8
     - -731,707.6
     - \-
     - \-
     - \-
     - \-
   * - 12
     - tne_top, run 11
     - clock tree with the trunk
     - 64,589
     - -670.0
     - -828,293.1
     - -0.3
     - \-
     - \-
     - \-
   * - 13
     - tne_link, flow of commit 39b2e7f
     - detailed route, ECO of 11 flavour swaps, GDS (placement +40.6 ps)
     - 36,649
     - +6.5 (-2.3 before the ECO, -11.9 at global route)
     - 0
     - +1.4 (-3.4 before the ECO)
     - 0
     - 0 router markers at iteration 5 (10,880 at iteration 0)
     - 6,504
   * - 14
     - tne_top, first C3b fix and C2d changes (before commit 3b105a0), channels 4.32 um, run 10's partition views
     - placement
     - \-
     - -516.1
     - -672,998
     - \-
     - \-
     - \-
     - \-
   * - 15
     - tne_top, RTL of commit b3694cd, channels 11.664 um (commit df58814), run 10's partition views
     - clock tree with the trunk (placement -434.7 ps, -566,300 ps)
     - 61,386
     - -499.8
     - -622,500
     - +1.8
     - 23,864 after 7 extra iterations, not converged
     - \-
     - \-
   * - 16
     - tne_top, run 14 with placement regions, channels 4.32 um
     - global placement; detailed placement stalled
     - \-
     - -1,093.7 before repair (run 14: -5,396.8)
     - -888,528
     - \-
     - \-
     - \-
     - \-
   * - 17
     - tne_top, RTL of commit 3b105a0, flow of commit c2f2d9a (channels 11.664 um, M5 blocked at the top, NDR on the trunk only), run 10's partition views
     - clock tree with the trunk (placement -227.5 ps, -282,660 ps); global route stopped at extra iteration 9
     - \-
     - -292.5
     - -301,604
     - +2.7
     - not converged when stopped
     - \-
     - \-
   * - 18
     - tne_top, RTL of commit 120105c, flow of commit 79818ba, run 13's partition views
     - clock tree with the trunk (placement -410.1 ps, -432,478 ps, 67,108 cells)
     - 76,021
     - -439.7
     - -412,021
     - +0.1
     - \-
     - \-
     - \-
   * - 19
     - tne_top, RTL of commit 120105c, flow of commit cdcdeba before its hold repair at global route, run 13's partition views
     - global route, no overflow (placement -95.9 ps, 57,149 cells; tree -150.9 ps, hold +0.6 ps)
     - 65,703
     - -264.7
     - -26,616
     - -42.1
     - 0
     - \-
     - \-
   * - 20
     - tne_top, RTL and flow of commit 5f37c00, run 13's partition views
     - detailed route and ECO of 3,414 flavour swaps to -178.5 ps setup and -17.0 ps hold (placement: core +6.7 ps, PHY receive -17.1 ps with ideal clocks, 57,176 cells; tree +9.4 ps, 0 TNS, hold +1.6 ps, 65,834 cells; global route -184.1 ps, TNS -54,214 ps, hold -17.0 ps)
     - 66,248
     - -195.7 extracted
     - -78,018
     - -24.5 extracted
     - 0
     - 281 router markers at iteration 11 (44,503 at iteration 0)
     - \-
   * - 21
     - tne_link, run 13's routed database, ECO trial at 4 threads
     - detailed route of the ECO, stopped after its first iteration
     - 37,040 nets
     - \-
     - \-
     - \-
     - \-
     - 2,760
     - \-
   * - 22
     - tne_link, fanout limit of 64 at placement (flow of commit f05eeba)
     - detailed route, ECO of 36 flavour swaps, GDS (placement +41.4 ps; tree +42.9 ps, hold +3.6 ps; global route -147.9 ps)
     - 37,062
     - +11.4 (-128.0 before the ECO)
     - 0
     - 0.0 (-2.0 before the ECO)
     - 0
     - 0 router markers at iteration 6 (17,010 at iteration 0)
     - \-
   * - 23
     - tne_top, RTL of commit ac4227c, flow of commit f05eeba and its clock-tree fix, run 22's partition views
     - global route with slew, setup and hold repair, no overflow (placement core +14.2 ps, lane-1 PHY receive inputs -50.9 ps with ideal clocks, 55,720 cells; tree -3.5 ps, hold +2.2 ps)
     - 64,849
     - -187.0 (-154.5 before repair)
     - -24,221 (-15,659 before repair)
     - \-
     - 0 (first route)
     - detailed route stopped in its second iteration (44,029 markers at iteration 0)
     - \-
   * - 24
     - tne_link, RTL of commit 120105c, tie cell per constant pin, 12 threads (flow of commit 95752e8)
     - detailed route, ECO of 16 flavour swaps, GDS, views (placement +45.9 ps; tree +46.9 ps, hold +4.1 ps; global route -63.8 ps, hold -4.8 ps)
     - 37,087
     - +14.0 (-29.5 before the ECO)
     - 0
     - +0.4 (-0.4 before the ECO)
     - 0
     - 0 router markers at iteration 6 (17,012 at iteration 0)
     - 6,580
   * - 25
     - tne_top, RTL of commit eb50996, run 24's partition views after its tree
     - placement (global placement without routability driving, fanout bound of 64)
     - \-
     - -57.0 (core -35.4)
     - -954.6
     - \-
     - \-
     - \-
     - \-
   * - 26
     - tne_top, RTL of commit eb50996, flow of commit 4459d01, run 24's partition views
     - detailed route (64 min on 14 threads), ECO of 2,668 flavour swaps, GDS (placement -68.5 ps on PHY receive inputs, core -0.1 ps; tree -134.8 ps, hold +1.9 ps; global route -288.3 ps, TNS -56,709.5 ps, hold -7.0 ps, no overflow)
     - 66,717
     - -312.3 (-327.8 before the ECO)
     - -34,847.2
     - -46.3
     - 0
     - 0 router markers at iteration 12 (46,690 at iteration 0)
     - 12,390
   * - 27
     - tne_top, RTL and flow of commit 227132b, route stage of commit 8af0820, run 24's partition views
     - detailed route (53 min on 14 threads) on guides from a second global route, ECO of 2,426 flavour swaps, GDS (placement -68.5 ps on PHY receive inputs, core +5.5 ps, 56,413 cells; tree -19.0 ps, hold +2.5 ps; global-route stage -543.6 ps, TNS -144,551.5 ps, on its incremental routes; second global route -139.7 ps, hold -103.1 ps)
     - 66,932
     - -83.9 (-198.9 before the ECO)
     - -1,775.0
     - -89.5 (-101.0 before the ECO)
     - 0
     - 0 router markers at iteration 12 (45,952 at iteration 0)
     - 12,501
   * - 28
     - tne_link, RTL of commit 9f75445 (marker hold of C6c), flow of commit 56508cc
     - detailed route (0 markers at iteration 5), ECO of 24 flavour swaps, GDS (global route -77.7 ps, hold -8.4 ps)
     - 33,264
     - +6.0 (-8.6 before the ECO)
     - 0
     - -3.4 (-10.5 before the ECO)
     - 0
     - 0 router markers (16,973 at iteration 0)
     - 6,693

2. Records
==========

The depth choice is recorded in "Run record: elastic-deskew depth", the
partition's routing in "Run record: routing of tne_link" and its first
signoff run in "Run record: first signoff run of tne_link". Runs 1 and 4
differ in
``EB_DEPTH`` and in the RTL of that day. Run 7 times the partitions by
their first timing views, from the placed partition with ideal clocks. Its
worst paths are the partition input budgets of the far links and the APB
read path across its crossing. The APB path has since been cut in the RTL
(commit f8c3a50), which run 7 predates.

The congestion, clock-tree and routing runs 8 to 10 are recorded in the
routing record. Runs 11 and 12 start the top from the partition's
views after its tree, before the partition is routed. Their worst paths
are the half-bus paths to the far partitions and the enables of the hub's
assembly-row clock gates, which miss by far more than repair can recover.

Run 13 routes the partition again with two changes from its first signoff
run: placement repairs slews and capacitance a fifth below the limit, and
the tree's setup repair aims at 40 ps in place of 20. Global routing ended
with no overflow and the detailed router with no marker after 2 h 15 min
at 8 threads. An ECO stage then swaps cell flavours, which share one
layout, so that no wire changes. A detailed route after an incremental
ECO had been tried on run 10 first and was stopped, since it took up every
net again (585,289 markers at 40% of its first pass). The ECO took setup
from -2.3 to +6.5 ps with two swaps and hold from -3.4 to +1.4 ps with
two more, and seven drivers of slow edges went to SLVT. Its first version
extracted parasitics in the session that saved the database, which drops
the router's patches: signoff then counted 14,513 M2 minimum-area misses,
so extraction now has a session of its own. Slews over the limit remain on one net of 108 loads, which
placement buffered with a single ``BUFx10`` (0.364 ns at SS).

Run 14 carries the first RTL changes for C2d: a second register stage on
the down sideband above links 1 and 6, a grant decided a cycle earlier, the
half's row select off the strobe check, and the APB side's core reset from
its own register. The grant, permit and APB paths then pass, but the worst
path moves to a tap register two partitions from its loads
(``u_tap2.ob_far_data[139]_reg`` to ``u_link0/ob_data[139]``, -516.1 ps)
and to ``m_axi_wready`` into the inbound controller's write data registers
(-479.1 ps). Placement had spread the controllers over the whole strip: the
outbound control sat near x = 840 um and the west inbound control near
x = 100 um.

Run 15 widens the channels to the specification's 12 um limit (11.664 um on
the 0.432 um grid) and so the strip to 35.1 um. A global route of the
placed top with no extra iterations then demanded 60.5% of M2 and 69.3% of
M4 in place of 139.7% and 123.5%, and the overflow fell from 1,149,319 to
358,165. Extra iterations on the placed database went from 34,179 to
23,864 overflow in seven rounds and were stopped. What remains lies over
partitions 3 to 6 near their north edge on M6, and in the strip between
x = 400 and 700 um. The router keeps back about 55% of M6 over the
partition abstracts with no wire in it, for a reason not yet found, since
the abstract blocks only M1 to M5.

Run 16 puts each unit's registers in an exclusive region derived from the
data flow (taps over their partitions, the controllers around the credit
SRAM, APB at the west end), with combinational cells assigned by netlist
distance. Global placement honoured them and its worst slack before repair
improved from -5,396.8 to -1,093.7 ps, the worst paths now logic depth in
the inbound controller's AXI address and write data. The legalizer then
ran for over 20 minutes without output, where run 14 took a minute, and
the run was stopped. The regions are not in the flow.

Run 17 is the top on the new RTL from synthesis with three routing
changes. The channels are at their limit as in run 15. The top reads the
partition's abstract without its M5 obstruction and blocks M5 over each
partition with a routing obstruction of its own, since the global router
held back 5 of 9 M6 tracks in every routing cell above a macro's M5
obstruction (the same on a test design with a single macro), although no
net used them. Only the trunk keeps a non-default rule. On run 15's
database after the tree, the M6 resources rose from 1,669,501 to 2,710,694
and the overflow before extra iterations fell from 371,090 to 301,944.
That database with the same changes went from 32,811 to 2,179 overflow
in 14 extra iterations and then levelled off at about 2,200, all of it
horizontal congestion in the strip between x = 400 and 740 um, the hub's
local demand. Run 17's own global route was stopped with its session at
extra iteration 9.

Run 18 places the top on the RTL with the finished C3b fix and the rebuilt
inbound write path, and with the routed partition's views of run 13. The
inbound controller's write registers no longer appear among the worst
paths, but the outbound controller's new per-VC counters of the C3b fix
(``u_obc.last_count_q``, -410.1 ps) and its slave-error event (-399.5 ps)
now lead. Placed setup is worse than run 17's -227.5 ps. After the tree,
the trunk reaches the eight partition clock pins at 251.8 to 253.4 ps at
SS, and the strip's registers sit at 510.1 to 554.4 ps against the
partitions' 396.4 to 548.3 ps (their SRAM pins clocked early included).

Run 19 is the top with a strip of 48.6 um in place of 35.1, set on its
own with end margins of 52.7 um keeping the 5:1 outline, and a band of
rows under the partitions for the PHY ports' buffers. In run 18 those
buffers sat in the strip about 140 um from their pins, since the channels
hold no rows (``input37851``: 25.9 fF on the port net, 216.6 ps of slew
at the partition pin). The same RTL placed at -95.9 ps against -410.1 ps,
with the PHY receive inputs at +2.0 ps and the transmit outputs at +349 ps
(ideal clocks). The outbound controller's counters left the worst paths,
which now start in the east inbound half (``u_ibc.u_east.sched_buf_q``).
The clock stage first stopped with no room for the root buffers, since
the end margins' rows run the full height and the trunk row was taken
from them. Global routing, with M6 and M7 holding back a tenth of their
tracks, ended with no overflow in 32 minutes:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2387101        543068           22.75%             0 /  0 /  0
    M4             2325095        608064           26.15%             0 /  0 /  0
    M6             4325495        706845           16.34%             0 /  0 /  0
    Total         18686113       2626792           14.06%             0 /  0 /  0

On the routed estimate, setup read -264.7 ps and hold -42.1 ps on 648
endpoints, at the outbound half's ``ob_data`` registers and the inbound
write data's scan inputs. A trial on that database repaired hold with an
incremental global route: 1,907 buffers in 11 minutes, hold -2.5 ps on
five endpoints, setup -160.0 ps. That repair is now part of the top's
global-route stage.

Run 20 is the RTL for C2d (commit cb2068f, with the C3f fix of 5f37c00) on
run 19's floorplan. At placement the core paths met setup with +6.7 ps
(``m_axi_wdata`` outputs) and only the PHY receive inputs of lane 1 missed,
by up to 17.1 ps with ideal clocks. After the tree the whole top met setup
with +9.4 ps and hold with +1.6 ps at SS, no group with negative slack;
the strip's registers sit at 509.3 to 586.8 ps (mean 548.7) against the
partitions' mean of 545.5 ps. A trial of commit cb2068f's netlist at 4
threads had given +16.7 ps at placement and +13.7 ps and +2.1 ps after the
tree. Placement repeats exactly at 4 and 8 threads on this flow: run 18's
netlist placed at 4 threads gave run 18's -410.1 ps and TNS to the last
digit.

Run 20's global route ended with no overflow in 15 minutes (M2 22.2%, M4
25.8%, M6 15.7% of their resources). Its hold repair then found 388
endpoints and added 301 buffers by an incremental route, which left 17.0 ps
of hold at the scan inputs of the inbound assembly rows behind their clock
gates. On the routed estimate setup reads -184.1 ps, on the
``m_axi_wdata`` outputs: one read-pointer register in the strip tree above
link 3 drives the 512 output selects through five buffers, two of which
carry 110.7 and 167.4 ps of long wire. The detailed route was not started,
because run 19's first pass showed that it could not end within the
session. A trial of setup repair inside an incremental global route on
this database stopped with ``GRT-0228`` (an edge usage of 65,535 against a
limit of 3,300) after 24 minutes, so setup is not repaired at global
route. The project's scan shift passes on this database (106 chains,
97,738 flip-flops, through eight copies of the routed partition).

Flat timing across both levels ran on run 20's database with the top's
parasitics estimated from placement and the partition's extracted from run
13. It found what the partition's views hide: the APB block's
``cfg_replay_timeout`` registers at the west end reach link 0's registers
67.9 ps late at SS, and the 600 ps reset bound into link 0's reset
synchroniser misses by 52.5 ps, both on wire along the strip. The core
tree reaches every sink within 587.5 ps at SS, under the 600 ps cap, but
with 114.1 ps of skew among flip-flops against the 100 ps target (the
strip's registers at 509 to 587 ps, the partitions' at 404 to 555 ps). The
24 local trees pass (skew at most 16.0 ps). In the shift mode OpenSTA
passes no clock edge through a clock gate whose SE input is held at 1, so
65,496 endpoints behind gates are untimed there and the script's
check_setup fails.

.. code-block:: text

    FAIL func/slow/setup     WNS -67.9 ps, TNS -1677.0 ps, 176 endpoints below zero
    FAIL func/fast/hold      WNS -7.7 ps, TNS -126.4 ps, 49 endpoints below zero
    FAIL slow/core_clk       68417 sinks  mean 515.1  max 587.5  skew 202.9 ps (flops alone 114.1)
    flat_timing: 74 passed, 14 failed

Run 21 tries to clear the partition's last signoff miss, the input slews,
by an ECO on run 13's routed database. The 133 slow pins sit on two mux
selects of the replay unit (``net2510``, 108 loads, and ``net2794``, 118
loads, each from one buffer of placement), on one 54 um scan hop and on
one driver pin. The trial split every net with an edge over 280 ps by
location (29 buffers on 10 nets), legalized with the routed cells locked,
removed the wires of the changed nets and routed them again with an
incremental global route. The first attempt stopped with ``DRT-1231`` on an
untouched flip-flop beside a new buffer. With the neighbours' wires and
the held nets' guides cleared, only 13,071 guides remained, but the
detailed router still swept the whole partition: its first iteration took
57 minutes at 4 threads and left 2,760 markers (974 shorts, mostly M2 and
M3), and the second ran at the same pace, so the trial was stopped. The
ECO is not in the flow. A fanout limit at placement and a new detailed
route remain the fix.

Run 22 gives the partition a fanout limit of 64 at placement, the fix
that run 21 left. Repair found 48 fanout violations and added 620 buffers
on 49 nets, among them the two replay selects and the scan enables.
Placement ended at +41.4 ps, the tree at +42.9 ps setup and +3.6 ps hold,
and global routing with no overflow. The detailed router ended with no
marker at its sixth iteration after 3 h 09 min at 8 threads, beside the
top's detailed route on the same machine (17,010, 2,698, 1,983, 79, 24, 24
and 0 markers). Setup read -128.0 ps on the extracted database and the
ECO's 36 flavour swaps (22 for slew, 10 for setup, 4 for hold) took it to
+11.4 ps, with hold at 0.0 ps.

A whole ``signoff run`` judged run 22 with the partition's pending list
updated for it. Twenty-six checks passed, among them DRC, LVS, routing,
equivalence, gate-level simulation, IR drop, the corners and slack at every
corner and mode, bench, coverage and mutants. The slews of the replay
selects are gone, but 13 pins stay over 0.32 ns at SS, on three nets that
placement repaired on its own estimate and that global routing does not
repair in the partition.

.. code-block:: text

    OPEN  electrical   1 of 13 items passed
          slew/func/SS: 13 pins over; worst u_link_rx.row_addr_q[6]_reg/SI 0.8919 ns
          capacitance/func/SS: u_eb0.u_wr_busy_sync.stage2_q_reg/QN 47.21 fF (at most 46.08)
    FAIL  record       56 of 62 items passed
    SIGNOFF FAIL tne_link (not signed off): 26 passed; failed: record; open: electrical

The record check failed on figures that this run moved on purpose: the
bench's wait for space on five links (the top's RTL has changed since the
last record) and the wire length (272,020 um against 259,930 um, from the
fanout buffers). A run of the bench and routing checks with ``--record``
renewed them in runs/signoff.csv.

Run 20's detailed route ran for 4 h 51 min at 8 threads, beside run 22's,
and ended at its twelfth iteration with 281 markers (44,503, 11,154, 9,077,
2,222, 1,261, 952, 839, 746, 629, 517, 296 and 281). Most of them lie where
top wires meet the partitions' pins: 171 along the partitions' north edge
(y 130 to 160 um) and 61 along the PHY pins at the south edge, as M4 and
M5 rect-only markers (213), M5 shorts (32) and M5 spacing and end-of-line
markers (33). The iterations after the ninth removed only a few each, so
more iterations will not clear them; the pin access of the partition's
abstract needs a look before the next route. Extracted, run 20 misses
setup by 195.7 ps (TNS -78,018 ps) and hold by 24.5 ps, against +9.4 and
+1.6 ps after its tree: its repair had seen only the placement estimate.
The flavour-swap ECO (1,385 swaps for slew, 1,880 for setup, 149 for hold)
took setup to -178.5 ps and hold to -17.0 ps, which no swap can close. The
final database then streamed to GDS (205 MB) once KLayout was kept from
reading the LEFs beside the DEF, among them the top floorplan's own copy
of the partition's abstract, which it had taken for a second tne_link. Of
signoff's checks only placement, grid and structure have judged run 20,
and they pass: structure once ``apb_penable`` is listed as an unread input
with its reason, since the APB block takes an access in its setup phase.

.. code-block:: text

    Viol/Layer          M2     M3     M4     M5
    Metal Spacing        0      1      0     22
    Rect Only           27      0     99     87
    Short                0      2      0     32
    eolKeepOut           0      0      0     11

Run 23 starts the top again on the frozen RTL (commit ac4227c, whose AXI
write outputs leave registers) and run 22's partition, on 14 threads. Its
placement left no register above partition 7, so that strip tap drove
nothing and stopped the tree's balancing; such a tap is now removed. After
its tree, setup read -3.5 ps on one endpoint and hold +2.2 ps, with the
strip's registers clocked at 527.2 to 570.9 ps against the partitions'
mean of 545.2 ps. Its global route repairs slew, setup and hold on the
routed estimate in the platform flow's order. The first route ended with
no overflow, and repair then fixed 681 slew violations with 313 resizes
and 402 buffers and started on 944 setup endpoints (-154.5 ps, TNS
-15,659 ps against run 20's -54,214 ps).
Repair ended at +9.8 ps setup and +5.0 ps hold on its own estimate, after
534 resizes, 56 buffers, 7 clones and 17 pin swaps. Once the changed nets
were routed again, the stage's report read -187.0 ps (TNS -24,221 ps) on
the D inputs of the inbound controller's new AXI write-data head
registers, whose load ``m_axi_wready`` now steers, and hold +5.0 ps. The
worst path starts at ``m_axi_wready`` (500 ps of input delay) and reaches
53 of the registers through one ``BUFx10`` with 313.9 ps of wire. Taking
ready into clock-gate enables of the head registers, whose data select
then follows the registered entry count alone, would leave it a few dozen
loads; that change comes before run 23's detailed route.

Signoff's checks were run on run 20's final database and GDS, with the
configuration of commit a2167cf, group by group, and the run of the
layout group was stopped when memory ran short. Antenna, structure,
placement, equivalence, grid, parasitics, corners, size, design and lock
passed. The crossings check had failed on a synchronizer source that
matched no cell (``u_core_rst_sync*``) and passed once the entry named
the APB block alone. The macros check had compared the partition's own
abstract with the copy that the top is built with, which differ in their
M5 obstruction, and now names that copy. Power and IR drop stopped with
an error before any analysis, because the locked limits give
``fakeram7_64x256`` a power of its own at the top, where that SRAM lies
only inside the partition. The other checks found the following.

.. code-block:: text

    electrical  549 slews over 0.32 ns at SS, worst 2.67 ns at u_apb_rst_sync D and SETN
                (one TIEHI cell driving 17 pins along the strip)
    slack       func SS setup -88 ps (u_obc.burst_bad_q to slave_error_q),
                output setup -157 ps (m_axi_wdata), hold at FF -16.8 ps,
                shift hold -104 ps (scan_in to u_link0 scan_in)

Routing, RTL, clocks, SDC, constraint, exception, levels, DRC, LVS and
gate-level checks did not run on it. The tie cells now get split at
placement, each constant pin having its own cell within 0.5 um, and hold
from ``scan_in`` is timed in the functional SDC, so the flow repairs it.

Run 23's detailed route started on 14 threads with the trunk's nets at
single width and double spacing and with the VDD straps of the PHY band
trimmed clear of the partitions' south pins (80 trunk nets and 19 straps).
Its first iteration left 44,029 markers (run 20: 44,503). The machine was
replaced during the second iteration, which ended the run and removed
every database, so the top starts again as run 24.

Run 24 routes the partition again on 12 threads from the same RTL, with
each constant pin given a tie cell of its own at placement. Repair of
slew and capacitance on the global route's estimate was tried first, for
the 13 pins that run 22 left over the limit. The estimate did show them
(``u_link_rx.row_addr_q[6]`` SI at 544.5 ps, 17 pins in all), and repair
added 43 buffers on 24 nets, but every route after it failed. The
partition's first route clears its overflow only in extra iterations (11
here), and the route of the repaired nets stopped with ``GRT-0232``, both
incrementally and when the whole partition was routed again in the same
session, which ended with 28 overflowed edges after 50 extra iterations.
An incremental route after a first route that allows congestion was still
rerouting 13,185 nets after ten minutes and was stopped. The partition
therefore routes without repair, as in run 22, and its slews are left to
the ECO.

Run 25 starts the top from the partition's views after its tree (run 24),
so that the top can be judged while the partition routes. Its global
placement diverged (``GPL-0305``) after the routability loop ended
without reaching its target (31 iterations). The placer's timing-driven
repair had kept 3,915 buffers on 1,720 long wires, overflow then stalled
at 0.11 and wire length tripled before the step length became invalid.
Two trials of global placement alone then separated the causes. With the
timing repair's buffers dropped and routability inflation capped at 1.5,
overflow again stalled near 0.105 and the placer diverged. With
routability driving off, placement converged in 404 iterations, and a
global route of that placement ended with no overflow at 11% usage (M4
22.9%, M6 15.7%). The top now places without routability driving.

Placement of run 25 then read -968.3 ps at the inbound controller's tail
registers. Repair had buffered the head-data selects, whose 512 loads lie
along the strip, as chains of about 60 ``BUFx12f`` with one load each, at
16 ps a stage. With a fanout bound of 64, as the partition has had since
run 22, repair found 53 fanout violations and placement ended at -57.0 ps
on the PHY receive inputs of link 0's lane 1 (ideal clocks), with the core
paths at -35.4 ps (``u_ibc.u_east.lookup_vc``).

.. code-block:: text

    worst slack max -57.0
    tns max -954.6
    u_ibc.u_east.lookup_vc[0]_reg/D      941.48  976.83  -35.35 (VIOLATED)
    u_link0/phy_rx1_data[4] (tne_link)   368.74  425.76  -57.01 (VIOLATED)

Run 24's partition routed in 58 minutes on 12 threads (17,012, 2,503,
1,977, 93, 10, 10 and 0 markers) and its ECO took setup from -29.5 to
+14.0 ps with 16 swaps. The global placement stamp was renewed by hand
after global_place.tcl had changed only in how the same flags reach the
partition. A whole signoff run on it gave the following.

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 9 pins over; worst u_link_rx.row_addr_q[6]_reg/SI 0.4774 ns (at most 0.32),
               u_eb0.rd_select_q[8]_reg/SI 0.4257 ns (at most 0.32)
          fail slew/func/TT: 2 pins over; fail slew/func/FF: 1 pins over (and the same in shift)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       62 of 62 items passed
    SIGNOFF OPEN tne_link (not signed off): 27 passed; open: electrical

Setup holds +14.0 ps at SS and hold +0.3 ps at FF, IR drop is 0.36%,
power 26.9 mW, and capacitance now passes. The two worst slews are scan
hops of 54 and 58 um. The stitching keeps the flops of one clock net
together, so a chain can jump from a synchronizer in the elastic buffer to
the row registers of the link layer, and the synchronizer's output also
drives logic. Placement's estimate read those nets under the 20% margin.
The fix is a bound on the hop length in the stitching, or a buffer ECO on
the routed database. The project's own scripts on run 24 give 59.10%
utilization, 2.63% SLVT, all six Gray buses within bounds (longest 413.9
ps, skew at most 36.9 ps), the three local trees within bounds (skew at
most 18.4 ps at SS) and the core tree at 150.4 ps of skew counting the two
SRAM clock pins (61.5 ps for the flip-flops alone), and the shift
simulation passes through all 12 chains (10,061 flops).

Run 26 builds the top from run 24's final views with both placement
changes of run 25. Placement ended at -68.5 ps on link 0's lane-1 PHY
receive inputs (ideal clocks), with the core paths at -0.1 ps. After the
tree, setup read -134.8 ps on the replay time-out pins of link 0, which
the APB block drives from the west end through the taps, and hold +1.9
ps. Global routing ended with no overflow (M4 25.1%, M6 16.1%, M7 2.4%).
Repair on its estimate started at -189.4 ps and stopped at -107.2 ps, and
once its changes were routed the stage read -288.3 ps (TNS -56,709.5 ps)
and hold -7.0 ps.

.. code-block:: text

    u_ibc.g_w_head[6].u_cg.u_icg/ENA (ICGx1_ASAP7_75t_R)       1308.49 1596.82 -288.33 (VIOLATED)
    u_ibc.g_w_head[2].u_cg.u_icg_link2/ENA (ICGx1_ASAP7_75t_R) 1383.31 1663.22 -279.91 (VIOLATED)
    u_ibc.g_w_head[6].data_q[25]_reg/SI (SDFHx1_ASAP7_75t_L)    405.62  398.65   -6.96 (VIOLATED)

The change of commit eb50996 moved the worst path rather than removing
it. ``m_axi_wready`` arrives with 500 ps of its budget spent and now
reaches the enables of the head registers' clock gates, which the tree
clocks ahead of the registers, so the gates' setup leaves less time than
the registers' D inputs did in run 23 (-187.0 ps). The ready input should
reach only a few flops, for example the pointer of two entries whose
output select is registered, a change of the AXI master's RTL that design
review C2d keeps open. The top's
detailed route was not started in this session, since it takes about four
hours on 14 threads.

Flat timing across both levels on run 26 (top estimated from its
placement, partition extracted from run 24) passes 82 items and fails 6.
Setup at SS misses by 495.4 ps on 12 endpoints, the replay time-out
registers inside links 0 and 1, which the APB block feeds from the west
end through the taps, and hold at FF by 8.8 ps on 117 AXI input registers
of the outbound controller. The shift mode meets setup and hold, and its
setup check reports 66,588 endpoints behind clock gates that OpenSTA does
not time while the gates' SE is held. The core tree reaches its 68,410
sinks at 565.6 ps at most, with 91.7 ps of skew among flip-flops and 181.0
ps counting the early-clocked SRAM pins. The head-data clock-gate
enables, the worst paths of the flow's own global-route estimate, meet in
this estimate from placement.

A buffer ECO for run 24's slews was tried on a copy of its routed
database (flow/slew_eco.tcl, outside the hand-off). From the routed
extraction it found 4 drivers with 11 loads at or over 288 ps and put a
``BUFx4`` beside each driver for those loads. The four buffers legalized
within 1.1 um with every other cell locked. The first detailed route kept
the other wires and stopped in its second iteration with ``DRT-1231`` at
``u_lane_rx0.state_q[11]_reg/D``, a pin of an untouched net (527 and 424
markers). The second attempt also routed again the 585 nets of the cells
within 3 um of a buffer, and stopped at the same pin in its second
iteration (2,194 and 473 markers). The stage then removed that net's
wires and routed again (2,660 and 936 markers), and stopped with
``DRT-1231`` at another untouched pin,
``u_replay.g_stage[0].g_row[3].data_q[41]_reg/D``. The trial was stopped
there, so the partition's hand-off stays that of the swap ECO. Each retry
costs a full detailed route of 15 to 20 minutes, and the pins that lose
access lie away from the buffers, so the next attempt should find the
cause of the lost access points before routing again.


Run 26's detailed route on 14 threads took 64 minutes and ended with no
router marker at its twelfth iteration (46,690 at iteration 0). Route
preparation respaced the 81 nets of the core trunk and trimmed 19 VDD
straps of the PHY band. After extraction the top read -327.8 ps of setup
and -46.3 ps of hold. Its ECO made 1,337 flavour swaps for slews, 1,217
for setup and 114 for hold, and ended at -312.3 ps (TNS -34,847.2 ps) and
-46.3 ps. The GDS was written with the partition's run 24 GDS.

.. code-block:: text

    u_ibc.g_w_head[6].u_cg.u_icg/ENA (ICGx1_ASAP7_75t_R)    1336.45 1648.77 -312.32 (VIOLATED)
    u_ibc.w_tail_data_q[329]_reg/D (SDFHx1_ASAP7_75t_L)     1536.19 1784.96 -248.78 (VIOLATED)
    u_link1/scan_in[2] (tne_link)                            163.99  117.69  -46.30 (VIOLATED)

A whole signoff run on run 26's GDS (without ``--record``) gave SIGNOFF
FAIL. Most failed checks failed only on their pending rows, which still
said that the top had no final database: antenna, equivalence, RTL,
crossings, macros, gate-level simulation, routing, LVS, DRC, corners,
parasitics, clocks, SDC, constraints and exceptions pass on this database. DRC ran its deck on 429
of the die's 2,142 windows and left 236,924 markers in the 17 rules that
stock blocks break too. The checks that fail in substance are listed
below.

.. code-block:: text

    grid        connected/VDD: 1000 pins and shapes are cut off, M3 (101.007, 153.073) - (101.097, 153.107) and 999 more
    electrical  slew/func/SS: 119 pins over, worst _44907_/A 0.7353 ns
    slack       setup/func/SS -0.31232 ns, u_ibc.w_count_q[0]_reg/QN to u_ibc.g_w_head[6].u_cg.u_icg/ENA, 370 endpoints
                output_setup/func/SS -0.075653 ns to m_axi_wdata[402]
                hold/func/SS -0.046298 ns, scan_in[14] to u_link1/scan_in[2]
                hold/func/FF -0.014671 ns, s_axi_wdata[137] to u_obc.w_in_data_q[137]_reg/D, 203 endpoints
    power, ir   power.macro_mw: fakeram7_64x256 must be a macro of the layout
    levels      tne_link: no run of its own has judged this GDS

A second run of the checks that give figures (lock, design, bench, size,
slack, exceptions, constraints, routing, corners, parasitics and power),
with ``--record``, wrote the top's 56 figures to runs/signoff.csv, among
them setup -0.312 ns, hold -0.046 ns and 1.50 m of wire.

The grid's cut-off shapes are the strip's M2 to M5 via stacks in the
columns of the trimmed band straps. The trimming removed every via of a
trimmed strap's column above the band, not only those on the strap's cut
part. The route preparation of commit 95883da removes only the vias on the
cut part.

Flat timing across both levels on the routed top (both netlists and both
SPEFs) passes 79 items and fails 9. At SS, setup misses by 397.7 ps at
``u_link0/cfg_replay_timeout_q[11]``, and hold by 17.5 ps on 55 endpoints.
At FF, hold misses by 39.8 ps on 841 endpoints, the AXI write-data input
registers of the outbound controller. The core tree reaches its 68,410
sinks at 611.3 ps mean and 705.9 ps at most at SS, with 264.6 ps of skew
(175.3 ps among flip-flops, the latest the head-data registers behind
their clock gates). At global route the same script had read 514.7 ps
mean, 565.6 ps at most and 91.7 ps among flip-flops. The routed trunk
lies mostly on M4 (1,002 um) and M5 (715 um), with 563 um on M6 and 95
um on M7, all at single width since the route preparation takes the
trunk's double width away. The shift mode passes at SS and misses hold
by 27.0 ps at FF. The project's other scripts pass on the routed top:
utilization 15.23% of the top's free core area, SLVT 6.53% of the top's
cells and 3.35% of the chip's, and the shift simulation through all 106
chains (97,731 flip-flops).

Flat timing found the cause of the replay time-out misses, which the
record of run 26 above put down to the wires from the APB block. The
west and east tap chains carry the same time-out bits, and synthesis
merged their equal stage registers, so ``u_link0`` took its time-out from
``u_tap6.down_far``, a register of the east chain (a single buffer drove
150.8 fF across six partitions). Synthesis now keeps every tap stage
register (commit 4b036f0), and the top netlist holds 36 stage registers
in each of the four staged taps, where it held 10, 15, 31 and 26.

Run 27 takes the top from synthesis on the RTL of commit 227132b, whose
output buffers take the ready inputs off the clock-gate enables, and with
the tap stage registers kept. Synthesis gave 48,721 cells and 17,330
flip-flops (run 26: 49,556 and 17,247). Placement ended at -68.5 ps on the
same PHY receive inputs as run 26, with the core paths at +5.5 ps on the
``m_axi_wdata`` outputs. After the tree, setup read -19.0 ps at
``u_obc.w_in_strb_full_q[6]`` and hold +2.5 ps, where run 26 had read
-134.8 ps. The first global route cleared its overflow in 14 extra
iterations. Repair on its estimate took setup from -171.4 to -43.3 ps, but
once its changes were routed incrementally the stage read -543.6 ps (TNS
-144,551.5 ps).

.. code-block:: text

    stage's own estimate, after the incremental routes of its repairs
    u_ibc.g_w_entry[0].g_word[2].data_q[52]_reg/D (SDFHx1_ASAP7_75t_L) 1362.49 1906.07 -543.58 (VIOLATED)
    m_axi_wdata[144] (output)                                           1091.91 1606.91 -515.01 (VIOLATED)

    the same database routed globally again from scratch
    u_ibc.g_w_entry[0].g_word[2].data_q[52]_reg/D                       87.4 (MET)
    m_axi_wdata[144]                                                   -21.1 (VIOLATED)
    m_axi_awid[1] (output)                                             -139.7 (VIOLATED)

The placement estimate of the same database met both paths (+183.0 and
+102.7 ps), and a global route from scratch read -139.7 ps at worst, on
the address and data outputs of the AXI master and the outbound
controller's write-strobe register. The stage's last estimate therefore
comes from the detours of the incremental routes after repair, and the
detailed route follows those guides: run 26 read -288.3 ps at global route
after -107.2 ps in repair, and -327.8 ps once routed. The route stage of
commit 8af0820 routes globally again from scratch before detailed routing.

The slew ECO of the partition was tried a third time with a loop that
removes the wires of every pin without an access point and routes again.
Its first route stopped in its second iteration with ``DRT-1231`` at
``u_lane_rx0.state_q[11]_reg/D`` (2,194 and 473 markers), as in the first
two trials. The trial was stopped during its second route, to give the
machine to run 27's detailed route.

Run 27's route stage, with the second global route, took 18 minutes to
route globally again (1,714,412 um, no overflow) and read -139.7 ps of
setup and -103.1 ps of hold on that estimate. Its detailed route took 53
minutes on 14 threads and left no router marker. After extraction the top
read -198.9 ps of setup (TNS -21,725.7 ps) and -101.0 ps of hold. The ECO
made 1,488 flavour swaps for slews, 654 for setup and 284 for hold, and
ended at -83.9 ps (TNS -1,775.0 ps) and -89.5 ps (TNS -11,767.2 ps).
Routed run 26 had read -312.3 ps and -46.3 ps.

.. code-block:: text

    m_axi_wdata[153] (output)                                           1120.49 1204.42  -83.93 (VIOLATED)
    u_ibc.g_w_entry[0].g_word[3].data_q[49]_reg/D (SDFHx1_ASAP7_75t_L)  1470.73 1549.50  -78.77 (VIOLATED)
    u_ibc.g_w_entry[1].g_word[5].data_q[5]_reg/SI (SDFHx1_ASAP7_75t_L)   479.22  389.74  -89.48 (VIOLATED)

Signoff's grid, corners and parasitics checks pass on run 27's GDS, so
the route preparation no longer cuts the strip's via stacks off. Its
timing and electrical checks read as follows.

.. code-block:: text

    slack       setup/func/SS -0.078772 ns, u_ibc.data_sel_q[0]_reg/QN to u_ibc.g_w_entry[0].g_word[3].data_q[49]_reg/D, 70 endpoints
                output_setup/func/SS -0.07436 ns, u_ibc.w_read_q[4]_reg/QN to m_axi_wdata[153], 11 endpoints
                hold/func/SS -0.054777 ns, 24 endpoints; TT -0.076549 ns, 264; FF -0.08947 ns, 988,
                all worst at u_ibc.g_w_entry[1].g_word[5].data_q[3]_reg/QN to ...data_q[5]_reg/SI
    electrical  slew/func/SS: 301 pins over, worst u_ibc.g_w_entry[1].g_word[1].u_cg.u_icg_link4/SE 0.8674 ns
                capacitance/func/SS: 2 pins over, worst _72257_/Y 48.86 fF (at most 46.08)

The worst hold misses lie in the write-data entries: scan hops between
registers of one 64-bit word (``data_q[3]`` to the ``SI`` of ``data_q[5]``)
and the entries' ``D`` inputs. Their cause has not been traced yet. Hold
at the second global route read -103.1 ps, after the global-route stage's
repair had met it on the incremental routes, and the swap ECO has no
buffer to add, so hold repair after routing needs a buffer ECO on the
routed database. The worst slews are on the scan-enable pins of the new
entries' clock gates. Utilization is 15.37% of the top's free core area
and the SLVT share 6.17% of the top's cells (3.28% of the chip's).

A whole signoff run on run 27's GDS, with ``--record``, gave SIGNOFF FAIL
with 23 checks passed, grid, DRC, LVS, routing, equivalence, RTL,
gate-level simulation, macros, corners, parasitics, coverage, mutants,
bench and the constraint checks among them, and wrote its 59 figures to
runs/signoff.csv (setup -0.0788 ns, hold -0.0895 ns, 1.53 m of wire).

.. code-block:: text

    crossings   unlisted/func: u_ibc.m_axi_bready_reg (core_clk) to u_apb.u_core_up_sync.stage1_q_reg (apb_clk)
    clocks      port_skew/func/SS/core_clk: 0.086333 ns (at most 0.05), latest u_ibc.g_w_entry[1].g_word[5].data_q[7]_reg/CLK
                slew/func/TT: 355.03 ps (at most 60) on 57 clock pins of the same entry word
    slack       setup -0.078772 ns, output setup -0.07436 ns, hold -0.08947 ns at FF (988 endpoints)
    electrical  301 slews over 0.32 ns at SS, 2 capacitances over 46.08 fF
    power, ir   power.macro_mw: fakeram7_64x256 must be a macro of the layout
    levels      tne_link: the partition's own run is open

The crossing is another merge of equal registers. ``m_axi_bready`` and
the APB block's ``core_up_q`` both rise after the core reset and never
fall, so synthesis kept one register for both, and the synchronizer reads
the AXI port's register. The crossing's source should be kept apart like
the tap stage registers. The clock skew and slew sit on one word of the
write-data entries behind its clock gate, whose net has not been traced
yet. The shift simulation passes through all 106 chains of routed run 27.

The top's power and IR checks were run on run 27's database once the
locked limits no longer named the partition's SRAM at the top. Power
passed at 41.56 mW. The drop read 7.44% on VDD and 7.68% on VSS at
``u_ibc.u_credit_ram``, with one source point on the M7 strap under each
bump in two rows. M6 and M7 read about 0.4 ohm a square in sign-off, and
the strip's current flowed sideways to the middle of the hub between the
two rows. Three rows read 2.77% and 4.51%, and four rows with each pad on
the two straps of its rail under it read 2.41% and 2.37% (2.02% at worst
away from the SRAM). The grid was then given M7 straps every 5.4 um and
the four rows of bumps, which no routed top has been measured with yet.

Run 28 routes the partition with the marker hold of design review C6c,
SLVT clock buffers, SRAM clocks one level above their nearest flop and a
buffer on each scan hop over 25 um (50 hops). It ran on a faster machine
than the earlier runs, on the same 12 threads, and reached GDS in 46
minutes, 35 of them in detailed routing. Its global route read -77.7 ps
of setup at the replay time-out data and -8.4 ps of hold, and its ECO made
10 swaps for slew and 14 for hold. The core tree, timed by
``scripts/clock_trees`` with the routed SPEF, reached its sinks at 236.6
ps mean and 278.6 ps at most at SS, with 72.9 ps of skew counting the SRAM
clock pins (150.4 ps in run 24). The partition's budget is 250 ps. The
tree builder had put five delay buffers of about 14 ps in front of the
register tree to balance it against the gated branches, whose clock
gates are RVT ``ICGx1`` cells placed about 116 to 150 ps into the tree.

A whole signoff run on run 28 gave SIGNOFF FAIL with 24 checks passed.

.. code-block:: text

    electrical  slew/func/SS: 2 pins over; worst _40315_/A2 0.3415 ns, scan_out_buffer_1/A 0.3272 ns (at most 0.32)
    slack       hold/func/FF: -0.00578 ns, u_tx_fifo.g_entry[7].data_q[62]_reg/QN to ...data_q[111]_reg/SI; 3 of 20693 endpoints
    gatesim     synth and final /test=partner_reset seed3: LCF pair from the DUT repeats ACK(26) after 2.0 cycles, bound 21.7
    goals       die_area_um2: 14831 (at most 14775)
    record      bench waits changed with the marker hold (ack wait 239.12 ns against 231.86 recorded)

The nine scan-hop slews of run 24 are gone. The two slews left are a
53 um wire from a BUFx2 to an SRAM data input and the 58 um hop from the
last flop of chain 1 to its scan-out buffer, which placement had pulled
toward the port. Both read under placement's 20% margin. The hold misses
are scan hops between two leaves of one gated tree whose routed delays
differ by 26 ps. The gate-level simulation found a defect of the RTL
(design review C6e): an LCF sent in the last word of a pair left the
selection free to send another LCF pair in the same cycle. The RTL bench
with seed 3 shows it too, and passes every run with seeds 1 and 3 once
the selection excludes that cycle. The outline had been derived from the
cell area at each floorplan, and the marker hold's cells added a row pair
(143.640 um), so the floorplan now holds the frozen outline. The
partition's repair aims 35% below the slew limit and 12 ps above hold for
the next run.
