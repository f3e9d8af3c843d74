Release 1.3 run
===============

Release 1.3 delivers the low-power revision of the 1.35 GHz slice (level ``qlb_slice_lp``, interface specification revision 1.3), with release 1.0's engine. The release 1.3 run built everything from a clean clone into an empty build folder in one uninterrupted ``make release-1.3``: releases 1.0 and 1.1 and then the revision's layout, beside the 1.50 GHz grade's layouts, each earlier layout against its release run's checksums; the sign-off of ``qlb_engine``; the sign-off of ``qlb_slice_lp`` and then, side by side, the sign-off of ``qlb_slice_lp_bist`` and the revision's own checks, flow slack, flat timing, memory-gate timing, power comparison and breakdown (before and after), hand-off package and supply-pin comparison; and last the sign-off command's release bars on the engine and both configurations. This record gives the commands, the verdicts, the step times, the figures and what was not checked.

Set-up and commands
-------------------

* A clean clone of commit 66d3237 in a folder beside the project's usual checkout, so that the lock check could compare, with ``build`` a link to a new, empty folder in the machine's cache, on the 15-core machine.
* ``make tools``, then ``make release-1.3 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record``, from 2026-12-24 22:43:50 to 2026-12-25 02:53:48 UTC, with no change to the clone in between.
* Two earlier starts did not count. The first (commit 8b89a98) stopped at once: the list that made the log folder ran inside the first background branch, so the second branch could not open its log (fixed in 97fa7cc). The second (commit 97fa7cc) was stopped by hand after its layouts and the engine's sign-off, when the same steps tried on the working tree showed that the power comparison of release 1.1 needed a sign-off record that a clean release 1.3 build does not have (fixed in 66d3237, where ``power-before-lp`` leaves that comparison out and its summary says so). Its layouts had the same checksums as this run's. The hand-off package, the supply-pin comparison and release 1.1's power were then tried on that stopped build, a clean build, and passed before this run reached them.
* ``SIGNOFF_RECORD=--record`` applies to the revision's two configurations only. It wrote the rows of ``qlb_slice_lp_bist`` into ``runs/signoff.csv`` (21 rows, new), and rewrote those of ``qlb_slice_lp`` with the same values. The engine's sign-off ran without it, so its record check compared with the rows of earlier releases.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qlb_slice_lp_bist: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_lp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS qlb_slice_lp_bist: 31 passed; not applicable: antenna, rebuilt, faults

The first three lines are the sign-off runs, and the last three the release bars, where the lock passed and the record check compared every figure with ``runs/signoff.csv``. The revision's equivalence run ended "Verdict: EQUIVALENT (exit 0)" against the revision's RTL. Every own check printed PASS. Excerpts: ``excerpts/qlb_engine_1_3_signoff.txt``, ``qlb_slice_lp_1_3_signoff.txt``, ``qlb_slice_lp_bist_1_3_signoff.txt`` and the three ``*_1_3_release.txt``.

Layout
------

The run printed "release 1.0: both layouts have the release run's checksums", "release 1.1: the ECO's layout has the release run's checksums" and "release 1.2: the grade's layouts have the release build's checksums", so all three earlier releases rebuild exactly at four threads. The revision's layout came out byte-identical to the working tree's layout run 3 (``lowpower.rst``): ``final.def`` fa88892bef3e... and ``final.gds`` d65161d015d0..., now in ``lowpower/release_1_3.sha256``, which ``make release-1.3-layout`` and CI check. Its scan chain definition is line for line the working tree's (``doc/scan/qlb_slice_lp_chains.txt``), and its picture is ``doc/images/qlb_slice_lp.png``.

The hand-off manifest reads "commit 66d32376..., tree clean", 52 files, 229,991,720 bytes (``build/handoff_lp/``): the package was written before the BIST configuration's run wrote its rows.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - layouts: releases 1.0 and 1.1, then the revision's layout, equivalence and cells, beside the grade's layouts
     - 20 min 59 s (to 23:04:49)
   * - engine sign-off (``qlb_engine``)
     - 4 min 45 s
   * - the revision's equivalence and cells (from their stamps), then ``qlb_slice_lp`` sign-off
     - 54 min 3 s (to 00:03:37)
   * - ``qlb_slice_lp_bist`` sign-off
     - 53 min 21 s (to 00:56:58), beside the next six rows
   * - own checks, flow slack, flat timing, memory gates
     - 2 min 27 s
   * - power comparison
     - 11 min 7 s
   * - power breakdown of the revision
     - 5 min 0 s
   * - release 1.1's power comparison and breakdown
     - 13 min 35 s
   * - hand-off package
     - 18 min 38 s
   * - supply pins, with release 1.1's abstract and views written from its rebuilt layout
     - 1 min 9 s
   * - release bars, ``qlb_engine``
     - 4 min 53 s (to 01:01:51)
   * - release bars, ``qlb_slice_lp``
     - 58 min 47 s (to 02:00:38)
   * - release bars, ``qlb_slice_lp_bist``
     - 52 min 53 s (to 02:53:31)

