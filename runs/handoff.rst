Hand-off run
============

The hand-off package of release 1.0 was written by the ``make handoff`` step of the release run (``runs/release_1_0.rst``): commit c2d12f8, a clean checkout, an empty build folder, ``make signoff THREADS=4 SIGNOFF_JOBS=8``. That run rebuilt the layout of commit 1d86cac with the same DEF and GDS checksums, signed off both levels on it, and then wrote the package in 12 minutes. Its manifest names commit c2d12f8 with a clean tree, and the run took the default ``HANDOFF_RECORD``, the slice's sign-off record of the same run.

The same layout had been handed off once before, by ``make handoff THREADS=2`` on a build of commit 1d86cac with its manifest naming commit 22ca748 (four document paths modified). The views, timing summary and power figures below are the same in both runs, and so are the checksums of the GDS, abstract and scan files quoted under Manifest. The timing reports differ only in the build folder named in their heads, and so in size and checksum. Only the drop estimate changed, because its script changed in between; the section "Drop estimate against sign-off" gives the cause. Where the earlier run's console output is quoted, the section says so.

The run on the layout of commit 3291a59 that both replace is summarized at the end.

Views and abstract
------------------

The views stage wrote the slice's Liberty at SS, TT and FF, one corner a session, and ``scripts/handoff_lef.py`` opened the abstract over the bands after it had checked the routed DEF. From the release run's console output:

.. code-block:: text

   handoff lef: 10 M7 bands from 8.404 to 241.596 um
   handoff lef: 30432 M7 wires and vias in the nets, 0 of them in a band
   handoff lef: M7 obstructed in 11 strips, open over 10 bands of 8.192 um; wrote build/handoff/slice/qlb_slice.lef

``make handoff-pins`` then wrote ``doc/integration_pins.rst`` from the package's abstract: 871 signal pins in 21 rows, 10 bands and 25 bumps. The bands and bumps are unchanged. On the east edge the ``dec_data`` pins moved about 9 um north and ``dec_ready`` moved from M6 to M4. On the south edge the TAP pins moved about 15 um east, with ``tck`` now the first of them, and the ``scan_in`` pins now spread to 169.356 um.

Timing
------

Each of the 14 sessions read the copied netlist, parasitics and one mode's constraints at one corner. Every loaded net had parasitics. From ``timing/summary.txt``:

.. code-block:: text

   timing_summary qlb_engine func SS setup_wns_ps 26.0 setup_tns_ps 0.0 hold_wns_ps 40.3 hold_tns_ps 0.0 setup_port_groups 4 hold_port_groups 4
   timing_summary qlb_engine func FF hold_wns_ps 14.9 hold_tns_ps 0.0 hold_port_groups 4
   timing_summary qlb_slice func SS setup_wns_ps 26.6 setup_tns_ps 0.0 hold_wns_ps 35.3 hold_tns_ps 0.0 setup_port_groups 12 hold_port_groups 10 clk_port_insertion_ps 262.5 clk_port_skew_ps 25.2 tck_port_insertion_ps 232.2 tck_port_skew_ps 6.9
   timing_summary qlb_slice func FF hold_wns_ps 14.3 hold_tns_ps 0.0 hold_port_groups 10 clk_port_insertion_ps 132.6 clk_port_skew_ps 17.6 tck_port_insertion_ps 125.0 tck_port_skew_ps 8.7
   timing_summary qlb_slice shift SS setup_wns_ps 296.3 setup_tns_ps 0.0 hold_wns_ps 35.3 hold_tns_ps 0.0 setup_port_groups 12 hold_port_groups 10

The capture, mbist and tap modes read the same slack as func. The engine's figures and the slice's +14.3 ps of hold equal the flow's own. The slice's setup reads +26.6 ps in mode func against +27.4 ps in the flow's SDC, and sign-off read +28.1 ps on its own parasitics. The worst path is the same in the hand-off run and in sign-off. It enters at ``dec_ready`` and passes through thirteen cells (the input buffer, eleven gates and a hold buffer) into ``u_decision.count[4]``. Its capture clock arrives at 226.9 ps, while the input budget counts from 267.2 ps. The port budgets in mode func at SS, from ``timing/slice_func_SS.rpt``:

.. code-block:: text

   group              side   slack_ps
   descriptor_in      in        103.8
   decision_ready     in         26.6
   migration_in       in         97.3
   reset              in        670.8

Power and drop
--------------

The workload and BIST cases ran as in the power comparison, on the new layout's netlists:

.. code-block:: text

   power_case workload total_mw 140.358 memories_mw 90.465 engines_mw 22.963 top_mw 26.930 clock_mw 8.000 with_memory_extra_mw 176.358 annotated_pct 100.00
   power_case bist total_mw 115.147 memories_mw 90.572 engines_mw 0.147 top_mw 24.427 clock_mw 6.375 with_memory_extra_mw 151.147 annotated_pct 100.00

