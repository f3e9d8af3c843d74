Release 1.1 at the 1.50 GHz period
==================================

This record times release 1.1's routed databases, unchanged, under the constraints of the 1.50 GHz grade (``clk`` at 666.6 ps), and sorts every endpoint that fails into a class with a cause and a fix. The slice is the ECO's ``final`` database with its six engines, timed flat with each engine copy's parasitics, and the engine is also timed alone. Setup is timed at SS and hold at FF, one mode and one corner a session, with the grade's mode files in ``constraints/slice_1500`` and ``constraints/engine_1500``. No layout was changed.

Run
---

* ``make what-if-1500 THREADS=4`` with ``build`` as the build folder, on commit be1fe51 with the scripts of this record in the work tree, 2026-12-23, 19:38:31 to 19:39:19 UTC (48 s in all, under 10 s a session). The largest session took 0.95 GB.
* The inputs are ``build/eco1/final.{v,spef,def}`` and ``build/engine/final.{v,spef,def}``. The outputs are in ``build/grade1500/what_if``: one list of failing endpoints per session (``LEVEL_MODE_CORNER.tsv``), a report per session with the stages of each path family's worst path, the engine boundary shares (``boundary_func_SS.tsv``) and the sorted endpoints (``classes.tsv``, ``classes.txt``).
* As a control, the same script was run on the same databases with the release's mode files (``WHAT_IF_SDC_DIR=constraints/slice`` and ``constraints/engine``, func at SS and FF, outside make). It found no failing endpoint and the worst slacks of release 1.1's flat timing: setup +26.0 ps and hold +12.4 ps in the slice, +26.0 ps and +14.9 ps in the engine alone.

``scripts/what_if_timing.tcl`` writes each session's list and report, and ``scripts/path_classes.py`` sorts the lists. The classes are tried in the order of the table, and the first that fits takes the endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - scan and capture
     - the shift mode, a path from ``scan_in``, ``scan_en`` or ``test_mode`` or to ``scan_out``, a lockup latch at either end, or ``rst_n`` in capture (the reset bypass)
   * - BIST select
     - a start or end at ``u_mbist`` or at a wrapper's BIST register (``select_q``, ``ce_q``, ``we_q``, ``clear_q``, ``addr_q``, ``background_q``, ``invert_q``, ``check_*``, ``fail*``)
   * - ports
     - from ``dec_ready``, from ``desc_*``, from ``mig_*``, to ``dec_*``, to ``desc_ready``, to ``mig_ready``, in that order
   * - key path
     - an end at an engine's ``key`` or ``round_key`` register, a start at ``key_in``, or either end in ``u_key_store`` or ``u_dispatch.engine_key``
   * - engine ports
     - the engine alone: a path from or to one of its ports
   * - engine round
     - start and end in the same engine
   * - array crossing
     - start and end in different regions (an engine's outline, the SRAM array's bounding box at x 44.70 to 199.70 um and y 110.16 to 238.56 um, or the rest of the core), or 60 um apart or more (Manhattan, between cell origins, with an engine's or macro's pins at its centre)
   * - memory
     - a start or end at a ``fakeram_256x64`` pin, with both ends in one region and less than 60 um apart
   * - other
     - the rest, each listed by the script

The 60 um threshold is a quarter of the core's width. Among the failing top-level paths with both ends in one region, none lies between 31 um (the longest in "other") and 90 um (the shortest crossing).

Classes
-------

Failing endpoints and the worst slack in ps. Setup is at SS for each mode of the slice and for the engine's func mode. Hold was timed at FF in every mode and failed nowhere.

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - capture
     - mbist
     - tap
     - shift
     - hold at FF, every mode
     - engine alone
   * - scan and capture
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - BIST select
     - 0
     - 2 / -31.9
     - 0
     - 2 / -31.9
     - 0
     - 0
     - 0
   * - port ``dec_ready``
     - 9 / -41.1
     - 9 / -41.1
     - 9 / -41.1
     - 9 / -41.1
     - 0
     - 0
     -
   * - ports ``desc_*``, ``mig_*``, to ``dec_*``, ``desc_ready``, ``mig_ready``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - key path
     - 330 / -44.7
     - 330 / -44.7
     - 330 / -44.7
     - 330 / -44.7
     - 0
     - 0
     - 74 / -44.7
   * - engine ports ``start``, ``done``, ``sid_out``
     -
     -
     -
     -
     -
     - 0
     - 9 / -12.2, 1 / -8.9, 33 / -19.8
   * - engine round
     - 576 / -48.1
     - 576 / -48.1
     - 576 / -48.1
     - 576 / -48.1
     - 0
     - 0
     - 96 / -48.1
   * - array crossing
     - 39 / -43.2
     - 38 / -43.2
     - 36 / -43.2
     - 38 / -43.2
     - 0
     - 0
     - 0
   * - memory
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other
     - 5 / -7.3
     - 5 / -7.3
     - 5 / -7.3
     - 5 / -7.3
     - 0
     - 0
     - 0
   * - all, of the endpoints timed
     - 959 of 22,936
     - 960 of 22,355
     - 956 of 24,177
     - 960 of 22,355
     - 0 (worst +222.2)
     - 0 (worst +12.4, engine +14.9)
     - 213 of 976

