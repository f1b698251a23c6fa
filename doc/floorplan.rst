=====================================
Pavia-TNE floorplan
=====================================

.. ===========================================================================
.. floorplan.rst : outlines, macros, pins, power grid and scan of both levels
.. ===========================================================================

1. Design
=========

The top level is a row of eight link partitions along its south edge, in
link order from west to east, under a strip of top logic along its north
edge. The row faces the SerDes column to the south and the fabric to the
north. Every partition is the same hardened block placed at R0, so each
copy's PHY pins land on the south edge and its half-bus pins face the strip.

Inside a partition the lane front ends, the lane buffers and the transmit
FIFO fill the southern part under their PHY pins. The link layer runs up a
central column between the two SRAMs, whose pins face it. The half-bus
registers sit in a band along the north edge under their pins.

Both outlines are computed by the floorplan scripts from the synthesized
netlist, so they follow the RTL. The figures in this document come from
the frozen RTL's synthesis of the partition (33,179 cells, 10,069
flip-flops, ``EB_DEPTH`` = 18), as floorplanned in run 13.

2. Link partition
=================

2.1 Outline
-----------

The core holds the scan netlist at the specification's starting
utilization of 54%, counted as standard-cell area over the core area less
the SRAM area. Each flip-flop is swapped for its scan twin before the
outline is sized, because that swap adds 0.073 um² to each of them. The
outline must also give the top its aspect ratio of 5:1 with the strip and
margins of section 3.1::

    8 w + 7 c + 2 m = 5 (h + s + 2 m)

    (w - 2 k) (h - 2 k) = A / 0.54 + S

where ``w`` and ``h`` are the partition's width and height, ``c`` the
channel between partitions, ``m`` the top's margin, ``s`` the strip, ``k``
the partition's core margin, ``A`` the standard-cell area and ``S`` the
SRAM area. The first line gives ``w`` as a linear function of ``h``, which
turns the second into a quadratic in ``h``. The width is then rounded up to
0.432 um, where sites (0.054 um) and M5 tracks (0.048 um) coincide, so that
every copy's pins land on the top's tracks. The height is rounded up to a
pair of rows (0.54 um).

The following table gives the inputs and the result.

=============================  ======================
Quantity                       Value
=============================  ======================
Standard-cell area, scan       5,992 um²
SRAM area, two 64x256          3,112 um²
Core margin ``k``              1.08 um
Core area needed               14,209 um²
Outline ``w`` x ``h``          103.248 x 143.100 um
Core area                      14,247 um²
Starting utilization           53.8%
=============================  ======================

The plan expected 25,000 cells and an outline of about 86 x 118 um. The
same equations give that outline back for a netlist of that size.

The outline was frozen at the RTL freeze with the figures above. Later
netlists are placed in it, and the floorplan report gives the derived
outline beside it. The marker hold of design review C6c grew the scan
netlist to 6,002 um², for which the equations give a height of
143.640 um, one row pair more, and a starting utilization of 53.9% in the
frozen outline.

2.2 SRAMs
---------

Both SRAMs are ``fakeram7_64x256`` (33.25 x 46.8 um) with all 521 signal
pins on the west edge of the master, on M4, about 11 pins a micron. The
replay buffer ``u_replay_ram`` sits at the east edge of the core at R0 and
the receive queue ``u_rq_ram`` at the west edge at MY, so both pin edges
face the central column.

The two SRAMs are staggered in height. The replay buffer's top lies 10.8 um
(40 rows) below the core's north edge, under the outbound half-bus that
fills it. That band holds the 520 half-bus registers and their port
buffers, which take about 4.3 um of it at the starting utilization. The
receive queue sits directly below the replay buffer's height range, nearer
the lanes that fill it.

The staggering follows from the data flow. Each SRAM carries two 256-bit
buses, one to the lanes in the south and one to the half-bus in the north,
and every bit leaves or enters through the pin edge. With both pin edges
facing each other at one height, about 1,000 wires had to pass a column
30 um wide, and global routing did not converge (run 6: 1,438 overflowed
edges, most on M3 and M5 along the pin edges). Staggered, each pin edge
faces a region about 68 um wide, and global routing of the placed
partition left 17 overflowed edges after 20 iterations (run 8).

