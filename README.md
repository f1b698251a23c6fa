# Pavia-TNE

Pavia-TNE is the torus network engine of a lattice-QCD node ASIC. It moves
128-byte datagrams between the node's 512-bit AXI fabric and eight neighbour
links of a 4D torus, each link two 32 Gb/s lanes with 64b/66b coding. Every
datagram is framed with a sequence number and CRC-32, acknowledged, and sent
again on a NACK or time-out (go-back-N). Flow control is end to end per
virtual channel, counted in receive credits. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as one top level, `tne_top`, holding eight
copies of the hardened link partition `tne_link`, 17 SRAMs in all.

![Routed tne_link partition, run 33](runs/tne_link_route.png)

The routed partition of run 33 in [runs/runs.rst](runs/runs.rst), with its M5 wires in pink: PHY pins south, half-bus pins north, the receive queue (west) below the replay buffer (east), both pin edges facing the link layer. The placed top of run 32, with the strip's cells above the eight partitions and the hub's SRAM in the middle, is in [runs/tne_top_place.png](runs/tne_top_place.png). The top of run 26 at global route is in [runs/tne_top_global_route.png](runs/tne_top_global_route.png), and a detailed route of the top (run 20) in [runs/tne_top_route.png](runs/tne_top_route.png). The global-route overflow of run 34's tree with the clock range M5-M7 is drawn in [runs/tne_top_congestion.png](runs/tne_top_congestion.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers
and address windows are in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the review findings
in [doc/design_review.rst](doc/design_review.rst) and what a chip team
needs to place, power, clock and test the block in
[doc/integration.rst](doc/integration.rst).

## Status

The partition `tne_link` is signed off: `signoff run` gave SIGNOFF PASS
on routed run 33 (commit 0bbc54f). The top `tne_top` is not, and every
open item stands in `signoff/pending` with its figure. The RTL is frozen from commit ac4227c
(specification, section 1), and a later change needs a reason from a
report, a review finding or a failing test. The changes since then are
the AXI master's ready paths (design review C2d, commits eb50996 and
4b036f0 to 227132b), the write-data selects copied per 64-bit word and
the read pointer per byte (commit 0c61377), the marker hold of design
review C6c (commit 9f75445) and the LCF selection of design review C6e
(commit d5fc478). The outlines are frozen at 1013.040 x 202.500 um for
the top and 103.248 x 143.100 um for each partition. Each run and its
flow commit are in [runs/runs.rst](runs/runs.rst).

Closed:

- All twelve testbench runs pass at both levels (commit f96d0ec, and the
  partition's again in run 33's signoff run on commit 0bbc54f): nothing
  retried or dropped in the sustained run, 18.92 cycles a datagram, 23
  cycles of inbound latency. Marker pairs are checked at least 49.6
  cycles apart at the transmit pins (C6c), idles inside received frames
  are answered NOT_READY (S1), and a notification is held for the
  specified age limit (C5e).
- Mutants: tne_link 26 of 30 (18 of 20 in control logic) in run 33's
  signoff run, tne_top 28 of 30 (20 of 20) in run 27's. Coverage 99.1% of lines and 98.9% of branches in
  tne_link, 99.5% and 99.0% in tne_top. Ten planted design faults caught.
  The four-state reset simulation passes at both levels.
- Partition run 33 (flow of commit 0635706, ECO and signoff run on commit
  0bbc54f, verdict lines in [runs/link_run33_signoff.txt](runs/link_run33_signoff.txt)):
  SIGNOFF PASS with 29 checks passed, among them slack at SS, TT and FF in
  both modes (setup +7.1 ps, hold +1.6 ps), routing with no router marker,
  electrical with no slew or capacitance over its limit, gate-level
  simulation, DRC, LVS, IR drop (0.37%), equivalence, power (27.3 mW),
  bench, mutants and the frozen outline. Its Gray buses, 12 scan chains,
  utilization (59.80%) and SLVT share (5.89%) pass the project's own
  scripts, and so do its receive and transmit trees.
- All 48 Gray pointer buses are within their bounds at SS and FF across
  both routed levels (run 27, commit 227132b, with run 24's partition,
  [runs/gray_report_top.txt](runs/gray_report_top.txt)).
- The PHY timing views, the hand-off views (`make views`) and the
  integration notes are in place.

Open:

