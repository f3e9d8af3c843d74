Low-power revision: layout and sign-off in the working tree
===========================================================

The low-power revision (level ``qlb_slice_lp``, release 1.3) gates each memory's clock with its enable (design plan, section Low power 1350). This record covers its layouts and sign-off runs in the working tree, on the build folder of the session that made them. The engine in every run is release 1.0's ``qlb_engine``, rebuilt with release 1.0's checksums. Its sign-off record in that build was copied from the release 1.2 run, whose engine layout has the same checksums, and was not run again. The release run of 1.3 signs it off again from a clean checkout.

Layout runs
-----------

Every run used ``make layout-lp THREADS=4``. Each layout took 8 to 11 minutes from floorplan to GDS on a shared machine. The figures are the flow's own reports at SS (``reports/*.summary``, ``reports/routed.clock``) and the hold-buffer check on the final netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory gate, feed
     - Placed setup
     - After the tree
     - Global route
     - Final setup / hold
     - Memory pins after the flops' mean (late)
     - Hold buffers
   * - 1
     - ``ICGx2``, leaf net
     - +42.4 ps
     - +19.3 ps
     - -13.8 ps
     - +34.4 / +14.4 ps
     - +56.3 ps
     - 3.83%
   * - 2
     - ``ICGx2``, one level up
     - +42.4 ps
     - +1.9 ps
     - -66.9 ps
     - +23.3 / +14.1 ps
     - +31.0 ps, spread 70.6 ps
     - 3.25%
   * - 3
     - ``ICGx5``, leaf net
     - +44.4 ps
     - +16.7 ps
     - +6.7 ps
     - +28.6 / +14.1 ps
     - +30.6 ps, spread 30.6 ps
     - 3.37%