During global placement cells are held to half density in a strip
4.32 um wide along each pin edge, beyond the halo, so that the bits can
turn from M4 to M3 and M5 there. Each SRAM clock pin joins its tree four
buffers above the nearest flip-flop of its own clock net, so that it
samples ahead of the flip-flops that feed it and its 50 ps hold time needs
no buffers at the pin edge (run 9e in "Run record: routing of tne_link").

Both SRAMs' heights are multiples of 2.16 um from the outline's origin.
There rows (0.27 um) and M4 tracks (0.048 um) coincide, so every M4 pin
lies on a track. Rows are cut 2.16 um around each SRAM, which keeps cells
off its edges and leaves room for the pin escapes.

2.3 Pins
--------

The PHY pins are on the south edge and every core-side pin on the north
edge, on M5 with at least two tracks between pins. The following table
gives the groups from west to east.

=========  =====================================  ===========================
Edge       Ports                                  Span
=========  =====================================  ===========================
south      ``phy_rx0_*``                          first quarter of the edge
south      ``phy_rx1_*``                          second quarter
south      ``phy_tx_*``, ``phy_tx0_*``,           east half
           ``phy_tx1_*``
north      ``ib_*``                               west of the middle group
north      ``core_rst_n``, ``cfg_*``, ``sts_*``,  middle, two tracks a pin
           ``scan_*``
north      ``core_clk``                           centre line
north      ``ob_*``                               east of the middle group
=========  =====================================  ===========================

The inbound half-bus lies over the receive queue that feeds it, and the
outbound half-bus over the replay buffer that it fills. The core clock pin
sits on the centre line, so that the top's trunk reaches every copy at the
same offset.

2.4 Power grid
--------------

The partition's grid uses M1 to M5, and its M5 straps are the supply pins
that the top joins from M6. The following table gives its layers.

=======  ===========  ======================  ====================================
Layer    Direction    Width, spacing, pitch   Use
=======  ===========  ======================  ====================================
M1, M2   along rows   0.018, -, 0.54          rails over every row
M4, M5   ring         0.120, 0.072            ring 0.084 um outside the core
M5       vertical     0.120, 0.072, 5.40      straps over the core and both SRAMs
=======  ===========  ======================  ====================================

M4 runs parallel to the M2 rails, so an M4 strap across the rows would cut
the stacked vias from the rails to M5 for every row under it. M4 therefore
carries only the ring and the SRAMs' own rails, which the M5 straps cross
and join. The rails connect to the M5 straps by stacked vias.

2.5 Scan chains
---------------

Every flip-flop without an asynchronous reset becomes an ``SDFHx1``, whose
only output is ``QN``, so each chain inverts its data at every stage. The
chains hold one clock domain each, in the order of the interface document,
as the following table gives.

=========  ===============  ================
Chains     Clock            Flip-flops each
=========  ===============  ================
0, 1       ``phy_rx0_clk``  760
2, 3       ``phy_rx1_clk``  760
4          ``phy_tx_clk``   618
5 to 11    ``core_clk``     about 915
=========  ===============  ================

The chains are stitched after global placement. A domain's flip-flops are
sorted west to east and cut into one strip per chain. Each chain runs down
the west half of its strip and back up the east half, in bands of four rows
that alternate in direction, so that both of its ends lie near the scan pins
on the north edge. The flip-flops behind one clock gate then stay together,
in the order in which that walk first meets them. A link between two
branches of the clock tree carries their skew against a clock-to-output of
about 30 ps at FF, so keeping the groups whole removes most of the hold
repair that the chains would otherwise need. A chain never ends on the
first stage of a synchronizer.
Its last flip-flop drives ``scan_out`` through a buffer of its own, and the
stitch fails on a chain of more than 2,000 flip-flops or a domain without
a chain. The reset synchronizers keep their asynchronous flip-flops and
stay out of the chains.

2.6 Placement
-------------

Signals route on M2 to M5 and clocks on M4 and M5. Global placement is
timing and routability driven at a target density of 0.64. Timing repair
uses the LVT, RVT and SLVT cells at SS with a setup margin of 20 ps, which
the clock trees and legalization take later. Synthesis, placement and the
clock tree stage each fail when SLVT cells exceed the specification's 32%
of all cells.

