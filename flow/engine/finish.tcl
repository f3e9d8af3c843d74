# Engine finish

set design qlb_engine
set level_name engine
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs {}
set macro_libs {}
set input_db $build_dir/eco.odb
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/route_common.tcl

# Fill the rows
# Only plain fillers go in after routing, because decap cells carry metal that can break
# spacing to the wires.
set filler_cells {}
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

# Time on extracted parasitics at both corners
read_extracted_parasitics $build_dir/final.spef
write_stage_reports final
foreach timing_corner [dict keys $timing_corners] {
  report_clock_skew -corner $timing_corner > $report_dir/final_$timing_corner.skew
  report_clock_latency -corner $timing_corner > $report_dir/final_$timing_corner.latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.drv

# Stream the GDS with the kit's cell layouts
set merge_lefs [concat [list $tech_lef] $cell_lefs]
set merge_gds {}
foreach vt $vt_tags {
  lappend merge_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set python [env_or_default PYTHON_EXE python3]
exec $python $project_dir/scripts/merge_gds.py --def $build_dir/final.def \
  --tech $platform_dir/KLayout/asap7.lyt \
  {*}[concat {*}[lmap lef $merge_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $merge_gds {list --gds $gds}]] \
  --top $design -o $build_dir/final.gds >@ stdout 2>@ stderr
