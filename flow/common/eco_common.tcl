# ECO timing and routing

# Give every sign-off mode a scene at each corner
# The first mode takes over the corners' scenes, and with them drops the flow's constraints.
proc define_mode_scenes {modes} {
  set ::mode_scenes {}
  foreach mode $modes {
    set_mode $mode
    dict for {timing_corner kit_corner} $::timing_corners {
      if {$mode eq [lindex $modes 0]} {
        set scene $timing_corner
      } else {
        set scene ${mode}_$timing_corner
        set libraries [corner_libraries $kit_corner]
        foreach lib $::macro_libs {
          lappend libraries [string map [list <corner> $kit_corner] $lib]
        }
        define_scene $scene -mode $mode -liberty $libraries
      }
      dict set ::mode_scenes $scene [list $mode $kit_corner]
    }
  }
  set_mode [lindex $modes 0]
}

# Read one SPEF into every scene
proc read_scene_parasitics {spef} {
  foreach scene [dict keys $::mode_scenes] {
    read_spef -corner $scene $spef
  }
}

# Read each mode's constraints
# The mode files lie beside the flow's constraints, so a grade's stage reads the grade's own.
# A pattern that matches nothing only warns, and the case analysis behind it is lost without
# a trace, so any message outside the allowed codes stops the stage. STA-1556 only notes that
# the mode has a scene for each corner.
proc read_mode_constraints {modes allowed_codes} {
  lappend allowed_codes STA-1556
  foreach mode $modes {
    set sdc [file join [file dirname $::sdc_file] $mode.sdc]
    puts "eco: reading $sdc"
    utl::teeStringBegin
    set failed [catch {read_sdc -mode $mode $sdc} error]
    set messages [utl::teeStringEnd]
    if {$failed} {
      error "eco: $sdc: $error"
    }
    foreach line [split $messages "\n"] {
      if {[regexp {^\[(WARNING|ERROR) (\S+)\]} $line -> kind code] && $code ni $allowed_codes} {
        error "eco: $sdc does not load cleanly: $line"
      }
    }
  }
}

# Worst slack in ps and failing endpoints of each scene
proc time_modes {} {
  set figures {}
  foreach scene [dict keys $::mode_scenes] {
    foreach {side check} {max setup min hold} {
      set failing {}
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end slack] < 0} {
          dict set failing [get_full_name [$path_end pin]] 1
        }
      }
      dict set figures $scene ${check}_wns [worst_slack -$side -scene $scene]
      dict set figures $scene ${check}_failing [dict size $failing]
    }
  }
  return $figures
}

# Write the figures of each mode and corner, before and after when both are given
proc write_mode_figures {file before {after {}} {changes {}}} {
  set columns {setup_wns hold_wns setup_failing hold_failing}
  set header [format "%-8s %-6s" mode corner]
  foreach column $columns {
    if {[dict size $after]} {
      append header [format " %14s %14s" ${column}_before ${column}_after]
    } else {
      append header [format " %14s" $column]
    }
  }
  set lines [list $header]
  dict for {scene place} $::mode_scenes {
    set line [format "%-8s %-6s" {*}$place]
    foreach column $columns {
      foreach figures [expr {[dict size $after] ? [list $before $after] : [list $before]}] {
        set value [dict get $figures $scene $column]
        append line [format [expr {[string match *_wns $column] ? " %14.1f" : " %14d"}] $value]
      }
    }
    lappend lines $line
  }
  dict for {name value} $changes {
    lappend lines "$name $value"
  }
  set report [open $file w]
  puts $report [join $lines "\n"]
  close $report
  puts "eco: wrote $file"
  puts [join $lines "\n"]
}

# Whether any scene misses setup
proc setup_fails {figures} {
  dict for {scene values} $figures {
    if {[dict get $values setup_wns] < 0} {
      return 1
    }
  }
  return 0
}

# Master, place and orientation of every instance
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Count the cells that repair added, resized and removed
proc instance_changes {before} {
  set added 0
  set resized 0
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  return [list cells_added $added cells_resized $resized cells_removed $removed]
}

# Legalize the new and changed cells around the others
# Cells that repair left as they were are locked meanwhile, so that only new and changed
# cells move and the other wires stay as routed.
proc place_changed_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells kept in place"
}

# Take the wires off every net of a new, resized or moved cell
proc remove_changed_wires {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: [dict size $nets] nets of changed cells, $removed of them still had wires"
}

# Route the changed nets in detail
# On a routed block the router can stop with DRT-1231, a pin without an access point, on a
# net that the ECO did not touch. The wires of that pin's net are taken off too and the route
# runs again, as often as the router names a new pin.
proc route_eco_changes {drc_report} {
  set block [ord::get_db_block]
  set cleared {}
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} error]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231} "$messages $error"]
        || ![regexp {No access point for (\S+)\.\s} "$messages $error" -> pin_name]
        || [dict exists $cleared $pin_name]} {
      error $error
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error $error
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
      error $error
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set cleared $pin_name 1
    puts "eco: DRT-1231 at $pin_name, routing again without the wires of its net"
  }
}

# Write the worst setup and hold path of each mode and corner
proc write_mode_paths {file} {
  close [open $file w]
  dict for {scene place} $::mode_scenes {
    set_mode [lindex $place 0]
    foreach side {max min} {
      report_checks -path_delay $side -scenes $scene -digits 1 -fields {slew cap fanout} >> $file
    }
  }
}
