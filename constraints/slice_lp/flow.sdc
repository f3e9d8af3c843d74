# Slice constraints for the layout flow

set clk_period 740.7
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here ports.sdc]

# Test controls
# scan_en and test_mode stay free here, so that one layout closes functional, shift and capture paths together and the shift paths get hold repair. They are static within each test mode, so bound their wires to one shift period and drop hold. Sign-off holds them per mode by case analysis.
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

source [file join $here crossings.sdc]
