Fjordic-QLB slice design plan
=============================

The slice is one of eight per load-balancer chip, one per 200G port. It decrypts the QUIC connection ID of each parsed header, checks the server ID against a server table, falls back to an affinity cache, and returns a 40-bit decision. The behaviour at the ports is specified in the Fjordic-QLB slice interface. This plan covers how the slice is built: the levels, the lookup and affinity pipelines, the memories, clocks and resets, production test, and the floorplan. It is built in ASAP7 for 740.7 ps (1.35 GHz) at SS, 0.63 V and 100 C.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Routing
   * - ``qlb_engine``
     - One AES-128 decryption engine, a hardened partition
     - M1 to M5, supply pins on M5
   * - ``qlb_slice``
     - Everything else, the 24 memories and ``ENGINES`` copies of ``qlb_engine``
     - M2 to M7, grid up to M9

``qlb_engine`` holds the S-box and XOR dense logic. It is closed once at its own density, and its copies are identical, so the top is not placed around six copies of the densest logic. It is instantiated with no parameter override. Each level has its own synthesis, layout and sign-off configuration. A flat timing script reads both levels' routed netlists and parasitics and must agree with the top's own result.

Sizing
------

An engine is busy 24 cycles per CID, so ``ENGINES`` engines sustain one lookup every 24/``ENGINES`` cycles. ``ENGINES`` may be 3 to 7. The default, 6, gives one lookup every 4 cycles, which is 337 million lookups per second at 1.35 GHz. The intake also never accepts descriptors at consecutive edges, which bounds a burst after an idle period to the affinity pipeline's rate of one operation every two cycles.

``ENGINES`` is 6. The first synthesis gave 48,172 cells for the top and 6,413 for each engine, so the slice has about 86,700 synthesized cells with six engines and about 101,000 placed cells once scan, the clock tree, repair buffers, taps and fillers are counted. Five engines would come nearer the 80,000 cells first planned, but they sustain only one lookup every 4.8 cycles, against the goal of 4. The counts for every value are in the run record on the engine count.

Lookup pipeline
---------------

