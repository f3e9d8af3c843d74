Where the power of release 1.1 goes
===================================

This record breaks the power of release 1.1's routed slice down by kind and by unit, on the workload and on the BIST run, and estimates the cuts planned for the low-power revision. The figures are at TT, with the activity of the power comparison's simulations and the clock at 740.7 ps. Clock pins take their activity from the constraints' clock, and the other pins from the simulation, whose bench rounds each half period to 1 ps and so runs at 740.0 ps. The memories' figures are estimates, because the ``fakeram_256x64`` model is typical-only and charges its clock energy on every edge, whether the memory is enabled or not.

Run
---

* ``make power-compare SLICE_BUILD=build/eco1 SLICE_LEVEL=eco1 SLICE_SOURCES=build/eco1/src SLICE_CHAINS_STAGE=eco CHECKS_DIR=build/power_breakdown/eco1/checks POWER_DIR=build/power_breakdown/eco1 POWER_RECORD=<the release 1.2 run's build>/eco1/signoff_record THREADS=4`` on commit 2651ce1, 2026-12-24, 14:51 to 15:03 UTC. These are the variables of ``ECO1_VIEW`` with a power folder of this record's own. The record folder is the release 1.2 run's sign-off record of ``qlb_slice_eco1``, which the summary reads for the drop check's total. The simulations took 154 s (workload) and 171 s (BIST run), and the power sessions 210 s and 100 s.
* ``make power-breakdown-eco1 THREADS=4`` on commit ab2f6f7, with ``lowpower/power.mk`` of commit b732d33 in the work tree, 15:10 to 15:14 UTC. It reads the same folder and writes ``build/power_breakdown/eco1/breakdown/``.
* The build is the folder ``build`` with release 1.1's layout in ``build/eco1`` and the engine in ``build/engine``. Its 1.0 layouts match ``eco/release_1_0.sha256``.

The power comparison gave the release's figures to the last digit.

.. code-block:: text

   power_case workload total_mw 140.369 memories_mw 90.465 engines_mw 22.963 top_mw 26.941 clock_mw 8.001 with_memory_extra_mw 176.369 annotated_pct 100.00
   bist      total_mw 115.151 memories_mw 90.572 engines_mw 0.147 top_mw 24.432 clock_mw 6.376 with_memory_extra_mw 151.151 memory_enable_pct 100.00

How the breakdown works
-----------------------

``scripts/power_breakdown.tcl`` reads the build and each case's activity as ``scripts/power_compare.tcl`` does and writes the power of every cell of the top and of each engine. It then splits each register's and memory's clock pin from its other pins. A clock pin takes its activity from its clock or its clock gate, and no setting changes it, so the script stops every other pin of those cells (no transitions, the same duty) and reads what internal power is left. On the memories this gives 1.345 pJ a cycle, the model's figure. ``scripts/power_breakdown.py`` sums the kinds and the units, and checks the sum, the memories, the engines and the clock cells against the power comparison's line, and each class of cell against the power tool's own groups, to 0.01 mW. It exits 1 when one of them does not agree and 2 when an input is missing or a line does not parse. ``make power-breakdown-cases`` shows each of these failures once.

The kinds are these.

* Memory clock is the internal power of the memories' clock pins. Memory other is their other pins' internal power, their outputs' switching and their leakage. Sign-off's allowance of 1.5 mW a memory stands apart and is not in the total.
* The clock network holds the clock buffers and gates (their internal power and the switching of the clock nets they drive, memory clock pins included) and the clock pins of the registers.
* Registers are the flops' and latches' internal power without the clock pin, with the switching of the nets they drive.
* Combinational logic is all other cells of the top, with hold, repair and port buffers shown apart.
* Leakage is that of the top's cells. The memories' leakage is in memory other and the engines' in engines.

Only the registers keep their units' names in the routed netlist. Each other cell of the top is given to the units of the registers and memory inputs that its outputs reach, shared by the number of loads, or else to the units of what drives it. The memory wrappers' logic counts under ``g_sram[*].u_wrap``, the scan enable and scan-in paths and the lockup latches under scan, and the four clock gates under their units.

By kind
-------

.. list-table:: Release 1.1 at TT, mW
   :header-rows: 1

   * - Kind
     - Workload
     - Share
     - BIST run
     - Share
   * - memory clock
     - 87.161
     - 62.1%
     - 87.161
     - 75.7%
   * - memory other
     - 3.304
     - 2.4%
     - 3.411
     - 3.0%
   * - clock network
     - 16.134
     - 11.5%
     - 16.320
     - 14.2%
   * - registers
     - 1.110
     - 0.8%
     - 0.714
     - 0.6%
   * - combinational logic
     - 9.599
     - 6.8%
     - 7.278
     - 6.3%
   * - leakage
     - 0.098
     - 0.1%
     - 0.119
     - 0.1%
   * - engines
     - 22.963
     - 16.4%
     - 0.147
     - 0.1%
   * - total, as the power comparison gives it
     - 140.369
     -
     - 115.151
     -
   * - memory allowance (24 x 1.5 mW)
     - 36.000
     -
     - 36.000
     -

