Release 1.2 run
===============

Release 1.2 holds both speed grades: release 1.1 at 1.35 GHz (the ECO of change 1 on release 1.0) and the 1.50 GHz grade (levels ``qlb_engine_1500`` and ``qlb_slice_1500``, interface specification revision 1.2). The release 1.2 run built everything from a clean clone into an empty build folder: release 1.0 and its checksums, the ECO and its checksums, the sign-off of the engine and the ECO's slice with the own checks, flow slack, flat timing, the power comparison and the hand-off package, and then the grade's layout, equivalence, sign-off, own checks, flow slack, flat timing, power comparison, hand-off package and supply-pin comparison. The sign-off command's release bars then ran on all four configurations. This record gives the commands, the verdicts, the step times, the figures and what went wrong or was not checked.

Set-up and commands
-------------------

* A clean clone of commit c93e016 in a folder beside the project's usual checkout, so that the lock check could compare, with ``build`` a link to a new, empty folder in the machine's cache, on the 15-core machine, 2026-12-24.
* ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, 02:50:59 to 04:49:19 UTC. Everything up to and including the ECO's hand-off package passed. The grade's layout was built, and both of its netlists were found equivalent to the grade's RTL; then the sign-off of ``qlb_engine_1500`` failed on every check that reads the design description, with "there is no file build/grade1500/qlb_engine.json". In a clean build no target wrote the grade's engine description before that sign-off; the working tree had it from an earlier ``make grade-sources``. Commit 2b014ec makes ``signoff-1500`` and ``release-1500`` write it first.
* The clone was brought to commit 2b014ec with ``git pull``. The commits between change no layout or sign-off input: 9c95a95 and 355a30e add the grade's copy of a mutant proof and documents, ed333b5 changes the script that writes the slice's hand-off views (whose views and abstract at SS, TT and FF were byte-identical to the previous script's on this run's ECO layout), d1ce33c adds that proof to CI, and 2b014ec the dependency. No layout stage ran again: every stage's stamp was unchanged.
* ``make signoff-1500 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, 04:49:57 to 06:28:19, which repeated the grade's equivalence and cell count from their stamps and ran the rest of the grade's part of ``make signoff``.
* ``make release SIGNOFF_JOBS=12``, 06:28:19 to 08:10:32, on the same build with no change in between.
* CI (``.ci/run``) ran beside the run on clean clones of commits c93e016 and d1ce33c, each with an empty HOME.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qlb_engine_1500: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS qlb_slice_1500: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS qlb_engine_1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qlb_slice_1500: 31 passed; not applicable: antenna, rebuilt, faults

The first four lines are the sign-off runs: ``qlb_engine`` without ``--record``, so that its record check compared its figures with ``runs/signoff.csv``, and the other three with ``--record``, which wrote their rows (record N/A). The rows of ``qlb_slice_eco1`` and ``qlb_engine_1500`` came out unchanged, and those of ``qlb_slice_1500`` changed with its new layout. The last four lines are the release bars, where the lock passed and the record check compared every figure with ``runs/signoff.csv``. All four equivalence runs ended "Verdict: EQUIVALENT (exit 0)", the ECO's against the patched RTL and the grade's against the grade's RTL. Every own check printed PASS. The excerpts are ``excerpts/qlb_engine_1_2_signoff.txt``, ``qlb_slice_eco1_1_2_signoff.txt``, ``qlb_engine_1500_1_2_signoff.txt``, ``qlb_slice_1500_1_2_signoff.txt`` and the four ``*_1_2_release.txt``.

Layout
------

``make release-1.0-layout`` printed "release 1.0: both layouts have the release run's checksums", and ``make release-1.1-layout`` printed "release 1.1: the ECO's layout has the release run's checksums", so both earlier releases rebuild exactly at four threads. The ECO's hand-off manifest reads "commit c93e016..., tree clean", 52 files, 226,638,726 bytes.

The grade's engine came out with the working tree's figures (setup +27.0 ps, hold +14.7 ps, 7,367 cells). The grade's slice did not: the clean build gave a different layout from the working tree's build of slice run 7 (``grade1500.rst``). Synthesis gave the same 48,219 cells, but the flow slack was -2.5 ps after placement, +14.0 ps after repair at global routing and +15.1 ps at the end (run 7: +8.0, +15.7 and +12.9 ps), global routing ended with one gcell edge one track over (run 7: three), and the final top holds 58,815 cells against 59,187. The working tree's build had been made stage by stage over the grade's runs. Each stage's stamp follows its own script, the constraints and the grade's settings, but not the flow's shared scripts under ``flow/common``, so one of its stages may stand on an earlier version of those; which one was not traced. The figures of release 1.2 are this run's, and the working tree's signed-off layout is superseded. The grade's frozen check against release 1.1's final layout passed again (ports, pins, pin order and outline), and ``make supply-pins-1500`` printed "supply pins: PASS, supply pins and size identical" (74 shapes).