3. Top level
============

3.1 Outline
-----------

The top's outline follows from the partition's abstract::

    row    = 8 w + 7 c

    height = b + k + h + s + 2 m

    width  = row + 2 e,   e = 0.432 ceil((5 height - row) / 0.864)

with a channel ``c`` of 11.664 um between partitions, a margin ``m`` of
2.16 um, a band ``b`` of 5.4 um of rows under the partitions for the PHY
ports' buffers, the halo ``k`` of 1.08 um and a strip ``s`` of 48.6 um for
the top logic. The end margins ``e`` bring the outline to 5:1 and centre
the row of partitions on the centre line. The channel is a multiple of
0.432 um, so that every partition sits on the M5 track grid, and lies
under the specification's 12 um.

The channels were first 4.32 um wide, which left a strip of 24.3 um. Its
horizontal layers could not carry the hub's row buses: a global route of
the placed top with no extra iterations demanded 139.7% of M2 and 123.5%
of M4, and at the busiest cut east of the hub 2,014 tracks against 1,132
free. The credit SRAM takes 21.6 um of the strip's height at the middle,
which left a gap of 2.7 um for M2 and M4. Widening the channels to the
limit gave a strip of 35.1 um, and the same route then demanded 60.5% of
M2 and 69.3% of M4, with 1,913 tracks against 1,634 at that cut, a third
of the overflow. With extra iterations it still levelled off at about
2,200 overflowed edges over the hub (run 17), so the strip is now set on
its own at 48.6 um and the end margins keep the aspect ratio.

The channels hold no rows, so the PHY ports' buffers once sat in the
strip, about 140 um from their pins, and each PHY data path carried some
230 ps of wire at the top (run 18: -203 ps on receive inputs, -96 ps on
transmit outputs after the clock tree). The band under the partitions
puts each buffer between its port and its partition pin.

The following table gives the result for the partition of section 2.1.

===========================  ======================
Quantity                     Value
===========================  ======================
Outline                      1013.040 x 202.500 um
Aspect ratio                 5.00
Partition pitch              114.912 um
Strip                        48.6 um
PHY band                     5.4 um
End margins                  52.704 um
===========================  ======================

3.2 Partitions and credit SRAM
------------------------------

Partition ``u_linkL`` sits at the end margin and the band plus ``L``
pitches, at R0. The credit table ``u_credit_ram`` (``fakeram7_128x64``,
16.72 x 21.6 um) sits at the middle of the strip under the AXI pins,
centred in the strip's height, with the hub's logic on either side of it
and its pins to the west. During global placement cells are held to half
density in a strip 4.32 um wide along its pin edge, as at the partition's
SRAMs. Against the strip's north edge it left more overflow after
placement (1,550 against 1,212 in three rounds of global routing, run 38
and its trial). Rows are cut half a channel on either
side of each partition, so the channels hold no cells. The top's cells sit
in the strip, in the end margins and, for the PHY ports, in the band.

3.3 Pins
--------

Each PHY pin lies on the south edge directly under the partition pin that
it feeds, on the same M5 track, so the PHY pins follow link order. On the
north edge the AXI ports, ``dma_tx_space`` and ``core_rst_n`` take the
middle over the hub, with ``core_clk`` on the centre line, and the APB and
scan ports take the west end. The top routes signals on M2 to M7 and
crosses the partitions on M6 and M7 only, since each partition's abstract
blocks M1 to M5 over its whole area.

The global router holds back about half of the layer above a macro's
obstruction, so with the abstract as written it kept 5 of the 9 M6 tracks
of every routing cell over a partition, though no net used them. The top
therefore reads the abstract without its M5 obstruction and places a
routing obstruction of its own on M5 over each partition, which both
routers honour in full and which leaves M6 free. On the same database
after the clock tree, the router's derated M6 resources rose from
1,669,501 to 2,710,694 and the overflow before extra iterations fell from
371,090 to 310,593. Only the trunk's nets carry a non-default rule. The
strip trees' nets are short, and the 530 or so that had double spacing
took tracks from the strip's horizontal layers (overflow 310,593 to
301,944 without them).

