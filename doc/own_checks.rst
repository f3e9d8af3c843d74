Project checks
==============

Sign-off does not measure every target of the specification. Six short checks of the project cover the targets that it leaves out: the SLVT share, the hold-buffer area, the scan chain structure, a four-state reset simulation, a scan shift simulation and flat timing of both levels together. Their limits are the specification's. Each check reports its progress, ends with one result line that gives the figure, the limit and the verdict, and exits non-zero on a miss. A check that cannot run (a missing file, a line it does not understand, a cell it cannot model) also exits non-zero and never prints PASS.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
     - Result line
   * - ``make slvt-share``
     - SLVT cells of the slice, engines included
     - 25% of cells at most
     - ``slvt_share_pct``
   * - ``make hold-buffers``
     - area of the cells added by hold repair
     - under 7% of cell area
     - ``hold_buffer_area_pct``
   * - ``make scan-chains``
     - chain count, balance, coverage and lockup latches
     - 24 chains at the slice, 4 per engine, lengths within 2 flops
     - ``scan_chain_spread_flops``
   * - ``make reset-x``
     - control outputs after reset from an unknown state
     - no unknown sample
     - ``reset_x_unknown_samples``
   * - ``make scan-shift``
     - shift through every chain of a stitched netlist
     - no mismatch
     - ``scan_shift_mismatches``

``make own-checks`` runs all five on the last netlist of each level. ``make own-checks-cases`` runs every check on its failure cases in ``tests/cases/own_checks/`` and passes only when each case ends as stated in the table of cases below. All output goes to ``build/checks/``.

SLVT share
----------

``scripts/check_slvt_share.py`` reads the last netlist of the slice and of the engine. It counts the instances of ``qlb_engine`` in the slice and adds the engine's cells that many times. A cell is SLVT when its name ends in ``_ASAP7_75t_SL``. Every standard cell is counted, flops, latches, clock gates and tie cells included. Fillers, tap cells and decaps are listed apart and not counted, and the SRAM macros are not cells. A master that is neither a kit cell, ``qlb_engine`` nor ``fakeram_256x64`` stops the check.

Hold-buffer area
----------------

``scripts/check_hold_buffers.py`` takes the cell sizes from the ``SIZE`` lines of the kit's LEF files in ``platforms/asap7/lef`` of the flow installation. Cells added by hold repair are the instances named ``holdN``, which is how the repair of the layout flow names its buffers. Each must be a buffer, or the check stops. The share is their area over the area of all standard cells, without fillers, tap cells and decaps. For the slice you give the engine's netlist with ``--block``, and every engine copy counts.

A netlist from before clock tree synthesis cannot give the figure, because hold is only repaired against a real clock tree. The check therefore looks at the clock pins of the flops and latches. When fewer than half of them are driven by a clock buffer, it prints ``no hold repair yet``, gives the figure with the verdict ``UNREPAIRED`` and exits 1. It does the same when no instance is named as a hold buffer, since that cannot be told from a repair that never ran. Use ``--allow-unrepaired`` (``make hold-buffers HOLD_UNREPAIRED=--allow-unrepaired``) to see the figure of a placed netlist without failing. The verdict still reads ``UNREPAIRED``, never PASS.

Scan chains
-----------

``scripts/check_scan_chains.py`` reads the stitched netlist and the chain definition ``scan_chains.txt`` that the stitch writes beside it. It traces the clock pin of every flop back to a port, through buffers, inverters and clock gates, and notes the nearest clock gate as the flop's branch. It then fails on any of the following:

- a chain count other than 24 at the slice or 4 at the engine, or chains not numbered from 0,
- chain lengths that differ by more than 2 flops, each engine segment counted with its flops,
- a ``clk`` flop on no chain or on two, other than the three flops of ``u_reset_sync``,
- a chain element that is not a scan flop of ``clk``, or a segment of an engine that is not there,
- an engine segment whose length differs from the engine's own definition, or an engine segment on no chain,
- a change of clock branch without a lockup latch, a latch where the branch does not change, or a latch not clocked by the element before it,
- a position, parity or length line that does not agree with the elements of its chain.

Each engine instance counts as a branch of its own. The ``tck`` flops of the TAP are found by their clock and listed as not scanned. The check does not follow the scan data path through the netlist, which is the job of the scan shift simulation.

Reset from an unknown state
---------------------------

``tests/reset_x/qlb_reset_x_tb.sv`` runs the slice in the four-state simulator, on the RTL (``make reset-x-rtl``) and on the synthesized netlists of the slice and the engine (``make reset-x-slice``). All registers and memories start unknown. ``rst_n`` is held low for 8 ``clk`` cycles (740.7 ps), and ``trst_n`` is pulsed low for the first 4 of them while ``tck`` runs at 20 ns. From the release of ``rst_n`` on, ``desc_ready``, ``mig_ready``, ``dec_valid`` and ``tdo`` are sampled at every edge of ``clk`` and ``tck`` for 1,200 ``clk`` cycles. The inputs stay idle, and the TAP reads IDCODE through Shift-DR so that ``tdo`` is driven by a data register. The test fails on any unknown sample, and also when either ready has not risen by the end, after the 256-cycle clearing sweep.

