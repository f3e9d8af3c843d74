# Hand-off timing reports

# Read the level, mode and corner
set level_name [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "slice"}]
set design qlb_$level_name
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [env_or_default HANDOFF_MODE func]
set handoff_dir [file normalize [env_or_default HANDOFF_DIR $build_dir/../handoff]]
set netlist_file [env_or_default HANDOFF_NETLIST $handoff_dir/$level_name/$design.v]
set spef_file [env_or_default HANDOFF_SPEF $handoff_dir/$level_name/$design.spef]
set sdc_file $handoff_dir/$level_name/constraints/$mode.sdc
set report_file $handoff_dir/timing/${level_name}_${mode}_$corner.rpt
set path_count [env_or_default HANDOFF_PATHS 10]
puts "timing: $design, mode $mode, corner $corner"

proc cannot_run {message} {
  puts "timing: cannot run: $message"
  exit 2
}

# Check the inputs before the long reads
set inputs [list $netlist_file $spef_file $sdc_file]
set macro_libs {}
if {$level_name eq "slice"} {
  set macro_libs [list $sram_lib $handoff_dir/engine/${engine_master}_$corner.lib]
}
foreach file [concat $inputs $macro_libs] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}

# Read the routed netlist at this corner
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Read the extracted parasitics and check that every loaded net has them
# The timer also lists drivers whose output has no load (unused carry outputs), which need none.
if {[catch {read_spef $spef_file} message]} {
  cannot_run "the parasitics were not read: $message"
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  cannot_run "no annotation count after reading $spef_file"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend missing $pin_name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $pin_name
  }
}
set nets [llength [get_nets *]]
puts "timing: parasitics read for $nets nets, [llength $missing] loaded drivers without them"
if {[llength $missing]} {
  cannot_run "[llength $missing] loaded drivers have no parasitics from $spef_file: [lrange $missing 0 4]"
}

# Port groups
# A group with no timed path in a mode is listed as such, and a mode with none at all fails.
if {$level_name eq "slice"} {
  set port_groups {
    descriptor_in {desc_valid desc_data[*]} in
    descriptor_ready {desc_ready} out
    decision_out {dec_valid dec_data[*]} out
    decision_ready {dec_ready} in
    migration_in {mig_valid mig_data[*]} in
    migration_ready {mig_ready} out
    scan_in {scan_in[*]} in
    scan_out {scan_out[*]} out
    tap_in {tms tdi} in
    tap_out {tdo} out
    reset {rst_n} in
    tap_reset {trst_n} in
  }
} else {
  set port_groups {
    engine_in {start rst_n ct_in[*] key_in[*]} in
    engine_out {done sid_out[*]} out
    scan_in {scan_in[*]} in
    scan_out {scan_out[*]} out
  }
}

