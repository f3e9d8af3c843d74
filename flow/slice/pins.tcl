# Slice pins

# Take every signal pin from a table, where the settings name one
# A grade that keeps a released outline places each pin exactly where the release has it.
if {$pin_table ne ""} {
  # The shapes are drawn as the table gives them, since the pin placer rounds an odd width.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set table [open $pin_table r]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer left bottom right top
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $pin_table is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $table
  set signal_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "pins: $placed pins in $pin_table, but the design has $signal_ports signal ports"
  }
  puts "pins: $placed pins placed from $pin_table"
  return
}

# Collect port names that match any of the patterns
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}

# Split the south edge: migration west, clock and reset in the middle, TAP and scan east
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set middle [expr {$die_right / 2}]
set clock_gap 6.0
set corner_gap 4.0
set west_end [format %.2f [expr {$middle - $clock_gap}]]
set east_start [format %.2f [expr {$middle + $clock_gap}]]

# Spread a bus evenly along part of an edge, in bit order
proc spread_pins {names edge layer from to} {
  set step [expr {($to - $from) / ([llength $names] - 1)}]
  set die [[ord::get_db_block] getDieArea]
  set position $from
  foreach name $names {
    switch $edge {
      left {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
      bottom {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc bus_names {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the descriptor from south to north in bit order, so that the CID block meets the engine bus
# and the 4-tuple the hasher
set die_top [ord::dbu_to_microns [$die yMax]]
set descriptor [concat {desc_ready desc_valid} [bus_names desc_data 448]]
spread_pins $descriptor left [lindex $pin_layers_horizontal 0] $corner_gap [expr {$die_top - $corner_gap}]

# Place the migration word along the west half of the south edge
set migration [concat {mig_ready mig_valid} [bus_names mig_data 320]]
spread_pins $migration bottom [lindex $pin_layers_vertical 0] $corner_gap $west_end

# Place the rest near their logic
set_io_pin_constraint -region right:* -pin_names [ports_matching $block {dec_*}]
set_io_pin_constraint -region bottom:$west_end-$east_start -pin_names [ports_matching $block {clk rst_n}]
set_io_pin_constraint -region bottom:$east_start-[expr {$die_right - $corner_gap}] \
  -pin_names [ports_matching $block {tck trst_n tms tdi tdo scan_* test_mode}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $corner_gap
