Design review
=============

The plan of the slice was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second review later worked the same way on the plan as fixed. The table keeps each fault, its severity, the fix now in the design plan or the interface specification, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The affinity banks are single port. One lookup and three migrations every four cycles to one bank need eight accesses in four slots. If a write wins and the read waits, the backlog grows by three cycles per lookup, and the lookup accepted at cycle 24 reads its set after its decide stage.
     - high
     - One operation starts in every even cycle. Reads fall in even cycles and writes three cycles later in odd ones. Lookups are accepted at least two cycles apart, and ``mig_ready`` is low while a migration waits.
     - pipeline model (``make model``); bench ``ordering`` (back-to-back migrations to one bank under full-rate lookups, every decision and the lookup rate checked)
   * - R2
     - A configuration decided after its operation. An affinity clear on an idle slice decided after 258 cycles, and a key load behind one lookup after about 41, against the 32-cycle limit.
     - high
     - The decision leaves when the drain ends, and the operation runs afterwards with both readies low.
     - bench ``drain`` (key load behind a lookup, affinity clear on an idle slice, latency asserted on every decision)
   * - R3
     - An 8-bit epoch on a free-running counter wraps every 256 cycles. An install at cycle 1,260 evicts a way hit 20 cycles earlier and keeps one idle for 260.
     - medium
     - The epoch advances every 65,536 cycles and ages are compared modulo 256.
     - bench ``epoch`` (install into a full set whose ways were hit in different epochs, victim checked)
   * - R4
     - BIST started on a toggle. After a run, ``trst_n`` alone reset the toggle and ``rst_n`` alone the edge detector, and either started a second run that wiped the tables.
     - high
     - BIST starts on the rising edge of the synchronized run bit, which ``trst_n`` clears. The edge register resets to one.
     - bench ``bist`` and ``tap_reset`` (each reset alone after a run, no run starts, readies return after the sweep)
   * - R5
     - With synchronous resets, ``desc_ready`` stayed high until the first edge after ``rst_n`` fell. The parser counted a transfer at that edge while the intake reset, and the descriptor was lost.
     - high
     - Superseded by S3: both edges of ``rst_n`` are synchronized, and the ready pin registers reset one cycle before the logic behind them.
     - bench ``reset`` (``rst_n`` asserted between edges in mid-traffic, no transfer completes once the readies are low)
   * - R6
     - Clock-gate enables came from flops that reset to idle, so a closed gate kept its flops out of a synchronous reset. A random power-up state could leave BIST selected or skip the clear sweep.
     - medium
     - The core reset is ORed into every clock-gate enable.
     - gate-level runs of the bench from random and all-ones starts (sign-off ``gatesim``); the four-state reset simulation
   * - R7
     - Lowering ready at BIST start did not stop the lookups, affinity writes and configuration already in flight, whose memory accesses then got BIST patterns.
     - medium
     - A BIST start drains like a configuration before the wrappers select BIST.
     - bench ``bist`` (BIST started through the TAP in mid-traffic, every earlier decision checked)
   * - R8
     - The engine round (inverse S-box, key XOR and InvMixColumns in one cycle) sums to about 779 ps in LVT at SS against 740.7 ps before wires, and closing it with SLVT would exceed 25% in the engines.
     - high
     - S-boxes read the rotating state register with no input multiplexer, the round key is mixed one cycle ahead so its XOR joins the InvMixColumns tree, and the S-box is a table mapped for delay. The SLVT limit counts the whole slice.
     - placed timing of ``qlb_engine`` at SS with scan flops, clock gates, derates and uncertainty; the SLVT-share script
   * - S1
     - A Toeplitz key load and an affinity clear waited only for earlier lookups. A migration accepted one cycle before a key load was hashed partly under each key. One accepted just before a clear reached the memories during the sweep, and collided with it or survived it.
     - high
     - Every configuration lowers ``mig_ready`` at acceptance and waits until every accepted migration has written before it decides and applies.
     - messages model (``make model``); bench ``drain`` (key load and clear with a migration accepted one cycle before)
   * - S2
     - Lookups were ordered against migrations by pipeline entry, which depends on an internal even or odd phase. A lookup and a migration accepted at one edge, followed by lookups every two cycles, left the migration behind five later lookups, which returned the old backend.
     - high
     - Operations are ordered by acceptance, and at one edge the lookup goes first. ``mig_ready`` is low while a migration waits.
     - both models; bench ``ordering`` (same-edge pair and lookups 2 to 10 cycles after a migration)
   * - S3
     - ``rst_n`` falling 150 ps before an edge changed ``desc_ready`` inside the parser's setup window, so a transfer could be counted by the parser while the logic behind the port reset. A ``set_max_delay`` cannot bound a launch that has no relation to ``clk``.
     - high
     - ``rst_n`` is synchronized on both edges. The ready pin registers reset from the second stage and the rest of the logic from the third.
     - bench ``reset`` (assertion between edges, no transfer completes once the readies are low, access in the first cycle after the readies return); sign-off ``crossings`` (the reset reaches only its synchronizer)
   * - S4
     - With the BIST run bit left at 1, ``rst_n`` alone reset the run bit's synchronizer to 0 and the edge register to 1, and the synchronizer's rise two edges after release started a run.
     - high
     - The run bit's synchronizer flops also reset to one.
     - bench ``bist`` (``rst_n`` alone after a run and during a run with the run bit left at 1)