``scripts/handoff_instance_power.tcl`` then wrote the power of each of the 67,979 instances of the slice's layout from the workload's window, each engine as the sum of its cells, and ``scripts/ir_estimate.tcl`` solved both rails in OpenROAD from the bumps with 1.5 mW added to each memory (release run):

.. code-block:: text

   ir_estimate: 67979 of 67979 instances found, 176.4 of 176.4 mW, scaled by 1.000
   ir_estimate: VDD fed at 39 points, squares of 3.60 um
   ir_estimate: VDD worst drop 11.1 mV (1.58%) at g_sram\[11\].u_wrap.u_ram (110.3, 174.5)
   ir_estimate: VSS fed at 36 points, squares of 3.60 um
   ir_estimate: VSS worst drop 11.9 mV (1.71%) at FILLER_873_2178 (119.8, 238.1)

``power/ir.txt`` quotes the sign-off record beside it:

.. code-block:: text

   VDD.log: Worstcase IR drop: 1.11e-02 V
   VDD.log: Percentage drop  : 1.58 %
   VSS.log: Worstcase IR drop: 1.19e-02 V
   VSS.log: Percentage drop  : 1.70 %

====  ===========================================  ===========================================
Rail  Sign-off, release run, 176.5 mW              Estimate, release run, 176.0 mW
====  ===========================================  ===========================================
VDD   11.1 mV, 1.58%, ``g_sram[11].u_wrap.u_ram``  11.1 mV, 1.58%, ``g_sram[11].u_wrap.u_ram``
VSS   11.9 mV, 1.70%, ``rebuffer122``              11.9 mV, 1.71%, ``FILLER_873_2178``
====  ===========================================  ===========================================

Drop estimate against sign-off
------------------------------

Before commit c2d12f8 the package's own drop estimate read 1.78% on VDD and 2.03% on VSS, where sign-off read 1.58% and 1.70% on the same layout and nearly the same load (176.4 mW against 176.5 mW). The estimate's VSS figure stood over the 2.0% limit. The gap was traced on the layout of commit 1d86cac, the one that the release run rebuilds, with the instance power of the earlier hand-off run held fixed:

* Power. The sign-off run's drop script (``ir/VDD.tcl`` in its folder) gives each instance a power. Summed by kind, it gives the memories 126.5 mW (Liberty power and the 1.5 mW allowance each), the engines 24.3 mW and the rest 25.8 mW. The estimate gives 126.5 mW, 23.0 mW and 26.9 mW. The load therefore differs by about 1 mW between engines and top-level cells, too little for the gap.
* Spread. Compared pin by pin over the 339,944 rail pins, the estimate read 3 to 30% more drop in every 40 um tile of the die, more in the north than in the south. A gap so even points to the grid's solution, not to one hot spot.
* Solver. The estimate ran in the layout tool. Run in OpenROAD from the final DEF, with the same script, sources and load, it read 1.71% on VDD and 1.81% on VSS.
* Feed points. The estimate fed each bump point over a square as wide as the M9 strap, stretched to the nearest via where it covered none. The sign-off run's script feeds a 3.6 um square around each point. With 3.6 um squares in OpenROAD, the estimate read 11.1 mV (1.58%) at ``g_sram[11].u_wrap.u_ram`` on VDD and 11.9 mV (1.71%) on VSS, against sign-off's 11.1 mV (1.58%) at the same memory and 11.9 mV (1.70%). The estimate's worst VSS pin, ``FILLER_873_2178``, lies at the point of sign-off's ``rebuffer122`` (119.7 to 119.8, 238.1 um), and both read 11.9 mV in sign-off's own solution. Narrow squares left out where no via lay under them read 1.67% and 1.83%, so the squares are kept whole.

``make handoff-power`` now runs ``scripts/ir_estimate.tcl`` in OpenROAD on the final DEF with 3.6 um squares, which lie well inside the 16 um pad that each group of three points stands under. The estimate still adds each memory's allowance itself and sums each engine from its cells, so it may differ from sign-off by a few hundredths of a point.

Manifest
--------

``manifest.tsv`` lists every file of the folder but itself, 52 files. Four comment lines give the commit (``git rev-parse HEAD``), whether the tree was clean or how many paths differed, the build folder and the sign-off record. A header line follows, then one tab-separated line a file:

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

   # commit c2d12f8b0f6a8d7dabd9aeae309c32f64b165e2f
   # tree clean
   # build build
   # sign-off record build/slice/signoff_record
   file	bytes	sha256	run
   engine/qlb_engine.gds	10501448	ab6e9175...f03639a7	finish of qlb_engine (build/engine/finish.run.json, end pass)
   power/ir.txt	2510	9927327c...9cc9def3	scripts/handoff_power.py from make handoff-power (build/handoff_work/power, build/handoff_work/ir)
   scan/qlb_slice_chains.txt	376563	d801d7a5...6afff708	place of qlb_slice (build/slice/place.run.json, end pass)
   slice/qlb_slice.lef	136853	90e00779...75498387	abstract_FF of qlb_slice (build/slice/abstract_FF.run.json, end pass), M7 bands opened by scripts/handoff_lef.py
   timing/slice_func_SS.rpt	135924	0f8c0845...10f16246	scripts/handoff_timing.tcl, mode func, corner SS (build/handoff_work/timing_slice_func_SS.log)

