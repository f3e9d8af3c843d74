Scan chain definitions
======================

The files here are generated, not written by hand. ``flow/common/scan_stitch.tcl`` writes them during the placement stage of each level (``make place-engine``, ``make place-slice``) into ``build/LEVEL/scan_chains.txt``, and these copies come from the layout built by ``make layout`` at commit 3291a59, the signed-off layout of RTL freeze. Each line gives the chain, the position, the kind (flop, lockup latch or engine segment), the instance and the number of inversions from ``scan_in`` to that register's value. A rebuilt layout writes its own file, which ``make handoff`` delivers.

=================================  ======================================================
File                               Contents
=================================  ======================================================
``qlb_slice_chains.txt``           the 24 chains of the slice, each with one engine segment
``qlb_engine_chains.txt``          the four segments of one engine
``qlb_slice_1_1_chains.txt``       the 24 chains of the slice in release 1.1
``qlb_slice_1500_chains.txt``      the 24 chains of the 1.50 GHz grade's slice
``qlb_engine_1500_chains.txt``     the four segments of the 1.50 GHz grade's engine
``qlb_slice_lp_chains.txt``        the 24 chains of the low-power revision's slice
``qlb_slice_lp_1_4_chains.txt``    the 24 chains of the low-power revision's slice in release 1.4
``qlb_slice_1500_1_4_chains.txt``  the 24 chains of the 1.50 GHz grade's slice in release 1.4
=================================  ======================================================

``qlb_slice_1_1_chains.txt``       is generated too: the ECO stage of change 1 (``flow/eco1/eco.tcl``, ``make eco1``) reads the release 1.0 definition of the rebuilt layout, inserts the two new flops (``u_server_table.read_matched`` at position 86 of chain 9, ``u_server_table.cross_matched`` at position 272 of chain 20), renumbers the positions behind them and flips their parity, and writes ``build/eco1/scan_chains.txt``. This copy is that file from the release 1.1 run. A tester tells the two definitions apart by the IDCODE: version 4'h1 takes this file.

The two ``1500`` files are generated the same way, by the placement stages of the grade's levels (``make layout-1500``, into ``build/slice_1500/scan_chains.txt`` and ``build/engine_1500/scan_chains.txt``), from the layout of the release 1.2 run (built from commit c93e016), which the grade's sign-off judged in that run. A tester takes them for IDCODE version 4'h2. The slice's file replaces the one from the working tree's earlier layout of the grade, whose chains held the same flops in another order.

``qlb_slice_lp_chains.txt``        is generated the same way, by the placement stage of the low-power revision (``make layout-lp``, into ``build/slice_lp/scan_chains.txt``), from the layout that its first sign-off runs judged in the working tree (run 3 of the revision's run record). The release 1.3 run (built from commit 66d3237) rebuilt that layout byte for byte and wrote the same file, line for line, which its sign-off judged. Its chains hold 7,355 flops, 403 or 404 a chain, with 29 lockup latches, and its engine segments are release 1.0's. A tester takes it for IDCODE version 4'h3. The memories' clock gates add no flop to any chain.

The two ``1_4`` files are generated the same way, by the placement stages of the release 1.4 layouts (``make release-1.4-layouts``, built from commit bf11380), which release 1.4's sign-off judged. The BIST fixes add ``tck`` flops only, which are on no chain, but the slices were placed and stitched again. The revision's chains hold 7,355 flops, 403 or 404 a chain, with 31 lockup latches, and a tester takes them for IDCODE version 4'h4. The grade's hold 7,430 flops, 407 or 408 a chain, with 31 lockup latches, for version 4'h5. The engines' segments are unchanged: release 1.0's in the revision and ``qlb_engine_1500_chains.txt`` in the grade.
