# Threshold voltage by slack

# Return the twin of a master in another threshold voltage, or an empty string
proc vt_twin {master_name from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Count the cells of each threshold voltage in a list of master names
proc vt_counts {masters} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach master $masters {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Count the engine's cells from its final netlist
# Each instance line of the netlist starts with its master's name.
proc engine_vt_counts {netlist} {
  set masters {}
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
  close $file
  return [vt_counts $masters]
}

# Print the SLVT share of this level, and of all levels when it holds engines
# Physical cells (taps, fill and decaps) do not count, as in the project's SLVT check.
proc report_vt_share {stage} {
  set masters {}
  set engine_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::engine_master} {
      incr engine_count
    } elseif {$name ne $::sram_master} {
      lappend masters $name
    }
  }
  set own [vt_counts $masters]
  set own_cells [tcl::mathop::+ {*}[dict values $own]]
  set own_slvt [dict get $own SL]
  set line [format "SLVT %s: %d of %d cells (%.1f%%)" $stage $own_slvt $own_cells \
    [expr {100.0 * $own_slvt / max($own_cells, 1)}]]
  if {$engine_count > 0} {
    set netlist [file join [file dirname $::engine_view_dir] final.v]
    if {![file exists $netlist]} {
      error "vt: the engine's netlist $netlist is missing"
    }
    set engine [engine_vt_counts $netlist]
    set engine_cells [tcl::mathop::+ {*}[dict values $engine]]
    set all_cells [expr {$own_cells + $engine_count * $engine_cells}]
    set all_slvt [expr {$own_slvt + $engine_count * [dict get $engine SL]}]
    append line [format ", all levels %d of %d (%.1f%%)" $all_slvt $all_cells \
      [expr {100.0 * $all_slvt / $all_cells}]]
  }
  puts $line
  set report [open $::report_dir/$stage.vt w]
  puts $report $line
  close $report
}

# Swap to SLVT the LVT cells on every path that misses the margin
# Each pass takes the worst path to each failing endpoint and swaps its cells, worst first,
# until the level's own SLVT share reaches the cap.
proc assign_slvt_by_slack {margin_ps cap_pct passes} {
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pass_swaps 0
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set twin [vt_twin [get_property $inst ref_name] L SL]
        if {$twin eq ""} {
          continue
        }
        if {100.0 * ($slvt + 1) / $cells > $cap_pct} {
          puts "vt: the cap of $cap_pct% stops the swaps"
          break
        }
        replace_cell $inst $twin
        incr slvt
        incr pass_swaps
      }
    }
    incr swapped $pass_swaps
    puts [format "vt: pass %d swapped %d cells to SLVT, WNS %.1f ps" $pass $pass_swaps [sta::worst_slack -max]]
    if {$pass_swaps == 0} {
      break
    }
  }
  return $swapped
}

# Swap SLVT cells back to LVT where every path through them has slack to spare
# The cells are judged on the timing before the first swap, so a later pass of
# assign_slvt_by_slack mends any path that the swaps together push under the margin.
proc recover_slvt {spare_ps} {
  set candidates {}
  foreach inst [get_cells -hierarchical *] {
    set twin [vt_twin [get_property $inst ref_name] SL L]
    if {$twin eq ""} {
      continue
    }
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst > $spare_ps} {
      lappend candidates [list $inst $twin]
    }
  }
  foreach candidate $candidates {
    replace_cell {*}$candidate
  }
  puts [format "vt: %d SLVT cells swapped back to LVT, WNS %.1f ps" [llength $candidates] [sta::worst_slack -max]]
  return [llength $candidates]
}

# Run the threshold-voltage step of the settings, if they name one
# On a routed database the step only adds SLVT, since a swap back to LVT there can turn a
# path that the extracted wires time differently into a miss.
proc vt_step {level {recover 1}} {
  if {![llength $::slvt_by_slack]} {
    return
  }
  if {$recover} {
    recover_slvt [dict get $::slvt_by_slack spare]
  }
  assign_slvt_by_slack [dict get $::slvt_by_slack margin] [dict get $::slvt_by_slack cap_$level] 4
}
