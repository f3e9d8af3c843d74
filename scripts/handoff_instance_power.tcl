# Instance power of the slice from simulated activity

# Read the settings, at the typical corner unless CORNER names another
if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  set ::env(CORNER) TT
}
set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. flow settings.tcl]
set constraints_dir [file normalize [env_or_default CONSTRAINTS_DIR $project_dir/constraints/slice]]
set engine_build [file normalize [env_or_default ENGINE_BUILD $project_dir/build/engine]]
set mode [env_or_default POWER_MODE func]
set activity_file [env_or_default POWER_ACTIVITY ""]
set scope [env_or_default POWER_SCOPE qlb_tb/dut]
set min_annotated_pct [env_or_default POWER_MIN_ANNOTATED_PCT 95]
set out_file [env_or_default HANDOFF_INSTANCES ""]
puts "instance power: corner $corner, mode $mode, activity $activity_file"

proc cannot_run {message} {
  puts "instance power: cannot run: $message"
  exit 2
}

# Check the inputs before the long reads
if {$out_file eq ""} {
  cannot_run "HANDOFF_INSTANCES names no output file"
}
if {$activity_file eq "" || ![file readable $activity_file]} {
  cannot_run "no activity file '$activity_file'"
}
foreach file [list $build_dir/final.v $build_dir/final.spef $engine_build/final.v $engine_build/final.spef \
                $constraints_dir/$mode.sdc] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}

# Read both levels' routed netlists, the engine's as a module
foreach lib [concat $cell_libs [list $sram_lib]] {
  read_liberty $lib
}
read_verilog $engine_build/final.v
read_verilog $build_dir/final.v
link_design $design
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc

# Read the parasitics of the top and of every engine copy
read_spef $build_dir/final.spef
set engines [get_cells -filter "ref_name == $engine_master" *]
if {[llength $engines] == 0} {
  cannot_run "no engine instance in the slice's netlist"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_build/final.spef
}

# Read the activity and check how much of the design it covers
if {[catch {read_vcd -scope $scope $activity_file} message]} {
  cannot_run "the activity file was not read: $message"
}
set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  cannot_run "no count of unannotated pins in the annotation report"
}
set annotated_pct [expr {$annotated + $unannotated > 0 ? 100.0 * $annotated / ($annotated + $unannotated) : 0.0}]
puts [format "instance power: %.2f%% of the pins annotated" $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  cannot_run [format "only %.2f%% of the pins annotated, scope %s" $annotated_pct $scope]
}

# Write one row for each instance of the layout
# An engine is one instance of the slice's layout, so its row sums the cells inside it.
set scene [sta::cmd_scene]
set stream [open $out_file w]
puts $stream [join {instance master internal_w switching_w leakage_w total_w} \t]
set rows 0
set sum 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq $engine_master} {
    set parts {0.0 0.0 0.0 0.0}
    set leaves [get_cells [string map {[ \\[ ] \\]} [get_full_name $inst]]/*]
    if {[llength $leaves] == 0} {
      cannot_run "no cell inside [get_full_name $inst]"
    }
    foreach leaf $leaves {
      set parts [lmap value $parts add [sta::instance_power $leaf $scene] {expr {$value + $add}}]
    }
  } else {
    set parts [sta::instance_power $inst $scene]
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $stream [join [concat [list $name $master] [lmap value $parts {format %.6e $value}]] \t]
  set sum [expr {$sum + [lindex $parts 3]}]
  incr rows
}
close $stream
if {$rows == 0 || $sum <= 0.0} {
  cannot_run "no instance power was written"
}
puts [format "instance_power rows %d total_mw %.3f engines %d annotated_pct %.2f" $rows [expr {$sum * 1e3}] \
  [llength $engines] $annotated_pct]
puts "instance power: wrote $out_file"
