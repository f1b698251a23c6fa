# Pavia-TNE

Pavia-TNE is the torus network engine of a lattice-QCD node ASIC. It moves
128-byte datagrams between the node's 512-bit AXI fabric and eight neighbour
links of a 4D torus, each link two 32 Gb/s lanes with 64b/66b coding. Every
datagram is framed with a sequence number and CRC-32, acknowledged, and sent
again on a NACK or time-out (go-back-N). Flow control is end to end per
virtual channel, counted in receive credits. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as one top level, `tne_top`, holding eight
copies of the hardened link partition `tne_link`, 17 SRAMs in all.

![Placed tne_link partition, run 5](runs/tne_link_place.png)

The placed partition of run 5 in [runs/runs.rst](runs/runs.rst): PHY pins south, half-bus pins north, the two SRAMs either side of the link layer's column. The placed top is in [runs/tne_top_place.png](runs/tne_top_place.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers
and address windows are in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst) and the review findings
in [doc/design_review.rst](doc/design_review.rst).

## Status

Neither level is signed off. This is the trial netlist of the full-size
design: the whole RTL, the testbench and reference model, the protocol
models, constraints of both levels and modes, and the flow through
placement of both levels, with first clock-tree and routing runs of the
partition. `signoff run` has been run with `--only lock,design,bench,mutants`
and `--early` on both levels; every other check is open and listed in
`signoff/pending` with its reason.

Closed so far: all ten testbench runs pass on the RTL, with nothing retried
or dropped in the sustained run, which holds 18.93 cycles a datagram, and a
worst inbound latency of 23 cycles;
the four-state reset simulation passes at both levels; scan shift passes
through all 12 chains of the placed partition; the partition's six Gray
buses meet their bounds at placement; the partition meets 1.0 GHz at SS
after its clock tree in the flow's own timing.

Open: the top misses timing at placement (partition input budgets against the first
partition views, and paths across the die); the partition's global route
has not cleared its overflow (1,438 edges after a two-iteration trial,
at the SRAM pin edges and in the central column); clock-tree skew is over target on every tree;
routing, GDS, hand-off views, IR drop, DRC and LVS are not done at either
level. The RTL is not frozen.

## Targets

The following table gives each target of the specification against the
figure measured so far, and the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz, OCV 5%, also at FF | tne_link +34.6 ps at placement, +23.0 ps setup and +3.2 ps hold after the tree (SS only); tne_top -714.7 ps at placement | runs 4, 5 and 7 (flow of commit 63c0da0) |
| Lane receive clocks | 1.0 GHz +/-200 ppm | 0.9998 ns in the SDC, met in tne_link after the tree | run 4 |
| Link transmit, APB clocks | 1.0 GHz, 200 MHz | met in tne_link after the tree; APB +2.3 ns at top placement | runs 4 and 7 |
| PHY input and output delay | 400 ps to their own clocks | in both SDCs; one lane input -65 ps at top placement | run 7 |
| AXI and APB port budgets | 500 ps, 2.0 ns | in the top SDC; not yet met at top placement | run 7 |
| Receive and transmit trees | 350 ps insertion, 80 ps skew | tne_link lane 0: 104 to 238 ps, 134 ps skew | run 4, not met |
| Core tree | 600 ps insertion, 100 ps skew across levels | tne_link alone: 130 to 315 ps, 184 ps skew | run 4, not met |
| Gray pointer buses | 600 ps to first stage, 150 ps bit to bit | all 6 buses of tne_link pass, standing for the 48 of the eight copies: longest 137 ps, skew 41 ps (global placement estimate) | `scripts/gray_report`, run 5 database, flow of commit 63c0da0 |
| Inbound latency | at most 24 cycles | 23 | bench `+test=latency`, commits 0b82b58 and b3694cd |
| Sustained rate | 18 cycles a datagram (19.0 at line rate) | 18.93 (outbound 18.68 to 18.72, inbound 18.85 to 18.93) | bench `+test=workload`, commit b3694cd |
| Retried, dropped datagrams | none | 0 and 0 | bench `+test=workload`, commit b3694cd |
| Lane skew, ppm spread, round trip | 20 ns, 400 ppm, 200 ns | 22.9 to 24.5 ns, 400 ppm, 200.98 ns | bench `+test=workload`, commit b3694cd |
| SLVT share | at most 32% of cells | 2.3% of the placed tne_link, 4.9% of tne_top at synthesis | runs 5 and 7 |
| Partition utilization | 54% at start, M1 to M5 | 53.8% at start in a 103.248 x 143.100 um outline, held by `scripts/check_floorplan` | run 5 |
| Top routing, channels | to M7, channels at most 12 um | floorplan 860.5 x 172.3 um, 5:1, channels under 12 um | run 7 |
| Static IR drop | 3% per rail (1% partition, 2% top) | not run | open, listed in signoff/pending |
| Cells | about 25,000 per partition, 20,000 top | 33,179 per partition at synthesis (`EB_DEPTH` 18), 41,591 top | runs 5 and 7, runs/eb_depth.rst |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command, whose SIGNOFF PASS alone signs a level off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Rumur (for `make model`)
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `.ci/run`
installs the Debian packages that it calls.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design and bench checks of both levels, the partition's flow through global placement with its checks, early sign-off of both levels, the floorplan and scan target check, the four-state reset simulation |
| `make place-link` | synthesis, floorplan, power grid, scan and placement of `tne_link` |
| `make synth-top`, `make place-top` | the same for `tne_top` |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `scripts/scan_shift.sh LEVEL` | scan shift through every chain of a placed level |
| `scripts/xcheck.sh` | four-state reset simulation of both levels in Icarus |
| `scripts/gray_report LEVEL DB` | the per-bus Gray pointer report |

Build output goes to `build/`, which is not tracked.
