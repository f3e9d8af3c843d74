# Engine clock tree

set design qlb_engine
set level_name engine
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs {}
set macro_libs {}
set input_db $build_dir/placed.odb
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/reports.tcl
set_routing_layers -signal $engine_signal_layers -clock $clock_layers_engine

# Buffer the ports
# Every port gets its own LVT buffer, so that the engine's pins see one known load and
# drive, whatever the slice puts on them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# Build the tree from LVT buffers
# Skew is bounded because the port registers must stay within 37 ps (5% of the period) of the
# mean arrival, and the tree builder otherwise spends skew on data paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 20 -max_sink_slew 55

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Assign SLVT by slack, where the settings ask for it
vt_step engine

# Repair setup at SS and hold at FF
# The hold margin covers the 4 to 6 ps that hold inside the engine loses when the slice is timed flat.
set hold_margin 15
repair_design
repair_timing -setup_margin 15 -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Save the tree
estimate_parasitics -placement
write_db $build_dir/cts.odb
write_stage_reports cts
