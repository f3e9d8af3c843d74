Fjordic-QLB floorplan
=====================

The slice is laid out in two levels. ``qlb_engine`` is a small square partition that holds one AES-128 decryption engine. ``qlb_slice`` holds the 24 SRAM macros in one array at the top of the core, the ``ENGINES`` copies of the engine in two rows below it, and the rest of the logic in strips to the west, the east and the south. This note derives the sizes and margins of both levels and tells you how to build and check them. The outline of the slice was fixed at RTL freeze, from the placed area of the whole RTL. Figures that rest on the earlier slice synthesized with stand-ins for the affinity unit are marked as such.

Engine
------

Outline
~~~~~~~

The engine's core is sized from its own synthesized netlist at a starting utilization of 62%. Every flop is later replaced by its scan twin, which is five sites wider, so the sizing counts that growth up front.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cells
     - 6,413, of which 390 flops
   * - synthesized cell area
     - 735.8 um2
   * - area with scan flops
     - 764.2 um2
   * - core at 62%
     - 35.208 x 35.640 um (1,254.8 um2)
   * - margin to the die edge
     - 1.08 um (4 rows)
   * - die
     - 37.368 x 37.800 um
   * - placed utilization
     - 63.6%, taps, output buffers and repair buffers included

The core width is rounded up to an even number of sites and the height to an even number of rows, so that the copies at the top all start on the same row parity.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
   * - west
     - ``clk``, ``rst_n``, ``start``, ``ct_in[127:0]``, ``key_in[127:0]``
     - 259
     - M4
   * - north
     - ``done``, ``sid_out[63:0]``
     - 65
     - M5
   * - south
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - M5

The engine bus arrives from the dispatch stage in the west strip of the slice, and the server ID leaves north toward the server-table row. Pins within an edge are placed near their logic, at least two tracks apart. Every output is driven by a BUFx4 at its pin. Without it ``sid_out`` came straight from its flop, and the slice read 353 ps from the engine's clock to ``sid_out`` with a 216 ps slew into a 9.5 fF load, which left the server-table address path of the farthest engine 12.8 ps short.

Power grid
~~~~~~~~~~

The engine's grid ends on M5, where its supply pins are, so that the slice can cross every engine on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on the row boundaries
     - 0.018 um
     - 0.54 um for each net
   * - M5
     - vertical straps, VDD and VSS 0.192 um apart
     - 0.12 um
     - 2.976 um for each pair (62 tracks)

The M5 straps are the block's supply pins. Signals route on M2 to M5, and the clock on M4 and M5.

Slice
-----

Outline
~~~~~~~

The core height is set by what stands in each column from south to north. The width then follows from the starting utilization of 62%, with the SRAM halos and the engines counted as occupied.

.. list-table::
   :header-rows: 1

   * - From south to north
     - Height
   * - south strip (migration intake, TAP, MBIST controller, south pins)
     - 10.80 um
   * - two rows of engines with a 10.80 um channel between them
     - 86.40 um
   * - channel for the server-address stage
     - 10.80 um
   * - SRAM array, three rows of 42.0 um macros at a pitch of 43.2 um
     - 128.40 um
   * - margin above the array
     - 0.12 um
   * - core height
     - 236.52 um

.. list-table::
   :header-rows: 1

   * - Area, from the slice synthesized with stand-ins for the affinity unit
     - um2
   * - standard cells (7,540 flops, each 0.073 um2 larger once scanned)
     - 4,730
   * - 24 macros with 0.54 um halos, 17.80 x 43.08 um each
     - 18,404
   * - 6 engines with 0.54 um halos, 38.448 x 38.880 um each
     - 8,969
   * - total
     - 32,103

At 62% this total needs 51,780 um2, which at the least height of 236.4 um is a core 219 um wide. The affinity unit was still missing from that netlist, so the first floorplan kept the plan's core of 245.0 x 244.89 um, on which the stand-in netlist placed at 54.3%.

