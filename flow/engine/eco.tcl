# Engine ECO

set design qlb_engine
set level_name engine
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs {}
set macro_libs {}
set input_db $build_dir/routed.odb
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/route_common.tcl
source $flow_dir/common/eco_common.tcl
source $flow_dir/common/vt_by_slack.tcl

# Keep signals off M6 and M7, as the route stage does
set_routing_layers -signal $engine_signal_layers -clock $clock_layers_engine

# Give each sign-off mode its scenes
set modes {func shift}
define_mode_scenes $modes

# Read the routed wires' parasitics
set spef $build_dir/routed.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $input_db]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_scene_parasitics $spef

# Read the mode files, then the parasitics again
# The port delays count from the register nearest the mean clock arrival, so the modes are
# read on the extracted wires, and the SPEF once more for the loads that they set.
read_mode_constraints $modes {}
read_scene_parasitics $spef

# Time every mode before repair
set before [time_modes]
write_mode_figures $report_dir/eco_before.modes $before

# Repair, then route the changes
# Hold keeps the slice's margin.
set hold_margin 10
set places [instance_places]
global_route -start_incremental
# Assign SLVT by slack, where the settings ask for it
vt_step engine 0

if {[setup_fails $before]} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin
set changes [instance_changes $places]
place_changed_cells $places
remove_changed_wires $places
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
route_eco_changes $report_dir/eco_drc.rpt
check_routed_design $report_dir/eco_drc.rpt

# Save the design before extraction, which drops the router's patches
write_db $build_dir/eco.odb

# Time every mode again on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_scene_parasitics $build_dir/eco.spef
set after [time_modes]
write_mode_figures $report_dir/eco.modes $before $after $changes
write_mode_paths $report_dir/eco.paths

# Leave the functional mode to the stage's end checks
set_mode [lindex $modes 0]