- Partition core tree: `scripts/clock_trees` on run 33 reads 256.0 ps at
  most at SS (mean 240.6 ps, skew 56.9 ps counting the SRAM pins) against
  the partition's budget of 250 ps. The script times from the ideal edge
  ahead of the constraints' BUFx4 driving cell, whose port net reaches
  its first load at 27.1 ps, where the specification counts from the pin.
  Driven by the top's own BUFx16f trunk leaf instead, the latest sink
  reads 229.7 ps, and trial run 36, routed so, passes the script, but
  its signoff run fails the sdc check until the signoff configuration
  names the same driver.
- Top: last routed as run 27 (commit 227132b; setup -78.8 ps, hold -89.5 ps at FF, 301
  slews, one crossing, a core tree of 750.0 ps across both levels, IR
  drop 7.44% and 7.68%). The fixes for those misses are in the flow and
  the RTL (fences, a trunk along the strip on M6 under a double-width rule, copied
  clock gates, scan enable repair, kept crossing sources, copied selects,
  M7 straps every 5.4 um and four bump rows) but not on a routed top. No
  top has cleared its global route since all clock nets that drive no
  register went to M6 and M7 (the trial of run 28 and run 31). Run 34 traced it to that
  range: on one tree three rounds left 3,191 overflows with M6-M7 and
  1,650 with M5-M7, and M4-M7 cleared after 22 extra iterations. The flow
  now uses M5-M7 (commit 2607c79). Run 35, on run 33's routed views,
  ended its global route with 317 overflows after 50 extra iterations,
  all beside the credit SRAM in the middle of the hub.
  The worst setup path after its tree (-251.4 ps) is the core reset from
  `u_core_rst_sync` to the APB block's core-side registers at the west
  end, 1.16 ns through 32 buffers and an inverter.
- Not run in this session: the top's signoff run, flat timing across both
  levels (whose shift mode now leaves the gates' scan enable free, so its
  `shift_case` item has not yet been seen to pass or fail), and the top's
  Gray and PHY timing, since no top was routed. The signoff run of trial
  run 36 was stopped after its sdc check had failed.
- `make signoff` has not been run whole from a clean checkout, and
  release 1.0 has not been made.

Known weaknesses of the bench: its host paces each VC only by the
undelivered messages of the current epoch, so a VC whose first message
starts before link-up could write its second at once (the credits run
plans around it). The memory slave times every notification's wait
against the bound of design review C5e, counting only cycles in which no
output buffer refused its head. The halves stay ready only while the
memory refuses some beats, so the last phase of `axi` refuses every fifth
one, and an age limit of 128 cycles, planted as a fault, fails there. No
run holds a credit post behind a staged notification for more than a
cycle, so the post's own wait (C4e) is not timed. A discard and a send of
one VC in the same cycle (C3f) cannot be forced from the pins, since one
staging buffer per half keeps them three cycles apart at the nearest. The
depths at which the deskew search's bound acts (C6a) cannot be reached
from the pins at `EB_DEPTH` 18. The exception to the marker spacing check
after a core reset (C6d) never acts, since in `core_reset` the first
marker pair after each reset leaves 161 to 175 cycles after the last one
before it. The block lock checks of `phy_reset` read `LINK_STATUS` of each
link about every 320 ns, which is shorter than the time a lane needs to
regain a lost lock, but a lock gained and lost between two reads would not
be seen. The `lane_skew_ns` figure includes clock phase and the
neighbour's idle insertion, and reads 1.4 to 1.9 ns above the cable skew
that the bench sets.

Mutants that survive, in the sign-off runs of commit f96d0ec, are the
following. Three partition mutants of the whole draw survive as equivalent
at the pins for every stimulus that the mutant runs apply (`tne_eb` write
hold, `tne_tx_fifo` read reset stretch, `tne_rst_sync` of lane transmit 0).
A fourth survived in run 33's signoff run and has no better test yet: bit
3 of the reset value of `idle_count_q` in `tne_link_tx` inverted, so that
the count starts at 8. By reading the RTL, a refresh LCF is due only
while the link is up, every marker, INIT or INIT_ACK pair clears the
count, and an INIT_ACK is ignored for 1,024 cycles after a reset, while
the link sends its first marker and INIT pairs. The reset value is
therefore lost before the link can come up. No proof was tried.
The slip count of `tne_lane_rx`, the verdict write of `tne_rq` and, at the
top, the bad-block count of `tne_lane_rx` are killed by the block lock
checks of `phy_reset` and the bad verdicts behind waiting frames in
`errors`. Two control mutants of tne_link survive.

