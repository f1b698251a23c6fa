=====================================
Pavia-TNE verification notes
=====================================

.. ===========================================================================
.. verification.rst : what the bench and the mutant runs leave open
.. ===========================================================================

The twelve testbench runs, their coverage and the mutant draws are run by
``signoff run`` (checks bench, coverage, mutants and gatesim) on each
level. This file keeps what those runs showed beyond their verdicts: the
weaknesses of the bench and the mutants that survive, each with the
argument or the probe that judged it. The README lists only the counts.

1. Weaknesses of the bench
==========================

Known weaknesses of the bench: its host paces each VC only by the
undelivered messages of the current epoch, so a VC whose first message
starts before link-up could write its second at once (the credits run
plans around it). The memory slave times every notification's wait
against the bound of design review C5e, counting only cycles in which no
output buffer refused its head. The halves stay ready only while the
memory refuses some beats, so the last phase of ``axi`` refuses every fifth
one, and an age limit of 128 cycles, planted as a fault, fails there. No
run holds a credit post behind a staged notification for more than a
cycle, so the post's own wait (C4e) is not timed. A discard and a send of
one VC in the same cycle (C3f) cannot be forced from the pins, since one
staging buffer per half keeps them three cycles apart at the nearest. The
depths at which the deskew search's bound acts (C6a) cannot be reached
from the pins at ``EB_DEPTH`` 18. The exception to the marker spacing check
after a core reset (C6d) never acts, since in ``core_reset`` the first
marker pair after each reset leaves 161 to 175 cycles after the last one
before it. The block lock checks of ``phy_reset`` read ``LINK_STATUS`` of each
link about every 320 ns, which is shorter than the time a lane needs to
regain a lost lock, but a lock gained and lost between two reads would not
be seen. The ``lane_skew_ns`` figure includes clock phase and the
neighbour's idle insertion, and reads 1.4 to 1.9 ns above the cable skew
that the bench sets.

The last phase of ``apb`` asserts the core reset at each of 35 offsets
across a read of ``ID``, one core cycle apart, and fails on a read that
ends with OKAY and a value other than ``ID`` or that ends more than five
APB cycles after the reset. The bench drives the APB pins at the clock
edge on which the slave samples them, so under Verilator each access
starts an APB cycle early, and the window in which the read data's old
core reset answered OKAY with zero falls at offsets 8 to 17 rather than
the 17 or 18 that a setup phase a cycle later would give. The sweep
covers offsets 0 to 34 and so holds either way. The reset comes 0.2 ns
after a core edge at one phase of the two clocks only, so no other phase
and no metastable capture are exercised, and writes across a core reset
are not swept. The marker spacing check is off during the sweep, because
the neighbour model judges a marker pair when it arrives, a cable delay
after it left, against the last core release only, and releases 40 to 50
cycles apart then put a pair around one release against the next.

2. Surviving mutants
====================

Mutants that survive, in the sign-off runs of commit f96d0ec, are the
following. Three partition mutants of the whole draw survive as equivalent
at the pins for every stimulus that the mutant runs apply (``tne_eb`` write
hold, ``tne_tx_fifo`` read reset stretch, ``tne_rst_sync`` of lane transmit 0).
A fourth survived in run 33's signoff run and has no better test yet: bit
3 of the reset value of ``idle_count_q`` in ``tne_link_tx`` inverted, so that
the count starts at 8. By reading the RTL, a refresh LCF is due only
while the link is up, every marker, INIT or INIT_ACK pair clears the
count, and an INIT_ACK is ignored for 1,024 cycles after a reset, while
the link sends its first marker and INIT pairs. The reset value is
therefore lost before the link can come up. No proof was tried.
The slip count of ``tne_lane_rx``, the verdict write of ``tne_rq`` and, at the
top, the bad-block count of ``tne_lane_rx`` are killed by the block lock
checks of ``phy_reset`` and the bad verdicts behind waiting frames in
``errors``. Two control mutants of tne_link survive.

