Slice verification
==================

The slice is verified by one self-checking testbench, ``qlb_tb`` in ``tb/qlb_tb.sv``, which drives ``qlb_slice`` at its ports and checks everything that comes out of them. It was written from the Fjordic-QLB slice interface specification alone, without reading the RTL. One later check in the ``drain`` run, the edge at which a quiet slice decides a configuration, holds the implementation rather than the specification; it was added to catch a surviving mutant (section Surviving mutants). The design instance is ``dut``. The bench overrides no parameter, reaches inside nothing, uses no DPI and writes no file, so the same bench runs on the RTL and on every netlist.

Expected decisions come from the reference model, the package ``qlb_ref_model`` in ``tb/qlb_ref_model.sv``. It holds the two configuration slots with their AES-128 keys and server tables, the Toeplitz key, the 4-way affinity cache with its age stamps, and the epoch. A monitor samples every port at each rising edge of ``clk``. At each descriptor transfer it asks the model for the decision and queues it, at each migration transfer it updates the model, and at each decision transfer it compares ``dec_data`` with the head of the queue. Events of one edge are applied in the order that the specification's ordering table gives: the lookup first, then the migration, then the configuration.

Running the bench
-----------------

Run every run from the repository root::

   tb/run_bench.sh

The script builds the bench in Verilator (``--binary --timing``) from ``rtl/files.f`` and ``tb/files.f`` into ``build/bench/obj`` (set ``BENCH_BUILD`` to use another folder), makes each run of ``tb/bench_runs.txt`` with ``+period_ns=0.7407`` appended, and prints one verdict line per run with its figures. A run passes when its last line is ``BENCH PASS`` and its log has no ``BENCH FAIL`` or simulator error. The script exits non-zero if any run fails. To make a single run, give its plusargs as one argument::

   tb/run_bench.sh "+test=reset +seed=3"

Each log is kept in the build folder under the run's name. The build took about 20 minutes with Verilator's default optimization on a shared machine, and all runs together take about 2.5 seconds (about 335,000 ``clk`` cycles, of which the ``bist`` and ``epoch`` runs take half). For quicker rebuilds while you debug, pass ``EXTRA_FLAGS="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"``, which builds in about a minute and runs in about 12 seconds. The bench also runs unchanged in the project's event-driven simulator (see ``tools/README.rst``), which gives the same verdicts.