The reviewers also checked and found sound: the field widths of the descriptor, migration word and table entries, the 30-cycle lookup latency, the 16-entry decision FIFO credit, memory access and setup within a cycle, the server-table read and crossing, the Toeplitz depth in one stage, port budgets with registers at the pins, pin counts per edge, the width of the memory rows, the IR-drop split, the BIST cycle count, the scan segment count and the lockup-latch cell.

Change 1
--------

Change 1 makes a HOST decision report why the server-ID check failed, and sets the IDCODE version to 1 (interface specification revision 1.1, section Revisions). It is made as an ECO on the signed-off layout of release 1.0. The release sources stay as they are, and the change is a set of patches to a copy of them. The plan of the ECO was worked through concrete cases in the same way as the plan of the slice. The table keeps each finding with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's sign-off configuration replaced only the synthesized netlist, so its design description still named the RTL, bench and model of release 1.0. Gate-level simulation of the ECO netlist would have run the 1.0 bench, whose model predicts a HOST backend of 0 and fails on the new decision. The rtl check would have compared the netlist with the 1.0 RTL, and coverage, mutants and the mutant proofs would have said nothing about the patch.
     - high
     - The ECO has its own design description, which names the patched RTL, bench and model of the copy. The mutant proofs run on the patched copy too.
     - the whole sign-off of the ECO configuration (bench, gatesim, rtl, coverage and mutants on the patched sources); ``make bench-eco1`` and ``make mutant-proofs-eco1``
   * - E2
     - Copying the whole fan-in cones of the changed decision bits duplicates the 47-bit tag comparator and the load control of the decision FIFO, about 70 cells, and adds a load to ``dec_ready``, which starts the slice's worst setup path. A patch to only the server table and the decision unit also leaves the new outputs of ``qlb_server_table`` unconnected in ``qlb_slice``, where they read 0, so every HOST decision would report no slot.
     - medium
     - The cones are cut at existing nets that still compute the same function, so the comparator and the FIFO control are shared. The RTL patch includes the port map in ``qlb_slice``.
     - the before-and-after report of the ECO stage (cells added and removed, slack of the ``dec_ready`` paths); bench ``host_reasons`` (a lookup for each reason, on both slots)
   * - E3
     - The placement item of the frozen check failed on every cell of the start layout that the ECO removes, because only new and resized cells were listed as exceptions.
     - low
     - Every removed cell and every cell that legalization moves is listed as an exception with its reason, and the count of removed cells has a goal.
     - the frozen check of the ECO configuration
   * - E4
     - The change was first drafted as a new path code, 8'h04 STALE_CONFIG, for a lookup that selects no slot and misses the cache. A packet buffer built to the 1.0 decision table sends only HOST to the host, so such a CID would no longer reach it. The host can already read a stale configuration code in plaintext in the CID's first octet.
     - medium
     - The path stays HOST (8'h03), and the reason goes into backend bits 1:0, which are 0 in revision 1.0.
     - bench ``host_reasons`` (a lookup for each reason, and an affinity hit after each kind of failed check); the integration notes (Integrating the slice)
   * - E5
     - With the IDCODE left at 32'h0001_0001, a tester that picks the scan chain definition by IDCODE cannot tell release 1.0 from 1.1. The ECO's added flops shift the expected values of every flop behind them in their chains.
     - low
     - The IDCODE version field is 4'h1 (32'h1001_0001). The TAP map and the chain definition are reissued.
     - bench ``host_reasons`` (IDCODE read through the TAP) and ``reason_resets`` (IDCODE after ``trst_n``); the scan shift simulation of the ECO netlist with the reissued chain definition

