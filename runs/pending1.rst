pending1: the pending-reset bench
=================================

Commit 1616655 (the RTL, constraints and layouts of release 4.2, and one bench more), build folder empty at the
start. What was run, in order:

1. ``make pending-reset-test pending-reset-test-mutant``. The bench passes on the RTL (0.22 ms of simulated
   time); the copy of ``esw_queue_status`` without ``request <= '0;`` in its reset branch is rejected:

   .. code-block:: text

      191100.2 ns frames queued, then a core reset: 3 frames sent, 0 deliveries, 3 frames missing a possible target, 3 disturbed, 7 abandoned on the wire
      218925.3 ns a frame in a request window after the core reset: 1 frames sent, 7 deliveries, 0 frames missing a possible target, 0 disturbed, 0 abandoned on the wire
      pending-reset-test: TEST PASS
      178922.3 ns FAIL request windows opened in the core reset: phy_sleep_abort[0] rose 4.3 us after SLEEP_REQUEST
      178922.3 ns FAIL request windows opened in the core reset: phy_sleep_abort[1] rose 4.3 us after SLEEP_REQUEST
      178922.3 ns FAIL request windows opened in the core reset: phy_sleep_abort[2] rose 4.3 us after SLEEP_REQUEST
      pending-reset-test-mutant: rejected

   All seven PHYs abort; the register read that follows finds none in SLEEP, and the window after the reset cannot
   open, since the supervisors are still in ABORT.

2. The checks seen to fail. The mutant target given a copy of the bench without the request windows in the reset
   ends with "pending-reset-test-mutant: the bench passed the mutated pending flags". A copy of
   ``esw_queue_status`` whose flags are never set (the set term replaced by 0), in a one-off run, is rejected on the
   aborts before the reset ("frames queued before the core reset: no phy_sleep_abort[0] within 12 us of
   SLEEP_REQUEST", and so on for each PHY). The same mutant in Verilator (the sign-off's simulator, in a one-off build,
   from zeros) is rejected on the same seven aborts.

3. ``signoff run signoff/esw.toml --only lock,design,bench,coverage,mutants``: PASS on every check run.

   .. list-table::
      :header-rows: 1

      * - check
        - result
      * - bench
        - 19 of 19; the runs took 56 s in all (the command notes that over 40 s slows gate-level runs and mutants)
      * - coverage
        - lines 98.06% (1,719 of 1,753), branches 97.35% (736 of 756); the top-level testbench alone 97.8% and 97.2%
      * - mutants, all modules
        - 28 of 30 (1 proved equivalent, 1 set aside); the top-level testbench alone 26 (86.7%)
      * - mutants, control
        - 19 of 20 (3 proved equivalent); the top-level testbench alone 18 (90.0%)

   The survivors are the three that the specification (*Test*) explains: ``esw_lookup.sv:255`` (a constant of the
   aging match), ``esw_buffer.sv:23`` (an address bit of bank 0's high read select) and ``esw_aon_bridge.sv:90``
   (the link state). The priority bench catches two of the others and the clock-stop bench one; the pending-reset
   bench catches none that the others miss. The run began while the bench's first comment still differed from the
   commit by a citation; its code is the commit's.

4. Probe of random start states, not a check of the project: the simulator's two-state mode with a random start of
   the design (a trial feature). The new bench failed from 2 of 10 starts, the top-level testbench's ``registers``
   run from 2 of 8 and the clock-stop bench from 1 of 10. In a failing start the synchronized core reset
   ``core_reset_n`` starts low, and the queue manager's per-queue counts, which sit behind a clock gate and have only
   an asynchronous reset, see no edge that resets them: queue 14 kept a count of 60 after the reset, and the
   host port sent frames that were never queued. In a passing start the same reset starts high and falls. The
   sign-off's RTL runs start from zeros, and Verilator from a random start (``+verilator+rand+reset+2``) stops on the
   design's own assertions 8 ns in, before the first reset has acted.

5. CI as ``.ci/run`` runs it, on a fresh clone of 3cc87e8 with an empty HOME: passed in 1,212 s. Its sign-off
   function run gave the same mutant and coverage figures as step 3 (28 of 30, 19 of 20, the same three survivors).

6. The bench, four-state, on that CI build's synthesized netlist and on its placed, scan-stitched netlist, with the
   kit's cell models and no timing: BENCH PASS on both, with the same phase lines as on the RTL. Not run: the
   sign-off's gate-level check, which needs the routed layout.
