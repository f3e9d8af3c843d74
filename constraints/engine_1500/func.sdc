# Engine functional mode

set clk_period 666.6
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join $here drivers.sdc]
source [file join $here ports.sdc]
