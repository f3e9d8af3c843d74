Release 1.4 runs
================

Release 1.4 fixes four faults of the TAP and the BIST controller in the two slices that the chip takes: the low-power revision of the 1.35 GHz grade (level ``qlb_slice_lp``) and the 1.50 GHz grade (``qlb_slice_1500``), interface specification revision 1.4. The faults, their cases and their fixes are in the design review (section BIST fixes), and the bench that covers them in the verification plan (section BIST status bench). This record gives the runs that laid out and signed off both slices, their figures against the releases before, and what was not checked.

Set-up
------

Every run below ran in one clone of the repository beside the usual checkout, so that the lock check could compare, with ``build`` a link to a new, empty folder in the machine's cache, on the 15-core machine. The clone was at commit bf11380 for the layouts and the record runs, and was brought to commit 40f7626 before the sign-off. The commits in between change no layout input: ``make release-1.4-layout-lp release-1.4-layout-1500`` at 40f7626 rebuilt nothing and found the layouts' checksums.

Layouts
-------

``make release-1.4-layouts THREADS=4`` ran from 10:11:23 to 10:21:58 UTC on 2026-12-25. It rebuilt releases 1.0 and 1.1, which printed "release 1.0: both layouts have the release run's checksums" and "release 1.1: the ECO's layout has the release run's checksums", and laid out the revision on release 1.0's engine beside both levels of the grade. The grade's engine came out byte-identical to release 1.2's (``final.def`` e74873f9..., ``final.gds`` 5eaa7c7a...). Both slices' netlists were proved equivalent to their RTL ("Verdict: EQUIVALENT (exit 0)"). The checksums of the new layouts are in ``bist_fixes/lowpower/release_1_4.sha256`` and ``bist_fixes/grade1500/release_1_4.sha256``, which ``make release-1.4-layout-lp`` and ``make release-1.4-layout-1500`` check in CI.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own reports)
     - Revision, release 1.4
     - Grade, release 1.4
   * - setup and hold slack after the last stage
     - +32.1 ps, +14.4 ps
     - +24.2 ps, +14.7 ps
   * - global routing after repair
     - 3 gcell edges over the adjusted capacity by 3 tracks, all with free tracks
     - 3 gcell edges over the adjusted capacity by 3 tracks, all with free tracks
   * - detailed routing
     - 0 violations
     - 0 violations
   * - top cells after synthesis (release before)
     - 49,287 (48,283)
     - 49,290 (48,219)
   * - cells in all levels after layout (release before)
     - 103,998 (102,268)
     - 104,849 (103,017)
   * - SLVT share of all cells
     - 7.9%
     - 7.6%
   * - scan chains
     - 24 of 403 to 404, 7,355 flops, 31 lockup latches
     - 24 of 407 to 408, 7,430 flops, 31 lockup latches

The fixes add 216 ``tck`` flops and their load enables to the TAP. The top grew by about 1,000 cells after synthesis, more than the copy's flops and multiplexers, and the rest of the growth was not traced. The chains hold the same flops as before in a new order, so each slice has a new definition (``doc/scan/qlb_slice_lp_1_4_chains.txt``, ``doc/scan/qlb_slice_1500_1_4_chains.txt``) and a new IDCODE version. The pictures ``doc/images/qlb_slice_lp.png`` and ``doc/images/qlb_slice_1500.png`` were drawn from these layouts by ``make pictures-lp pictures-1500``.

Record rows
-----------

The synthesized cells, cell area and wire length of both slices moved by more than the record check's 2% (the grade's synthesized cells by 2.2%, cell area by 2.8% and wire length by 3.3%). Each configuration's rows of ``runs/signoff.csv`` were therefore renewed before the release bars by a run of the checks that give those figures, with ``--record``:

.. code-block:: text

   signoff run -j 8 signoff/qlb_slice_1500.toml --only size,placement,routing,constrained,exceptions,slack,power --record
   signoff run -j 6 signoff/qlb_slice_lp.toml --only size,placement,routing,constrained,exceptions,slack,power --record
   signoff run -j 6 signoff/qlb_slice_lp_bist.toml --only size,placement,routing,slack,power --record