# Collect the report in sections
set sections {}
proc section {title text} {
  global sections
  if {[string trim $text] eq ""} {
    cannot_run "the section '$title' came out empty"
  }
  lappend sections $title $text
}
proc captured {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

# Worst slack of a path search, or nothing when it finds no path
proc worst_slack {delay arguments} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
  set worst ""
  foreach path $paths {
    set slack [$path slack]
    if {abs($slack) < 1e-3 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return ""
  }
  return [format %.1f [expr {$worst * 1e12}]]
}

# Setup at the slow corner, hold at every corner
set checks {min hold}
if {$corner eq "SS"} {
  set checks {max setup min hold}
}
set summary [list $design $mode $corner]
set negative {}
foreach {delay check} $checks {
  set worst [worst_slack $delay {}]
  if {$worst eq ""} {
    cannot_run "no $check path in mode $mode"
  }
  set tns [format %.1f [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]
  lappend summary ${check}_wns_ps $worst ${check}_tns_ps $tns
  if {$worst < 0} {
    lappend negative "$check $worst ps"
  }
  section "$check summary" [format "worst %s slack %s ps, total negative slack %s ps, %d path ends timed" \
    $check $worst $tns [llength [sta::endpoints]]]
  section "worst $check paths" [captured [list report_checks -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]]
}

# Paths through each port budget
foreach {delay check} $checks {
  set lines [list [format "%-18s %-4s %10s" group side slack_ps]]
  set timed 0
  set paths_text ""
  foreach {group ports side} $port_groups {
    set port_list [get_ports $ports]
    if {[llength $port_list] == 0} {
      cannot_run "no port matches $ports"
    }
    set direction [expr {$side eq "in" ? "-from" : "-to"}]
    set worst [worst_slack $delay [list $direction $port_list]]
    if {$worst eq ""} {
      lappend lines [format "%-18s %-4s %10s  %s" $group $side - "no timed path in this mode"]
      continue
    }
    incr timed
    if {$worst < 0} {
      lappend negative "$check $group $worst ps"
    }
    lappend lines [format "%-18s %-4s %10s" $group $side $worst]
    append paths_text [captured [list report_checks -path_delay $delay $direction $port_list \
      -group_path_count 1 -fields {slew cap} -digits 1]]
  }
  if {$timed == 0} {
    cannot_run "no port group has a timed $check path in mode $mode"
  }
  lappend summary ${check}_port_groups $timed
  section "port budgets, $check" [join $lines \n]
  section "port budget paths, $check" $paths_text
}

# Clock arrival at the registers behind the ports
# The slow corner gives the late arrival and the fast corner the early one, derates included.
# A register on the falling edge of its clock counts from that edge. The scan groups stay out
# of the totals, because their ends include lockup latches and the engines' clock pins.
if {$level_name eq "slice" && $mode eq [env_or_default HANDOFF_CLOCK_MODE func]} {
  set property [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_property $pin instance]] $pin
  }
  set lines [list [format "%-18s %-5s %9s %8s %8s %8s %8s" group clock registers min_ps mean_ps max_ps skew_ps]]
  set all_times [dict create]
  foreach {group ports side} $port_groups {
    if {$side eq "in"} {
      set ends [get_fanout -from [get_ports $ports] -endpoints_only -flat]
    } else {
      set ends [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    }
    set times [dict create]
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set instance [get_full_name [get_property $end instance]]
      if {![dict exists $clock_pins $instance]} {
        continue
      }
      set clock_pin [dict get $clock_pins $instance]
      set clock [lindex [get_property $clock_pin clocks] 0]
      if {$clock eq ""} {
        continue
      }
      set clock_name [get_name $clock]
      set value [get_property $clock_pin $property]
      set half_period [expr {[get_property $clock period] / 2}]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        cannot_run "the clock pin $instance has no arrival"
      }
      if {$value >= $half_period} {
        set value [expr {$value - $half_period}]
      }
      dict lappend times $clock_name $value
      if {![string match scan_* $group]} {
        dict lappend all_times $clock_name $value
      }
    }
    dict for {clock_name values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-18s %-5s %9d %8.1f %8.1f %8.1f %8.1f" $group $clock_name [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
  if {![dict exists $all_times clk]} {
    cannot_run "no register behind a port is clocked by clk"
  }
  dict for {clock_name values} $all_times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend lines [format "%-18s %-5s %9d %8.1f %8.1f %8.1f %8.1f" "all but scan" $clock_name [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $skew]
    lappend summary ${clock_name}_port_insertion_ps [format %.1f $mean] ${clock_name}_port_skew_ps [format %.1f $skew]
  }
  section "clock arrival at the ports' registers, [expr {$corner eq "FF" ? "early" : "late"}]" [join $lines \n]
}

# Write the report
set report [open $report_file w]
puts $report "Timing of $design, mode $mode, corner $corner"
puts $report "netlist $netlist_file"
puts $report "parasitics $spef_file"
puts $report "constraints $sdc_file"
foreach {title text} $sections {
  puts $report "\n== $title\n"
  puts $report [string trimright $text]
}
close $report
puts "timing_summary [join $summary]"
puts "timing: wrote $report_file"
if {[llength $negative]} {
  puts "timing: negative slack: [join $negative {, }]"
  exit 1
}
