# Slice clocks

# Create the clocks
# clk_period comes from the mode file (740.7 ps, or 10 ns in scan shift).
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Propagate them once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros twice as much, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
