# BIST select paths of the slice

# Read the settings of the corner that CORNER names
set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. flow settings.tcl]
set constraints_dir [file normalize [env_or_default CONSTRAINTS_DIR $project_dir/constraints/slice]]
set mode [env_or_default SELECT_MODE tap]
set check [expr {$corner eq "FF" ? "min" : "max"}]
puts "select paths: corner $corner, mode $mode, [expr {$check eq "max" ? "setup" : "hold"}]"

# Read the routed netlist with the engines' timing views and the parasitics
foreach lib [concat $cell_libs [list $sram_lib $engine_view_dir/${engine_master}_${corner}.lib]] {
  read_liberty $lib
}
read_verilog $build_dir/final.v
link_design $design
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
read_spef $build_dir/final.spef

# Find each wrapper's select register and its memory
set selects [get_cells -hierarchical -filter "ref_name =~ *DF*" *u_wrap.select_q*]
set memories {}
foreach memory [get_cells -filter "ref_name == [file rootname [file tail $sram_lib]]" *] {
  dict set memories [regsub {\.u_ram$} [get_full_name $memory] {}] $memory
}
if {[llength $selects] == 0 || [dict size $memories] == 0} {
  puts "select paths: cannot run: [llength $selects] select registers and [dict size $memories] memories found"
  exit 2
}
puts "select paths: [llength $selects] select registers, [dict size $memories] memories"

# Time every select register to the pins of its own memory
# The select changes at every BIST start and end, so its own paths must meet in the mode in
# which the TAP starts and stops a run.
set worst ""
set untimed 0
set failing 0
foreach select $selects {
  set wrapper [regsub {\.select_q.*$} [get_full_name $select] {}]
  if {![dict exists $memories $wrapper]} {
    puts "select paths: cannot run: no memory found for [get_full_name $select]"
    exit 2
  }
  set memory [dict get $memories $wrapper]
  set to {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[regexp {/(ce_in|we_in|addr_in|wd_in)} [get_full_name $pin]]} {
      lappend to $pin
    }
  }
  set paths [find_timing_paths -from $select -to $to -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "select paths: [get_full_name $select] has no timed path to [get_full_name $memory]"
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $select] $endpoint]
  }
  if {$slack < 0} {
    incr failing
  }
}

# Report the worst path and the verdict
set verdict PASS
if {$untimed > 0 || $failing > 0} {
  set verdict FAIL
}
if {$worst ne ""} {
  report_checks -from [get_cells [lindex $worst 1]] -to [get_pins [lindex $worst 2]] -path_delay $check \
    -fields {slew cap fanout} -digits 1
  puts [format "select paths: worst %s slack %.1f ps from %s to %s" \
    [expr {$check eq "max" ? "setup" : "hold"}] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
}
puts "select paths: $mode $corner [llength $selects] registers, $untimed untimed, $failing failing: $verdict"
if {$verdict eq "FAIL"} {
  exit 1
}
