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
| 1.2 | efdca52 (tag v1.2) | signoff8 ([runs/signoff8.rst](runs/signoff8.rst)) | `signoff/esw.toml` and `signoff/esw_eco.toml`: SIGNOFF PASS (recorded), `--release` SIGNOFF PASS (30 and 31 checks); `make eco-handoff` passes at ss, tt and ff; insertion at ss listed |
| 1.1 | cd2fffd (tag v1.1) | signoff7 ([runs/signoff7.rst](runs/signoff7.rst)) | SIGNOFF PASS (29 checks, recorded), `--release` SIGNOFF PASS (30); `make handoff` passes; insertion at ss listed |
| 1.0 | 39aa9d3 (tag v1.0) | signoff6 ([runs/signoff6.rst](runs/signoff6.rst)) | SIGNOFF PASS, `--release` SIGNOFF PASS; insertion at ss listed |

Release 1.2 adds `IRQ_TEST` (bit 31 of `IRQ_ENABLE`) as a metal-only ECO on the spare cells of 1.1's routed
database, signed off by its own configuration ([signoff/esw_eco.toml](signoff/esw_eco.toml)), with timing models
that carry the block's OCV and an integration check that compares them with flat timing. The release run signoff8
made 1.1's layout and the ECO layout, byte for byte those of the trial runs, from a clean checkout of efdca52 into
an empty build folder: `make signoff` gives **SIGNOFF PASS** on both configurations (recorded in runs/signoff.csv),
`signoff run ... --release` gives **SIGNOFF PASS** on both, and the project's hold-buffer, reset X and scan checks
and the hand-off's integration check pass. The project's clock report fails on the listed insertion at ss. Release
1.1's text follows under its own heading.

The RTL is frozen: a change needs a reason from a report, a review or a failing test. Release 1.1 changed it for the
power report's reason (clock gates of the SRAM wrappers and of the wide core registers). Release 1.2 leaves it and
the flow as they are and patches copies in the build folder (specification, *Release 1.2 ECO*).

## Targets and results

Figures for 1.1 come from its release run signoff7 and the project's reports on the final layout of commit cd2fffd.
Figures for 1.2 come from the trial run trial14 of the ECO configuration and the project's reports on the ECO
layout of commit a232494, which later commits leave unchanged (the release run of 1.2 is named in the status
table; signoff8 repeated them). A row that names another source says so.

