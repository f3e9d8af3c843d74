# Slice finish

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_<corner>.lib]
set input_db $build_dir/eco.odb
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/route_common.tcl

# Fill the rows, with decap cells where they fit
# Plain fillers alone took about 940,000 instances on this half-empty core. The router's
# check below shows whether a decap cell's metal came too close to a wire.
set filler_cells {}
foreach size {10 6 4 2 1} {
  lappend filler_cells DECAPx${size}_ASAP7_75t_R
}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check that the fillers left the routing clean
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_routed_design $report_dir/final_drc.rpt

# Write the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Check that no signal wire lies above the top routing layer
# The DEF's regular nets are read, since the reserved M7 bands and the M8 and M9 mesh
# must carry no signal.
set top_signal_layer [lindex [split $slice_signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set layers_above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend layers_above [$layer getName]
  }
}
set def_file [open $build_dir/final.def r]
set in_nets 0
set wires_above 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer] && $layer in $layers_above} {
    incr wires_above
  }
}
close $def_file
puts "Signal wires above $top_signal_layer: $wires_above"
if {$wires_above > 0} {
  error "$wires_above signal wires lie above $top_signal_layer"
}

# Time on extracted parasitics at both corners
# The constraints are read again on the extracted wires, so that the port delays count from
# the register nearest the mean clock arrival, as in sign-off.
read_extracted_parasitics $build_dir/final.spef
read_sdc $sdc_file
foreach timing_corner [dict keys $timing_corners] {
  read_spef -corner $timing_corner $build_dir/final.spef
}
write_stage_reports final
foreach timing_corner [dict keys $timing_corners] {
  report_clock_skew -corner $timing_corner > $report_dir/final_$timing_corner.skew
  report_clock_latency -corner $timing_corner -include_internal_latency > $report_dir/final_$timing_corner.latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.drv
set clock_report_file $report_dir/final.clock
source $project_dir/scripts/clock_report.tcl

# Stream the GDS with the kit's cell layouts and the engine's own
# The kit ships no layout of the SRAM macro, so its cells stay empty, as in the stock flow,
# and sign-off treats it as a black box.
set merge_lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set merge_gds {}
foreach vt $vt_tags {
  lappend merge_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend merge_gds [file normalize [env_or_default ENGINE_GDS $project_dir/build/engine/final.gds]]
set python [env_or_default PYTHON_EXE python3]
exec $python $project_dir/scripts/merge_gds.py --def $build_dir/final.def \
  --tech $platform_dir/KLayout/asap7.lyt \
  {*}[concat {*}[lmap lef $merge_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $merge_gds {list --gds $gds}]] \
  --allow-empty $sram_master --top $design -o $build_dir/final.gds >@ stdout 2>@ stderr
