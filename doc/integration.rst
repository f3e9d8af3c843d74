Integrating the slice
=====================

The chip carries eight copies of ``qlb_slice``, one per 200G port. Each copy is a hard macro of 244.404 x 240.840 um that holds the 24 ``fakeram_256x64`` memories, six hardened ``qlb_engine`` blocks and the rest of the logic. It is placed between its parser on the west and its packet buffer on the east. This note gives you what you need to place, connect, clock, test and power a slice without reading the RTL.

The signed-off layout is that of commit 3291a59, signed off as "slice sign-off 4" and "engine sign-off 3" in the table of runs (``runs/README.rst``). Figures taken from that layout name their run. Most come from the hand-off run (``runs/handoff.rst``), which wrote the package below from a build of that layout, and the pin, band and bump tables are generated from its abstract. The floorplan will change before tape-out, so after the rebuild you must run ``make handoff`` and ``make handoff-pins HANDOFF_PINS_RUN=...`` again and refresh every figure that names the hand-off run.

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

The descriptor pins are on the west edge (M4), the decision pins on the east edge (M4 and M6), and the migration, clock, reset, scan and TAP pins on the south edge (M5). Every port except ``dec_ready`` has a register next to its pin. ``dec_ready`` passes through about ten cells into the count of the decision queue (``u_decision.count``), and that path is the slice's worst, +42.5 ps at SS (hand-off run). The tables of ``integration_pins.rst`` give each group of pins with its layer and its positions.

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
     - 261.8 ps (252.1 to 270.8)
     - 18.8 ps
     - 134.2 ps (128.4 to 141.9)
     - 13.4 ps
   * - ``tck``
     - 20
     - 241.8 ps (233.9 to 245.9)
     - 12.1 ps
     - 125.7 ps (122.1 to 130.6)
     - 8.5 ps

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
   * - ``rst_n`` with ``test_mode`` at 1
     - The synchronizer is bypassed, and ``rst_n`` resets the ``clk`` domain at the next edge. This is for scan test only.

At power-up:

#. Hold ``trst_n`` low, or hold ``tms`` high for five ``tck`` cycles, so that the TAP starts in Test-Logic-Reset.
#. Hold ``scan_en`` and ``test_mode`` at 0, and ``rst_n`` low for at least four rising edges of a running ``clk``.
#. Release ``rst_n``. The slice sweeps every row of its memories, and ``desc_ready`` and ``mig_ready`` rise 256 to 270 cycles later.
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
     - 103.6 ps in, 199.0 ps out
     - 15.5 ps in, 74.7 ps out
   * - ``dec_valid``, ``dec_data``, ``dec_ready``
     - ``clk``
     - 330 ps
     - the packet buffer lies just beyond the east edge
     - 148.0 ps out, 42.5 ps in
     - 36.4 ps out, 21.5 ps in
   * - ``mig_valid``, ``mig_data``, ``mig_ready``
     - ``clk``
     - 400 ps
     - the host interface is across the die
     - 76.4 ps in, 114.6 ps out
     - 18.6 ps in, 81.1 ps out
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``, falling edge
     - 5 ns
     - the TAP master changes ``tms`` and ``tdi`` on the falling edge and samples ``tdo`` on the rising edge
     - 4,486.6 ps in, 4,770.2 ps out
     - 10,011.4 ps in, 10,054.0 ps out
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 20% of the period (2 ns in shift)
     - the tester's pin skew and the chip's pads and wires
     - 7,694.5 ps in, 7,552.9 ps out, in shift
     - 16.9 ps in, 73.2 ps out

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
     - +42.5
     - +37.2
     - +13.8
   * - ``qlb_slice``
     - shift
     - +350.7
     - +37.2
     - +13.8
   * - ``qlb_engine``
     - func
     - +26.0
     - +40.3
     - +14.0
   * - ``qlb_engine``
     - shift
     - +7,770.0
     - +40.3
     - +14.0

Sign-off extracts its own parasitics and read +48.7 ps of setup and +13.6 ps of hold at the slice, and +31.8 ps and +13.1 ps at the engine (slice sign-off 4, engine sign-off 3). Flat timing of both levels' netlists agrees with the levels' own figures (README, section Status).

Scan and TAP access
-------------------

The slice has 24 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds 403 or 404 flops, among them one segment of 97 or 98 flops inside an engine, and the chains hold 30 lockup latches in all (``scan/qlb_slice_chains.txt`` of the hand-off run, the layout of commit 3291a59). Every ASAP7 scan flop inverts, so the definition gives the parity of each bit. Every ``clk`` flop is on a chain except the three of the reset synchronizer, and the TAP's ``tck`` flops are on none, so the TAP stays usable during scan. For scan, hold ``test_mode`` at 1, shift at up to 100 MHz with ``scan_en`` at 1, and capture at speed with ``scan_en`` at 0.

