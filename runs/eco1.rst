Change 1 ECO on release 1.0
===========================

Change 1 puts the reason of a failed server-ID check into bits 1:0 of a HOST decision's backend and sets the IDCODE's version field to 4'h1 (Fjordic-QLB interface specification, revision 1.1). It was made as an ECO on the released slice database of commit c2d12f8, which ``make layout`` rebuilds from the frozen scripts with the release run's checksums (``eco/release_1_0.sha256``, checked by ``make release-1.0-layout``). The engine is unchanged. This record gives the patch, the two runs of the ECO stage, the before-and-after table and the ECO's first sign-off run.

The patch
---------

``scripts/eco_patch.py`` simulated the released netlist (``build/slice/final.v``, 59,237 instances with the engines and memories as boxes) and the netlist synthesized from the patched RTL (48,396 cells) on the same 4,096 random values of every register, port and macro output, with ``scan_en`` at 0. It found 36 changed sinks, and each is one that the change names:

* the data bits 9:8 of the 16 decision-queue entries (``u_decision.queue``) and of ``u_decision.dec_data``, which carry backend bits 1:0,
* the two new registers ``u_server_table.read_matched`` and ``u_server_table.cross_matched``,
* ``u_tap.idcode_reg[28]``, whose capture value becomes 1.

