# What-if timing of a released layout

# Read the level, mode and corner
set level_name [expr {[info exists ::env(WHAT_IF_LEVEL)] ? $::env(WHAT_IF_LEVEL) : "slice"}]
set design qlb_$level_name
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [env_or_default WHAT_IF_MODE func]
set sdc_dir [file normalize [env_or_default WHAT_IF_SDC_DIR $project_dir/constraints/${level_name}_1500]]
set out_file [env_or_default WHAT_IF_OUT ""]
set engine_build [file normalize [env_or_default ENGINE_BUILD $project_dir/build/engine]]
set boundary_only [env_or_default WHAT_IF_BOUNDARY 0]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
puts "what-if: $design, mode $mode, corner $corner, $check, constraints $sdc_dir"

proc cannot_run {message} {
  puts "what-if: cannot run: $message"
  exit 2
}

# Check the inputs before the long reads
# The output is named by the caller, so that no run writes into a released build by default.
if {$out_file eq ""} {
  cannot_run "WHAT_IF_OUT names no output file"
}
set out_file [file normalize $out_file]
file mkdir [file dirname $out_file]
set sdc_file $sdc_dir/$mode.sdc
set inputs [list $sdc_file $build_dir/final.v $build_dir/final.spef]
if {$level_name eq "slice"} {
  lappend inputs $engine_build/final.v $engine_build/final.spef $sram_lib
}
foreach file [concat $inputs $cell_libs] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}
if {$boundary_only && ($level_name ne "slice" || $check ne "setup")} {
  cannot_run "the engine boundary is measured on the slice at setup only"
}

# Read the routed netlists, the engine's as a module and not as its timing view
foreach lib $cell_libs {
  read_liberty $lib
}
if {$level_name eq "slice"} {
  read_liberty $sram_lib
  read_verilog $engine_build/final.v
}
read_verilog $build_dir/final.v
link_design $design

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Read the parasitics of the level and of every engine copy
read_spef $build_dir/final.spef
if {$level_name eq "slice"} {
  set engines [get_cells -filter "ref_name == $engine_master" *]
  if {[llength $engines] == 0} {
    cannot_run "no engine instance in the slice's netlist"
  }
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_build/final.spef
  }
  puts "what-if: [llength $engines] engines read with their parasitics"
}

# Check that every loaded driver has parasitics
# Drivers whose output has no load (unused carry outputs, the taps) need none.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run "no annotation count after reading the parasitics"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    lappend missing $pin_name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $pin_name
  }
}
puts "what-if: $unannotated drivers without parasitics, [llength $missing] of them loaded"
if {[llength $missing]} {
  cannot_run "[llength $missing] loaded drivers have no parasitics: [lrange $missing 0 4]"
}

