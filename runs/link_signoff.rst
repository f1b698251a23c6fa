=========================================
Run record: first signoff run of tne_link
=========================================

.. ===========================================================================
.. link_signoff.rst : signoff on the routed partition of run 10
.. ===========================================================================

1. What was run
===============

``signoff run signoff/tne_link.toml -j 8`` on the routed partition of
run 10 (final database, DEF, netlist and SPEF from ``flow/final.tcl``, GDS
from ``flow/gds.sh``), with no timing ECO. The pending list was that of
commit 9fcb5bf, which still listed every layout check, so each check that
passed reported its pending row as stale. Those rows are now gone.

2. Verdicts
===========

The following table gives each check's verdict on the layout, less the
stale pending row, as the run printed it.

============  ========  =========================================================
Check         Verdict   Figure or note
============  ========  =========================================================
lock          PASS      2 of 2 items
design        PASS      14 of 14 items
size          PASS      2 of 2 items
bench         PASS      16 of 16 items, tested through the top's bench
coverage      PASS      3 of 3 items
mutants       PASS      2 of 2 items
placement     PASS
grid          PASS
structure     PASS
macros        PASS      ``fakeram7_128x64`` is not placed at this level
equiv         PASS
crossings     PASS
routing       PASS
antenna       PASS      the kit has no antenna rules
drc           PASS      36 of the die's 165 windows, SRAM as a black box
lvs           PASS      metal and vias traced to the cells' pins, SRAM as a
                        black box
power         PASS      activity without cell delays, SRAM power as stated
ir            PASS
clocks        PASS
sdc           PASS
constrained   PASS
exceptions    PASS
rtl           PASS      compared with ``scan_en`` = 0
corners       FAIL      setup at SS -17.4 ps, 8 of 20,721 endpoints, worst into
                        the replay buffer's write data
parasitics    FAIL      input slew over 0.32 ns on 111 pins at SS, 54 at TT and
                        120 at FF, worst 0.360 ns
electrical    FAIL      the same slews
slack         FAIL      setup -17.4 ps at SS, 41 of 42 items pass
gatesim       FAIL      0 of 20: every run stops at start-up on the top RTL's
                        assertion ``lookup_in_time`` (``tne_ib_half``), which
                        fires from a random initial state before reset
record        FAIL      no earlier record to compare
============  ========  =========================================================

The run ended::

    SIGNOFF FAIL tne_link (not signed off): 6 passed; failed: equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power,
    ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions;
    open: gatesim, slack, electrical, record

Every check in its "failed" list failed only on its stale pending row,
except corners and parasitics. With the pending list of this record the
run would end open, on corners, parasitics, electrical, slack, gatesim and
record.

3. Next
=======

The ECO stage repairs setup and hold on the extracted partition, and
needs a slew repair as well. The RTL's assertions must wait for reset
before gate-level simulation can run. The run is then repeated whole.
