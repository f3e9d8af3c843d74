Hand-off run
============

``make handoff THREADS=4 HANDOFF_RECORD=none`` wrote the hand-off package of the slice from a build folder that holds the layout of commit 3291a59, both levels, as the table of runs lists it under "both levels by ``make layout`` from an empty build folder". The build's own flow summary of the slice reads the same figures as that row (WNS +43.3 ps, hold +13.8 ps). The run took 11.5 minutes with four threads. Its manifest names commit bc939f9, with the hand-off scripts not yet committed and other work under way in the tree. The commits made during the run changed the tools' make file, an own check and the constraints note, and none of the files that the hand-off reads or copies. An earlier run of the same target on commit 4aa925e gave the same figures.

The build folder held no sign-off record, so the IR report was written with ``HANDOFF_RECORD=none`` and quotes no sign-off figure. The sign-off's own drop check was not run either. Its ``ir`` check adds each engine's power from the engine's own sign-off record (``build/engine/signoff_record/report.json``, named in the slice's sign-off configuration), which only a whole sign-off run of the engine writes. The sign-off figures in the integration notes come from slice sign-off 4.

Views and abstract
------------------

The views stage wrote the slice's Liberty at SS, TT and FF, one corner a session. Its abstract obstructs all of M7, so ``scripts/handoff_lef.py`` opens it over the bands that the floorplan keeps for the chip, after it has checked the routed DEF:

.. code-block:: text

   handoff lef: 10 M7 bands from 8.404 to 241.596 um
   handoff lef: 35160 M7 wires and vias in the nets, 0 of them in a band
   handoff lef: M7 obstructed in 11 strips, open over 10 bands of 8.192 um

``make handoff-pins`` then wrote ``doc/integration_pins.rst`` from this abstract: 871 signal pins in 21 rows, 10 bands (33.5% of the width) and 25 bumps.

Timing
------

Each of the 14 sessions read the copied netlist, parasitics and one mode's constraints at one corner. Every loaded net had parasitics. From ``timing/summary.txt``:

.. code-block:: text

   qlb_engine func SS  setup_wns_ps 26.0 hold_wns_ps 40.3
   qlb_engine func FF  hold_wns_ps 14.0
   qlb_slice func SS   setup_wns_ps 42.5 hold_wns_ps 37.2 clk_port_insertion_ps 261.8 clk_port_skew_ps 18.8
   qlb_slice func FF   hold_wns_ps 13.8 clk_port_insertion_ps 134.2 clk_port_skew_ps 13.4
   qlb_slice shift SS  setup_wns_ps 350.7 hold_wns_ps 37.2

The capture, mbist and tap modes read the same figures as func. The engine's +26.0 ps and the slice's +13.8 ps of hold equal the flow's own. The slice's setup reads +42.5 ps in mode func against +43.3 ps in the flow's SDC. The worst path of the slice enters at ``dec_ready``, which passes through ten cells (the input buffer, eight gates and a hold buffer) into ``u_decision.count[2]``. Its capture clock arrives at 219.6 ps, while the input budget counts from 269.7 ps. The port budgets in mode func at SS:

.. code-block:: text

   group              side   slack_ps
   descriptor_in      in        103.6
   decision_ready     in         42.5
   migration_in       in         76.4
   reset              in        666.2

Power and drop
--------------

The workload and BIST cases ran as in the power comparison and gave its figures again:

.. code-block:: text

   power_case workload total_mw 139.876 memories_mw 90.480 engines_mw 22.964 top_mw 26.432 clock_mw 7.605
   power_case bist total_mw 114.628 memories_mw 90.572 engines_mw 0.142 top_mw 23.913 clock_mw 5.972

``scripts/handoff_instance_power.tcl`` then wrote the power of each of the 67,089 instances of the slice's layout from the workload's window, each engine as the sum of its 7,434 cells, and ``scripts/ir_estimate.tcl`` solved both rails from the bumps with 1.5 mW added to each memory:

.. code-block:: text

   ir_estimate: 67089 of 67089 instances found, 175.9 of 175.9 mW, scaled by 1.000
   ir_estimate: VDD worst drop 12.5 mV (1.78%) at g_sram\[11\].u_wrap.u_ram (110.8, 170.2)
   ir_estimate: VSS worst drop 13.8 mV (1.97%) at sram_clock_189942 (124.0, 147.4)

=====  ===========================  =============================
Rail   Sign-off, slice sign-off 4   Estimate, this run
=====  ===========================  =============================
VDD    11.3 mV, 1.62%, 176.1 mW     12.5 mV, 1.78%, 176.0 mW
VSS    11.1 mV, 1.59%, 176.1 mW     13.8 mV, 1.97%, 176.0 mW
=====  ===========================  =============================

The estimate stays above sign-off, as it did when the grid was rebuilt, and its VSS figure lies 0.03% under the limit. The VDD hot spot is the same memory in both.

Manifest
--------

``manifest.tsv`` lists every file of the folder but itself. Four comment lines give the commit (``git rev-parse HEAD``), whether the tree was clean or how many paths differed, the build folder and the sign-off record. A header line follows, then one tab-separated line a file:

=======  ===============================================================
Column   Contents
=======  ===============================================================
file     path inside the folder
bytes    size
sha256   SHA-256 checksum
run      the layout stage's run record with the end it came to, or the
         script and the log that wrote the file
=======  ===============================================================

A few lines of it, with the build folder written as ``build`` and the checksums shortened:

.. code-block:: text

   # commit bc939f92c2919edb913532915ffe447fca4366f9
   # tree modified (30 paths differ from the commit)
   # build build
   # sign-off record none
   file	bytes	sha256	run
   engine/qlb_engine.gds	10501210	c9439ba5...91334530	finish of qlb_engine (build/engine/finish.run.json, end pass)
   scan/qlb_slice_chains.txt	376554	9c74c7dc...7f434899	place of qlb_slice (build/slice/place.run.json, end pass)
   slice/qlb_slice.lef	136815	08083fd1...f4d0a0f2	abstract_FF of qlb_slice (build/slice/abstract_FF.run.json, end pass), M7 bands opened by scripts/handoff_lef.py
   timing/slice_func_SS.rpt	142146	5bb87caf...75baf602	scripts/handoff_timing.tcl, mode func, corner SS (build/handoff_work/timing_slice_func_SS.log)

Failure cases
-------------

``make handoff-cases`` gives each script a bad input and passes only when it stops with the exit named (2 for a report that cannot be made, 1 for a fault found):

=================================  ==============================================  ====  ==============================================================
Case                               Bad input                                       Exit  Message
=================================  ==============================================  ====  ==============================================================
handoff_timing_missing_spef        slice timed with a SPEF that does not exist     2     cannot read .../missing.spef
handoff_timing_wrong_spef          slice timed with the engine's SPEF              2     60849 loaded drivers have no parasitics
handoff_timing_unclocked           engine mode file with no clock                  2     no setup path in mode func
handoff_lef_wire_in_band           DEF with its first band widened to 25 um        1     in a band: via7_8_500_544_5_4_114_114 (24.033, 223.194)
handoff_lef_opened_twice           abstract already opened over the bands          2     the obstruction does not cover the die on M7
handoff_pins_no_band               abstract of the views stage, M7 closed          2     M7 is obstructed over the whole slice
handoff_instances_missing_activity activity file that does not exist               2     no activity file
handoff_power_no_case              power folder without the cases' logs            2     cannot read .../workload_power.log
handoff_power_no_record            sign-off record that does not exist             2     no sign-off record at .../no_record
handoff_manifest_stray             folder with a file of no known run              2     no run is known for notes.txt
=================================  ==============================================  ====  ==============================================================

``make handoff-inputs`` also stopped on a build folder without ``final.odb``, and on the default record, which this build folder lacks.

Not checked
-----------

* The branch of the IR report that quotes a sign-off record has not run, because no record was at hand.
* The chip-level view was not tried: no chip floorplan has placed the abstract or routed over the bands.
* The copied ``sdc.tcl`` is the sign-off command's own file. A chip flow without it must provide ``at_mean_arrival``.