The ECO plan was also checked and found sound in these points: the alignment of the new flag with its lookup through the context registers, the 31-cycle latency, slot selection, the depth and write scheme of the decision FIFO, the reset of the new flops, chain balance and lockup latches, and the die-area goal.


Grade 1500
----------

The 1.50 GHz grade is a second implementation of release 1.1's function at 666.6 ps in the same outline and pins (design plan, section Grade 1500). Its plan was worked through the same way before design work. The table keeps each finding with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The engine reads +31.8 ps at 740.7 ps, so about -42 ps at 666.6 ps. Its round is bit-symmetric, so SLVT must cover the same cone for every output bit, and the six engines hold 44% of all cells, so all-SLVT engines break the 25% limit. With the engine outline kept, the registered-S-box engine, the only fallback that keeps 24 cycles per CID, has no room.
     - high
     - The engine outline is free inside the slice. The SLVT share is planned as about half of each engine's cells and about 3% in the top. The engine is closed first, alone, to placement, and becomes the registered-S-box engine only if it is still more than 5% of the period short after Vt and sizing. The top's paths are fixed by RTL and sizing before Vt.
     - placed timing of ``qlb_engine_1500`` at SS, +24.2 ps, recorded before slice work (run record of the grade); the SLVT share printed at every stage of both levels; ``make slvt-share`` on the grade's database
   * - G2
     - At 1.50 GHz the workload with 1.67 mW per memory is about 196 mW, which scales the slice's 1.70% drop to about 1.89%, before SLVT leakage and upsizing. M8 is at its widest, and the M9 straps are the supply pins of the abstract, so widening them breaks the drop-in, which the frozen check does not see for supply pins.
     - medium
     - Drop is cut inside the slice: M5 straps in the array's channels and M6 and M8 pairs every 5.0 um instead of 6.25 um. M9 and the bumps stay. A project check compares the supply pins of the grade's abstract with release 1.1's. The split of 2.0% and 0.4% stays.
     - the ir check of ``qlb_slice_1500`` at the grade's power; ``make supply-pins-1500`` and its failure cases (``make supply-pins-cases``)
   * - G3
     - The bench takes its period from ``+period_ns``, which sign-off passes from the design description, but the project's own power, gate-level and reset scripts did not pass it, and the bench's default is 740.7 ps, so their activity would come from the 1.35 GHz clock.
     - medium
     - Every run of the grade's bench passes ``+period_ns=0.6666``: sign-off's from the grade's design descriptions, the power comparison and the reset simulation from the grade's targets. The power report states the period simulated. The scan shift runs at the 10 ns shift period in both grades.
     - the power comparison of the grade (``make power-compare-1500``), with the period in its report; ``make reset-x`` under the grade's view
   * - G4
     - Nothing showed that the grade matches release 1.1 cycle for cycle. The specification leaves some cycle counts free (key load, ready after reset, a BIST run), so a grade one cycle off still passes the bench, and equivalence compares the grade's netlist only with its own RTL. The held bench also leaves no place for a test against a new surviving mutant.
     - medium
     - A lock-step simulation runs release 1.1's patched RTL, with the grade's IDCODE, beside the grade's RTL under every bench run and compares every output port before every edge of ``clk`` and ``tck``. Tests for the grade go in new files beside the held bench.
     - ``make lockstep-1500`` in CI (12 of 12 runs without a mismatch), and ``make lockstep-1500-case``, which plants a register stage on ``dec_valid`` and must fail
   * - G5
     - CI took 1,339 s, of which the layout of both 1.0 levels took 473 s. A second implementation with its synthesis, layout, equivalence and benches adds about as much again.
     - low
     - The grade runs as its own CI group beside the others, and CI's time is measured before landing and given in the README.
     - the CI run of the landing commit, whose time the README gives

