# Scan shift mode

set clk_period 10000
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# The tester holds test mode, which bypasses the reset synchronizer, through the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Every chain shifts while scan enable is held high.
# scan_en also holds every memory's clock gate open, as it does the registers' gates.
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
