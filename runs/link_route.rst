=========================================
Run record: global route of tne_link
=========================================

.. ===========================================================================
.. link_route.rst : first global routes of the partition, not converged
.. ===========================================================================

1. What was run
===============

The partition at ``EB_DEPTH`` 32 (run 3) and then 18 (run 6) was taken
through its clock tree and into global routing on M2 to M5, with a layer
adjustment of 0.25. The clock tree met setup by 23 ps and hold by 3.2 ps
at SS after 3,969 hold buffers.

The first global route ran its 50 extra iterations for about 70 minutes
without clearing overflow, and was stopped. The router printed only its
iteration count::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 43/50

The flow's timing report after the tree (run 4) read::

    worst slack max 23.0
    tns max 0.0
    worst slack min 3.2
    Clock core_clk
      130.3   314.6 latency
              184.3 skew

A trial of two iterations on run 6 left 1,438 overflowed edges, 948 of them
on M3 and 312 on M5.

2. Diagnosis
============

The overflow lies along the SRAMs' pin edges and in the central column
between them. Every SRAM pin is on the edge that faces the column, so the
512 data pins of the two macros and the link layer's logic share one
column about 13 um wide. The partition also starts at 53.8% and grows with
scan, repair and hold buffers.

3. Next
=======

Widen the column or move the link layer's datapath registers out of it,
add soft blockages at the pin edges, and judge the result at global route
before detailed routing. Nothing of detailed routing, GDS or the views of a
routed partition has been run.
