Integrating the slice
=====================

The chip carries eight copies of ``qlb_slice``, one per 200G port. Each copy is a hard macro of 244.404 x 240.840 um that holds the 24 ``fakeram_256x64`` memories, six hardened ``qlb_engine`` blocks and the rest of the logic. It is placed between its parser on the west and its packet buffer on the east. This note gives you what you need to place, connect, clock, test and power a slice without reading the RTL.

The signed-off layout is the one that ``make layout`` builds at commit 1d86cac, with the array at the top of the core and an ECO stage after routing. Release 1.0 was signed off on it in the release run of commit c2d12f8 (``runs/release_1_0.rst``), which rebuilt it from a clean checkout into an empty build folder with the same DEF and GDS checksums at both levels, and ran the whole sign-off and the release bars of both levels on it. Figures taken from that layout name their run. "The release run" is that run. "The hand-off run" is the ``make handoff`` step of the release run, which wrote the package below, and its figures equal those of the earlier hand-off run on the same layout (``runs/handoff.rst``). The pin, band and bump tables are generated from the abstract of that layout. If the layout is rebuilt, you must run ``make handoff`` and ``make handoff-pins HANDOFF_PINS_RUN=...`` again and refresh every figure that names the hand-off run.

Release 1.4: the BIST fixes
---------------------------

Release 1.4 fixes four faults of the TAP and the BIST controller in both slices that the chip takes: the low-power revision at 1.35 GHz (``qlb_slice_lp``) and the 1.50 GHz grade (``qlb_slice_1500``). The interface specification, revision 1.4, section Revisions, gives each fault with the behaviour before the fix. In short, a BIST_STATUS capture now reads the last result whole or all zeros around a reset or a run request, done falls as soon as a request reaches ``clk``, a configuration after a run keeps the result, and Test-Logic-Reset clears the run bit however it is reached. Both slices were laid out again and signed off under the release bars (``runs/release_1_4.rst``). Their packages come from ``make handoff-lp`` (``build/handoff_lp/``) and ``make handoff-1500`` (``build/handoff_1500/``), with the same file lists as before.

These are the same as in release 1.3 for the revision and release 1.2 for the grade:

* the pins, their layers and order, and the outline (each slice's frozen check against release 1.1's final layout), the bumps, the M9 straps under them, the inner grid and the M7 bands,
* the function at every port, cycle for cycle, outside the four BIST cases (the lock-step simulation against release 1.1 with the same fixes), the decision table, the configuration operations, the rate and the latency,
* the port budgets, the modes and the constraints, the clocks and resets, the TAP instructions and the BIST procedure,
* the engines, release 1.0's in the revision and release 1.2's in the grade.

These differ:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision, release 1.3
     - Revision, release 1.4
     - Grade, release 1.2
     - Grade, release 1.4
   * - IDCODE
     - 32'h3001_0001
     - 32'h4001_0001
     - 32'h2001_0001
     - 32'h5001_0001
   * - scan chains
     - ``doc/scan/qlb_slice_lp_chains.txt``
     - ``doc/scan/qlb_slice_lp_1_4_chains.txt``, 403 or 404 flops a chain, 31 lockup latches
     - ``doc/scan/qlb_slice_1500_chains.txt``
     - ``doc/scan/qlb_slice_1500_1_4_chains.txt``, 407 or 408 flops a chain, 31 lockup latches
   * - sign-off's power on the workload
     - 98.49 mW
     - 98.87 mW
     - 197.9 mW
     - 199.0 mW
   * - the greater power, and the drop at it
     - the BIST run, 1.75% VDD and 1.73% VSS at 175.7 mW
     - the BIST run, 1.61% VDD and 1.72% VSS at 175.8 mW
     - the workload, 1.75% VDD and 1.70% VSS at 197.9 mW
     - the workload, 1.76% VDD, 1.69% VSS at 199.0 mW

Pick the scan chain definition and the patterns by the IDCODE's version. Each slice's timing views are its own, written from its new layout one corner a session, so time the chip with release 1.4's views. The TAP's new copy of the status words adds 216 ``tck`` flops, which are on no chain, and changes nothing at the pins.