The grade's plan was also checked and found sound in these points: port paths with a register at the pin (344.7 ps for descriptors, 244.7 ps for migration inside the slice), ``dec_ready``'s outcomes computed ahead within 314.7 ps, the BIST select paths fixed by copies of the select register without latency, latency at 31 of 32 cycles and the 4-cycle interval, hold at FF and the hold-buffer area, the BIST cycle count, the bounds of the TAP and reset crossings, 1.67 mW per memory against the requirement's 1.5 mW, and 24 chains within two flops at a 10 ns shift.


Low power 1350
--------------

Release 1.3 is a low-power implementation of the 1.35 GHz slice with release 1.1's function, clock, outline and pins, in which each memory is clocked through a gate of its own (design plan, section Low power 1350). Its plan was reviewed before design work in the same way as the earlier ones. The table keeps each finding with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - In an empty build folder the engine's sign-off report does not exist. The slice's levels check reads it and fails, and the slice's power, which counts each engine at the power of its own run, cannot be formed.
     - high
     - The release run signs off ``qlb_engine`` first, with its release bars, and then both configurations of the revision. ``make signoff-lp`` signs off the engine when its record is missing.
     - the release 1.3 run from a clean checkout (``runs/release_1_3.rst``): ``qlb_engine`` SIGNOFF PASS in the same build before both configurations, whose levels checks passed and whose power counted each engine at its run's 4.042 mW
   * - P2
     - Only releases 1.0 and 1.1 had layout checksums, and a clean build of the 1.50 GHz grade gave a different layout from its build in the working tree, because the stamps did not follow the scripts under ``flow/common``. A change that the revision made to a shared stage script would have changed the earlier layouts unseen.
     - medium
     - A flow change for the revision is a setting whose default keeps the released behaviour. The grade's layouts get checksums from a clean rebuild, each stamp follows every script that its stage reads, CI compares the checksums of every earlier layout that it builds, and the release run stops on a difference.
     - CI's comparison of the layouts of releases 1.0 and 1.1 with their checksums (``release-1.1-layout``), and of release 1.4's two slices and the grade's engine with the release 1.4 build's (``release-1.4-layout-lp`` and ``release-1.4-layout-1500``); the release 1.3 run, which rebuilt all three earlier releases with their checksums; ``make stamp-cases``, in which a change planted in a shared script must make stale exactly the stamps of the stages that read it
   * - P3
     - A gate's enable must arrive one gate delay and the gate's setup earlier than ``ce_in`` needs it. The server-table enables come from the engines' done and server ID through the engine select, late and behind hold buffers, and cannot be formed a stage earlier without changing the engine.
     - medium
     - Where a gate's clock-gating check fails, its enable may be a superset of ``ce_in`` formed a cycle ahead in the top. ``ce_in`` stays exact.
     - the gates' clock-gating checks in every mode at SS (sign-off's slack check, and ``make memory-gates-lp``: worst +91.3 ps in function, +76.5 ps in capture and +90.9 ps in BIST, on the working tree's layout and again in the release 1.3 run, so no gate needed the superset); the lock-step simulation against release 1.1 (``make lockstep-lp``, 12 of 12 bench runs without a mismatch, and ``make lockstep-lp-case``, which delays ``dec_valid`` by a cycle and must fail)
   * - P4
     - The plan said that the memories' gates are forced open in capture, but their test enable is ``scan_en``, which is low in capture.
     - low
     - In capture the gates follow ``ram_ce``, and their clock-gating checks are timed in the capture mode.
     - sign-off's timing in the ``capture`` mode and ``make memory-gates-lp`` in capture; the test part of the plan (design plan, section Low power 1350) and the integration notes

