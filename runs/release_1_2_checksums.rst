Checksums of release 1.2's grade
================================

This record gives the grade's layout its checksums, ``grade1500/release_1_2.sha256``, which ``make release-1.2-layout`` checks as ``make release-1.0-layout`` and ``make release-1.1-layout`` check theirs. The rebuild below was first held against three things of the release 1.2 run that the repository keeps. The run's build folder, with the grade's hand-off manifest, was later found still on the machine's build cache, and its checksums were compared too (section Release 1.2 run's manifest).

Sources of the checksums
------------------------

The checksums come from CI's clean build of commit d1ce33c. Its layout inputs are those of the release commit 2b014ec, since ``git diff d1ce33c 2b014ec`` changes only two prerequisites of the grade's sign-off targets in the ``Makefile``. Its scan chain file of the grade's slice equals ``doc/scan/qlb_slice_1500_chains.txt``, which was taken from the release run. The picture ``doc/images/qlb_slice_1500.png`` was drawn from the release run's layout by ``make pictures-1500``.

The rebuild
-----------

A clone of commit 7d5466d, the first with the new stamps, with an empty build folder, ran ``make synth layout eco1 release-1.1-layout layout-1500 THREADS=4`` on 2026-12-24 from 14:58 to 15:22 UTC (24 minutes, beside other jobs on the machine). It rebuilt every layout: release 1.0's engine and slice, the ECO of release 1.1, and both levels of the grade. From its console:

.. code-block:: text

   release 1.0: both layouts have the release run's checksums
   release 1.1: the ECO's layout has the release run's checksums

``make pictures-1500`` then drew the grade's slice in 35 s.

.. list-table::
   :header-rows: 1

   * - File
     - CI build of d1ce33c
     - Rebuild at 7d5466d
     - Release 1.2 run
   * - ``engine_1500/final.def``
     - e74873f9...
     - e74873f9...
     - e74873f9...
   * - ``engine_1500/final.gds``
     - 5eaa7c7a...
     - 5eaa7c7a...
     - 5eaa7c7a...
   * - ``slice_1500/final.def``
     - 7cae5073...
     - 7cae5073...
     - 7cae5073...
   * - ``slice_1500/final.gds``
     - 4dbca992...
     - 4dbca992...
     - 4dbca992...
   * - ``slice_1500/scan_chains.txt``
     - equal to the committed file
     - equal to the committed file
     - ``doc/scan/qlb_slice_1500_chains.txt``
   * - ``pictures_1500/qlb_slice.png``
     - not drawn
     - byte for byte the committed picture (840a8a8d...)
     - ``doc/images/qlb_slice_1500.png``
   * - release 1.0 and 1.1 layouts
     - the release runs' checksums
     - the release runs' checksums
     - the release runs' checksums

The rebuild and CI's build agree on all four files, and the rebuild's chain file and picture are those of the release run.

A second clean build came with the sign-off prerequisites. ``make prerequisites-qlb_slice_1500`` at commit a964071, with the stamps of that commit, rebuilt every layout in a copy of the tree with an empty build folder in 1,727 s. All ten checksums of ``eco/release_1_0.sha256``, ``grade1500/release_1_1.sha256`` and ``grade1500/release_1_2.sha256`` matched, and so did the chain file. A different slice layout would have moved its chains or its picture, so the checksums above are taken as the release's. ``make release-1.2-layout`` was seen to fail once, with a line added to a copy of the slice's ``final.def``:

.. code-block:: text

   build/slice_1500/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

What the stamps missed
----------------------

The release 1.2 run found the grade's slice layout from a clean build different from the working tree's earlier build, and named stamps that did not follow ``flow/common`` as the likely cause. The stamps of the grade's stages did list ``flow/common``: CI's build of d1ce33c shows ``cts_common.tcl``, ``reports.tcl`` and ``route_common.tcl`` in ``slice_1500/route.stamp``, for instance. What they missed lay elsewhere:

.. list-table::
   :header-rows: 1

   * - Input
     - Stages that read it
     - Release 1.2's stamps
   * - ``flow/settings.tcl``, ``flow/common/*``, ``clock_report.tcl``, ``merge_gds.py``
     - the ECO's finish, through ``flow/slice/finish.tcl``
     - missing: the stamp named ``flow/slice/finish.tcl`` as a plain input and did not follow it (``eco1/finish.stamp`` lists five files)
   * - the files that ``flow.sdc`` sources
     - every stage
     - missing where no other rule named the level's constraints, as in the ECO's finish
   * - a script that a setting chooses (``flow/grade_1500.tcl``)
     - the grade's stages
     - skipped by the stamp, named by hand in the grade's rules
   * - the engine's views
     - every slice stage
     - in the floorplan's stamp alone
   * - the engine's GDS and netlist
     - the slice's finish, and the grade's SLVT report
     - missing
   * - ``routed.spef``
     - the ECO stage
     - missing

Reading the stage scripts found the first four rows and the engine's GDS. Holding each stage's stamp of the rebuild against the router's run record of that stage, which lists every file the stage read, found the route's parasitics and the engine's netlist. In the second build's 32 run records, every file that a stage read is in its stamp but the kit's extraction rules, which stay out like its LEF and Liberty files. A stale engine view or GDS behind the slice's placement or finish could give a slice layout that no clean build repeats. The working tree's build of the grade was not kept either, so which input stood stale there was not traced.

Not checked
-----------

* The first rebuild ran at 7d5466d, before the route's parasitics and the engine's netlist joined the stamps. Neither changes an input of a layout, and the second build had both.
* The picture was drawn from the first rebuild alone.

Release 1.2 run's manifest
--------------------------

The grade's hand-off manifest of the release 1.2 run names commit 2b014ec and lists ``engine/qlb_engine.gds`` with 5eaa7c7a... and ``slice/qlb_slice.gds`` with 4dbca992..., the checksums above. The manifest lists no DEF, so the DEFs were compared with the files of that run's build folder: ``slice_1500/final.def`` 7cae5073... and ``engine_1500/final.def`` e74873f9..., again the checksums above. The grade's layouts therefore rebuild exactly, and ``grade1500/release_1_2.sha256`` holds the release run's checksums.