M2 and M3 keep the platform's global-routing adjustment of 0.25 for the
detailed router's access to the cells' M1 pins. M4 and M5 hold back 0.10
and M6 and M7 0.05, since the strip has no cell pin on them, and the
credit SRAM leaves M2 to M4 only 24.9 of the strip's 48.6 um where the
hub's wiring across the strip is densest (run 40 and the probes before it
in runs/runs.rst). Both of the top's global routes (the stage's own and the
one that makes the detailed router's guides) take the trunk's non-default
rule off while they run and put it back afterwards: the global router
miscounts the rule's track usage, and with it on no top route converged
(runs 35, 38 and 39).

3.4 Power grid
--------------

The following table gives the top's grid.

=======  ===========  ======================  ===========================================
Layer    Direction    Width, spacing, pitch   Use
=======  ===========  ======================  ===========================================
M1, M2   along rows   0.018, -, 0.54          rails in every row
M5       vertical     0.120, 0.072, 5.40      straps off the partitions and over the SRAM
M6       horizontal   0.288, 0.096, 5.40      straps over the whole outline, joining
                                              each partition's M5 pins
M7       vertical     0.544, 0.096, 5.40      straps over the whole outline, fed by the
                                              chip grid
=======  ===========  ======================  ===========================================

The vias between M6 and M7 are spread to a cut pitch of 0.078 um, as the
deck's V6 spacing requires. The band's rails reach M6 through its own M5
straps, since the band holds one pair of M6 straps.

Each bump is a 16 um pad over the M7 straps of its rail, and sign-off
feeds the grid at one point on every such strap under the pad, at the
bump's height. Each rail's bumps stand 54 um apart in four rows, at 46.8,
90.0, 133.2 and 176.4 um, so that the top row lies over the middle of the
strip, with the ground bumps 26.36 um east of the supply bumps. The pads
fall on two straps of their rail at the 5.4 um pitch, which gives 444
source points in all. The points are generated by ``scripts/bump_sources``
into the ``[power]`` section of the top's sign-off file.

M6 and M7 read about 0.4 ohm a square in sign-off, so the drop depends on
how far the strip's current must flow sideways to a source. With two bump
rows and straps every 10.8 um, run 27 read 7.4% of drop on VDD and 7.7% on
VSS at the credit SRAM. Four rows with the pads on two straps read 2.4% on
both rails on the same database. The straps were then halved in pitch.

3.5 Scan chains
---------------

Top chain 96 holds the flip-flops of ``apb_clk`` and chains 97 to 105 those
of ``core_clk``. They are stitched as in section 2.5. Chains 0 to 95 pass
through to the partitions.

3.6 Top clock trunk
-------------------

The core clock enters at ``core_clk`` on the centre line of the north edge
and reaches the eight partitions through a buffered binary H-tree, which the
clock tree stage builds on the lowest row of the strip, directly above the
partitions' ``core_clk`` pins. Each leaf lies over one of those pins and each
branch point halfway between the leaves that it serves, so every pin is
3.5 partition pitches (402.2 um) of horizontal wire and five buffers from
the port. The root is a pair of buffers on either side of the centre line,
one for each half of the row, which step outwards until the row has room
for them (the credit SRAM, once on the trunk row, now sits above it in the
48.6 um strip). A span longer than
120 um gets a repeater, which puts one in each root span. The stage finds
the partitions, their pins and the port by query, computes the points, and
stops when a pin is more than 1 um off the row's pitch or the port off the
centre line.

The following table gives the trunk's levels for the west half in run 20.
The east half is its mirror image.

=============  ===========================  ==================================
Level          Cells                        Offset from the centre line (um)
=============  ===========================  ==================================
Root           ``clk_trunk_root_west``      1.2
Repeater       ``clk_trunk_0_3_repeat1``    115.5
Half           ``clk_trunk_0_3``            229.8
Pair           ``clk_trunk_0_1``,           344.7, 114.9
               ``clk_trunk_2_3``
Leaf           ``clk_trunk_linkL``,         402.2, 287.3, 172.4, 57.5
               ``clk_trunk_stripL``