Of the clock network on the workload, 9.884 mW is the registers' clock pins, 5.657 mW the clock tree's buffers, 0.591 mW the 24 buffers that drive the memory clocks and 0.002 mW the four clock gates. The power tool's own clock group (8.001 mW) holds only the clock cells, the engines' 1.750 mW among them. Of the combinational logic, 6.494 mW is synthesized logic, 2.549 mW repair buffers, 0.333 mW hold buffers and 0.222 mW port buffers. Memory other is 3.094 mW of leakage and 0.210 mW of data pins and outputs. Inside the engines, logic takes 15.566 mW, registers 5.648 mW and their clock cells 1.750 mW.

By unit
-------

.. list-table:: Units at TT, mW. The clock column is the units' register clock pins and clock gates. For the memories the registers column holds their data pins and outputs, and the next their leakage.
   :header-rows: 1

   * - Unit
     - Workload clock
     - Workload registers
     - Workload logic and leakage
     - Workload total
     - BIST run total
   * - memories (24)
     - 87.161
     - 0.210
     - 3.094
     - 90.465
     - 90.572
   * - engines (6)
     -
     -
     - 22.963
     - 22.963
     - 0.147
   * - ``u_affinity``
     - 1.413
     - 0.337
     - 6.786
     - 8.536
     - 1.834
   * - clock tree
     - 6.248
     -
     - 0.002
     - 6.250
     - 6.303
   * - ``g_sram[*].u_wrap`` (24)
     - 4.509
     - 0.093
     - 1.148
     - 5.750
     - 11.888
   * - ``u_dispatch``
     - 0.958
     - 0.137
     - 0.748
     - 1.843
     - 1.028
   * - ``u_intake``
     - 0.737
     - 0.255
     - 0.450
     - 1.443
     - 0.808
   * - ``u_decision``
     - 1.047
     - 0.024
     - 0.148
     - 1.219
     - 1.061
   * - ``u_server_table``
     - 0.690
     - 0.180
     - 0.195
     - 1.066
     - 0.710
   * - ``u_migration_intake``
     - 0.486
     - 0.075
     - 0.121
     - 0.682
     - 0.534
   * - scan
     - 0.021
     - 0.008
     - 0.085
     - 0.114
     - 0.129
   * - ``u_tap``, ``u_mbist``, ``u_reset_sync``, ``u_key_store``, the rest
     - 0.026
     -
     - 0.013
     - 0.039
     - 0.136
   * - total
     -
     -
     -
     - 140.369
     - 115.151

The top's own logic is 26.941 mW on the workload, and 16.1 mW of it is clock, once the registers' clock pins are counted with the tree. The affinity unit's logic, 6.7 mW, is the largest block of switching logic. In the BIST run the wrappers' BIST path and compare take 11.9 mW, and the functional units draw only their clocks.

Reconciliation
--------------

The kinds add up to the power comparison's totals, 140.369 mW and 115.151 mW, and the memories, engines and clock cells agree with its line to the last digit.

Sign-off's ``power_mw`` counts the slice's own cells and memories from its own simulation, adds 1.5 mW to each memory, and counts each engine at the power of its own run. In those terms the workload here gives 140.369 - 22.963 + 6 x 4.04052 + 36.0 = 177.649 mW, against the 176.547 mW recorded for ``qlb_slice_eco1`` in ``runs/signoff.csv``, 1.102 mW less. Compared cell by cell with the instance power in the release 1.2 run's sign-off record, sign-off's activity gives the top's logic 1.092 mW less and its clock cells 0.142 mW less, and the registers and memories 0.062 mW more each. Sign-off took the engine at 4.0418 mW, 0.008 mW more for the six than the figure in ``runs/signoff.csv``. The BIST run in the same terms is 175.247 mW, with the idle engines counted at their own run's power.

Planned cuts
------------

Memory clock gates
~~~~~~~~~~~~~~~~~~

A gate on each memory's clock, enabled by the ``ram_ce`` that drives its ``ce_in``, removes the clock energy of the disabled cycles. On the workload the memories are enabled in 7.68% of their cycles, so 92.32% of the 87.161 mW of memory clock goes, 80.467 mW. The four clock gates of release 1.1 draw 0.0006 mW each on the workload, so 24 more cost about 0.014 mW, and the saving is 80.45 mW. In sign-off's terms the workload falls from 176.5 mW to about 96.1 mW, under the 110 mW target by about 14 mW. The March C- run enables every memory in every cycle, so it saves nothing and costs the gates, 0.03 mW, and stays at 175.3 mW in sign-off's terms (151.2 mW with the engines as simulated).

