# Static IR-drop estimate

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "ir_estimate: $name is not set"
    exit 1
  }
  return $default
}

set database [setting IR_DATABASE ""]
set power_file [setting IR_POWER ""]
set sources_file [setting IR_SOURCES ""]
set out_dir [file normalize [setting IR_OUT ""]]
set nets [setting IR_NETS "VDD VSS"]
set supply [setting IR_SUPPLY 0.7]
set memory_power [setting IR_MEMORY_MW 1.5]
set memory_master [setting IR_MEMORY_MASTER fakeram_256x64]
set tile [setting IR_TILE 25.0]
set feed_side [setting IR_FEED_UM 3.6]
set ideal_layers [setting IR_IDEAL_LAYERS none]
file mkdir $out_dir

foreach file [list $database $power_file $sources_file] {
  if {![file readable $file]} {
    puts stderr "ir_estimate: cannot read $file"
    exit 1
  }
}

# Read the layout
if {[file extension $database] eq ".def"} {
  set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [setting IR_LEFS ""] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the resistances that sign-off uses for ASAP7, in ohms a square or a cut
# The technology LEF states none, and the platform leaves M8 and M9 at zero.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer value} $ohms {
  if {$layer in $ideal_layers} {
    set value 1e-6
  }
  [$tech findLayer $layer] setResistance $value
}
if {$ideal_layers ne "none"} {
  puts "ir_estimate: taken as ideal: $ideal_layers"
}

# Read the instance power, and add the memories' own share
set watts [dict create]
set stream [open $power_file]
gets $stream header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  puts stderr "ir_estimate: $power_file has no instance and total_w columns"
  exit 1
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts stderr "ir_estimate: cannot read the line: $line"
    exit 1
  }
  set watt [lindex $fields 5]
  if {[lindex $fields 1] eq $memory_master} {
    set watt [expr {$watt + $memory_power * 1e-3}]
  }
  dict set watts [lindex $fields 0] $watt
}
close $stream

# Apply it by name, and scale the matched part up to the whole
# Cells of the clock tree and of repair are missing from a placed database, so their
# power is spread over the cells that it holds, in proportion.
set total 0.0
set matched 0.0
set found [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    dict set found $name $inst
    set matched [expr {$matched + [dict get $watts $name]}]
  }
}
dict for {name watt} $watts {
  set total [expr {$total + $watt}]
}
if {$matched <= 0.0} {
  puts stderr "ir_estimate: no instance of $power_file is in $database"
  exit 1
}
set scale [expr {$total / $matched}]
puts [format "ir_estimate: %d of %d instances found, %.1f of %.1f mW, scaled by %.3f" \
  [dict size $found] [dict size $watts] [expr {$matched * 1e3}] [expr {$total * 1e3}] $scale]
dict for {name inst} $found {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $watts $name] * $scale}]
}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Read the feed points of each net
set points [dict create]
set stream [open $sources_file]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net body]} {
    puts stderr "ir_estimate: cannot read the line: $line"
    exit 1
  }
  set list {}
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $body] {
    lappend list [list $layer $x $y]
  }
  dict set points $net $list
}
close $stream

# Turn each point on a strap into a square of IR_FEED_UM around it
# The default of 3.6 um lies well inside the 16 um pad that each point stands under (three
# points a pad, 6 um apart), and is the square that the sign-off run's drop script gives each
# of its feed points. A square as narrow as the strap, stretched to the nearest via, fed less
# of the mesh and read 6 to 8% more drop on the slice; squares left out where no via lay under
# them read 6% more (runs/handoff.rst).
proc point_box {block net layer x y} {
  global feed_side
  set half [expr {round($feed_side * [$block getDbUnitsPerMicron] / 2.0)}]
  set x [expr {round($x * [$block getDbUnitsPerMicron])}]
  set y [expr {round($y * [$block getDbUnitsPerMicron])}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  return {}
}

# Analyse each net from its feed points alone
set summary [open $out_dir/summary.txt w]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $points $net_name]} {
    puts stderr "ir_estimate: $net_name is not in the layout or has no feed points"
    exit 1
  }

  # Replace the net's pins by the feed points
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $term]
  set fed 0
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    set box [point_box $block $net $layer $x $y]
    if {$box eq ""} {
      puts stderr "ir_estimate: $net_name point $point lies on no $layer wire of the net"
      exit 1
    }
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    incr fed
  }
  $pin setPlacementStatus FIRM
  puts [format "ir_estimate: %s fed at %d points, squares of %.2f um" $net_name $fed $feed_side]

  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

  # Find the worst instance and the worst drop in each tile
  set stream [open $out_dir/$net_name.voltage.csv]
  gets $stream
  set worst 0.0
  set worst_row {}
  set tiles [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - ($net_name eq "VDD" ? $supply : 0.0))}]
    if {$drop > $worst} {
      set worst $drop
      set worst_row [list $inst $x $y]
    }
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
  }
  close $stream
  if {$worst_row eq ""} {
    puts stderr "ir_estimate: the solver gave no voltages for $net_name"
    exit 1
  }
  set line [format "%s worst drop %.1f mV (%.2f%%) at %s (%.1f, %.1f)" $net_name \
    [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] {*}$worst_row]
  puts "ir_estimate: $line"
  puts $summary $line

  # Print the map, north at the top, in mV
  set columns [expr {int(ceil([ord::dbu_to_microns [[$block getDieArea] xMax]] / $tile))}]
  set rows [expr {int(ceil([ord::dbu_to_microns [[$block getDieArea] yMax]] / $tile))}]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
      if {[dict exists $tiles [list $column $row]]} {
        append text [format "%5.1f" [expr {[dict get $tiles [list $column $row]] * 1e3}]]
      } else {
        append text "    -"
      }
    }
    puts $summary $text
  }
}
close $summary
puts "ir_estimate: wrote $out_dir/summary.txt"
