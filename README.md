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

The block is **not signed off**. Release 1.0 is commit 39aa9d3. Its release run, signoff6
([runs/signoff6.rst](runs/signoff6.rst)), ran `make signoff` from a clean checkout of that commit into an empty
build folder: the sign-off command gives **SIGNOFF PASS** (29 checks passed), and the project's hold-buffer, reset X
and scan checks pass. `signoff run signoff/esw.toml --release` on the same build also gives **SIGNOFF PASS** (30 checks passed). The project's
clock report fails on one target, which stands in [signoff/pending](signoff/pending) with its figures and cause:
clock insertion at ss is 4.79 ns for `core_clk` (4.59, 4.87 and 3.92 ns for `axi_clk`, `rmii_ref` and `aon_clk`)
against 3.5 ns. It is met at tt and ff. Three other clock trees were built and routed, and a floorplan with the buffer array in the
south was built to the clock tree; all came out later. The specification's clocking section derives the floor and
says what limits it.

The RTL is frozen at commit cb94ec5 and the outline with it: later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

Figures are from the release run signoff6 and the project's checks on the final layout of commit 39aa9d3, except
where a row names another source.

| target (specification) | limit | measured | status |
|---|---|---|---|
| clock | 75 MHz (13.333 ns) | worst setup slack +1.00 ns over both modes and all corners | met |
| setup, ss 1.60 V 100 C with 5% OCV, both modes | no violation | sign-off slack 48 of 48 items pass | met |
| hold at ss, tt and ff, both modes | no violation | worst hold slack +0.129 ns | met |
| hold buffers by class (I/O, cross-domain, macro, scan) | under 8% of standard-cell area | 2.50% (scan 0.38, I/O 0.42, macro 0, cross-domain 0.00, within-domain 1.71), each buffer classed by the path it repairs | met |
| clock skew per domain | 0.6 ns | 0.39 ns at most (`core_clk`, ss) | met |
| clock insertion | 3.5 ns | `core_clk` 4.79 / 2.58 / 1.70 ns at ss / tt / ff; `rmii_ref` 4.87 ns at ss | missed at ss |
| `core_clk` and `axi_clk` insertion | within 0.3 ns | 0.05 / 0.03 / 0.02 ns at ss / tt / ff | met |
| lookup result enqueued after the second header word | 8 core cycles | 6 (lookup unit bench: 5 to the result, 1 for admission) | met |
| sustained ingress (bench workload) | 3,000 Mb/s | 3,066.3 Mb/s | met |
| static IR drop per rail, 5 mW per active SRAM, fed at the met5 strap ends | 3% | 0.47% on VDD, 0.46% on VSS (8.5 mV worst) | met |
| utilization at the floorplan | 44% | 43.9% (core 3,168.94 x 2,113.44 um, die 3,189.18 x 2,135.20 um) | met |
| signal routing layers | met1 to met4 | met1 to met4, 0 router violations, no global-route edge short of tracks | met |
| cells | about 38,000 (planned) | 45,337 after synthesis at `MAC_FIFO_DEPTH` = 4 | 19% over the estimate |
| DRC and LVS (sky130A decks) | clean | DRC: no marker (density not checked); LVS passes | met |
| mutants | 26 of 30 | 28 of 30, and 17 of 20 in control logic | met |
| power on the workload (typical corner) | none stated | 136.7 mW | recorded |

## Building and testing

The project needs the installed sign-off command (`signoff`), the synthesis, place-and-route, simulation and
equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and the sky130A PDK under `$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs: unit benches, the reset X check, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan and scan checks, the scan shift simulation, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make place` | synthesis, floorplan with scan swap, chain stitching and placement (about 1.5 minutes) |
| `make final gds` | clock trees, routing, the scripted ECO round and the GDS (about 5 minutes) |
| `make signoff` | the whole sign-off of the final layout, recorded in runs/signoff.csv, then the project's clock, hold-buffer, reset X and scan checks (about 50 minutes) |
| `make handoff` | the hand-off set in `build/esw/handoff_set/` with its manifest and integration check |
| `make risk-report port-report pin-table` | the known-risk analyses, the margins at the ports and the pin table of the integration notes |

## Release 1.0

Release 1.0 delivers the block at full size: the RTL and its testbench, both modes' constraints, the flow from
synthesis to GDS with its scripted ECO round, and the hand-off set that `make handoff` builds (GDS with the SRAMs
merged, the scan-inserted netlist and chain description, the abstract, Liberty and SPEF at ss, tt and ff, both
modes' constraints, the hold-buffer breakdown, the pin table and port margins). The top-level owner reads
[doc/integration.rst](doc/integration.rst).

Open in this release: clock insertion at ss misses the specification's 3.5 ns in every domain (`core_clk` 4.79 ns),
as listed in [signoff/pending](signoff/pending). Known weaknesses that no check fails: the SRAMs have typical views
only, so every figure through them is an estimate; DRC ran without the density rules; the RMII receive pins carry
about four times the hold delay that ss needs; the timing models leave out the output exceptions and hold the
block's derates in their checks. The release run, made from a clean checkout of the release commit with
`make signoff` and `signoff run signoff/esw.toml --release`, is recorded in [runs/](runs/README.rst).

To rebuild it from a clean checkout: `make signoff`, then `make handoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `esw.sv` is the top |
| `tb/` | top-level testbench, reference model and bus models; `tb/unit/` unit benches; `tb/models/` SRAM cycle models |
| `tests/cases/` | benches of the project's own checks (reset X, scan shift) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout scripts by stage |
| `scripts/` | flow helpers and the project's own checks |
| `tools/` | everything that names the four team tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/`, `runs/` | documents and run records |
