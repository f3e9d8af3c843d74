# Engine scan shift mode

set clk_period 10000
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Every segment shifts while scan enable is held high.
set_case_analysis 1 [get_ports scan_en]

source [file join $here drivers.sdc]
source [file join $here ports.sdc]
