Slice power grid
================

The first whole sign-off of the slice read a static drop of 11.09% on VDD
(77.6 mV at ``g_sram[12].u_wrap.u_ram``) and 12.72% on VSS (89 mV), against
the specification's 2.0% for the top. The grid was redesigned from the drop
analysis and taken through placement, routing and the sign-off power and
IR-drop checks again.

Estimate
--------

``scripts/ir_estimate.tcl`` solves each rail with the router's own static
solver, from the feed points of ``power_sources.toml``, with sign-off's
resistances a square and a cut and sign-off's instance power
(``power/instances.tsv`` plus 1.5 mW for each memory). Each point becomes a
square as wide as the strap under it, stretched to the nearest via. Power of
cells missing from a placed database is spread over the others in proportion.
A run takes a few seconds. ``IR_IDEAL_LAYERS`` sets chosen layers to almost no
resistance, which shows how much of the drop each layer holds.

On the routed layout of the first sign-off it read 76.9 mV on VDD (sign-off
77.6) and 77.8 mV on VSS (sign-off 89.0). The VSS gap comes from the feed
points. In sign-off's current file the bump at (125, 175) delivers its 18 mA
through the node at y = 175.0 alone, and the segments to its other two points
carry no current.

Cause
-----

The memories draw 126 mW of the 152 mW (3.77 mW each from their Liberty, plus
the 1.5 mW that sign-off adds), so the array carries about 6.5 W/mm2. With
layers taken as ideal on the old layout:

=====================================  ===========  ===========
Ideal layers                           VDD (mV)     VSS (mV)
=====================================  ===========  ===========
none                                   76.9         77.8
M8, M9, V8                             36.7         35.3
M6                                     38.3         34.5
M5                                     36.7         41.2
V6, V7                                 73.5         74.7
M6 to M9 and the vias between          17.8         14.7
=====================================  ===========  ===========

The drop was spread over the mesh, M6 and M5 alike, and the vias held little
of it. The old grid also had only half the stacks it was meant to have. The
grid builder makes no M6 to M9 stack where an M8 strap covers the M6 strap,
so the M6 straps under the M8 pairs (100 of 200 crossings for each net) were
joined to the mesh only through M5. The same happens to a stack next to an M8
strap wider than 1.0 um that is closer than 1.0 um.

Fix
---

================  ===============================  ======================================
Layer             Before                           After
================  ===============================  ======================================
M5                0.12 um, a pair every 5.4 um     0.12 um, a pair every 2.7 um
M6                0.288 um, a pair every 12.5 um   0.544 um, a pair every 6.25 um
M8                1.6 um, a pair every 25 um       2.0 um on every M6 strap of its net
M9                1.6 um, a pair every 25 um       3.6 um, 1.0 um apart, a pair every 12.5 um
feed points       strap 1.6 um wide, so squares    strap 3.6 um wide, so squares of
                  of 1.6 um at y = 0, +-6 um       3.6 um at y = 0, +-6 um
================  ===============================  ======================================

Every other M9 pair lies inside an M7 band. The grid builder leaves vias out
of the band obstructions, so these pairs carry current in the mesh and hold
no stack, and the pairs between the bands stand under the bump columns. M8
is laid in a second pass after the stacks, on top of the M6 straps of its
net, which puts an M8 strap on every stack. Cut pitches are unchanged.

Results
-------

The feed points are still three on the net's strap under each pad, at the
bump centre and 6 um above and below it. On the 3.6 um strap the squares
cover 14.8 um of the 16 um pad. Points on the M8 rows alone (two a pad) read
2.07% and 2.11% in the estimate, and were dropped. The sign-off run
(``--only power,ir``) passed both checks:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 591 s
   VDD  Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.68 %
   VSS  Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.76 %

===========================  ==========  ==========  ==========  ==========
Figure                       VDD before  VDD after   VSS before  VSS after
===========================  ==========  ==========  ==========  ==========
estimate, routed             76.9 mV     12.7 mV     77.8 mV     12.7 mV
estimate, routed, share      10.98%      1.81%       11.11%      1.82%
sign-off                     77.6 mV     11.7 mV     89.0 mV     12.4 mV
sign-off, share              11.09%      1.68%       12.72%      1.76%
===========================  ==========  ==========  ==========  ==========