Release 1.1's layout has its memory pins 4.0 ps after the flops' mean and 3.13% of hold buffers. In run 1 the gate (``ICGx2``, the registers' gate cell) took 79.5 ps from its clock pin to the memory at SS, against about 45 ps for release 1.1's memory clock buffer, so the memories were clocked late and hold repair on their inputs added about 1,000 buffers. Run 2 fed each gate one tree level higher. That brought the mean back by 25 ps but doubled the spread over the memories, since the higher nets are longer, and cost 11 ps of final setup. Run 3 kept the leaf feed and gave each memory a stronger gate, ``ICGx5`` (``qlb_memory_clock_gate``), which drives the memory pin's 30 fF in about half the time. Run 3 is the revision's layout, and the setting for the higher feed was not kept.

Run 3's final layout has the checksums fa88892b... (``final.def``) and d65161d0... (``final.gds``). Every sign-off run below read exactly these files, as their reports' input lists show. The stamp changes of the same day made make rebuild the layout once more from the floorplan in the same build while the second sign-off run was in progress (make power-compare-lp started it), and the rebuild gave the same final DEF and GDS, byte for byte.

Global routing of every run ended with one or two tracks over on one or two gcell edges, as release 1.0's slice does, and detailed routing was clean each time (router violations 0 in sign-off).

The gates' enables are timed at SS by ``make memory-gates-lp`` on run 3: worst slack 91.3 ps in the functional mode, 76.5 ps in capture and 90.9 ps in the BIST mode, over all 24 gates. No gate needs the enable formed a cycle ahead that the plan allows.

First sign-off run
------------------

``signoff run -j 10 signoff/qlb_slice_lp.toml`` on run 3 gave 30 checks passed and failed only ``record``:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 1587 s
   PASS  power        4 of 4 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 2361 s
   PASS  drc          3 of 3 items passed, 2817 s
   PASS  sdc          48 of 48 items passed, 3576 s
           note: the design's flow.sdc names constraints/slice/flow.sdc, which the main [[mode]] does not list
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qlb_slice_lp: run once with --record, and commit it
   SIGNOFF FAIL qlb_slice_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record had no rows for the new configuration yet. The ``sdc`` note showed that the revision's design description still named release 1.1's flow constraints, which ``lowpower/03_design_constraints.patch`` now changes. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision, first run
     - Release 1.1 (release 1.2 run)
   * - ``power_mw`` on the workload
     - 98.49 mW
     - 176.55 mW
   * - setup slack, all modes at SS
     - +33.9 ps
     - +26.7 ps
   * - hold slack, all modes at FF
     - +13.4 ps
     - +14.0 ps
   * - static drop at the workload's power
     - 0.98%
     - 1.70%
   * - cells after synthesis, all levels
     - 86,545
     - 86,607
   * - wire length
     - 612,856 um
     - 604,015 um

The power falls by 78 mW in sign-off's terms, against the breakdown's estimate of 80.5 mW for the memory clocks alone (run record of release 1.1's power breakdown). The memory figures are estimates, because the memory's model is typical only and charges every clock edge whether the memory is enabled or not.

Second sign-off run
-------------------

``signoff run -j 8 signoff/qlb_slice_lp.toml --record`` on the same layout, with the design description naming the revision's flow constraints, wrote the configuration's 21 rows of ``runs/signoff.csv`` and ended ``SIGNOFF PASS qlb_slice_lp: 30 passed; not applicable: antenna, rebuilt, faults, record``. Its figures equal the first run's. The excerpt is ``runs/excerpts/qlb_slice_lp_signoff.txt``.

Power before and after
----------------------

``make power-compare-lp`` and ``make power-breakdown-lp`` ran on the revision's layout, and ``make power-breakdown-eco1`` on release 1.1's layout of the release 1.2 run's checksums (run record of release 1.1's power breakdown). Both at TT and 740 ps, over the same 2,000-cycle windows of the bench's workload and BIST runs, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Workload, release 1.1
     - Workload, revision
     - BIST run, release 1.1
     - BIST run, revision
   * - memory clock
     - 87.16
     - 6.70
     - 87.16
     - 87.24
   * - memory other
     - 3.30
     - 3.18
     - 3.41
     - 3.41
   * - clock network
     - 16.13
     - 15.41
     - 16.32
     - 16.01
   * - registers
     - 1.11
     - 1.06
     - 0.71
     - 0.70
   * - combinational logic
     - 9.60
     - 9.45
     - 7.28
     - 7.57
   * - leakage
     - 0.10
     - 0.08
     - 0.12
     - 0.10
   * - engines
     - 22.96
     - 22.96
     - 0.15
     - 0.14
   * - total
     - 140.37
     - 58.85
     - 115.15
     - 115.17
   * - with 1.5 mW for each memory
     - 176.4
     - 94.8
     - 151.2
     - 151.2

The memory clock falls by 80.5 mW on the workload, as the breakdown estimated, and the 24 gates' own power shows in the clock network, which still falls by 0.7 mW because the memories' clock buffers are gone. On the BIST run every memory is enabled in every cycle, so its power is release 1.1's. In sign-off's terms (each engine at its own run's 4.04 mW) the workload comes to 96.1 mW by the breakdown and 98.49 mW by sign-off's own activity, and the BIST run to about 175.3 mW, which the configuration ``qlb_slice_lp_bist`` signs the drop off at.

The BIST configuration
----------------------

Only the two checks in which ``qlb_slice_lp_bist`` differs from ``qlb_slice_lp`` have run on this layout: ``signoff run -j 4 signoff/qlb_slice_lp_bist.toml --only power,ir``, which ended ``SIGNOFF PARTIAL`` with both passed.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1225 s
           note: activity is counted from 33532 to 41007.5 ns of the run's 73345.1
           note: each qlb_engine counts with the 4.042 mW of its own run
   PASS  ir           2 of 2 items passed, 1806 s
   figures: power_mw=175.7

The window is the march of the run's first BIST, as the bench prints it (``bist_march_start_ns`` and ``bist_march_end_ns``). At 175.7 mW the worst static drop is 1.75% (12.3 mV) against the 2.0% limit, on release 1.1's grid, where release 1.1 read 1.70% at 176.5 mW. The configuration's whole run, with its record rows, was made by the release 1.3 run on a rebuild of this layout, byte for byte: SIGNOFF PASS, 30 checks, 175.7 mW, 1.75% on VDD and 1.73% on VSS (``release_1_3.rst``).

Open
----

This record covers the working tree. The release 1.3 run (``release_1_3.rst``) rebuilt run 3's layout from a clean checkout with the same checksums and made what was left open here: the whole run of ``qlb_slice_lp_bist`` with its rows, the engine's sign-off in the same build, the own checks, flat timing, the hand-off package and the supply-pin comparison. What stays open:

* The memory figures are estimates, because the memory's model is typical only and charges every clock edge whether the memory is enabled or not. A real memory draws less clock power while disabled, so the real saving is smaller.
* DRC ran on the 124 windows of 625 that the sign-off runs drew.