Both GDS files carry the checksums of the release run's layout, which are those of slice sign-off 5 and engine sign-off 4.

Against the run on the layout of commit 3291a59
-----------------------------------------------

The earlier run was ``make handoff THREADS=4 HANDOFF_RECORD=none`` on the layout of commit 3291a59, with its manifest naming commit bc939f9 and 30 paths differing. It took 11.5 minutes with four threads. The build folder then held no sign-off record, so its IR report quoted no sign-off figure and the sign-off's own drop check was not run on that build. Its sign-off figures came from slice sign-off 4.

=====================================  ==============================  ==============================
Figure                                 Layout of 3291a59               Layout of 1d86cac
=====================================  ==============================  ==============================
slice setup, func at SS                +42.5 ps                        +26.6 ps
slice setup, shift at SS               +350.7 ps                       +296.3 ps
slice hold at SS, at FF                +37.2 ps, +13.8 ps              +35.3 ps, +14.3 ps
engine setup, hold at FF               +26.0 ps, +14.0 ps              +26.0 ps, +14.9 ps
``clk`` at the ports, late at SS       261.8 ps, skew 18.8 ps          262.5 ps, skew 25.2 ps
``clk`` at the ports, early at FF      134.2 ps, skew 13.4 ps          132.6 ps, skew 17.6 ps
``dec_ready`` path                     ten cells                       thirteen cells
M7 wires and vias, in a band           35,160, 0                       30,432, 0
workload, BIST power                   139.9 mW, 114.6 mW              140.4 mW, 115.1 mW
drop estimate, VDD and VSS             1.78%, 1.97%                    1.78%, 2.03% (1.58%, 1.71% now)
drop at sign-off, VDD and VSS          1.62%, 1.59% (sign-off 4)       1.58%, 1.70% (sign-off 5)
=====================================  ==============================  ==============================

The slice loses 15.9 ps of setup in the hand-off's timing, and sign-off lost 20.6 ps (+48.7 ps to +28.1 ps). On the new layout the ``dec_ready`` path has three more cells and is still the worst. Both estimates in the table were made with the earlier form of the drop script; the release run's figures follow it in brackets.

Failure cases
-------------

``make handoff-cases`` gives each script a bad input and passes only when it stops with the exit named (2 for a report that cannot be made, 1 for a fault found). On the release build, right after ``make release`` at commit c2d12f8, all ten cases stopped as expected in 40 s ("handoff: failure cases as expected"), with these messages:

===================================  ==============================================  ====  ==============================================================
Case                                 Bad input                                       Exit  Message
===================================  ==============================================  ====  ==============================================================
handoff_timing_missing_spef          slice timed with a SPEF that does not exist     2     cannot read .../missing.spef
handoff_timing_wrong_spef            slice timed with the engine's SPEF              2     61903 loaded drivers have no parasitics
handoff_timing_unclocked             engine mode file with no clock                  2     no setup path in mode func
handoff_lef_wire_in_band             DEF with its first band widened to 25 um        1     in a band: via7_8_500_544_5_4_114_114 (24.033, 223.194)
handoff_lef_opened_twice             abstract already opened over the bands          2     the obstruction does not cover the die on M7
handoff_pins_no_band                 abstract of the views stage, M7 closed          2     M7 is obstructed over the whole slice
handoff_instances_missing_activity   activity file that does not exist               2     no activity file
handoff_power_no_case                power folder without the cases' logs            2     cannot read .../workload_power.log
handoff_power_no_record              sign-off record that does not exist             2     no sign-off record at .../no_record
handoff_manifest_stray               folder with a file of no known run              2     no run is known for notes.txt
===================================  ==============================================  ====  ==============================================================

In an earlier run, on the layout of commit 3291a59, ``make handoff-inputs`` also stopped on a build folder without ``final.odb``, and on the default record, which that build folder lacked. That case was not run again.

Not checked
-----------

* The estimate and sign-off are solved by the same solver from the same feed squares, so their agreement does not check the solver itself.
* The chip-level view was not tried: no chip floorplan has placed the abstract or routed over the bands.
* The copied ``sdc.tcl`` is the sign-off command's own file. A chip flow without it must provide ``at_mean_arrival``.
