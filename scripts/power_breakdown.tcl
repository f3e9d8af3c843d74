# Power of the slice by instance and pin class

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
set out_dir [env_or_default BREAKDOWN_OUT ""]
puts "breakdown: case $case_name, corner $corner, mode $mode, activity $activity_file"

proc cannot_run {message} {
  puts "breakdown: cannot run: $message"
  exit 2
}

# Check the inputs before the long reads
if {$out_dir eq ""} {
  cannot_run "BREAKDOWN_OUT names no output folder"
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
file mkdir $out_dir

# Read both levels as the power comparison does
foreach lib [concat $cell_libs [list $sram_lib]] {
  read_liberty $lib
}
read_verilog $engine_build/final.v
read_verilog $build_dir/final.v
link_design $design
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
read_spef $build_dir/final.spef
set engines [get_cells -filter "ref_name == $engine_master" *]
set memories [get_cells -filter "ref_name == $sram_master" *]
if {[llength $engines] == 0 || [llength $memories] == 0} {
  cannot_run "[llength $engines] engines and [llength $memories] memories in the slice's netlist"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_build/final.spef
}

# Read the activity and check its coverage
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
puts [format "breakdown: %.2f%% of the pins annotated (at least %s%%)" $annotated_pct $min_annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  cannot_run [format "only %.2f%% of the pins annotated, scope %s" $annotated_pct $scope]
}

# Keep the power tool's own groups for the reconciliation
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set report [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
puts $report
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $report \
          -> internal switching leakage total]} {
    cannot_run "no $group row in the power report"
  }
  lappend groups [list $group $internal $switching $leakage $total]
}

# Class a leaf cell as the power tool groups it, with clock gates and memories apart
proc cell_class {cell} {
  set master [get_property $cell ref_name]
  if {$master eq $::sram_master} {
    return memory
  }
  if {![dict exists $::lib_kinds $master]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      dict set ::lib_kinds $master no_liberty
    } elseif {[get_property $lib_cell is_clock_gate]} {
      dict set ::lib_kinds $master clock_gate
    } elseif {[get_property $lib_cell is_sequential]} {
      dict set ::lib_kinds $master sequential
    } else {
      dict set ::lib_kinds $master other
    }
  }
  set kind [dict get $::lib_kinds $master]
  if {$kind in {no_liberty clock_gate}} {
    return $kind
  }
  set outputs 0
  set clock_outputs 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    incr outputs
    if {[sta::is_clock $pin]} {
      incr clock_outputs
    }
  }
  if {$outputs > 0 && $clock_outputs == $outputs} {
    return clock
  }
  if {$kind eq "sequential"} {
    return sequential
  }
  if {$outputs == 0} {
    return physical
  }
  return logic
}

# Add up internal, switching, leakage and total
proc add_power {sum parts} {
  return [lmap value $sum add $parts {expr {$value + $add}}]
}

# Find a cell's clock pins
proc clock_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
}

set lib_kinds {}

# Measure every leaf of the top, and every engine by the classes of its leaves
set scene [sta::cmd_scene]
set rows {}
set split {}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  if {$master eq $engine_master} {
    set leaves [get_cells [string map {[ \\[ ] \\]} [get_full_name $cell]]/*]
    if {[llength $leaves] == 0} {
      cannot_run "no cell inside $name"
    }
    array unset engine_sum
    foreach leaf $leaves {
      set class [cell_class $leaf]
      if {![info exists engine_sum($class)]} {
        set engine_sum($class) {0.0 0.0 0.0 0.0}
      }
      set engine_sum($class) [add_power $engine_sum($class) [sta::instance_power $leaf $scene]]
    }
    foreach class [lsort [array names engine_sum]] {
      lappend rows [list $name $master engine_$class {*}$engine_sum($class) 0.0 0.0 0.0]
    }
    continue
  }
  set class [cell_class $cell]
  set parts [sta::instance_power $cell $scene]
  set clock_density 0.0
  set output_density 0.0
  if {$class in {sequential memory}} {
    set pins [clock_pins $cell]
    if {[llength $pins] > 1} {
      cannot_run "$name has [llength $pins] clock pins"
    }
    if {[llength $pins] == 1} {
      set clock_density [lindex [get_property [lindex $pins 0] activity] 0]
      lappend split [list [llength $rows] $cell [lindex $pins 0]]
    }
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set density [lindex [get_property $pin activity] 0]
    if {$density > $output_density} {
      set output_density $density
    }
  }
  lappend rows [list $name $master $class {*}$parts 0.0 $clock_density $output_density]
}
puts "breakdown: [llength $rows] rows, [llength $split] cells with a clock pin"

# Split the clock pin's internal power from each register and memory
# A clock pin takes its activity from its clock or its clock gate, and no setting moves it. Every other pin of the cell drops to no transitions with its duty kept, so that the
# clock pin's conditions weigh as before, and what internal power is left is the clock pin's.
set others {}
foreach item $split {
  lassign $item index cell clock_pin
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {$pin ne $clock_pin} {
      lappend others $pin [get_property $pin activity]
    }
  }
}
foreach {pin activity} $others {
  set_power_activity -pins $pin -density 0 -duty [expr {min(1.0, max(0.0, [lindex $activity 1]))}]
}
foreach {pin activity} $others {
  if {[lindex [get_property $pin activity] 0] != 0.0} {
    cannot_run "[get_full_name $pin] still switches after its activity was set to none"
  }
}
puts "breakdown: [expr {[llength $others] / 2}] pins set to no transitions"
foreach item $split {
  lassign $item index cell clock_pin
  set row [lindex $rows $index]
  set clock_part [lindex [sta::instance_power $cell $scene] 0]
  if {$clock_part > [lindex $row 3] * (1.0 + 1e-6)} {
    cannot_run "[lindex $row 0] draws more internal power with its other pins still"
  }
  lset rows $index 7 $clock_part
}

# Write the rows and the groups
set stream [open $out_dir/${case_name}_instances.tsv w]
puts $stream [join {instance master class internal_w switching_w leakage_w total_w clock_pin_internal_w clock_density output_density} \t]
set sum 0.0
foreach row $rows {
  puts $stream [join [concat [lrange $row 0 2] [lmap value [lrange $row 3 end] {format %.6e $value}]] \t]
  set sum [expr {$sum + [lindex $row 6]}]
}
close $stream
set stream [open $out_dir/${case_name}_groups.tsv w]
puts $stream [join {group internal_w switching_w leakage_w total_w} \t]
foreach group $groups {
  puts $stream [join $group \t]
}
close $stream

# Write the pin directions of every master for the netlist's connections
set stream [open $out_dir/masters.tsv w]
puts $stream [join {master pin direction} \t]
set seen {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $seen $master]} {
    continue
  }
  dict set seen $master 1
  set ports {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
    dict set ports $port [get_property $pin direction]
  }
  dict for {port direction} $ports {
    puts $stream [join [list $master $port $direction] \t]
  }
}
close $stream

set total_w [lindex [lindex $groups end] 4]
puts [format "breakdown_case %s total_mw %.3f rows_mw %.3f rows %d annotated_pct %.2f" $case_name \
  [expr {$total_w * 1e3}] [expr {$sum * 1e3}] [llength $rows] $annotated_pct]
puts "breakdown: wrote $out_dir/${case_name}_instances.tsv"