The queue entries and ``dec_data`` share one released net for each bit, the output of a buffer on the decision mux (``net3798`` and ``net3799``). The script moved the rectification back from the 34 register inputs to those two nets, after it had simulated every register behind them with the new function in place, so the queue's load logic, its enables and the output register's select stay as they were. The new logic reads seven released nets that already compute what it needs (the check's failing result at ``remap12957``, the lookup's valid term at ``remap12912``, ``cross_prefix_ok``, ``result_hit``, the entry's valid and backend bits, the affinity backend), so no comparator is built twice and no cell is added to the paths from ``dec_ready``.

.. code-block:: text

   eco patch: 11004 sinks, 36 changed, 2 new registers, 0 registers only in the released netlist
   eco patch: 17 points merged at net3798
   eco patch: 16 points merged at net3799
   eco patch: 14 cells added, 9 removed, 0 pins moved, 7 cut points, 0 sinks differ

The 14 added cells are the two registers (as ``SDFHx1`` scan twins), two ``OA22``, two ``OA33``, an ``AND2`` and six inverters for the decision bits, and one ``AO332`` for the IDCODE bit. The 9 removed cells are the old drivers of those nets with the repair buffers on them (``rebuffer3798``, ``rebuffer3799`` and an inverter pair). The patched netlist matched the new one at every one of the 11,004 sinks in simulation, and equivalence then proved the ECO's routed netlist equal to the patched RTL (``make equivalence-eco1``: "Verdict: EQUIVALENT (exit 0)").

The ECO stage
-------------

``flow/eco1/eco.tcl`` reads the released ``final.odb``, takes the fillers out, applies the patch, places each new cell at the middle of the cells that it connects to and legalizes the new cells with every released cell locked. Each new register is clocked from the nearest leaf buffer of the ungated clock (``clkbuf_leaf_279_clk``, 1.4 um away, and ``clkbuf_leaf_416_clk``, 3.8 um) and stitched between two flops of the ungated clock in the shortest chains: ``read_matched`` into chain 9 at position 86 (0.5 um of added wire) and ``cross_matched`` into chain 20 at position 272 (13.9 um). The 24 chains then hold 403 to 404 flops, and the stage writes the reissued chain definition. The stage then routes the changed nets incrementally, times every mode at SS and FF on extracted parasitics, repairs, routes again and extracts. ``flow/eco1/finish.tcl`` runs the slice's own finish stage on the result (fill, router check, timing, GDS merge).

First run. The patch alone left setup at -4.4 ps at SS in every mode that times ``clk`` (8 ends), on the path from ``cross_prefix_ok`` through the comparator's result and the new ``OA22`` into an ``INVx1`` that drives the 17 loads of ``net3798``, with a slew of 164 ps. The new cells come at the sizes and threshold voltage that synthesis chose for its own estimate (RVT, x1). Repair to a zero margin changed one cell's threshold voltage and left +8.9 ps, where the released layout had +27.4 ps.

Second run. Setup is repaired to a margin of 20 ps, which no path of the released layout lacks, so that only paths through the patch are touched. Repair resized three cells and added three hold buffers, and setup came back to the released figure in every mode.

.. code-block:: text

   mode     corner setup_wns_before setup_wns_after hold_wns_before hold_wns_after
   func     SS               27.4           27.4           35.3           35.3
   func     FF              170.3          170.3           14.3           14.3
   shift    SS              296.3          296.4           35.3           35.3
   shift    FF              494.9          495.0           14.3           14.3
   capture  SS               27.4           27.4           35.3           35.3
   capture  FF              170.3          170.3           14.3           14.3
   mbist    SS               27.4           27.4           35.3           35.3
   mbist    FF              170.3          170.3           14.3           14.3
   tap      SS               27.4           27.4           35.3           35.3
   tap      FF              170.3          170.3           14.3           14.3
   cells_added 17
   cells_resized 3
   cells_removed 9
   cells_moved 0
   dec_ready_setup_before 27.4
   dec_ready_setup_after 27.4

These are the stage's own figures (``build/eco1/reports/eco1.modes``, worst slack in ps, no endpoint failing in any mode). The worst path from ``dec_ready`` kept its +27.4 ps at SS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO, second run
   * - cells added / removed / resized / moved
     - 
     - 17 / 9 / 3 / 0 (sign-off's frozen check: the same, 58 nets rerouted)
   * - setup at SS, every mode timing ``clk``
     - +27.4 ps
     - +27.4 ps
   * - hold at FF
     - +14.3 ps
     - +14.3 ps
   * - worst path from ``dec_ready`` at SS
     - +27.4 ps
     - +27.4 ps
   * - scan chains
     - 24 of 403 to 404 flops
     - 24 of 403 to 404 flops, 2 flops added
   * - own checks (``make own-checks-eco1``)
     - 
     - every one PASS: SLVT 7.7%, hold buffers 3.13%, chain spread 1, scan shift 0 mismatches over 9,695 flops, reset 0 unknown samples on the patched RTL and the ECO's synthesized netlist, BIST select paths 24 of 24, floorplan

The frozen check of sign-off (``signoff run --only frozen``) compares the ECO's DEF with the released DEF. A first try named the released ``final.odb`` as the start, and sign-off's OpenROAD could not read it ("incompatible database schema revision 0.139 > 0.129"), so the configuration names the released DEF. With the nine removed cells under ``except`` it passed 6 of 6 items: ports, pins, pin order, outline and placement kept, ``cells_added`` 17, ``cells_removed`` 9, ``cells_resized`` 3, ``cells_moved`` 0, ``nets_rerouted`` 58.

The goals in ``signoff/qlb_slice_eco1.toml`` were set from the patch's size before the first whole sign-off run: ``cells_added`` at most 30 (14 of the patch and 16 for repair on its paths), ``cells_removed`` at most 9 (the patch's own), ``nets_rerouted`` at most 150 (about 75 nets of the added, removed and resized cells, the split chain nets and the clock leaves, doubled for what the router rips up around them).

Sign-off
--------

The ECO's first whole sign-off run was that of the release 1.1 run (``make signoff`` on a clean clone of commit 26d1bc6, ``runs/release_1_1.rst``): ``SIGNOFF PASS qlb_slice_eco1: 29 passed``, with ``--record`` writing the configuration's rows of ``runs/signoff.csv``. The final run was the release bars on the same build: ``SIGNOFF PASS qlb_slice_eco1: 31 passed``, the record check comparing 21 of 21 items. Sign-off read setup +26.7 ps at SS, where release 1.0 read +28.1 ps. The worst path is the same, from ``dec_ready`` into ``u_decision.count[4]``, and every cell on it is a released cell that the ECO did not resize. The 1.4 ps were not traced. An earlier sign-off attempt in the working tree was stopped, because a hand-off trial with two layout threads had rebuilt the engine under it; nothing of it is quoted.
