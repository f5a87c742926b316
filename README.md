# esw: eight-port Ethernet switch with TC10 sleep and wake

`esw` is the zonal gateway's Ethernet switch block. Seven RMII MACs (100BASE-T1 PHYs, 50 MHz reference) and a 32-bit
valid/ready host port share a store-and-forward buffer of six 512x32 SRAMs; one 256x32 SRAM holds cell links and
descriptors for sixteen queues, two more hold a 256-entry learning address table. A sleep and wake unit on the 1 MHz
always-on clock runs the TC10 sleep handshake with each PHY and forwards wake events through per-source maps. An
AXI4-Lite slave holds configuration, wake maps and 32 port counters. The block is built flat in sky130 (sky130_fd_sc_hd,
sky130 SRAM macros) at 75 MHz, with full scan in 16 chains.

![Routed layout](doc/images/esw_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the
notes for the top level are in [doc/integration.rst](doc/integration.rst). Runs that decided something are recorded
in [runs/](runs/README.rst).

## Status

The block is **not signed off**: clock insertion at ss misses the specification's 3.5 ns in `core_clk` (4.86 ns) and
`axi_clk` (4.72 ns), which stands in [signoff/pending](signoff/pending) with its figures, floor and cause. Every other
target is met.

| release | commit | release run | verdict |
|---|---|---|---|
| 1.1 | cd2fffd (tag v1.1) | signoff7 ([runs/signoff7.rst](runs/signoff7.rst)) | SIGNOFF PASS (29 checks, recorded), `--release` SIGNOFF PASS (30); `make handoff` passes; insertion at ss listed |
| 1.0 | 39aa9d3 (tag v1.0) | signoff6 ([runs/signoff6.rst](runs/signoff6.rst)) | SIGNOFF PASS, `--release` SIGNOFF PASS; insertion at ss listed |

Release 1.1 recovers power and area from 1.0 without giving up a target: the SRAMs are clocked only when read or
written, wide registers that load on few cycles sit behind clock gates, the shift balance moved onto the test clock,
hold repair pads only what misses, spare cells are placed for metal-only changes, and the timing models carry no
derate so that a top applies its own once. The trial run trial12 of the final layout (`signoff run`, all checks)
passes every check but `record`, which compared with release 1.0's recorded figures. The release run signoff7
made the same final layout, byte for byte, from a clean checkout of cd2fffd into an empty build folder: `make
signoff` gives **SIGNOFF PASS** (recorded in runs/signoff.csv), `signoff run signoff/esw.toml --release` gives
**SIGNOFF PASS**, and the project's hold-buffer, reset X and scan checks and the hand-off's integration check pass.
The project's clock report fails on the listed insertion at ss.

The RTL is frozen: a change needs a reason from a report, a review or a failing test. Release 1.1 changed it for the
power report's reason (clock gates of the SRAM wrappers and of the wide core registers).

## Targets and results

Figures for 1.1 come from trial12 and the project's reports on the final layout built by the flow of commit
a119614, which later commits leave unchanged; the release run signoff7 of commit cd2fffd gave the same layout and
figures. Figures for 1.0 come from signoff6 on commit 39aa9d3. A row that names
another source says so.

| target (specification) | limit | 1.0 (signoff6) | 1.1 (trial12) | status 1.1 |
|---|---|---|---|---|
| clock | 75 MHz (13.333 ns) | worst setup slack +1.00 ns | worst setup slack +0.74 ns | met |
| setup, ss 1.60 V 100 C with 5% OCV, both modes | no violation | 48 of 48 slack items pass | 48 of 48 slack items pass | met |
| hold at ss, tt and ff, both modes | no violation | worst +0.129 ns | worst +0.056 ns (shift, ff) | met |
| hold buffers by class (I/O, cross-domain, macro, scan) | under 8% of standard-cell area | 2.50% | 0.79% (scan 0.02, I/O 0.12, macro 0, cross-domain 0, within-domain 0.65) | met |
| clock skew per domain | 0.6 ns | 0.39 ns | 0.50 ns (`core_clk`, ss) | met |
| clock insertion | 3.5 ns | missed at ss in all four domains (`core_clk` 4.79 ns) | `core_clk` 4.86 / 2.61 / 1.70 ns, `axi_clk` 4.72 / 2.57 / 1.71 ns at ss / tt / ff; `rmii_ref` 3.46 and `aon_clk` 2.34 ns at ss | missed at ss in two domains |
| `core_clk` and `axi_clk` insertion | within 0.3 ns | 0.05 / 0.03 / 0.02 ns | 0.01 / 0.03 / 0.04 ns at ss / tt / ff | met |
| lookup result enqueued after the second header word | 8 core cycles | 6 | 6 (lookup unit bench) | met |
| sustained ingress (bench workload) | 3,000 Mb/s | 3,066.3 Mb/s | 3,066.3 Mb/s | met |
| static IR drop per rail, 5 mW per active SRAM | 3% | 0.47% | 0.31% on VDD, 0.30% on VSS (5.6 mV) | met |
| power on the workload (tt) | 10% below 1.0's 136.7 mW (release 1.1) | 136.7 mW | 88.7 mW, 35.1% below | met |
| standard-cell area, spares included | no larger than 1.0's 751,267 um2 (release 1.1) | 751,267 um2 | 728,770 um2 (spares 11,137 um2) | met |
| utilization at the floorplan | 44% | 43.9% | 43.9%, outline unchanged (die 3,189.18 x 2,135.20 um) | met |
| signal routing layers | met1 to met4 | met1 to met4 | met1 to met4, 0 router violations | met |
| cells | about 38,000 (planned) | 45,337 | 43,519 after synthesis | 15% over the estimate |
| DRC and LVS (sky130A decks) | clean | clean (density not checked) | DRC no marker (density not checked); LVS passes | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30 and 18 of 20 with the priority bench; 27 and 18 with the locked bench alone | met |
| testbench lock | tb/ equals the locked copy | not locked then | lock check passes | met |

| power by class (mW, tt, bench workload, `make power-report`) | 1.0 (signoff6) | 1.1 (trial12) |
|---|---|---|
| SRAM (45.0 of it the specification's 5 mW a macro) | 78.49 | 47.20 |
| register clock pins | 33.73 | 22.86 |
| clock network | 20.07 | 14.50 |
| combinational logic | 2.95 | 2.84 |
| register data, hold cells, leakage | 1.50 | 1.33 |
| total | 136.73 | 88.72 |

## Building and testing

The project needs the installed sign-off command (`signoff`), the synthesis, place-and-route, simulation and
equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and the sky130A PDK under `$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs: unit benches, the SRAM clock gate and priority benches with their broken copies, the reset X check, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan and scan checks, the scan shift simulation, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make place` | synthesis, floorplan with scan swap, chain stitching and placement (about 1.5 minutes) |
| `make final gds` | clock trees, routing, the scripted ECO round and the GDS (about 5 minutes) |
| `make signoff` | the whole sign-off of the final layout, recorded in runs/signoff.csv, then the project's clock, hold-buffer, reset X and scan checks (about 50 minutes) |
| `make handoff` | the hand-off set in `build/esw/handoff_set/` with its manifest and integration check |
| `make risk-report port-report pin-table spare-table` | the known-risk analyses, the margins at the ports, the pin table and the spare groups of the integration notes |
| `make power-report` | the sign-off's power run broken down by class, domain and SRAM |

## Release 1.1

Release 1.1 takes release 1.0 through its first round of recovery. What changed:

- Power 88.7 mW on the bench workload at tt, 35.1% below 1.0. Each SRAM is clocked through a gate only in a cycle
  that reads or writes it, and the counters, the ingress staging, chain and header registers and the queue end
  record sit behind clock gates in the RTL (5,065 of 9,465 `core_clk` registers gated, against 1,961).
- The shift balance of `rmii_ref` and `aon_clk` sits on their own `scan_clk` branches, so it acts in shift only:
  `rmii_ref` reaches its registers 1.4 ns earlier at ss and `aon_clk` 1.6 ns earlier, and both now meet the 3.5 ns
  insertion limit. The RMII receive pins carry at most one small delay cell (223 cells in 1.0), and RMII transmit
  setup at ss keeps 2.25 ns (0.86 ns in 1.0).
- Hold repair pads only the ends that miss its margin: hold buffers 0.79% of the area (2.50% in 1.0).
- 129 spare-cell groups for metal-only changes, listed with their positions in the integration notes.
- The Liberty models carry no derate or uncertainty, so the top's derate applies once to every arc, and the
  integration check clocks its wrapper with the block's insertion and fails on any violation at ss, tt or ff.
- New checks: the SRAM clock gate bench, the priority bench for a surviving mutant, and the power breakdown
  (`make power-report`).

Open in this release: clock insertion at ss in `core_clk` and `axi_clk`, as listed in
[signoff/pending](signoff/pending). Known weaknesses that no check fails: the SRAMs have typical views only, so every
figure through them is an estimate; DRC ran without the density rules; setup slack at ss (0.74 ns) and hold slack at
ff (0.056 ns) are smaller than in 1.0; a derate on a model's check arc moves the block's tree and its data path
together, so the models read up to 0.45 ns of setup and 0.70 ns of hold more than the block has at ss (the
integration notes say which ports to time flat); the models leave out the output exceptions; in shift the domain
means lie 0.47 ns apart at ss, since the scan branches are balanced on placement estimates; two mutants of each draw
survive without a test (specification, *Test*).

To rebuild it from a clean checkout: `make signoff`, then `make handoff`. Release 1.0 stays buildable from its commit.

## Release 1.0

Release 1.0 (commit 39aa9d3) delivered the block at full size: the RTL and its testbench, both modes' constraints,
the flow from synthesis to GDS with its scripted ECO round, and the hand-off set that `make handoff` builds (GDS with
the SRAMs merged, the scan-inserted netlist and chain description, the abstract, Liberty and SPEF at ss, tt and ff,
both modes' constraints, the hold-buffer breakdown, the pin table and port margins). Open then: clock insertion at
ss in every domain.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `esw.sv` is the top |
| `tb/` | top-level testbench, reference model and bus models; `tb/unit/` unit benches; `tb/models/` SRAM cycle models |
| `tests/cases/` | benches of the project's own checks (reset X, scan shift, SRAM clock gate) and the priority bench |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout scripts by stage |
| `scripts/` | flow helpers and the project's own checks |
| `tools/` | everything that names the four team tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/`, `runs/` | documents and run records |