A tester that reads BIST_STATUS needs no change of procedure. With an earlier slice (IDCODE version 4'h0 to 4'h3), keep to these rules, which avoid the four faults: read the result before you configure the slice with HASH_KEY or AFFINITY_CLEAR, request a run only while the slice is idle and not applying a configuration, take no capture of BIST_STATUS within 100 ns after ``rst_n`` falls, and write 0 to BIST_CTRL before the first 1 after power-up, or reset the TAP with ``trst_n``.

Release 1.3: the low-power revision
-----------------------------------

The low-power revision (``qlb_slice_lp``) takes release 1.1's place in the chip. It has release 1.1's function cycle for cycle at 740.7 ps, and each memory is clocked through a clock gate of its own that opens only in the cycles in which the memory is enabled. Its package comes from ``make handoff-lp`` in ``build/handoff_lp/`` (52 files, the same list as release 1.1's). The package and the figures below come from the release 1.3 run (``runs/release_1_3.rst``), which signed the revision off in two configurations of one layout: ``qlb_slice_lp`` with power and drop from the workload, and ``qlb_slice_lp_bist`` with power and drop from the BIST run.

These are the same as in release 1.1:

* the pins, their layers and order, and the outline (the revision's frozen check against release 1.1's final layout),
* the bumps, the M9 straps under them, the inner grid and the M7 bands open for the chip's buses,
* the function at every port, cycle for cycle (the lock-step simulation against release 1.1), the decision table, the configuration operations, the rate of one lookup every 4 cycles and the 31-cycle latency,
* the port budgets, the modes and the constraints, the clocks and resets, the TAP instructions and the BIST procedure,
* the engine, which is release 1.0's.

These differ:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Revision
   * - IDCODE
     - 32'h1001_0001
     - 32'h3001_0001
   * - scan chains
     - release 1.1's definition, 403 or 404 flops a chain
     - the revision's definition (``doc/scan/qlb_slice_lp_chains.txt``), 403 or 404 flops a chain, 29 lockup latches
   * - timing views
     - release 1.1's Liberty at SS, TT and FF
     - the revision's own, written from its layout one corner a session; the same pins and arcs (3,728 tables), with new values, since the layout is new (below)
   * - power on the workload and the BIST run (TT, power comparison)
     - 140.4 mW and 115.2 mW
     - 58.8 mW and 115.2 mW
   * - sign-off's power on the workload (1.5 mW a memory, engines at their own run)
     - 176.5 mW
     - 98.5 mW
   * - the greater power, and the drop at it
     - the workload, 1.70% at 176.5 mW
     - the BIST run, 1.75% VDD and 1.73% VSS at 175.7 mW (0.98% on each rail at the workload's 98.5 mW)

The BIST run is now the greater power, because it enables all 24 memories in every cycle of the march, so budget the chip's supply for a slice in BIST at release 1.1's figure. The drop at the BIST run's power is signed off by the configuration ``qlb_slice_lp_bist``. Pick the scan chain definition and the patterns by the IDCODE, and use the revision's own Liberty views for chip timing.

In scan shift ``scan_en`` holds every memory's clock gate open. In capture the gates follow each memory's enable, as in function, and their checks are timed in the capture mode.

Timing views. Every table of the revision's Liberty views was compared with release 1.1's (``make liberty-compare-lp``, on the release run's views; ``runs/release_1_3.rst``, section Port timing of the views). The pins, arcs and table sizes are release 1.1's. At the ends of the tables' slew and load ranges, the function ports' constraints and delays moved at SS by up to +105 ps (``desc_data`` setup), -101 ps (``mig_data`` setup), +86 ps (``mig_ready`` and ``mig_valid``), +56 ps (``dec_data`` clock-to-output) and 20 to 47 ps on ``desc_ready``, ``desc_valid``, ``dec_valid`` and ``dec_ready``; at FF by 38 ps at most. The test ports moved by up to 212 ps (``scan_out`` transitions, ``tms`` and ``tdi`` setup). Release 1.1's views do not stand for the revision: time the chip with the revision's own.

The saving in the memories is what the memory's model charges for a clock edge, 1.345 pJ whether the memory is enabled or not. A real memory draws less clock power while disabled than this model charges, so the real saving is smaller than these figures show.

Release 1.2: two speed grades
-----------------------------

Release 1.2 delivers the slice in two grades. The 1.35 GHz grade is release 1.1's layout, unchanged, with its package from ``make handoff-eco1``. The 1.50 GHz grade runs ``clk`` at 666.6 ps and is a new implementation of the same function, with its package from ``make handoff-1500`` in ``build/handoff_1500/``. Both packages and the figures below come from the release 1.2 run (``runs/release_1_2.rst``). A chip floorplan takes either grade in the same place.

These are the same in both grades:

* the pins, their layers and order, and the outline (the grade's frozen check against release 1.1's final layout), and the supply pins of the abstract (``make supply-pins-1500``),
* the bumps and the M9 straps under them, and the M7 bands open for the chip's buses,
* the function, cycle for cycle at every port (the lock-step simulation against release 1.1), the decision table, the configuration operations, the rate of one lookup every 4 cycles and the 31-cycle latency,
* the port budgets in picoseconds, the modes and the constraints apart from the period.

These differ:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.35 GHz grade
     - 1.50 GHz grade
   * - ``clk`` period at SS
     - 740.7 ps
     - 666.6 ps
   * - IDCODE
     - 32'h1001_0001
     - 32'h2001_0001
   * - scan chains
     - 24 of 403 or 404 flops, release 1.1's definition
     - 24 of 407 or 408 flops, the grade's definition (``scan/qlb_slice_chains.txt`` of its package)
   * - timing views
     - release 1.1's Liberty at SS, TT and FF
     - the grade's own, written from its layout one corner a session
   * - power on the workload and the BIST run (TT)
     - 140.4 mW and 115.2 mW
     - 157.6 mW and 127.6 mW, at 0.666 ns
   * - static drop at the drop check's power
     - 1.58% VDD and 1.70% VSS at 176.5 mW
     - 1.75% VDD and 1.70% VSS at 197.9 mW
   * - cells in all levels, counted by sign-off after synthesis and by the cell count after layout
     - 86,607 and 101,851
     - 86,547 and 103,017

Pick the scan chain definition and the patterns by the IDCODE, since the grades' chains differ. Use each grade's own Liberty views for chip timing. The grade's inner floorplan differs (engine rows 2.16 um further apart, the engines 0.486 um west, M6 and M8 supply pairs every 5.0 um), but nothing of it shows at the abstract's pins.

Release 1.1
-----------

Release 1.1 (commit 96c5f7e) is an ECO on the layout of release 1.0, signed off in the release 1.1 run (``runs/release_1_1.rst``) and handed off by ``make handoff-eco1``. For the chip, these things changed:

* A HOST decision (path 8'h03) carries the reason of the failed server-ID check in backend bits 1:0, and bits 15:2 are 0: 0 no slot selected, 1 prefix differs, 2 entry invalid, 3 tag differs (interface specification, revision 1.1, section Decision). In release 1.0 the backend of a HOST decision is 0. The path code is unchanged, so a packet buffer built to the 1.0 decision table still sends these packets to the host, and only software that reads the backend of a HOST decision sees the change.
* The IDCODE is 32'h1001_0001 (version 4'h1). A tester chooses the chain definition by it.
* The scan chain definition is reissued: two flops are added, in chains 9 and 20 (section Scan and TAP access). Patterns generated for release 1.0 do not fit release 1.1.
* The Liberty views were written again from the ECO's layout. Against views written from the 1.0 layout in the same way, 133 pins have some arc that differs, and 5 by more than 1 ps at SS: the setup and hold constraints of ``desc_data[400]`` and ``desc_data[349]`` by up to 30.0 ps at SS and 14.0 ps at FF, arcs of ``tck`` and ``clk`` by up to 12.2 ps, and ``scan_in[13]`` by 2.6 ps. The ECO's hold repair padded four endpoints, among them those ports' registers. Use the 1.1 views for chip timing.

These did not change: the pins, their order and the outline (the ECO's frozen check), the LEF abstract (the same file byte for byte as the one written from the 1.0 layout), the constraints, the supply pins and bumps, the clocks and resets, the rate and the 31-cycle latency, the power within 0.1 mW (140.4 mW on the workload and 115.2 mW on the BIST run, against 140.4 mW and 115.1 mW in the 1.0 release run) and the timing summary of the hand-off reports. The engine is the release 1.0 engine.

Hand-off package
----------------

``make handoff`` writes ``build/handoff/`` from the build folder as it stands. It rebuilds nothing, and it stops if a file of the signed-off build is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``slice/qlb_slice.gds``
     - layout of the slice with the engines and standard cells merged in (the memories stay empty cells, as the kit has no layout for them)
   * - ``slice/qlb_slice.lef``
     - abstract: pins, obstructions over the whole slice on M1 to M9, and the M7 bands left open
   * - ``slice/qlb_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session of its own with one corner loaded
   * - ``slice/qlb_slice.v``, ``slice/qlb_slice.spef``
     - final netlist with scan, and its extracted parasitics
   * - ``engine/qlb_engine.*``
     - the same views of the engine (GDS, LEF, Liberty at three corners, netlist, parasitics)
   * - ``slice/constraints/``, ``engine/constraints/``
     - one SDC a mode and the files that they source, with the sign-off SDC procedures (``sdc.tcl``) beside them
   * - ``timing/``
     - one report a level, mode and corner, and ``summary.txt``
   * - ``power/power.txt``, ``power/ir.txt``
     - power of the workload and of the BIST run, and the static drop of each rail
   * - ``scan/``
     - scan chain definitions of both levels, and the TAP instruction map
   * - ``manifest.tsv``
     - every file with its size, SHA-256 checksum and the run that made it, under the commit and the state of the tree

The timing reports read the copied netlist, parasitics and constraints, one mode and one corner a session. Each gives setup at SS, hold at FF and at SS, the worst paths, the worst path through each port budget and, for the functional mode, the clock arrival at the ports' registers. The IR report quotes the sign-off record of the slice (``build/slice/signoff_record``) beside the project's own estimate. Set ``HANDOFF_RECORD=none`` to leave the record out, and the report says so. ``make handoff-cases`` shows each hand-off script failing on a bad input.

Placing the slice
-----------------

The descriptor pins are on the west edge (M4), the decision pins on the east edge (M4 and M6), and the migration, clock, reset, scan and TAP pins on the south edge (M5). Every port except ``dec_ready`` has a register next to its pin. ``dec_ready`` passes through thirteen cells into the count of the decision queue (``u_decision.count``), and that path is the slice's worst, +26.6 ps at SS (hand-off run). The tables of ``integration_pins.rst`` give each group of pins with its layer and its positions.

The slice routes signals on M2 to M7, and its power mesh occupies M8 and M9. The abstract obstructs every layer over the whole slice except the M7 bands, which are open over the full height for the chip's port buses. Route those buses vertically inside the bands, and nothing else over the slice. The hand-off run checked that no M7 wire or via of the slice lies in a band. The floorplan places one band half way between each pair of mesh straps, at x = 12.5 + 25k um, and gives them a third of the M7 tracks (Fjordic-QLB floorplan, section M7 reservation).

.. include:: integration_pins.rst

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the M9 straps of the mesh. Place C4 bumps on the chip's 50 um pitch over the slice as in the bump table, VDD and VSS alternating in a checkerboard, each one over an M9 strap of its net. The static drop budget of the slice counts from these bumps, and the chip's grid above them is outside it.

Clocks and resets
-----------------

``clk`` runs at 740.7 ps (1.35 GHz at SS) in functional use and in scan capture, and at 10 ns in scan shift. ``tck`` runs at up to 20 ns (50 MHz) and is asynchronous to ``clk``. The two clocks meet only inside the slice, where the BIST run bit and the done flag each pass a two-flop synchronizer, so the chip needs no relation between them.

The clock tree of the slice reaches the registers behind the ports with the insertion delays below, from the clock pin (hand-off run, mode func, derates included). The rows leave out the scan ports, whose ends include lockup latches and the engines' clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Late at SS, mean (least to most)
     - Skew at SS
     - Early at FF, mean (least to most)
     - Skew at FF
   * - ``clk``
     - 888
     - 262.5 ps (254.1 to 279.3)
     - 25.2 ps
     - 132.6 ps (125.2 to 142.8)
     - 17.6 ps
   * - ``tck``
     - 20
     - 232.2 ps (228.3 to 235.2)
     - 6.9 ps
     - 125.0 ps (122.0 to 130.7)
     - 8.7 ps

The port budgets count from the mean clock arrival at the slice's registers. Balance the chip's clock tree so that ``clk`` reaches the slice's pin earlier than the neighbouring parser's and packet buffer's registers by this insertion delay. An offset between the two sides comes out of the budget of the paths that it shortens.

``rst_n`` resets the ``clk`` domain and ``trst_n`` resets the TAP. Both are asynchronous and active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Asserted at any time. It is synchronized to ``clk`` on both edges, and the logic is in reset from the third rising edge of ``clk`` after the first one that sees it low. Everything in flight is discarded. It clears the slots, the Toeplitz key and the epoch, aborts a BIST run and clears the BIST status. It does not touch the TAP, and a run bit left at 1 in the TAP does not start a run afterwards.
   * - ``trst_n``
     - Puts the TAP controller in Test-Logic-Reset, selects IDCODE and clears the BIST run bit. Traffic goes on, and a BIST run in progress runs to its end.
   * - Test-Logic-Reset through ``tms``
     - Selects IDCODE and clears the BIST run bit, as ``trst_n`` does. A BIST run in progress runs to its end.
   * - ``rst_n`` with ``test_mode`` at 1
     - The synchronizer is bypassed, and ``rst_n`` resets the ``clk`` domain at the next edge. This is for scan test only.

At power-up:

#. Hold ``trst_n`` low, or hold ``tms`` high for five ``tck`` cycles, so that the TAP starts in Test-Logic-Reset.
#. Hold ``scan_en`` and ``test_mode`` at 0, and ``rst_n`` low for at least four rising edges of a running ``clk``.
#. Release ``rst_n``. The slice sweeps every row of its memories, and ``desc_ready`` and ``mig_ready`` are first high at an edge from 257 to 271, counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1.
#. Configure the slice as in the next section.

Configuring a slice
-------------------

Configuration descriptors travel on the descriptor bus in order with lookups. After reset, send in this order:

#. HASH_KEY with the chip's Toeplitz key.
#. KEY_LOAD for slot 0 with the current AES key.
#. SERVER_WRITE for every server of slot 0.
#. SLOT_SET for slot 0 with its configuration ID, prefix and the live bit.

To rotate keys, load the idle slot (KEY_LOAD, SERVER_WRITE), set it live with a new configuration ID, and once no CIDs of the old generation are expected, clear the old slot's live bit. CIDs of both generations route throughout. Each configuration descriptor returns CONFIG_DONE, or CONFIG_ERROR for an unknown kind, in order with the lookups' decisions.

Port budgets
------------

A budget is the part of the cycle that the logic outside the slice uses, counted from the mean clock arrival at the slice's registers. The budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` or a stronger cell and that each output carries at most 4 fF. Check them again if your neighbour drives or loads a pin differently. The reasons for each figure are in the timing constraints note (section Port budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out
     - What it assumes of the neighbour
     - Least slack inside, setup at SS
     - Least slack inside, hold at FF
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - 300 ps
     - the parser abuts the west edge
     - 103.8 ps in, 178.3 ps out
     - 19.8 ps in, 62.1 ps out
   * - ``dec_valid``, ``dec_data``, ``dec_ready``
     - ``clk``
     - 330 ps
     - the packet buffer lies just beyond the east edge
     - 200.2 ps out, 26.6 ps in
     - 38.2 ps out, 34.9 ps in
   * - ``mig_valid``, ``mig_data``, ``mig_ready``
     - ``clk``
     - 400 ps
     - the host interface is across the die
     - 97.3 ps in, 113.6 ps out
     - 24.0 ps in, 50.8 ps out
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``, falling edge
     - 5 ns
     - the TAP master changes ``tms`` and ``tdi`` on the falling edge and samples ``tdo`` on the rising edge
     - 4,579.6 ps in, 4,710.6 ps out
     - 10,019.5 ps in, 10,086.7 ps out
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 20% of the period (2 ns in shift)
     - the tester's pin skew and the chip's pads and wires
     - 7,705.8 ps in, 7,604.5 ps out, in shift
     - 29.3 ps in, 51.5 ps out

The slack figures are from the hand-off run, in mode func for the functional and TAP ports and in mode shift for the scan ports' setup. ``rst_n`` and ``trst_n`` have no budget. The slice bounds ``rst_n`` to one ``clk`` cycle and ``trst_n`` to 10 ns from the pin. ``scan_en`` and ``test_mode`` are static within each test mode.

Timing of the slice
-------------------

The slice is timed in five modes (func, shift, capture, mbist and tap) with the engines as their Liberty views, and the engine alone in two (func and shift). The hand-off run read the final netlists with their extracted parasitics, one mode and one corner a session. Its figures follow, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``qlb_slice``
     - func, capture, mbist, tap
     - +26.6
     - +35.3
     - +14.3
   * - ``qlb_slice``
     - shift
     - +296.3
     - +35.3
     - +14.3
   * - ``qlb_engine``
     - func
     - +26.0
     - +40.3
     - +14.9
   * - ``qlb_engine``
     - shift
     - +7,770.0
     - +40.3
     - +14.9

Sign-off extracts its own parasitics and read +28.1 ps of setup and +14.0 ps of hold at the slice, and +31.8 ps and +14.6 ps at the engine (the release run; the same in slice sign-off 5 and engine sign-off 4). Flat timing of both levels' netlists agrees with the levels' own figures within 10 ps (README, section Status).

Scan and TAP access
-------------------

The slice has 24 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds 403 or 404 flops, among them one segment of 97 or 98 flops inside an engine, and the chains hold 30 lockup latches in all. Release 1.1 adds two flops, ``u_server_table.read_matched`` at position 86 of chain 9 and ``u_server_table.cross_matched`` at position 272 of chain 20, so that those chains grow from 403 to 404 flops and every element behind each new flop sees one more inversion. You must use the reissued definition (``scan/qlb_slice_chains.txt`` of the release 1.1 package), and you can tell the revision by its IDCODE. Every ASAP7 scan flop inverts, so the definition gives the parity of each bit. Every ``clk`` flop is on a chain except the three of the reset synchronizer, and the TAP's ``tck`` flops are on none, so the TAP stays usable during scan. For scan, hold ``test_mode`` at 1, shift at up to 100 MHz with ``scan_en`` at 1, and capture at speed with ``scan_en`` at 0.

The TAP is an IEEE 1149.1 controller. You can chain it behind the chip's TAP controller. Its instruction register is 4 bits long and captures 4'b0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE, selected in Test-Logic-Reset
     - 32 bits, 32'h1001_0001 (release 1.0: 32'h0001_0001)
   * - 4'b1000
     - BIST_CTRL
     - 1 bit, the run bit
   * - 4'b1001
     - BIST_STATUS
     - 218 bits, read only
   * - 4'b1111 and every other code
     - BYPASS
     - 1 bit, captures 0

The IDCODE holds the version in bits 31:28 (4'h4 in the 1.35 GHz slice and 4'h5 in the 1.50 GHz grade of release 1.4, the earlier ones in the interface specification, section Revisions), part number 16'h0010 (bits 27:12), manufacturer 11'h000 (bits 11:1) and a fixed 1. Set the manufacturer field through the ``IDCODE_VALUE`` parameter of ``qlb_tap``. ``tdo`` changes on the falling edge of ``tck`` and is driven to 0 outside Shift-IR and Shift-DR, because a slice port has no tri-state driver. On a shared chain you must select it with a multiplexer.

Memory BIST
-----------

To test the memories through the TAP:

#. Load BIST_CTRL and shift in 1. The run starts on the 0 to 1 change of the run bit at Update-DR.
#. Load BIST_STATUS and capture it until bit 0 (done) is 1, or wait 50,000 ``clk`` cycles.
#. Capture BIST_STATUS once more and shift out all 218 bits, least significant first.
#. Load BIST_CTRL with 0 before the next run.

When the request reaches ``clk``, done falls and both readies fall, and the slice drains. The controller then runs March C- with four data backgrounds on all 24 memories, sweeps every row to zero, sets done and raises the readies. A run took 10,534 ``clk`` cycles in the sign-off bench (release run). Both tables are empty afterwards, so you must write the server tables again before lookups can hit. The slots, the AES keys and the Toeplitz key are kept.

.. list-table::
   :header-rows: 1

   * - Status bits
     - Field
   * - 0
     - done
   * - 1
     - any fail, the OR of bits 25:2
   * - 25:2
     - fail bit of memory *i* in bit 2 + *i*
   * - 217:26
     - first failing row of memory *i* in bits 26 + 8\ *i* + 7 to 26 + 8\ *i*

While done, as the TAP synchronizes it to ``tck``, is 0, the whole register captures as 0. A configuration after the run keeps done and the result, so the host can configure the slice before the tester reads it. Memories 0 to 3 hold the server table of slot 0, 4 to 7 that of slot 1, and 8 to 23 the affinity cache (way *w*, bank *b* in memory 8 + 4\ *w* + *b*). A memory with no fail reads its row as 0.

Power
-----

The hand-off run simulated the routed netlists on the workload and on the BIST run and read a window of 2,000 cycles of each at TT, in the mode of the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Memories
     - Engines
     - Rest of the slice
     - Clock network (inside the rows)
   * - functional workload
     - 140.4 mW
     - 90.5 mW
     - 23.0 mW
     - 26.9 mW
     - 8.0 mW
   * - BIST, March C- on all 24 memories
     - 115.1 mW
     - 90.6 mW
     - 0.1 mW
     - 24.4 mW
     - 6.4 mW

The BIST run draws 0.82 times the workload's power (power comparison of the release run), so the grid that passes static drop at the workload's power also covers the BIST run. The memories' model charges the same energy for every clock whether a memory is enabled or not. Scaled by the share of enabled cycles (7.7% of the workload's, all of the BIST run's) with the 1.5 mW allowance, the BIST run reads 151.1 mW against the workload's 143.1 mW, still under the 176.5 mW at which the drop was computed.

The static drop budget is 2.0% of the supply for the slice and 0.4% inside each engine, at the workload's power. Sign-off read the drop at 176.5 mW, the workload's power with 1.5 mW added to each memory and each engine at the 4.042 mW of its own run.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off (release run)
     - Where
     - Estimate (hand-off run)
     - Where
   * - VDD
     - 11.1 mV, 1.58%
     - ``g_sram[11].u_wrap.u_ram`` (110.302, 174.528)
     - 11.1 mV, 1.58%
     - ``g_sram[11].u_wrap.u_ram`` (110.3, 174.5)
   * - VSS
     - 11.9 mV, 1.70%
     - ``rebuffer122`` (119.664, 238.14)
     - 11.9 mV, 1.71%
     - ``FILLER_873_2178`` (119.8, 238.1)

The estimate in ``power/ir.txt`` solves the same mesh in OpenROAD from the same bumps at 176.0 mW, formed from the power of every instance in the workload's window, with each engine as the sum of its cells and 1.5 mW added to each memory. Each bump point feeds a 3.6 um square, inside the bump's 16 um pad. The two VSS rows name the same point of the rail, where the filler and ``rebuffer122`` read the same 11.9 mV in sign-off's solution too. The report also maps the worst drop in each 25 um tile. Every hot spot lies in the northern third of the slice, where the memory array stands. The engines read 0.18% on each rail in their own sign-off (release run). An earlier form of the estimate read 2.03% on VSS; the cause is in ``runs/handoff.rst``.

Estimates
---------

The kit models ``fakeram_256x64`` at the typical corner only. These figures therefore rest on that model and are estimates:

* every timing path that starts or ends at a memory, which the constraints derate by 10% each way at every corner, and the arcs of the slice's Liberty views that pass through a memory,
* the memories' power (90.5 mW of the workload and 90.6 mW of the BIST run) and every total that holds it, because the model charges the same energy for every clock whether a memory is enabled or not (7.7% of the workload's memory cycles are enabled, and all of the BIST run's),
* the static drop, which is computed at that power.

The GDS has no layout inside the memories, so the drop and the layout checks stop at their pins.