The grade's hand-off manifest reads "commit 2b014ec..., tree modified (1 paths differ from the commit)", 52 files, 234,182,335 bytes. The path that differs is ``runs/signoff.csv``, whose grade rows the sign-off runs with ``--record`` had rewritten; the rows are committed with this record.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and layout of release 1.0
     - 10 min 24 s (to 03:01:23)
   * - ECO: checksums of release 1.0, synthesis, patch, ECO stage, finish, checksums of release 1.1
     - 5 min 40 s
   * - equivalence of the engine and of the ECO, cells
     - 37 s
   * - engine sign-off (``qlb_engine``)
     - 11 min 5 s
   * - slice sign-off (``qlb_slice_eco1``)
     - 44 min 42 s
   * - own checks, flow slack, flat timing
     - 2 min 14 s
   * - power comparison
     - 11 min 3 s
   * - hand-off of release 1.1
     - 21 min 56 s
   * - grade: synthesis and layout of both levels
     - 9 min 17 s
   * - grade: equivalence and cells
     - 1 min 6 s
   * - grade: engine sign-off (``qlb_engine_1500``), after the fix
     - 6 min 17 s
   * - grade: slice sign-off (``qlb_slice_1500``)
     - 55 min 27 s
   * - grade: own checks, flow slack, flat timing
     - 2 min 31 s
   * - grade: power comparison
     - 10 min 19 s
   * - grade: hand-off and supply pins
     - 23 min 17 s
   * - release bars, ``qlb_engine``
     - 5 min 18 s
   * - release bars, ``qlb_slice_eco1``
     - 43 min 43 s
   * - release bars, ``qlb_engine_1500``
     - 4 min 37 s
   * - release bars, ``qlb_slice_1500``
     - 47 min 55 s

The times come from the run's log and the times of the files in the build folder. Until 04:52 CI ran beside the run on the same machine.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qlb_engine``
     - ``qlb_slice_eco1`` (1.35 GHz)
     - ``qlb_engine_1500``
     - ``qlb_slice_1500`` (1.50 GHz)
   * - clock period
     - 740.7 ps
     - 740.7 ps
     - 666.6 ps
     - 666.6 ps
   * - setup slack at SS, all modes
     - +31.8 ps
     - +26.7 ps
     - +27.0 ps
     - +18.6 ps
   * - hold slack at FF
     - +14.6 ps
     - +14.0 ps
     - +14.7 ps
     - +14.1 ps
   * - static drop, VDD and VSS
     - 0.18% and 0.18% at 4.0 mW
     - 1.58% and 1.70% at 176.5 mW
     - 0.25% and 0.23% at 4.8 mW
     - 1.75% and 1.70% at 197.9 mW
   * - coverage, lines and branches
     - 100% and 100%
     - 99.35% and 99.66%
     - 100% and 100%
     - 99.30% and 99.55%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 16 of 20
   * - cells after synthesis
     - 6,413
     - 48,366 (86,607 in all levels)
     - 6,426
     - 48,219 (86,547 in all levels)
   * - cells after layout
     - 7,106
     - 59,215
     - 7,367
     - 58,815
   * - DRC
     - 0 judged markers
     - 0 judged markers, 124 of 625 windows placed
     - 0 judged markers
     - 0 judged markers, 124 of 625 windows placed
   * - flow slack, setup and hold
     - +26.0 ps, +14.9 ps
     - +27.4 ps, +14.3 ps
     - +20.6 ps, +15.0 ps
     - +15.1 ps, +14.3 ps
   * - flat timing, setup at SS and hold at FF
     - -
     - +26.0 ps (gap 0.0), +12.4 ps (gap 1.9)
     - -
     - +15.5 ps (gap -0.4), +14.3 ps (gap 0.0)
   * - power, workload and BIST run at TT
     - -
     - 140.4 mW and 115.2 mW
     - -
     - 157.6 mW and 127.6 mW, simulated at 0.666 ns
   * - own checks
     - -
     - SLVT 7.7%, hold buffers 3.13% and 1.42%, chains of 403 to 404 flops, shift and reset simulation clean, 24 select registers
     - -
     - SLVT 7.7%, hold buffers 2.99% and 1.56%, chains of 407 to 408 flops with 32 lockups, shift and reset simulation clean, 72 select registers