=============  ===========================  ==================================

Every trunk cell is a ``BUFx16f_ASAP7_75t_L``, legalized once and then
fixed, and every trunk net carries a non-default rule of double spacing
on M5 to M7 at the layers' own width, which the detailed router applies
(the global router routes the trunk without it, section 3.3). The width
tables of M5 to M7 allow no width between the minimum and five times it,
and the kit's width rule W.3 forbids an even multiple of the minimum. The global router holds every clock net that drives
no register on M5 to M7, so the trunk's runs along the strip lie on M6,
the only horizontal layer of that range. The strip trees' leaf nets route
on M2 to M7. The trunk runs in the strip, so it never crosses a partition,
whose abstract blocks M1 to M5.

Each leaf point holds two buffers. ``clk_trunk_linkL`` drives the
partition pin alone. ``clk_trunk_stripL`` is the tap for the top's own
registers over that partition, which join the nearest tap. The tree builder
starts from the eight taps alone, so it leaves the trunk as it is and
balances the registers behind each clock gate against the free ones under
a tap. A clock gate whose registers reach along more than half a pitch is
copied once for every further tap that has some of them, and every gate
moves to the middle of its registers. The assembly buffer rows and the
outbound staging rows span up to 570 um, so their 28 gates gain 153 copies.
The credit SRAM joins its strip tree four buffers above the nearest free
flip-flop, as the partition's SRAMs do.

The registers on fabric port paths (those that a fabric input reaches at
their D pin, or that reach a fabric output, through logic alone: 2,060 of
them) hang on one tap of their own, ``clk_trunk_strip_port``, from the
trunk leaf nearest their median, with every clock gate that clocks one of
them. The port branch is balanced to the partitions' mean like a strip, so
that the port registers lie within 30 ps of the mean arrival. After the
tree builder, a register more than 40 um from its leaf buffer moves to the
nearest leaf buffer of the same tree behind the same clock gate, where
that one is at most half as far; clock gates stay where the builder hung
them.

``core_rst_n`` reaches the partitions' reset pins through a chain of
``BUFx12f_ASAP7_75t_L`` buffers, one on the row two above the trunk over
each pin, from the port's input buffer outwards to both ends of the strip.
The top's own reset synchronizer keeps the net that placement gave it. ``apb_clk`` gets an ordinary tree of
its own. The receive and transmit clocks run from their ports straight to
their partition pins and get no tree at the top, and the stage stops if one
of them drives anything else.

The partitions' registers see about 285 ps of their own tree after the pin
at SS (late arrival, mean). Delay buffers (``BUFx2_ASAP7_75t_L``) go in
front of each strip tap until the mean arrival of that strip's registers at
SS lies within half a buffer, and at least 8 ps, of the partitions' mean.
Should a strip run later than that, every partition pin would be held back
by the same number of buffers instead. The stage reads the partition's SS
timing view first, and stops when the tree range that the view gives does
not hold the 285 ps, which catches a view written before the partition had
a clock tree.

The following table gives the late arrivals of the rising edge after the
clock tree stage, with estimated parasitics and the partition's views after
its clock tree (run 12). The partition's flip-flops are the pin arrival plus the
range that the partition's own clock tree database gives for them, since
the low end of its view belongs to its SRAMs.

==============================  ==================  ==================
Arrival (ps)                    SS                  FF
==============================  ==================  ==================
Partition ``core_clk`` pins     246.1 to 247.7      151.4 to 152.7
Partition flip-flops            505.0 to 565.5      296.4 to 336.7
Top registers                   499.4 to 557.0      296.0 to 333.3
Top registers, mean             536.8               320.1
Credit SRAM clock               456.8               291.1
Both levels, skew               66.1                40.7
==============================  ==================  ==================

The insertion across both levels is at most 565.5 ps at SS, within the
specification's 600 ps, and the skew across both levels is within its
100 ps at both corners. The strip taps took three to six delay buffers
each, and no partition pin needed one.

These figures rest on placement estimates and on the fakeram views, which
are typical only, and are estimates until the routed top is extracted.

4. Flow checks
==============

