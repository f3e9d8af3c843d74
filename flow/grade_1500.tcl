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
set slice_m6_pitch 5.0
