# Pavia-TNE

Pavia-TNE is the torus network engine of a lattice-QCD node ASIC. It moves
128-byte datagrams between the node's 512-bit AXI fabric and eight neighbour
links of a 4D torus, each link two 32 Gb/s lanes with 64b/66b coding. Every
datagram is framed with a sequence number and CRC-32, acknowledged, and sent
again on a NACK or time-out (go-back-N). Flow control is end to end per
virtual channel, counted in receive credits. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as one top level, `tne_top`, holding eight
copies of the hardened link partition `tne_link`, 17 SRAMs in all.

![Routed tne_link partition, run 10](runs/tne_link_route.png)

The routed partition of run 10 in [runs/runs.rst](runs/runs.rst), with its M5 wires in pink: PHY pins south, half-bus pins north, the receive queue (west) below the replay buffer (east), both pin edges facing the link layer. Global routing ends with no overflow ([routing record](runs/link_route.rst)). The placed top of run 11 is in [runs/tne_top_place.png](runs/tne_top_place.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers
and address windows are in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst) and the review findings
in [doc/design_review.rst](doc/design_review.rst).

## Status

Neither level is signed off, and the RTL is not frozen. Figures below come
from the flow and scripts of commits 8ba9f37 to 597b5bf on the RTL of
commit b3694cd, and the table names each run.

Closed so far: all ten testbench runs pass on the RTL, with nothing retried
or dropped in the sustained run, which holds 18.93 cycles a datagram, and a
worst inbound latency of 23 cycles. Mutants are caught at both levels
(tne_link 27 of 30, tne_top 28 of 30) and coverage is 98.8% of lines and
98.4% of branches in tne_link, 99.4% and 98.7% in tne_top. The four-state
reset simulation passes at both levels. Scan shift passes through all 12
chains of the placed partition and all 106 chains (96,534 flip-flops) of the
placed top. The partition's global route now ends with no overflow, and its
clock trees meet setup by 27.8 ps and hold by 3.8 ps at SS with placement
parasitics. The top's core clock trunk reaches all eight partition clock
pins within 1.6 ps of each other, and every register of both levels within
66.1 ps at SS.