- The write reset stretch of `tne_tx_fifo` (stretch reload stuck off)
  cannot be killed from the pins. The write side then holds only while its
  core reset lasts, not seven cycles longer. Both pointers still clear,
  since each side clears on any hold that it sees, so nothing is lost. By
  reading the RTL the only effect is that the first block after a core
  reset leaves the transmit pins six cycles earlier (17.2 and 18.2 ns after
  the two releases in `core_reset`, against 23.2 and 24.2 ns, seen with a
  probe in the bench on the mutant). The specification bounds the hold but
  not the rest of the path to the pins, so no check derived from it tells
  the two apart.
- The enable of entry 1's sequence number in the replay row queue (stuck
  off) is equivalent by reading the RTL, though the proof did not finish.
  Rows are pushed in order 0 to 3 and alternate between the two entries,
  and every reset, flush and restart returns both the row count and the
  queue to entry 0, so row 0 of every frame lands in entry 0. Entry 1's
  sequence number is read only by the assertion `a_row_order`, which the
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
- The room check of link 6's pair queue in `tne_link_tx`, with the pair
  being pushed left out, lets the transmitter start a pair while both
  entries are committed, and the third pair overwrites the oldest when no
  pair enters the FIFO for three cycles in a row. In a copy with the change
  in every link, the queue overflowed only in the transmit reset of link 5
  in `phy_reset`. Frames written during a transmit reset leave the pins
  right after it, while the neighbour regains block lock and alignment, so
  they are lost in any case and go-back-N sends them again from the replay
  buffer. No run tries a transmit reset short enough for the neighbour to
  keep its lock, which could show the overwrite.

Neither is equivalent cycle for cycle. The copy with the START test
removed from every entry of every link failed `errors`, and the copy with
the room check changed in every link failed `replay`, each on an LCF pair
that repeats an ACK two cycles after the previous one, against the refresh
gap's bound of 21.7 cycles. This is the symptom of the LCF scheduling
defect noted under design review C6d, which the RTL of commit f96d0ec
reached only with random initial values (gate-level `partner_reset`, seed
3), so a shift of one cycle in the transmit path can expose it. The mutants in link 5 or link 6 alone did not reach it. The defect is
design review C6e, fixed in commit d5fc478. No planted fault stands for it:
the RTL before the fix fails only with random initial values
(`partner_reset`, seed 3), which the gate-level simulation uses and the
RTL bench check does not.

## Targets

