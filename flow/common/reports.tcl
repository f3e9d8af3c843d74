# Stage reports

source [file join [file dirname [info script]] vt_by_slack.tcl]

# Write timing, area and design-rule reports of one stage
proc write_stage_reports {stage} {
  set prefix $::report_dir/$stage
  puts "Writing reports to $prefix.*"

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set whs [sta::worst_slack -min]
  set summary [open $prefix.summary w]
  puts $summary [format "stage %s" $stage]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "hold_wns_ps %.1f" $whs]
  puts $summary [format "setup_violations %d" [sta::endpoint_violation_count max]]
  close $summary

  report_design_area > $prefix.area
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv
  report_tns > $prefix.tns
  report_wns > $prefix.wns

  puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $wns $tns $whs]
  if {[llength $::slvt_by_slack]} {
    report_vt_share $stage
  }
}