The TAP is an IEEE 1149.1 controller. You can chain it behind the chip's TAP controller. Its instruction register is 4 bits long and captures 4'b0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE, selected in Test-Logic-Reset
     - 32 bits, 32'h0001_0001
   * - 4'b1000
     - BIST_CTRL
     - 1 bit, the run bit
   * - 4'b1001
     - BIST_STATUS
     - 218 bits, read only
   * - 4'b1111 and every other code
     - BYPASS
     - 1 bit, captures 0

The IDCODE holds version 4'h0 (bits 31:28), part number 16'h0010 (bits 27:12), manufacturer 11'h000 (bits 11:1) and a fixed 1. Set the manufacturer field through the ``IDCODE_VALUE`` parameter of ``qlb_tap``. ``tdo`` changes on the falling edge of ``tck`` and is driven to 0 outside Shift-IR and Shift-DR, because a slice port has no tri-state driver. On a shared chain you must select it with a multiplexer.

Memory BIST
-----------

To test the memories through the TAP:

#. Load BIST_CTRL and shift in 1. The run starts on the 0 to 1 change of the run bit at Update-DR.
#. Load BIST_STATUS and capture it until bit 0 (done) is 1, or wait 50,000 ``clk`` cycles.
#. Capture BIST_STATUS once more and shift out all 218 bits, least significant first.
#. Load BIST_CTRL with 0 before the next run.

When the request reaches ``clk``, both readies fall and the slice drains. The controller then runs March C- with four data backgrounds on all 24 memories, sweeps every row to zero, sets done and raises the readies. A run took 10,534 ``clk`` cycles in the sign-off bench (slice sign-off 4). Both tables are empty afterwards, so you must configure the slice again.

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

While done is 0 the whole register captures as 0. Memories 0 to 3 hold the server table of slot 0, 4 to 7 that of slot 1, and 8 to 23 the affinity cache (way *w*, bank *b* in memory 8 + 4\ *w* + *b*). A memory with no fail reads its row as 0.

Power
-----

The hand-off run simulated the routed netlists on the workload and on the BIST run and read a window of 2,000 cycles of each at TT, in the mode of the run. Its figures equal those of the power comparison at commit ebfcc61.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Memories
     - Engines
     - Rest of the slice
     - Clock network (inside the rows)
   * - functional workload
     - 139.9 mW
     - 90.5 mW
     - 23.0 mW
     - 26.4 mW
     - 7.6 mW
   * - BIST, March C- on all 24 memories
     - 114.6 mW
     - 90.6 mW
     - 0.1 mW
     - 23.9 mW
     - 6.0 mW

The static drop budget is 2.0% of the supply for the slice and 0.4% inside each engine, at the workload's power. Sign-off read the drop at 176.1 mW, the workload's power with 1.5 mW added to each memory and each engine at the 4.041 mW of its own run.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off (slice sign-off 4)
     - Where
     - Estimate (hand-off run)
     - Where
   * - VDD
     - 11.3 mV, 1.62%
     - ``g_sram[11].u_wrap.u_ram`` (110.842, 170.208)
     - 12.5 mV, 1.78%
     - ``g_sram[11].u_wrap.u_ram`` (110.8, 170.2)
   * - VSS
     - 11.1 mV, 1.59%
     - ``_058898_`` (123.795, 214.38)
     - 13.8 mV, 1.97%
     - ``sram_clock_189942`` (124.0, 147.4)

The estimate solves the same mesh from the same bumps at 176.0 mW, formed from the power of every instance in the workload's window, with each engine as the sum of its cells and 1.5 mW added to each memory. It read 8% more than sign-off on VDD when the grid was first rebuilt (run record of the slice power grid), so take sign-off's figures as the drop and the estimate's as the place to look. Both VSS hot spots lie in the middle channel of the memory array, whose rows are fed only from the M5 straps over them. The engines read 0.18% on each rail in their own sign-off.

Estimates
---------

The kit models ``fakeram_256x64`` at the typical corner only. These figures therefore rest on that model and are estimates:

* every timing path that starts or ends at a memory, which the constraints derate by 10% each way at every corner, and the arcs of the slice's Liberty views that pass through a memory,
* the memories' power (90.5 mW of the workload and 90.6 mW of the BIST run) and every total that holds it, because the model charges the same energy for every clock whether a memory is enabled or not (7.7% of the workload's memory cycles are enabled, and all of the BIST run's),
* the static drop, which is computed at that power.

The GDS has no layout inside the memories, so the drop and the layout checks stop at their pins.
