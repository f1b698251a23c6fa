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
