# Memory clock gate enables

# Read the settings of the corner that CORNER names
set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. flow settings.tcl]
set constraints_dir [file normalize [env_or_default CONSTRAINTS_DIR $project_dir/constraints/slice]]
set mode [env_or_default GATE_MODE func]
puts "memory gates: corner $corner, mode $mode"

# Read the routed netlist with the engines' timing views and the parasitics
foreach lib [concat $cell_libs [list $sram_lib $engine_view_dir/${engine_master}_${corner}.lib]] {
  read_liberty $lib
}
read_verilog $build_dir/final.v
link_design $design
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
read_spef $build_dir/final.spef

# Find the gate that clocks each memory
set enables {}
foreach memory [get_cells -filter "ref_name == [file rootname [file tail $sram_lib]]" *] {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $memory]/clk]]
  set driver [get_pins -of_objects $clock_net -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {![string match ICG* [get_property $gate ref_name]]} {
    puts "memory gates: cannot run: [get_full_name $memory] is clocked by [get_full_name $gate], not by a clock gate"
    exit 2
  }
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] != 24} {
  puts "memory gates: cannot run: [llength $enables] memory clock gates found, 24 expected"
  exit 2
}

# Time each gate's enable
set failing 0
set worst ""
foreach enable $enables {
  set path [lindex [find_timing_paths -to $enable -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "memory gates: cannot run: [get_full_name $enable] has no timed path"
    exit 2
  }
  set slack [get_property $path slack]
  puts [format "memory gates: %s slack %.1f ps from %s" [get_full_name $enable] $slack \
    [get_full_name [get_property $path startpoint]]]
  if {$slack < 0} {
    incr failing
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "memory gates: worst %.1f ps over %d gates, %d failing" $worst [llength $enables] $failing]
exit [expr {$failing > 0}]
