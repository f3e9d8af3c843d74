# Settings of the 1.50 GHz grade

# Threshold voltage by slack
# Repair may not pick SLVT, so that only synthesis (in the engine) and the step in the
# place, tree, route and ECO stages assign it. The step first returns to LVT every SLVT
# cell whose paths keep the spare slack, then swaps the cells of each path that misses the
# margin, up to the level's own cap. The engine's cap is half of its cells and the top's
# keeps all levels near 3% of their cells beside the engines' share.
lappend dont_use_cells *_ASAP7_75t_SL
set slvt_by_slack {margin 10 spare 60 cap_engine 50 cap_slice 6}

# Power grid
# The grade draws about a tenth more power than release 1.1, so the slice gets an M6 and
# M8 pair every 5.0 um instead of every 6.25 um. M7, M9 and the bumps stay as released.
# M8 straps of 1.0 um and wider need 1.0 um to their neighbours, so at this pitch they
# narrow from 2.0 to 1.48 um.
set slice_m6_pitch 5.0
set slice_m8_width 1.48

# Pins
# Every signal pin stands where release 1.1 has it (table generated from its final layout).
set pin_table $project_dir/grade1500/pins_release_1_1.txt

# Engines in the slice
# The channel between the two engine rows carries the lower row's server IDs north and the
# upper row's scan pins. It is widened by eight rows, which the space under the memory array allows.
set engine_gap_y 12.96
# The slice's M5 straps stop at the engines' north edge, and the server-ID pins under them must
# leave on M6 at once. Moved 0.486 um west of release 1.1's place, fewer of these pins lie under
# a strap (26 of 195 on the north edges, against 33), and no two blocked pins knot at one strap.
set engine_offset_x 16.794

# Scan
# The slice stitches the grade's engine chains, which lie beside the grade's engine views.
set scan_block_chains [file join [file dirname $engine_view_dir] scan_chains.txt]
