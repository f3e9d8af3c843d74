Slice DRC over more windows
===========================

Sign-off runs the flow's KLayout deck on 125 of the slice's 625 windows of about 10 um, as it draws them, and ``--seed`` draws others. These runs add further draws on the layout of commit 1d86cac, each as ``signoff run signoff/qlb_slice.toml --only drc --seed N`` with its own ``--out`` folder, beside the whole sign-off run, whose own draw counts too.

The report does not say which windows were drawn. It gives the verdict, the number of windows (125 of 625), the markers in the rules that stock blocks also break, and those markers' places in ``drc/violations.txt``. Each run leaves the layout of every drawn window in its ``drc`` folder (``windowN.gds``), and ``scripts/drc_windows.py`` places each of them on a grid of 25 x 25 equal windows (9.776 x 9.634 um) by the cell that most of its small shapes touch. A window whose small shapes split about evenly between two cells (the stronger one less than twice the other) is not counted. The script fails when a run folder holds no window layouts or a window layout holds no shapes.

Each run below is ``--only drc`` with the seed given, except the first, which is the draw of the whole sign-off run (slice sign-off 5). Every run passed: no marker in a judged rule. The stock markers are those in rules that stock blocks also break, which sign-off does not judge.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Windows placed (not placed)
     - Stock markers
     - Time, 3 or 4 cores, machine shared
   * - whole sign-off run
     - PASS
     - 124 (1)
     - 111,366 in 15 rules
     - within the 5,678 s run
   * - seed 1
     - PASS
     - 123 (2)
     - 107,922 in 13 rules
     - 1,961 s
   * - seed 2
     - PASS
     - 122 (3)
     - 109,513 in 13 rules
     - 2,696 s
   * - seed 3
     - PASS
     - 125 (0)
     - 105,396 in 13 rules
     - 2,757 s
   * - seed 4
     - PASS
     - 124 (1)
     - 108,865 in 13 rules
     - 2,669 s
   * - seed 5
     - PASS
     - 125 (0)
     - 108,713 in 15 rules
     - 2,700 s
   * - seed 6
     - PASS
     - 123 (2)
     - 109,013 in 15 rules
     - 2,866 s
   * - seed 7
     - PASS
     - 123 (2)
     - 106,384 in 13 rules
     - 2,759 s
   * - seed 8
     - PASS
     - 124 (1)
     - 112,018 in 13 rules
     - 2,936 s

Together the nine draws placed 315 distinct windows of 625 (50.4%). Seeds 1 and 2 alone shared 55 windows, where two independent draws of a fifth would share about 25, and seed 8 added only 5 windows to the 310 of the eight draws before it, so the draws favour some windows. Drawing the other 310 windows this way would take many more runs of about 45 minutes each, and was not done. Those windows, and the 12 window layouts that could not be placed, are unchecked by the deck. No marker in a judged rule was found, so nothing was fixed.

``make drc-windows DRC_RUNS="..."`` prints the counts above from the runs' folders. It was seen to fail on a folder without window layouts (``drc_windows_no_layouts`` in ``make own-checks-cases``).
