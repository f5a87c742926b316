Runs
====

Each run that decided something has a record beside this table. Slack is the worst of the scenes named, in ns;
setup is judged at ss (func), hold at ff. Overflow is global routing's count of tracks over the adjusted capacity,
with the count over the real capacity in brackets. Area is the standard-cell area after the stage, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - tree1
     - clock tree, trial placement
     - +0.004
     - 0
     - -1.720 (shift)
     - 
     - 
     - 
     - tree1.rst
   * - tree2
     - clock tree, trial placement
     - +0.035
     - 0
     - +0.100
     - 
     - 
     - 
     - tree2.rst
   * - tree4
     - clock tree, trial placement
     - +1.474
     - 0
     - +0.101
     - 
     - 
     - 799,790
     - tree2.rst
   * - route1
     - detailed route, trial placement
     - +1.191
     - 0
     - +0.009
     - 1,304 (0)
     - 0
     - 
     - route1.rst
   * - eco1
     - ECO, final database, trial placement
     - +1.190
     - 0
     - +0.140
     - 
     - 0
     - 
     - route1.rst
   * - tree8
     - clock tree, placement with regions
     - +1.718
     - 0
     - +0.101
     - 
     - 
     - 
     - tree6.rst
   * - route2
     - global route failed (GRT-0116), placement with regions
     - 
     - 
     - 
     - 175,670 (42,780 edges short of real tracks)
     - 
     - 
     - route3.rst
   * - tree9
     - clock tree, present netlist without regions (scratch)
     - +0.725
     - 0
     - +0.101
     - 
     - 
     - 
     - tree9.rst
   * - route3
     - detailed route stopped, present netlist without regions (scratch)
     - +0.119 (global route)
     - 0
     - +0.097 (global route)
     - 5,154 tracks over 115% (1,106 edges short)
     - 4,059
     - 
     - route3.rst
   * - tree10
     - clock tree, column at the north edge
     - +1.491
     - 0
     - +0.101
     - 
     - 
     - 
     - tree10.rst
   * - floorplan2
     - global route after the clock tree, column north, no MAC region
     - 
     - 
     - 
     - 43 (0)
     - 
     - 
     - floorplan2.rst
   * - final1
     - final database, views, GDS
     - +1.366
     - 0
     - +0.128
     - 43 (0)
     - 0
     - 
     - final1.rst
   * - signoff1
     - whole sign-off, stopped in DRC
     - slack passed
     - 0
     - slack passed
     - 
     - not run
     - 
     - signoff1.rst
   * - signoff2
     - whole sign-off
     - +1.188 (ss)
     - 0
     - +0.108
     - 43 (0)
     - 7 (npc.2)
     - 752,520
     - signoff2.rst
   * - signoff3
     - whole sign-off, stopped in DRC
     - slack passed
     - 0
     - slack passed
     - 
     - not run
     - 748,185
     - signoff3.rst
   * - signoff4
     - whole sign-off, with --record
     - +1.000
     - 0
     - +0.129
     - 0
     - 0
     - 751,367
     - signoff4.rst
   * - tree11
     - final, trunk to taps and tree builder below
     - +0.901
     - 0
     - +0.140
     - 78 (0)
     - 0
     - 
     - tree11.rst
   * - tree12
     - final, tree laid out by the flow
     - +1.071
     - 0
     - +0.132
     - 74 (0)
     - 0
     - 
     - tree12.rst
   * - tree13
     - final, gate copies on the stock tree
     - +1.022
     - 0
     - +0.134
     - 170 (0)
     - 0
     - 
     - tree13.rst
   * - eco2
     - final, core_clk and axi_clk balanced on routed wires
     - +0.860
     - 0
     - +0.142
     - 164 (0)
     - 0
     - 
     - eco2.rst
   * - signoff5
     - whole sign-off, SIGNOFF PASS; own clock report fails on insertion at ss
     - +1.000
     - 0
     - +0.129
     - 164 (0)
     - 0
     - 751,270
     - signoff5.rst
   * - signoff6
     - release run from a clean checkout, SIGNOFF PASS; own clock report fails on insertion at ss
     - +1.000
     - 0
     - +0.129
     - 164 (0)
     - 0
     - 751,267
     - signoff6.rst
   * - tree14
     - clock tree, buffer array against the south edge
     - +0.984
     - 0
     - +0.100
     - 
     - 
     - 
     - tree14.rst
   * - r12
     - final, SRAM clocks gated by access, shift balance on the scan branch
     - +0.462
     - 0
     - +0.137
     - 
     - 0
     - 761,031
     - r12.rst
   * - r13
     - final, sizing with the setup slack (not kept)
     - +0.222
     - 0
     - +0.138
     - 
     - 0
     - 758,132
     - r13.rst
   * - r15
     - ECO round of r14, RMII receive hold rebuilt
     - 
     - 
     - 
     - 
     - 
     - 
     - r15.rst
   * - r18
     - final, clock gates in the RTL, hold repair on missed ends only
     - +0.455
     - 0
     - +0.088
     - 
     - 0
     - 744,579
     - r18.rst
   * - r19
     - final, as r18 without reset-synchronizer skew; gates copied to leaves
     - +0.265
     - 0
     - +0.087
     - 
     - 0
     - 744,620
     - r18.rst
   * - xb
     - final, clock gates not copied to the leaf clusters
     - +0.509
     - 0
     - +0.050
     - 
     - 0
     - 728,686
     - xb.rst
   * - trial11
     - whole sign-off on d6ce118: electrical (test_mode slew) and record fail
     - +0.752
     - 0
     - +0.059
     - 
     - 0
     - 728,690
     - signoff7.rst
   * - trial12
     - whole sign-off on the flow of a119614: all pass but record
     - +0.743
     - 0
     - +0.056
     - 
     - 0
     - 728,770
     - signoff7.rst
   * - signoff7
     - release run of 1.1 from a clean checkout, SIGNOFF PASS and --release SIGNOFF PASS; own clock report fails on insertion at ss (core_clk, axi_clk)
     - +0.743
     - 0
     - +0.056
     - 
     - 0
     - 728,770
     - signoff7.rst
   * - trial13
     - ECO sign-off on the first ECO layout (87e771f): clock pin slew at tt, the spare flop's slew and load, and record fail
     - +0.743
     - 0
     - +0.056
     - 
     - 0
     - 728,770
     - signoff8.rst
   * - trial14
     - ECO sign-off on the layout of a232494: all pass but record
     - +0.743
     - 0
     - +0.056
     - 
     - 0
     - 728,770
     - signoff8.rst
   * - signoff8
     - release run of 1.2 from a clean checkout: both configurations SIGNOFF PASS and --release SIGNOFF PASS; own clock report fails on insertion at ss (core_clk, axi_clk)
     - +0.743
     - 0
     - +0.056
     - 
     - 0
     - 728,770
     - signoff8.rst
   * - grade1 (r1)
     - ECO round and GDS at 83.3 MHz, first run of release 2.0; clock report fails on core_clk skew (0.714 ns)
     - +0.657
     - 0
     - +0.081
     - 
     - 0
     - 
     - grade1.rst
   * - r2
     - ECO round and GDS at 83.3 MHz with the tree built without skew on purpose
     - +0.455
     - 0
     - +0.088
     - 
     - 0
     - 
     - grade1.rst
   * - trial15
     - sign-off of r2 at both grades: every check passes but record (no row for the new layout)
     - +0.662 (12 ns), +1.955 (13.333 ns)
     - 0
     - +0.071
     - 
     - 0
     - 736,645
     - grade1.rst
   * - signoff9
     - release run of 2.0 from a clean checkout of 8029148: both grades SIGNOFF PASS (recorded) and --release SIGNOFF PASS; make handoff passes at both grades; own clock report fails on insertion at ss (core_clk, axi_clk, rmii_ref)
     - +0.662 (12 ns), +1.955 (13.333 ns)
     - 0
     - +0.071
     - 
     - 0
     - 736,645
     - signoff9.rst
   * - tree21 (t0 to U7c, p1 to p3)
     - rmii_ref tree step on release 2.0's placement: the builder alone for rmii_ref, our own trees and three held placements; none beats release 2.0's tree after routing, p2 and p3 overflow in global routing
     - 
     - 
     - 
     - 7,089 nets over 2,139 tracks (p2)
     - 
     - 
     - tree21.rst
   * - r21d
     - ECO round with the duty-cycle distortion in the flow from synthesis on: core_clk 6.003 ns at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - duty1.rst
   * - r21e
     - ECO round with the distortion from placement on: core_clk 4.811 ns, skew 0.621 ns at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - duty1.rst
   * - r21c
     - ECO round with the flow at a 50% duty cycle: release 2.0's final DEF byte for byte
     - +0.662 (12 ns), +1.955 (13.333 ns)
     - 0
     - +0.071
     - 
     - 0
     - 736,645
     - duty1.rst
   * - signoff10
     - release run of 2.1 from a clean checkout of 888bf40: release 2.0's layout byte for byte; both grades SIGNOFF PASS (recorded; the 75 MHz run repeated alone after an out-of-memory kill) and --release SIGNOFF PASS; make handoff passes at both grades; own clock report fails on insertion at ss (core_clk, axi_clk, rmii_ref)
     - +0.662 (12 ns), +1.955 (13.333 ns)
     - 0
     - +0.071
     - 
     - 0
     - 736,645
     - signoff10.rst
   * - compact1 (fpA to fpC3)
     - floorplan study of the compact outline at placement, the tree step and global routing: 1.5:1 with the table macros in the north-west corner and regions that hold their logic cones (fpA6) chosen
     - -0.217 (fpA6, before repair)
     - 
     - 
     - 99 (fpA6)
     - 
     - 
     - compact1.rst
   * - compact2 (c1 to c6, cR1)
     - compact outline's final database: trunk rule off, SRAM clock pins balanced in the ECO round (c6); core_clk 4.742 ns, rmii_ref 3.224 ns at ss
     - +1.080 (12 ns, flow's extraction)
     - 0
     - +0.084
     - 
     - 0
     - 
     - compact2.rst
   * - signoff11
     - sign-off trial of the compact outline on c6: every check of both grades passes, record not yet written; own clock report fails on insertion at ss (core_clk, axi_clk)
     - +1.109 (12 ns), +1.959 (13.333 ns)
     - 0
     - +0.031
     - 
     - 0
     - 731,271
     - signoff11.rst
   * - signoff12
     - release run of 3.0 from a clean checkout of 5ab23f3: compact layout of signoff11 and release 2.1's layout byte for byte; all four configurations SIGNOFF PASS (recorded) and --release SIGNOFF PASS; make handoff passes for both outlines at both grades; own clock report fails on insertion at ss (compact: core_clk, axi_clk; release 2.1's outline: core_clk, axi_clk, rmii_ref); peak memory 42.3 GB
     - +1.109 (compact, 12 ns), +0.662 (release 2.1's outline, 12 ns)
     - 0
     - +0.031 (compact), +0.071
     - 
     - 0
     - 731,271 (compact), 736,645
     - signoff12.rst
   * - meas1
     - both released layouts timed unchanged at five corners: setup at ss -40 C misses at 83.3 MHz in both outlines and at 75 MHz in release 2.1's, receive hold at ss -40 C (release 2.1's), shift hold at ff 100 C (compact), scan enable slew, cold skew and compact rmii_ref insertion
     - -1.299 (release 2.1's, 12 ns, ss -40 C), -0.932 (compact)
     - -73.2, -37.5
     - -0.246 (ss -40 C), -0.003 (compact, ff 100 C)
     - 
     - 
     - 736,645 (release 2.1's), 731,271
     - meas1.rst
   * - temp1 (t1 to t20)
     - closure at five corners: repair at both slow and both fast corners from global routing on, power recovery, early clock subtrees, no trunk rule in release 2.1's outline; power at 83.3 MHz stays 0.016 to 0.05 mW over 92.4 mW in release 2.1's outline
     - +0.344 (t20, ss -40 C, 12 ns, sign-off extraction)
     - 0
     - +0.094 (t20)
     - 
     - 0
     - 
     - temp1.rst
   * - signoff13
     - release run of 4.0 from a clean checkout of b1b01bb, five corners: compact esw_c and esw_c83 SIGNOFF PASS (recorded) and --release SIGNOFF PASS; release 2.1's outline esw SIGNOFF PASS (recorded, run again alone after its routing check was killed for lack of memory), esw83 SIGNOFF OPEN on power (92.416 mW); --release SIGNOFF PASS for esw, esw_c and esw_c83 and SIGNOFF FAIL for esw83 on that goal; make handoff passes for both outlines at five corners at both grades; own clock report fails on insertion at both slow corners and skew at ss -40 C (rmii_ref in release 2.1's outline, core_clk compact); peak memory 48.1 GB
     - +0.294 (compact, 12 ns, ss -40 C), +0.344 (release 2.1's outline)
     - 0
     - +0.029 (compact, shift, ff -40 C), +0.094
     - 
     - 0
     - 747,971 (compact), 755,739
     - signoff13.rst
   * - meas2
     - release 4.0's two databases rebuilt unchanged and read before any change: register clock-pin power by unit and group at 83.3 MHz (the queue manager's queue records and reference counts the largest ungated groups), each clock tree stage by stage at both slow corners (heavy, slow-edged stages on one side of a tree spread it when cold)
     - 
     - 
     - 
     - 
     - 
     - 755,739 (release 2.1's), 747,971
     - meas2.rst
   * - clk1 (A, B, C)
     - clock trees of the gated RTL: the first build later than release 4.0 in every domain, compact core_clk skew 0.728 ns at ss -40 C; A, clkbuf_8 and clkbuf_16 only (taken for the compact outline, 0.563 ns); B, slew aim 0.15 ns (every tree 0.6 to 0.9 ns later, dropped); C, stages resized for their load (taken for release 2.1's outline, rmii_ref skew 0.369 ns)
     - +0.240 (C, release 2.1's, flow, ss -40 C, 12 ns), +0.191 (A, compact)
     - 0
     - +0.078 (C), +0.083 (A, flow)
     - 
     - 0
     - 
     - clk1.rst
   * - signoff14
     - release run of 4.1 from a clean checkout of 69ab55b, five corners: compact esw_c and esw_c83 SIGNOFF FAIL (recorded) on hold in shift at ff (-0.025 ns, AXI inputs), listed after the run; release 2.1's outline esw SIGNOFF PASS (recorded), esw83 SIGNOFF FAIL (recorded) only on release 4.0's power row left in the pending list (87.011 mW), esw83 --release SIGNOFF PASS (30) from 36ec394 on the same build; --release of esw, esw_c and esw_c83 not run; make handoff passes for both outlines at five corners at both grades and rejects its three broken inputs; own clock report fails on insertion at both slow corners, skew met everywhere; no process killed, peak memory 39.0 GB
     - +0.287 (compact, 12 ns, ss -40 C), +0.372 (release 2.1's outline)
     - 0
     - -0.025 (compact, shift, ff -40 C), +0.059
     - 
     - 0
     - 756,357 (compact), 758,770
     - signoff14.rst
   * - r42 (A, B, C)
     - compact ECO round on one routed database, core_clk skew at ss -40 C: A, the round as it is (0.626 ns); B, bound 0.55 ns (0.621 ns); C, subtrees lifted by their earliest sink (0.626 ns); none taken, the miss listed
     - +0.012 (A, flow, ss -40 C, 12 ns)
     - 0
     - +0.050 (A, flow, shift, ff -40 C)
     - 
     - 0
     - 
     - r42.rst
   * - signoff15
     - release run of 4.2 from a clean checkout of dabd110, five corners: esw, esw83, esw_c and esw_c83 SIGNOFF PASS (29 each, recorded); --release not run (it can't be combined with --record); make handoff passes for both outlines at five corners at both grades (at most 3 ps optimistic) and rejects its three broken inputs; own clock report fails on insertion at both slow corners and the compact core_clk skew at ss -40 C (0.626 ns), core_clk against axi_clk 0.230 ns on the latest sinks
     - +0.159 (compact, 12 ns, ss -40 C), +0.252 (release 2.1's outline)
     - 0
     - +0.012 (compact, shift, ff -40 C), +0.039
     - 
     - 0
     - 757,917 (compact), 759,356
     - signoff15.rst
   * - pending1
     - the pending-reset bench on release 4.2's RTL (commit 1616655): passes, rejects the pending flags without their reset, and fails as a check should on two broken inputs; sign-off lock, design, bench, coverage and mutants pass at 75 MHz (mutants 28 of 30 and 19 of 20, lines 98.06%, branches 97.35%); passes on the synthesized and placed netlists; CI passed in 1,212 s on 3cc87e8; a random-start probe shows registers behind a clock gate unreset in simulation where the synchronized reset starts low
     - 
     - 
     - 
     - 
     - 
     - 
     - pending1.rst
