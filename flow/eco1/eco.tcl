# Slice ECO 1: the miss reason in HOST decisions

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_<corner>.lib]
set start_dir [file normalize [env_or_default ECO_START_DIR $project_dir/build/slice]]
set input_db $start_dir/final.odb
set patch_file [file normalize [env_or_default ECO_PATCH $build_dir/patch.tcl]]
set ::clock_tree_built 1
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/route_common.tcl
source $flow_dir/common/eco_common.tcl
source $project_dir/scripts/scan_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Route on the route stage's layers
set_routing_layers -signal $slice_signal_layers -clock $clock_layers_slice

# Time every mode of the released layout
set modes {func shift capture mbist tap}
define_mode_scenes $modes
read_scene_parasitics $start_dir/final.spef
read_mode_constraints $modes {STA-3793}
read_scene_parasitics $start_dir/final.spef
set released [time_modes]
write_mode_figures $report_dir/eco1_released.modes $released

# Worst setup slack in ps of the paths from dec_ready, at SS in the functional mode
proc dec_ready_slack {} {
  set path [lindex [find_timing_paths -from [get_ports dec_ready] -path_delay max -scenes slow] 0]
  if {$path eq ""} {
    error "eco1: no path from dec_ready"
  }
  return [sta::time_sta_ui [$path slack]]
}
set released_dec_ready [dec_ready_slack]

# Take the fillers out and note every cell's place
remove_fillers
set places [instance_places]

# Read the patch
source $patch_file
puts "eco1: [llength $eco_cells] cells to add, [llength $eco_removed] to remove, [llength $eco_detached] nets to drive anew"

global_route -start_incremental

# Free each net that the patch drives anew from its released driver
foreach name $eco_detached {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is missing"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

# Move the loads that the patch names
foreach move $eco_moved_pins {
  lassign $move inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco1: cannot move $inst_name/$pin_name to $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect $net
}

# Remove the gates that the patch leaves without loads
set removed_nets {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: cell $name is missing"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend removed_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

# Add the new cells
# New registers take the scan twin of the flop that synthesis chose, under the same name.
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {$name in $eco_new_registers} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      error "eco1: register $name ($master_name) has no scan twin"
    }
    set master_name SDFHx${size}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Drop nets that the removal left empty
set dropped 0
foreach net [lsort -unique $removed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco1: $dropped nets dropped with the removed cells"

# Place each new cell at the middle of the cells that it connects to
proc connected_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Registers first, so that the gates between them settle near both
set pending $new_insts
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    set center [connected_center $inst]
    if {$center eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco1: [llength $pending] new cells connect to no placed cell"
}

# Clock each new register from the nearest leaf buffer of its branch
# The branch is the ungated clock, or the clock gate that synthesis gave the register.
proc leaf_buffers {branch} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    if {[lindex [scan_clock_source $clock] 1] ne $branch} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [list $net [$iterm getInst]]
      }
    }
  }
  return $leaves
}

set leaves [leaf_buffers ""]
if {[dict size $leaves] == 0} {
  error "eco1: no leaf buffer on the ungated clock"
}
foreach name $eco_new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  dict for {net_name leaf} $leaves {
    lassign [[lindex $leaf 1] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $leaf 0] [[lindex $leaf 1] getName]]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  puts "eco1: $name clocked from [lindex $best 2], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um away"
}

# Stitch each new register into the shortest chain
# It goes between two flops of its own branch, where it adds the least wire, so that no lockup
# latch is needed. Every element after it sees one more inversion.
proc read_chains {file} {
  set chains {}
  set lengths {}
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "length"} {
      dict set lengths [lindex $line 1] [lindex $line 2]
    } else {
      dict lappend chains [lindex $line 0] $line
    }
  }
  close $handle
  return [list $chains $lengths]
}

lassign [read_chains $start_dir/scan_chains.txt] chains lengths
set chain_header {}
set handle [open $start_dir/scan_chains.txt r]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    lappend chain_header $line
  }
}
close $handle

# Find a chain element's cell, whose name the definition gives without escapes
proc element_inst {element} {
  set block [ord::get_db_block]
  set inst [$block findInst [lindex $element 3]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $element 3]]]
  }
  if {$inst eq "NULL"} {
    error "eco1: chain element [lindex $element 3] is missing"
  }
  return $inst
}

