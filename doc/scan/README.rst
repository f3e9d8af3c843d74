Scan chain definitions
======================

The two files here are generated, not written by hand. ``flow/common/scan_stitch.tcl`` writes them during the placement stage of each level (``make place-engine``, ``make place-slice``) into ``build/LEVEL/scan_chains.txt``, and these copies come from the layout built by ``make layout`` at commit 3291a59, the signed-off layout of RTL freeze. Each line gives the chain, the position, the kind (flop, lockup latch or engine segment), the instance and the number of inversions from ``scan_in`` to that register's value. A rebuilt layout writes its own file, which ``make handoff`` delivers.

=========================  ======================================================
File                       Contents
=========================  ======================================================
``qlb_slice_chains.txt``   the 24 chains of the slice, each with one engine segment
``qlb_engine_chains.txt``  the four segments of one engine
=========================  ======================================================
