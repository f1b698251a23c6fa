=========================================
Run record: routing of tne_link
=========================================

.. ===========================================================================
.. link_route.rst : congestion, clock tree and routing of the partition
.. ===========================================================================

1. Congestion
=============

The partition at ``EB_DEPTH`` 18 did not converge in global routing with
its SRAMs facing each other at one height (run 6). A trial of two
iterations left 1,438 overflowed edges, 948 of them on M3 and 312 on M5,
along the SRAM pin edges and in the column between them.

Each SRAM carries two 256-bit buses, one to the lanes in the south and one
to the half-bus in the north, and every bit leaves or enters through its
pin edge on M4. Facing each other, the two pin edges put about 1,000 wires
through a column 30 um wide. The receive queue was moved below the replay
buffer's height range (run 8), so that each pin edge faces a region about
68 um wide. A global route of the placed partition then left 17
overflowed edges after 20 iterations, all in the gcell column at the
replay buffer's pin edge.

After the clock tree (run 9a) the overflow came back, 301 edges after ten
iterations, in the band over the replay buffer. The outbound half-bus pins
lay over the replay buffer, so its 267 wires and their hold buffers crossed
the 11 um band above it to reach the pin edge. The north pins now run from
the west edge to 8.64 um past the replay buffer's west edge, in the order
inbound, middle group, outbound. The remaining overflow (186 edges, run 9b)
sat at the receive queue's pin edge, where the hold buffers of its data
inputs gathered. Cells are now also held to half density in a 4.32 um
strip along each pin edge during global placement.

2. Clock tree
=============

Two changes removed most of those hold buffers. Each SRAM clock pin now
joins its tree four buffers above the nearest flip-flop of its own clock
net, so that it samples ahead of the flip-flops that feed it. Before, it
hung on that flip-flop's leaf net and sampled last. The tree also uses
small clusters (diameter 20 um, 16 sinks) and buffers at most 40 um apart,
so that gated and free branches keep the same share of cell delay from SS
to FF. A trial with the tree builder's level balancing (run 9c) matched
them at SS only. It added four delay buffers on the free branch, which then
arrived 73 ps after the gated one at FF, and the outbound half-bus inputs
needed up to nine hold buffers each.

The following table gives the trials, as the flow's timer reports them
with placement parasitics. Port registers are those of the ``ob_``,
``ib_``, ``cfg_`` and ``sts_`` ports. Runs 9d and 9e start from one
placement.

===================================  =========  =========  =========  =========
Run                                  9a         9c         9d         9e
===================================  =========  =========  =========  =========
Tree                                 stock      level      stock      small
                                                balancing             clusters
SRAM clock pins                      leaf net   2 up       4 up       4 up
Core flip-flops at SS (ps)           256-310    \-         251-319    259-318
Core flip-flops at FF (ps)           \-         139-212    121-160    123-160
SRAM clock pins at SS (ps)           310-312    \-         173-217    173-217
Hold buffers                         3,390      3,660      2,409      2,446
Setup after the tree (ps)            +29.7      -68.6      +25.2      +27.8
Overflow after 10 iterations         301        431        \-         0
===================================  =========  =========  =========  =========

A dash marks a figure that was not measured. Run 9e's tree is the flow's.

3. Routing
==========

Global routing of the partition after its tree (run 10) ends with no
overflow::

    Total          1261399        448401           35.55%             0 /  0 /  0

At global route the timer reads -39.0 ps of setup (an ICG enable in
``u_eb1`` and the receive queue's address) and -12.0 ps of hold, before any
repair. An incremental global route after repair ran for more than 20
minutes without an end, so the flow leaves those misses to the timing ECO
on the routed database.

The detailed router (eight threads) took 33 minutes for its first
iteration and 35 to 42 for each of the next two. The following table gives
its violation counts.

=========  ==========  ====  =====  =====  =====  ====  ====
Iteration  Violations  M1    M2     M3     M4     M5    Cuts
=========  ==========  ====  =====  =====  =====  ====  ====
0          17,478      115   9,791  4,717  2,014  315   526
1          2,542       45    1,121  812    409    33    122
2          1,770       25    780    580    285    28    72
3          59          0     12     22     20     1     4
4          16          0     1      5      5      1     4
5, 6       11          0     1      0      5      1     4
7          0           0     0      0      0      0     0
=========  ==========  ====  =====  =====  =====  ====  ====

Most of them are end-of-line keep-outs and spacing on M2 and M3 among the
cells' pins. Iterations 3 to 7 took 2 to 6 minutes each, and the router
ended with no marker after 2 hours 28 minutes. The stage now also ends
after its twelfth iteration, so that a run that keeps a few markers still
saves its database.

The final stage extracted the routed partition (no ECO yet) and the flow's
timer, with both corners loaded, reads::

    worst slack max -17.4
    tns max -70.8
    worst slack min -5.5
    tns min -10.0

The project's own scripts on the routed partition with its SPEF give the
following figures.

==============================  =====================================
Script                          Result
==============================  =====================================
``scripts/clock_trees``         core at SS: 272.8 ps mean, 306.5 ps
                                max, skew 149.2 ps (flip-flops alone
                                63.1 ps), FAIL; local trees at most
                                186.4 ps, skew at most 45.6 ps, PASS
``scripts/gray_report``         6 buses, longest 409.0 ps, skew at
                                most 28.6 ps, PASS
``scripts/utilization``         53.81% at the start, 58.31% routed
``scripts/slvt_share``          2.48% (906 of 36,504 cells)
==============================  =====================================

4. Next
=======

Run the timing ECO stage on the routed partition for the last setup and
hold misses, write its views again from the final database, and route
the top against them.
