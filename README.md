# Pavia-TNE

Pavia-TNE is the torus network engine of a lattice-QCD node ASIC. It moves
128-byte datagrams between the node's 512-bit AXI fabric and eight neighbour
links of a 4D torus, each link two 32 Gb/s lanes with 64b/66b coding. Every
datagram is framed with a sequence number and CRC-32, acknowledged, and sent
again on a NACK or time-out (go-back-N). Flow control is end to end per
virtual channel, counted in receive credits. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as one top level, `tne_top`, holding eight
copies of the hardened link partition `tne_link`, 17 SRAMs in all.

![Routed tne_link partition, run 37](runs/tne_link_route.png)

The routed partition of run 37 in [runs/runs.rst](runs/runs.rst), with its M5 wires in pink: PHY pins south, half-bus pins north, the receive queue (west) below the replay buffer (east), both pin edges facing the link layer. The placed top of run 40 (commit a7ca417), with the strip's cells above the eight partitions and the hub's SRAM in the middle, is in [runs/tne_top_place.png](runs/tne_top_place.png), and excerpts of its placement, tree and global-route reports in [runs/top_run40_excerpt.txt](runs/top_run40_excerpt.txt). The top of run 26 at global route is in [runs/tne_top_global_route.png](runs/tne_top_global_route.png), and the final top of run 47 (commit fbbbc60: run 46's route after the timing and via ECOs) in [runs/tne_top_route.png](runs/tne_top_route.png), with excerpts of its flow reports, its signoff run and the project's scripts in [runs/top_run47_excerpt.txt](runs/top_run47_excerpt.txt) (run 46's route reports in [runs/top_run46_excerpt.txt](runs/top_run46_excerpt.txt)); excerpts of routed run 44's flow reports, signoff run and own scripts (commit 67333db) are in [runs/top_run44_excerpt.txt](runs/top_run44_excerpt.txt) (runs 43's and 42's in [runs/top_run43_excerpt.txt](runs/top_run43_excerpt.txt) and [runs/top_run42_excerpt.txt](runs/top_run42_excerpt.txt)). The global-route overflow of run 38's tree (three rounds) is drawn in [runs/tne_top_congestion.png](runs/tne_top_congestion.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers
and address windows are in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the review findings
in [doc/design_review.rst](doc/design_review.rst) and what a chip team
needs to place, power, clock and test the block in
[doc/integration.rst](doc/integration.rst).

## Status

The partition `tne_link` is signed off: `signoff run` gave SIGNOFF PASS
on routed run 37 (commit 5af2495) and again on its rebuilds, run 41
(commit 8443361), run 45 (commit 5e326a8), run 46 (commit 5c01146) and run 47 (commit fbbbc60, run 46's
partition streamed again). The top `tne_top` is not, and every
open item stands in `signoff/pending` with its figure. The RTL is frozen
from commit ac4227c (specification, section 1); each later change has a
reason from a report, a review finding or a failing test, and is named in
[runs/runs.rst](runs/runs.rst) with its run. The outlines are frozen at
1013.040 x 202.500 um (top) and 103.248 x 143.100 um (partition).

Closed:

- tne_link, run 37: SIGNOFF PASS with 29 checks passed (setup +10.3 ps at
  SS, hold +1.7 ps at FF, no router marker, no slew or capacitance over
  its limit, IR drop 0.37%, power 27.3 mW, mutants 26 of 30), verdict
  lines in [runs/link_run37_signoff.txt](runs/link_run37_signoff.txt).
  The project's own scripts pass on it: every clock tree (core tree 238.7
  ps at most against the partition's 250 ps), 6 Gray buses, 12 scan
  chains, utilization 59.74%, SLVT share 5.91%.
- Testbench: all twelve runs pass at both levels (the top's on commit
  8443361 in the function checks of run 42's signoff configuration, the
  partition's in run 37's signoff run): nothing retried or
  dropped in the sustained run, 18.92 cycles a datagram, 23 cycles of
  inbound latency. Coverage 99.1% of lines and 98.9% of branches in
  tne_link, 99.5% and 99.0% in tne_top (runs 33 and 27). The four-state reset simulation passes at both levels.
- All 48 Gray pointer buses within their bounds across both routed levels
  (run 47, commit fbbbc60, with run 46's partition: launch at most 123.7
  ps, spread at most 36.1 ps at SS; excerpt in
  [runs/top_run47_excerpt.txt](runs/top_run47_excerpt.txt); run 27's full
  report in [runs/gray_report_top.txt](runs/gray_report_top.txt)).
- The PHY timing views, the hand-off views (`make views`) and the
  integration notes are in place.

Open:

- Run 47 (flow of commit fbbbc60, RTL of commit 8443361, for all the
  figures of this item and the next) takes run 46's partition and routed
  top (detailed route ending after 20 iterations, commit 5c01146) through
  the timing ECO and a via ECO. The route's one marker, an M3 spacing of
  3 nm between a VSS strap-to-rail via stack and a gated clock leaf, is
  removed with that stack (`flow/drc_eco.tcl`), and the router's checker
  finds nothing around it after. The top's whole signoff run
  (`signoff run signoff/tne_top.toml`, with the pending list and record
  of commit fbbbc60) passed 23 checks, among them bench, equivalence, gate
  simulation, mutants and faults. Routing (no open, short or LEF rule
  broken), drc (the deck on 429 of the die's 2,142 windows, as its
  default draw gives; 285,350 markers in 17 rules that stock blocks break
  too are not judged) and lvs (metal and vias traced to the cells' pins:
  asap7 has no LVS deck) failed only on their own pending rows, under
  which nothing failed any more; those rows are removed. Record failed on
  the top's layout figures, which stood at run 27's (setup -78.8 ps, hold
  -89.5 ps); they were renewed from run 47 by `signoff run --only
  size,placement,routing,power,exceptions,constrained,slack --record`,
  which also recorded the top's power (261.6 mW) for the first time. A
  second whole signoff run, with the pending list and record of commit
  10f00b0, gives SIGNOFF OPEN: 27 checks pass (routing, drc, lvs and
  record, 62 of 62 items, among them) and every miss is on the pending
  list. It leaves slack (setup -131.7 ps at SS on the inbound
  controller's data selects, hold -35.2 ps at FF on 765 endpoints, mostly
  fabric inputs), clocks (port skew 77.2 ps against 50: the port branch,
  balanced on estimated wires, comes out late and wide once routed),
  electrical (125 slews over 0.32 ns at SS) and IR drop (3.49% on VDD in
  link 1 and 3.66% on VSS in link 4 against 2%) open, each in
  `signoff/pending` with its figure (runs/runs.rst; excerpts in
  [runs/top_run47_excerpt.txt](runs/top_run47_excerpt.txt)). The
  partition's signoff run on the same build gives SIGNOFF PASS again (30
  checks, 62 of 62 record items).
- Across both levels the core tree reaches 706.0 ps at most at SS with
  200.3 ps of skew (cap 600 ps, 100 ps; run 44: 705.7 and 200.0 ps).
  `scripts/flat_timing` on run 47: func SS setup -131.7 ps, FF hold
  -43.0 ps on 802 endpoints, shift SS setup +25.5 ps, shift FF hold -39.1
  ps; every reset input is bounded within 600 ps (`core_rst_n` reaches
  link 0's synchronizer at 515.1 ps); its shift sessions find 999
  untimed clock-gate scan-enable pins (no input delay on `scan_en`). All
  48 Gray buses, every PHY port (`scripts/phy_timing`: receive setup
  +93.0 ps at SS, hold +79.0 ps at FF), scan shift through all 106
  chains, utilization (15.79%) and SLVT share (6.15% of the top) pass on
  run 47.
- The ECO and final stages, which the partition shares, still read the
  constraints before the parasitics, so their own reports choose the port
  reference without wires; signoff reads them after.
- Release 1.0 has not been made.
- The bench's weaknesses and the mutants that survive, each with its
  argument, are in [runs/verification.rst](runs/verification.rst); one
  new control survivor at the top (reset value of the inbound west half's
  grant pipeline) has no better test yet.

## Targets

The following table gives each target of the specification against the
figure measured so far, and the run that gave it. Run 47 is the flow of
commit fbbbc60 with the RTL of commit 8443361 (run 46's route), run 44
the flow of commit 67333db, run 37 that of commit 5af2495; the other runs
name their commits in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, OCV 5%, also at FF | tne_link routed: signoff's setup and hold met at SS, TT and FF in both modes (+10.3 ps setup at SS, +1.7 ps hold at FF); tne_top run 47 routed: signoff's setup -131.7 ps at SS (inbound data selects), hold -35.2 ps at FF (fabric inputs into their port registers) | run 37 (commit 5af2495) and run 47 (commit fbbbc60) with their signoff runs |
| Lane receive clocks | 1.0 GHz +/-200 ppm | 0.9998 ns in the SDC, met in the routed tne_link | run 24 |
| Link transmit, APB clocks | 1.0 GHz, 200 MHz | met in the routed tne_link and in the top after its tree | runs 20, 24 and 26 |
| PHY input and output delay | 400 ps to their own clocks | in both SDCs; met in the routed tne_link; routed top against the PHY views, flat: receive setup +93.0 ps and transmit setup +232.3 ps at SS, receive hold +79.0 ps and transmit hold +126.5 ps at FF | run 24, run 47 with `scripts/phy_timing` |
| AXI and APB port budgets | 500 ps, 2.0 ns | in the top SDC; run 47 routed misses output setup by 8.4 ps on 33 `m_axi_wdata` bits at SS | run 47 signoff run |
| Receive and transmit trees | 350 ps insertion, 80 ps skew | routed tne_link: at most 180.4 ps, skew at most 26.0 ps at SS | `scripts/clock_trees`, run 37 with its SPEF |
| Core tree | 600 ps insertion, 100 ps skew across levels; 250 ps inside the partition | routed tne_link alone: at most 238.7 ps at SS (mean 224.4 ps), skew 53.9 ps counting its SRAM clock pins (160.1 and 38.3 ps at FF); across both routed levels (run 47) mean 601.6 ps, at most 706.0 ps at SS, skew 200.3 ps (160.5 ps for flip-flops) | `scripts/clock_trees`, run 37 with its SPEF and run 47 with both |
| Gray pointer buses | 600 ps to first stage, 150 ps bit to bit | all 48 buses pass across both routed levels: launch at most 123.7 ps and spread at most 36.1 ps at SS (65.8 and 21.4 ps at FF) | `scripts/gray_report tne_top` on run 47, both SPEFs |
| Inbound latency | at most 24 cycles | 23 | bench `+test=latency`, commit f96d0ec |
| Sustained rate | 18 cycles a datagram (19.0 at line rate) | 18.92 | bench `+test=workload`, commit f96d0ec |
| Retried, dropped datagrams | none | 0 and 0 | bench `+test=workload`, commit f96d0ec |
| Lane skew, ppm spread, round trip | 20 ns, 400 ppm, 200 ns | 23.6 ns, 400 ppm, 200.98 ns | bench `+test=workload`, commit f96d0ec |
| SLVT share | at most 32% of cells | 5.91% of the routed tne_link (run 37), 6.15% of the routed tne_top and 5.96% of the chip (run 47) | `scripts/slvt_share` on runs 37 and 47 |
| Partition utilization | 54% at start, M1 to M5 | 53.82% at start in the frozen 103.248 x 143.100 um outline, 59.74% routed | `scripts/utilization`, run 37 |
| Top routing, channels | to M7, channels at most 12 um | outline 1013.040 x 202.500 um, 5:1, channels 11.664 um, strip 48.6 um; run 47 routed: signoff's routing, DRC (429 of 2,142 windows) and LVS checks pass, the route's one router marker removed by the via ECO; utilization 15.79% of the top's free core area | run 47, `scripts/utilization` |
| Static IR drop | 3% per rail (1% partition, 2% top) | tne_link 0.37% in signoff's IR check on run 37 (fed over its M5 pins); top 3.49% on VDD in link 1 and 3.66% on VSS in link 4 on run 47 with four bump rows and 5.4 um M7 straps (run 44: 2.20% and 2.76% at the credit SRAM) | run 37 and run 47 signoff IR checks; top open in signoff/pending |
| Cells | about 25,000 per partition, 20,000 top | 33,252 per partition at synthesis (`EB_DEPTH` 18, runs 33 and 37), 48,577 top at synthesis (commit 5873907), 68,657 in the routed top (run 47) | runs 33 and 47, runs/eb_depth.rst |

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
| `make place-top`, `make cts-top`, `make gds-top` | the same for `tne_top`, whose clock stage builds the core clock trunk and whose via ECO (`make drc-eco-top`) removes a supply via stack where the detailed router left a marker against a signal wire |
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