Open: the partition is routed to GDS (run 10) and the detailed router ended with
no marker. A whole `signoff run` on it ([signoff record](runs/link_signoff.rst)) passed
routing, DRC, LVS, equivalence, crossings, clocks, constraints, IR drop,
power, bench, mutants, coverage and the RTL comparison. It missed setup by
17.4 ps at SS on eight endpoints into the replay buffer and input slews
of 0.32 ns on 111 pins, and every gate-level run stopped at start-up on an
RTL assertion that fires from a random initial state before reset. The timing ECO stage has not yet run on it. The top is placed and
has its clock trunk, but is not routed, so it has no GDS, IR drop, DRC or
LVS, and flat timing has not run on routed levels. The top misses setup by 670 ps on the half-bus paths to the far partitions
(design review C2d), which needs register stages that the RTL does not
have. The design review of the six post-review changes found one serious
defect (C3b, `dma_tx_space` and a VC's permission) and four minor ones,
not yet fixed. Every open item stands in `signoff/pending` with its figure.

Known weaknesses of the bench: its host paces each VC only by the
undelivered messages of the current epoch, so a VC whose first message
starts before link-up could write its second at once (the credits run
plans around it). Three partition mutants survive as equivalent at the
pins for every stimulus that the mutant runs apply (`tne_eb` write hold,
`tne_tx_fifo` reset stretch, `tne_rst_sync` of lane transmit 0), and two
top mutants were judged equivalent by analysis only. With a random initial
state, RTL assertions such as `tne_rq`'s overfill check fire before the
reset synchronizers assert.

## Targets

The following table gives each target of the specification against the
figure measured so far, and the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, OCV 5%, also at FF | tne_link routed: -17.4 ps setup at SS on 8 endpoints, -5.5 ps hold (flow's extraction, no ECO yet); tne_top -670.0 ps after its tree | runs 10 and 12 |
| Lane receive clocks | 1.0 GHz +/-200 ppm | 0.9998 ns in the SDC, met in tne_link at global route | run 10 |
| Link transmit, APB clocks | 1.0 GHz, 200 MHz | met in tne_link at global route; APB met at top placement | runs 10 and 11 |
| PHY input and output delay | 400 ps to their own clocks | in both SDCs; met in tne_link at global route | run 10 |
| AXI and APB port budgets | 500 ps, 2.0 ns | in the top SDC; not yet met after the top's tree | run 12 |
| Receive and transmit trees | 350 ps insertion, 80 ps skew | routed tne_link: at most 186.4 ps, skew at most 45.6 ps at SS | `scripts/clock_trees`, run 10 with its SPEF |
| Core tree | 600 ps insertion, 100 ps skew across levels | at most 565.5 ps at SS and 66.1 ps across both levels (trunk stage, estimated); routed tne_link alone 149.2 ps counting its early-clocked SRAMs, 63.1 ps for its flip-flops | run 12; `scripts/clock_trees`, run 10 with its SPEF |
| Gray pointer buses | 600 ps to first stage, 150 ps bit to bit | all 6 buses of the routed tne_link pass: longest 409.0 ps, skew at most 28.6 ps | `scripts/gray_report`, run 10 with its SPEF |
| Inbound latency | at most 24 cycles | 23 | bench `+test=latency`, commit afcc690 |
| Sustained rate | 18 cycles a datagram (19.0 at line rate) | 18.93 | bench `+test=workload`, commit afcc690 |
| Retried, dropped datagrams | none | 0 and 0 | bench `+test=workload`, commit afcc690 |
| Lane skew, ppm spread, round trip | 20 ns, 400 ppm, 200 ns | 23.9 ns, 400 ppm, 200.98 ns | bench `+test=workload`, commit afcc690 |
| SLVT share | at most 32% of cells | 2.48% of the routed tne_link, 3.9% of tne_top after its tree | `scripts/slvt_share`, runs 10 and 12 |
| Partition utilization | 54% at start, M1 to M5 | 53.81% at start in a 103.248 x 143.100 um outline, 58.31% routed | `scripts/utilization`, run 10 |
| Top routing, channels | to M7, channels at most 12 um | floorplan 860.5 x 172.3 um, 5:1, channels 4.32 um; not routed | run 11 |
| Static IR drop | 3% per rail (1% partition, 2% top) | tne_link passes signoff's IR check (fed over its M5 pins); top not run | run 10, signoff record; top open in signoff/pending |
| Cells | about 25,000 per partition, 20,000 top | 33,179 per partition at synthesis (`EB_DEPTH` 18), 44,089 top | run 10, run 11, runs/eb_depth.rst |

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
| `bash .ci/run` | the test command: lock, design, bench and mutant checks of both levels, the partition's flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check, the four-state reset simulation |
| `make place-link`, `make route-link`, `make gds-link` | the partition's flow by stage: synthesis, floorplan, power grid, scan, placement, clock trees, global and detailed routing, the timing ECO, the hand-off database and GDS |
| `make place-top`, `make cts-top`, `make gds-top` | the same for `tne_top`, whose clock stage builds the core clock trunk |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own scripts below |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `scripts/scan_shift.sh [LEVEL]` | scan shift through every chain of a level |
| `scripts/xcheck.sh` | four-state reset simulation of both levels in Icarus |
| `scripts/clock_trees`, `scripts/flat_timing` | clock-tree insertion and skew, and flat timing across both levels |
| `scripts/utilization`, `scripts/slvt_share` | utilization and SLVT share of each level |
| `scripts/gray_report LEVEL DB` | the per-bus Gray pointer report |

Build output goes to `build/`, which is not tracked.
