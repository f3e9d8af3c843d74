# Grade margin

# Add setup margin for the faster grade
set_clock_uncertainty -setup 30 [all_clocks]
