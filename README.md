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

The block is **not signed off**. The last whole sign-off run, signoff4 (runs/signoff4.rst), on the layout of commit
d5f0176, ends SIGNOFF FAIL: 27 checks pass, electrical fails, mutants are open on the pending list, and frozen,
rebuilt, levels, faults and record do not apply. Its electrical failure (one hold buffer in front of a long wire) is mended by the ECO
change of commit 2291fe9; on that layout `signoff run --only electrical,slack,routing` passes. The misses that remain
stand in [signoff/pending](signoff/pending) with their figures:

- mutants: 25 of 30 caught against the bar of 26 (five survivors, each with its cause);
- clock trees (the project's clock report): insertion at ss over 3.5 ns in every domain (`core_clk` 4.79 ns), and
  0.39 ns between `core_clk` and `axi_clk` at ss against 0.3 ns.

Setup and hold pass in both modes at ss, tt and ff on the extracted layout; the testbench passes on the RTL and at
gate level from random and all-ones starts; equivalence, crossings, DRC, LVS and the static drop pass. The RTL is frozen
at commit cb94ec5 and the outline with it: later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures are from sign-off run signoff4 and the project's checks on the layout of commit 2291fe9 (the same netlist
and placement with one more design-rule repair), except where a row names another source.

| target (specification) | limit | measured | status |
|---|---|---|---|
| clock | 75 MHz (13.333 ns) | worst setup slack +1.00 ns over both modes and all corners | met |
| setup, ss 1.60 V 100 C with 5% OCV, both modes | no violation | sign-off slack 48 of 48 items pass | met |
| hold at ss, tt and ff, both modes | no violation | worst hold slack +0.129 ns | met |
| hold buffers by class (I/O, cross-domain, macro, scan) | under 8% of standard-cell area | 2.52% (I/O 2.24, cross-domain 0, macro 0, scan 0.004, other 0.28) | met |
| clock skew per domain | 0.6 ns | 0.39 ns at most (`core_clk`, ss) | met |
| clock insertion | 3.5 ns | `core_clk` 4.79 / 2.90 / 1.70 ns at ss / tt / ff; `rmii_ref` 4.87 ns at ss | missed at ss |
| `core_clk` and `axi_clk` insertion | within 0.3 ns | 0.39 / 0.13 / 0.14 ns at ss / tt / ff | missed at ss |
| lookup result enqueued after the second header word | 8 core cycles | 6 (lookup unit bench: 5 to the result, 1 for admission) | met |
| sustained ingress (bench workload) | 3,000 Mb/s | 3,066.3 Mb/s | met |
| static IR drop per rail, 5 mW per active SRAM, fed at the met5 strap ends | 3% | 0.47% on VDD, 0.46% on VSS (8.5 mV worst) | met |
| utilization at the floorplan | 44% | 43.9% (core 3,168.94 x 2,113.44 um, die 3,189.18 x 2,135.20 um) | met |
| signal routing layers | met1 to met4 | met1 to met4, 0 router violations, no global-route overflow | met |
| cells | about 38,000 (planned) | 45,337 after synthesis at `MAC_FIFO_DEPTH` = 4 | 19% over the estimate |
| DRC and LVS (sky130A decks) | clean | DRC: no marker (density not checked); LVS passes | met |
| power on the workload (typical corner) | none stated | 136.7 mW | recorded |

## Building and testing

The project needs the installed sign-off command (`signoff`), the synthesis, place-and-route, simulation and
equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and the sky130A PDK under `$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs: unit benches, the reset X check, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan and scan checks, the scan shift simulation, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make place` | synthesis, floorplan with scan swap, chain stitching and placement (about 1.5 minutes) |
| `make final gds views` | clock trees, routing, the scripted ECO round, the GDS and the hand-off views (about 5 minutes) |
| `make signoff` | the whole sign-off of the final layout, then the project's own clock, hold-buffer, reset X and scan checks |

Hand-off views are written under `build/esw/handoff/` (LEF, Liberty per corner, SDC per mode) and `build/esw/final/`
(GDS, scan-inserted netlist, SPEF per corner).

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
