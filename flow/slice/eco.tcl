# Slice ECO

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_<corner>.lib]
set input_db $build_dir/routed.odb
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/route_common.tcl
source $flow_dir/common/eco_common.tcl
source $flow_dir/common/vt_by_slack.tcl

# Route on the route stage's layers
set_routing_layers -signal $slice_signal_layers -clock $clock_layers_slice

# Give each sign-off mode its scenes
set modes {func shift capture mbist tap}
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
# read on the extracted wires, and the SPEF once more for the loads that they set. Case
# analysis on scan_en reaches the engines' scan_en pins, which their timing views cannot
# follow (STA-3793), as in sign-off, which also times the engines by their views.
read_mode_constraints $modes {STA-3793}
read_scene_parasitics $spef

# Time every mode before repair
set before [time_modes]
write_mode_figures $report_dir/eco_before.modes $before

# Repair, then route the changes
# Detailed routing costs the input ports' paths hold (15.0 ps on global routes, 10.1 ps
# extracted in the first run of this stage), so hold is repaired to a margin on the extracted wires.
set hold_margin 10
set places [instance_places]
global_route -start_incremental
# Assign SLVT by slack, where the settings ask for it
vt_step slice 0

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
