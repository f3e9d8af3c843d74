# TAP mode

set clk_period 740.7
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Scan and the reset bypass are off while the TAP is in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the TAP is in use.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