The outline was fixed at RTL freeze from the placed slice of the whole RTL (commit 9098871), which held 7,821 um2 of cells and 27,373 um2 of macros and engines with their halos. At 62% this needs a core of 56,765 um2. The height is kept at its least value, 236.4 um, and the width follows.

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Width
     - Height
     - Area
   * - core (``CORE_WIDTH`` 240.1, ``CORE_HEIGHT`` 236.4, on the site and row grid)
     - 240.084 um
     - 236.520 um
     - 56,785 um2
   * - die (2.16 um margin on every side)
     - 244.404 um
     - 240.840 um
     - 58,862 um2

The aspect of the die is 1.015. On this outline the placed slice holds 7,812 um2 of cells, 62.0% of the core with the halos and engines counted (``make check-floorplan`` on the layout of commit 1d86cac).

SRAM array
~~~~~~~~~~

The array is 155.00 um wide and 128.40 um high, centred in x and placed at the top of the core (x 44.70 to 199.70 um, y 110.16 to 238.56 um). Each row holds four back-to-back pairs. The left macro of a pair is placed R0, so that its pins face west, and the right macro is mirrored about the Y axis (MY), so that its pins face east. The pin edges of neighbouring pairs therefore face each other across a 7.08 um channel, which holds both wrappers' read-data registers, BIST compare and hold buffers, and in the lowest row the server-table address logic. With 0.54 um halos, 6.0 um of rows remain in each channel. Macros are never rotated.

