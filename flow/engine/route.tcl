# Engine routing

set design qlb_engine
set level_name engine
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs {}
set macro_libs {}
set input_db $build_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/route_common.tcl

# Keep signals off M6 and M7, where the slice crosses the engine
set_routing_layers -signal $engine_signal_layers -clock $clock_layers_engine

# Reserve pin access on the lower layers
# M2 carries the rails and reaches every cell pin, and M4 holds the 260 west-edge pins.
foreach {layer adjustment} {M2 0.30 M3 0.20 M4 0.20 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_reports global_route

# Repair on global routes, then update the touched routes
set hold_margin 15
global_route -start_incremental
# Assign SLVT by slack, where the settings ask for it
vt_step engine

repair_design
repair_timing -setup_margin 10 -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
write_stage_reports global_route_repaired

# Check antennas on global routes
repair_antennas
check_antennas

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_routed_design $report_dir/route_drc.rpt

# Save the routed design before extraction, which drops the router's patches
write_db $build_dir/routed.odb

# Time on extracted parasitics
read_extracted_parasitics $build_dir/routed.spef
write_stage_reports routed
