# Functional mode

set clk_period 740.7
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Scan and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

set bist_select 0
source [file join $here bist_select.sdc]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