.. list-table:: Before and after, worst slack in ps
   :header-rows: 1

   * -
     - Release 1.1 (740.7 ps)
     - Grade 1500 constraints (666.6 ps)
   * - slice flat, setup at SS (func)
     - +26.0
     - -48.1, 959 endpoints
   * - slice flat, hold at FF (func)
     - +12.4
     - +12.4
   * - engine alone, setup at SS
     - +26.0
     - -48.1, 213 endpoints

The 74.1 ps cut lands one for one on the release's +26.0 ps. Hold does not depend on the period, so it is unchanged. The capture, mbist and tap modes fail where func does, with two differences. In mbist the BIST select blocks three paths from an engine's ``done`` into the server-table macros. In capture and tap the select is free, and the worst path to two pins of ``g_sram[2]`` starts at its select register instead.

Worst ten paths
---------------

The worst path of each of the ten worst families in the slice (a family is a start and end pair with bit and engine indices taken out), from the func and tap reports at SS. Times are in ps. "Cells" counts the arcs after the startpoint's clock to output, "hold" the hold buffers among them.

.. list-table::
   :header-rows: 1

   * - Slack
     - Ends
     - Path
     - Clock, launch / capture
     - Clock to output
     - Cells
     - Wires
     - Hold
     - Slowest cell
   * - -48.1
     - 576
     - ``g_engine[2].u_engine/state[65]`` to ``state[17]``
     - 262.4 / 223.8
     - 71.0
     - 19, 593.9
     - 4.1
     - 0
     - AO331x1 LVT, 46.7
   * - -44.7
     - 192
     - ``g_engine[0].u_engine/key[46]`` to ``key[114]``
     - 250.7 / 214.0
     - 77.6
     - 14, 578.7
     - 3.2
     - 0
     - AO32x1 LVT, 62.8
   * - -43.2
     - 2
     - ``u_server_table.cross_prefix_ok`` to ``u_decision.dec_data[9]``
     - 272.8 / 228.3
     - 123.8
     - 14, 480.8
     - 20.1
     - 0
     - INVx1 RVT, 87.1
   * - -41.1
     - 2
     - ``dec_ready`` to ``u_decision.count[4]``
     - input at 592.6 / 226.9
     -
     - 13, 296.0
     - 1.8
     - 1, 24.6
     - FAx1 SLVT, 41.5
   * - -41.0
     - 32
     - ``u_server_table.cross_prefix_ok`` to ``u_decision.queue[249]``
     - 272.8 / 224.5
     - 123.8
     - 14, 475.5
     - 19.7
     - 0
     - INVx1 RVT, 87.1
   * - -36.6
     - 138
     - ``g_engine[4].u_engine/step[0]`` to ``round_key[50]``
     - 254.6 / 218.0
     - 71.9
     - 9, 575.8
     - 9.4
     - 0
     - FAx1 LVT, 108.9
   * - -31.9
     - 1
     - ``g_sram[2].u_wrap.select_q`` to ``u_ram/addr_in[6]`` (tap)
     - 264.1 / 255.0
     - 73.6
     - 12, 537.4
     - 17.5
     - 8, 358.0
     - BUFx4 RVT, 83.8
   * - -27.2
     - 7
     - ``dec_ready`` to ``u_decision.dec_data[23]``
     - input at 592.7 / 226.4
     -
     - 9, 284.7
     - 4.3
     - 2, 57.8
     - AO222x2 RVT, 71.7
   * - -14.4
     - 1
     - ``g_sram[2].u_wrap.select_q`` to ``u_ram/wd_in[56]`` (tap)
     - 264.1 / 255.0
     - 73.6
     - 11, 515.9
     - 21.5
     - 6, 269.2
     - BUFx4 RVT, 83.8
   * - -14.2
     - 1
     - ``g_engine[3].u_engine/done`` to ``u_server_table.address_sid[43]``
     - 259.0 / 235.0
     - 62.9
     - 10, 523.7
     - 37.2
     - 2, 73.0
     - AO221x1 RVT, 117.5