Every check named passed in each, and they wrote 13, 13 and 9 figures. The BIST configuration left out ``constrained`` and ``exceptions``, which took 23 and 30 minutes in the other two, since their endpoint counts moved by less than 1.2%. The bench figures did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qlb_slice_lp``, release 1.3
     - ``qlb_slice_lp``, release 1.4
     - ``qlb_slice_1500``, release 1.2
     - ``qlb_slice_1500``, release 1.4
   * - setup slack
     - +33.9 ps
     - +32.2 ps
     - +18.6 ps
     - +25.3 ps
   * - hold slack
     - +13.4 ps
     - +13.8 ps
     - +14.1 ps
     - +14.5 ps
   * - power on the workload
     - 98.49 mW
     - 98.87 mW
     - 197.9 mW
     - 199.0 mW
   * - power on the BIST run (``qlb_slice_lp_bist``)
     - 175.70 mW
     - 175.82 mW
     - -
     - -
   * - synthesized cells
     - 48,283
     - 49,287
     - 48,219
     - 49,290
   * - cell area
     - 8,149.5 um2
     - 8,355.0 um2
     - 8,234.0 um2
     - 8,462.4 um2
   * - wire length
     - 612,856 um
     - 607,690 um
     - 603,616 um
     - 623,340 um
   * - timed and excepted endpoints
     - 92,254 and 14,736
     - 93,344 and 14,726
     - 92,803 and 15,028
     - 93,878 and 15,018

Sign-off
--------

``make release-1.4-signoff THREADS=4 SIGNOFF_JOBS=10`` started at 11:09:05 UTC at commit 40f7626. Every whole run in it is a run of the release bars (``SIGNOFF_BARS=--release``) into the configuration's sign-off folder, so that the own checks and the hand-off read it.