The times come from the run's log and the times of the files in the build folder.

Figures
-------

Release 1.1's figures are those of the release 1.2 run (``release_1_2.rst``) for sign-off, and of this run's ``make power-before-lp`` for power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``qlb_slice_eco1``)
     - Revision (``qlb_slice_lp``)
   * - sign-off power on the workload (TT, 1.5 mW a memory, each engine at its own run's 4.04 mW)
     - 176.5 mW
     - 98.49 mW (goal at most 110 mW)
   * - sign-off power of ``qlb_slice_lp_bist`` (the march, 33,532 to 41,007.5 ns)
     - -
     - 175.7 mW
   * - setup slack at SS, all modes
     - +26.7 ps
     - +33.9 ps
   * - hold slack at FF
     - +14.0 ps
     - +13.4 ps
   * - static drop, VDD and VSS
     - 1.58% and 1.70% at 176.5 mW
     - 0.98% and 0.98% at the workload's 98.49 mW; 1.75% and 1.73% (12.3 mV) at the BIST run's 175.7 mW
   * - flat timing, setup at SS and hold at FF
     - +26.0 ps (gap 0.0), +12.4 ps (gap 1.9)
     - +26.0 ps (gap 0.0), +12.0 ps (gap 2.1)
   * - memory gates' enables at SS
     - -
     - worst +91.3 ps in func, +76.5 ps in capture, +90.9 ps in mbist, 24 gates each
   * - SLVT share of all cells
     - 7.7%
     - 6.9%
   * - hold buffers, slice and engine
     - 3.13% and 1.42%
     - 3.37% and 1.42%
   * - cells in all levels, after synthesis and after layout
     - 86,607 and 101,851
     - 86,545 and 102,268 (top 48,283 after synthesis)
   * - scan chains
     - 24 of 403 to 404 flops
     - 24 of 403 to 404 flops, 7,355 scan flops, 29 lockup latches; shift simulation clean
   * - coverage, lines and branches
     - 99.35% and 99.66%
     - 99.35% and 99.66%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - frozen against release 1.1's final layout
     - -
     - ports, pins, pin order and outline: 0 changes; supply pins identical, 74 shapes
   * - DRC
     - 0 judged markers, 124 of 625 windows placed
     - 0 judged markers; both configurations drew the same 124 placed windows

Power at TT on the power comparison's activity (``make power-compare-lp``, ``make power-breakdown-lp``, ``make power-before-lp``), in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1, workload
     - Revision, workload
   * - memory clock
     - 87.16
     - 6.70
   * - memory other
     - 3.30
     - 3.18
   * - clock network
     - 16.13
     - 15.41
   * - registers
     - 1.11
     - 1.06
   * - combinational logic
     - 9.60
     - 9.45
   * - leakage
     - 0.10
     - 0.08
   * - engines
     - 22.96
     - 22.96
   * - total
     - 140.37
     - 58.85
   * - BIST run total
     - 115.15
     - 115.17

Port timing of the views
------------------------

The revision's Liberty views were compared with release 1.1's, which ``make supply-pins-lp`` wrote from release 1.1's rebuilt layout in this run, table by table (``scripts/liberty_compare.py``, run on this build after the release run with the arguments of ``make liberty-compare-lp``). All 3,728 tables are in both views, and 3,053 of them moved by more than 5 ps at SS (2,805 at TT, 2,526 at FF), since the layout is new. A table's change is that of its least or greatest entry, so these are the extremes of the tables' slew and load ranges. The largest at SS for the function ports: ``desc_data`` setup +105.2 ps (``desc_data[413]``), ``mig_data`` setup -101.5 ps, ``mig_ready`` and ``mig_valid`` +86.3 and +83.6 ps, ``dec_data`` clock-to-output +56.2 ps, ``desc_ready`` -47.2 ps, ``desc_valid`` -37.4 ps, ``dec_valid`` +22.2 ps and ``dec_ready`` -19.9 ps; for the test ports up to 212 ps (``scan_out`` transitions, ``tms`` and ``tdi`` setup). At FF the function ports moved by 38 ps at most.

Not checked
-----------

* DRC ran on the windows that each sign-off run drew: 124 of the slice's 625 windows, the same ones in both configurations' runs (placed by ``scripts/drc_windows.py``); the other 501 are unchecked in this run. The release bars' draws were not placed.
* The memory figures (power, drop, paths through ``fakeram_256x64``) rest on the typical-only memory model, which charges every clock edge whether the memory is enabled or not; a real memory saves less than these figures show.
* Release 1.1's sign-off and the 1.50 GHz grade's stand from their own release runs. This run rebuilt their layouts against their checksums and did not sign them off again; release 1.1's power comparison ran without the comparison with a sign-off record (its summary says "not compared").
* The mutant proofs, the lock-step simulation and the failure cases are not part of ``make release-1.3``; they run in CI.
* CI's time for the revision's group is given in the README from CI's own runs, not from this run.
