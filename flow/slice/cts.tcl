# Slice clock tree

set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. settings.tcl]
set macro_lefs [list $sram_lef $engine_view_dir/$engine_master.lef]
set macro_libs [list $sram_lib $engine_view_dir/${engine_master}_<corner>.lib]
set input_db $build_dir/placed.odb
source $flow_dir/common/cts_common.tcl
source $flow_dir/common/reports.tcl
set_routing_layers -signal $slice_signal_layers -clock $clock_layers_slice
set block [ord::get_db_block]

# Buffer the ports
# Every port but the clocks gets its own LVT buffer at its pin, so that the logic behind it
# sees one known load and drive.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# Keep each port net as a wire from its pin to its buffer
# Setup repair otherwise rebuilds logic straight onto a port net past its buffer, as it did
# on desc_data[442].
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni {clk tck}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# Take the SRAM clock pins off clk
# The tree builder would give the macros a tree of their own, clocked well before the
# registers, so they are hung on the register tree once it stands. Where each memory has a
# clock gate of its own, the gate's clock pin is taken off instead.
set srams {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {$memory_clock_gates} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend memory_gates [list [$gate getName] [$inst getName]]
  } else {
    [$inst findITerm clk] disconnect
    lappend srams [$inst getName]
  }
}
puts "Took [llength $srams] SRAM clock pins and [llength $memory_gates] memory clock gates off the clock"

# Build the clk and tck trees from LVT buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -max_sink_slew 55

# Hang each SRAM on the register tree
# Each SRAM gets its own buffer, fed from the net that drives the nearest leaf buffer, so
# its 25 fF loads no register branch and the pin is clocked with the registers beside it.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set leaf_drivers {}
foreach pin [all_registers -clock_pins -clock clk] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [get_property $driver instance]
  if {[string match BUF* [get_property $inst ref_name]]} {
    dict set leaf_drivers [get_full_name $inst] 1
  }
}
set leaves {}
foreach name [dict keys $leaf_drivers] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set feed [[$inst findITerm A] getNet]
  lappend leaves [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $feed]
}
if {[llength $leaves] == 0} {
  error "no leaf buffer on the clk tree"
}
set sram_index 0
foreach name $srams {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_name x y feed
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $feed $leaf_name]
    }
  }
  lassign $best distance feed leaf_name
  $iterm connect $feed
  set sram_pin [get_pins [string map {\\ {} [ \\[ ] \\]} $name]/clk]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sram_pin \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index
  puts [format "%s: fed from %s beside leaf %s, %.1f um away" $name [$feed getName] $leaf_name \
    [ord::dbu_to_microns $distance]]
  incr sram_index
}

# Hang each memory's clock gate on the register tree
# The gate stands in for the SRAM's own clock buffer: it is fed from the net of the nearest
# leaf buffer and moved beside the memory's clock pin.
foreach pair $memory_gates {
  lassign $pair gate_name sram_name
  set gate [$block findInst $gate_name]
  set sram [$block findInst $sram_name]
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sram_box [$sram getBBox]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set gate_x [expr {[$sram_box xMin] - 2000}]
  } else {
    set gate_x [expr {[$sram_box xMax] + 1000}]
  }
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_name x y feed
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $feed $leaf_name]
    }
  }
  lassign $best distance feed leaf_name
  [$gate findITerm CLK] connect $feed
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "%s: fed from %s beside leaf %s, %.1f um away" $gate_name [$feed getName] $leaf_name \
    [ord::dbu_to_microns $distance]]
}
detailed_placement

# Give tck a tree where the builder left none
# A clock of a few registers can be left on its port net, which sign-off fails.
set tck_net [get_nets -of_objects [get_ports tck]]
if {[llength [get_pins -of_objects $tck_net -filter "direction == input && is_register_clock"]] > 0} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $tck_net -buffer_name tck_root -net_name tck_root
  detailed_placement
}

# Check that scan_en reaches its flops through a buffer tree
# Placement repair builds it. An enable net that drives hundreds of scan flops would miss
# the slew limit in shift.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_sinks 0
set enable_fanout 0
while {[llength $enable_nets] > 0} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    } else {
      incr enable_sinks
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
puts "scan_en reaches $enable_sinks pins through its buffers, at most $enable_fanout on one net"
if {$enable_fanout > 64} {
  error "scan_en has a net that drives $enable_fanout pins"
}

# Time the ports against the built tree
# The port delays count from the register nearest the mean clock arrival, which is chosen
# when the constraints are read, so they are read again once the tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
set clock_report_file $report_dir/cts_tree.clock
source $project_dir/scripts/clock_report.tcl

# Assign SLVT by slack, where the settings ask for it
vt_step slice

# Repair setup at SS and hold at FF in one call
# The SRAM pins ask for 50 ps of hold, so the pin channels take most of the hold buffers.
set setup_margin 15
set hold_margin 15
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Save the tree
estimate_parasitics -placement
write_db $build_dir/cts.odb
write_stage_reports cts
set clock_report_file $report_dir/cts.clock
source $project_dir/scripts/clock_report.tcl
