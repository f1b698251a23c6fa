=========================================
Run record: elastic-deskew depth
=========================================

.. ===========================================================================
.. eb_depth.rst : choice of EB_DEPTH from cell count and skew tolerance
.. ===========================================================================

1. Cause
========

The first synthesis of ``tne_link`` with ``EB_DEPTH`` at the planned 32 gave
36,567 cells in the flow (``make synth-link``, DFFHQN flops with their
inverters, LVT, RVT and SLVT, 8.3% SLVT), against about 25,000 planned. The
depth moves size most, and any depth from 16 to 48 is accepted.

A sweep of a one-partition loopback (transmit lanes into receive lanes, 400
messages, both lanes at +200 ppm and at -200 ppm, either lane late, eight
phases of reset release) measured the skew that each depth tolerates with
no receive error and no retry. The same sweep found that the deskew search
could pair one lane's marker with the other lane's next marker while the
link was down, since INIT pairs repeat every 66 cycles. The search now
waits at most half that interval, which is why depths of 24 and more gain
nothing.

2. Figures
==========

The following table gives the cell count of ``tne_link`` (Yosys, RVT at SS,
one mapping pass, two threads) and the measured tolerance at each depth.

============  ===========  ===================  ========================
``EB_DEPTH``  Cells        Skew tolerated (ns)  First failing skew (ns)
============  ===========  ===================  ========================
16            29,685       22                   23
18            30,273       26                   27
20            30,959       30                   31
24            31,612       32                   33
32            33,343       32                   33
============  ===========  ===================  ========================

3. Decision
===========

No depth comes near 25,000 cells. Depth 16 comes nearest, but it tolerates
only 22 ns against the specification's 20 ns, and the sustained test's
skew moves by about one block (2 ns) as the lanes' idles fall. Depth 18 is
chosen. It costs 588 cells (2%) more than 16 and tolerates 26 ns, which
keeps 6 ns of margin. Cells of the full flow at this depth are in the run
table.

4. Not checked
==============

The sweep used a scratch loopback bench, not the project's testbench, and
depths 18 and 20 were swept only from 22 ns up.