Not checked
-----------

* The run was not one uninterrupted run: ``make signoff`` stopped at the grade's engine sign-off, the clone was brought from commit c93e016 to 2b014ec, and the grade's part of ``make signoff`` and then ``make release`` ran from there on the same build (Set-up and commands). No layout stage ran again after the fix.
* The cause of the difference between the grade's slice in this run and the working tree's build of slice run 7 was not traced (Layout).
* DRC ran on the windows that each sign-off run drew. ``scripts/drc_windows.py`` placed 124 of the 125 window layouts of each slice run on the grid of 25 x 25 windows (column,row from the south-west corner); 105 windows are in both lists. The release bars' run of the ECO's slice drew the same 124 windows as its sign-off run (the union of both runs' placed windows is 124); the grade's release bars' draw was not placed. The ECO's slice (release 1.1):

  .. code-block:: text

     0,4 0,5 0,7 0,8 1,2 1,3 1,5 1,6 1,10 1,12 1,14 2,0 2,2 2,3 2,4 2,7 2,8 2,9 2,11 3,2 3,3
     3,4 3,7 3,8 3,11 3,12 3,20 3,23 3,24 4,0 4,2 4,5 4,10 4,19 4,24 5,2 5,6 6,2 6,4 6,5 6,10
     7,1 7,2 7,5 7,6 7,10 8,6 8,10 8,13 8,14 8,16 8,18 8,19 8,20 8,21 8,22 8,23 9,10 10,5 10,10
     10,11 11,0 11,1 11,2 11,5 11,11 12,0 12,1 12,4 12,5 12,6 12,7 12,10 12,11 12,12 12,14
     12,15 12,17 12,18 12,20 12,22 13,4 13,5 13,10 14,5 14,6 14,10 15,5 15,11 16,5 16,9 16,10
     16,12 16,14 16,16 16,17 16,18 16,20 16,22 16,23 17,5 17,11 18,11 19,10 20,10 20,11 20,12
     20,15 20,18 20,21 21,10 21,11 21,12 21,20 22,3 22,9 22,10 22,12 23,10 23,12 23,13 24,9
     24,10 24,12

  The grade's slice:

  .. code-block:: text

     0,4 0,5 0,7 0,8 0,12 0,20 1,2 1,3 1,5 1,6 1,7 1,9 1,10 1,11 1,12 1,13 1,14 1,20 2,0 2,2
     2,3 2,4 2,7 2,9 2,11 2,13 3,2 3,3 3,4 3,7 3,8 3,11 3,12 3,20 3,23 3,24 4,0 4,2 4,5 4,8 4,9
     4,10 4,21 4,24 5,2 5,5 5,6 6,4 6,5 6,10 7,1 7,5 7,6 8,6 8,10 8,11 8,12 8,13 8,14 8,16 8,18
     8,19 8,20 8,21 8,23 9,10 10,5 10,10 10,11 11,0 11,2 11,6 11,11 12,0 12,1 12,5 12,6 12,7
     12,11 12,12 12,13 12,14 12,15 12,18 12,20 13,4 13,5 13,10 14,5 14,6 14,10 15,11 16,9 16,10
     16,12 16,14 16,16 16,18 16,20 16,22 16,23 17,5 17,11 18,11 20,10 20,11 20,12 20,15 20,18
     20,21 21,9 21,11 21,12 21,20 21,23 22,9 22,10 22,12 23,9 23,10 23,12 24,9 24,10 24,12

* The memory figures (power, drop, paths through ``fakeram_256x64``) rest on the typical-only memory model, as sign-off notes.
* Global routing of the grade's slice ended with one gcell edge one track over its adjusted capacity. After the repair at global routing, the incremental router reported an overflow of 146 before its rerouting passes and printed no figure after them. Detailed routing left no fault, and sign-off's routing and DRC checks passed.
* ``make mutant-proofs`` and ``make mutant-proofs-1500``, the lock-step simulation, ``make model``, ``make own-checks-cases`` and ``make handoff-cases`` are not part of ``make signoff``; the proofs and the lock-step simulation ran in CI on the clean clones named below.
* CI on a clean clone of commit c93e016 with an empty HOME passed 26 of 26 steps in 2,663 s, and on a clean clone of commit d1ce33c, which adds the grade's mutant proofs to CI, 27 of 27 steps in 2,705 s, both beside this run on the same machine.
