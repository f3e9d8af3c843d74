# Engine clock

# Create the clock
# clk_period comes from the mode file (666.6 ps, or 10 ns in scan shift).
create_clock -name clk -period $clk_period [get_ports clk]

# Propagate it once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