On the outline at RTL freeze the array stood 4.32 um below the top of the core and its channels were 6.0 um wide. Global routing then overflowed in the channels between the engines (see the run record of the slice's congestion), so the array was raised to the top of the core, which gives those 4.32 um to the engine channels below it, and its channels were widened to 7.08 um, which the 44 um east of the array had room for.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Contents
   * - lowest
     - ``g_sram[0]`` to ``g_sram[7]``
     - server table, slot 0 then slot 1, banks in order
   * - middle
     - ``g_sram[8]`` to ``g_sram[15]``
     - affinity ways 0 and 1
   * - top
     - ``g_sram[16]`` to ``g_sram[23]``
     - affinity ways 2 and 3

The row pitch of 43.2 um is 20 times 2.16 um, which is both 8 rows and 45 M4 tracks. Every macro then starts on the row grid, and its M4 pins lie on M4 tracks. The 1.2 um between rows is less than two halos, so no row of cells is left there. Signals cross the array on M5 to M7, since the macros block only M1 to M4.

Engines
~~~~~~~

The engines stand in two rows of ``ENGINES``/2 (three by default) under the array, from 12.96 um above the core's south edge. Channels of 8.64 um between the columns and of 10.80 um between the rows carry the engine bus, which is broadcast to every engine's west edge, and the server IDs going north. Engine 0 is at the west end of the lower row.

The position follows the data flow. The descriptor enters on the west edge, and the intake, hasher, key store and dispatch that feed the engines lie west of them, while only the decision stage lies east. With the engines centred under the array, the 55.3 um west of them held 3,260 um2 of cells at 57% of the strip, and the same width east of them held 472 um2 (8%). The engines are therefore shifted 17.28 um (eight rows of 2.16 um) east of the array's centre, to x 74.83 to 204.22 um. The west strip becomes 72.7 um wide, and the east strip, 38.0 um wide, still has about eight times the area its cells need.

The channel between the rows carries the engine bus east to the columns and the lower engines' server IDs north, and holds part of the server-address logic. At 8.64 um it held most of the global-routing overflow. With the array raised, the 4.32 um gained are split between this channel and the one above the upper row, so that both are 10.80 um (10.82 um and 10.78 um as placed).

The bus turns onto M4 into 256 pins along every engine's west edge. A soft placement blockage 3.24 um wide along each west edge, outside the halo, keeps the placer from filling the tracks that these turns need. Global placement spreads the slice's cells to a density of 0.56, since they fill only about a quarter of the area that the macros and engines leave.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Placement
     - Layer
   * - west
     - ``desc_ready``, ``desc_valid``, ``desc_data[447:0]``
     - 450
     - evenly spaced from south to north in bit order, 0.54 um apart
     - M4
   * - east
     - ``dec_valid``, ``dec_ready``, ``dec_data[39:0]``
     - 42
     - near their logic
     - M4, M6
   * - south, west half
     - ``mig_ready``, ``mig_valid``, ``mig_data[319:0]``
     - 322
     - evenly spaced from west to east in bit order, 0.35 um apart
     - M5
   * - south, middle
     - ``clk``, ``rst_n``
     - 2
     - within 6 um of the centre
     - M5
   * - south, east half
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 55
     - near their logic
     - M5

The descriptor is placed in bit order so that its CID block (bits 127:0) enters at the south, next to the engine bus, and the 4-tuple higher up, toward the hasher. No pin lies within 4 um of a corner.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on the row boundaries
     - 0.018 um
     - 0.54 um for each net
   * - M5
     - vertical straps, also over the macros, joined to their M4 supply pins
     - 0.12 um
     - 2.25 um for each pair
   * - M6
     - horizontal straps, also over the engines, joined to their M5 supply pins
     - 0.544 um
     - 6.25 um for each pair
   * - M7
     - no straps
     -
     -
   * - M8
     - horizontal, on every M6 strap of its net, laid after the stacks
     - 2.0 um (the layer's maximum)
     - as M6
   * - M9
     - vertical mesh, the slice's supply pins
     - 3.6 um, 1.0 um apart
     - one pair every 12.5 um

The rows in a channel between memory pairs are 4.86 um long and get their supply only from the M5 straps that lie wholly over them. At a pitch of 2.25 um every channel holds at least two straps of each net wherever the array lies. At 2.7 um the middle channel of the frozen outline held one VSS strap, and a clock buffer at the end of its rails dropped 14.2 mV (2.03%).

M6 joins the mesh through V6, V7 and V8 stacks wherever it crosses an M9 strap of its net outside the M7 bands. The grid builder makes no such stack where an M8 strap already covers the M6 strap, so M8 is laid in a second pass after the stacks. The kit's deck allows M7 no wider than 0.64 um (rule M7.W.2), and a stack's M7 pads are as wide as the M9 strap above them. The first pass therefore lays each M9 strap as three 0.50 um columns 1.52 um apart and builds one stack under each column, with M7 pads 0.374 um wide. The columns are then drawn over by the whole 3.6 um strap. Each stack holds 4 x 5 cuts at a pitch of 0.114 um both ways, 60 a crossing, which leaves 82 nm between cuts where the rules ask for 45 nm. The M8 to M9 vias use 0.114 um. The memories draw most of the slice's power (about 6.5 W/mm2 over the array), which sets these widths. The derivation and the drop figures before and after are in the run record of the slice power grid.

M7 reservation
~~~~~~~~~~~~~~

A third of the M7 tracks is kept for the chip's port buses overhead. The floorplan writes vertical M7 routing obstructions over the full die height, centred half way between the mesh pairs, at x = 12.5 + 25k um. Their width is the number of tracks that a third of the die's tracks needs, shared among the bands and rounded up. On the frozen outline there are 10 bands, each 8.192 um (128 tracks) wide, and they hold 1,280 of the 3,819 M7 tracks (33.5%).

Bumps
~~~~~

The C4 bumps lie on a 50 um grid that starts 25 um from the die's origin, VDD where the column and row indices add up to an even number and VSS elsewhere. The slice has 5 x 5 bumps, 13 on VDD and 12 on VSS. The floorplan stage writes them as sign-off feed points to ``power_sources.toml`` in the level's build folder, three points on the net's M9 strap under each pad (at the bump's centre and 6 um above and below it). You paste those lines into the ``[power]`` table of the slice's sign-off configuration.

Building the layout
-------------------

Each stage is one script in ``flow/engine`` or ``flow/slice``, run by the router in a session of its own. Every stage reads the flow's settings from ``flow/settings.tcl`` and takes its inputs from the environment. ``make floorplan-engine``, ``place-engine``, ``abstract-engine``, ``floorplan-slice`` and ``place-slice`` set them for you. The tool command lines are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``BUILD_DIR``
     - folder for the level's databases and reports
     - ``build/engine`` or ``build/slice``
   * - ``NETLIST``
     - synthesized netlist, read by the floorplan stage
     - ``synth.v`` in the build folder
   * - ``SDC``
     - constraints of the layout flow
     - ``constraints/LEVEL/flow.sdc``
   * - ``PLATFORM_DIR``
     - the ASAP7 platform
     - ``/opt/orfs/flow/platforms/asap7``
   * - ``CORNER``
     - Liberty corner, SS, TT or FF
     - SS
   * - ``ENGINE_VIEWS``
     - engine abstract and timing views, read by the slice
     - ``build/engine/views``
   * - ``CORE_WIDTH``, ``CORE_HEIGHT``
     - slice core in um
     - 240.1 and 236.4
   * - ``ABSTRACT_SOURCE``
     - engine database from which the views are written
     - ``placed.odb`` in the build folder

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - ``engine/floorplan.tcl``
     - netlist, SDC
     - ``floorplan.odb``, ``floorplan.def``
   * - ``engine/place.tcl``
     - ``floorplan.odb``, SDC
     - ``placed.odb``, ``placed.def``, ``placed.v``, ``scan_chains.txt``
   * - ``engine/abstract.tcl``, once for each corner
     - ``placed.odb``, SDC without its ``set_driving_cell`` line
     - ``views/qlb_engine.lef``, ``views/qlb_engine_CORNER.lib``
   * - ``slice/floorplan.tcl``
     - netlist, SDC, engine views
     - ``floorplan.odb``, ``floorplan.def``, ``power_sources.toml``
   * - ``slice/place.tcl``
     - ``floorplan.odb``, SDC, engine views, the engine's ``scan_chains.txt``
     - ``placed.odb``, ``placed.def``, ``placed.v``, ``scan_chains.txt``

The placement stage swaps every flop on ``clk`` for its scan twin, places globally with timing, stitches the chains by location (4 in the engine, 24 in the slice, each through one engine segment), repairs slew, load and setup against ideal clocks, and legalizes. Reports of timing, area and design rules go to ``reports/`` in the build folder, with a summary line of WNS, TNS and hold in ``placed.summary``. A trial global route at the end writes the congestion to ``reports/placed.congestion`` and is not saved.

Timing at placement uses the SS Liberty of all three threshold voltages, the derates and uncertainty of the constraints (5% on cells, 10% on the SRAM macros, whose Liberty is typical only, and 22 ps of setup uncertainty), the platform's wire values for signals, and M5's for the clock.

You draw a picture of a placed level with::

    QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/slice/placed.def PICTURE_PNG=build/slice/placed.png \
      PICTURE_LEFS=build/engine/views/qlb_engine.lef openroad -no_splash -exit scripts/layout_picture.tcl

ECO after routing
~~~~~~~~~~~~~~~~~

Between ``route`` and ``finish`` each level runs an ECO stage (``flow/engine/eco.tcl``, ``flow/slice/eco.tcl``, ``make eco-LEVEL``). It reads ``routed.odb`` with the route stage's ``routed.spef`` and times every sign-off mode at SS and FF in one session of the router. The router's timer holds several modes at once, so each mode file (``constraints/LEVEL/MODE.sdc``) is read into a mode of its own, with a scene for each corner, and the flow's merged constraints are dropped. The mode files are read on the extracted wires, because their port delays count from the routed clock tree, and the SPEF is read again after them for the loads that they set.

Any warning while a mode file is read stops the stage. A pattern that matches nothing only warns, and the case analysis behind it, such as that on the ``select_q`` pins of the BIST select, would be lost without a trace. At the slice one warning is allowed (STA-3793): case analysis on ``scan_en`` reaches the engines' ``scan_en`` pins, which their timing views cannot follow. Sign-off also times the engines by their views. The check stopped a run on a copy of the slice's constraints whose ``select_q`` pattern had a ``/`` in place of the dot.

The stage then repairs hold to a 10 ps margin in every mode, and setup where a mode misses it, inside an incremental global route. Cells that the repair left unchanged are locked while the new and resized ones are legalized. The wires of every net on a new, resized or moved cell are taken off, and the router routes those nets again. Any violation that the router leaves fails the stage, as in ``route``. The design is saved as ``eco.odb`` before it is extracted, because extraction drops the router's patches, and ``finish`` reads it. If detailed routing stops at a pin without an access point (DRT-1231), the stage takes the wires off that pin's net too and routes again. None of the runs so far has stopped there.

.. list-table::
   :header-rows: 1

   * - File in the build folder
     - Contents
   * - ``reports/eco_before.modes``
     - worst setup and hold slack in ps and failing endpoints of each mode and corner, on the routed wires
   * - ``reports/eco.modes``
     - the same before and after the ECO, and the cells that it added, resized and removed
   * - ``reports/eco.paths``
     - the worst setup and hold path of each mode and corner after the ECO
   * - ``eco.odb``, ``eco.spef``
     - the repaired design and its parasitics

In the first layout with this stage, built on commit 4aa925e, every mode of a level gave the same worst hold at FF, and every mode but shift the same worst setup at SS. No endpoint failed before or after the ECO. The slice's session, with ten scenes, took under 3 minutes and peaked at 15.2 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold at FF, routed
     - Hold at FF, after the ECO
     - Setup at SS, routed
     - Setup at SS, after the ECO
     - Cells added
     - Cells resized
   * - engine
     - +13.6 ps
     - +14.9 ps
     - +26.0 ps
     - +26.0 ps
     - 3
     - 2
   * - slice
     - +10.1 ps
     - +14.4 ps
     - +29.1 ps
     - +29.2 ps
     - 685
     - 333

Checking the floorplan
----------------------

``scripts/check_floorplan.py --level LEVEL --build FOLDER`` holds a placed level and the flow's settings to the targets below, and exits with 1 if any fails. For the slice it also reads the placed engine, to count the engine's segments in each chain.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - outline
     - aspect at most 1.2
   * - utilization
     - cells, taps and macros with halos at most 75% of the core
   * - keep-outs
     - macros inside the core, apart, and no cell within 0.54 um of a macro
   * - macros
     - 24 SRAMs in R0 or MY only, each back to back with a mirrored partner, pin edges on channels of at least 6 um, the server table below the affinity rows, engines in R0
   * - pins
     - every port on its edge and half edge as in the pin table, on the allowed layers, supply pins on M5 (engine) or M9 (slice)
   * - chains
     - 4 (engine) or 24 (slice) chains, each from ``scan_in[i]`` to ``scan_out[i]``, every scan flop on one, lengths within 2 flops, one engine segment in each slice chain
   * - routing layers
     - the flow's signal layers end on the sign-off configuration's top layer (M5, M7), no supply shape above its top supply layer (M5, M9) and no signal wire above M5 or M7
   * - M7 reservation
     - bands over the full die height, of equal width and pitch, at least a third of the tracks, and no supply or signal shape on M7 inside a band

``tests/cases/floorplan_faults.py --build build/slice --out FOLDER`` makes five copies of a passing slice layout, each with one fault (a macro turned by 180 degrees, a descriptor pin on the east edge, a missing M7 band, a flop left off its chain, a cell inside an SRAM halo), and passes only if the check fails each of them on the right target.
