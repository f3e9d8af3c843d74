Timing constraints
==================

The slice has one functional clock, ``clk``, and the TAP clock ``tck``, which is asynchronous to it. Both levels, ``qlb_slice`` and the hardened ``qlb_engine``, are constrained per mode in ``constraints/slice`` and ``constraints/engine``. The SDC is in ps and fF, the units of the ASAP7 Liberty.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source of the figure
   * - ``clk``
     - ``clk``
     - 740.7 ps, 10 ns in scan shift
     - 1.35 GHz at SS, 0.63 V, 100 C; shift at 100 MHz
   * - ``tck``
     - ``tck``
     - 20 ns
     - 50 MHz

Every clock has 22 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late. The ``fakeram_256x64`` instances are derated by 10%, because their Liberty has a typical view only, so every timing figure through a memory is an estimate.

Modes
-----

Sign-off times five modes at the slice and two at the engine. Each mode file creates the clocks, sets its case analysis and only then sets the port budgets, because a port budget counts from a register that the clock must still reach under that case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - BIST select
     - Covers
   * - ``func``
     - 740.7 ps
     - 0
     - 0
     - 0
     - lookups, configuration and migrations
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - free
     - scan shift through all 24 chains
   * - ``capture``
     - 740.7 ps
     - 1
     - 0
     - free
     - at-speed capture with the reset synchronizer bypassed
   * - ``mbist``
     - 740.7 ps
     - 0
     - 0
     - 1
     - March C- and the sweeps on the BIST path of every wrapper
   * - ``tap``
     - 740.7 ps
     - 0
     - 0
     - free
     - the TAP with both memory paths timed together

``tck`` runs at 20 ns in every mode, and the TAP ports have their budgets in every mode. The engine has ``func`` (``scan_en`` 0) and ``shift`` (``scan_en`` 1, 10 ns), because with ``scan_en`` low its capture timing is its functional timing.

The BIST select is held on the select register inside each SRAM wrapper (``g_sram[i].u_wrap.select_q``), which drives the multiplexers in front of the macro pins. The register's flop has only an inverting output in this library, so ``bist_select.sdc`` sets each output pin to the value that matches its polarity. If synthesis ever maps the register to a flop with a true output, the file follows that too.

The select register itself changes at every BIST start and end, and its paths through the multiplexers to each macro's enable, write enable, address and write data pins are real single-cycle paths on ``clk``. The case analysis removes them from ``func`` and ``mbist``, which describe the steady states on either side of the change. They are timed in ``tap`` and ``capture``, which leave the select free. A run is started and stopped through the TAP (``BIST_CTRL``), so the change itself falls in the ``tap`` mode, and no exception is needed for it. ``make select-paths`` times each of the 24 select registers to the pins of its own macro in ``tap`` on the routed netlist and its parasitics, setup at SS and hold at FF, and fails if a register has no timed path or a path misses. Given the ``func`` mode, where the case analysis removes the paths, it fails, and ``make own-checks-cases`` keeps that case.

Port budgets
------------

A budget is the part of the cycle that the logic outside the slice uses. It counts from the mean clock arrival at the slice's registers (``at_mean_arrival``), so the budget stays right after the clock tree is built. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Left inside
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - 300 ps
     - 300 ps
     - 418.7 ps
   * - ``dec_ready``, ``dec_valid``, ``dec_data``
     - ``clk``
     - 330 ps
     - 330 ps
     - 388.7 ps
   * - ``mig_valid``, ``mig_data``, ``mig_ready``
     - ``clk``
     - 400 ps
     - 400 ps
     - 318.7 ps
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``, falling edge
     - 5 ns
     - 5 ns
     - 4.98 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 20% of the period
     - 20% of the period
     - 7.98 ns in shift

"Left inside" is the period (or the half period for the TAP) less the budget and the 22 ps setup uncertainty. Every port but ``dec_ready`` has a register next to its pin, so each inside path is one register and a wire. ``dec_ready`` is the ready input of the decision queue's handshake and reaches the queue's count, head pointer and output register enable through logic in the same cycle. Its path to ``u_decision.count`` is the slice's worst setup path in several layouts (+42.5 ps at SS in ``func`` on the layout of commit 3291a59).