On the new grid the estimate reads 8% more than sign-off on VDD and 3% more on
VSS. Total power was 152.0 mW in both sign-off runs.

The new layout was built in a scratch folder from the synthesized netlist.
The floorplan and placement stages passed their checks, ``check_power_grid``
found both nets connected, and the router reported no violations. The clock
tree, routing and finish stages ended "not checked" on eight untimed path
ends, which the current clock-tree script also gives on the old grid.
Placement read WNS +45.2 ps.

Routing resources from the global router:

=====  ===========  ===========  ==========
Layer  Before       After        Usage after
=====  ===========  ===========  ==========
M5     1,478,136    1,317,613    11.7%
M6     1,577,094    1,323,284    20.0%
M7     1,117,738    1,046,380    10.7%
=====  ===========  ===========  ==========

No supply shape lies inside an M7 band. The stacks cross 37.5% of the M7
tracks outside the bands (972 of 2,595), where the old grid crossed 16.1%.

Open
----

* Sign-off reads 1.68% and 1.76%, under the 2.0% limit but above the aim of
  1.5%, which leaves little margin for a change in the design. With the
  mesh taken as ideal the new grid reads 3.5 mV in the estimate, with M9
  ideal 4.4 mV and with M8 ideal 6.1 mV, so M9 and M8 still hold most of the
  drop.
* The engines draw no power in sign-off's IR check (0 W for each
  ``qlb_engine``), so their share is not in these figures.
* A third pass with wider M9 straps over the bands alone stopped the grid
  builder (PDN-0233) and was not pursued.
* Sign-off's DRC was not run on the new vias and the 2.0 um M8 straps. The
  next section runs the kit's deck on the grid.

M7 width at the stacks
----------------------

The whole sign-off on the old grid failed rule M7.W.2 of the kit's deck
("Max. horizontal width of M7 : 640nm") 45 times in the 125 windows that it
checked, all at the M6 to M9 stacks. Each stack was built as one V6 and one V7
array over the whole crossing of the M6 and M9 straps, so its M7 pad was as
wide as the M9 strap. On the new grid every pad measured 3.432 x 0.510 um.

Method
~~~~~~

The grid was rebuilt on a placed database of the slice, written as DEF and
streamed to GDS with the engine's layout and empty memories. Layers M6 to M9
and V6 to V8 were taken out flat, and the kit's KLayout deck, as sign-off runs
it, was run whole on them over the full die (about a minute). Rules of other
layers had nothing to check. The IR estimate ran on the same database with
the feed points that the grid wrote.

Stack shapes
~~~~~~~~~~~~

The V6 and V7 arrays are now split into single cuts
(``add_pdn_connect -split_cuts {M7 0.114}``). Each cut then has an M7 pad of its
own, 0.032 x 0.070 um, which meets the width rule, the rule that V6 and M7 be
equally wide, and the layer's minimum area of 0.0021875 um2. The split pitch
applies in both directions, so V6 and V7 stand on a 0.114 um grid with 82 nm
between cuts, where the deck asks for 45 nm (V6) and the technology LEF for
46 nm (V7). A stack now holds 124 cuts in place of 55. The V8 array of the
stack keeps the cut pitch of 0.34 x 0.114 um, and the M8 to M9 vias keep
0.114 um.

Other stack shapes were tried and measured first, each on the same database:

=============================  ==========  ================  ==========  ===============  ===============
V6 and V7 of a stack           Cuts        M7 pad (um)       M7.W.2      VDD estimate     VSS estimate
=============================  ==========  ================  ==========  ===============  ===============
array 0.34 x 0.114 (before)    55          3.432 x 0.510     702         13.0 mV, 1.86%   13.0 mV, 1.86%
array, two columns at most     10          0.372 x 0.510     0           17.9 mV, 2.56%   18.1 mV, 2.59%
single cuts, pitch 0.34        10          0.032 x 0.070     0           15.0 mV, 2.14%   15.0 mV, 2.15%
single cuts, pitch 0.17        63          0.032 x 0.070     0           13.0 mV, 1.86%   13.1 mV, 1.86%
single cuts, pitch 0.114       124         0.032 x 0.070     0           12.8 mV, 1.83%   12.8 mV, 1.84%
single cuts, pitch 0.08        270         0.032 x 0.070     0           12.7 mV, 1.81%   12.7 mV, 1.82%
=============================  ==========  ================  ==========  ===============  ===============

Two columns keep the pad narrow but gather the current of each crossing into
0.37 um in the middle of the 3.6 um strap, and the drop rose by 5 mV. Ten
single cuts spread over the crossing cost 2 mV. At a pitch of 0.08 um the M7
pads stand 10 nm apart and break M7.S.2 (315,900 markers). Of the pitches
tried, 0.114 um is the finest that passes, and it equals the stack's cut pitch
in y.

Outcome
~~~~~~~

The floorplan and placement stages were run with the new grid from the
synthesized netlist. Both passed their checks, and ``check_power_grid`` found
both nets connected. The kit's deck on the grid of each floorplan:

.. code-block:: text

   before   M7.W.2        702   V6.M7.AUX.2  31,590   V7.M8.AUX.2  38,610
   after    M7.W.2          0   V6.M7.AUX.2       0   V7.M8.AUX.2  87,048

No other rule of M6 to M9 or V6 to V8 had a marker in either run, so V6.S.1-2-3,
V7.S.1-2-3, V8.S.1-2 and the M8 and M9 rules passed on the 2.0 um and 3.6 um
straps. V7.M8.AUX.2 is one of the rules that stock blocks break too, which
sign-off counts and does not judge. It now marks every V7 cut instead of
every stack's array.

===================================  ===============  ===============
IR estimate                          Before           After
===================================  ===============  ===============
VDD, own placement                   13.1 mV, 1.87%   12.9 mV, 1.84%
VSS, own placement                   13.1 mV, 1.88%   12.9 mV, 1.85%
VDD, grid rebuilt on routed layout   12.8 mV, 1.83%   12.6 mV, 1.80%
VSS, grid rebuilt on routed layout   12.9 mV, 1.85%   12.7 mV, 1.82%
===================================  ===============  ===============

The estimate falls by 0.2 mV on each net. The global router saw 711,510 usable M7 resources after
placement, against 706,270 before, and placement read WNS +41.4 ps (+47.4 ps
before, on the same netlist).

The second grid pass tries to join each small M8 pad of the split V7 cuts to
M9 and reports that no via fits there (PDN-0110, over 1,000 times). The M8
strap laid in that pass covers the pads, and the V8 count is the same as
before (462,930), so no connection is lost. Note that the M8 strap at a
stack reaches M9 only through the stack's own V8 array (55 cuts), before and
after this fix, because the grid builder finds that crossing obstructed.

Not checked
~~~~~~~~~~~

* Sign-off's drc, ir and power checks were not run on the new grid, and the
  layout was not taken beyond placement. The detailed router has not seen the
  M7 pads, which are not on the M7 tracks.
* The deck ran on the grid layers of a floorplan, not on a routed GDS, so
  signal wires next to the pads were not checked.

Split cuts through the router
-----------------------------

The split-cut grid was then taken through the whole slice flow. Signal routing
itself ended with no violations after five rounds, but the router's final check
of the fixed grid wiring found 217,620 markers, all on the grid::

    Violations left: 130572 Lef58EolKeepOut on M7, 87048 Minimum Cut on V7.

The single V7 cuts under the 2.0 um M8 straps break the technology LEF's
minimum-cut rule for wide metal, and the small M7 pads break its end-of-line
keep-out. Sign-off's routing check applies the same rules and allows no
marker, so the split cuts were taken out again and the array stacks restored.
The M7.W.2 markers of the array stacks stay open.