| target (specification) | limit | 1.1 (signoff7) | 1.2 (trial14) | status 1.2 |
|---|---|---|---|---|
| clock | 75 MHz (13.333 ns) | worst setup slack +0.743 ns | worst setup slack +0.743 ns | met |
| setup, ss 1.60 V 100 C with 5% OCV, both modes | no violation | 48 of 48 slack items pass | 48 of 48 slack items pass | met |
| hold at ss, tt and ff, both modes | no violation | worst +0.056 ns (shift, ff) | worst +0.056 ns (shift, ff) | met |
| hold buffers by class (I/O, cross-domain, macro, scan) | under 8% of standard-cell area | 0.79% | 0.79% (scan 0.02, I/O 0.12, macro 0, cross-domain 0, within-domain 0.65) | met |
| clock skew per domain | 0.6 ns | 0.50 ns (`core_clk`, ss) | 0.50 ns (`core_clk`, ss); `axi_clk` 0.144 against 0.148 ns | met |
| clock insertion | 3.5 ns | `core_clk` 4.86 / 2.61 / 1.70 ns, `axi_clk` 4.72 / 2.57 / 1.71 ns at ss / tt / ff; `rmii_ref` 3.46 and `aon_clk` 2.34 ns at ss | the same to 0.001 ns | missed at ss in two domains (listed) |
| `core_clk` and `axi_clk` insertion | within 0.3 ns | 0.014 / 0.030 / 0.037 ns at ss / tt / ff (means) | 0.015 / 0.030 / 0.037 ns | met |
| clock pin slew at tt (sign-off) | 150 ps | 136 ps (signoff8, on 1.1's layout) | 136 ps; the IRQ_TEST flop 67 ps | met |
| lookup result enqueued after the second header word | 8 core cycles | 6 (lookup unit bench) | 6 | met |
| sustained ingress (bench workload) | 3,000 Mb/s | 3,066.3 Mb/s | 3,066.3 Mb/s | met |
| static IR drop per rail, 5 mW per active SRAM | 3% | 0.31% on VDD, 0.30% on VSS | 0.31% on VDD, 0.30% on VSS | met |
| power on the workload (tt) | 10% below 1.0's 136.7 mW | 88.7 mW | 88.7 mW | met |
| standard-cell area, spares included | no larger than 1.0's 751,267 um2 | 728,770 um2 | 728,770 um2 (8 spare cells in use) | met |
| utilization at the floorplan | 44% | 43.9% | unchanged outline (die 3,189.18 x 2,135.20 um) | met |
| signal routing layers | met1 to met4 | met1 to met4, 0 router violations | met1 to met4, the ECO on met1 to met3, 0 router violations | met |
| DRC and LVS (sky130A decks) | clean | DRC no marker (density not checked); LVS passes | DRC no marker (density not checked); LVS passes | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 with the priority bench | 28 of 30 and 19 of 20 with the priority and clock-stop benches, on the patched RTL; 27 and 18 with the bench alone | met |
| testbench lock | tb/ equals the locked copy | lock check passes | lock check passes; the patched bench is a build copy | met |
| ECO: cells added, removed, moved, resized | 0 (ECO goals) | | 0, 0, 0, 0 | met |
| ECO: nets rerouted | 19 (ECO goal, specification) | | 19 | met |
| hand-off models against flat timing | no model slack above flat by over 20 ps, every corner | 1.1's models: up to 0.46 ns optimistic at ss (`make integration-check-nominal`) | at most 5 ps above flat; pessimism up to 0.22 ns at ss (`host_rx_data[6]` hold) | met |

| ECO shapes changed, 1.2 against 1.1 (`make eco-layers`) | nwell to li1 | mcon | met1 | via | met2 | via2 | met3 | via3 to met5 |
|---|---|---|---|---|---|---|---|---|
| shapes | 0 | 33 | 704 | 122 | 945 | 119 | 214 | 0 |
| area (um2) | 0 | 0.95 | 343.1 | 2.7 | 345.1 | 4.8 | 1,058.2 | 0 |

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
| `make test` | what CI runs: unit benches, the SRAM clock gate, priority and clock-stop benches with their broken copies, the patched bench of release 1.2 on the patched RTL, the reset X check, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan and scan checks, the scan shift simulation, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make place` | synthesis, floorplan with scan swap, chain stitching and placement (about 1.5 minutes) |
| `make final gds` | clock trees, routing, the scripted ECO round and the GDS (about 5 minutes) |
| `make signoff` | release 1.1's layout, the ECO and its GDS, the whole sign-off of both configurations side by side, recorded in runs/signoff.csv, then the project's clock, hold-buffer, reset X and scan checks on the ECO layout (about an hour) |
| `make eco-layout eco-gds eco-equiv eco-layers` | the ECO on 1.1's final database, its GDS, equivalence of its netlist with the patched RTL, and the layer comparison with 1.1's GDS |
| `make eco-bench eco-bench-netlist eco-bench-old-netlist` | the patched bench on the patched RTL, on the ECO netlist, and on 1.1's netlist, where it must fail |
| `make eco-handoff` | release 1.2's hand-off set in `build/eco/handoff_set/`: `make handoff` on the ECO database, with its manifest and integration check |
| `make integration-check-nominal` | the integration check on 1.1's models without derate, which it must reject as optimistic |
| `make risk-report port-report pin-table spare-table` | the known-risk analyses, the margins at the ports, the pin table and the spare groups of the integration notes |
| `make power-report` | the sign-off's power run broken down by class, domain and SRAM |

## Release 1.2

Release 1.2 is a late functional change made as the specification's change procedure for a released block: a
metal-only ECO on 1.1's routed database. What changed:

- `IRQ_ENABLE[31]` is `IRQ_TEST`, which raises `irq` without an event so that the top can check its interrupt line
  at start-up (interface, *Register map*). It is built from eight spare cells: the flop, mux and buffer of group
  2_13, a NOR, inverter and buffer of group 2_11, and the buffers of groups 1_7 and 0_10. The read-back reuses the
  read multiplexer's term of the constant register that synthesis kept for that bit.
- The ECO is a script ([eco/irq_test.tcl](eco/irq_test.tcl)) that finds every cell and net by query, routes the 19
  nets whose pins changed on met1 to met3 and splices them into 1.1's layout. No cell is added, removed, moved or
  resized; nwell to li1, met4, met5 and the power grid are 1.1's. The spare flop stays off the scan chains, which
  gives up 29 stuck-at faults of the new logic (specification, *Release 1.2 ECO*).
- The flop sits on an `axi_clk` leaf with slew to spare: every leaf by the register bank would have broken the
  150 ps clock pin slew at tt with the new branch (162 ps in the first trial, trial13).
- The RTL and bench changes are patches applied to copies in the build folder. Equivalence proves the ECO netlist
  against the synthesized patched RTL, and the patched bench fails on 1.1's netlist at its `IRQ_TEST` check.
- The hand-off models carry the block's OCV, as a late and an early library at each corner, and the integration
  check times the wrapper flat too. It rejects 1.1's models, which read up to 0.46 ns more slack than flat timing
  at ss, and passes 1.2's, which read at most 5 ps more.
- The clock-stop bench kills the FIFO write-clear survivor of the control draw. The three other survivors change
  nothing a port can show, and the specification says why (*Test*).

Figures before and after: setup +0.743 ns at ss and hold +0.056 ns at ff (shift) in both; `core_clk` insertion
4.859 ns and skew 0.504 ns at ss in both; `axi_clk` insertion 4.718 ns in both, skew 0.148 ns before and 0.144 ns
after. Open in this release: clock insertion at ss in `core_clk` and `axi_clk`, as listed in
[signoff/pending](signoff/pending). Known weaknesses that no check fails: the three mutants without a test, of which
the bridge's link acknowledge shows only as an access latency inside the interface's bounds; the clock-stop bench
catches its mutant only when the clock stops five edges after the reset; the early models' input capacitance is set
for a `buf_4` driver, so a stronger top driver on a long input should be timed flat; the IRQ_TEST logic is checked by
the patched bench and by broken copies of the patch, since no mutant of the sign-off's draw fell in it; the
hand-off manifest of 1.2 names the flow's ECO stage as the GDS's maker, where the ECO's finish session made it. The
weaknesses of 1.1 below stand, but for the models, which no longer need the flat timing of tight ports.

To rebuild it from a clean checkout: `make signoff`, then `make eco-handoff`.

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

To rebuild release 1.1 from a clean checkout of cd2fffd: `make signoff`, then `make handoff`. At later commits `make final gds`
still builds 1.1's layout, byte for byte. Release 1.0 stays buildable from its commit.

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
| `tests/cases/` | benches of the project's own checks (reset X, scan shift, SRAM clock gate) and the priority and clock-stop benches |
| `eco/` | release 1.2's RTL and bench patches, the ECO's edit, routing and finish scripts, and the patched bench's make targets |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout scripts by stage |
| `scripts/` | flow helpers and the project's own checks |
| `tools/` | everything that names the four team tools |
| `signoff/` | sign-off configurations (release 1.1's layout and the ECO's), locked limits and the pending list |
| `doc/`, `runs/` | documents and run records |