The following table gives each target of the specification against the
figure measured so far, and the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, OCV 5%, also at FF | tne_link routed: signoff's setup and hold met at SS, TT and FF in both modes (+7.1 ps setup at SS, +1.6 ps hold); tne_top run 27 routed: signoff's setup -78.8 ps at SS (write-data entries), hold -54.8 ps at SS and -89.5 ps at FF; run 35 after its tree: -251.4 ps (core reset to the APB block) | run 33 and run 27 with their signoff runs, run 35 |
| Lane receive clocks | 1.0 GHz +/-200 ppm | 0.9998 ns in the SDC, met in the routed tne_link | run 24 |
| Link transmit, APB clocks | 1.0 GHz, 200 MHz | met in the routed tne_link and in the top after its tree | runs 20, 24 and 26 |
| PHY input and output delay | 400 ps to their own clocks | in both SDCs; met in the routed tne_link; routed top against the PHY views, flat: receive setup +53.5 ps and transmit setup +201.9 ps at SS, receive hold +83.9 ps and transmit hold +139.8 ps at FF | run 24, run 27 with `scripts/phy_timing` |
| AXI and APB port budgets | 500 ps, 2.0 ns | in the top SDC; run 27 routed misses output setup by 74.4 ps on 11 `m_axi_wdata` bits; run 26 missed it by 75.7 ps and the `m_axi_wready` paths to the head-data clock gates by 312.3 ps | runs 26 and 27 |
| Receive and transmit trees | 350 ps insertion, 80 ps skew | routed tne_link: at most 182.4 ps, skew at most 25.2 ps at SS | `scripts/clock_trees`, run 33 with its SPEF |
| Core tree | 600 ps insertion, 100 ps skew across levels; 250 ps inside the partition | routed tne_link alone: at most 256.0 ps at SS from the ideal edge ahead of its driving cell, skew 56.9 ps counting its SRAM clock pins (166.0 and 40.6 ps at FF); across both routed levels (run 27 with run 24) at most 750.0 ps at SS, skew 226.0 ps for flip-flops; run 34's tree estimated every register of both levels at 515.1 to 573.7 ps before routing | `scripts/clock_trees`, run 33 with its SPEF; `scripts/flat_timing` on routed run 27; run 34 |
| Gray pointer buses | 600 ps to first stage, 150 ps bit to bit | all 48 buses pass across both routed levels: launch at most 129.1 ps and spread at most 36.1 ps at SS (62.0 and 22.1 ps at FF) | `scripts/gray_report tne_top` on run 27 with run 24's partition, both SPEFs |
| Inbound latency | at most 24 cycles | 23 | bench `+test=latency`, commit f96d0ec |
| Sustained rate | 18 cycles a datagram (19.0 at line rate) | 18.92 | bench `+test=workload`, commit f96d0ec |
| Retried, dropped datagrams | none | 0 and 0 | bench `+test=workload`, commit f96d0ec |
| Lane skew, ppm spread, round trip | 20 ns, 400 ppm, 200 ns | 23.6 ns, 400 ppm, 200.98 ns | bench `+test=workload`, commit f96d0ec |
| SLVT share | at most 32% of cells | 5.89% of the routed tne_link (run 33), 6.17% of the routed tne_top and 3.28% of the chip (run 27 with run 24) | `scripts/slvt_share` on runs 27 and 33 |
| Partition utilization | 54% at start, M1 to M5 | 53.9% at start in the frozen 103.248 x 143.100 um outline, 59.80% routed | `scripts/utilization`, run 33 |
| Top routing, channels | to M7, channels at most 12 um | outline 1013.040 x 202.500 um, 5:1, channels 11.664 um, strip 48.6 um; runs 26 and 27 routed with no router marker; signoff's routing, DRC and LVS checks pass on run 26; utilization 15.37% of the top's free core area (run 27) | runs 26 and 27, `scripts/utilization` |
| Static IR drop | 3% per rail (1% partition, 2% top) | tne_link 0.37% in signoff's IR check (fed over its M5 pins); top 7.44% on VDD and 7.68% on VSS on run 27 with two bump rows, 2.41% and 2.37% with four, not yet measured with the 5.4 um M7 straps | run 33 and run 27 signoff IR checks; top open in signoff/pending |
| Cells | about 25,000 per partition, 20,000 top | 33,252 per partition at synthesis (`EB_DEPTH` 18, run 33), 48,956 top at synthesis (commit 0c61377), 66,932 in the routed top (run 27) | runs 27 and 33, runs/eb_depth.rst |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command, whose SIGNOFF PASS alone signs a level off), Yosys with
`read_slang`, OpenROAD with OpenSTA, KLayout (GDS, through the Python of
`$PYTHON_EXE`), Verilator, Icarus Verilog, Rumur (for `make model`) and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `.ci/run`
installs the Debian packages that it calls.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition's flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check, the four-state reset simulation |
| `make place-link`, `make route-link`, `make gds-link` | the partition's flow by stage: synthesis, floorplan, power grid, scan, placement, clock trees, global and detailed routing, the timing ECO, the hand-off database and GDS |
| `make place-top`, `make cts-top`, `make gds-top` | the same for `tne_top`, whose clock stage builds the core clock trunk |
| `make signoff` | both levels to GDS, `signoff run` on each, the own scripts below, then `make views` |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, the SDC of each mode) and the PHY timing views; `VIEWS_FROM=DIR` takes the final databases from another build folder |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `scripts/scan_shift.sh [LEVEL]` | scan shift through every chain of a level |
| `scripts/xcheck.sh` | four-state reset simulation of both levels in Icarus |
| `scripts/clock_trees`, `scripts/flat_timing` | clock-tree insertion and skew, and flat timing across both levels |
| `make phy-views` | the PHY's Liberty budget views at every corner, into `build/phy_views` |
| `scripts/phy_timing` | the routed top with the PHY views on its pins, at SS and FF |
| `scripts/utilization`, `scripts/slvt_share` | utilization and SLVT share of each level |
| `scripts/congestion_picture.py REPORT OUT.png` | the overflowed routing cells of a top global-route report as a picture (runs/tne_top_congestion.png) |
| `scripts/gray_report tne_link DB [SPEF]` | the per-bus Gray pointer report of the partition alone, at SS and FF |
| `scripts/gray_report tne_top TOP_V TOP_SPEF LINK_V LINK_SPEF` | the same for all 48 buses, with both levels timed flat (`runs/gray_report_top.txt` holds its output on runs 27 and 24) |

Build output goes to `build/`, which is not tracked.
