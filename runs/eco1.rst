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

The setup loss on the path from ``dec_ready``
---------------------------------------------

The 1.4 ps that sign-off lost on the path from ``dec_ready`` into ``u_decision.count[4]`` (+28.1 ps in release 1.0, +26.7 ps on the ECO) are not in the path. In both sign-off reports the data path takes 298.6 ps from the start of the port's budget, every data stage has the same delay, slew and load, every capture clock stage the same delay to 0.1 ps, the capture clock reaches ``u_decision.count[4]/CLK`` at 966.2 ps and the setup time is 22.4 ps. What moved is the start of the budget. The port delays of ``ports.sdc`` are set with ``at_mean_arrival clk``, which names as reference the register whose clock arrival lies nearest the mean arrival of every ``clk`` register. On release 1.0 sign-off took ``g_sram[8].u_wrap.rdata[28]`` (265.1 ps), on the ECO's database ``u_affinity.u_toeplitz.key[121]`` (266.6 ps), so the 330 ps budget of ``dec_ready`` starts 1.5 ps later. All 1,724 port delays on ``clk`` (minimum and maximum of 862 ports) hang off the same register and moved with it.

The reference moved because the mean moved. ``make eco-trace`` times both databases in the router's timer with the parasitics read before the constraints, as sign-off reads them. The mean rose by 0.018 ps, from 248.5625 ps over 7,386 registers to 248.5801 ps over 7,388. The two new registers add nothing to it, since their own arrivals lie on either side of the mean. The rise comes from the 25 released registers on the two leaf buffers that now also clock the new registers (``clkbuf_leaf_279_clk`` and ``clkbuf_leaf_416_clk``), which arrive 0.9 to 1.1 ps later at the late edge. Another 427 registers moved by 0.05 to 0.5 ps and 2,934 by less. The registers nearest the mean lie within 0.01 ps of it, while their late arrivals spread over 2 ps (265.9 to 267.9 ps), so a shift of 0.02 ps is enough to pick another register and move the budget by a picosecond. The router's timer picks other registers than sign-off, ``u_affinity.queue[1][12]`` (266.43 ps) on release 1.0 and ``u_affinity.u_toeplitz.key[50]`` (267.45 ps) on the ECO, with the same effect. Its slack falls from +27.36 to +26.35 ps.

Nothing else on the path changed. No net of the data path has any coupling capacitance in either SPEF, and none is rerouted. On the capture clock, ``clknet_5_40__f_clk`` lost its 0.145 fF of coupling to ``net11707``, the output of ``rebuffer12355``, which setup repair resized and rerouted, and ``clknet_leaf_0_clk`` gained 0.019 fF. The capture arrival moved by less than 0.01 ps. The leaf of the capture register (``clkbuf_leaf_481_clk``, 12 loads) is not one of the two leaves that took a new register.

The ECO stage's own figure (+27.4 ps before and after) could not see this, because ``flow/eco1/eco.tcl`` reads the mode constraints once, on the released parasitics, and its budgets keep the released reference to the end. Sign-off reads the constraints on the ECO's own database.