- The write reset stretch of ``tne_tx_fifo`` (stretch reload stuck off)
  cannot be killed from the pins. The write side then holds only while its
  core reset lasts, not seven cycles longer. Both pointers still clear,
  since each side clears on any hold that it sees, so nothing is lost. By
  reading the RTL the only effect is that the first block after a core
  reset leaves the transmit pins six cycles earlier (17.2 and 18.2 ns after
  the two releases in ``core_reset``, against 23.2 and 24.2 ns, seen with a
  probe in the bench on the mutant). The specification bounds the hold but
  not the rest of the path to the pins, so no check derived from it tells
  the two apart.
- The enable of entry 1's sequence number in the replay row queue (stuck
  off) is equivalent by reading the RTL, though the proof did not finish.
  Rows are pushed in order 0 to 3 and alternate between the two entries,
  and every reset, flush and restart returns both the row count and the
  queue to entry 0, so row 0 of every frame lands in entry 0. Entry 1's
  sequence number is read only by the assertion ``a_row_order``, which the
  mutant runs leave out.

Two top mutants of the whole draw survive. They were judged by analysis
and by probes in a copy of the RTL, not by a proof.

- The START test of one entry of link 5's transmit FIFO (stuck at 0) lets
  a frame's START pair in that entry leave with no pair behind it. The
  pair then leaves up to one block earlier, but no IDLE falls inside the
  frame. A START pair stands alone at the head only once the FIFO has
  drained, and the transmitter then writes the frame's next pair two core
  cycles behind it, since the pace limit of four pairs cannot hold it back
  (the level that it sees trails by about three cycles, and three pairs
  take over six cycles to drain). The next pair therefore reaches the
  transmit side before the lanes' next take. A probe in every link's FIFO
  saw a START pair alone at the head at a lane take 171 times in 11 of the
  12 runs.
- The room check of link 6's pair queue in ``tne_link_tx``, with the pair
  being pushed left out, lets the transmitter start a pair while both
  entries are committed, and the third pair overwrites the oldest when no
  pair enters the FIFO for three cycles in a row. In a copy with the change
  in every link, the queue overflowed only in the transmit reset of link 5
  in ``phy_reset``. Frames written during a transmit reset leave the pins
  right after it, while the neighbour regains block lock and alignment, so
  they are lost in any case and go-back-N sends them again from the replay
  buffer. No run tries a transmit reset short enough for the neighbour to
  keep its lock, which could show the overwrite.

Neither is equivalent cycle for cycle. The copy with the START test
removed from every entry of every link failed ``errors``, and the copy with
the room check changed in every link failed ``replay``, each on an LCF pair
that repeats an ACK two cycles after the previous one, against the refresh
gap's bound of 21.7 cycles. This is the symptom of the LCF scheduling
defect noted under design review C6d, which the RTL of commit f96d0ec
reached only with random initial values (gate-level ``partner_reset``, seed
3), so a shift of one cycle in the transmit path can expose it. The mutants in link 5 or link 6 alone did not reach it. The defect is
design review C6e, fixed in commit d5fc478. No planted fault stands for it:
the RTL before the fix fails only with random initial values
(``partner_reset``, seed 3), which the gate-level simulation uses and the
RTL bench check does not.

The top's mutant check on the RTL of run 38 (commit 5873907, whose reset
copies and beat select copies change the draw) passed with the same two
whole-draw survivors and one new control survivor, which has no better
test yet: the reset value of ``hold_q`` in the inbound controller's west
half (``tne_ib_half``) stuck at 1. By reading the RTL, every position's
grant pipeline then holds ones after a reset, so for up to its length in
cycles the half sends grants that no announcement asked for, schedules
their responses and reserves a free buffer for each. The links have
announced nothing in those cycles, since each sends INIT first. How the
reserved buffers are released when no response comes was not traced, and
no run shows a difference at the pins. A run with an internal probe
that checks that no grant leaves the hub before an announcement would
kill it; the bench checks at the pins only, so none does.