Edges are counted from the edge at which the descriptor is accepted (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - descriptor register
     - ``desc_data`` is captured beside the pins
   * - 1
     - intake
     - classify, slot select, queue the affinity lookup
   * - 2
     - dispatch
     - the next engine in round-robin order takes the 16-byte ciphertext and the slot's round-10 key
   * - 3 to 26
     - engine
     - AES-128 inverse cipher, 24 cycles, key expanded in reverse on the fly
   * - 27
     - server read
     - the finished engine's server ID addresses the slot's server-table macro directly
   * - 28
     - read register
     - read data registered beside the macro
   * - 29
     - crossing
     - read data crosses the macro array to the compare register
   * - 30
     - decide
     - prefix and tag compare, choose server, affinity or host, output register

``dec_valid`` rises at edge 30, and the packet buffer samples the decision at edge 31, against the limit of 32. The spare cycle is kept for a repeater stage that placement may call for. Slicing the rounds finer cannot help, because the engine's 24 cycles are fixed by the throughput plan. The 32-cycle limit is set by the packet buffer's reorder window.

Engines are started round robin and finish in start order, so decisions leave in acceptance order without a reorder buffer. A lookup that selects no slot still passes through its engine, and the engine's result is then ignored, so that it keeps its place in the order.

Decisions wait in a 16-entry FIFO while ``dec_ready`` is low. The intake counts accepted descriptors whose decision has not been transferred and holds ``desc_ready`` low when a new one would exceed 16, so the FIFO never overflows.

Engine
~~~~~~

The engine runs the equivalent inverse cipher of FIPS 197, section 5.3.5, on a datapath half a state wide: eight inverse S-boxes and two columns of InvMixColumns, two cycles per round. The reverse key schedule uses four forward S-boxes once per round.

The round is the slice's critical path. An inverse S-box, the round-key XOR and InvMixColumns in one cycle miss 740.7 ps by about 40 ps in LVT at SS before any wire when written naively. The engine is therefore written so that:

* the S-boxes read the state register directly, because the state rotates by two columns between the half rounds, so no input multiplexer is needed,
* the round key is mixed one cycle ahead in the key path, so that the key XOR joins the InvMixColumns XOR tree,
* the S-box is a table that synthesis maps for delay rather than a composite-field circuit.

That leaves about 40 ps for wires before SLVT is needed. The 25% SLVT limit counts all the slice's cells, so the SLVT share is spent in the engines' S-box cones and the top stays at LVT and RVT. If placed timing of the engine is still more than 5% short, the fallback is a full-width engine with registered S-box outputs (two stages per round, one CID at a time), with ``ENGINES`` then set from its area. Interleaving two CIDs in one engine is not used, because it changes the relation of engines to throughput.

Affinity pipeline
-----------------

Lookups and migrations share the Toeplitz hasher and the affinity cache as one pipeline. Operations are queued in acceptance order, with a lookup ahead of a migration accepted at the same edge. The queue head is issued in an even cycle, so the pipeline starts at most one operation every two cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - issue
     - the 4-tuple enters the hasher (one stage of AND and XOR trees into a 32-bit register)
   * - *c* (even)
     - the set's four ways are read in one bank
   * - *c* + 1
     - read data registered beside the macros
   * - *c* + 2
     - fingerprint compare, victim choice, bypass, write word formed
   * - *c* + 3 (odd)
     - at most one way is written

Reads fall in even cycles and writes in odd ones, so a single-port macro never sees both in one cycle. The next operation reads its set in *c* + 2, before the write of *c* + 3 has landed. When it addresses the same set, it takes the pending write through a bypass. The operation after that reads in *c* + 4 and sees the write in the macro.

A lookup waits at most a few cycles in the queue. Lookups alone never build a queue, because they are accepted at least two cycles apart. ``mig_ready`` is low while a migration waits or the queue holds more than one operation, so a migration delays the lookups behind it by one slot at most. A lookup's affinity result is ready by about edge 10 and waits in the engine's context register until the decide stage at edge 30.

This read-modify-write pipeline and its ordering rules were model-checked before the RTL was written. The models and their findings are described in the affinity model-checking notes.

Configuration and drain
-----------------------

A configuration is applied in order. At its acceptance both readies fall. The intake waits until every earlier lookup has decided and the affinity pipeline is idle with no write pending, so every migration accepted before the configuration has been applied. The configuration's decision then leaves, and the operation is applied with both readies low, whether or not ``dec_ready`` has taken the decision. The key expansion takes 20 cycles and the affinity clear 256. HASH_KEY also clears the affinity cache, because entries written under the old key would miss their own flows and could match others. Configuration is rare, so the drain costs nothing measurable, and it removes every hazard between configuration and the lookups and migrations in flight. In particular no migration can be hashed partly under an old Toeplitz key and partly under a new one, and none can reach a macro during the affinity clear's sweep.

KEY_LOAD runs the forward AES key expansion with four forward S-boxes, two cycles a round with the S-box output registered, so 20 cycles, and stores only the round-10 key of the slot, which is what the engines start from. After reset a slot's key is the all-zero AES key, so its register resets to that key's round-10 key.

Memories
--------

All 24 memories are the kit's ``fakeram_256x64`` (16.72 by 42.0 um, single port, pins on the left edge in M4). They have a typical timing view only, so sign-off derates them by 10%, and every figure that rests on them is an estimate. Each sits behind ``qlb_sram_256x64``, which holds the BIST multiplexer, the read-data register, the comparator and the status register.

.. list-table::
   :header-rows: 1

   * - Table
     - Memories
     - Organization
   * - server table
     - 0 to 7
     - slot *s* uses memories 4\ *s* to 4\ *s* + 3, index bits 9:8 pick the bank, bits 7:0 the row
   * - affinity cache
     - 8 to 23
     - way *w* and bank *b* in memory 8 + 4\ *w* + *b*, set bits 9:8 pick the bank, bits 7:0 the row

After reset, after every BIST run and on AFFINITY_CLEAR, the MBIST controller writes zero to every row through the wrappers' BIST path, all memories of the group in parallel, in 256 cycles. Both readies stay low until the sweep ends.

Clocks, resets and modes
------------------------

``clk`` is the only functional clock. ``tck`` (50 MHz) runs the TAP and is asynchronous to ``clk``. Scan shift uses the ``clk`` tree at 100 MHz. Clock gates (``qlb_clock_gate``, the kit's ICG cell with its test enable on ``scan_en``) gate each engine, the Toeplitz key register, the key store and the BIST logic.

``rst_n`` is synchronized to ``clk`` on both edges by ``qlb_reset_sync``, three flops that are not on a scan chain. The port reset, after two flops, resets the ready pin registers. The core reset, one flop later, resets all other logic, so a ready is low before the logic behind it resets and no transfer can be accepted by logic in reset. With ``test_mode`` high both outputs follow ``rst_n`` directly. All other ``clk`` flops use synchronous reset, because no ASAP7 scan flop has an asynchronous one. The core reset is ORed into every clock-gate enable, so that a gated flop is reset whatever its gate's state at power-up.

``trst_n`` resets the TAP alone, asynchronously, and Test-Logic-Reset clears the BIST run bit however it is reached. Crossings use ``qlb_sync`` (two flops). The BIST run bit crosses from ``tck`` into ``clk`` through a ``qlb_sync`` whose flops reset to one, and the edge register behind it also resets to one, so neither reset alone can start a run, even with the run bit left at one. The BIST done flag crosses into ``tck`` through a ``qlb_sync``. The status words cross into a ``tck`` copy that loads while the synchronized done is low and holds while it is high, and BIST_STATUS captures the copy, so a capture never samples a word that ``clk`` is changing. Releases 1.0 to 1.3 capture the words directly and keep the run bit in Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``tck``
     - Case analysis
   * - ``func``
     - 740.7 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - 10 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 740.7 ps
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - 740.7 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1
   * - ``tap``
     - 740.7 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, TAP ports timed to their budgets

Every mode is timed at SS with maximum RC and at FF with minimum RC, with 5% derates, 22 ps setup and 8 ps hold uncertainty. The constraints and the reason for every exception are in the constraints notes.

Production test
---------------

Every ``clk`` flop is a scan flop except the reset synchronizer's three. The TAP's ``tck`` flops are not scanned, since the TAP must stay operable during scan. There are 24 chains. Each engine exposes four segments, so with six engines every chain passes through exactly one engine segment. Chains are stitched after global placement in placement order, balanced to within two flops, with a lockup latch (``DLLx1``) wherever a chain passes from one clock-gated branch to another, the engine boundaries included.

The MBIST controller runs March C- (10 operations per address) with four data backgrounds on all 24 memories in parallel. One run takes 4 x 10 x 256 = 10,240 cycles of marching, plus the 256-cycle sweep and a few cycles of pipeline, about 10,600 cycles against the limit of 50,000. Each wrapper registers the controller's broadcast before it reaches its macro, compares its own read data, and keeps a sticky fail bit and the first failing address. A BIST start is handled like a configuration drain before the wrappers select BIST. A request clears done as soon as it reaches ``clk``, also when it waits for a configuration's sweep, and only the sweep that ends a run sets done again, so a configuration's sweep after a run keeps the result.

Power
-----

The static IR-drop limit is 3% at 1.25 times the greater of full-rate lookup power and at-speed BIST power. Static drop scales with current, so this is 2.4% at the workload's own power. It is shared out as 2.0% for the top and 0.4% for the engine, because the drops of the two levels add. Sign-off adds 1.5 mW to every memory instance in every workload, which is the BIST case and bounds the functional one.

The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh under C4 bumps on a 50 um pitch, VDD and VSS alternating in a checkerboard. M7 carries no power. M6 joins M8 through via stacks. The engine's grid ends at M5, where its supply pins are.

Floorplan
---------

The floorplan is derived in the floorplan notes. In outline:

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Reason
   * - memory array
     - three rows of eight macros, north half
     - one block of macros, rows nearest the engines first
   * - server-table row
     - lowest row of the array
     - the engines' server IDs reach it in one short hop
   * - affinity rows
     - upper two rows
     - next to the hasher in the north-west
   * - intake, key store, hasher, dispatch
     - west strip
     - the 448 descriptor pins feed them directly
   * - engines
     - two rows of three, south centre
     - fed by the engine bus from the west, server IDs go north
   * - context, compare, decision FIFO
     - east strip
     - beside the 42 decision pins
   * - migration intake, TAP, MBIST controller
     - along the south edge
     - beside their pins

In each memory row the macros stand in back-to-back pairs, one mirrored, so that the pin edges face 6 um channels that hold the wrappers' registers and hold buffers. Macros are not rotated. Signals route on M2 to M7. A third of the M7 tracks is reserved for the chip's port buses overhead, as M7 routing obstructions in evenly spaced vertical bands.

Grade 1500
----------

A second speed grade runs ``clk`` at 666.6 ps (1.50 GHz) at SS, 0.63 V and 100 C. It has the function of release 1.1 cycle for cycle, the same outline and the same pins, so a chip floorplan takes either grade. Its levels are ``qlb_engine_1500`` and ``qlb_slice_1500``. The grade is built from release 1.1's sources, its own patches in ``grade1500/`` and the BIST fixes (section BIST fixes), which ``make grade-sources`` applies to a copy, and its layouts use the release flow with the settings of ``flow/grade_1500.tcl``. Release 1.1's sources, constraints and layouts are untouched.

Clocking
~~~~~~~~

The grade's constraints in ``constraints/engine_1500`` and ``constraints/slice_1500`` are the release's with the period changed. The modes, the 5% derates, 22 ps setup and 8 ps hold uncertainty, the port budgets in picoseconds and every exception are those of release 1.1, so each port path has 74.1 ps less inside the slice. Shift stays at 10 ns and ``tck`` at 20 ns. The clock trees are built as in the release.

Finding the work
~~~~~~~~~~~~~~~~

Release 1.1's routed databases, timed with the grade's constraints (run record "Release 1.1 at the 1.50 GHz period"), fail 959 endpoints in ``func`` at SS and none at FF. The classes decided the fixes:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 666.6 ps
     - Fix in the grade
   * - engine round and key path
     - 906 endpoints, worst -48.1 ps
     - the engine synthesized at 666.6 ps with SLVT on its short cones, and SLVT by slack in the flow
   * - ``dec_ready``
     - 9, worst -41.1 ps
     - ``10_decision_ready_last_mux``: both outcomes computed ahead, ``dec_ready`` selects at the last multiplexer of each of its 79 registers
   * - array crossings
     - 39, worst -43.2 ps
     - ``12_server_reason_copies``: the reason bits of change 1 get their own copies of ``cross_prefix_ok`` and the entry's valid bit
   * - BIST select
     - 2, worst -31.9 ps
     - ``11_sram_select_copies``: three copies of each wrapper's select register, for the control pins and each half of the write data
   * - affinity compare (first grade placement)
     - u_affinity -58.2 ps at global routing
     - ``20`` to ``23``: a one-hot bank select per way and the bypass set match registered a stage early, the age order without a subtract, copies of the queue head for the tuple multiplexer
   * - migration ready (first grade placement)
     - ``desc_data[444]`` to ``mig_ready_q`` -21.5 ps
     - ``24_migration_ready_late_inputs``: the late inputs enter at the last gate

No patch adds a cycle or changes a port. The lock-step simulation compares the grade with release 1.1 at every output in every cycle of every bench run (verification plan).

Engine
~~~~~~

The engine keeps its architecture: two columns of four S-boxes, two cycles per round, 24 cycles per CID. Synthesized at 666.6 ps with a lower leakage price (0.01), it takes SLVT where its paths need it. Laid out alone with scan flops, clock gates, derates and uncertainty, it reads +24.2 ps at placement against ideal clocks (``state`` to ``state`` through the inverse S-box and InvMixColumns), well inside the 33 ps (5% of the period) that would have called for the registered-S-box engine, and +20.6 ps in the flow after routing. Its outline, set from its netlist at 62% starting utilization, is 37.476 x 37.800 um, one site column wider than release 1.1's. The registered-S-box engine was not needed.

Threshold voltage
~~~~~~~~~~~~~~~~~

Repair may not use SLVT in the grade. A scripted step in the place, tree, route and ECO stages first returns to LVT every SLVT cell whose paths keep 60 ps of slack, then swaps to SLVT the cells of each path that misses a 10 ps margin, up to a cap of half the engine's cells or 6% of the top's. Each stage prints the share of its own cells and of all levels. The engine ends at 16.1% SLVT and the top at 0.9%, so all levels hold 7.3%, against the limit of 25% and the plan's allowance of about half of each engine and 3% in the top.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The die, core, signal pins, pin order, M9 straps and bumps are release 1.1's. Inside, the engine rows stand 12.96 um apart instead of 10.80 um, because the channel between them carries the lower row's server IDs and the upper row's scan pins, and the engines stand 0.486 um further west, so that no two server-ID pins under one M5 strap knot at an engine's north edge. The M6 and M8 pairs are 5.0 um apart instead of 6.25 um, with M8 straps of 1.48 um, because the wide-metal rule wants 1.0 um beside a strap of 1.0 um or more. The M5 straps already run in the memory array's channels every 2.25 um. M7 stays free of power.

Low power 1350
--------------

Release 1.3 (level ``qlb_slice_lp``, interface specification revision 1.3) is a low-power implementation of the 1.35 GHz slice. It keeps release 1.1's function cycle for cycle, its clock of 740.7 ps and every target of the specification, in the same outline with the same signal and supply pins, so a chip floorplan takes it in place of release 1.1. The engine is release 1.0's ``qlb_engine``, unchanged. The goal is a sign-off power (``power_mw``) of at most 110 mW on the workload. The only change at the ports and registers is the IDCODE, 32'h3001_0001 with version 4'h3, because the scan chains differ (interface specification, section Revisions).

Memory power
~~~~~~~~~~~~

Release 1.1 draws 140.4 mW on the workload at TT in the power comparison, and 90.5 mW of that is the memories'. The memory's timing view charges 1.345 pJ on each edge of its clock pin whether the memory is enabled or not, which comes to 87.2 mW on the 24 memories' clock pins, beside 3.1 mW of leakage. Only 7.7% of the workload's memory cycles are enabled. Sign-off's power for release 1.1 is 176.5 mW, because it adds 1.5 mW per memory and counts each engine at the power of its own sign-off run. With each memory's clock gated by its enable, the workload comes to about 97 mW in sign-off's terms, an estimate before layout.

Note that this saving is what the memory's model charges for a clock edge. A real memory draws less clock power while it is disabled than the model charges, so the real saving is smaller, and the integration notes of the revision say so.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each of the 24 memories takes its clock through a clock gate of its own, ``g_sram[i].u_wrap.u_ram_clock_gate``, a ``qlb_memory_clock_gate`` (``ICGx5_ASAP7_75t_L``) in the wrapper. Its enable is ``ram_ce``, the net that drives the memory's ``ce_in``, which is the functional enable or, when the wrapper's select is set, the BIST enable. Its test enable is ``scan_en``, as on the existing clock gates. The gate's latch follows the enable while ``clk`` is low, so the edge that ends a cycle with ``ram_ce`` high reaches the memory, and the first access after the enable rises is made at the same edge as in release 1.1. The wrapper's flops stay on ``clk``. The read-data register loads only after a read and holds its value between reads as before, so a stopped memory clock changes nothing at the ports.

In the clock tree, the memories hang on the register tree as in release 1.1, with the gate in place of the memory's own clock buffer. Each gate's clock pin is taken off ``clk`` before the tree is built. Once the tree stands, the gate is fed from the net that drives the nearest leaf buffer and placed beside the memory's clock pin. The tree stage stops if a memory is clocked by anything but a clock gate.

The gate is larger than the registers' ``ICGx2`` because it drives the memory's clock pin and its wire, about 30 fF. With ``ICGx2`` in the first layout, the memory pins were clocked 56 ps after the mean of the flops at SS (release 1.1: 4 ps), and hold repair on the memories' inputs took about 1,000 more buffers. With ``ICGx5`` they are 31 ps after it, within the spread of the flops, and the hold buffers come to 3.37% of cell area (release 1.1: 3.13%).

Enable timing
~~~~~~~~~~~~~

A gate's enable must arrive one gate delay and the gate's setup earlier than ``ce_in`` needs it. The server-table enables are the late ones. They come from the engines' done and server ID through the engine select, behind hold buffers, and in release 1.1's routed layout the eight server-table ``ce_in`` paths have 73 to 130 ps of setup slack at SS. The affinity memories' paths have 130 to 245 ps. The server-table enables cannot be formed a stage earlier without changing the engine, which the revision keeps.

Every gate's clock-gating check must close at SS in every mode. Where a gate's check does not close, its enable may be a superset of ``ce_in`` formed a cycle ahead in the top, for example the four banks of an engine's slot opened from a flag for the cycle in which the engine finishes, 24 cycles after its start. ``ce_in`` stays exact, so the memory is accessed in the same cycles as before and is only clocked in a few more.

No gate needs such an enable. On the revision's layout the gates' enables have 91 to 225 ps of setup slack at SS in the functional mode, 77 ps at the least in capture and 91 ps in the BIST mode (make memory-gates-lp on the layout of the first sign-off run, revision's run record), and the gating checks pass in every mode in sign-off. Each gate's enable is exactly ``ram_ce``.

Further cuts
~~~~~~~~~~~~

The revision keeps only the cuts that the power comparison shows. The first is the memory clock gating above. The others are chosen from the breakdown of release 1.1's power by group (run record of release 1.1's power breakdown): enables on registers that load in every cycle, operands held steady where their result is not used, downsizing, and the threshold voltage of cells with slack to spare. A cut is kept only where the power comparison of the layout with it against the layout without it shows a saving on the workload at TT, with the lock-step simulation passing and every timing target met.

The memory gates alone bring sign-off's power to 98.5 mW in the revision's first sign-off run (revision's run record), under the 110 mW goal, so the revision makes no further cut. The breakdown names the next ones, about 7.4 mW together on the workload at TT: a gate on each wrapper's read-data register (2.3 mW), the wrappers' BIST registers held while no BIST runs (1.9 mW), and the decision and affinity queues' entries (0.9 and 0.8 mW).

Drop basis
~~~~~~~~~~

With the memory clocks gated, the BIST run becomes the greater power, because it enables all 24 memories in every cycle of the march. It comes to about 175 mW in sign-off's terms, against about 97 mW on the workload, both estimates before layout. Release 1.1's grid (the M9 straps, the bumps and the grid inside) passes at 176.5 mW and stays as it is. At 175 mW its worst drop of 1.70% scales to about 1.69%.

The one layout is signed off in two configurations, both frozen to the ports, pins, pin order and outline of release 1.1's final layout:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power activity
     - Signs off
   * - ``qlb_slice_lp``
     - the workload
     - every check, with ``power_mw`` at most 110 mW
   * - ``qlb_slice_lp_bist``
     - the bench's BIST run in the ``mbist`` mode, from ``bist_march_start_ns`` to ``bist_march_end_ns``
     - every check but the power goal, with the static drop (2.0% limit) at the BIST run's power

The bench prints the two march times as figures. ``make supply-pins-lp`` compares the supply pins of the revision's abstract with release 1.1's hand-off abstract.

Test
~~~~

The memories are not on the scan chains. In shift, ``scan_en`` holds every memory's gate open, as it does the registers' gates. In capture, ``scan_en`` is low and the gates follow ``ram_ce`` like every other gate, so their clock-gating checks are timed in the ``capture`` mode as in the other modes at speed. The chains and lockup latches follow the release's rule. Placement stitches them again, 24 chains within two flops, so their definition differs from release 1.1's. Memory BIST at speed, capture at speed and the TAP run as in release 1.1.

Verification
~~~~~~~~~~~~

The revision's bench is the locked bench with ``lowpower/02_idcode_bench.patch``, which changes the expected IDCODE and prints the march times. The lock-step simulation (``make lockstep-lp``) runs release 1.1's patched RTL, with the BIST fixes and the revision's IDCODE, beside the revision's RTL under every bench run and compares every output in every cycle. ``make lockstep-lp-case`` plants a one-cycle delay on ``dec_valid`` and must fail.

Sources and flow
~~~~~~~~~~~~~~~~

The revision is built from release 1.1's sources, with change 1's patches in ``eco/``, its own patches in ``lowpower/`` and the BIST fixes (section BIST fixes), which ``make lowpower-sources`` applies in that order to a copy in the build folder. The released sources are untouched.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``01_idcode_rtl.patch``
     - IDCODE 32'h3001_0001
   * - ``02_idcode_bench.patch``
     - the bench's expected IDCODE, and the figures ``bist_march_start_ns`` and ``bist_march_end_ns``
   * - ``03_design_constraints.patch``
     - the revision's flow constraints in the design description
   * - ``10_memory_clock_gates.patch``
     - the clock gate before each memory, with ``scan_en`` brought into the wrapper, and its cell's simulation model

The layout uses the release flow's stage scripts, release 1.1's constraints (``constraints/slice_lp``) and the settings of ``flow/revision_lp.tcl``. Every flow change for the revision is a setting whose default keeps the released behaviour: ``memory_clock_gates`` (0 by default) hangs the memory gates on the tree, and ``pin_table`` (empty by default) puts every signal pin where release 1.1's final layout has it. Because the revision shares its stage scripts with the released layouts, each stage's stamp follows every script that the stage reads. The 1.50 GHz grade's layouts get checksums from a clean rebuild, CI compares the checksums of every earlier layout that it builds, and the release run stops on a difference.

Release
~~~~~~~

``make signoff-lp`` builds the copy and the layout, checks equivalence and the cell mix, signs off both configurations, and runs the own checks, flow slack, flat timing, the power comparison, the hand-off package (``build/handoff_lp``) and the supply-pin comparison. The slice's levels check and its power read the engine's sign-off report, so ``make signoff-lp`` signs off ``qlb_engine`` first when the engine's record is missing. ``make release-lp`` applies the release bars to both configurations. The release run starts from a clean checkout and signs off ``qlb_engine`` first, with its release bars, and then both configurations.

BIST fixes
----------

Release 1.4 fixes four faults of the TAP and the BIST controller (interface specification revision 1.4) in the two slices in production, the low-power revision of the 1.35 GHz grade and the 1.50 GHz grade. The released sources stay as they are. ``bist_fixes/`` holds the fixes as patches, which ``make lowpower-sources`` and ``make grade-sources`` apply after each slice's own patches, followed by the slice's IDCODE from ``bist_fixes/lowpower/`` or ``bist_fixes/grade1500/``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``01_tap_status_copy.patch``
     - a ``tck`` copy of the fail bits and addresses in ``qlb_tap``, loaded while the synchronized done is 0 and held while it is 1, which BIST_STATUS captures in place of the ``clk`` words
   * - ``02_tap_reset_run_bit.patch``
     - Test-Logic-Reset clears the run bit
   * - ``03_mbist_done_on_request.patch``
     - a run request clears done in every state of ``qlb_mbist``
   * - ``04_mbist_sweep_keeps_done.patch``
     - a sweep that follows no run leaves done as it is
   * - ``lowpower/01_idcode_rtl.patch``, ``grade1500/01_idcode_rtl.patch``
     - IDCODE 32'h4001_0001 and 32'h5001_0001
   * - ``lowpower/02_idcode_bench.patch``, ``grade1500/02_idcode_bench.patch``
     - the bench's expected IDCODE

The copy adds 216 ``tck`` flops (24 fail bits and 192 address bits), which are not on a scan chain, like every ``tck`` flop. Its crossing keeps the existing exception from ``clk`` to ``tck``, one ``clk`` period without clock latency. The other fixes change logic only. Each slice is laid out again with its release flow and settings, so its scan chains are stitched again and get a new definition and IDCODE version. The engines are unchanged: the revision keeps release 1.0's engine and the grade release 1.2's.
