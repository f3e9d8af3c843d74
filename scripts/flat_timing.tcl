# Flat timing of the slice with its engines

# Read the settings of the corner that CORNER names
set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. flow settings.tcl]
set constraints_dir [file normalize [env_or_default CONSTRAINTS_DIR $project_dir/constraints/slice]]
set engine_build [file normalize [env_or_default ENGINE_BUILD $project_dir/build/engine]]
set mode [env_or_default FLAT_MODE func]
set limit_ps [env_or_default FLAT_LIMIT_PS 10]
puts "flat timing: corner $corner, mode $mode"

# Read both levels' routed netlists, the engine's as a module and not as its timing view
foreach lib [concat $cell_libs [list $sram_lib]] {
  read_liberty $lib
}
read_verilog $engine_build/final.v
read_verilog $build_dir/final.v
link_design $design

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc

# Read the parasitics of the top and of every engine copy
read_spef $build_dir/final.spef
set engines [get_cells -filter "ref_name == qlb_engine" *]
if {[llength $engines] == 0} {
  puts "flat timing: cannot run: no engine instance in the slice's netlist"
  exit 2
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_build/final.spef
}
puts "flat timing: [llength $engines] engines read with their parasitics"

# Compare the flat slack with each level's own figure from its last stage
# The top's own figure times the engines by their views, and the engine's its own paths alone.
proc stage_figure {summary key} {
  set file [open $summary r]
  set text [read $file]
  close $file
  if {![regexp "\\m$key\\s+(\\S+)" $text -> value]} {
    puts "flat timing: cannot run: $key missing in $summary"
    exit 2
  }
  return $value
}
if {$corner eq "FF"} {
  set check hold
  set key hold_wns_ps
  set flat_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
} else {
  set check setup
  set key wns_ps
  set flat_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
}
set top_ps [stage_figure $report_dir/final.summary $key]
set engine_ps [stage_figure $engine_build/reports/final.summary $key]
set own_ps [expr {min($top_ps, $engine_ps)}]
set gap_ps [expr {$own_ps - $flat_ps}]
set verdict PASS
if {$flat_ps < 0 || $gap_ps > $limit_ps} {
  set verdict FAIL
}
puts [format "flat_%s_slack_ps %.1f levels %.1f (top %.1f, engine %.1f) gap %.1f limit %s %s" \
  $check $flat_ps $own_ps $top_ps $engine_ps $gap_ps $limit_ps $verdict]
if {$verdict eq "FAIL"} {
  exit 1
}