.. list-table:: Delays in ps on the path into ``u_decision.count[4]`` at SS, ``func``
   :header-rows: 1

   * - Stage
     - Cell
     - Sign-off 1.0
     - Sign-off ECO
     - Timer 1.0
     - Timer ECO
   * - budget reference (launch clock)
     - ``SDFHx1_ASAP7_75t_L``
     - 265.1
     - 266.6
     - 266.43
     - 267.45
   * - input external delay
     -
     - 330.0
     - 330.0
     - 330.00
     - 330.00
   * - ``dec_ready``
     - port
     - 1.8
     - 1.8
     - 1.73
     - 1.73
   * - ``input11249``
     - ``BUFx3_ASAP7_75t_SL``
     - 20.8
     - 20.8
     - 20.91
     - 20.91
   * - ``remap10160``
     - ``INVx2_ASAP7_75t_SL``
     - 9.5
     - 9.5
     - 9.58
     - 9.58
   * - ``remap10161``
     - ``AND2x4_ASAP7_75t_SL``
     - 20.7
     - 20.7
     - 20.81
     - 20.81
   * - ``remap10227``
     - ``NOR2x2_ASAP7_75t_SL``
     - 9.5
     - 9.5
     - 9.58
     - 9.58
   * - ``_069152_``
     - ``AO21x1_ASAP7_75t_SL``
     - 23.3
     - 23.3
     - 23.33
     - 23.33
   * - ``rebuffer5696``
     - ``INVx2_ASAP7_75t_SL``
     - 10.9
     - 10.9
     - 10.98
     - 10.98
   * - ``_069154_`` (carry)
     - ``FAx1_ASAP7_75t_SL``
     - 23.6
     - 23.6
     - 23.69
     - 23.69
   * - ``_069156_`` (carry)
     - ``FAx1_ASAP7_75t_SL``
     - 36.1
     - 36.1
     - 36.14
     - 36.14
   * - ``_069158_`` (carry)
     - ``FAx1_ASAP7_75t_SL``
     - 27.1
     - 27.1
     - 27.15
     - 27.15
   * - ``_069160_`` (carry)
     - ``FAx1_ASAP7_75t_L``
     - 41.5
     - 41.5
     - 41.58
     - 41.58
   * - ``_069616_``
     - ``XOR2x1_ASAP7_75t_L``
     - 30.7
     - 30.7
     - 30.87
     - 30.87
   * - ``_088458_``
     - ``AND2x2_ASAP7_75t_SL``
     - 18.4
     - 18.4
     - 18.50
     - 18.50
   * - ``hold16929``
     - ``BUFx2_ASAP7_75t_R``
     - 24.5
     - 24.5
     - 24.64
     - 24.64
   * - capture clock at ``u_decision.count[4]/CLK``
     - ``clkbuf_leaf_481_clk``
     - 966.2
     - 966.2
     - 967.64
     - 967.64
   * - library setup time
     -
     - 22.4
     - 22.4
     - 22.31
     - 22.31
   * - slack
     -
     - +28.1
     - +26.7
     - +27.36
     - +26.35

The sign-off columns come from the timing reports of the release runs of release 1.0 and 1.1 (``timing/func/SS/setup.rpt`` of each record), the timer's from ``build/eco1/trace/compare.txt``, which also lists every slew, load and net. The lines that differ:

.. code-block:: text

   release 1.0    0.0004    0.2651 ^ g_sram[8].u_wrap.rdata[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            0.3300    0.5951 v input external delay
                                      0.0281   slack (MET)
   ECO            0.0005    0.2666 ^ u_affinity.u_toeplitz.key[121]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                            0.3300    0.5966 v input external delay
                                      0.0267   slack (MET)

   trace: clk mean arrival 248.5625 ps over 7386 registers, budgets from u_affinity.queue[1][12]$_SDFFE_PP0P_/CLK
   trace: setup dec_ready to u_decision.count[4]$_SDFF_PP0_/D slack 27.36 ps
   trace: clk mean arrival 248.5801 ps over 7388 registers, budgets from u_affinity.u_toeplitz.key[50]$_SDFF_PP0_/CLK
   trace: setup dec_ready to u_decision.count[4]$_SDFF_PP0_/D slack 26.35 ps
   mean of the midway arrivals: 248.4648 -> 248.4824 ps (+0.0176), of which the added registers -0.0000 and the moved arrivals +0.0177
     moved over 0.5 ps: 25 registers, +0.0028 ps of the mean
   clknet_5_40__f_clk: neighbour net11707 rerouted, coupling 0.1450 -> 0.0000 fF

Sign-off's own pick was not rerun, and its extraction was not compared with ``final.spef``, so the timer's loss (1.0 ps) and sign-off's (1.5 ps) are not reconciled register by register. The other ports on ``clk`` moved by the same 1.5 ps in sign-off, which was read from the reports' constraint tables and not timed port by port. The flat timing, BIST select path and hand-off timing scripts read the constraints before the parasitics, so their budgets hang off a register picked on unextracted wires. How far that moves their figures was not checked.

Hold repair outside the patch
-----------------------------

The stage repairs setup when any mode lacks the 20 ps margin, and then always runs ``repair_timing -hold -hold_margin 5`` over the whole design, in every mode and corner. Hold met everywhere (worst +14.3 ps at FF, at ``g_sram[1].u_wrap.addr_q[3]/SI``), and the log says so, yet repair added three hold buffers and upsized a fourth, none of them in the patch. The router's log (``build/eco1/eco.log``) finds no hold violation, then names four endpoints that meet hold too narrowly for coupling and variation and pads them, and ends with one cell resized and three hold buffers inserted.

The margin did not bring these ends in. With a hold margin of zero or more the router also pads ends that it judges too narrow for coupling and variation, whatever their slack against the margin. In release 1.0's database at FF the four ends had 11.7 to 25.4 ps over the 5 ps margin, while the worst end of the design (+14.3 ps in the stage's own figures) was left as it was. Three of the four already carried hold buffers from release 1.0's own repair, and their paths run through long or heavily coupled nets (``net10958``, 9.3 fF with 1.0 fF of coupling, behind ``desc_data[400]``, and ``_007459_``, 4.9 fF with 2.4 fF over 18 neighbours, behind ``wd_in[4]``).

.. list-table:: Hold in ps at FF, router's timer (``make eco-trace``)
   :header-rows: 1

   * - End
     - Start
     - Release 1.0
     - Over the margin
     - ECO
     - Change on the path
   * - ``u_intake.desc_q[400]/D``
     - ``desc_data[400]``
     - +19.64
     - 14.64
     - +31.65
     - ``hold18259`` added
   * - ``u_intake.desc_q[349]/D``
     - ``desc_data[349]``
     - +16.67
     - 11.67
     - +28.36
     - ``hold18257`` added
   * - ``g_sram[21].u_wrap.u_ram/wd_in[4]`` (``shift``)
     - ``g_sram[21].u_wrap.select_q``
     - +18.07
     - 13.07
     - +30.41
     - ``hold18258`` added
   * - ``g_sram[2].u_wrap.u_ram/wd_in[17]``
     - ``u_server_table.write_entry_q[17]``
     - +30.38
     - 25.38
     - +34.73
     - ``hold13470`` from ``BUFx2`` to ``BUFx4``

The two ends behind the ports carry the change into the slice's Liberty views, which the abstract derives from the paths behind each pin. Between the views of ``make handoff`` on release 1.0 and ``make handoff-eco1``, the hold constraint of ``desc_data[400]`` and ``desc_data[349]`` fell by up to 27.5 ps at SS and 12.4 ps at FF, and their setup constraint rose by up to 30.1 ps at SS and 14.0 ps at FF, so the chip sees two descriptor bits whose windows moved although the change never touched them.

A later ECO limits hold repair to the patch's endpoints. Before the hold step, every released cell and net outside the fan-in and fan-out of the patch's cells is set ``dont_touch``, so that repair can change only the patch's own cells and nets, and the hold step runs only when a patch endpoint misses the margin. The stage then compares the instance list with the one taken before repair and stops if any cell outside the patch was added or resized. The constraints are also read again after the final extraction, so that the stage's budgets hang off the register that sign-off will pick.

The router's rule for an end "too narrow for coupling and variation" is not documented beyond its message, so the reason these four were picked over the worst end rests on the nets above. The hold figures are one mode and one corner a session with the constraints read after the parasitics, not the stage's own scenes. Whether ``dont_touch`` outside the patch still lets repair close a patch endpoint that misses was not tried, and the moved port windows were not taken up with chip integration.
