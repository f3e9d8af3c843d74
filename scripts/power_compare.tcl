# Power of the slice from simulated activity

# Read the settings, at the typical corner unless CORNER names another
if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  set ::env(CORNER) TT
}
set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. flow settings.tcl]
set constraints_dir [file normalize [env_or_default CONSTRAINTS_DIR $project_dir/constraints/slice]]
set engine_build [file normalize [env_or_default ENGINE_BUILD $project_dir/build/engine]]
set case_name [env_or_default POWER_CASE workload]
set mode [env_or_default POWER_MODE func]
set activity_file [env_or_default POWER_ACTIVITY ""]
set scope [env_or_default POWER_SCOPE qlb_tb/dut]
set min_annotated_pct [env_or_default POWER_MIN_ANNOTATED_PCT 95]
set memory_extra_mw [env_or_default POWER_MEMORY_EXTRA_MW 1.5]
puts "power: case $case_name, corner $corner, mode $mode, activity $activity_file"

proc cannot_run {message} {
  puts "power: cannot run: $message"
  exit 2
}

# Check the inputs before the long reads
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

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc

# Read the parasitics of the top and of every engine copy
read_spef $build_dir/final.spef
set engines [get_cells -filter "ref_name == qlb_engine" *]
set memories [get_cells -filter "ref_name == $sram_master" *]
if {[llength $engines] == 0 || [llength $memories] == 0} {
  cannot_run "[llength $engines] engines and [llength $memories] memories in the slice's netlist"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_build/final.spef
}
puts "power: [llength $engines] engines read with their parasitics, [llength $memories] memories"

# Read the activity and measure how much of the design it covers
if {[catch {read_vcd -scope $scope $activity_file} message]} {
  cannot_run "the activity file was not read: $message"
}
set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
puts $annotation
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  cannot_run "no count of unannotated pins in the annotation report"
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power: %.2f%% of %d pins annotated from the activity file (at least %s%%)" \
  $annotated_pct $pins $min_annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  cannot_run [format "only %.2f%% of the pins annotated, scope %s" $annotated_pct $scope]
}

# Report the groups of the whole slice
# A row holds internal, switching, leakage and total power in watts.
set groups [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
puts $groups
proc group_row {text name} {
  set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp -line "^$name\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text \
          -> internal switching leakage total]} {
    cannot_run "no $name row in the power report"
  }
  return [list $internal $switching $leakage $total]
}
set total [group_row $groups Total]
set clock [group_row $groups Clock]

# Sum the memories and the engines from their own instances
# The report lists the leaf cells inside a hierarchical instance, so an engine gives many rows.
proc instance_sum {instances label} {
  set text [sta::redirect_string_begin; report_power -instances $instances -digits 6; sta::redirect_string_end]
  set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  set sum {0.0 0.0 0.0 0.0}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*$" $line \
           -> internal switching leakage total name]} {
      set sum [lmap value $sum add [list $internal $switching $leakage $total] {expr {$value + $add}}]
      incr rows
    }
  }
  if {$rows < [llength $instances]} {
    cannot_run "$rows rows for [llength $instances] $label in the instance report"
  }
  puts "power: $label summed over $rows cells"
  return $sum
}
set memory [instance_sum $memories memories]
set engine [instance_sum $engines engines]
set top [lmap all $total mem $memory eng $engine {expr {$all - $mem - $eng}}]
if {[lindex $top 3] < 0} {
  cannot_run "the memories and engines add up to more than the total"
}

# Print the split in milliwatts
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
puts [format "%-10s %12s %12s %12s %12s" part internal_mw switching_mw leakage_mw total_mw]
foreach {label row} [list memories $memory engines $engine top $top total $total clock $clock] {
  puts [format "%-10s %12s %12s %12s %12s" $label {*}[lmap value $row {mw $value}]]
}
puts "power: the clock network is part of the rows above it"
set extra_mw [expr {[llength $memories] * $memory_extra_mw}]
set total_mw [expr {[lindex $total 3] * 1e3}]
puts [format "power_case %s total_mw %.3f memories_mw %.3f engines_mw %.3f top_mw %.3f clock_mw %.3f with_memory_extra_mw %.3f annotated_pct %.2f" \
  $case_name $total_mw [mw [lindex $memory 3]] [mw [lindex $engine 3]] [mw [lindex $top 3]] \
  [mw [lindex $clock 3]] [expr {$total_mw + $extra_mw}] $annotated_pct]
