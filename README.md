# esw: eight-port Ethernet switch with TC10 sleep and wake

`esw` is the zonal gateway's Ethernet switch block. Seven RMII MACs (100BASE-T1 PHYs, 50 MHz reference) and a 32-bit
valid/ready host port share a store-and-forward buffer of six 512x32 SRAMs; one 256x32 SRAM holds cell links and
descriptors for sixteen queues, two more hold a 256-entry learning address table. A sleep and wake unit on the 1 MHz
always-on clock runs the TC10 sleep handshake with each PHY and forwards wake events through per-source maps. An
AXI4-Lite slave holds configuration, wake maps and 32 port counters. The block is built flat in sky130 (sky130_fd_sc_hd,
sky130 SRAM macros), with full scan in 16 chains. It is an 83.3 MHz part (`core_clk` 12.000 ns) that is also sold at
75 MHz (13.333 ns): one layout, signed off at both speed grades. It comes in two outlines from the same RTL, benches
and scripts: release 2.1's, fixed at RTL freeze (die 6.81 mm2), and release 3.0's compact derivative (die 5.09 mm2)
on a floorplan of its own, for a gateway with less room for the switch. `make` builds the first and
`make OUTLINE=compact` the second. From release 4.0 both are timed, repaired and handed off at five corners, for the vehicle's
range of -40 C to 100 C.