.. code-block:: text

   SIGNOFF PASS qlb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qlb_slice_lp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL qlb_slice_lp_bist (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
           fail excepted_endpoints: 14726, recorded as 14736 (within 0.02)

``qlb_slice_lp`` passed at 11:40:21, after 31 minutes. ``qlb_slice_lp_bist`` then ran beside the revision's own checks and failed the record check alone: its record renewal had left out the exceptions check, and the record holds this count to a tolerance of 0.02, not 2%. Every other check passed, with the figures of the renewal. The own checks, flow slack, flat timing, memory gates, power comparison and breakdown before and after, the hand-off package and the supply-pin comparison beside it all passed (exit 0 at 12:07:27). Because ``make signoff-lp`` failed, ``make release-1.4-signoff`` stopped before the grade. The grade's part, ``make signoff-1500 SIGNOFF_BARS=--release THREADS=4 SIGNOFF_JOBS=10``, was started by hand at 12:11 in the same clone. ``signoff run -j 4 signoff/qlb_slice_lp_bist.toml --only exceptions --record`` renewed the BIST configuration's exception figures beside it, and the BIST configuration's release bars ran again afterwards (section Second run of the BIST configuration).

Own checks of the revision, from its log:

.. code-block:: text

   check_floorplan: PASS
   slvt_share_pct 7.9 limit 25 PASS
   hold_buffer_area_pct 1.42 limit 7 PASS
   hold_buffer_area_pct 3.38 limit 7 PASS
   scan_chain_spread_flops 1 limit 2 PASS
   reset_x_unknown_samples 0 limit 0 PASS
   scan_shift_mismatches 0 limit 0 PASS
   select paths: tap SS 24 registers, 0 untimed, 0 failing: PASS
   select paths: tap FF 24 registers, 0 untimed, 0 failing: PASS
   qlb_slice_lp.flow_wns 32.1 ps at stage final PASS
   qlb_slice_lp.flow_hold_wns 14.4 ps at stage final PASS
   flat_setup_slack_ps 26.0 levels 26.0 (top 32.1, engine 26.0) gap -0.0 limit 10 PASS
   flat_hold_slack_ps 14.4 levels 14.4 (top 14.4, engine 14.9) gap 0.0 limit 10 PASS
   memory gates: worst 88.1 ps over 24 gates, 0 failing
   manifest: commit 40f7626a64c41948e5e70c2dad9dbb38e76ab7f6, tree clean
   manifest: 52 files, 228,895,882 bytes; wrote build/handoff_lp/manifest.tsv
   supply pins: PASS, supply pins and size identical

The memory gates' line is the same in the func, capture and mbist modes. The power comparison gave 59.265 mW on the workload and 115.304 mW on the BIST run at TT (release 1.3: 58.85 and 115.17 mW). By kind on the workload: memory clock 6.70, memory other 3.18, clock network 15.52, registers 1.08, combinational logic 9.72, leakage 0.10 and engines 22.96 mW. The clock network is 0.11 mW above release 1.3's. The copy's 216 ``tck`` flops are clocked at 50 MHz in the bench, and the difference was not split further.

The grade
---------

``make signoff-1500 SIGNOFF_BARS=--release THREADS=4 SIGNOFF_JOBS=10`` ran from 12:11 UTC in the same clone, at commit 40f7626 until 12:42 and then at 92d97cc, which changes only the BIST configuration's exception rows and the TAP's mutant proof, neither of them an input of the grade's runs:

.. code-block:: text

   SIGNOFF PASS qlb_engine_1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS qlb_slice_1500: 31 passed; not applicable: antenna, rebuilt, faults

The slice's run gave setup +25.3 ps at SS and hold +14.5 ps at FF, 199.0 mW on the workload and a drop of 1.76% on VDD and 1.69% on VSS (12.3 mV), with DRC on 125 of the 625 windows and no violation. Its own checks, from the log:

.. code-block:: text

   check_floorplan: PASS
   slvt_share_pct 7.6 limit 25 PASS
   hold_buffer_area_pct 1.56 limit 7 PASS
   hold_buffer_area_pct 2.92 limit 7 PASS
   scan_chain_spread_flops 1 limit 2 PASS
   reset_x_unknown_samples 0 limit 0 PASS
   scan_shift_mismatches 0 limit 0 PASS
   select paths: tap SS 72 registers, 0 untimed, 0 failing: PASS
   select paths: tap FF 72 registers, 0 untimed, 0 failing: PASS
   qlb_engine_1500.flow_wns 20.6 ps at stage final PASS
   qlb_slice_1500.flow_wns 24.2 ps at stage final PASS
   flat_setup_slack_ps 19.5 levels 20.6 (top 24.2, engine 20.6) gap 1.1 limit 10 PASS
   flat_hold_slack_ps 14.7 levels 14.7 (top 14.7, engine 15.0) gap 0.0 limit 10 PASS
   manifest: commit 92d97cca4100d9b89cc09e9120df0888620a7183, tree clean
   manifest: 52 files, 239,239,267 bytes; wrote build/handoff_1500/manifest.tsv
   supply pins: PASS, supply pins and size identical

The power comparison at 0.666 ns gave 158.7 mW on the workload and 128.7 mW on the BIST run (release 1.2: 157.6 and 127.6 mW).

Second run of the BIST configuration
------------------------------------

After ``signoff run -j 4 signoff/qlb_slice_lp_bist.toml --only exceptions --record`` (30 minutes, "3 figures were written") renewed the row, commit 92d97cc took it into the clone, and ``make signoff-qlb_slice_lp_bist SIGNOFF_BARS=--release THREADS=4 SIGNOFF_JOBS=8`` ran from 12:47 to 13:15 UTC, beside the grade's own checks and hand-off:

.. code-block:: text

   SIGNOFF PASS qlb_slice_lp_bist: 31 passed; not applicable: antenna, rebuilt, faults

It gave 175.8 mW on the BIST run and a drop of 1.61% on VDD and 1.72% on VSS (12.1 mV, release 1.3: 1.75% and 1.73%), with the setup and hold slack of the workload configuration, +32.2 ps and +13.8 ps.

Not checked, and CI
-------------------

* DRC ran on 125 of each slice's 625 windows, those that each sign-off run drew. The other 500 windows of each layout are unchecked.
* The release bars leave the BIST status bench out of coverage and mutants, and the bench check runs only the locked bench. The BIST status bench ran in ``make bench-lp``, ``make bench-1500`` and its own targets, outside these sign-off runs.
* The sign-off ran in a clone that was brought forward from 40f7626 to 92d97cc between the configurations, not as one uninterrupted run from a clean checkout. No layout stage ran after the layouts of bf11380.
* CI: a clean clone of commit ef42b52 with an empty HOME passed all 49 steps of ``.ci/run`` in 2,232 s on this machine, with nothing else running. That includes the release 1.4 layouts against their checksums, the BIST status bench before and after the fixes, and the proofs with ``m27_tap_bypass_fixed``.
