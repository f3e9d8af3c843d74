# Path trace of one slice database

# Read the settings of the corner that CORNER names
set design qlb_slice
set level_name slice
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [env_or_default TRACE_MODE func]
set trace_dir [file normalize [env_or_default TRACE_OUT $build_dir/trace]]
set trace_from [env_or_default TRACE_FROM dec_ready]
set trace_to [env_or_default TRACE_TO {u_decision.count[*]$_SDFF_PP0_/D}]
set hold_ports [env_or_default TRACE_PORTS {desc_data[400] desc_data[349]}]
set hold_ends [env_or_default TRACE_ENDS {}]
set hold_margin [env_or_default TRACE_HOLD_MARGIN 5]
set tag ${mode}_$corner
puts "trace: $build_dir, corner $corner, mode $mode"

proc cannot_run {message} {
  puts "trace: cannot run: $message"
  exit 2
}

# Check the inputs before the long reads
set engine_lib $engine_view_dir/${engine_master}_$corner.lib
foreach file [list $build_dir/final.v $build_dir/final.spef $engine_lib $project_dir/constraints/slice/$mode.sdc] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}
file mkdir $trace_dir

# Read the routed netlist with the engines' timing views
foreach lib [concat $cell_libs [list $sram_lib $engine_lib]] {
  read_liberty $lib
}
read_verilog $build_dir/final.v
link_design $design

# Read the parasitics ahead of the constraints
# The port budgets hang off the register nearest the mean clock arrival, which the SDC picks
# as it is read, so the wires must be known by then, as in sign-off's timing.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/slice/$mode.sdc

# Write every clk register's clock arrival and the budgets' reference register
set mean_ps [mean_clock_arrival clk]
set reference [get_full_name [lindex [at_mean_arrival clk] 3]]
set handle [open $trace_dir/clock_$tag.tsv w]
puts $handle "# mean\t[format %.4f $mean_ps]"
puts $handle "# reference\t$reference"
puts $handle "pin\tearly_ps\tlate_ps"
set registers 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    continue
  }
  puts $handle "[get_full_name $pin]\t$early\t$late"
  incr registers
}
close $handle
if {$registers == 0} {
  cannot_run "no clk register has a clock arrival"
}
puts [format "trace: clk mean arrival %.4f ps over %d registers, budgets from %s" $mean_ps $registers $reference]

# Report the worst setup path into each end at SS
if {$corner ne "FF"} {
  set ends [get_pins -quiet $trace_to]
  if {[llength [get_ports -quiet $trace_from]] == 0 || [llength $ends] == 0} {
    cannot_run "no port $trace_from or no pin $trace_to"
  }
  set paths [find_timing_paths -from [get_ports $trace_from] -to $ends -path_delay max \
               -group_path_count [llength $ends] -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    cannot_run "no timed path from $trace_from to $trace_to"
  }
  report_checks -from [get_ports $trace_from] -to $ends -path_delay max -group_path_count [llength $ends] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pins net} -digits 4 \
    > $trace_dir/setup_$tag.rpt
  foreach path $paths {
    puts [format "trace: setup %s to %s slack %.2f ps" $trace_from \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  exit 0
}

# Report the worst hold path of every end behind each port, and of each end named, at FF
set searches {}
foreach port $hold_ports {
  if {[llength [get_ports -quiet $port]] == 0} {
    cannot_run "no port $port"
  }
  lappend searches $port [list -from [get_ports $port]]
}
foreach end $hold_ends {
  if {[llength [get_pins -quiet $end]] == 0} {
    cannot_run "no pin $end"
  }
  lappend searches $end [list -to [get_pins $end]]
}
set handle [open $trace_dir/hold_$tag.tsv w]
puts $handle "search\tstartpoint\tendpoint\tslack_ps\tover_margin_ps\tcells"
close [open $trace_dir/hold_$tag.rpt w]
foreach {label search} $searches {
  set paths [find_timing_paths {*}$search -path_delay min -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "trace: hold $label has no timed path in $mode"
    puts $handle "$label\t-\t-\t-\t-\t-"
    continue
  }
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_property $pin instance]
      set entry "[get_full_name $cell]([get_property $cell ref_name])"
      if {$entry ni $cells} {
        lappend cells $entry
      }
    }
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $label $startpoint $endpoint $slack \
      [expr {$slack - $hold_margin}] [join $cells " "]]
    puts [format "trace: hold %s to %s slack %.2f ps, %.2f ps over the %s ps margin" \
      $startpoint $endpoint $slack [expr {$slack - $hold_margin}] $hold_margin]
  }
  report_checks {*}$search -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins net} -digits 4 >> $trace_dir/hold_$tag.rpt
}
close $handle