The netlist runs on the kit's typical RVT cell models from ``platforms/asap7/verilog/stdcell``, used where they lie. ``tests/reset_x/cell_models.py`` writes a wrapper into the run folder under ``build/checks/`` for each LVT and SLVT cell name, which instantiates the RVT model. The wrappers of flops and latches delay their outputs by 1 ps, because the models have no delay and a clock behind a clock gate or a clock buffer arrives some delta cycles after the clock before it. Sequential RVT cells get the same delay through a copy of the netlist in the run folder, in which they are renamed to their delayed wrappers. A cell without a model stops the generator. Memories use ``sim/fakeram_256x64.sv``.

Scan shift
----------

``tests/scan_shift/scan_shift.py`` reads a stitched netlist and its chain definition (for the slice also the engine's) and writes a set-up for ``tests/scan_shift/scan_shift_tb.sv``. The bench holds ``test_mode`` and ``scan_en`` high, ties the other inputs low with the resets inactive, and shifts a random pattern into every ``scan_in`` at the 10 ns shift clock, for the longest chain plus 40 cycles. At each falling edge it checks every ``scan_out``. The output must stay unknown until the chain is full and then carry the bit shifted in one chain length before, inverted once per flop. During the last 16 shifts it also reads every flop of every chain, engine flops included, and compares it with the bit and parity that the chain definition states. Sixteen readings are needed, because one reading misses a misplaced flop whenever its neighbours hold the same bit.

The simulation is zero-delay with the 1 ps flop delay above, so it proves the chain order and inversions but not the hold timing that the lockup latches are there for. The scan chain check and the shift mode of sign-off cover that.

Failure cases
-------------

Each check was seen to fail on the inputs below, which ``make own-checks-cases`` runs again.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Result line seen
   * - ``slvt_top.v`` with ``slvt_engine.v``, two engines of three SLVT cells in four
     - SLVT share
     - ``slvt_share_pct 54.5 limit 25 FAIL``
   * - ``hold_heavy.v``, three hold buffers beside two flops on a clock tree
     - hold-buffer area
     - ``hold_buffer_area_pct 23.08 limit 7 FAIL``
   * - ``scan_small.v``, flops clocked without a clock tree
     - hold-buffer area
     - ``hold_buffer_area_pct 1.97 limit 7 UNREPAIRED`` (exit 1)
   * - ``scan_small_unbalanced.txt``, chains of 6 and 2 flops
     - scan chains
     - ``scan_chain_spread_flops 4 limit 2 FAIL``
   * - ``scan_small_no_lockup.txt``, a branch change without its latch
     - scan chains
     - ``scan_chain_spread_flops 0 limit 2 FAIL``, with ``no lockup latch from root to u_gated.u_icg``
   * - ``scan_small_no_parity.txt``, chain lines without their parity
     - scan chains
     - ``scan_chain_spread_flops - limit 2 FAIL`` (exit 2, line not understood)
   * - ``scan_small_bypass.v``, a flop whose scan input skips the flop before it
     - scan shift
     - ``scan_shift_mismatches 30 limit 0 FAIL``
   * - ``qlb_reset_sync_open.sv`` in place of ``rtl/qlb_reset_sync.sv``, the core reset left inactive
     - reset
     - ``reset_x_unknown_samples 1289 limit 0 FAIL``

``scan_small.v`` with ``scan_small.txt`` is the passing case of the scan chain check and of the scan shift simulation. The scan shift simulation also caught two flops of one slice chain that were swapped in a copy of a real chain definition.

ECO patch
---------

The ECO of change 1 is computed by ``scripts/eco_patch.py`` (``make eco1``), which ends with a check of its own. It simulates the released netlist and the netlist synthesized from the patched RTL on the same random values of every register, port and macro output, in four families of 1,024 patterns (even, sparse ones, sparse zeros and one in eight), so that wide comparators also see equal operands. A register, clock-gate enable, macro input or output port whose function differs is a changed sink. The script then applies its patch to the released netlist, simulates the patched netlist again and compares every sink, changed or not, with the new netlist. Any sink that still differs makes it exit 1, and a netlist that it cannot read or pair exits 2 with no patch. The simulation is a screen, not a proof: the proof is the equivalence of the ECO's routed netlist with the patched RTL (``make equivalence-eco1``) and sign-off's ``equiv`` and ``rtl`` checks.

``make own-checks-cases`` runs the script on the small netlists in ``tests/cases/eco_patch/``:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result line seen
   * - ``changed.v``, a register's cone changed and a register added
     - exit 0
     - ``3 cells added, 1 removed, 0 pins moved, 0 cut points, 0 sinks differ``
   * - ``new_port.v``, a cone that reads an input port that the released netlist lacks
     - exit 1
     - ``patched sink reg:ry still differs``
   * - ``missing.v``, a released register left out
     - exit 2
     - ``cannot run: registers without a twin in the new netlist: reg:rb``

In ``changed.v`` the script rebuilds the released NAND gate that it removes, because the net that the gate drives is the one that the patch drives anew. The patch of change 1 has no such pair (``runs/eco1.rst``).

Results
-------

The table gives the result lines of the CI run of commit 92b8080, on the routed netlists (``final.v``) of both levels built from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists
     - Result
   * - SLVT share
     - slice and six engines
     - ``slvt_share_pct 5.6 limit 25 PASS``
   * - hold buffers
     - engine
     - ``hold_buffer_area_pct 1.39 limit 7 PASS``
   * - hold buffers
     - slice with its engines
     - ``hold_buffer_area_pct 3.19 limit 7 PASS``
   * - scan chains
     - engine and slice
     - ``scan_chain_spread_flops 1 limit 2 PASS`` (each)
   * - scan shift
     - engine and slice
     - ``scan_shift_mismatches 0 limit 0 PASS`` (each)
   * - reset
     - RTL, and the synthesized slice with its engines
     - ``reset_x_unknown_samples 0 limit 0 PASS`` (each)

Flat timing
-----------

``make flat-timing`` reads both levels' routed netlists, the top's parasitics and the engine's parasitics once for every engine copy (``read_spef -path``), with the functional mode's constraints, one corner a session: setup at SS and hold at FF (``scripts/flat_timing.tcl``). The flat figure must not be negative, and it must lie within 10 ps of the smaller of the two levels' own figures from their last stage, where the top times the engines by their Liberty views. On the layout of commit 9098871 it printed::

   flat_setup_slack_ps 26.0 levels 26.0 (top 37.1, engine 26.0) gap -0.0 limit 10 PASS
   flat_hold_slack_ps 10.1 levels 14.0 (top 14.5, engine 14.0) gap 3.9 limit 10 PASS

Hold inside an engine is 3.9 ps worse when timed flat than alone, within the 15 ps hold margin that the engine keeps for it. The check was seen to fail with the engine's parasitics missing (the timer stops, exit 1) and with a limit of 1 ps (``FLAT_LIMIT_PS=1``: gap 3.9, FAIL, exit 1). It runs in ``make signoff``, not in CI.

Grade 1500
----------

The 1.50 GHz grade runs the same checks on its own databases with ``make own-checks-1500``, ``make flow-slack-1500`` and ``make flat-timing-1500``, which point them at ``build/engine_1500``, ``build/slice_1500``, the grade's source copy and ``constraints/slice_1500``, and give every run of the grade's bench ``+period_ns=0.6666``. Three checks are the grade's own:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Failure cases
   * - ``make grade-constraints``
     - every SDC of ``constraints/*_1500`` with its release twin, line by line; only the period and the figures derived from it may differ
     - ``make grade-constraints-cases``: a changed engine input budget and a file that the release lacks fail (exit 1), a missing folder cannot run (exit 2)
   * - ``make supply-pins-1500``
     - the supply pins (layer and rectangle of every shape) and the size of the grade's hand-off abstract with those of release 1.1's
     - ``make supply-pins-cases``: an M9 strap moved by 0.5 um fails (exit 1), an identical abstract passes, one without supply pins cannot run (exit 2)
   * - ``make what-if-1500``
     - release 1.1's routed databases timed under the grade's constraints, every failing endpoint sorted into a class
     - ``make what-if-1500-cases``: a garbled list, a list cut short and a missing list cannot run (exit 2)

The lock-step simulation of the grade against release 1.1 is described in the verification plan. On the grade's layout of the release 1.2 run (``runs/release_1_2.rst``) the own checks printed::

   slvt_share_pct 7.7 limit 25 PASS
   hold_buffer_area_pct 1.56 limit 7 PASS
   hold_buffer_area_pct 2.99 limit 7 PASS
   scan_chain_spread_flops 1 limit 2 PASS
   reset_x_unknown_samples 0 limit 0 PASS
   scan_shift_mismatches 0 limit 0 PASS
   select paths: tap SS 72 registers, 0 untimed, 0 failing: PASS
   select paths: tap FF 72 registers, 0 untimed, 0 failing: PASS
   flat_setup_slack_ps 15.5 levels 15.1 (top 15.1, engine 20.6) gap -0.4 limit 10 PASS
   flat_hold_slack_ps 14.3 levels 14.3 (top 14.3, engine 15.0) gap 0.0 limit 10 PASS

The working tree's earlier build of the grade (commit 05ee40d) had printed SLVT 7.5%, hold buffers 3.03% in the slice and flat timing +14.0 ps and +14.4 ps.
The two hold-buffer lines are the engine's and the slice's, and the scan lines each level's. The select paths count 72 registers, three copies in each of the 24 wrappers.
