Release 1.0 run
===============

The release run built both levels from a clean checkout of commit c2d12f8 into an empty build folder, signed them off, ran the project's own checks, the power comparison and the hand-off package, and then ran the sign-off command with its release bars on both levels. Every step passed. This record gives the commands, the verdict lines, the main figures, the time of each step, and what the run left unchecked.

Set-up
------

* Commit c2d12f8 ("Solve the hand-off drop estimate in OpenROAD with 3.6 um feed squares"), cloned afresh from the main repository. ``git status`` showed a clean tree before the run, and the hand-off manifest wrote ``# tree clean`` at its end.
* ``build`` was a link to a new, empty folder in the machine's cache.
* The machine had 15 cores and 47 GB of memory, and no other run shared it.
* Tools: sign-off command 1.6d, and the implementation tools with the versions in ``tools/README.rst``.
* The shell was the working session's, with its own ``HOME``. The empty-``HOME`` case is the CI's, recorded apart in the table of runs.

Commands, from the checkout's root:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=8
   make release SIGNOFF_JOBS=8

``make signoff`` deletes the stage stamps, then runs ``make synth``, ``make layout``, ``make equivalence cells``, the whole sign-off of ``qlb_engine`` and then of ``qlb_slice`` (each into its own ``signoff_record`` folder, the record check comparing with ``runs/signoff.csv``), ``make own-checks flow-slack flat-timing``, ``make power-compare`` and ``make handoff``. ``make release`` then runs ``signoff run --release`` on the engine and then on the slice, into ``release_record`` folders. Four layout threads reproduce the signed-off layout, and eight cores served each sign-off run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the sign-off runs of ``make signoff``, and the last two are the release runs of ``make release``. Both equivalence runs ended with "Verdict: EQUIVALENT (exit 0)". Every own check printed PASS.

The layout
----------

The run rebuilt the layout of commit 1d86cac exactly: ``final.def`` and ``final.gds`` of both levels have the same SHA-256 checksums as the build from which engine sign-off 4 and slice sign-off 5 were made (engine DEF ``e3358737...``, GDS ``ab6e9175...``; slice DEF ``82502b4f...``, GDS ``d890438b...``). No layout input has changed since that commit, and the stage stamps were made from content, so a fresh build from this commit gives the same layout at four threads.

Step times
----------

Wall-clock times from the run's time-stamped console output:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Time
     - Notes
   * - ``make synth`` (both levels)
     - 25 s
     -
   * - ``make layout`` (both levels to GDS, views)
     - 7 min 29 s
     - engine 61 s; slice 6 min 27 s, of which ECO 2 min 47 s
   * - ``make equivalence cells``
     - 35 s
     - engine 6 s, slice 16 s
   * - sign-off of ``qlb_engine``
     - 4 min 50 s
     -
   * - sign-off of ``qlb_slice``
     - 48 min 53 s
     - checks side by side on eight cores
   * - own checks, flow slack, flat timing
     - 52 s
     -
   * - ``make power-compare``
     - 6 min 30 s
     - two simulations of the routed netlists
   * - ``make handoff``
     - 11 min 49 s
     - the drop estimate 2 min 53 s of it
   * - whole of ``make signoff``
     - 81 min 23 s
     - 4,883 s
   * - release run of ``qlb_engine``
     - 4 min 59 s
     -
   * - release run of ``qlb_slice``
     - 48 min 25 s
     - the whole of ``make release`` 53 min 24 s

Main figures
------------

From the two sign-off runs of ``make signoff`` (``report.json`` of each) and the own checks of the same build:

=====================================================  ==========================================================
Figure                                                 Release run
=====================================================  ==========================================================
``clk`` setup slack at SS, all modes                   slice +28.1 ps, engine +31.8 ps
hold slack at FF (and at SS and TT)                    slice +14.0 ps, engine +14.6 ps
flat timing of both levels                             setup +26.0 ps (gap 0.0 ps), hold +8.2 ps (gap 6.1 ps, limit 10 ps)
BIST select registers, tap mode                        24 of 24 timed, setup +42.2 ps at SS, hold +18.1 ps at FF
static IR drop, slice                                  1.58% VDD, 1.70% VSS (11.9 mV) at 176.5 mW, from the bumps
static IR drop, engine                                 0.18% on each rail
lookup interval, decision latency, BIST run            3.999 cycles, 31 cycles, 10,534 cycles
coverage of lines and branches                         99.3%, 99.7%
mutants caught, slice                                  28 of 30 (93%), 16 of 20 in control (80%)
mutants caught, engine                                 28 of 30 (93%), 20 of 20
gate-level simulation                                  24 of 24 items at the slice, 12 of 12 at the engine, the BIST runs among them
DRC                                                    0 judged markers; the deck ran on 125 of the slice's 625 windows
cells in all levels                                    86,605 (synthesized slice top 48,338, engine 6,413)
die area                                               slice 58,862 um2, engine 1,412.5 um2
wire length, slice                                     603,630 um
SLVT share, hold buffers                               7.7%; 3.13% of cell area at the slice, 1.42% at the engine
scan chains                                            24 chains of 403 to 404 flops, 30 lockup latches, shift 0 mismatches
reset from unknown                                     0 unknown samples, RTL and netlist
power, workload and BIST run (TT)                      140.4 mW and 115.1 mW (ratio 0.82)
=====================================================  ==========================================================

The record check passed at both levels (15 items at the engine, 21 at the slice), so every recorded figure lies within 2% of ``runs/signoff.csv``.

Hand-off package
----------------

``make handoff`` wrote 52 files, 226,560,741 bytes, and its manifest names commit c2d12f8 with a clean tree. Both GDS files carry the checksums above. The timing summary equals that of the earlier hand-off run on the same layout (``runs/handoff.rst``): slice func setup +26.6 ps at SS, hold +14.3 ps at FF and +35.3 ps at SS, shift setup +296.3 ps; engine +26.0 ps and +14.9 ps. ``clk`` reaches the port registers at 262.5 ps at SS, skew 25.2 ps.

The drop estimate, now solved in OpenROAD with 3.6 um feed squares, read 11.1 mV (1.58%) on VDD at ``g_sram[11].u_wrap.u_ram`` and 11.9 mV (1.71%) on VSS. Sign-off read 11.1 mV (1.58%) at the same memory and 11.9 mV (1.70%). The estimate's earlier 2.03% on VSS is explained in ``runs/handoff.rst``.

Release bars
------------

``signoff run --release`` runs every check, as a whole run does, and by the command's own help allows nothing open, so a failure listed in ``signoff/pending`` could not pass as SIGNOFF OPEN. ``signoff/pending`` is empty at this commit, and no fault case is listed. The release runs ran the same 28 and 30 checks as the sign-off runs. Both levels passed with the same checks, items and notes as their sign-off runs on the same build, and ``report.json`` of each carries ``"release": true``. Every recorded figure is the same in the two runs of each level, except the RTL simulation's wall-clock time (0.571 s and 0.601 s at the engine, 5.59 s and 5.50 s at the slice). The record check passed again at both levels. The release runs' output is excerpted in ``excerpts/qlb_engine_release.txt`` and ``excerpts/qlb_slice_release.txt``, and that of the sign-off runs in ``excerpts/qlb_engine_signoff.txt`` and ``excerpts/qlb_slice_signoff.txt``.

Failed or unchecked
-------------------

Nothing in the run failed. What it did not check:

* DRC ran on 125 of the slice's 625 windows, the default draw, as in the sign-off runs before it. With the eight other draws of the table of runs, 315 windows have been checked and 310 never have (``runs/slice_drc_windows.rst``).
* Global routing of this layout ends with one gcell edge over its adjusted capacity by one track (``runs/slice_congestion.rst``). Detailed routing left no violation, and sign-off's routing check passed.
* The memories' timing and power rest on the kit's typical-only ``fakeram_256x64`` model, so the memory paths, the power figures and the drop are estimates.
* ``make model`` (the Murphi models, outside CI by design), ``make mutant-proofs``, ``make own-checks-cases`` and ``make handoff-cases`` are not part of ``make signoff``. ``make handoff-cases`` was run on the release build right after ``make release``: its ten failure cases each failed as expected, in 40 s.
* The run used the session's shell, not CI's empty ``HOME``; ``.ci/run`` is recorded apart (table of runs).
* No chip floorplan has placed the slice's abstract or routed over its M7 bands.