The plusargs that the bench reads are listed below.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
     - Default
   * - ``+test=NAME``
     - The run, one of the names in the table of runs
     - ``workload``
   * - ``+then=NAME``
     - A second run, made in the same simulation after the first one has drained (revision 1.1 runs, see Runs of revision 1.1)
     - none
   * - ``+seed=N``
     - Seed of the stimulus
     - 1
   * - ``+period_ns=P``
     - Period of ``clk`` in ns
     - 0.7407
   * - ``+sram_fault=TEXT``, ``+sram_fault_addr=ROW``, ``+sram_fault_bit=BIT``, ``+sram_fault_value=V``
     - Stuck-at fault in the memory model of every memory whose instance name contains TEXT (``g_sram[`` arms all 24). The bench expects the BIST status to name the memories whose ``g_sram[i].`` contains TEXT, and keeps its traffic away from row ROW of both tables.
     - none

``tck`` runs at 20 ns from 3.3 ns on, so it has no fixed phase to ``clk``.

Memory model
------------

The 24 memories are simulated by ``sim/fakeram_256x64.sv``, which has the pins of the kit's macro. A read loads ``rd_out`` at the clock edge. A write stores the word and loads ``rd_out`` with the old word of the row, and in a cycle without an access (``ce_in`` low) ``rd_out`` is driven unknown, as in the kit's own model. A design that relies on the macro holding its output therefore fails. An unknown control while ``ce_in`` is not 0 makes the whole array unknown. The stuck-at fault of the plusargs acts on every read of its row, including the old word returned by a write.

Checks made in every run
------------------------

These checks are active in every run from the end of the first reset on.

.. list-table::
   :header-rows: 1

   * - Check
     - Specification section
   * - Every decision equals the model's, in acceptance order, and no decision appears with nothing outstanding
     - Decision format, Lookups, Ordering
   * - With ``dec_ready`` high since acceptance, the decision is transferred 32 edges after acceptance at the latest, configuration decisions included
     - Rate and latency, Flow control
   * - ``desc_ready`` is low in the cycle after every descriptor transfer
     - Rate and latency
   * - At most 16 accepted descriptors wait for their decision
     - Rate and latency
   * - ``dec_valid`` and ``dec_data`` hold while ``dec_ready`` is low
     - Transfers
   * - Both readies are low from the edge after a configuration is accepted until its decision is transferred (when ``dec_ready`` stays high)
     - Ordering, Flow control
   * - After ``rst_n`` falls, both readies are sampled low from edge *r* + 3 until the sweep ends and no transfer completes then. A decision transferred at edges *r* to *r* + 3 must be the expected one, ``dec_valid`` is sampled low from edge *r* + 4, and each ready is first high at an edge from 256 to 271 after ``rst_n`` rises (see Readings of the specification)
     - Resets
   * - The readies and ``dec_valid`` are never unknown, nor ``dec_data`` while ``dec_valid`` is high
     - Transfers
   * - ``tdo`` is 0 at every rising ``tck`` edge outside Shift-IR and Shift-DR, and Capture-IR loads 4'b0001
     - Test access port
   * - A watchdog ends the run with ``BENCH FAIL`` when it runs past its cycle budget
     -

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - Run
     - What it does and checks
     - Specification section
     - Review finding
   * - ``workload``
     - Loads both slots, 24 server entries per slot and 64 flows, then 2,000 back-to-back lookups with ``dec_ready`` high (server hits in both slots, affinity hits, host misses, prefix, tag and invalid-entry misses, codes that select no slot) while migrations (installs, rewrites, removes, unknown operations) arrive at random gaps. Checks that the average lookup interval is 4.0 cycles at most. Prints the figures and the activity window for power.
     - Rate and latency, Lookups, Migrations
     -
   * - ``rotation``
     - Two full rotations under traffic: a key load into the idle slot behind lookups, its server entries, the slot set live with a new ID, lookups of both generations, the old slot retired and its CIDs checked to miss. Then both slots live with one ID (slot 0 decides), a slot with ID 7 (never selected), unknown kinds 8'h06, 8'h07, 8'h80, 8'hFF and random ones (CONFIG_ERROR, nothing changes), entries rewritten invalid, 24 key loads each followed by a passing and a failing lookup, and a new Toeplitz key under traffic.
     - Slot selection, Server-ID check, Configuration operations
     -
   * - ``ordering``
     - On one set: a lookup and a migration accepted at one edge (the lookup does not see it), lookups accepted 1 to 10 edges after an install (each gap 2 to 10 must be reached, and each lookup sees the install), removes and unknown operations followed by lookups 2 to 4 edges later, an install into a full set (ties go to way 0) and an install after a remove (lowest invalid way). Then 400 lookups into one bank, offered evenly with ``desc_valid`` raised every 4 cycles and held until accepted, while migrations into that bank are offered in every cycle. The migrations accepted between the first and the last of these lookups must average 4.1 cycles apart or closer. Then 400 back-to-back lookups into the bank, which the slice accepts in bursts two cycles apart, with migrations again always offered. The lookup interval must be 4.0 cycles at most, no migration may be accepted after the second lookup of a burst up to its last one, and afterwards every flow that these migrations touched is looked up, so that each migration is seen to have been applied in order. Every decision is checked throughout. Last, under a random Toeplitz key and then under its complement, four flows are installed in one set, the first two with complementary fingerprints. For every one of the 32 hash bits, each flow XOR a tuple whose hash is that bit alone is looked up twice, with two different such tuples, and must miss. A fifth install into the set must evict way 0.
     - Affinity cache, Migrations, Ordering, Flow control
     - R1, S2
   * - ``backpressure``
     - 900 lookups with a server write and a key load among them, and migrations, while ``dec_ready`` alternates between long stalls (40 to 120 cycles), random toggling and mostly high stretches. Every decision is checked, none is lost, order is kept and at most 16 descriptors wait. Then ``dec_ready`` is held low while lookups are offered back to back, once from an idle slice and once with 6 lookups already accepted. When 200 cycles pass without a transfer, exactly 16 descriptors must be waiting. ``dec_ready`` is then raised for one cycle, which must transfer exactly one decision and let one more lookup in, four times over, before all decisions drain in order.
     - Rate and latency, Transfers
     -
   * - ``drain``
     - A key load, slot set, server write and unknown kind each right behind a lookup, for both slots. An affinity clear on an idle slice and one under traffic. A HASH_KEY and an AFFINITY_CLEAR with a migration accepted one edge before them and at the same edge: the migration does not survive either. Because HASH_KEY invalidates every affinity entry, the flow misses under the new key and still misses after the old key is reloaded. For rows 0, 1, 127, 128, 254 and 255, a migration accepted at the same edge as a clear and one edge before it must not survive an AFFINITY_CLEAR, a HASH_KEY with a new key (the flow is chosen to fall in the row under both keys, and a tuple whose new hash equals the flow's old hash must miss too) or a HASH_KEY that repeats the current key. A lookup accepted just before each of these clears must still hit. On an idle slice, a migration offered from edge 1, 2, 3 or 4 after a lone lookup must be accepted at that edge, and one offered after a configuration must wait for it. Then lookups and configurations of kinds 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h06, 8'h07, 8'h0C, 8'hFF and the five operations alternate while migrations to one bank are offered in every cycle, and every migrated flow is looked up afterwards. Next, KEY_LOAD, SLOT_SET, SERVER_WRITE, HASH_KEY, AFFINITY_CLEAR and kind 8'h42 are each sent alone on a quiet slice (no decision owed for 40 cycles), and each decision must be transferred at edge 7 after acceptance. The specification allows up to edge 32, so this check pins the intake's drain wait rather than a rule of the specification (see Surviving mutants). Last, a migration held through a whole clear is applied after it. The latency limit is asserted on every decision.
     - Configuration operations, Flow control, Ordering
     - R2, S1
   * - ``epoch``
     - Runs BIST through the TAP early in epoch 0. Then fills one set in epoch 0 and hits its ways 400 cycles apart, so that equal stamps give way 0 as the victim. Early in epoch 1, counted from the edge at which the logic left reset, hits ways 0 and 2 and installs two more flows: the first goes to way 1 (ways 1 and 3 tie on the greatest age) and the second to way 3 (the only stamp of epoch 0 left). Lookups check each eviction. Had the BIST run restarted the epoch, these installs would both fall in epoch 0 and take way 0. The run lasts about 67,000 cycles.
     - Affinity cache, Migrations
     - R3
   * - ``reset``
     - ``rst_n`` asserted 0.3 of a cycle after an edge in mid-traffic and released 0.6 of a cycle after one. The descriptor and migration waiting during reset are accepted at the first edge with ready high. Lookups after reset go to HOST, a lookup with a code of 0 selects no slot until a SLOT_SET makes slot 0 live, and a CID encrypted with a key of 0 then hits the server table, which shows that the key and the Toeplitz key were cleared. Then a reset with decisions held back by ``dec_ready``, and one during an affinity clear. Two more resets hold four decisions back with ``dec_ready`` low and raise it for edge *r* + 3, when exactly one decision must be transferred, and for edge *r* + 4, when none may be. Four resets follow with two server entries in every bank of both slots, five flows in one set of every bank, and a flow whose hash is 0 in way 0, 1, 2 or 3 of set 0. After each reset the same AES keys and slots are loaded again, and every entry must miss. Then 68 resets hit a key load, with edge *r* 2 to 46 edges after its acceptance: every second edge with ``rst_n`` low for 2 edges, and every edge in test mode with ``rst_n`` low for a single edge. A CID encrypted with the key of 0 must then hit. Last, a reset in test mode acts at the next edge.
     - Resets
     - R5, S3
   * - ``tap_reset``
     - ``trst_n`` asserted in the middle of a BIST_STATUS shift in mid-traffic (traffic is checked throughout), released 3 ns before a rising ``tck`` edge, and an IDCODE read that starts at that edge. Then ``trst_n`` acts while BYPASS holds a 1 in Shift-DR and in Pause-DR, and the next BYPASS scan must shift out the captured 0. Then ``trst_n`` in the middle of a BIST run: the run goes on to its end, the run bit reads 0, and a burst of lookups afterwards shows that no second run starts.
     - Resets, Test access port, Memory BIST
     - R4
   * - ``bist``
     - With a stuck-at-1 fault in memory 13, row 90, bit 21: a walk through every controller state (an IDCODE read and an IR load each split by the pause states, Select-IR to Test-Logic-Reset), every instruction code (IDCODE, BIST_CTRL, BIST_STATUS, BYPASS and the 12 other codes as BYPASS) with its length and capture value, and for each BYPASS code a 1 that survives Pause-DR and a capture of 0 in Capture-DR, reached from Update-DR both directly and through Run-Test/Idle, a run on an idle slice that prints ``bist_cycles`` and must name the fault in BIST_STATUS with an address of 0 for every other memory, lookups that find both tables empty, ``rst_n`` alone and then ``trst_n`` alone with the run bit left at 1 (no run starts, status cleared by ``rst_n``), a run started in mid-traffic, and ``rst_n`` in the middle of a run (the run is aborted, the status reads 0 and no run starts after the reset).
     - Test access port, Memory BIST, Resets
     - R4, R7, S4
   * - ``affinity_cases``
     - Replays every directed case named in ``tests/cases/affinity_cases.lst`` (the cases written from the affinity models' counterexamples, in the format of the affinity model notes), twice, with cycle 0 one cycle apart. Each case starts after a HASH_KEY with the case's key, which also empties the cache. Each lookup carries code 3'b111. The scoreboard judges the slice as in every run, and each hit or miss that the case states is also compared with the model's decision, so that a case that disagrees with the specification is reported.
     - Ordering, Affinity cache
     - S1, S2
   * - ``bist_fault``
     - Made twice, with a stuck-at-0 fault in row 255, bit 0 of memories 2 and 20 to 23, and with a stuck-at-1 fault in row 166, bit 47 of all 24 memories. Before a run on an idle slice, two server entries are written into every bank of both slots (memories 0 to 7) and five flows are installed into one set of every bank, so that all 16 affinity memories hold entries. BIST_STATUS must name exactly the armed memories with their first failing address (0 for the other memories), and every one of the placed entries must miss afterwards.
     - Memory BIST
     -

Every run starts with a power-on reset (``rst_n`` and ``trst_n`` low from time 0) and ends with a check that no decision is missing.

Runs of revision 1.1
~~~~~~~~~~~~~~~~~~~~

Revision 1.1 of the interface specification adds the reason of a HOST decision and a new IDCODE. The bench, the model and the run list for it exist only as patches of Change 1, which ``make eco1-sources`` applies to a copy of the sources in ``build/eco1/src``. Run them from that copy (``cd build/eco1/src && tb/run_bench.sh``), or through sign-off with ``make bench-eco1``.

Sign-off takes at most twelve bench runs, and release 1.0 already uses twelve. Each new run is therefore made behind a 1.0 run in the same simulation, with ``+then=NAME``. The 1.0 run goes first, unchanged, and reports its error count before the second one starts. The run list holds ``+test=rotation +then=reason_rotation``, ``+test=reset +then=reason_resets``, ``+test=tap_reset +then=reason_bist`` and ``+test=affinity_cases +then=host_reasons``. The ``workload`` run, which gives the power activity, is unchanged. Each new run can also be made alone, for example ``tb/run_bench.sh +test=host_reasons``.

Every 1.0 run also checks the reason, because the scoreboard compares all 40 bits of every decision with the model, and every HOST decision in those runs now carries one. Each new run builds its lookups for a given reason and checks first that the model agrees (a "test intent" error otherwise), prints its progress, and fails unless it has decided HOST for each of the four reasons at least once.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Run
     - What it does and checks
     - Specification section
     - Review finding
   * - ``host_reasons``
     - On both slots, four lookups for each reason back to back, then the same four kinds of failed check with a freshly installed flow, which must decide AFFINITY with the flow's backend. Then cases where several fields fail, and the first one must be named: prefix and entry both wrong, prefix and tag both wrong (prefix), an invalid entry that holds the matching tag and one with a wrong tag (invalid entry), and the top and lowest tag bit wrong (tag). A slot set to ID 7, a retired slot's code and code 7 select no slot, and an affinity hit for the retired slot's code decides AFFINITY. Twelve lookups of all four reasons wait behind ``dec_ready`` in the decision FIFO. Last, the IDCODE is read through the TAP after a TMS reset and after an IR load, and must be 32'h1001_0001.
     - Decision, Server-ID check, Slot selection, Test access port
     - E2, E4, E5
   * - ``reason_rotation``
     - Two rotations with lookups of every outcome in flight and migrations arriving at random gaps. Lookups built to pass are sent behind the configuration that makes them fail: behind a SLOT_SET that changes the old slot's prefix (prefix), behind SERVER_WRITEs that invalidate one entry (invalid entry) and change the tag of three others (tag), and behind the SLOT_SET that retires the old slot (no slot).
     - Decision, Slot selection, Ordering
     - E4
   * - ``reason_resets``
     - For ``rst_n`` alone, ``trst_n`` alone and both together, and for each of the four reasons, the reset is pulsed with lookups of the three other reasons in flight, and the first lookup after the reset must decide HOST with that reason. After ``rst_n`` the first lookup for no slot carries the code of the slot that was live before the reset, and the others follow a SERVER_WRITE and SLOT_SET under the key of 0 that the reset leaves. After ``trst_n`` the IDCODE is read. Each of the twelve cases ends with every reason and an affinity hit after each failed check.
     - Resets, Decision
     - E5
   * - ``reason_bist``
     - Every reason and an affinity hit after each failed check, then a BIST run on an idle slice. The first lookups after the run go to entries written before it and must fail on the invalid entry, since the run sweeps both tables and keeps keys and slots. Prefix and no-slot lookups follow, then the slice is configured again and every reason and affinity hit is checked once more.
     - Memory BIST, Decision
     -

The four new runs add about 45,000 ``clk`` cycles, and the twelve runs took 5.1 s of simulation in the sign-off bench check, against 5.3 s for release 1.0.

Each new check was seen to fail on a bad input. With the two reason bits swapped in a scratch copy of the decision unit, each of the four new runs, made alone, ends in ``BENCH FAIL`` (30, 46, 52 and 22 errors), for example::

   ERROR at cycle 1001: decision tag 8eba backend 0002 HOST (invalid entry), expected tag 8eba backend 0001 HOST (prefix) for the descriptor accepted at cycle 970 (slot 0 sid 3dca790ec3937c70 set 2bf fingerprint 3107f8 way -1, check fails on prefix)
   run host_reasons: 30 errors in 3994 cycles
   BENCH FAIL

With the IDCODE of release 1.0 in a scratch copy of the slice, ``host_reasons`` fails on both of its reads::

   ERROR at cycle 2721: IDCODE 00010001 after the TMS reset, expected 10010001
   ERROR at cycle 3991: IDCODE 00010001 with IDCODE loaded, expected 10010001

Figures
-------

The runs print these figures on lines that start with ``FIGURE``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Limit
   * - ``lookup_interval_cycles``
     - ``workload``
     - Cycles from the first to the last accepted lookup of the 2,000, divided by 1,999
     - 4.0
   * - ``decision_latency_cycles``
     - ``workload``
     - Largest number of the edge at which a decision is transferred, counting the acceptance edge as 0
     - 32
   * - ``bist_cycles``
     - ``bist``
     - ``clk`` edges after the rising ``tck`` edge that enters Update-DR with the run bit 1, up to the edge at which ``desc_ready`` is high again
     - 49,999
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - Time window of the sustained traffic, for power
     -
   * - ``cycles``
     - every run
     - ``clk`` cycles of the run
     -

The ``bist``, ``tap_reset`` and ``epoch`` runs also require every full run to take at least 10,496 cycles, which is 10 operations on each of 256 rows for four backgrounds plus the 256-cycle sweep, one memory access per cycle.

Reference model
---------------

The model is plain SystemVerilog with no DPI. Its AES-128 S-box is built from the field inverse and the affine map, and its key expansion, cipher and inverse cipher follow FIPS 197. Every run first checks the model against these vectors and fails if one is missed:

* FIPS 197, Appendix C.1 (AES-128): encryption and decryption of the example block.
* Microsoft network driver documentation, "Verifying the RSS Hash Calculation": the three IPv6 with TCP vectors, with the verification key.

For revision 1.1 the model also names the reason of every HOST decision. It takes the four conditions of the server-ID check in the order of the specification, and the first that fails gives backend bits 1:0, with bits 15:2 at 0. It counts the HOST decisions of each reason, which the new runs read.

The affinity cache keeps a valid bit, fingerprint, backend and 8-bit stamp for each of the 4,096 entries. HASH_KEY and AFFINITY_CLEAR both invalidate every entry. The epoch is the number of 65,536-cycle periods since the edge at which both readies returned after the last ``rst_n``, modulo 256, which is about 260 cycles after the edge at which the specification starts it (see Readings of the specification). BIST does not restart it. Lookups and migrations take the epoch of their acceptance edge, so the runs keep affinity traffic away from epoch boundaries. BIST clears both tables in the model when the readies return after the run.

Readings of the specification
-----------------------------

Where the interface specification leaves room, the bench takes the readings below.

.. list-table::
   :header-rows: 1

   * - Sentence
     - Reading
   * - "The ready registers are cleared at edge *r* + 2" and "The ``dec_valid`` register is cleared at edge *r* + 3" (Resets)
     - A register cleared at an edge is sampled low from the next edge. A transfer at edges *r* to *r* + 2 is accepted and lost, and a decision held until edge *r* + 3 is still transferred there.
   * - "the readies are first high at an edge from 257 to 271" (Resets)
     - The bench accepts the 256th to the 271st rising edge after ``rst_n`` rises, one edge more than the specification allows at the early end.
   * - "From the rising edge of ``tck`` at which Update-DR loads the run bit" (Memory BIST)
     - The rising edge at which the controller enters Update-DR.
   * - "tag, copied from the descriptor" (Decision format)
     - Configuration decisions carry the descriptor's tag too.
   * - "counted from the edge at which the logic leaves reset" (Affinity cache)
     - The model counts from the edge at which both readies return, about 260 cycles later. The ``epoch`` run sends its epoch 1 traffic 500 cycles after the model's step and its epoch 0 traffic long before it, so both origins give it the same epochs.
   * - "the slice accepts one migration every 4 cycles" (Flow control)
     - Migrations accepted between the first and the last of the evenly offered lookups are 4.1 cycles apart or closer on average.
   * - "hold migrations off while they last" (Flow control)
     - A burst is a run of lookups accepted two cycles apart. No migration is accepted after its second lookup, up to and including its last one.
   * - "``mig_ready`` is low while an accepted migration is still waiting to enter the affinity pipeline, and while lookups keep the pipeline's slots full" (Flow control)
     - These and the cases that lower both readies are the only reasons for ``mig_ready`` to be low. A lone lookup after an idle period keeps no slot full, so a migration offered from any of the four edges after it is accepted at that edge.
   * - "until exactly 16 are waiting" (Rate and latency)
     - Once 200 cycles pass without a transfer while lookups are offered and ``dec_ready`` is low, exactly 16 accepted descriptors are waiting.

Adding a directed case
----------------------

Put the case file in ``tests/cases/`` in the format of the affinity model notes (section Case format) and add its file name to ``tests/cases/affinity_cases.lst``. The ``affinity_cases`` run reads the list and every case on it from the repository root, so sign-off must be given ``tests/cases`` as bench data. A line that the bench cannot parse fails the run.

Surviving mutants
-----------------

A mutant that survives the bench is answered either by a check that catches it or by a proof that it changes no port. A proof pairs the original unit with the mutated copy in a miter and must pass by induction. Its twin task, with a real fault added to the mutated copy, must fail. ``make mutant-proofs`` runs the eight proofs below and their twins in CI (``tests/mutants/``), in about 6 minutes on this machine. None is left for ``make mutant-proofs-open``. The proofs of units with S-boxes map the tables to logic after elaboration, because a table kept as a memory has free contents in the induction step.

Sign-off still counts a proved mutant as a survivor, since its own proof gives up undecided after about a minute. The scores below are from the mutant check of ``signoff run signoff/qlb_slice.toml --only bench,mutants`` and of the same command for ``signoff/qlb_engine.toml``, on the bench and RTL of this section.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors in sign-off
   * - Slice
     - 28 of 30
     - 16 of 20
     - 27, 29, 90, 99, 101, 102, all proved
   * - Slice, revision 1.1
     - 28 of 30
     - 16 of 20
     - 27, 29, 90, 99, 101, 102, all proved
   * - Engine
     - 28 of 30
     - 20 of 20
     - 4, 29, both proved

The revision 1.1 row is from ``make bench-eco1``, which runs the same checks on the patched copy with its own design description. Its draw left the same six survivors as release 1.0, and ``make mutant-proofs-eco1`` closes all eight proofs and fails all their twins on the patched copy. The decision-queue proof needed one change for Change 1: its miter now drives the three new inputs of the decision unit from shared free inputs, because left open they were free in each copy and the copies differed. Coverage of the patched RTL is 99.35% of lines (1,372 of 1,381) and 99.66% of branches (882 of 885), with the same places left uncovered as in release 1.0.

With the BIST fixes of revision 1.4, ``make bench-lp`` on the revision's copy gave 28 of 30 and 16 of 20, with the survivors 28 (the TAP's BYPASS load), 30 (the decision queue's count), 90, 99, 101 and 102, the same changes as release 1.1's six under new numbers. The fixed TAP's copy of the status words has no reset, so the TAP's proof has a copy for it, ``m27_tap_bypass_fixed``, with the same mutation and a miter that holds done low for the first three ``tck`` edges, as ``rst_n`` does at power-up, so that both copies of the TAP load the same words. ``make mutant-proofs-lp`` and ``make mutant-proofs-1500`` run it in place of ``m27_tap_bypass``.

The draw of revision 1.1 placed no mutant in the new reason logic. That logic was instead mutated by hand in scratch copies, and each copy had to fail ``host_reasons`` made alone: the no-slot test of the decision unit stuck at false, the entry's valid bit to the decision unit stuck at 1, the prefix match to the decision unit stuck at 1, and the two reason bits swapped.

The slice's mutants are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 28 44 20

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 24
     - intake: ``drain_wait == 2'd0`` stuck at 1 in ``config_quiet``
     - The decision of a configuration on a quiet slice is transferred at edge 5 instead of edge 7, and the readies return two edges early. No decision or table changes. The first quiet test falls in the cycle after the drain starts, and a migration accepted at the acceptance edge has entered the affinity queue by then, so ``affinity_idle`` is already low. ``lookup_timer`` covers every lookup.
     - caught by ``drain`` (configurations on a quiet slice), which pins the implementation's latency, not the specification's
   * - 27
     - TAP: BYPASS register loaded in Select-DR-Scan instead of Capture-DR
     - None. Every path from Select-DR-Scan to Shift-DR passes Capture-DR, which loads the register again, and the register is read only in Shift-DR.
     - proved (``m27_tap_bypass``)
   * - 29
     - decision queue: the count's top bit dropped from the next count
     - None. The count never passes 15 while at most 16 accepted descriptors wait for their decision (Interface specification, Rate and latency). The proof assumes that bound, and the bench checks it at the ports in every run.
     - proved under the bound (``m29_decision_count``)
   * - 90
     - memory wrapper: read flag set on writes too
     - None. The read data register is used only in the cycle after a read. The proof compares the ports in those cycles and the macro pins in every cycle.
     - proved (``m90_sram_read_q``)
   * - 99, 101
     - memory wrapper: read data register enabled in every cycle
     - None. As for 90, outside the cycle after a read the register's value is not used.
     - proved (``m99_sram_rdata``, ``m101_sram_rdata``)
   * - 102
     - intake: the reset term dropped from the logic of ``key_load``, so a KEY_LOAD whose apply cycle meets the first reset edge still pulses ``key_load`` in the cycle after that edge
     - None. The key store, reset at the same edge, then expands the operand register, which the reset has cleared, into slot 0. It stores the round-10 key of the all-zero AES key, which the slot already holds after reset, 23 edges after the reset and long before the sweep lets a descriptor in. The proof follows the expansion against the zero key's schedule through the 32 cycles after each reset, in which the intake is held, and relates the copies afterwards.
     - proved (``m102_intake_key_load``)

The engine's own mutant run (``make bench-engine``) leaves the two mutants below, which the 400 decryptions of the engine bench cannot see. Both proofs hold ``scan_en`` at 0, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 8 28 44 20

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 4
     - clock gate: enable held at 1
     - None. The extra edges come only while the engine is idle, where they change the round-key register alone, and every step rewrites that register before a round reads it.
     - proved (``m4_engine_clock_gate``)
   * - 29
     - key register: bit 23 of its next value inverted, the hold included (the ``key <= key_in`` assignment)
     - None. The bit is wrong in odd steps and right again in even ones. Odd steps read only ``key[127:64]``, and the even steps, which read ``key[63:0]`` and step the schedule back, see the true key.
     - proved (``m29_engine_key_mux``)

Not covered
-----------

* The epoch wrap (ages modulo 256) needs 256 epochs, about 16.8 million cycles, and is not run. The ``epoch`` run covers two epochs, so an age of 2 or more is never compared with a smaller nonzero one.
* Scan shift and capture are not run here. ``scan_en`` is held at 0, ``scan_in`` at 0 and ``scan_out`` is not checked. ``test_mode`` is raised only for resets in test mode.
* Rotation codes and tags are random but not exhaustive. Every kind and every path code is reached.
* For revision 1.1, the bench was run on the patched RTL only. Gate-level simulation of the ECO netlist belongs to the ECO's full sign-off and is not part of the runs above.
* After ``rst_n`` the Toeplitz key is 0 and every tuple hashes to set 0 with fingerprint 0, while a HASH_KEY clears the cache itself. The reset sweep of the affinity memories is therefore seen only in row 0 of memories 8, 12, 16 and 20. The BIST sweep is checked in all 24 memories.

The 1.50 GHz grade
------------------

The 1.50 GHz grade keeps the function of revision 1.1 cycle for cycle. Only the IDCODE differs, and it reads 32'h2001_0001 because the grade's scan chains are not those of the 1.35 GHz grade (Interface specification, Test access port). The grade's sources are release 1.1's sources with the patches of Change 1 and then the grade's own patches in ``grade1500/`` applied in the order of their names. ``make grade-sources`` applies them to a copy in ``build/grade1500/src`` and writes the copy's two design descriptions, ``build/grade1500/design.json`` for the slice and ``build/grade1500/qlb_engine.json`` for the engine.

Three of the grade's patches concern verification:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``01_idcode_rtl.patch``
     - ``IDCODE_VALUE`` of the TAP instance in ``qlb_slice`` set to 32'h2001_0001
   * - ``02_idcode_bench.patch``
     - ``IDCODE_VALUE`` of the bench set to 32'h2001_0001, the only line of the bench that changes
   * - ``03_design_clock_constraints.patch``
     - ``period_ns`` and ``target_ns`` of ``clk`` set to 0.6666 in both design descriptions, which also name the grade's flow constraints

The patches that close the grade's timing follow from ``10_`` on. They change the RTL's structure but not its behaviour at the ports, which the lock-step simulation below checks.

Bench of the grade
~~~~~~~~~~~~~~~~~~

The grade is verified by the bench of revision 1.1 with the IDCODE line changed, on the twelve runs of revision 1.1 with unchanged plusargs. Sign-off passes ``+period_ns=0.6666`` from the description to every run. At the bench's resolution of 1 ps each half period is 0.333 ns, so the runs apply a period of 0.666 ns, as sign-off reports. Run the bench checks of both levels with::

   make bench-slice_1500
   make bench-engine_1500

Each target rebuilds the source copy and runs the lock, design, bench, coverage and mutant checks of ``signoff/qlb_slice_1500.toml`` or ``signoff/qlb_engine_1500.toml``. The table below gives three runs. The slice was run on the copy with the five patches of Change 1 and the grade's patches 01 to 03, and again after the timing patches 10 and 11 had been added. The engine was run on the first copy only, since patches 10 and 11 leave its files unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, patches 01 to 03
     - Slice, patches 01 to 03, 10 and 11
     - Engine
   * - Bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
     - 6 of 6 runs pass
   * - Lines covered
     - 99.35% (1,372 of 1,381)
     - 99.36% (1,387 of 1,396)
     - 100% (594 of 594)
   * - Branches covered
     - 99.66% (882 of 885)
     - 99.66% (883 of 886)
     - 100% (543 of 543)
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 16 of 20
     - 20 of 20
   * - Survivors
     - 27, 29, 90, 99, 101, 102
     - 28, 90, 99, 102, 103
     - 4, 29
   * - Run time and memory
     - 16 min, 4.1 GB
     - 15 min, 4.1 GB
     - 3 min, 0.8 GB

In the first slice run and in the engine run the survivors are those of release 1.1, which the proofs of section Surviving mutants answer. After patches 10 and 11 the draw numbers the mutants differently. Its survivors are the TAP's BYPASS load (28), the memory wrapper's read flag (90) and read data enable (99, 102), and the reset term of ``key_load`` (103), the same changes as release 1.1's 27, 90, 99, 101 and 102. This draw placed no mutant on the decision queue's count, and the four mutants that it placed in the restructured decision unit were caught. ``make mutant-proofs-1500`` runs the proofs of ``tests/mutants/`` from the grade's copy, so that each reads the grade's RTL. Patch ``10_`` rewrites the lines of the decision unit that ``m29_decision_count``'s mutant patch changes, so that patch does not apply to the grade's copy. The grade runs ``m29_decision_count_1500`` in its place: the same mutation, the count's top bit dropped from the next count, written against the grade's decision unit, with the miter of Change 1. A run of ``make mutant-proofs-1500`` on the grade's copy with all sixteen patches gave 8 of 8 proofs as expected: each proof passed and each copy with a planted fault failed, and ``m29_decision_count_1500``'s proof without the bound failed as it must. That run took 17 minutes beside a layout run on the same machine.

With the RTL of revision 1.1 under the grade's bench, the ``affinity_cases`` run with ``host_reasons`` fails on both of its IDCODE reads::

   ERROR at cycle 11281: IDCODE 10010001 after the TMS reset, expected 20010001
   ERROR at cycle 12693: IDCODE 10010001 with IDCODE loaded, expected 20010001

Lock-step simulation
~~~~~~~~~~~~~~~~~~~~

The bench checks the ports against the reference model, and the lock-step simulation checks that the grade's RTL is also cycle-exact to release 1.1 at every output. The reference is release 1.1's RTL with the BIST fixes of ``bist_fixes/`` and the grade's IDCODE patch of ``bist_fixes/grade1500/`` added, so that both read the same IDCODE and run the same BIST controller and TAP. The design is the grade's RTL with all of its patches. Both run in one simulation under the grade's bench. ``scripts/lockstep.py`` copies each tree with every module and package renamed (``ref_`` and ``dut_``) and writes a wrapper module named ``qlb_slice`` with the slice's ports and parameter. The wrapper instantiates both copies (``u_reference`` and ``u_design``), drives the bench from the design's outputs, and compares all six outputs (``desc_ready``, ``dec_valid``, ``dec_data``, ``mig_ready``, ``tdo`` and ``scan_out``) with the reference's at both edges of ``clk`` and ``tck``. Each compared value is the one that the output held just before the edge, which is what a register at that edge would capture. Values are compared in four states, so an unknown value on one side only is a mismatch.

The memory model and the kit cells keep their names and are shared by both copies. The SRAM fault plusargs still apply, because they match instance paths and both copies keep their instance names below the wrapper. A fault is therefore armed in the same memories of both copies. The bench reaches into nothing by hierarchical names, and the generator stops if it ever does, or if a module name is used as anything but a module or package.

Run the lock-step with::

   make lockstep-1500

The target rebuilds both source copies, writes the pair in ``build/grade1500/lockstep/pair`` and makes the twelve runs of ``build/grade1500/design.json`` at that description's ``clk`` period. It prints one line per run and a summary. A run passes when the simulator exits with 0, the bench prints ``BENCH PASS``, the lock-step summary reports no mismatch and at least one sample, and, for a run with an SRAM fault, the same number of faults is armed in each copy. Every mismatch fails the run and is printed with its time, the port and both values::

   lockstep: mismatch at 185.148 ns on dec_valid: design 0, reference 1

The first 20 mismatches of a run are printed, and after them the first mismatch between known values on each port. A run that times out (``LOCKSTEP_SECONDS``, one hour by default) or leaves no summary fails.

The table below gives the run of ``make lockstep-1500`` on the grade's copy with the five patches of Change 1 and the grade's patches 01 to 03, 10, 11 and 20 to 24, which change the decision unit, the memory wrapper, the affinity unit and the migration intake. Every run passed with no mismatch, and the twelve runs took 14 s in all with at most 0.5 GB. Earlier runs with only patches 10 and 11 gave the same counts. A sample is one edge of ``clk`` or ``tck``. The last column counts the samples at which at least one output of the design had changed since the previous sample.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - ``tck`` cycles
     - Samples
     - With an output change
   * - ``workload``
     - 9,241
     - 308
     - 19,094
     - 7,012
   * - ``rotation`` then ``reason_rotation``
     - 8,191
     - 273
     - 16,924
     - 2,935
   * - ``ordering``
     - 9,277
     - 309
     - 19,168
     - 5,816
   * - ``backpressure``, seed 2
     - 7,788
     - 259
     - 16,091
     - 3,722
   * - ``drain``
     - 29,806
     - 992
     - 61,589
     - 1,697
   * - ``epoch``
     - 66,978
     - 2,230
     - 138,401
     - 110
   * - ``reset`` then ``reason_resets``
     - 53,229
     - 1,772
     - 109,990
     - 6,188
   * - ``tap_reset`` then ``reason_bist``
     - 48,297
     - 1,608
     - 99,799
     - 7,541
   * - ``bist``, fault in memory 13
     - 107,153
     - 3,568
     - 221,419
     - 2,650
   * - ``affinity_cases`` then ``host_reasons``
     - 12,696
     - 423
     - 26,233
     - 720
   * - ``bist_fault``, fault in memories 2 and 20 to 23
     - 20,172
     - 672
     - 41,681
     - 600
   * - ``bist_fault``, fault in all 24 memories
     - 20,172
     - 672
     - 41,681
     - 736
   * - Total
     - 393,000
     - 13,086
     - 812,070
     - 39,727

Nine runs take as many ``clk`` cycles as in the sign-off bench check. The other three differ (``backpressure`` 7,788 against 7,653, ``drain`` 29,806 against 29,529, ``rotation`` with ``reason_rotation`` 8,191 against 8,192). The reference alone under the same bench gives the lock-step's counts in this simulator, so the difference comes from the two simulators and not from the grade's RTL.

``make lockstep-1500-case`` checks that the comparison fails on a real difference. It plants a register stage on ``dec_valid`` in the design's copy of ``qlb_slice`` and makes the ``workload`` run, which must fail with a mismatch on ``dec_valid`` between known values and a non-zero exit. The target fails if the run passes. Its run gave::

   FAIL as expected      1.1 s  +test=workload +period_ns=0.6666  (dec_valid at 185.148 ns: design 0, reference 1)

Single runs made by hand showed the same for a register stage on ``desc_ready``, ``mig_ready``, ``dec_data`` and, clocked by ``tck``, on ``tdo`` (``tap_reset`` with ``reason_bist``). A reference with release 1.1's own IDCODE fails ``affinity_cases`` with ``host_reasons`` on ``tdo``, in the IDCODE reads.

The lock-step simulation leaves these untested:

* Scan shift and capture, because the bench holds ``scan_en`` at 0. ``scan_out`` is compared but is tied to 0 in the RTL.
* Differences that last less than the time between two clock edges, since outputs are compared only at the edges.
* Unknown values that are equal on both sides, which count as a match.
* Stimulus other than the bench's, since each run keeps its single seed.

BIST status bench
-----------------

The BIST status bench (``tests/bist_status/qlb_bist_status_tb.sv``) checks the four BIST fixes of revision 1.4 (interface specification, section Revisions) on their own, because the locked bench of revision 1.1 keeps its twelve runs. It instantiates ``qlb_slice`` as ``dut``, drives ``tck`` at 20 ns off the ``clk`` grid and takes the ``clk`` period from ``+period_ns``. It checks every decision of its own traffic and that both readies fall for each run and return with done. Each run arms a stuck-at fault in one memory through the memory model's plusargs (``tests/bist_status/runs.txt``), so every result that it reads names a memory and a row.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Fix
   * - ``status_after_reset``
     - After each of six runs that name memory 22 at row 139, walks Run-Test/Idle, Select-DR and Capture-DR of BIST_STATUS with ``rst_n`` falling 56, 41, 33, 25, 16 or 7 ns before the capture edge and rising 8 cycles later. Each capture must read the whole result or all zeros, and the first must read zeros. A capture after the reset must read zeros.
     - ``01_tap_status_copy``
   * - ``status_after_request``
     - After a run that names memory 16 at row 65, writes 0 to BIST_CTRL and then 1 at an Update-DR edge 6, and in a second attempt 12, ``clk`` edges after a HASH_KEY is accepted, so that the request waits for the HASH_KEY's sweep. The quickest walk to a capture of BIST_STATUS, 11 ``tck`` edges after Update-DR, must read all zeros. Polling must then find the new run's result.
     - ``03_mbist_done_on_request``
   * - ``status_after_sweep``
     - After a run that names memory 4 at row 187, lookups, migrations and a HASH_KEY, the result must read whole. The same after a fresh run and an AFFINITY_CLEAR, and after a fresh run and SERVER_WRITE, KEY_LOAD and SLOT_SET.
     - ``04_mbist_sweep_keeps_done``
   * - ``run_bit_after_tms_reset``
     - Leaves the run bit at 1 after a run, resets the TAP through six rising ``tck`` edges with ``tms`` high and ``trst_n`` high, pulses ``rst_n`` for nine edges and configures the slice. A write of 1 to BIST_CTRL must then start a run, and done must read 1 within 50,000 cycles.
     - ``02_tap_reset_run_bit``

``make bist-status-lp`` and ``make bist-status-1500`` run the bench on each fixed slice's sources at its period, and ``make bist-status-before`` on the revision's sources at 740.7 ps without the fixes, where every run must fail, and with each fix left out alone, where only that fix's run must fail. All three run in CI. The runs also stand in each fixed configuration's bench as an ``[[extra_bench]]``, where they count for coverage and mutants. The sign-off command's bench check runs the twelve runs of the locked bench only, and its release bars leave the extra bench out.

With the extra bench, ``make bench-lp`` on the revision's copy gave 99.71% of lines and 99.78% of branches, against 99.35% and 99.66% by the locked bench alone, and 28 of 30 and 16 of 20 mutants. ``make bench-1500`` gave 99.65% and 99.67%, against 99.30% and 99.55%, and 29 of 30 and 16 of 20. The extra bench caught no mutant that the locked bench missed.

The four runs gave, at 740.7 ps (the revision's patch list) and at 666.6 ps (the grade's):

.. list-table::
   :header-rows: 1

   * - Sources
     - ``status_after_reset``
     - ``status_after_request``
     - ``status_after_sweep``
     - ``run_bit_after_tms_reset``
   * - every fix, 740.7 ps
     - pass
     - pass
     - pass
     - pass
   * - no fix, 740.7 ps
     - fail
     - fail
     - fail
     - fail
   * - each fix left out alone, 740.7 ps
     - fails only without 01
     - fails only without 03
     - fails only without 04
     - fails only without 02
   * - every fix, 666.6 ps
     - pass
     - pass
     - pass
     - pass
   * - no fix, 666.6 ps
     - fail
     - pass
     - fail
     - fail
   * - each fix left out alone, 666.6 ps
     - fails only without 01
     - passes in every case
     - fails only without 04
     - fails only without 02

At 666.6 ps the run of fix 03 cannot fail. Without the fix, done stays 1 for at most about 261 cycles after Update-DR, about 174 ns, while the quickest capture reads done as the synchronizer saw it 180 ns after Update-DR. HASH_KEY leads from 1 to 21 edges were tried, and none showed the fault at that period, while leads of 4 to 17 edges show it at 740.7 ps. The fault is therefore not visible through the TAP at 50 MHz in the grade. The grade's ``qlb_mbist`` and ``qlb_tap`` are the revision's, line for line, so the run at 740.7 ps covers the fix in the grade's RTL too.

Without fix 01, the capture reads done as 1 with the words cleared when ``rst_n`` falls from about 2.5 to 42.5 ns before the capture edge, at both periods. From 44 to 80 ns before it, the capture reads zeros with or without the fix, which is why the first attempt checks for zeros.
