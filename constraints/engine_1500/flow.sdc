# Engine constraints for the layout flow

# Create the clock
create_clock -name clk -period 666.6 [get_ports clk]

# Propagate it once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load the ports
# The timing views are written from this file without its set_driving_cell line, so keep that command on one line of its own.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Engine bus from the dispatch stage
set engine_in [get_ports {start rst_n ct_in[*] key_in[*]}]
set_input_delay {*}$core -max 350 $engine_in
set_input_delay {*}$core -min 0 $engine_in

# Result to the server table
set engine_out [get_ports {done sid_out[*]}]
set_output_delay {*}$core -max 500 $engine_out
set_output_delay {*}$core -min 0 $engine_out

# Scan segments
set_input_delay {*}$core -max 133.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 133.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan enable
# scan_en stays free here, so that one layout closes functional and shift paths together and the shift paths get hold repair. It is static within each test mode, so bound its wire to one shift period and drop hold. Sign-off holds it per mode by case analysis.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
