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
estimate until sign-off.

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

2. Records
==========

The record of the depth choice is ``eb_depth.rst`` and that of the global
route of the partition is ``link_route.rst``. Runs 1 and 4 differ in
``EB_DEPTH`` and in the RTL of that day. Run 7 times the partitions by
their first timing views, from the placed partition with ideal clocks. Its
worst paths are the partition input budgets of the far links and the APB
read path across its crossing. The APB path has since been cut in the RTL
(commit f8c3a50), which run 7 predates.
