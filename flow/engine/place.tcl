# Engine placement

set design qlb_engine
set level_name engine
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs {}
set macro_libs {}
set input_db $build_dir/floorplan.odb
source $flow_dir/common/load_design.tcl
source $flow_dir/common/reports.tcl
set_routing_layers -signal $engine_signal_layers -clock $clock_layers_engine

# Replace flops by scan flops
set scan_chain_count $scan_chains_engine
source $flow_dir/common/scan_swap.tcl

# Place globally, then stitch the chains in placement order
global_placement -timing_driven -density $engine_place_density
source $flow_dir/common/scan_stitch.tcl

# Drive every output from a buffer at its pin, so that the slice sees a strong driver and not a flop
buffer_ports -outputs -buffer_cell $engine_output_buffer

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup against ideal clocks
estimate_parasitics -placement
repair_timing -setup

# Assign SLVT by slack, where the settings ask for it
vt_step engine
detailed_placement
improve_placement
check_placement -verbose

# Save the placement
estimate_parasitics -placement
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
write_stage_reports placed

# Estimate congestion by a trial global route, which is not saved
set_global_routing_layer_adjustment $engine_signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed.congestion