Wires are short everywhere in delay. A long wire shows up as the delay of the weak cell that drives it.

Causes and fixes
----------------

Engine round. The half-round datapath (S-box, InvMixColumns and the round-key XOR into ``state``) is 19 cells and 594 ps of logic, mostly LVT (four SLVT and two RVT cells), with 4 ps of wire. It fails by 48.1 ps in the engine alone as in every copy, so the slice's clock tree adds nothing. The loss is 8% of the logic delay, which SLVT on this cone should recover, with sizing of the AO and OA cells where SLVT is not enough. The grade's lower leakage price for the engine allows that.

Key path. The reverse key schedule (``key`` to ``key``, 14 cells, 579 ps, LVT and six RVT cells) has the same cause and fix as the round. The 138 ``round_key`` ends come from ``step[0]``, which selects the key half that feeds the key's InvMixColumns, through an FAx1 of 108.9 ps. Sizing that cell is the first fix. The select can also be taken from a register that holds the next step's parity, since ``step`` counts in a known order, which adds no cycle. In the engine alone 19 more ends fail from ``start`` to the ``key`` enable (-29.6 ps), which is a question of the engine's port budgets (Timing constraints, section Grade 1500).

Port ``dec_ready``. ``dec_ready`` reaches ``u_decision.count`` through a four-stage full-adder carry chain and the output register ``dec_data`` through its 28-load enable. Most of their cells are SLVT already, and both carry hold buffers that the release's repair put on the input, whose minimum delay is 0 (25 and 58 ps). This needs RTL: compute both outcomes ahead (the next count, head pointer and output word for ready and for not ready) and let ``dec_ready`` select at the last multiplexer, which keeps the handshake's cycle. No other port fails.

Array crossing. 34 of the 39 ends start at ``u_server_table.cross_prefix_ok`` in the channel between engines 1 and 2 (x 158.9 um, y 86.7 um) and end in the decision queue and ``dec_data`` in the east strip, 90 to 114 um away. The flop is an SDFHx1 whose output drives 11.2 fF (124 ps clock to output, 147 ps slew), and the change 1 ECO's ``eco1_cell_17`` is an INVx1 RVT that drives 17 loads (88.5 ps). Sizing both (or a copy of the register placed at the decision stage) should recover the 43 ps. Four ends run from an engine's ``done`` to the server-table address (``address_sid`` and the macros' address and enable pins), through the six-way engine select, an AO221x1 RVT into 12.7 fF (117.9 ps), and one to five hold buffers (35 to 192 ps). They need sizing, the hold repair moved off these nets, and the server-address logic kept in the channel above the upper engine row (floorplan). One end from ``u_affinity.compare_hash`` into ``write_way`` (-0.7 ps) leaves the array for the channel below it.

BIST select. Two ends fail, in capture and tap only, which leave the select free. Both run from ``g_sram[2].u_wrap.select_q`` to its own macro's ``addr_in[6]`` and ``wd_in[56]``. The select net drives 28 loads through a BUFx4 RVT, and the paths hold eight and six hold buffers (358 and 269 ps), on the select net and between the multiplexer and the macro pin. Duplicate the select register, one copy per group of pins beside the macro, and let hold repair pad the short branches rather than the shared nets, which every path through them pays for.

Memory, scan and capture. No endpoint fails. Shift at 10 ns keeps +222.2 ps, which is the clk-to-tck crossing bounded at one 666.6 ps period. Capture fails only on the func paths and the BIST select.

Other. Five ends in every at-speed mode, all from ``u_affinity.write_word[41]`` to ``write_word[49]`` to ``[63]`` in the array's middle channel (25 to 31 um), worst -7.3 ps. The path is 18 cells, with four hold buffers of 135 ps in all, so fewer hold buffers on it would close it.

Hold buffers appear in five of the ten worst families. They come from the release's hold repair at FF, and each costs 25 to 80 ps at SS, so the grade's layout should keep them off the paths that now limit setup.

What was not checked
--------------------

* Setup at FF, hold at SS and the TT corner were not timed.
* The SRAM's Liberty has a typical view only (derated by 10%), so every path through a macro is an estimate.
* The six engine copies are read with the one engine SPEF, as the project's flat timing does.
* The stages are summed for each family's worst path only. The timer keeps the points of about a thousand path ends in a session, so a family whose worst path lies beyond the first 1000 is listed in the report without stages. No session here came near that (960 at most).
* The 60 um crossing threshold was chosen with this run's paths in view.
* The figures are those of release 1.1's layout. A layout at the grade's constraints will repair, size and place differently, so they show where the time goes, not what the grade will reach.