| release 2.1's outline (3,189 x 2,135 um) | compact outline (2,765 x 1,841 um) |
|---|---|
| ![Routed layout, release 2.1's outline](doc/images/esw_layout.png) | ![Routed layout, compact outline](doc/images/esw_c_layout.png) |

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the
notes for the top level are in [doc/integration.rst](doc/integration.rst). Runs that decided something are recorded
in [runs/](runs/README.rst).

## Status

Release 4.2 is commit dabd110. It mends three RTL faults (admission that followed the `phy_sleep` pin rather than
the supervisor's SLEEP state, an AXI access taken without a handshake when the master is reset, and a lookup
assertion that looked back across a core reset), holds the SRAM address and mask pins to 0.5 ns of slew, and judges
and balances `core_clk` against `axi_clk` on their latest sinks, as insertion is defined. Both outlines were laid out
again. The release run signoff15 ([runs/signoff15.rst](runs/signoff15.rst)) built both from a clean checkout of
dabd110, and every figure of release 4.2 below comes from it.

- Release 2.1's outline (final DEF `e057eaf5183e`): `signoff/esw.toml` and `signoff/esw83.toml` give **SIGNOFF PASS**
  (29 checks each, recorded).
- Compact outline (final DEF `f0ea0c3a39af`): `signoff/esw_c.toml` and `signoff/esw_c83.toml` give **SIGNOFF PASS**
  (29 checks each, recorded).
- `--release` was not run on any configuration: the sign-off command writes the record and applies the release bars
  only in separate runs, and the four recorded runs took the time of this release run.

Since release 4.2 the block has one bench more and nothing else: the pending-reset bench (commit 1616655, see
[After release 4.2](#after-release-42-the-pending-reset-bench)). The RTL, constraints and layouts are release 4.2's,
so its figures stand; the sign-off function checks at 75 MHz were run again with the new bench in run pending1
([runs/pending1.rst](runs/pending1.rst)).

The misses stand in [signoff/pending](signoff/pending) with their figures and causes. They are the project's own
targets, which the sign-off command does not judge:

| item | release 2.1's outline | compact outline |
|---|---|---|
| clock insertion, 3.5 ns, ss 100 C / ss -40 C | `core_clk` 4.830 / 5.646, `axi_clk` 5.060 / 5.590, `rmii_ref` 4.141 / 4.909 ns | `core_clk` 4.890 / 5.787, `axi_clk` 5.119 / 5.750, `rmii_ref` 3.475 / 3.958 ns |
| insertion no later than release 4.0's, compact `axi_clk` no later than release 3.0's 4.279 ns | later in every domain at both slow corners | later in every domain at both slow corners; `axi_clk` 5.119 ns |
| skew, 0.6 ns in each domain at every corner | met (`core_clk` 0.558 ns at ss -40 C) | `core_clk` **0.626 ns** at ss -40 C (three attempts in run r42) |

Met now and no longer listed: the compact hold in `shift` at ff (release 4.1: -0.025 ns) and the compact receive
hold buffers (30 cells on 27 of 28 pins against 57 in release 2.1's outline). The project's clock report fails on
the misses above, so `make signoff` ends with an error in both outlines, and the block is not signed off until
those pass: every sign-off configuration passes, and the listed misses are the project's own clock targets.

| release | commit | release run | verdict |
|---|---|---|---|
| 4.2, compact outline | dabd110 | signoff15 ([runs/signoff15.rst](runs/signoff15.rst)) | five corners; `signoff/esw_c.toml` and `signoff/esw_c83.toml` SIGNOFF PASS (29 each, recorded); `--release` not run; `make OUTLINE=compact handoff` passes at five corners at both grades (at most 3 ps optimistic) and rejects its three broken inputs; insertion and `core_clk` skew at ss -40 C listed |
| 4.2, release 2.1's outline | dabd110 | signoff15 | five corners; `signoff/esw.toml` and `signoff/esw83.toml` SIGNOFF PASS (29 each, recorded); `--release` not run; `make handoff` passes at five corners at both grades (at most 3 ps optimistic) and rejects its three broken inputs; insertion listed |
| 4.1, compact outline | 69ab55b | signoff14 ([runs/signoff14.rst](runs/signoff14.rst)) | five corners; `signoff/esw_c.toml` and `signoff/esw_c83.toml`: SIGNOFF FAIL (28 of 29 each, recorded) on hold in `shift` at ff, listed after the run; `--release` not run; `make OUTLINE=compact handoff` passes at five corners at both grades and rejects its three broken inputs; insertion and the receive hold buffers listed |
| 4.1, release 2.1's outline | 69ab55b | signoff14 | five corners; `signoff/esw.toml` SIGNOFF PASS (29, recorded); `signoff/esw83.toml` SIGNOFF FAIL (28 of 29, recorded) on the stale power row alone, `--release` SIGNOFF PASS (30) from 36ec394 on the same build; `--release` of `signoff/esw.toml` not run; `make handoff` passes at five corners at both grades (at most 4 ps optimistic) and rejects its three broken inputs; insertion listed |
| 4.0, compact outline | b1b01bb | signoff13 ([runs/signoff13.rst](runs/signoff13.rst)) | five corners; `signoff/esw_c.toml` and `signoff/esw_c83.toml`: SIGNOFF PASS (29 each, recorded), `--release` SIGNOFF PASS (30 each); `make OUTLINE=compact handoff` passes at five corners at both grades; insertion, `core_clk` skew at ss -40 C, `axi_clk` against release 3.0 and the receive hold buffers listed |
| 4.0, release 2.1's outline | b1b01bb | signoff13 | five corners; `signoff/esw.toml` SIGNOFF PASS (29, recorded, run alone after its routing check ran out of memory), `--release` SIGNOFF PASS (30); `signoff/esw83.toml` SIGNOFF OPEN (power at 83.3 MHz listed), `--release` SIGNOFF FAIL on the listed power goal (29 passed), since the release bar admits nothing open; `make handoff` passes at five corners at both grades; insertion and `rmii_ref` skew at ss -40 C listed |
| 3.0, compact outline | 5ab23f3 | signoff12 ([runs/signoff12.rst](runs/signoff12.rst)) | `signoff/esw_c.toml` and `signoff/esw_c83.toml` on the one database: SIGNOFF PASS (29 checks each, recorded), `--release` SIGNOFF PASS (30 each); `make OUTLINE=compact handoff` passes at ss, tt and ff at both grades; insertion at ss in `core_clk` and `axi_clk` listed; the receive hold-buffer target not met |
| 3.0, release 2.1's outline | 5ab23f3 | signoff12 | release 2.1's layout byte for byte; `signoff/esw.toml` and `signoff/esw83.toml`: SIGNOFF PASS (29 each, recorded), `--release` SIGNOFF PASS (30 each); `make handoff` passes at ss, tt and ff at both grades; insertion at ss listed |
| 2.1 | 888bf40 | signoff10 ([runs/signoff10.rst](runs/signoff10.rst)) | `signoff/esw.toml` and `signoff/esw83.toml` on the one database: SIGNOFF PASS (29 checks each, recorded; the 75 MHz run repeated alone after its routing check was killed for lack of memory), `--release` SIGNOFF PASS (30 each); `make handoff` passes at ss, tt and ff at both grades; insertion at ss listed |
| 2.0 | 8029148 | signoff9 ([runs/signoff9.rst](runs/signoff9.rst)) | `signoff/esw.toml` and `signoff/esw83.toml` on the one database: SIGNOFF PASS (29 checks each, recorded), `--release` SIGNOFF PASS (30 each); `make handoff` passes at ss, tt and ff at both grades; insertion at ss and the registers unit bench listed |
| 1.2 | efdca52 | signoff8 ([runs/signoff8.rst](runs/signoff8.rst)) | `signoff/esw.toml` and `signoff/esw_eco.toml`: SIGNOFF PASS (recorded), `--release` SIGNOFF PASS (30 and 31 checks); `make eco-handoff` passes at ss, tt and ff; insertion at ss listed |
| 1.1 | cd2fffd | signoff7 ([runs/signoff7.rst](runs/signoff7.rst)) | SIGNOFF PASS (29 checks, recorded), `--release` SIGNOFF PASS (30); `make handoff` passes; insertion at ss listed |
| 1.0 | 39aa9d3 | signoff6 ([runs/signoff6.rst](runs/signoff6.rst)) | SIGNOFF PASS, `--release` SIGNOFF PASS; insertion at ss listed |

## After release 4.2: the pending-reset bench

A copy of `esw_queue_status` whose request registers lose their reset passed every test. Those registers are the
pending flags that the sleep unit reads through a synchronizer; without the reset, flags set before a core reset
stay set through it, and a request window opened during the reset is aborted, where the interface allows none
(*Reset of one domain alone*, `core_rst_n`: no frame is pending for any port, so windows are not aborted). The
top-level testbench never opens a sleep window while the core domain is in reset, so no output showed it.

- `tests/cases/esw_pending_reset_tb.sv` queues three host broadcasts of 1,000 bytes for every MAC, checks that a
  request window opened while they wait is aborted on all seven PHYs and that no frame was refused, drops
  `core_rst_n` while every MAC sends its first frame with the other two still queued, and opens request windows in
  the reset: each must end in SLEEP with no abort. After the reset a frame in an open window must abort it again. It
  reads only pins and registers.
- `make pending-reset-test` runs it on the RTL, and `make pending-reset-test-mutant` on the copy without the reset,
  which it rejects for an abort on each PHY 4.3 us after the request. Both are in `make test`. Given a copy of the
  bench without the windows in the reset, the mutant target fails ("the bench passed the mutated pending flags").
- It is a sign-off extra bench in all four configurations, so coverage and mutants count it. With it, run pending1
  gives mutants 28 of 30 and 19 of 20 in control, as before: it catches none of the drawn mutants that the other
  benches miss. Lines 98.1%, branches 97.4%.

Weaknesses: the bench runs with one seed; it passed four-state on the synthesized and placed netlists of the CI
flow, but the sign-off's gate-level check, which needs the routed layout, was not run again. A probe of random start states found that from some starts the design is not reset in simulation: where the
synchronized core reset starts low, registers with an asynchronous reset behind a clock gate see no reset edge, and
a queue keeps a count it started with (the new bench failed from 2 of 10 starts in the simulator's two-state mode,
the top-level testbench's `registers` run from 2 of 8, the clock-stop bench from 1 of 10). Silicon's reset acts on
the level, so this is a start-state effect of simulation. The benches run four-state in the simulator and from zeros
in the sign-off's RTL runs, and pass there. From a random start the design's own assertions also fire before the
first reset has acted, where the synchronized reset starts high.

## Release 4.2: three RTL mends, the SRAM pin slew and the core/axi pair on latest sinks

Release 4.2 changes the RTL, the constraints' reading in the flow and two clock and slew rules, and lays out both
outlines again on new masks. The pins, pin sides, clocks, modes, ports, grades, outlines and corners are those of
release 4.1.

- Sleep admission: the core's synchronizer `u_phy_sleep_sync` took the `phy_sleep` pins, so a frame was refused
  whenever the pin was high, even with the supervisor in IDLE, during an acknowledge window (which then ran on to
  SLEEP instead of being aborted) and during an aon reset. It now takes the supervisors' SLEEP registers (aon_clk,
  low in an aon reset), under the bound of the other aon-to-core levels. `make sleep-admission-test` runs the three
  cases and rejects a copy with the old input.
- AXI handshake: the slave raised ready in IDLE and took address and data at the next edge whether or not the
  valids were still high, so a master reset between the two edges gave a register access without a handshake and
  tripped the slave's own assertion. It now takes a transfer only at an edge with valid and ready both high, and its
  assertions hold for a master in reset. `make axi-handshake-test` cuts writes and reads at three points of the
  cycle at either grade and rejects the old slave.
- Lookup assertion: the latency assertion of `esw_lookup` looked seven cycles back with `$past` across a core reset,
  and failed after a reset 0 to 2 cycles after a frame's second word. It and the queue manager's spacing assertion
  now count from the end of the reset; `make reset-lookup-test` sweeps the reset from 0 to 8 cycles for a host and
  a MAC frame and rejects the old assertion.
- SRAM address and mask pins: held to the constraints' 1.5 ns until now (1.03 and 1.10 ns reached at ss -40 C), where
  the macros' tables end at 0.04 ns. The run-time copy of their Liberty now keeps the library's default of 0.5 ns on
  those pins, the flow repairs the nets to it, and sign-off reads the same copy, so its electrical check holds them
  there at every corner (it failed 103 pins on release 4.1's flow). Figures through the macros stay estimates.
- `core_clk` against `axi_clk`: judged on the means until now, where the specification defines insertion as the
  latest sink (on latest sinks release 4.1 had 0.359 and 0.539 ns, and 0.430 ns compact). The clock report now
  compares the latest sinks, and the tree step and the ECO round pad `axi_clk` in front of its clock mux's
  functional input until its latest sink lies within 0.2 ns of `core_clk`'s at every repair corner. `scan_clk` no
  longer passes that padding.
- Constraints on extracted wires: the port budgets pick their reference register when the constraints are read, and
  the flow read them before the SPEF, so in `shift` it timed the tester's AXI inputs 0.07 ns too kindly at ff. The
  flow now reads both modes again after each extraction, and the compact hold in `shift` is met.

| | release 4.1 (signoff14) | release 4.2 (signoff15) |
|---|---|---|
| `core_clk` against `axi_clk`, latest sinks, worst corner | 0.539 ns (release 2.1's, ss -40 C), 0.430 ns (compact) | 0.230 ns (both, ss 100 C) |
| SRAM address and mask slew at ss -40 C, worst pin | 1.03 ns, 1.10 ns (held to 1.5) | 0.347 ns, 0.389 ns (held to 0.5) |
| compact hold in `shift` at ff -40 C | -0.025 ns | +0.012 ns |
| compact receive hold buffers | 48 cells on 28 pins | 30 on 27 pins |
| setup at 83.3 MHz, ss -40 C | +0.372, +0.287 ns (compact) | +0.252, +0.159 ns (compact) |

| release 2.1's outline, 4.2 (4.1 in brackets) | limit | ss 100 C | ss -40 C | tt 25 C | ff -40 C | ff 100 C | status |
|---|---|---|---|---|---|---|---|
| setup, func, 75 / 83.3 MHz | no violation | +2.099 / +0.917 (+2.294 / +1.122) | +1.197 / +0.252 (+1.047 / +0.372) | +3.641 / +3.081 | +4.200 / +3.641 | +4.188 / +3.628 | met |
| setup, shift | no violation | +15.449 | +14.290 | +16.933 | +17.462 | +17.430 | met |
| hold, func (both grades) | no violation | +0.361 | +0.083 (+0.059) | +0.155 | +0.080 | +0.078 | met |
| hold, shift | no violation | +0.361 | +0.167 | +0.139 | +0.039 (+0.059) | +0.062 | met |
| receive pins, least hold at the register (`make hold-report`) | no violation | +0.845 | +0.172 | +0.904 | +0.607 | +0.620 | met |
| `core_clk` insertion (latest sink) | 3.5 ns | 4.830 (5.039) | 5.646 (5.907) | 2.640 | 1.735 | 1.762 | over at both slow corners (listed) |
| `axi_clk` insertion | 3.5 ns | 5.060 (4.680) | 5.590 (5.368) | 2.753 | 1.821 | 1.892 | over at both slow corners (listed) |
| `rmii_ref` insertion | 3.5 ns | 4.141 (3.986) | 4.909 (4.678) | 2.241 | 1.474 | 1.495 | over at both slow corners (listed) |
| `aon_clk` insertion | 3.5 ns | 2.200 | 2.483 | 1.226 | 0.827 | 0.845 | met |
| skew, `core_clk` / `axi_clk` | 0.6 ns | 0.499 / 0.097 | 0.558 / 0.134 | 0.257 / 0.056 | 0.174 / 0.044 | 0.188 / 0.042 | met |
| skew, `rmii_ref` / `aon_clk` | 0.6 ns | 0.436 / 0.021 | 0.553 (0.369) / 0.028 | 0.216 / 0.013 | 0.137 / 0.011 | 0.143 / 0.010 | met |
| `core_clk` against `axi_clk`, latest sinks | 0.3 ns | 0.230 (0.359) | 0.056 (0.539) | 0.113 | 0.086 | 0.130 | met |

| compact outline, 4.2 (4.1 in brackets) | limit | ss 100 C | ss -40 C | tt 25 C | ff -40 C | ff 100 C | status |
|---|---|---|---|---|---|---|---|
| setup, func, 75 / 83.3 MHz | no violation | +0.910 / +0.350 (+1.268) | +0.916 / +0.159 (+0.287) | +2.983 / +2.423 | +3.763 / +3.203 | +3.713 / +3.153 | met |
| setup, shift | no violation | +14.246 | +14.423 | +16.267 | +17.022 | +16.952 | met |
| hold, func (both grades) | no violation | +0.450 | +0.127 | +0.162 | +0.075 | +0.086 | met |
| hold, shift | no violation | +0.311 | +0.231 | +0.066 | +0.012 (-0.025) | +0.025 (-0.022) | met |
| receive pins, least hold at the register (`make hold-report`) | no violation | +0.825 | +0.180 | +0.456 | +0.262 | +0.272 | met |
| `core_clk` insertion (latest sink) | 3.5 ns | 4.890 (5.075) | 5.787 (6.077) | 2.628 | 1.715 | 1.746 | over at both slow corners (listed) |
| `axi_clk` insertion | 3.5 ns, no later than 3.0 (4.279) at ss 100 C | 5.119 (4.986) | 5.750 (5.647) | 2.763 | 1.799 | 1.862 | later than 3.0, over 3.5 ns (listed) |
| `rmii_ref` insertion | 3.5 ns | 3.475 | 3.958 | 1.869 | 1.225 | 1.252 | over at ss -40 C (listed) |
| `aon_clk` insertion | 3.5 ns | 2.424 | 2.796 | 1.325 | 0.881 | 0.894 | met |
| skew, `core_clk` / `axi_clk` | 0.6 ns | 0.525 / 0.067 | **0.626** (0.563) / 0.094 | 0.228 / 0.033 | 0.139 / 0.023 | 0.161 / 0.021 | `core_clk` over at ss -40 C (listed) |
| skew, `rmii_ref` / `aon_clk` | 0.6 ns | 0.289 / 0.071 | 0.250 / 0.082 | 0.148 / 0.049 | 0.099 / 0.038 | 0.108 / 0.037 | met |
| `core_clk` against `axi_clk`, latest sinks | 0.3 ns | 0.230 | 0.037 (0.430) | 0.135 | 0.083 | 0.116 | met |

| other targets | limit | release 2.1's outline, 75 / 83.3 MHz | compact, 75 / 83.3 MHz | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 each, recorded | SIGNOFF PASS, 29 each, recorded | met in both outlines (recorded runs; `--release` not run) |
| power on the workload (tt) | 92.4 mW at 83.3 MHz | 84.74 / 87.42 mW (4.1: 84.37 / 87.01) | 83.45 / 86.05 mW (4.1: 83.86 / 86.48) | met |
| static IR drop per rail | 1.5% | 0.29% / 0.30% | 0.27% / 0.28% | met |
| standard-cell area, spares included | at most 765,200 um2 | 759,356 um2 (4.1: 758,770) | 757,917 um2 (4.1: 756,357) | met |
| hold buffers by class | under 8% | 1.006% (scan 0.197, I/O 0.152, macro 0, cross-domain 0.001, within-domain 0.656) | 1.208% (scan 0.034, I/O 0.195, macro 0, cross-domain 0.009, within-domain 0.969) | met |
| receive hold buffers (compact) | no more cells than release 2.1's outline | 57 on 28 pins | 30 on 27 of 28 pins (4.1: 48 on 28) | met |
| SRAM address and mask slew | 0.5 ns (the macro library's default) | 0.347 ns at ss -40 C at most | 0.389 ns at ss -40 C at most | met |
| router violations, DRC and LVS (sky130A decks) | clean | 0; DRC no marker (density not checked); LVS passes | the same | met |
| crossings, equivalence, scan shift, reset X | as the limits | pass; 16 chains; XCHECK PASS | the same | met |
| bench, mutants, coverage | as the limits | ingress 3,066.3 / 3,335 Mb/s; mutants 93.3%, control 95.0%; lines 98.1%, branches 97.4% | the same RTL and benches | met |
| hand-off sets and integration check | five corners, both grades; rejects its three broken inputs | passes at five corners at both grades, at most 3 ps optimistic; rejects the three | the same | met |

The opposite-edge paths (the half-cycle SRAM reads, `make duty-paths` at 83.3 MHz with the clock unit's duty cycle
in their uncertainty) keep +1.333 ns in release 2.1's outline and **+0.251 ns** in the compact one at ss -40 C
(+1.514 and +0.291 ns at ss 100 C; release 4.1: +1.637 and +0.958 ns at ss -40 C). The compact figure is the read of
buffer bank 2's high macro (`dout1[30]`), and the margin lost there was not traced in this release; like every
figure through the macros it rests on their typical view. The 75 MHz grade's opposite-edge paths were not run.

### Open in release 4.2 and known weaknesses

Open, as listed in [signoff/pending](signoff/pending): clock insertion at both slow corners in both outlines and
against releases 4.0 and 3.0, and the compact `core_clk` skew at ss -40 C (0.626 ns). Not run: `--release` on every
configuration.

Known weaknesses that no check fails: the compact opposite-edge read keeps +0.251 ns at ss -40 C at 83.3 MHz and
the compact setup at 83.3 MHz +0.159 ns; the least hold slack is +0.012 ns (compact, `shift`, ff -40 C); the
`axi_clk` mean now lies 0.15 to 0.49 ns after `core_clk`'s (the pair is balanced on its latest sinks), so paths
between the two see up to about 0.8 ns of clock difference, which the sign-off timing checks path by path; the three
new benches run with one seed, the reset-during-lookup bench sees the fault only through the design's own assertion,
and the AXI bench watches the slave through hierarchical names; none of the three is a sign-off extra bench, since
the netlist runs would not find those names; the SRAMs have typical views only, so every figure through them is an
estimate at every corner; DRC ran without the density rules; the weaknesses of the earlier releases below hold.

### Release note

Release 4.2 changes the RTL (three mends) and lays out both outlines again on new masks. The pins, pin sides,
clocks, modes, ports, grades, outlines and corners are those of release 4.1. `axi_clk`'s insertion moves later and
`core_clk`'s earlier, so a top must balance to the integration notes' new table. A frame for a port whose PHY raises
`phy_sleep` outside the supervisor's SLEEP state is now admitted, and an AXI master reset in the middle of an offer
no longer reaches a register.

## Release 4.1: power and clock margins at five corners

Release 4.0 closed setup and hold at five corners but left release 2.1's outline over its power goal at 83.3 MHz,
two trees over 0.6 ns of skew at ss -40 C, and a `make signoff` that ran out of memory on the 48 GB machine. Release
4.1 took these back at their causes (run records [runs/meas2.rst](runs/meas2.rst), [runs/clk1.rst](runs/clk1.rst)).

- Measurement first (meas2): the register clock pins and the clock network were 40.7 of the 45.2 mW outside the SRAMs.
  By register group, the queue manager's per-queue counts, heads and tails (480 registers) and its reference counts
  (576 registers) loaded on every cycle and changed on about one cycle in a hundred. Stage by stage, the cold skew
  came from heavily loaded, slow-edged stages (ratio 1.21 to 1.31 from ss 100 C to ss -40 C) on the late side of a
  tree against light stages (1.00 to 1.10) on the early side.
- RTL: 16 clock gates, one for each queue's records, and 24, one for each group of eight cells' reference counts,
  with exact enables from the queue's and the cell's events (specification, *Clocks and resets*). Equivalence of the
  RTL with both final netlists passes; the locked benches pass unchanged; a checker bound into the frame-path unit
  bench compares every enable with the events and rejects an enable held open (`make queue-gate-check
  queue-gate-mutants`). Synthesis gives 44,473 cells (44,029). The registered grant of the grade stays out.
- Clock trees (clk1): with the gated RTL the tree builder left clkbuf_4 and clkbuf_8 stages on loads up to 0.17 pF.
  Release 2.1's outline now resizes such stages after the tree is built, and the compact outline builds its trees
  of clkbuf_8 and clkbuf_16 only. A tighter slew aim for the builder made every tree later and was dropped.
- `make signoff` runs release 2.1's two configurations one after the other, and the compact pair side by side.

| power at 83.3 MHz by class (mW, tt, bench workload, `make power-report`) | release 2.1's outline, 4.0 | 4.1 | compact, 4.0 | 4.1 |
|---|---|---|---|---|
| SRAM (45.0 of it the specification's 5 mW a macro) | 47.22 | 47.22 | 47.22 | 47.22 |
| register clock pins | 24.65 | 20.49 | 24.64 | 20.49 |
| clock network | 16.07 | 14.68 | 15.72 | 14.32 |
| combinational logic | 3.13 | 3.26 | 3.18 | 3.13 |
| register data, hold cells, leakage | 1.34 | 1.36 | 1.33 | 1.32 |
| total | 92.42 | 87.01 | 92.09 | 86.48 |

| release 2.1's outline, 4.1 (4.0 in brackets) | limit | ss 100 C | ss -40 C | tt 25 C | ff -40 C | ff 100 C | status |
|---|---|---|---|---|---|---|---|
| setup, func, 75 / 83.3 MHz | no violation | +2.294 / +1.122 (+2.272 / +1.128) | +1.047 / +0.372 (+1.525 / +0.344) | +3.752 / +3.193 (+3.702 / +3.142) | +4.258 / +3.699 (+4.268 / +3.708) | +4.247 / +3.687 (+4.306 / +3.746) | met |
| setup, shift | no violation | +15.634 (+15.590) | +15.168 (+14.855) | +17.029 (+16.978) | +17.512 (+17.523) | +17.481 (+17.540) | met |
| hold, func (both grades) | no violation | +0.416 (+0.432) | +0.059 (+0.097) | +0.186 (+0.194) | +0.088 (+0.097) | +0.106 (+0.094) | met |
| hold, shift | no violation | +0.357 (+0.393) | +0.336 (+0.337) | +0.152 (+0.194) | +0.059 (+0.094) | +0.082 (+0.094) | met |
| receive pins, least hold at the register (`make hold-report`) | no violation | +0.808 (+0.455) | +0.078 (+0.134) | +0.710 (+0.311) | +0.525 (+0.207) | +0.477 (+0.155) | met |
| `core_clk` insertion (latest sink) | 3.5 ns | 5.039 (4.582) | 5.907 (5.205) | 2.744 (2.484) | 1.809 (1.644) | 1.832 (1.689) | over at both slow corners, later than 4.0 (listed) |
| `axi_clk` insertion | 3.5 ns | 4.680 (4.283) | 5.368 (4.741) | 2.566 (2.345) | 1.693 (1.556) | 1.729 (1.612) | over at both slow corners, later than 4.0 (listed) |
| `rmii_ref` insertion | 3.5 ns | 3.986 (3.518) | 4.678 (4.152) | 2.161 (1.926) | 1.419 (1.262) | 1.433 (1.299) | over at both slow corners, later than 4.0 (listed) |
| `aon_clk` insertion | 3.5 ns | 2.242 (2.220) | 2.534 (2.505) | 1.244 (1.224) | 0.839 (0.822) | 0.856 (0.841) | met; later than 4.0 |
| skew, `core_clk` / `axi_clk` | 0.6 ns | 0.502 / 0.102 | 0.570 / 0.130 | 0.246 / 0.060 | 0.155 / 0.046 | 0.164 / 0.044 | met |
| skew, `rmii_ref` / `aon_clk` | 0.6 ns | 0.357 / 0.020 | 0.369 (0.660) / 0.025 | 0.181 / 0.016 | 0.118 / 0.013 | 0.124 / 0.012 | met |
| `core_clk` against `axi_clk`, means | 0.3 ns | 0.122 (0.126) | 0.243 (0.285) | 0.067 | 0.051 | 0.036 | met |

| compact outline, 4.1 (4.0 in brackets) | limit | ss 100 C | ss -40 C | tt 25 C | ff -40 C | ff 100 C | status |
|---|---|---|---|---|---|---|---|
| setup, func, 75 / 83.3 MHz | no violation | +1.819 / +1.268 | +1.403 / +0.287 (+0.294) | +3.460 / +2.900 | +4.079 / +3.519 | +4.092 / +3.532 | met |
| setup, shift | no violation | +15.237 | +15.169 | +16.786 | +17.359 | +17.344 | met |
| hold, func (both grades) | no violation | +0.469 | +0.085 (+0.064) | +0.185 | +0.090 (+0.060) | +0.100 (+0.061) | met |
| hold, shift | no violation | +0.195 | +0.128 | +0.012 (+0.109) | **-0.025** (+0.029) | **-0.022** (+0.036) | not met at both fast corners (listed) |
| receive pins, least hold at the register (`make hold-report`) | no violation | +0.441 | +0.121 | +0.175 | +0.079 | +0.050 | met |
| `core_clk` insertion (latest sink) | 3.5 ns | 5.075 (4.723) | 6.077 (5.569) | 2.760 (2.549) | 1.818 (1.665) | 1.861 (1.732) | over at both slow corners, later than 4.0 and 3.0 (listed) |
| `axi_clk` insertion | 3.5 ns, no later than 3.0 (4.279) at ss 100 C | 4.986 (4.519) | 5.647 (5.070) | 2.718 (2.468) | 1.793 (1.628) | 1.840 (1.681) | later than 3.0 and 4.0 (listed) |
| `rmii_ref` insertion | 3.5 ns | 3.302 (3.231) | 3.751 (3.560) | 1.794 (1.739) | 1.184 (1.157) | 1.216 (1.196) | over at ss -40 C, later than 4.0 (listed) |
| `aon_clk` insertion | 3.5 ns | 2.401 (2.162) | 2.759 (2.422) | 1.320 (1.192) | 0.883 (0.800) | 0.897 (0.820) | met; later than 4.0 |
| skew, `core_clk` / `axi_clk` | 0.6 ns | 0.417 / 0.069 | 0.563 (0.665) / 0.089 | 0.214 / 0.046 | 0.142 / 0.037 | 0.172 / 0.036 | met |
| skew, `rmii_ref` / `aon_clk` | 0.6 ns | 0.297 / 0.074 | 0.330 / 0.089 | 0.153 / 0.054 | 0.103 / 0.043 | 0.113 / 0.041 | met |
| `core_clk` against `axi_clk`, means | 0.3 ns | 0.091 | 0.130 (0.148) | 0.052 | 0.043 | 0.074 | met |

| other targets | limit | release 2.1's outline, 75 / 83.3 MHz | compact, 75 / 83.3 MHz | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | 75 MHz: SIGNOFF PASS, 29, recorded. 83.3 MHz: SIGNOFF FAIL, 28 of 29, recorded, on release 4.0's pending power row with nothing under it; `--release` SIGNOFF PASS (30) | SIGNOFF FAIL, 28 of 29 each (slack: hold in `shift` at ff), recorded | release 2.1's outline 75 MHz met, 83.3 MHz signed off with `--release` (the recorded run failed on the stale row alone); compact not met (listed) |
| power on the workload (tt) | 92.4 mW at 83.3 MHz, aim 92.2 | 84.37 / 87.01 mW (4.0: 89.24 / 92.42) | 83.86 / 86.48 mW (4.0: 88.89 / 92.09) | met in both |
| static IR drop per rail | 1.5% | 0.29% / 0.30% | 0.27% / 0.28% | met |
| standard-cell area, spares included | at most 765,200 um2 | 758,770 um2 (4.0: 755,739) | 756,357 um2 (4.0: 747,971) | met |
| hold buffers by class | under 8% | 0.891% (scan 0.064, I/O 0.139, macro 0, cross-domain 0, within-domain 0.687) | 0.780% (scan 0.045, I/O 0.192, macro 0, cross-domain 0, within-domain 0.543) | met |
| receive hold buffers (compact) | no more cells than release 2.1's outline | 42 delay cells on 28 pins (4.0: 29) | 48 on 28 pins (4.0: 38 on 26) | compact not met (listed) |
| router violations, DRC and LVS (sky130A decks) | clean | 0; DRC no marker (density not checked); LVS passes | the same | met |
| crossings, equivalence, scan shift, reset X | as the limits | pass; 16 chains; XCHECK PASS | the same | met |
| bench, mutants, coverage | as the limits | ingress 3,066.3 / 3,335 Mb/s; mutants 93.3%, control 95.0%; lines 98.3%, branches 97.6% | the same RTL and benches | met |
| hand-off sets and integration check | five corners, both grades; rejects its three broken inputs | passes at five corners at both grades, at most 4 ps optimistic; rejects the three | passes at five corners at both grades, at most 5 ps optimistic; rejects the three | met |

The opposite-edge paths (the half-cycle SRAM reads, `make duty-paths` with the duty-cycle budget in their
uncertainty) keep +1.637 ns in release 2.1's outline and +0.958 ns in the compact one at ss -40 C at 83.3 MHz
(+1.799 and +1.329 ns at ss 100 C; +2.197 and +1.518 ns at ss -40 C at 75 MHz).

What moved, and why: both layouts are new, since the RTL changed. Every clock tree is later than release 4.0's,
`core_clk` by 0.35 to 0.5 ns at the slow corners, because the gated queue records and reference counts sit one stage
deeper and the builder balances the rest of the tree to them; `axi_clk` follows `core_clk`. A top balanced to
release 4.0's trees must be balanced again to the insertion figures above (integration notes).

### Open in release 4.1 and known weaknesses

Open, as listed in [signoff/pending](signoff/pending): compact hold in `shift` at both fast corners (the flow's
ECO round read +0.08 ns on these AXI inputs where sign-off reads -0.025 ns, and the cause of the difference was not
found in this release), clock insertion at both slow corners and against release 4.0's in every domain, the compact
`axi_clk` against release 3.0, and the compact receive hold buffers (48 cells against 42; the one-cell-per-pin sizing
and a move of the `rmii_ref` scan branch were not attempted in this release).

Known weaknesses that no check fails: compact hold in `shift` at tt keeps +0.012 ns; the least func hold is +0.085 ns
(compact, ss -40 C); release 2.1's `core_clk` skew at ss 100 C is 0.502 ns, 2 ps over the tree's hot budget; the
compact opposite-edge buffer read keeps +0.958 ns at ss -40 C at 83.3 MHz; the SRAMs have typical views only, so
every figure through them is an estimate at every corner; power rests on the SRAMs' fixed 5 mW; the tree builder
redraws the trees on small changes of the netlist; DRC ran without the density rules; the weaknesses of the earlier
releases below hold for both outlines.

### Release note

Release 4.1 changes the RTL (40 clock gates in the queue manager) and lays out both outlines again on new masks. The
pins, pin sides, clocks, modes, ports, grades, outlines and corners are those of release 4.0. Power at 83.3 MHz falls
by about 6 mW, and skew is within 0.6 ns at every corner, but every clock tree is later than release 4.0's, so the
hand-off sets' insertion figures change and a top must rebalance to them. The compact outline fails hold in `shift`
at the fast corners by 25 ps on the tester's AXI inputs, and the miss is listed.

## Release 4.0: the temperature range

The gateway runs in the vehicle from -40 C, and at 1.60 V the kit's slow cells are slower cold than hot. Releases up
to 3.0 were timed at three corners only (ss 100 C, tt 25 C and ff -40 C). From release 4.0 every configuration of
both outlines is timed, repaired and handed off at five corners, which the Makefile's corner table (`CORNERS`)
gives to the flow, the constraints, the checks and the hand-off. The specification derives the budgets at -40 C
(*Temperature range*).

| corner | cells | extraction | what it is for |
|---|---|---|---|
| `ss_100C_1v60` | slow, 1.60 V, 100 C | maximum RC | setup and hold |
| `ss_n40C_1v60` | slow, 1.60 V, -40 C | maximum RC | setup, where most arcs are slowest, and the receive pins' hold in func |
| `tt_025C_1v80` | typical, 1.80 V, 25 C | nominal RC | hold, power, IR drop |
| `ff_n40C_1v95` | fast, 1.95 V, -40 C | minimum RC | hold |
| `ff_100C_1v95` | fast, 1.95 V, 100 C | minimum RC | hold, where about half of the fast arcs are fastest |

Timed unchanged at the new corners, release 3.0's layouts missed setup at 83.3 MHz at ss -40 C by 1.299 ns
(release 2.1's outline) and 0.932 ns (compact), release 2.1's receive pins missed hold by 0.246 ns, and the
compact shift hold missed at ff 100 C by 0.003 ns (run record [runs/meas1.rst](runs/meas1.rst)). What changed
(run record [runs/temp1.rst](runs/temp1.rst), runs t1 to t20):

- Limits: each of the four configurations lists the five corners; nothing else in them changed.
- Flow: the repair after global routing, after detailed routing and in the ECO round times both slow and both fast
  corners, setup with no margin. The tree step keeps ss 100 C and ff -40 C, since its repair at ss -40 C on
  placement estimates cost power that the 83.3 MHz goal cannot pay. The ECO round sizes the receive delay cells
  against every corner, gives slack over 0.4 ns at the slow corners back as smaller cells (the test trees and SRAM
  drivers left alone), delays early clock subtrees only where a domain can be closed at both slow corners, holds
  `core_clk` against `axi_clk` at both slow corners, and repairs slew and capacitance with 10% in hand.
- Release 2.1's outline drops the trunk wide rule, as the compact outline did in release 3.0: its routed trees are
  0.2 to 0.28 ns earlier at ss 100 C.
- No RTL change: sizing and buffering close setup at ss -40 C at 83.3 MHz in both outlines, so the RTL fallback of
  the grade was not used.
- Checks and hand-off: the clock, hold-buffer and risk reports run at every corner, the path classes and
  opposite-edge paths at each slow corner, and the hand-off set holds late and early models and parasitics of
  each corner, with its integration check at all five at both grades.

| worst slack, ns, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C | release 3.0 unchanged (meas1) | release 4.0 (signoff13) |
|---|---|---|
| release 2.1's outline, setup at 83.3 MHz, func | +0.662 / **-1.299** / +3.116 / +3.683 / +3.704 | +1.128 / +0.344 / +3.142 / +3.708 / +3.746 |
| release 2.1's outline, setup at 75 MHz, func | +1.955 / **-0.006** / +3.676 / +4.243 / +4.264 | +2.272 / +1.525 / +3.702 / +4.268 / +4.306 |
| release 2.1's outline, hold, func | +0.202 / **-0.246** / +0.199 / +0.071 / +0.095 | +0.432 / +0.097 / +0.194 / +0.097 / +0.094 |
| release 2.1's outline, hold, shift | +0.400 / +0.296 / +0.199 / +0.080 / +0.088 | +0.393 / +0.337 / +0.194 / +0.094 / +0.094 |
| compact, setup at 83.3 MHz, func | +1.109 / **-0.932** / +3.105 / +3.635 / +3.632 | +0.961 / +0.294 / +2.809 / +3.464 / +3.450 |
| compact, setup at 75 MHz, func | +1.959 / +0.361 / +3.665 / +4.195 / +4.191 | +1.613 / +0.946 / +3.369 / +4.024 / +4.010 |
| compact, hold, func | +0.336 / +0.042 / +0.185 / +0.086 / +0.103 | +0.401 / +0.064 / +0.163 / +0.060 / +0.061 |
| compact, hold, shift | +0.246 / +0.166 / +0.107 / +0.031 / **-0.003** | +0.370 / +0.149 / +0.109 / +0.029 / +0.036 |

Setup counts register, input, output and recovery checks, hold the hold and removal checks, each with the 5% OCV on
the corner's own extraction. Shift setup keeps more than 13 ns at every corner in both outlines.

### Targets at five corners

Each row gives ss 100 C, ss -40 C, tt 25 C, ff -40 C and ff 100 C, with both grades where they differ (75 / 83.3 MHz).
Setup and hold come from the sign-off command, the clock figures from `make clock-report`, on the one database of
each outline (signoff13).

| release 2.1's outline | limit | ss 100 C | ss -40 C | tt 25 C | ff -40 C | ff 100 C | status |
|---|---|---|---|---|---|---|---|
| setup, func, 75 / 83.3 MHz | no violation | +2.272 / +1.128 | +1.525 / +0.344 | +3.702 / +3.142 | +4.268 / +3.708 | +4.306 / +3.746 | met |
| setup, shift | no violation | +15.590 | +14.855 | +16.978 | +17.523 | +17.540 | met |
| hold, func (both grades) | no violation | +0.432 | +0.097 | +0.194 | +0.097 | +0.094 | met |
| hold, shift | no violation | +0.393 | +0.337 | +0.194 | +0.094 | +0.094 | met |
| receive pins, least hold at the register (`make hold-report`) | no violation | +0.455 | +0.134 | +0.311 | +0.207 | +0.155 | met |
| `core_clk` insertion (latest sink) | 3.5 ns | 4.582 | 5.205 | 2.484 | 1.644 | 1.689 | over at both slow corners (listed) |
| `axi_clk` insertion | 3.5 ns | 4.283 | 4.741 | 2.345 | 1.556 | 1.612 | over at both slow corners (listed) |
| `rmii_ref` insertion | 3.5 ns | 3.518 | 4.152 | 1.926 | 1.262 | 1.299 | over at both slow corners (listed) |
| `aon_clk` insertion | 3.5 ns | 2.220 | 2.505 | 1.224 | 0.822 | 0.841 | met |
| skew, `core_clk` / `axi_clk` | 0.6 ns | 0.558 / 0.051 | 0.497 / 0.072 | 0.268 / 0.024 | 0.173 / 0.020 | 0.200 / 0.019 | met |
| skew, `rmii_ref` / `aon_clk` | 0.6 ns | 0.333 / 0.020 | **0.660** / 0.028 | 0.200 / 0.013 | 0.123 / 0.011 | 0.119 / 0.010 | `rmii_ref` over at ss -40 C (listed) |
| `core_clk` against `axi_clk`, means | 0.3 ns | 0.126 | 0.285 | 0.066 | 0.038 | 0.019 | met |

| compact outline | limit | ss 100 C | ss -40 C | tt 25 C | ff -40 C | ff 100 C | status |
|---|---|---|---|---|---|---|---|
| setup, func, 75 / 83.3 MHz | no violation | +1.613 / +0.961 | +0.946 / +0.294 | +3.369 / +2.809 | +4.024 / +3.464 | +4.010 / +3.450 | met |
| setup, shift | no violation | +14.969 | +13.373 | +16.664 | +17.288 | +17.252 | met |
| hold, func (both grades) | no violation | +0.401 | +0.064 | +0.163 | +0.060 | +0.061 | met |
| hold, shift | no violation | +0.370 | +0.149 | +0.109 | +0.029 | +0.036 | met |
| receive pins, least hold at the register (`make hold-report`) | no violation | +0.422 | +0.093 | +0.239 | +0.130 | +0.101 | met |
| `core_clk` insertion (latest sink) | 3.5 ns, or no later than 3.0 (4.742) at ss 100 C | 4.723 | 5.569 | 2.549 | 1.665 | 1.732 | no later than 3.0; over 3.5 ns at both slow corners (listed) |
| `axi_clk` insertion | 3.5 ns, or no later than 3.0 (4.279) at ss 100 C | 4.519 | 5.070 | 2.468 | 1.628 | 1.681 | later than 3.0 and over 3.5 ns (listed) |
| `rmii_ref` insertion | 3.5 ns | 3.231 | **3.560** | 1.739 | 1.157 | 1.196 | over at ss -40 C (listed) |
| `aon_clk` insertion | 3.5 ns | 2.162 | 2.422 | 1.192 | 0.800 | 0.820 | met |
| skew, `core_clk` / `axi_clk` | 0.6 ns | 0.487 / 0.057 | **0.665** / 0.071 | 0.232 / 0.031 | 0.148 / 0.028 | 0.198 / 0.026 | `core_clk` over at ss -40 C (listed) |
| skew, `rmii_ref` / `aon_clk` | 0.6 ns | 0.331 / 0.039 | 0.419 / 0.049 | 0.167 / 0.026 | 0.117 / 0.021 | 0.109 / 0.020 | met |
| `core_clk` against `axi_clk`, means | 0.3 ns | 0.028 | 0.148 | 0.025 | 0.022 | 0.048 | met |

The receive pins' hold is least at ss -40 C in func, where the `rmii_ref` tree slows more than the data path from
the pin, and at the fast corners in shift, where the tester's budget follows `core_clk`'s mean. The paths between
opposite edges of `core_clk` (the half-cycle SRAM reads) keep +1.327 ns in release 2.1's outline (address table,
low macro) and +0.742 ns in the compact one (buffer, high macros) at ss -40 C at 83.3 MHz, with the clock unit's
45% to 55% duty cycle in their uncertainty (`make duty-paths`; +1.815 and +1.021 ns at ss 100 C).

| other targets (specification) | limit | release 2.1's outline, 75 / 83.3 MHz | compact, 75 / 83.3 MHz | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | 75 MHz: SIGNOFF PASS, 29, recorded; `--release` PASS, 30. 83.3 MHz: SIGNOFF OPEN on power | SIGNOFF PASS, 29 each, recorded; `--release` PASS, 30 each | compact met; release 2.1's outline at 83.3 MHz open |
| power on the workload (tt) | 92.4 mW at 83.3 MHz | 89.24 / 92.42 mW (estimate: SRAMs at 5 mW each) | 88.89 / 92.09 mW | compact met; release 2.1's outline over by 0.016 mW (listed) |
| static IR drop per rail | 1.5% | 0.31% / 0.32% | 0.28% / 0.29% | met |
| standard-cell area, spares included | at most 765,200 um2 | 755,739 um2 (3.0: 736,645) | 747,971 um2 (3.0: 731,271) | met |
| die area | 6,809,537 um2 fixed; compact at most 5,100,000 um2 | 6,809,537 um2 | 5,090,845 um2 | met |
| hold buffers by class | under 8% | 0.757% (scan 0.027, I/O 0.113, macro 0, cross-domain 0, within-domain 0.618) | 0.904% (scan 0.206, I/O 0.199, macro 0, cross-domain 0.002, within-domain 0.497) | met |
| receive hold buffers (compact) | no more than release 2.1's | 29 delay cells on 28 pins | 38 cells on 26 of 28 pins | compact not met (listed) |
| clock pin slew at tt | 150 ps | 137 ps | 144 ps | met |
| slew, capacitance, fanout at every corner | as the limits | 0 pins over; SRAM address slew 1.03 ns at ss -40 C | 0 pins over; 1.10 ns at ss -40 C | met |
| signal routing layers, router violations | met1 to met4 | met1 to met4, 0 | met1 to met4, 0 | met |
| DRC and LVS (sky130A decks) | clean | DRC no marker (density not checked); LVS passes | the same | met |
| crossings, equivalence, scan shift, reset X | as the limits | pass; 16 chains; XCHECK PASS | the same | met |
| bench, mutants, coverage | as the limits | ingress 3,066.3 / 3,335 Mb/s; mutants 93.3%, control 95.0%; lines 98.3%, branches 97.6% | the same RTL and benches | met |
| hand-off models against flat timing | no model slack above flat by over 20 ps, every corner, both grades | at most 4 ps above flat at every corner, both grades | at most 4 ps above flat at every corner, both grades | met |

### Clocks when cold

Every tree is 10 to 20% later at ss -40 C than at ss 100 C, and branches through heavily loaded stages slow by about
a fifth where light ones slow by a tenth, so a tree balanced hot spreads when cold. Dropping the trunk wide rule
brings release 2.1's `core_clk`, `axi_clk` and `rmii_ref` 0.17 to 0.28 ns earlier than release 3.0 at ss 100 C (`core_clk` 4.582
against 4.756 ns, `rmii_ref` 3.518 against 3.793 ns), but no tree of eleven to twelve stages meets 3.5 ns when
cold. The ECO round's balance buffer on `axi_clk` keeps `core_clk` against `axi_clk` within 0.3 ns at ss -40 C
(0.285 and 0.148 ns), and costs the compact `axi_clk` 0.24 ns at ss 100 C against release 3.0. The trees of the
release flow were first read at ss -40 C in this run: run t19 of temp1 had `rmii_ref` skew at 0.537 ns in release
2.1's outline and `core_clk` skew at 0.625 ns in the compact one, and the release flow (t20's, which repairs setup
with no margin after the tree step and saved power) redraws both.

| power by class at 83.3 MHz (mW, tt, bench workload, `make power-report`) | release 2.1's outline, 3.0 | 4.0 | compact, 3.0 | 4.0 |
|---|---|---|---|---|
| SRAM (45.0 of it the specification's 5 mW a macro) | 47.22 | 47.22 | 47.22 | 47.22 |
| register clock pins | 24.65 | 24.65 | 24.64 | 24.64 |
| clock network | 16.05 | 16.07 | 15.40 | 15.72 |
| combinational logic | 3.05 | 3.13 | 3.06 | 3.18 |
| register data, hold cells, leakage | 1.37 | 1.34 | 1.32 | 1.33 |
| total | 92.34 | 92.42 | 91.64 | 92.09 |

Release 4.0 spends 0.08 mW in release 2.1's outline and 0.45 mW in the compact one on closing the cold corner:
rebuffering and slew repair in the logic, and clock nets routed around the new cells. Release 2.1's outline gets
back about 0.02 mW from its trunk without the wide rule (temp1, t18), and still ends 0.016 mW over the goal.

### Open in release 4.0 and known weaknesses

Open, as listed in [signoff/pending](signoff/pending): power at 83.3 MHz in release 2.1's outline (92.416 mW against
92.4; the next step is the RTL change the specification names for the grade), clock insertion at both slow corners,
`rmii_ref` skew at ss -40 C in release 2.1's outline and `core_clk` skew at ss -40 C in the compact one, the
compact `axi_clk` against release 3.0, and the compact receive hold buffers.

Known weaknesses that no check fails: the least hold slack is +0.029 ns (compact, shift, ff -40 C) and the
least func hold +0.060 ns (compact, ff -40 C); setup at 83.3 MHz at ss -40 C keeps +0.294 ns (compact) and
+0.344 ns; maximum RC is paired with -40 C, which is pessimistic for setup; the SRAMs have typical views only, so
every figure through them is an estimate at every corner; power rests on the SRAMs' fixed 5 mW; the tree builder
redraws the trees on small changes of the netlist, so any ECO must be judged again at both slow corners; the flow times the opposite-edge paths at 50%, so its power recovery gave back part of their margin, and the compact buffer read keeps 0.742 ns at ss -40 C at 83.3 MHz (1.425 ns in release 3.0's layout, meas1); DRC ran
without the density rules; the weaknesses of release 2.1 below hold for both outlines.

### Release note

Release 4.0 is the first release timed over the vehicle's range. Releases 1.0 to 3.0 were timed at three corners
only (ss 100 C, tt 25 C and ff -40 C). Timed at ss -40 C, release 3.0's layouts miss setup at 83.3 MHz in both
outlines, and release 2.1's outline misses it at 75 MHz and misses receive hold (run meas1); their hand-off sets
hold no model of ss -40 C or ff 100 C. A top that runs cold should take release 4.0's layouts and hand-off sets.
Both outlines were laid out again on new masks; the RTL, pins, pin sides, clocks, modes, ports, grades and outlines
are those of release 3.0, and the hand-off sets now carry late and early models and parasitics of each of the five
corners (file names by corner, see the integration notes).

## Release 3.0: the compact derivative

The figures of this section and the next ones were timed at three corners (ss 100 C, tt 25 C and ff -40 C);
release 4.0 replaces both layouts. Release 3.0 adds the compact outline: the same RTL, benches, grades, clocks, modes, ports, pin sides, clock entry,
macros and corners as release 2.1, on a floorplan of its own, signed off at both grades on one layout with
`signoff/esw_c.toml` (75 MHz) and `signoff/esw_c83.toml` (83.3 MHz). Release 2.1's outline stays a product and is
built from the same main. The floorplan is in the specification (*Floorplan of the compact outline*), the
integrator's view in the integration notes, and the runs that decided it in
[runs/compact1.rst](runs/compact1.rst) (floorplan study) and [runs/compact2.rst](runs/compact2.rst) (clock trees).

| outline | release 2.1's | compact |
|---|---|---|
| die | 3,189.18 x 2,135.20 um (6,809,537 um2) | 2,764.60 x 1,841.44 um (5,090,845 um2, limit 5,100,000) |
| aspect | 1.5:1 | 1.5:1, chosen from 1.3, 1.4 and 1.5 by the floorplan study |
| utilization at the floorplan | 43.8% | 58.7% |
| buffer | three rows of two, east | three rows of two, north-east, 100-um row channels |
| 256x32 macros | a column 700 um from the west edge | the north-west corner, with channels on every side |
| MACs | no region, transmit halves up to 2.2 mm from `rmii_ref` | one block in the southwest, every `rmii_ref` sink within 1.35 mm |

What changed in the flow, for the compact outline only (release 2.1's final DEF stays `b480a3bb99fc`):

- Floorplan: `OUTLINE=compact` takes the core size, the macro places, pins and regions from `flow/compact/`
  and its settings from the Makefile's compact section.
- Guide regions are closed to every cell outside their group, so a region now takes the combinational cells that
  only its members drive or that only drive its members, and is released after global placement. With registers
  alone the placed wire length doubled; with the cones, 849 nets leave the MAC block and global routing ends with 99
  tracks of overflow (release 2.1: 72).
- Clock trees: no wide rule on the trunk, which made the routed `core_clk` 0.19 ns later on this floorplan; the ECO
  round delays SRAM clock pins that lie more than the skew limit before the latest sink (four pins).

| target (specification) | limit | compact, 75 / 83.3 MHz (signoff11) | release 2.1, 75 / 83.3 MHz | status, compact |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | every check passes, 29 each (signoff11); SIGNOFF PASS recorded, `--release` PASS, 30 each (signoff12) | SIGNOFF PASS | met |
| die area | at most 5,100,000 um2 | 5,090,845 um2 | 6,809,537 um2 (its own limit) | met |
| setup, ss, both modes | no violation | +1.959 / +1.109 ns | +1.955 / +0.662 ns | met |
| opposite-edge paths, 45% to 55% `core_clk` (half-cycle read) | no violation | +2.200 / +1.640 ns | +2.488 / +1.928 ns | met |
| hold at ss, tt and ff, both modes | no violation | +0.031 ns (shift, ff, `rmii_rx_er[4]`); func +0.086 ns at ff | +0.071 ns | met |
| hold buffers by class | under 8% | 0.750% (scan 0.151, I/O 0.161, macro 0, cross-domain 0, within-domain 0.438) | 0.828% (I/O 0.100) | met |
| receive hold buffers | no more than 2.1's, fewer where the earlier tree allows | 26 small cells on 28 pins, I/O class 0.161% | 24, I/O class 0.100% | not met (compact2) |
| clock insertion at ss | `rmii_ref`, `aon_clk` 3.5 ns; `core_clk`, `axi_clk` 3.5 ns or no later than 2.1 | `core_clk` 4.742, `axi_clk` 4.279, `rmii_ref` 3.224, `aon_clk` 2.151 ns | 4.756, 4.525, 3.794, 2.315 ns | `rmii_ref`, `aon_clk` met; `core_clk`, `axi_clk` no later than 2.1, over 3.5 ns (listed) |
| clock skew per domain, ss / tt / ff | 0.6 ns | 0.572 / 0.296 / 0.179 ns (`core_clk`) | 0.468 / 0.238 / 0.156 ns | met |
| `core_clk` against `axi_clk` mean | 0.3 ns | 0.135 / 0.058 / 0.032 ns at ss / tt / ff | 0.087 / 0.038 / 0.024 ns | met |
| power on the workload (tt) | 92.4 mW at 83.3 MHz | 88.48 / 91.64 mW (estimate: SRAMs at 5 mW each) | 89.17 / 92.34 mW | met |
| static IR drop per rail | 1.5% | 0.28% / 0.29% | 0.31% / 0.32% | met |
| standard-cell area, spares included | at most 765,200 um2 | 731,271 um2 | 736,645 um2 | met |
| signal routing layers, router violations | met1 to met4 | met1 to met4, 0 | the same | met |
| DRC and LVS (sky130A decks) | clean | DRC no marker (density not checked); LVS passes | the same | met |
| crossings, equivalence, scan shift, reset X | as the limits | 10 of 10, 6 of 6, 16 chains pass, XCHECK PASS | the same | met |
| bench, mutants, coverage | as the limits | the same RTL and benches as release 2.1 | | met |

| clocks, `make clock-report` (ns): insertion (latest), skew | ss | tt | ff |
|---|---|---|---|
| `core_clk` | 4.742, 0.572 | 2.556, 0.296 | 1.662, 0.179 |
| `axi_clk` | 4.279, 0.062 | 2.346, 0.040 | 1.551, 0.030 |
| `rmii_ref` | 3.224, 0.328 | 1.742, 0.171 | 1.159, 0.120 |
| `aon_clk` | 2.151, 0.037 | 1.185, 0.024 | 0.796, 0.020 |
| receive pins: func hold at the register (`make risk-report`) | +0.39 (2.1: +0.09) | +1.52 (+1.38) | +1.98 (+1.91) |

The receive pins' hold binds in shift at ff, where the tester's budget follows `core_clk`'s mean and the
`rmii_ref` tree is padded on its scan branch to that mean as in release 2.1, so the earlier tree helps only in func.
The transmit pins' output hold at ff (budget -2.5 ns at the pin) needs more delay with the earlier tree, and the
sideband outputs, now beside their pins, need some in shift: the I/O class grows from 0.100% to 0.161%.

| power by class at 83.3 MHz (mW, tt, bench workload, `make power-report`) | release 2.1 | compact |
|---|---|---|
| SRAM (45.0 of it the specification's 5 mW a macro) | 47.22 | 47.22 |
| register clock pins | 24.65 | 24.64 |
| clock network | 16.05 | 15.40 |
| combinational logic | 3.05 | 3.06 |
| register data, hold cells, leakage | 1.37 | 1.32 |
| total | 92.34 | 91.64 |

| congestion after global routing, release 2.1's outline | compact outline |
|---|---|
| ![Congestion, release 2.1's outline](doc/images/esw_congestion.png) | ![Congestion, compact outline](doc/images/esw_c_congestion.png) |

Open in release 3.0: clock insertion at ss in `core_clk` and `axi_clk` in both outlines and in `rmii_ref` in
release 2.1's outline, as listed in [signoff/pending](signoff/pending), and the compact outline's target for the
receive hold buffers. Known weaknesses that no check fails: `core_clk` keeps 14 ps to release 2.1's insertion, and
the tree builder redraws the whole tree on small changes of the placement (compact2), so any change to the compact
floorplan or netlist has to be judged again on the routed tree; hold in shift at ff keeps +0.031 ns at
`rmii_rx_er[4]`; power at 83.3 MHz rests on the SRAMs' fixed 5 mW; the SRAMs have typical views only; DRC ran
without the density rules; and the weaknesses of release 2.1 below hold for both outlines.

## Targets and results of releases 2.0 and 2.1: release 2.1's outline

Release 2.1's layout is release 2.0's byte for byte (run r21c, [runs/duty1.rst](runs/duty1.rst)), so every figure of
the layout is 2.0's, from its release run signoff9 on commit 8029148 and the project's reports on that build. What
2.1 changes are the constraints (the duty cycle), the registers unit bench, and the figures that depend on them,
which come from sign-off of both configurations on 2.0's final database with 2.1's constraints (build duty,
`--only sdc,slack,constrained,exceptions`, and `make duty-paths`). The release run signoff10 on commit 888bf40
repeated them all on the same layout (its final DEF byte for byte).

| target (specification) | limit | 2.0 at 75 / 83.3 MHz (signoff9) | 2.1 at 75 / 83.3 MHz | status 2.1 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks each, recorded; `--release` PASS | SIGNOFF PASS, 29 checks each, recorded; `--release` PASS (signoff10) | met |
| setup, ss 1.60 V 100 C with 5% OCV, both modes | no violation | +1.955 / +0.662 ns (48 of 48 slack items) | +1.955 / +0.662 ns, with the duty-cycle distortion | met |
| opposite-edge paths at ss with a 45% to 55% `core_clk` (half-cycle read) | no violation | not timed (50% duty cycle) | +2.488 / +1.928 ns (`make duty-paths`) | met |
| hold at ss, tt and ff, both modes | no violation | +0.071 ns (func, ff); shift +0.080 ns at ff | the same | met |
| hold buffers by class (I/O, cross-domain, macro, scan) | under 8% of standard-cell area | 0.83% (scan 0.03, I/O 0.10, macro 0, cross-domain 0, within-domain 0.70) | the same layout | met |
| clock skew per domain | 0.6 ns | 0.47 ns (`core_clk`, ss) | the same layout | met |
| clock insertion at ss | 3.5 ns; 2.1: `rmii_ref` within 3.5, `core_clk` and `axi_clk` no later than 2.0 | `core_clk` 4.76, `axi_clk` 4.53, `rmii_ref` 3.79, `aon_clk` 2.32 ns (1.2: 4.86, 4.72, 3.46, 2.34) | the same layout; no tree design beat 2.0's (tree21) | missed in three domains (listed) |
| `core_clk` and `axi_clk` insertion | within 0.3 ns | 0.087 / 0.038 / 0.024 ns at ss / tt / ff | the same layout | met |
| receive hold buffers | fewer than 2.0 | I/O class 0.100%; none or one at each receive pin | the same layout | not met (tree21) |
| clock pin slew at tt (sign-off) | 150 ps | 135 ps | the same layout | met |
| lookup result enqueued after the second header word | 8 core cycles | 6 | the same RTL | met |
| sustained ingress (bench workload) | 3,000 Mb/s; 3,260 Mb/s at 83.3 MHz (goal) | 3,066.3 / 3,335 Mb/s | the same RTL | met |
| power on the workload (tt) | 92.4 mW at 83.3 MHz (goal) | 89.17 / 92.34 mW (estimate: SRAMs at 5 mW each) | the same layout | met |
| static IR drop per rail, 5 mW per active SRAM | 1.5% (the block's half of 3%) | 0.31% / 0.32% | the same layout | met |
| standard-cell area, spares included | at most 765,200 um2 | 736,645 um2 | the same layout | met |
| utilization at the floorplan, outline | 44%, fixed | 43.8%, die 3,189.18 x 2,135.20 um | the same layout | met |
| signal routing layers, router violations | met1 to met4 | met1 to met4, 0 | the same layout | met |
| DRC and LVS (sky130A decks) | clean | DRC no marker (density not checked); LVS passes | the same layout | met |
| crossings, equivalence | as the limits | 10 of 10, 6 of 6 | the same layout | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the priority and clock-stop benches | the same RTL and benches | met |
| coverage | as the limits | lines 98.3%, branches 97.6% | the same RTL and benches | met |
| scan shift, reset X | every chain, no unknown control output | 16 chains pass; reset X passes | the same netlist | met |
| spare-cell grid | 129 groups, all free | 129 groups, all free | the same layout | met |
| unit benches | every one passes | the registers bench fails on `IRQ_TEST` (listed) | every one passes, the registers bench corrected to the interface | met |
| hand-off models against flat timing | no model slack above flat by over 20 ps, every corner, both grades | at most 4 ps above flat at ss, tt and ff | the same, with the edge pairs in both grades' constraints | met |

## Release 2.1

Release 2.1 keeps release 2.0's RTL, grades, limits, outline and layout. What changed:

- Constraints: the chip clock unit's duty cycle at the block's pin is taken as 45% to 55% at both grades, so every
  path between opposite edges of `core_clk` gets 5% of the period on top of its uncertainty (0.60 ns at 12 ns,
  0.67 ns at 13.333 ns); `rmii_ref` takes the RMII reference's 35% to 65%, and `axi_clk` has no such path. The
  hand-off constraints of both grades carry the same, and the integration notes state the requirement on the clock
  unit with the distortion the block tolerates. `make duty-paths` lists the paths by query (run record
  [runs/duty1.rst](runs/duty1.rst)).
- Flow: the layout stages time those paths at 50% (`FLOW_DUTY_CYCLE`). With the distortion in the flow, synthesis
  and placement changed and the tree builder put `core_clk` 0.05 to 1.25 ns later than 2.0 (runs r21d, r21e), while
  no opposite-edge path needs anything of the flow. Sign-off, the checks and the hand-off time the distortion.
- Registers unit bench: corrected to the interface (`IRQ_ENABLE` reads `80ff7f7f` after all ones; `IRQ_TEST` holds
  `irq` high whatever `IRQ_STATUS` holds, is released by a write of 0 and cleared by an axi reset alone). It fails
  on a copy of the RTL without `IRQ_TEST` (14 failures), and `make unit` fails on any failure again.
- `rmii_ref` tree: the builder called for `rmii_ref` alone, trees of our own with a trunk to each half of the MACs,
  and placements that hold the MACs near their pins were judged at the tree step (run record
  [runs/tree21.rst](runs/tree21.rst)). The latest sinks are the transmit halves, 2.2 mm from the pin between the
  centre macro column and the buffer stack, and none of the trees beat 2.0's; the placements that met 3.5 ns at the
  tree step overflowed in global routing at the column. The tree stays as in 2.0.
- Release commands name commits, since a clone carries no tags.

| opposite-edge paths, worst setup slack at ss (ns) | 2.0, 75 MHz | 2.1, 75 MHz | 2.0, 83.3 MHz | 2.1, 83.3 MHz |
|---|---|---|---|---|
| buffer read, low macros (96 ends, `bank[2].low` `dout1[18]`) | +3.154 | +2.488 | +2.528 | +1.928 |
| address table read, low macro (32) | +3.168 | +2.501 | +2.542 | +1.942 |
| buffer read, high macros (96) | +3.515 | +2.849 | +2.889 | +2.289 |
| link memory read (32) | +4.157 | +3.490 | +3.531 | +2.931 |
| address table read, high macro (32) | +4.392 | +3.725 | +3.765 | +3.165 |
| lockup latches of `core_clk`, into `axi_clk` (5) | +3.829 | +3.163 | +3.243 | +2.643 |
| lockup latches of `rmii_ref` (14) | +8.156 | +5.156 | +8.156 | +5.156 |

The block tolerates a `core_clk` distortion of 3.15 ns at 75 MHz and 2.53 ns at 83.3 MHz at ss, both set by the
buffer read, so the clock unit's 0.67 and 0.60 ns leave ample room.

| clocks, `make clock-report` (ns): insertion (latest), skew | ss | tt | ff |
|---|---|---|---|
| `core_clk` | 4.756, 0.468 | 2.587, 0.238 | 1.709, 0.156 |
| `axi_clk` | 4.525, 0.065 | 2.470, 0.028 | 1.633, 0.023 |
| `rmii_ref` | 3.794, 0.464 | 2.028, 0.235 | 1.323, 0.152 |
| `aon_clk` | 2.315, 0.021 | 1.271, 0.014 | 0.849, 0.012 |
| receive pins: hold at the register, hold buffers | +0.09, none or one a pin | +1.38 | +1.91 |

The clock figures are those of 2.0 (signoff9) and of 2.1 (signoff10), whose layout is the same; the receive pins'
figures come from `make risk-report` on the release build of signoff10. The clock network takes 16.05 mW of the 92.34 mW at 83.3 MHz in both.

Open in this release: clock insertion at ss in `core_clk`, `axi_clk` and `rmii_ref`, as listed in
[signoff/pending](signoff/pending), and with it the targets of release 2.1 for `rmii_ref` (3.5 ns) and for fewer
receive hold buffers. Known weaknesses that no check fails: power at 83.3 MHz meets its goal by 0.06 mW, and rests
on the SRAMs' fixed 5 mW; the setup slack at 12 ns (+0.66 ns at ss) is smaller than 1.2's at 75 MHz; the layout
flow times opposite edges at 50%, which holds only while their slack stays far above the distortion; the timer's
pulse-width check uses a 50% waveform; the SRAMs have typical views only, so every figure through them is an
estimate; DRC ran without the density rules; three mutants of each draw survive without a test (specification,
*Test*); the early models' input capacitance is set for a `buf_4` driver, so a stronger top driver on a long input
should be timed flat.

## Release 2.0

Release 2.0 is the 83.3 MHz grade on new masks, with release 1.2's `IRQ_TEST` in the RTL. What changed:

- RTL: `IRQ_ENABLE[31]` `IRQ_TEST` folded into the register file, release 1.2's bench is the locked bench. No other
  RTL change was called for: release 1.2's layout timed at 12 ns shows the specification's deficits, and a layout
  placed and repaired at 12 ns closes every class of path (`make path-classes`, run grade1).

  | worst setup slack at ss, func, 12 ns (ns) | 1.2's layout at 12 ns | 2.0 |
  |---|---|---|
  | all ends | -0.762 | +0.455 (flow's extraction), +0.662 (sign-off) |
  | SRAM clock-gate enables (MAC FIFO pointer through the read arbiter) | -0.762 | +0.671 |
  | buffer read address | -0.354 | +0.971 |
  | buffer write steering | -0.153 | +1.142 |
  | `host_tx_ready`, the port path to watch | +0.630 | +0.992 |
  | host outputs | +3.065 | +3.639 |
  | AXI inputs, AXI outputs and `irq` | +7.004, +7.195 | +6.069, +6.989 |

- Constraints: `SPEED_GRADE` (75 or 83) sets the periods, the setup uncertainties and every bound that follows a
  period (the crossings at 12.000 and 24.000 ns at 83.3 MHz). The flow builds and repairs at 83.3 MHz. The shift
  constraints are the same for both grades.
- Sign-off: `signoff/esw83.toml` with the grade's limits and design description (`design83.json`), the same benches
  and the same layout files as `signoff/esw.toml`. `make signoff` runs both on the one database.
- Clock tree: built without skew on purpose, since the tree builder's reserve for it made `core_clk` 0.5 ns later
  at 12 ns. `core_clk` and `axi_clk` come out 0.10 and 0.19 ns earlier than in 1.2; `rmii_ref` comes out 0.33 ns
  later, over the 3.5 ns limit (run grade1).
- Hand-off: constraints of both grades, one set of late and early models (their arcs do not depend on the period),
  the integration check at ss, tt and ff at both grades, and a manifest that names the stage that made each file and
  a commit that the work tree matches.
- Main no longer carries release 1.2's ECO (its patches, scripts and configuration stay at commit efdca52).

Cost of the grade against 1.2 at 75 MHz: 7,875 um2 of standard cells (1.1%), and 3.6 mW on the workload at
83.3 MHz (0.44 mW at 75 MHz).

| power by class (mW, tt, bench workload, `make power-report`) | 1.1 (trial12), 75 MHz | 2.0, 75 MHz | 2.0, 83.3 MHz |
|---|---|---|---|
| SRAM (45.0 of it the specification's 5 mW a macro) | 47.20 | 47.20 | 47.22 |
| register clock pins | 22.86 | 22.85 | 24.65 |
| clock network | 14.50 | 14.85 | 16.05 |
| combinational logic | 2.84 | 2.93 | 3.05 |
| register data, hold cells, leakage | 1.33 | 1.34 | 1.37 |
| total | 88.72 | 89.17 | 92.34 |

Open in release 2.0: clock insertion at ss in `core_clk`, `axi_clk` and `rmii_ref`, and the registers unit bench,
both as then listed in [signoff/pending](signoff/pending). Known weaknesses that no check fails: power at 83.3 MHz meets
its goal by 0.06 mW, and rests on the SRAMs' fixed 5 mW; the setup slack at 12 ns (+0.66 ns at ss) is smaller than
1.2's at 75 MHz; the `core_clk` duty cycle is taken as 50% and not checked, though the half-cycle SRAM read depends
on it; the SRAMs have typical views only, so every figure through them is an estimate; DRC ran without the density
rules; three mutants of each draw survive without a test (specification, *Test*), of which the bridge's link
acknowledge shows only as an access latency inside the interface's bounds; the early models' input capacitance is
set for a `buf_4` driver, so a stronger top driver on a long input should be timed flat.

## Building and testing

The project needs the installed sign-off command (`signoff`), the synthesis, place-and-route, simulation and
equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and the sky130A PDK under `$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs: unit benches, the queue manager's gate checker with its two broken copies, the SRAM clock gate, priority, clock-stop, sleep-admission, AXI-handshake, reset-during-lookup and pending-reset benches with their broken copies, the reset X check, the sign-off function checks of both grades (lock, design, bench; coverage and mutants once), the flow through placement at 83.3 MHz with its floorplan and scan checks, the scan shift simulation, equivalence of the placed netlist with the RTL, and the early sign-off run at 83.3 MHz; then the compact outline's flow through placement with its floorplan and scan checks and its early sign-off run at 83.3 MHz |
| `make OUTLINE=compact ...` | any target below for the compact outline, in `build/esw_c/`, with `signoff/esw_c.toml` and `signoff/esw_c83.toml` |
| `make place` | synthesis, floorplan with scan swap, chain stitching and placement (about a minute) |
| `make final gds` | clock trees, routing, the flow's ECO round and the GDS (about 5 minutes) |
| `make signoff` | the layout and its GDS, the whole sign-off of both grades, recorded in runs/signoff.csv, then the project's clock, hold-buffer, reset X and scan checks; release 2.1's outline runs its two grades one after the other (about 27 GB each) and the compact outline side by side (about 39 GB together), so that a 48 GB machine holds either (`SIGNOFF_SIDE_BY_SIDE` overrides) |
| `make handoff` | the hand-off set in `build/esw/handoff_set/` with constraints of both grades, late and early models and parasitics of each of the five corners, its integration check at every corner at both grades and its manifest |
| `make integration-check-bad integration-check-nolatency integration-check-nominal` | the integration check on broken views, which it must reject |
| `make path-classes` | the worst setup slack at each slow corner of the path classes that the grade moves (`CLASS_STAGE`, `SPEED_GRADE`) |
| `make duty-paths` | every end timed between opposite edges of a clock, with its slack at each slow corner and its uncertainty (`DUTY_STAGE`, `SPEED_GRADE`) |
| `make clock-report hold-report` | insertion, skew and `core_clk` against `axi_clk` at every corner of the table; the hold buffers by class with the receive pins at every corner |
| `make clock-stages` | each tree stage by stage at both slow corners: cell, load, delay and cold-to-hot ratio on the earliest and latest paths of every domain |
| `make risk-report port-report pin-table spare-table` | the known-risk analyses, the margins at the ports at both grades and every corner, the pin table and the spare groups of the integration notes |
| `make power-report` | the sign-off's power run broken down by class, domain and SRAM (`SIGNOFF_CONFIG` names the grade), with each register's clock-pin power in `power_registers.tsv`, which `scripts/register_groups.py` groups by unit |

Every unit bench must pass. The registers bench checks `IRQ_TEST` as the interface gives it: its read-back, `irq`
held high whatever `IRQ_STATUS` holds, its release by a write of 0, and its clear by an axi reset and by nothing else.

Each release rebuilds from its commit in a clean checkout into an empty build folder (a clone carries no tags):

| release | commands |
|---|---|
| 4.2, both outlines | `git checkout dabd110`, `make signoff` and `make OUTLINE=compact signoff`, then `make handoff` and `make OUTLINE=compact handoff` |
| 4.1, compact outline | `git checkout 69ab55b`, `make OUTLINE=compact signoff`, then `make OUTLINE=compact handoff` |
| 4.1, release 2.1's outline | `git checkout 69ab55b`, `make signoff`, then `make handoff` |
| 4.0, compact outline | `git checkout b1b01bb`, `make OUTLINE=compact signoff`, then `make OUTLINE=compact handoff` |
| 4.0, release 2.1's outline | `git checkout b1b01bb`, `make signoff` (with `signoff run signoff/esw.toml --record` alone if its routing check runs out of memory), then `make handoff` |
| 3.0, compact outline | `git checkout 5ab23f3`, `make OUTLINE=compact signoff`, then `make OUTLINE=compact handoff` |
| 3.0, release 2.1's outline | `git checkout 5ab23f3`, `make signoff`, then `make handoff` |
| 2.1 | `git checkout 888bf40`, `make signoff`, then `make handoff` |
| 2.0 | `git checkout 8029148`, `make signoff`, then `make handoff` |
| 1.2 | `git checkout efdca52`, `make signoff`, then `make eco-handoff` |
| 1.1 | `git checkout cd2fffd`, `make signoff`, then `make handoff` |
| 1.0 | `git checkout 39aa9d3`, `make signoff`, then `make handoff` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `esw.sv` is the top |
| `tb/` | top-level testbench, reference model and bus models; `tb/unit/` unit benches; `tb/models/` SRAM cycle models |
| `tests/cases/` | benches of the project's own checks (reset X, scan shift, SRAM clock gate), the priority, clock-stop, sleep-admission, AXI-handshake, reset-during-lookup and pending-reset benches, and the unit benches' listed misses |
| `constraints/` | SDC for the functional mode of both grades and the scan-shift mode |
| `flow/` | layout scripts by stage; `flow/compact/` the compact outline's macros, pins and regions |
| `scripts/` | flow helpers and the project's own checks |
| `tools/` | everything that names the four team tools |
| `signoff/` | sign-off configurations of both grades for each outline, locked limits and the pending list |
| `doc/`, `runs/` | documents and run records |