The revision's plan was also checked and found sound in these points: the memories' power of 87.2 mW on their clock pins and 3.1 mW of leakage against the 90.5 mW measured, about 97 mW of workload power in sign-off's terms with the gates against the goal of 110 mW, about 175 mW on the BIST run at a drop of about 1.69% on release 1.1's grid, read data held by the wrapper's register, the first access after the enable rises, the BIST compare and status, scan shift with no flop on the memory clock branches, the memory paths' margin at 740.7 ps, the SLVT and hold-buffer shares, and CI's time.

BIST fixes
----------

Four faults of the TAP and the BIST controller were found in the released RTL, which every release shares, by cases worked through the TAP with ``clk`` at 740.7 ps, ``tck`` at 20 ns and a stuck-at fault armed in one memory. They are fixed in both slices of release 1.4 (interface specification revision 1.4, section Revisions). The table keeps each fault with its fix and the bench run that covers it. The runs belong to the BIST status bench (verification plan, section BIST status bench), and each fails on the released RTL and passes on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - After a run that names memory 22 at row 139, ``rst_n`` asserted 41 ns before the rising ``tck`` edge of a BIST_STATUS capture. The TAP captured the words straight from ``clk`` while its synchronized done, two ``tck`` edges late, still read 1, so the capture shifted out done at 1 and 217 zeros, which a tester takes for a pass. A run start clears the words six cycles after done falls and gives the same.
     - high
     - The TAP captures a ``tck`` copy of the words, loaded while the synchronized done is 0 and held while it is 1. The crossing waiver and the SDC comment describe the copy.
     - ``status_after_reset``
   * - B2
     - A run requested 6 cycles after a HASH_KEY is accepted waits for the HASH_KEY's sweep, and done stayed 1 until the sweep ended. The quickest BIST_STATUS capture after the request, 11 ``tck`` edges after Update-DR, read the previous run's result, and the procedure took it for the new run's.
     - high
     - A request clears done as soon as it reaches ``clk``, in every state of the controller.
     - ``status_after_request`` at 740.7 ps. At 666.6 ps the sweep ends before the quickest capture can see done, so the grade's run passes without the fix too.
   * - B3
     - A HASH_KEY or AFFINITY_CLEAR after a run that names memory 4 at row 187. Every affinity sweep set done to 0 on its way out, so the result read 218 zeros, although the integration notes tell the host to configure the slice after a run.
     - high
     - A sweep that does not follow a run leaves done and the status as they are.
     - ``status_after_sweep``
   * - B4
     - A power-up through ``tms`` with ``trst_n`` high keeps the run bit's power-up value, because Test-Logic-Reset did not clear it. With the bit at 1, the documented write of 1 started no run, and done never rose.
     - medium
     - Test-Logic-Reset clears the run bit however it is reached. A run in progress goes on, because only a rising run bit starts one.
     - ``run_bit_after_tms_reset``, which leaves the run bit at 1 through the TAP and then resets the TAP through ``tms``