The descriptor, decision and migration budgets are the specification's. The parser abuts the west edge (300 ps), the packet buffer sits beyond the east edge (330 ps), and the host interface is across the die (400 ps).

The TAP budget follows IEEE 1149.1. The TAP master changes ``tms`` and ``tdi`` on the falling edge of ``tck``, and the slice samples them on the next rising edge, 10 ns later. ``tdo`` changes on the falling edge and the next device samples it on the rising edge. Each side of the link gets half of the 10 ns, so ``tms`` and ``tdi`` have 5 ns of input delay from the falling edge, and ``tdo`` has 5 ns of output delay to the rising edge. The slice's own part is a pin, a buffer and a TAP register, a small fraction of the remaining 5 ns, and the rest is left for the chip's TAP routing.

The scan budget gives the tester 2 ns of the 10 ns shift period on each side, for its pin skew and the chip's pad and wire delay. The slice then has 8 ns to reach the first flop of a chain and to leave from its last one. In the at-speed modes the same 20% share (148.1 ps) applies. There ``scan_in`` reaches no register, since ``scan_en`` is low, and ``scan_out`` is driven by the last functional register of its chain, so the share costs little.

``rst_n`` and ``trst_n`` are asynchronous and have no budget. ``scan_en`` and ``test_mode`` are static within each test mode and are held by case analysis, so sign-off never times them.

Engine budgets
--------------

The engine is timed alone against budgets that split each cycle between the slice and the engine. They are derived from the lookup timeline in the Fjordic-QLB slice design plan, section Lookup pipeline, in which the intake register loads at edge 1, the engine samples ``start`` at edge 2, and the server-table macro captures the address from the engine's ``sid_out`` register at edge 27.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Slice side
     - Engine side
   * - ``start``, ``rst_n``, ``ct_in``, ``key_in``
     - 350 ps input
     - clock-to-output of the intake register, the slot's key select, the engine bus to two rows of engines
     - 368.7 ps: ``start`` enables every state and key register
   * - ``done``, ``sid_out``
     - 500 ps output
     - six-way engine select, the wire to the server-table row, the wrapper's multiplexer, macro setup (50 ps, plus 10%)
     - 240.7 ps: one register and its output buffer
   * - ``scan_in``, ``scan_out``
     - 20% of the period
     - the slice's chain on each side of the segment
     - as at the slice

In a trial synthesis of the engine against these budgets, the longest input path (``start`` to the key register enable) took 285 ps inside the engine, and ``sid_out`` took 86 ps, both by the synthesis estimate of the wires. The engine's flow file is one file, because its timing views are written from a copy of it without the ``set_driving_cell`` line. The slice's side of these paths is timed at the slice against the engine's Liberty views.

Exceptions
----------

Every exception is listed here with its reason, and each has the same reason as a comment above it. There is no false path or multicycle path inside one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n``, hold cut
     - all
     - ``rst_n`` is asynchronous. In functional modes it reaches only the first flop of ``qlb_reset_sync``, which needs a whole cycle to resolve. With ``test_mode`` high the synchronizer is bypassed, and the same bound makes ``rst_n`` reach every register within one cycle, as ``core_rst_n`` does in functional mode.
   * - ``set_max_delay`` 10 ns from ``trst_n``, hold cut
     - all
     - ``trst_n`` clears the TAP asynchronously. IEEE 1149.1 keeps ``tms`` high when it is released, so the controller stays in Test-Logic-Reset whichever ``tck`` edge the release meets. The bound only keeps the net short.
   * - ``set_max_delay -ignore_clock_latency`` 740.7 ps from ``tck`` to ``clk``, hold cut
     - all
     - The only path is the BIST run bit into the two-flop synchronizer in ``qlb_mbist``. One ``clk`` cycle without clock latency leaves the first stage a whole cycle to resolve.
   * - ``set_max_delay -ignore_clock_latency`` 740.7 ps from ``clk`` to ``tck``, hold cut
     - all
     - The paths are the BIST done flag into its two-flop synchronizer in ``qlb_tap``, and the status words (fail bits and first failing addresses) into the TAP's ``tck`` copy of them. The copy loads only while the synchronized done is low and holds from the edge at which it reads high, and BIST_STATUS captures the copy only while the synchronized done is high. The words stop changing at least 256 cycles before done rises, so the copy's last load takes settled words, and a reset or a run start that clears the words within the synchronizer's lag leaves the copy whole. With the same bound on both paths, the words settle before done reaches its synchronizer. Releases 1.0 to 1.3 have no copy: BIST_STATUS captures the words directly, and a capture within two ``tck`` edges after done falls can sample them as they clear.
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and the wrappers' select registers
     - per mode
     - as in the modes table