foreach name $eco_new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  foreach chain [lsort -integer [dict keys $lengths]] {
    if {[dict get $lengths $chain] != $shortest} {
      continue
    }
    set elements [dict get $chains $chain]
    for {set at 1} {$at < [llength $elements]} {incr at} {
      set before [lindex $elements [expr {$at - 1}]]
      set after [lindex $elements $at]
      if {[lindex $before 2] ne "flop" || [lindex $after 2] ne "flop"} {
        continue
      }
      set before_inst [element_inst $before]
      set after_inst [element_inst $after]
      if {[lindex [scan_clock_source [$before_inst findITerm CLK]] 1] ne ""
          || [lindex [scan_clock_source [$after_inst findITerm CLK]] 1] ne ""} {
        continue
      }
      lassign [$before_inst getLocation] x0 y0
      lassign [$after_inst getLocation] x1 y1
      set cost [expr {abs($x0 - $x) + abs($y0 - $y) + abs($x1 - $x) + abs($y1 - $y) - abs($x1 - $x0) - abs($y1 - $y0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $at]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no place in the shortest chains for $name"
  }
  lassign $best cost chain at
  set elements [dict get $chains $chain]
  set after [lindex $elements $at]
  set after_inst [element_inst $after]
  set scan_in [$after_inst findITerm SI]
  set scan_net [$scan_in getNet]

  # Rewire the chain through the new register
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$after_inst findITerm SE] getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]

  # Renumber the chain's definition
  set parity [lindex $after end]
  set entry [list $chain $at flop [string map {\\ ""} $name] $parity]
  set renumbered [lrange $elements 0 [expr {$at - 1}]]
  lappend renumbered $entry
  foreach element [lrange $elements $at end] {
    set element [lreplace $element 1 1 [expr {[lindex $element 1] + 1}]]
    set element [lreplace $element end end [expr {1 - [lindex $element end]}]]
    lappend renumbered $element
  }
  dict set chains $chain $renumbered
  dict set lengths $chain [expr {[dict get $lengths $chain] + 1}]
  puts "eco1: $name stitched into chain $chain at position $at, [format %.1f [expr {$cost / 1000.0}]] um of added wire"
}

# Write the reissued chain definition
set handle [open $build_dir/scan_chains.txt w]
puts $handle [join $chain_header "\n"]
foreach chain [lsort -integer [dict keys $chains]] {
  foreach element [dict get $chains $chain] {
    puts $handle [join $element " "]
  }
  puts $handle "length $chain [dict get $lengths $chain]"
}
close $handle
set spread [expr {[tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]]}]
puts "eco1: chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flops"
if {$spread > 2} {
  error "eco1: chains differ by $spread flops"
}

# Connect the supplies and legalize only the new cells
global_connect
place_changed_cells $places
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lrange [dict get $places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "eco1: [llength $moved] released cells moved by legalization"

# Route the changed nets
remove_changed_wires $places
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco1.rpt
route_eco_changes $report_dir/eco1_drc.rpt
check_routed_design $report_dir/eco1_drc.rpt

# Time every mode on the new wires, and repair where a mode misses
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_patch.spef
read_scene_parasitics $build_dir/eco_patch.spef
set patched [time_modes]
write_mode_figures $report_dir/eco1_patched.modes $released $patched

# The new cells come at the sizes and threshold voltage that synthesis chose for its own
# placement, and the first run of this stage left a path through them at -4.4 ps at SS. Setup
# is repaired to a 20 ps margin, which in the released layout no path lacks, so that only
# paths through the patch are touched.
set setup_margin 20
set repaired 0
dict for {scene values} $patched {
  if {[dict get $values setup_wns] < $setup_margin || [dict get $values hold_wns] < 0} {
    set repaired 1
  }
}
if {$repaired} {
  set repair_places [instance_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 5
  place_changed_cells $repair_places
  remove_changed_wires $repair_places
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco1_repair.rpt
  route_eco_changes $report_dir/eco1_drc.rpt
  check_routed_design $report_dir/eco1_drc.rpt
}

# Save the design before extraction, which drops the router's patches
write_db $build_dir/eco.odb

# Time every mode on the final wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_scene_parasitics $build_dir/eco.spef
set after [time_modes]
set final_dec_ready [dec_ready_slack]

# Report what changed
set changes [instance_changes $places]
set moved_final {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lrange [dict get $places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved_final $name
  }
}
lappend changes cells_moved [llength $moved_final] repair_round $repaired \
  dec_ready_setup_before [format %.1f $released_dec_ready] \
  dec_ready_setup_after [format %.1f $final_dec_ready]
write_mode_figures $report_dir/eco1.modes $released $after $changes
write_mode_paths $report_dir/eco1.paths
set handle [open $report_dir/eco1_moved.txt w]
foreach name $moved_final {
  puts $handle $name
}
close $handle

# Leave the functional mode to the stage's end checks
set_mode [lindex $modes 0]