Once the memories are gated, the BIST run draws more than the workload. The drop check reads the workload's power, so it would no longer bound the BIST run, and you need the drop at the BIST run's power as well.

The estimate rests on the model. It charges 1.345 pJ on every clock edge and nothing for an enabled access, so it only says what a gate saves against that model. The 24 buffers that drive the memory clocks (0.591 mW) stay in the tree.

Top's registers and logic
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers' clock pins draw 9.884 mW on the workload, and 4,203 flops (4.465 mW of clock pins) never changed in the window. The widest banks that load rarely are these, from the netlist's enable types, the RTL and the window's traffic (502 descriptors, 247 migrations and 499 decisions in 2,000 cycles). A saving is the clock pins' power in the cycles in which the bank does not load, less the gates at 0.0006 mW each.

.. list-table:: Register banks on the workload
   :header-rows: 1

   * - Bank
     - Bits
     - Loads
     - Clock pins, mW
     - Cut
     - Saving, mW
   * - ``g_sram[*].u_wrap.rdata``
     - 1,536
     - when ``read_q`` is set, at most 7.7% of cycles
     - 2.519
     - a gate per wrapper on ``read_q``
     - 2.3
   * - wrappers' BIST registers (``select_q``, ``ce_q``, ``we_q``, ``clear_q``, ``addr_q``, ``background_q``, ``invert_q``, ``check_*``, ``fail``, ``fail_addr``)
     - 1,152
     - every cycle, constant outside the BIST run
     - 1.950
     - a gate per wrapper while the BIST runs or its status is cleared
     - 1.9
   * - ``u_decision.queue``
     - 640
     - one entry of 16 per decision, about 0.25 loads a cycle in all
     - 0.887
     - a gate per entry on ``decision_valid && tail[entry]``
     - 0.86
   * - ``u_affinity.queue[0]``, ``queue[1]``
     - 618
     - per lookup and migration, about 19% of cycles each
     - 0.956
     - a gate per entry
     - 0.78
   * - ``u_intake.desc_q``
     - 448
     - every cycle, used once per accepted descriptor (25% of cycles)
     - 0.692
     - an enable on accept (operand holding)
     - 0.52
   * - ``u_migration_intake.tuple_q``
     - 288
     - every cycle, used once per migration (12% of cycles)
     - 0.445
     - an enable on accept
     - 0.39
   * - ``u_dispatch.engine_key``, ``engine_block``
     - 256
     - per lookup (25% of cycles)
     - 0.408
     - a gate on ``lookup_valid``
     - 0.30
   * - ``u_dispatch.context_*``
     - 234
     - with their enable, taken as per lookup (2% of their bits change a cycle)
     - 0.370
     - a gate on their enable
     - about 0.28
   * - ``u_server_table.write_entry_q``
     - 64
     - per server-table write, none in the window
     - 0.108
     - a gate on ``server_write``
     - 0.1

Together these come to about 7.4 mW of the top's 26.9 mW on the workload, or about 89 mW in sign-off's terms with the memory gates. The gates also take their share of leaf buffers out of the tree when they stand ahead of them, which this estimate leaves out. The two operand-holding cuts need the RTL's uses of ``desc_q`` and ``tuple_q`` checked against the accept. The BIST run loses little, since its functional units already draw only their clocks, and the wrappers' BIST registers must keep their clock while it runs.

The largest block of logic is ``u_affinity`` (6.7 mW), and the repair buffers of the whole top draw 2.5 mW. Downsizing acts on these. Leakage at TT is 0.1 mW in the top, so a higher threshold voltage saves little there.

What failed or was not checked
------------------------------

* A first form of ``make power-breakdown-eco1`` named the ECO's database as a prerequisite. With the flow's settings changed in the work tree, make rebuilt the slice's synthesis and the engine's layout and started the slice's floorplan in ``build`` before the run was stopped. The engine's and the slice's final DEF and GDS still match ``eco/release_1_0.sha256``, and the new synthesized slice, the slice's floorplan DEF and the engine's netlist, parasitics and views are byte-identical to those of the release 1.2 run's build. The stop deleted ``build/slice/floorplan.odb``, which was put back from the release 1.2 run's build with the checksum that the slice's placement stamp names. The breakdown's targets now name no build file, and the script stops on a missing one.
* The savings of the cuts are estimates from one window of each run. No cut was built, so none of them was measured.
* The load shares of the register banks come from the window's traffic and the RTL, not from counts of their enables, and the ``context_*`` registers' share was not traced.
* No sign-off run of the BIST case was made, so its figure in sign-off's terms is this record's own.
