# Layout stage under its end checks

# Name the checks that end the run
# Slack is judged by the sign-off runs, so the stages here hold only what they build. Once
# the port delays refer to the built tree, the router's own timed check also counts inputs
# that the design leaves unread, so from the tree on the hook times the path ends itself.
set stage_checks {
  floorplan {power_grid}
  place {placement power_grid timed}
  cts {placement power_grid clocked}
  route {placement power_grid clocked routed route_violations}
  eco {placement power_grid clocked routed route_violations}
  finish {placement power_grid clocked routed route_violations antennas}
  abstract {placement}
}
set own_timed_stages {cts route eco finish}
set stage $::env(FLOW_STAGE)
if {![dict exists $stage_checks $stage]} {
  error "stage.tcl: no checks are named for stage $stage"
}

# Name the errors that a stage catches and recovers from
# The ECO routes again after DRT-1231, a pin without an access point.
set handled_errors {eco {DRT-1231}}
if {[dict exists $handled_errors $stage]} {
  check_run -handled [dict get $handled_errors $stage] [dict get $stage_checks $stage]
} else {
  check_run [dict get $stage_checks $stage]
}

# Run the stage script
source $::env(FLOW_STAGE_SCRIPT)

# Time every path end but the unread inputs that the settings list
# Any name that the timer's report lists and the settings do not makes the run fail.
if {$stage in $own_timed_stages} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set timing_report [sta::redirect_string_end]
  set untimed {}
  foreach line [split $timing_report "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend untimed $name
    }
  }
  set unread [set unread_inputs_$level_name]
  set unexpected {}
  foreach name $untimed {
    if {$name ni $unread} {
      lappend unexpected $name
    }
  }
  if {[llength $unexpected]} {
    set timed_result [list timed_ends fail "[llength $unexpected] path ends are not timed: [lrange $unexpected 0 9]"]
  } else {
    set timed_result [list timed_ends pass "[llength $untimed] ends untimed, all of them unread inputs"]
  }
  puts "Check timed (own): [lindex $timed_result 1], [lindex $timed_result 2]"
  check_run -note $timed_result [dict get $stage_checks $stage]
}