The continuous integration runs the partition through global placement and
then checks the database. It fails on any of the following.

=============================================  ==================================================
Check                                          Source
=============================================  ==================================================
a constraint that matches no object            the timer's warnings while the constraints are read
an unconstrained endpoint, port or clock       ``check_setup -verbose``
a macro not fixed, outside the core,           the database's instances and rows
overlapping another or over a row
a supply pin on no net                         every instance's supply pins
a supply net that is not one connected grid    ``check_power_grid`` on VDD and VSS
=============================================  ==================================================

4.1 Own sign-off scripts
------------------------

The sign-off command does not measure utilization, the clock trees, the
SLVT share, timing across the hierarchy or the scan chains, so the
project's own scripts do. Each prints a PASS or FAIL line for every item
and a closing count, and exits non-zero on any failure. A missing input, a
database that cannot be read, a crash, a time-out or a report that cannot
be parsed counts as a failure. Each script has a planted case in
``tests/cases`` on which it must fail. The following table lists them.

==========================  ==============================  ===============================================  ================================
Script                      Input                           Judges                                           Planted case
==========================  ==============================  ===============================================  ================================
``scripts/utilization``     a database of either level      standard-cell area over the core area less the   ``utilization_faults.tcl`` and a
                                                            macro area, 54% at the partition's start         truncated copy of the database
``scripts/clock_trees``     the partition's database after  insertion delay and skew of every clock tree at  ``clock_tree_faults.tcl``
                            its tree, or both levels'       SS and FF
``scripts/slvt_share``      databases or netlists of both   SLVT cells per level and for the whole chip,     ``slvt_faults.tcl``
                            levels                          at most 32%
``scripts/flat_timing``     netlist and SPEF of both        setup and hold in both modes at SS and FF on     ``flat_timing_bad.sdc``
                            levels                          one flat netlist, and the trees across levels
``scripts/scan_shift.sh``   a stage's database of a level   a flush of every chain, with chains 0 to 95 of   ``scan_bad/tne_link.tcl``,
                                                            the top running through the partitions           ``scan_bad/tne_top.tcl``
==========================  ==============================  ===============================================  ================================

Standard cells are the kit's cells less taps, fillers and decaps. Before
placement the partition's utilization must lie between 54% and 54% less
the share of one rounding step along each edge of its core (0.432 um in
width, 0.54 um in height). After placement the figure is reported and must
only fit the core. The chip's SLVT share counts the top's own cells and
those of each of the eight partition copies.

The sinks of a clock tree are the clock pins of every flip-flop and SRAM on
that clock, behind a clock gate or not. A sink's insertion delay is its late
rising clock arrival with the constraints' derates, and a tree's skew is
its latest sink less its earliest. The spread of the flip-flops alone is
printed beside it, since the SRAMs are clocked early on purpose. The
partition's four trees are timed on its own database. At the top both
levels are timed as one netlist, so the core tree runs from the top's
``core_clk`` port to every flip-flop of every copy, and the 24 local trees
are those of the eight copies. The script states where its parasitics come
from: a SPEF that is given, an extraction of a routed database, or the
flow's estimate from a placed one.

Flat timing links the partition's netlist eight times under the top's and
reads each level's SPEF, the partition's once for each copy under
``-path u_linkL``. One OpenSTA session times one mode at one corner, SS with
the slow libraries and FF with the fast ones. The top's constraints of the
mode are read as written, and a warning while they are read fails the
session. For each copy the script adds the partition's clock-crossing
bounds on that copy's clocks and the partition's SRAM derates, which the
top's constraints do not hold, and bounds each reset input at 600 ps from
its top-level pin to the flip-flops of its ``tne_rst_sync``. The split of
that bound into 400 ps at the top and 200 ps inside a partition has no
meaning on one netlist. Every driver whose net reaches a load must be
annotated. The session fails on negative setup or hold slack and on any
``check_setup`` warning, except reset inputs without an input delay and
scan flip-flop inputs that the mode leaves untimed (the first ``SI`` of
each chain in the functional mode, every ``D`` in the shift mode). Reading
the top's constraints takes about 20 minutes a session, because each
mean-arrival reference walks all 96,000 registers of the flat design.
