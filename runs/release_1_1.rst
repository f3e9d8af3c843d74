Release 1.1 run
===============

The release 1.1 run built release 1.0 from a clean clone into an empty build folder, checked its layout against the release run's checksums, ran the ECO of change 1, signed off the engine and the ECO's slice, ran the own checks, flow slack, flat timing, the power comparison and the hand-off package, and then ran the sign-off command's release bars on both levels. This record gives the commands, the verdicts, the step times and what went wrong or unchecked.

Set-up and commands
-------------------

* A clean clone of commit 26d1bc6, with ``build`` a link to a new, empty folder in the machine's cache, on the 15-core machine, 2026-12-23.
* ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, 14:43:27 to 15:58:09 UTC.
* Its last step, ``make handoff-eco1``, stopped at the manifest script, which looked for the views' run records in ``build/slice`` ("cannot read the run record build/slice/abstract_FF.run.json"). Commit b7241f5 fixed the script. The clone was brought to commit 96c5f7e (``git pull``, after ``runs/signoff.csv`` was restored; the rows that ``--record`` had written are committed in 3b7cc93). The commits between change only the Makefile's manifest arguments, the manifest script, documents and the record rows, so no layout or sign-off input differs.
* ``make handoff-eco1 THREADS=4``, 15:58:37 to 16:12:25, and beside it ``make release SIGNOFF_JOBS=12``, 15:58:37 to 16:32:10. The clone had been moved beside the project's usual parent folder first, so that the lock check could compare.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS qlb_engine: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The first two lines are the sign-off runs of ``make signoff`` (lock N/A in the cache folder, record N/A under ``--record``), the last two the release runs of ``make release``, where the lock passed and the record check passed 21 of 21 items. Both equivalence runs ended "Verdict: EQUIVALENT (exit 0)", the ECO's against the patched RTL. Every own check printed PASS. The excerpts are in ``excerpts/qlb_engine_1_1_signoff.txt``, ``qlb_slice_eco1_signoff.txt``, ``qlb_engine_1_1_release.txt`` and ``qlb_slice_eco1_release.txt``.

Layout
------

``make release-1.0-layout`` printed "release 1.0: both layouts have the release run's checksums". The ECO's ``final.def`` and ``final.gds`` (SHA-256 ``e4455dbf...`` and ``4e9e7801...``) equal those of the ECO built in the working tree, so the ECO repeats at four threads. The hand-off manifest reads "commit 96c5f7e..., tree clean", 52 files, 226,638,678 bytes.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and layout of release 1.0
     - 7 min 53 s (to 14:51:20)
   * - ECO: synthesis, patch, ECO stage, finish
     - 4 min 39 s
   * - equivalence and cells
     - 36 s
   * - engine sign-off
     - 3 min 54 s
   * - slice sign-off (``qlb_slice_eco1``)
     - 37 min 45 s
   * - own checks, flow slack, flat timing
     - 1 min 33 s
   * - power comparison
     - 6 min 2 s
   * - hand-off (after the fix)
     - 13 min 48 s
   * - release bars, engine and slice
     - 33 min 33 s

Figures
-------

Setup +26.7 ps (slice) and +31.8 ps (engine) at SS, hold +14.0 ps and +14.6 ps at FF, IR 1.58% VDD and 1.70% VSS at 176.5 mW, coverage 99.35% of lines and 99.66% of branches, mutants 28 of 30 and 16 of 20, 86,607 cells in all levels, flat timing +26.0 ps setup and +12.4 ps hold (gap 1.9 ps), power 140.4 mW on the workload and 115.2 mW on the BIST run. The ECO's frozen figures: 17 cells added, 9 removed, 3 resized, 0 moved, 58 nets rerouted.

Not checked
-----------

* DRC ran on the windows that sign-off drew in this run, which it does not name; 310 of the 625 windows of the 1.0 layout have never been checked by the project's own tally.
* CI on a clean clone of the release commit with an empty HOME passed 15 of 15 steps in 1,339 s (``runs/README.rst``).