=====================  =================  ====================
Stacks                 Kit's deck M7.W.2  Router's LEF rules
=====================  =================  ====================
one array a crossing   702                0
single split cuts      0                  217,620
=====================  =================  ====================

A stack that meets both would need V6 and V7 arrays no wider than 0.64 um in
x with enough cuts under the wide M8 for its minimum-cut rule; two columns
(10 cuts) met the deck but raised the drop estimate to 2.56%, over the limit.

Stack columns
-------------

A stack meets rule M7.W.2 when the M9 strap above it is narrow, because its
M7 pad takes the width of the crossing. The first grid pass now lays each
3.6 um M9 strap as three 0.50 um columns, 1.52 um apart, and builds one M6 to
M9 stack under each column, so that every crossing of an M6 strap holds three
stacks. A script then removes the columns and draws the whole strap in their
place, and the second pass lays M8 and joins it to M9 as before. The cut pitch
of the stacks became 0.114 um both ways.

Two behaviours of the grid builder shaped this. It dropped any column that
came within 1.0 um of another one, of either net, which is the layer's widest
spacing (0.68 um columns 0.78 um apart lost every second column), and it laid
no M9 strap over existing stacks, so the whole straps cannot come from the
second pass.

Each stack has 4 x 5 cuts, 60 a crossing against 55 in the single array
before, and M7 pads of 0.374 x 0.488 um (V6) and 0.374 x 0.510 um (V7). The
grid layers M6 to M9 and V6 to V8 of a floorplan on the frozen outline were
taken through the kit's deck as before:

.. code-block:: text

   before   M7.W.2   702   V6.M7.AUX.2  31,590   V7.M8.AUX.2  38,610
   after    M7.W.2     0   V6.M7.AUX.2  20,250   V7.M8.AUX.2  40,500

No other rule had a marker. The estimate, on the floorplan of the frozen outline
with the instance power of the last sign-off run:

=====================  ===============  ===============
IR estimate            VDD              VSS
=====================  ===============  ===============
one array a crossing   13.2 mV, 1.89%   12.5 mV, 1.78%
three columns          13.0 mV, 1.85%   12.2 mV, 1.75%
=====================  ===============  ===============

The first route of the new grid stopped at the route stage's supply check:
534 cell pins in two rows were cut off VSS. The route stage pulls an M5 strap
back from an engine pin above it (two straps under ``scan_out[2]`` of
``g_engine[2]`` and ``g_engine[5]`` on this outline) and took every via in the
cut part, among them the M1 to M2 via array, which runs the length of a row.
The cut now takes only the M2 to M6 vias and the M3 and M4 pads, and both
nets were whole on the clock-tree database. The layout then reached GDS with
no router violation (commit cc1338d):

.. code-block:: text

   routing: 0 violations in build/slice/reports/route_repaired_drc.rpt
   final: WNS 43.5 ps, TNS 0.0 ps, hold WNS 14.4 ps

The sign-off run of that layout read 2.03% of VSS drop at (120.366,
223.56 um), on a clock buffer at the end of the rails in the middle channel of
the array, which held only one VSS M5 strap at a pitch of 2.7 um. At 2.25 um
every channel holds two straps of each net (commit 3291a59). That layout,
rebuilt from an empty build folder by ``make layout THREADS=4``, reached GDS
with no router violation, and the whole sign-off of the slice on it
(``excerpts/qlb_slice_signoff.txt``) read:

.. code-block:: text

   drop/VDD pass 1.6157 % (at most 2), 11.3 mV at g_sram[11].u_wrap.u_ram (110.842, 170.208)
   drop/VSS pass 1.5904 % (at most 2), 11.1 mV at _058898_ (123.795, 214.38)
   total pass 176.1 mW on the run test=workload, mode func, corner TT
   deck pass ran 258 rules; markers in build/slice/signoff_record/drc/violations.txt

No rule outside those that stock blocks break had a marker in the 125 windows
that the deck ran on, so the pending row for M7.W.2 was removed (commit
ebfcc61).
