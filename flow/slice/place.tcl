# Slice placement

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_$corner.lib]
set input_db $build_dir/floorplan.odb
source $flow_dir/common/load_design.tcl
source $flow_dir/common/reports.tcl
set_routing_layers -signal $slice_signal_layers -clock $clock_layers_slice

# Replace flops by scan flops
set scan_chain_count $scan_chains_slice
source $flow_dir/common/scan_swap.tcl

# Place globally, then stitch the chains in placement order
global_placement -timing_driven -density $slice_place_density
source $flow_dir/common/scan_stitch.tcl

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup against ideal clocks
estimate_parasitics -placement
repair_timing -setup

# Assign SLVT by slack, where the settings ask for it
vt_step slice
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
set_global_routing_layer_adjustment $slice_signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed.congestion
