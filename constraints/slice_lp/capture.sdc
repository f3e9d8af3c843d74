# Scan capture mode

set clk_period 740.7
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# The tester holds test mode, which bypasses the reset synchronizer, through the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Capture runs at speed with scan enable held low.
# The memories' clock gates then follow each memory's enable, as in function, and their
# clock-gating checks are timed here too.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