# Find each register's clock pin
# Launch takes the late clock arrival and capture the early one for setup, and the reverse for hold.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_property $pin instance]] $pin
}
set launch_arrival [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
set capture_arrival [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]

proc clock_arrival {point property} {
  global clock_pins
  if {[get_property $point is_port]} {
    return -
  }
  set instance [get_full_name [get_property $point instance]]
  if {![dict exists $clock_pins $instance]} {
    return -
  }
  set value [get_property [dict get $clock_pins $instance] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.1f $value]
}

# Points of a path, or a stop where the timer no longer has them
# The timer keeps the points of only about a thousand path ends in a session, so the script reads
# points of the worst paths alone, and the engine boundary is measured in a session of its own.
proc path_points {path} {
  set points [get_property $path points]
  if {[catch {get_property [lindex $points 0] pin}]} {
    cannot_run "the timer lost the points of a path"
  }
  return $points
}

# Measure the slice's share of each engine port's cycle
# The engine's budgets count from the mean clock arrival at its registers. The slice's share of an
# input is its arrival at the first cell inside the engine less that mean, and its share of an
# output is the cycle less the uncertainty and the time left at the engine's last cell. The 150
# worst paths through each port group, over all engines, give the largest share.
if {$boundary_only} {
  set period [get_property [lindex [get_clocks clk] 0] period]
  # The clocks' setup uncertainty, which an engine port's budget also leaves out
  set uncertainty 22.0
  set engine_clock [dict create]
  foreach engine $engines {
    set prefix [get_full_name $engine]/
    set latencies {}
    dict for {instance pin} $clock_pins {
      if {[string first $prefix $instance] == 0} {
        lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      }
    }
    if {[llength $latencies] == 0} {
      cannot_run "no register found inside $prefix"
    }
    dict set engine_clock $prefix [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  }

  set out [open $out_file.new w]
  puts $out [join {port side paths worst_slack_ps largest_share_ps share_engine} \t]
  foreach {port side} {start in rst_n in ct_in[*] in key_in[*] in done out sid_out[*] out} {
    set pins [get_pins [lmap engine $engines {string cat [get_full_name $engine] / $port}]]
    set found [find_timing_paths -path_delay max -through $pins -group_path_count 150 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $found] == 0} {
      cannot_run "no timed path through the engines' $port pins"
    }
    set largest ""
    set largest_engine ""
    foreach path $found {
      set points [path_points $path]
      set names [lmap point $points {get_full_name [get_property $point pin]}]
      set prefix ""
      dict for {candidate clock} $engine_clock {
        if {[lsearch -exact [lmap name $names {expr {[string first $candidate $name] == 0}}] 1] >= 0} {
          set prefix $candidate
        }
      }
      if {$prefix eq ""} {
        cannot_run "a path through the engines' $port pins has no point inside an engine"
      }
      set inside [lsearch -all [lmap name $names {expr {[string first $prefix $name] == 0}}] 1]
      set clock [dict get $engine_clock $prefix]
      if {$side eq "in"} {
        set share [expr {[get_property [lindex $points [lindex $inside 0]] arrival] - $clock}]
      } else {
        set last [lindex $points [lindex $inside end]]
        set boundary_required [expr {[get_property $path required] - [get_property $path arrival] \
          + [get_property $last arrival]}]
        set share [expr {$period + $clock - $uncertainty - $boundary_required}]
      }
      if {$largest eq "" || $share > $largest} {
        set largest $share
        set largest_engine [string trimright $prefix /]
      }
    }
    puts $out [join [list [regsub {\[\*\]} $port {}] $side [llength $found] \
      [format %.1f [get_property [lindex $found 0] slack]] [format %.1f $largest] $largest_engine] \t]
    puts "what-if: [llength $found] paths through the engines' $port pins"
  }
  close $out
  file rename -force $out_file.new $out_file
  puts "what-if: wrote $out_file"
  exit 0
}

# Find the worst path to every failing endpoint
# A large count per group keeps every failing endpoint, and one path each keeps the list flat.
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set timed [llength [sta::endpoints]]
set worst [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
puts "what-if: $timed endpoints timed, [llength $paths] failing"

# Write the failing endpoints
set out [open $out_file.new w]
puts $out [join {design mode corner check slack_ps startpoint endpoint start_clock end_clock arrival_ps required_ps \
  launch_clock_ps capture_clock_ps} \t]
foreach path $paths {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [join [list $design $mode $corner $check [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [format %.1f [get_property $path arrival]] [format %.1f [get_property $path required]] \
    [clock_arrival [get_property $path startpoint] $launch_arrival] \
    [clock_arrival [get_property $path endpoint] $capture_arrival]] \t]
}
foreach {key value} [list design $design mode $mode corner $corner check $check timed $timed failing [llength $paths] \
    worst_ps $worst] {
  puts $out "# $key $value"
}
close $out
file rename -force $out_file.new $out_file

# Group the failing paths by their registers' names
# A family is a start and end pair with bit and engine indices taken out, so that six copies of
# one engine path, or the bits of one bus, are one line of the report.
set families {}
set family_paths [dict create]
foreach path $paths {
  set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  set family [regsub -all {\[\d+\]} $ends {[*]}]
  if {![dict exists $family_paths $family]} {
    lappend families $family
    dict set family_paths $family [list $path 0]
  }
  lassign [dict get $family_paths $family] worst count
  dict set family_paths $family [list $worst [incr count]]
}

# Sum the stages of each family's worst path
# A point on a cell input or an output port ends a wire, and any other point ends a cell arc.
# The first point is the startpoint, whose arrival holds the launch latency and clock to output.
# Hold buffers are the repair's own cells (hold*), which a setup path pays for too.
set stages [list [join {slack_ps endpoints startpoint endpoint launch_clock_ps start_ps cells cell_ps nets net_ps \
  longest_net_ps slowest_cell slowest_cell_ps hold_buffers hold_buffer_ps capture_clock_ps required_ps} \t]]
foreach family $families {
  lassign [dict get $family_paths $family] path count
  if {[lsearch -exact $paths $path] >= 1000} {
    lappend stages "[format %.1f [get_property $path slack]]\t$count\t$family\tstages not read: the path is beyond the first 1000"
    continue
  }
  set points [path_points $path]
  set cells 0
  set nets 0
  set cell_ps 0.0
  set net_ps 0.0
  set longest_ps 0.0
  set slowest_ps 0.0
  set slowest -
  set holds 0
  set hold_ps 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set port [get_property $pin is_port]
      set direction [get_property $pin direction]
      if {(!$port && $direction eq "input") || ($port && $direction eq "output")} {
        incr nets
        set net_ps [expr {$net_ps + $step}]
        set longest_ps [expr {max($longest_ps, $step)}]
      } else {
        incr cells
        set cell_ps [expr {$cell_ps + $step}]
        set cell [get_property $pin instance]
        if {$step > $slowest_ps} {
          set slowest_ps $step
          set slowest [get_property $cell ref_name]
        }
        if {[regexp {(^|/)hold\d+$} [get_full_name $cell]]} {
          incr holds
          set hold_ps [expr {$hold_ps + $step}]
        }
      }
    }
    set previous $arrival
  }
  lappend stages [join [list [format %.1f [get_property $path slack]] $count \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [clock_arrival [get_property $path startpoint] $launch_arrival] \
    [format %.1f [get_property [lindex $points 0] arrival]] $cells [format %.1f $cell_ps] $nets \
    [format %.1f $net_ps] [format %.1f $longest_ps] $slowest [format %.1f $slowest_ps] $holds [format %.1f $hold_ps] \
    [clock_arrival [get_property $path endpoint] $capture_arrival] [format %.1f [get_property $path required]]] \t]
}

# Time the paths under each of the slice's exceptions at setup
# Each bound must still hold at the new period, so its worst path goes into the report.
set exception_lines {}
if {$level_name eq "slice" && $check eq "setup"} {
  foreach {name arguments} {
    "from rst_n" {-from [get_ports rst_n]}
    "from trst_n" {-from [get_ports trst_n]}
    "tck to clk" {-from [get_clocks tck] -to [get_clocks clk]}
    "clk to tck" {-from [get_clocks clk] -to [get_clocks tck]}
  } {
    set found [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
      {*}[subst $arguments]]
    if {[llength $found] == 0} {
      set line "what-if: exception $name: no timed path in mode $mode"
    } else {
      set path [lindex $found 0]
      set line [format "what-if: exception %s: worst slack %.1f ps, %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    lappend exception_lines $line
  }
}

# Report the stages of every family and the ten worst families' paths in full
set report_file [file rootname $out_file].rpt
set report [open $report_file w]
puts $report "What-if timing of $design, mode $mode, corner $corner, $check, constraints $sdc_dir"
if {[llength $exception_lines]} {
  puts $report "\n== paths under the exceptions\n"
  puts $report [join $exception_lines \n]
}
puts $report "\n== stages of each family's worst path, [llength $families] families\n"
puts $report [join $stages \n]
puts $report "\n== worst path of the ten worst families\n"
close $report
foreach family [lrange $families 0 9] {
  set path [lindex [dict get $family_paths $family] 0]
  report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {slew cap fanout} -digits 1 >> $report_file
}

puts [format "what-if: %s %s %s %s failing %d of %d, worst %s ps, wrote %s" $design $mode $corner $check \
  [llength $paths] $timed $worst $out_file]
