Runs
====

Each row is a run that decided something. Setup figures are the worst slack at SS, hold figures the worst at FF, both in picoseconds, from the flow's own reports for layout runs and from the sign-off report for sign-off runs. Overflow is the global router's, DRC the detailed router's markers unless the row says otherwise, and area the standard-cell area (the slice's includes the memories and the engines as placed blocks where the row says so). The records beside the table explain the runs that changed the design or the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 10 7 7 7 7 12 10 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - engine placement
     - 1ffbc36
     - engine
     - placed
     - +40.1
     - 0
     - (ideal clock)
     -
     -
     - 63.6% of the core
     - floorplan notes
   * - slice placement, affinity stand-ins
     - 1ffbc36
     - slice
     - placed
     - -24.1
     - -120.5
     - (ideal clock)
     - 0 (trial)
     -
     - 54.3% of the core
     - floorplan notes
   * - engine first route
     - 94319f6
     - engine
     - GDS
     - +22.2
     - 0
     - +13.8
     - 0
     - 0
     - 833 um2
     - ``engine_first_route.rst``
   * - engine sign-off 1
     - 6449039
     - engine
     - SIGNOFF PASS
     - +33.5
     - 0
     - +13.8
     -
     - 0 judged
     - 823 um2
     - ``excerpts/``
   * - slice first route
     - 9d5e4cd
     - slice
     - GDS
     - +40.1
     - 0
     - +14.5
     - 0
     - 0
     - 33,597 um2 with blocks
     - ``slice_first_route.rst``
   * - slice sign-off 1
     - before 4ad79d1
     - slice
     - SIGNOFF FAIL
     - +45.6
     -
     - -6.8
     -
     - 45 M7.W.2 (deck)
     - IR 11.1% / 12.7%
     - ``slice_first_route.rst``, ``slice_power_grid.rst``
   * - slice grid rebuilt
     - 6a9311d
     - slice
     - power, ir
     -
     -
     -
     - 0
     - 0
     - IR 1.68% / 1.76%
     - ``slice_power_grid.rst``
   * - slice grid, split stack cuts
     - da93754
     - slice
     - route failed
     -
     -
     -
     - 0
     - 217,620 on the grid
     -
     - ``slice_power_grid.rst``
   * - both levels by ``make synth layout``
     - 9098871
     - both
     - GDS
     - engine +26.0, slice +37.1
     - 0
     - engine +14.0, slice +14.5
     - 0
     - 0
     - slice 33,679 um2 with blocks (56%)
     - this table
   * - engine sign-off 2
     - 9098871
     - engine
     - SIGNOFF PASS
     - +31.8
     - 0
     - +13.1
     -
     - 0 judged
     - 821 um2
     - ``excerpts/qlb_engine_signoff.txt``
   * - slice sign-off 2
     - 9098871
     - slice
     - SIGNOFF FAIL (drc), 27 checks pass
     - +41.2
     -
     - +14.1
     -
     - 148 M7.W.2 (deck)
     - IR 1.69% / 1.77%
     - ``excerpts/qlb_slice_signoff.txt``
   * - both levels by ``make layout`` from an empty build folder
     - 3291a59
     - both
     - GDS
     - engine +26.0, slice +43.3
     - 0
     - engine +14.0, slice +13.8
     - slice 60 at global route, 21 after repair
     - 0
     - slice 61.9% placed (frozen outline)
     - ``slice_power_grid.rst``
   * - engine sign-off 3
     - 3291a59
     - engine
     - SIGNOFF PASS, 26 checks
     - +31.8
     - 0
     - +13.1
     -
     - 0 judged
     - 821 um2
     - ``excerpts/qlb_engine_signoff.txt``
   * - slice sign-off 3
     - 3291a59
     - slice
     - SIGNOFF FAIL (drc: the pending M7.W.2 row had nothing under it), 28 checks pass
     - +48.7
     - 0
     - +13.6
     -
     - 0 judged
     - IR 1.62% / 1.59%
     - ``slice_power_grid.rst``
   * - slice sign-off 4
     - ebfcc61
     - slice
     - SIGNOFF PASS, 29 checks
     - +48.7
     - 0
     - +13.6
     -
     - 0 judged
     - IR 1.62% / 1.59%
     - ``excerpts/qlb_slice_signoff.txt``
   * - power comparison, workload and BIST run
     - ebfcc61
     - slice
     - ``make power-compare``
     -
     -
     -
     -
     -
     - 139.9 mW workload, 114.6 mW BIST (TT)
     - integration notes, Power
   * - ECO stage, first layout
     - 4aa925e
     - both
     - GDS
     - +26.0 / +29.2
     - 0
     - +14.9 / +14.4
     -
     - 0
     -
     - floorplan notes, ECO after routing
   * - congestion trials A to J
     - 4aa925e, 1d86cac
     - slice
     - global route
     - +12.2 to +30.0
     - 0
     - +15.0
     - 0 to 8 edges
     -
     -
     - ``slice_congestion.rst``
   * - layout, new floorplan
     - 1d86cac
     - both
     - GDS
     - +27.4 (slice), +26.0 (engine)
     - 0
     - +14.3, +14.9
     - 1 edge (first and repaired)
     - 0
     - 62.0% of the core
     - ``slice_congestion.rst``
   * - engine sign-off 4
     - 1d86cac
     - engine
     - SIGNOFF PASS, 28 checks
     - +31.8
     - 0
     - +14.6
     -
     - 0 judged
     - 821.5 um2
     - ``excerpts/qlb_engine_signoff.txt``
   * - slice record renewed
     - 1d86cac
     - slice
     - ``--only placement,routing,power,ir,slack --record``
     - +28.1
     - 0
     - +14.0
     -
     -
     - IR 1.58% / 1.70% at 176.5 mW
     - ``signoff.csv``
   * - slice sign-off 5
     - 5718876
     - slice
     - SIGNOFF PASS, 30 checks
     - +28.1
     - 0
     - +14.0
     -
     - 0 judged
     - IR 1.58% / 1.70% at 176.5 mW
     - ``excerpts/qlb_slice_signoff.txt``
   * - slice DRC, further seeds
     - 1d86cac
     - slice
     - ``--only drc --seed N``, N = 1 to 8, each PASS
     -
     -
     -
     -
     - 0 judged; 315 of 625 windows drawn with the sign-off run
     -
     - ``slice_drc_windows.rst``
   * - release run: engine sign-off 5
     - c2d12f8
     - engine
     - SIGNOFF PASS, 28 checks
     - +31.8
     - 0
     - +14.6
     -
     - 0 judged
     - 821.5 um2
     - ``release_1_0.rst``, ``excerpts/qlb_engine_signoff.txt``
   * - release run: slice sign-off 6
     - c2d12f8
     - slice
     - SIGNOFF PASS, 30 checks
     - +28.1
     - 0
     - +14.0
     -
     - 0 judged, 125 of 625 windows
     - IR 1.58% / 1.70% at 176.5 mW
     - ``release_1_0.rst``, ``excerpts/qlb_slice_signoff.txt``
   * - release run: hand-off package
     - c2d12f8
     - slice
     - ``make handoff``, 52 files
     - +26.6
     - 0
     - +14.3
     -
     -
     - drop estimate 1.58% / 1.71%
     - ``handoff.rst``
   * - release run: release bars
     - c2d12f8
     - both
     - SIGNOFF PASS with ``--release``, 28 and 30 checks
     - +31.8 / +28.1
     - 0
     - +14.6 / +14.0
     -
     - 0 judged
     -
     - ``release_1_0.rst``, ``excerpts/*_release.txt``
   * - CI, ``.ci/run`` on a clean clone with an empty ``HOME``
     - c2d12f8
     - both
     - 11 of 11 steps passed, 2,598 s
     -
     -
     -
     -
     -
     -
     - README, Using the repository

Each file in ``excerpts/`` holds the latest run of its kind, now the release run's. The excerpt that an earlier row names is that file as it stood in the commit that added the row.

``signoff.csv`` holds the figures that the sign-off command records, and its ``record`` check holds later runs to them.

The slice sign-off 1 row ran on a layout of the RTL as it stood before the affinity unit was committed (4ad79d1) and before the intake fix (305fc17), with the first power grid.

Release 1.1
-----------

* ``eco1.rst``: the ECO of change 1 on release 1.0, its patch, the two runs of its stage (setup -4.4 ps after the patch alone, +8.9 ps after repair to a zero margin, +27.4 ps after repair to a 20 ps margin, as in 1.0) and the before-and-after table.
* ``release_1_1.rst``: the release 1.1 run on a clean clone, commit 26d1bc6 and then 96c5f7e: ``qlb_engine`` and ``qlb_slice_eco1`` SIGNOFF PASS in sign-off (27 and 29 checks) and under the release bars (28 and 31), setup +26.7 ps, hold +14.0 ps, IR 1.70%. Excerpts in ``excerpts/*_1_1_*.txt`` and ``excerpts/qlb_slice_eco1_*.txt``; the older excerpt files hold the release 1.0 run.
* CI: a clean clone of commit c9ec1df with an empty HOME ran 15 steps in 1,342 s, 13 passing; the two steps of the patched copy failed because its bench patch was not yet written then. A clean clone of the release commit 96c5f7e with an empty HOME passed 15 of 15 steps in 1,339 s.

Grade 1500
----------

* ``grade1500_paths.rst``: release 1.1's routed databases timed at the grade's 666.6 ps, without a layout change: 959 endpoints fail in ``func`` at SS, by class, and none at FF. The table decided the grade's fixes.
* ``grade1500.rst``: the grade's engine trials and runs, and the six slice runs from the first layout (-58.2 ps at global routing, in the affinity unit) to the layout that was signed off, with the cause and fix of each step.
* The first sign-off runs, in the working tree: ``qlb_engine_1500`` with every check passing but the record, which had no rows yet (setup +27.0 ps, hold +14.7 ps; ``excerpts/qlb_engine_1500_first.txt``), and ``qlb_slice_1500`` on slice run 5, failing only the frozen pins and pin order, the levels check (the engine's report) and the record (setup +6.6 ps, hold +13.5 ps, drop 1.77% and 1.70% at 198.6 mW; ``excerpts/qlb_slice_1500_first.txt``).
* The final sign-off runs, in the working tree at commit 05ee40d on the layout of slice run 7: ``qlb_engine_1500`` SIGNOFF PASS, 26 checks (setup +27.0 ps, hold +14.7 ps, drop 0.25%), and ``qlb_slice_1500`` SIGNOFF PASS, 30 checks (setup +13.9 ps, hold +14.0 ps, drop 1.75% and 1.69% at 198.7 mW), both with ``--record``; ``excerpts/qlb_engine_1500_signoff.txt`` and ``excerpts/qlb_slice_1500_signoff.txt``.
* CI: a clean clone of commit b8c0cd5 with an empty HOME passed 26 of 26 steps in 1,585 s, with the grade's group (constraint, what-if, supply-pin and lock-step cases, bench, lock-step simulation, synthesis, layout of both grade levels, equivalence) ending last with its layout at 1,562 s and equivalence at 1,585 s. The release 1.0 layouts and release 1.1's ECO layout rebuilt to their release runs' checksums in the same run. The grade's hand-off and power runs shared the machine meanwhile.

Release 1.2
-----------

* ``release_1_2.rst``: the release 1.2 run on a clean clone, commit c93e016 and then 2b014ec, with both grades: ``qlb_engine`` and ``qlb_slice_eco1`` SIGNOFF PASS in sign-off (28 and 30 checks) with release 1.1's figures, and ``qlb_engine_1500`` and ``qlb_slice_1500`` SIGNOFF PASS in sign-off (26 and 30 checks): the grade's slice at setup +18.6 ps, hold +14.1 ps, drop 1.75% and 1.70% at 197.9 mW, on a clean build whose layout differs from the working tree's run 7. The release bars then passed on all four: 28, 31, 27 and 31 checks. Excerpts in ``excerpts/*_1_2_*.txt``; the grade's working-tree excerpts keep their names.
* CI beside the run: a clean clone of commit c93e016 with an empty HOME passed 26 of 26 steps in 2,663 s, and one of commit d1ce33c, with the grade's mutant proofs added, 27 of 27 in 2,705 s.

Low power 1350
--------------

* ``power_breakdown_1_1.rst``: release 1.1's power by kind and by unit on the workload (140.4 mW) and the BIST run (115.2 mW) at TT, reconciled with the power comparison and with sign-off's 176.5 mW, and the estimate of each cut: the memory clock gates 80.5 mW off the workload, the top's rarely loaded registers about 7.4 mW more.
* ``lowpower.rst``: the revision's three layout runs (the memory gate as ``ICGx2`` on the leaf net, ``ICGx2`` one level up, and ``ICGx5`` on the leaf net, which was kept: setup +28.6 ps, hold buffers 3.37%), the first sign-off run of ``qlb_slice_lp`` (30 checks passed, only the record open for want of rows), the second (SIGNOFF PASS, 30 checks, 98.49 mW, setup +33.9 ps, hold +13.4 ps; ``excerpts/qlb_slice_lp_signoff.txt``), the power by kind before and after, and the BIST configuration's power and drop checks (175.7 mW, 1.75%), all in the working tree.
* CI: a clean clone of commit 70979c9 with an empty HOME ran 44 steps in 2,921 s, 41 passing. The clean-folder prerequisites of both revision configurations and the revision's layout step failed at ``No rule to make target 'build/slice_lp/routed.spef'``, which the next commit fixed.
* CI after the fix: a clean clone of commit e27dc6e with an empty HOME had passed every step that had ended by 3,995 s, the revision's layout, equivalence and the clean-folder prerequisites of ``qlb_slice_lp`` among them; the last step, the prerequisites of ``qlb_slice_lp_bist``, was still running when this row was written.
* ``release_1_3.rst``: the release 1.3 run on a clean clone of commit 66d3237, one uninterrupted ``make release-1.3``: releases 1.0, 1.1 and 1.2 rebuilt with their checksums, the revision's layout byte-identical to the working tree's run 3, ``qlb_engine`` SIGNOFF PASS (28 checks), ``qlb_slice_lp`` SIGNOFF PASS (30 checks, 98.49 mW, setup +33.9 ps, hold +13.4 ps, drop 0.98%) and ``qlb_slice_lp_bist`` SIGNOFF PASS (30 checks, 175.7 mW, drop 1.75%), every own check passing, the hand-off package and the supply-pin comparison, and the release bars of all three. Excerpts in ``excerpts/*_1_3_*.txt``.
* CI: CI's run of commit ee7afaf on a clean checkout with an empty HOME passed in 5,402 s.

Release 1.4
-----------

* ``release_1_4.rst``: the BIST fixes in both slices. ``make release-1.4-layouts`` at commit bf11380 rebuilt releases 1.0 and 1.1 with their checksums and laid out the revision (setup +32.1 ps, hold +14.4 ps in the flow) and the grade (+24.2 ps, +14.7 ps), both with 0 detailed-routing violations and 3 gcell edges over by 3 tracks after global routing. The record rows of ``qlb_slice_lp``, ``qlb_slice_lp_bist`` and ``qlb_slice_1500`` were renewed by ``--only ... --record`` runs, since synthesized cells, cell area and wire length moved by more than 2%. The release bars at commit 40f7626: ``qlb_engine`` SIGNOFF PASS (28 checks), ``qlb_slice_lp`` SIGNOFF PASS (31 checks, 98.87 mW, setup +32.2 ps, hold +13.8 ps, drop 1.00%), ``qlb_slice_lp_bist`` SIGNOFF FAIL on the record check alone (``excepted_endpoints``, left out of its renewal) and then SIGNOFF PASS (31 checks, 175.8 mW, drop 1.72%) once that row was renewed, ``qlb_engine_1500`` SIGNOFF PASS (27 checks) and ``qlb_slice_1500`` SIGNOFF PASS (31 checks, 199.0 mW, setup +25.3 ps, hold +14.5 ps, drop 1.76%). Excerpts in ``excerpts/*_1_4_*.txt``.
* CI: a clean clone of commit ef42b52 with an empty HOME passed all 49 steps of ``.ci/run`` in 2,232 s.
