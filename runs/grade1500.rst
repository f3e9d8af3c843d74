Grade 1500 layouts
==================

This record follows the 1.50 GHz grade from its first engine run to the layout that was signed off. Each run was made in the working tree on the 15-core machine at four layout threads, 2026-12-23. The figures are the flow's own, at SS against the grade's ``flow.sdc`` (which also times the scan paths at 666.6 ps), unless a line names sign-off.

Engine first
------------

The engine was closed alone before any slice work. Synthesized at 666.6 ps with the leakage price of release 1.1 (0.04) or the grade's (0.01), and laid out with scan flops, clock gates, derates and uncertainty, both trials met timing at placement against ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT after synthesis
     - Placed WNS
     - Routed WNS
     - SLVT at the end
   * - trial, price 0.04, repair free to use SLVT
     - 29.9%
     - +30.9 ps
     - +20.0 ps
     - 30.8%
   * - trial, price 0.01, repair free to use SLVT
     - 46.9%
     - +35.3 ps
     - +24.4 ps
     - 33.7%
   * - grade flow, price 0.01, SLVT by slack only
     - 46.9%
     - +24.2 ps
     - +20.8 ps
     - 16.1%

Placed timing is +24.2 ps, against the 33 ps shortfall (5% of the period) that would have called for the registered-S-box engine, so the engine keeps its architecture. The worst placed paths run from ``state`` to ``state`` through the inverse S-box and InvMixColumns, and from ``sid_out`` to its port. The first run of the SLVT step in the ECO stage returned every SLVT cell to LVT, because the stage's scenes read slacks that do not hold on the extracted wires, and the final engine missed by 56.5 ps. The step now only adds SLVT on a routed database.

The engine's first sign-off run, on the layout of the third row, read:

.. code-block:: text

   PASS  slack        ... setup_slack_ns=0.027008 hold_slack_ns=0.014704
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for qlb_engine_1500: run once with --record, and commit it
   SIGNOFF FAIL qlb_engine_1500 (not signed off): 26 passed; failed: record

Every check but the record passed. The record had no rows yet for the new configuration.

Slice runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Global route, repaired
     - Routed
     - Result
   * - 1
     - grade constraints and settings, no RTL patch
     - -69.8 ps
     - -58.2 ps, 18 edges over
     - not routed
     - stopped by the flow's gate of -15 ps; every failing endpoint in ``u_affinity``
   * - 2
     - RTL patches 10, 11 and 20 to 24
     - +13.9 ps
     - +12.0 ps, 1 edge over
     - 97 faults
     - 93 M8 spacing faults between the denser straps, three faults at one server-ID pin pair, one short at an engine edge
   * - 3
     - M8 straps 1.48 um wide, engine rows 2.16 um further apart
     - 
     - 
     - 3 faults
     - the same pin pair, ``sid_out[43]`` and ``sid_out[58]`` of ``g_engine[1]``, under the slice's M5 VDD strap at x = 131.54 um
   * - 4
     - engines 0.486 um west
     - 
     - +25.0 ps
     - +8.3 ps, 0 faults
     - routed clean
   * - 5
     - RTL patch 12, the grade's engine chains
     - +15.5 ps
     - +22.4 ps
     - +20.9 ps, 0 faults
     - first sign-off run: frozen pins and pin order failed on 89 pins
   * - 6
     - pins from release 1.1's pin table (a scratch build)
     - +8.0 ps
     - +15.7 ps
     - +12.9 ps, 0 faults
     - -2.4 ps after the ECO stage, on ``mig_data[312]`` into ``u_migration_intake.op_q[0]``
   * - 7
     - the ECO stage reads the grade's mode files (commit 05ee40d)
     - +8.0 ps
     - +15.7 ps, 3 edges over
     - +12.9 ps, 0 faults
     - +12.9 ps and hold +14.4 ps after the ECO stage; the layout that was signed off

In run 2 the M8 straps of 2.0 um stood 0.5 um apart at the new 5.0 um pitch, and the deck wants 1.0 um beside a strap of 1.0 um or more. In runs 2 and 3 the knot sat at the north edge of the middle engine of the lower row, where two server-ID pins 0.096 um apart lie under the slice's M5 strap, which stops at the engine's edge, and must both leave on M6 at once. Moving the engines west by nine sites puts fewer such pins under a strap (26 of the 195 on the north edges, against 33) and none of them in pairs there.

The first sign-off run of ``qlb_slice_1500`` (layout of run 5) passed every check it reached except the frozen one: the pin placer had put the decision pins and the south-edge control pins elsewhere than release 1.1 does. Its drop at the grade's power of 199 mW was 1.77% on VDD and 1.70% on VSS. From run 6 every signal pin is drawn from ``grade1500/pins_release_1_1.txt``, which ``scripts/pin_table.py`` writes from release 1.1's final DEF.

In run 6 the ECO stage timed the modes with the release's mode files, because it found them by the level's name (``constraints/slice``), so it saw 70 ps of setup slack at 740.7 ps and its hold repair pushed a migration input path 2.4 ps past 666.6 ps. The stage now reads the mode files beside the flow's constraints. In run 7 it read the grade's, saw +12.9 ps at SS before and after, and added 415 hold and repair cells. The same fix reran the engine's ECO stage, whose layout came out as before.

Final sign-off
--------------

The runs below judged the working tree's build of run 7. The release 1.2 run built the grade again from a clean checkout, with a different slice layout from the same synthesis, and signed that off (``release_1_2.rst``); its figures are the grade's.

Both runs were made in the working tree at commit 05ee40d on the build of run 7, the engine first, each with ``--record``, which wrote the configurations' rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS qlb_engine_1500: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS qlb_slice_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qlb_engine_1500``
     - ``qlb_slice_1500``
   * - setup slack at SS
     - +27.0 ps
     - +13.9 ps
   * - hold slack at FF
     - +14.7 ps
     - +14.0 ps
   * - static drop
     - 0.25% VDD, 0.23% VSS at 4.8 mW
     - 1.75% VDD, 1.69% VSS at 198.7 mW
   * - coverage
     - 100% of lines and branches (bench of the grade's engine)
     - 99.30% of lines, 99.55% of branches
   * - mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 16 of 20

On the same build, ``make own-checks-1500 flow-slack-1500 flat-timing-1500`` passed (own-checks notes, section Grade 1500), ``make equivalence-1500`` found both netlists EQUIVALENT to the grade's RTL, and ``make power-compare-1500`` read 158.3 mW on the workload and 128.2 mW on the BIST run at TT, each simulated at 0.666 ns, under the 199 mW of the drop check. The excerpts are ``excerpts/qlb_engine_1500_signoff.txt`` and ``excerpts/qlb_slice_1500_signoff.txt``, and the first runs' ``excerpts/qlb_engine_1500_first.txt`` and ``excerpts/qlb_slice_1500_first.txt``.

Not checked
-----------

* The release bars (``make release-1500``) were not run, and no run has built the grade from a clean checkout beside release 1.1 (release 1.2's release run).
* Global routing of run 7 ends with three gcell edges one track over their adjusted capacity; detailed routing left no fault.
* The surviving mutants of the grade's draw (28, 90, 99, 102 and 103) are those of release 1.1 under new numbers. The proofs ran on the grade's copy later (``make mutant-proofs-1500``, 8 of 8 as expected, with ``m29_decision_count_1500`` for the decision queue's count; Slice verification, section The 1.50 GHz grade).
* DRC ran on the 125 windows that each sign-off run drew, which are not recorded.