The bound on every crossing is one ``clk`` period in every mode, also in shift, where the wires are the same.

Layout flow
-----------

The layout flow reads ``flow.sdc`` at each level. It constrains the functional period with ``scan_en`` and ``test_mode`` free, so that one layout closes functional, shift and capture paths together and the shift paths get hold repair. ``scan_en`` and ``test_mode`` are static within each test mode, so the flow bounds their wires to one shift period (10 ns) and does not repair their hold. Sign-off then holds them per mode as above.

The flow reads the SDC again after clock tree synthesis, with ``clock_tree_built`` set, so that ``at_mean_arrival`` gives each budget its reference register. Synthesis needs the folder of the sign-off command's SDC procedures (``/opt/signoff``) among the folders that an SDC may read.

Checking the constraints
------------------------

Early sign-off holds each level's mode files to the specification on the placed database::

    signoff run signoff/qlb_engine.toml --early build/engine/placed.def --out build/engine/early
    signoff run signoff/qlb_slice.toml --early build/slice/placed.def --out build/slice/early

Early sign-off passes the lock, placement, sdc, constrained and exceptions checks on both placed designs in every mode, with 1,700 timed endpoints and 2 exceptions in the engine and 92,119 endpoints and 19 exceptions in the slice, each exception matching paths. The first crossings check failed the entry of ``rst_n``, because synthesis had merged the reset bypass multiplexers of ``qlb_reset_sync`` into one cell with a consensus term, in which ``rst_n`` still reached ``core_rst_n`` when ``test_mode`` was 0. The check follows the structure, so it found the raw reset at every register. The bypass is now built from kit cells (an inverter and two AO22 gates), so that ``test_mode`` at 0 blocks ``rst_n`` at a gate input, and the whole sign-off of commit 9098871 passes crossings, slack, clocks, sdc, constrained and exceptions in all five modes.

Grade 1500
----------

The 1.50 GHz grade, ``qlb_engine_1500`` and ``qlb_slice_1500``, is constrained in ``constraints/engine_1500`` and ``constraints/slice_1500``. Each file there is a copy of its release twin in which only the ``clk`` period and the figures derived from it change:

* ``clk_period`` in the mode files (``func``, ``capture``, ``mbist``, ``tap`` and the slice's ``flow.sdc``) and the engine flow file's ``create_clock``: 666.6 ps for 740.7 ps,
* the engine flow file's scan budget, 20% of the period: 133.3 ps for 148 ps (the mode files compute it),
* both crossing bounds in ``crossings.sdc``: 666.6 ps,
* the period named in each ``clocks.sdc`` comment.

Scan shift stays at 10 ns and ``tck`` at 20 ns. The uncertainties, derates, drivers, loads and every port budget are the release's. ``make grade-constraints`` holds the two folders to this rule. It compares each grade file with its twin line by line and fails on any other difference, on a number still at the release period, and on a file missing from either side. It finds 13 changed lines in 16 files and passes. ``make grade-constraints-cases`` keeps its failure cases (a changed engine input budget, a file that the release lacks, a missing folder).

Slice budgets at 666.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
     - Left inside
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - 300 ps
     - 300 ps
     - 344.6 ps
   * - ``dec_ready``, ``dec_valid``, ``dec_data``
     - 330 ps
     - 330 ps
     - 314.6 ps
   * - ``mig_valid``, ``mig_data``, ``mig_ready``
     - 400 ps
     - 400 ps
     - 244.6 ps
   * - ``scan_in``, ``scan_out``
     - 133.3 ps (20%)
     - 133.3 ps (20%)
     - 511.3 ps at speed, 7.98 ns in shift

The TAP budgets follow ``tck`` and are unchanged. Each budget loses the whole 74.1 ps of the shorter cycle inside the slice, because the budgets are the specification's figures for the logic outside.

Exceptions at 666.6 ps
~~~~~~~~~~~~~~~~~~~~~~

Every exception of the release is kept with its reason. Each reason was read again against the new period. The worst slacks are from the what-if timing of release 1.1's routed databases under these files at SS (run record "Release 1.1 at the 1.50 GHz period").

.. list-table::
   :header-rows: 1

   * - Exception
     - Bound at 666.6 ps
     - Worst slack
     - Reason at the new period
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n``, hold cut
     - 666.6 ps (10 ns in shift)
     - +596.7 ps in ``func``, +254.7 ps in ``capture``
     - holds: the bound follows ``clk_period``, and the reset bypass still reaches every register within one cycle in capture
   * - ``set_max_delay`` 10 ns from ``trst_n``, hold cut
     - 10 ns
     - +10,095.7 ps
     - holds: it depends on ``tck`` and IEEE 1149.1 alone
   * - ``set_max_delay -ignore_clock_latency`` from ``tck`` to ``clk``, hold cut
     - 666.6 ps
     - +488.6 ps
     - holds: the first stage of the run bit's synchronizer keeps a whole ``clk`` cycle to resolve
   * - ``set_max_delay -ignore_clock_latency`` from ``clk`` to ``tck``, hold cut
     - 666.6 ps
     - +222.2 ps
     - holds: the status words stop changing 256 ``clk`` cycles (170.7 ns) before done rises, still far longer than done's two-flop synchronizer on ``tck`` (40 ns), one cycle bounds both, and the TAP's copy of the words holds while the synchronized done is high
   * - ``set_max_delay`` 10 ns from ``scan_en`` and ``test_mode``, hold cut (flow files)
     - 10 ns
     - not timed in sign-off modes
     - holds: the shift period is unchanged
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and the select registers
     - per mode
     -
     - holds: the modes are the release's

The BIST select paths that ``tap`` and ``capture`` time are not an exception. They miss the new period by up to 31.9 ps in release 1.1's layout, which the run record explains. The only comments that name a period figure are the two in ``clocks.sdc`` ("666.6 ps, or 10 ns in scan shift"), which are correct, so no comment was changed.

Engine budgets at 666.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps the release's split: 350 ps of input budget and 500 ps of output budget, each counted from the mean clock arrival at the engine's registers. The shorter cycle leaves the engine 294.6 ps after an input and 144.6 ps before an output, each less the 22 ps setup uncertainty (368.7 ps and 218.7 ps in the release, counted the same way). For release 1.1's engine, timed at the new period, these budgets no longer add up:

* Inputs. The released engine timed alone at 666.6 ps needs 324.2 ps from ``start`` to the key register's enable (29.6 ps short) and misses from ``start`` to ``state`` by 12.2 ps. No path from ``ct_in``, ``key_in`` or ``rst_n`` fails. In release 1.1's layout timed flat, the slice delivers ``start`` 281.4 ps after the engine's mean clock arrival, and ``ct_in`` up to 434.3 ps, ``key_in`` 387.9 ps and ``rst_n`` 357.7 ps, and every path through the engine's inputs passes (worst +28.0 ps). The real split therefore still fits, but not the written one. A ``start`` budget of 300 ps would leave the engine 344.6 ps and cover the slice's 281.4 ps, while ``ct_in`` and ``key_in`` could take more than 350 ps.
* Outputs. The engine alone needs 164.4 ps from its mean clock arrival to ``sid_out`` (19.8 ps short) and 153.5 ps to ``done`` (8.9 ps short): the register's clock to output and its BUFx2 output buffer. Flat, the slice takes up to 493.4 ps after ``done``, into the server-table address register and the macros' pins, and the worst of these paths misses by 14.2 ps. After ``sid_out`` it takes 449.8 ps, and those paths pass (+16.4 ps). No split of these delays fits ``done`` into 666.6 ps, so the engine's output or the slice's server-address stage must get faster.

The shares are measured by ``make what-if-1500`` (``boundary_func_SS.tsv``, the 150 worst paths through each port group of all six engines). A change of the engine's budgets is a difference from the release's files beyond the period, so ``make grade-constraints`` will report it until the check is given the new figures.

The grade's own engine, synthesized and laid out at 666.6 ps with SLVT where its paths need it, closes inside these budgets: the first sign-off run of ``qlb_engine_1500`` reads setup +27.0 ps at SS, the ports included. The budgets therefore stay as released, and the flat timing of the grade's slice judges the paths across the engine's edge.
