signoff10: release 2.1
======================

Release 2.1 keeps release 2.0's RTL, grades, limits, outline and layout. It adds the chip clock unit's duty cycle to
the functional and hand-off constraints (run record duty1), corrects the registers unit bench to the interface, and
names the releases by commit. The ``rmii_ref`` tree designs tried for it did not beat release 2.0's tree (run record
tree21), so the tree is unchanged.

The release run cloned the release commit 888bf40 into an empty folder under the project's parent, with ``build/``
linked to an empty folder, and ran ``make signoff``, which builds the layout and its GDS, runs both configurations
side by side with ``--record`` and then the project's own checks. The flow gave release 2.0's layout byte for byte
(the final DEF has the checksum of signoff9's, ``b480a3bb99fc``). At 83.3 MHz the sign-off passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 399 s
   PASS  clocks       16 of 16 items passed, 571 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esw83: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At 75 MHz the routing check stopped when the machine ran out of memory, since the CI run of the same commit was
running beside the two sign-off runs:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 503 s
         error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 322 STEP 6614 ;; see .../routing/tile46.log
   SIGNOFF FAIL esw (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record

   Out of memory: Killed process 3053 (openroad.bin) total-vm:11003540kB, anon-rss:10534024kB

Every other check of that run passed, and it wrote its figures. The whole 75 MHz sign-off was then run again alone
in the same build (``signoff run signoff/esw.toml -j 12 --record``), and passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 427 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that both runs recorded are those of release 2.0 to every digit written, so ``runs/signoff.csv`` is
unchanged. The project's checks that ``make signoff`` ran after them:

.. code-block:: text

   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.756 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.525 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: rmii_ref insertion 3.793 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.828% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

The clock report fails only on the listed insertion at ss, so ``make signoff`` ends with an error, as in release
2.0.

In the same build, ``signoff run signoff/esw.toml --release`` and ``signoff run signoff/esw83.toml --release``,
side by side, give SIGNOFF PASS, the record compared with the figures that the recording runs wrote:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS esw83: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` in the same build writes the set of 22 files and its manifest, which names commit 888bf40 with no
change in the work tree. Both grades' constraints in the set carry the ten edge-pair uncertainty lines. The
integration check passes at ss, tt and ff at both grades, with release 2.0's figures: no model slack above flat
timing by more than 4 ps, the models at most 0.12 ns pessimistic (``s_axi_wdata[27]`` hold at ss):

.. code-block:: text

   INTEGRATION slow     grade 83, models against flat at 580 checks: worst setup 2.402 / 2.400 ns, worst hold 0.701 / 0.699 ns, largest pessimism 0.120 ns (s_axi_wdata[27] hold), largest optimism 0.004 ns (scan_out[9] hold), tolerance 0.020 ns
   INTEGRATION PASS: grade 75: pins and arcs agree at slow typical fast, clock to output falls from slow to fast
   INTEGRATION PASS: grade 83: pins and arcs agree at slow typical fast, clock to output falls from slow to fast
   build/esw/handoff_set/MANIFEST.txt: 22 files, commit 888bf40e3ff06f04b00a653583585a3d3d4ebc01

``make doc-tables`` on the release build gave the pin, port-margin and spare tables again, changed only in the
commit that their first line names.

``make duty-paths`` on the release build gives the opposite-edge slacks of run record duty1 at both grades: the
buffer read keeps +1.928 ns at 83.3 MHz and +2.488 ns at 75 MHz at ss, with 0.960 and 1.067 ns of uncertainty, and
the ``rmii_ref`` lockup latches +5.156 ns with 3.600 ns. ``make risk-report`` gives the receive pins +0.09 ns of hold
at ss (``rmii_rx_er[3]``), +1.38 ns at tt and +1.91 ns at ff at their registers.

The CI run of the release commit (``.ci/run`` in a clone, with an empty home folder) passed in 472 s.

What was not run: DRC's density rules (as in every release), and a rebuild of releases 1.0 to 2.0 from their
commits in this release run.
