# Slice port timing

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Find the mean clock arrivals
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set jtag [at_mean_arrival tck]

# Descriptor interface
set descriptor_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 300 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 300 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Decision interface
set decision_out [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -max 330 $decision_out
set_output_delay {*}$core -min 0 $decision_out
set_input_delay {*}$core -max 330 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# Migration interface
set migration_in [get_ports {mig_valid mig_data[*]}]
set_input_delay {*}$core -max 400 $migration_in
set_input_delay {*}$core -min 0 $migration_in
set_output_delay {*}$core -max 400 [get_ports mig_ready]
set_output_delay {*}$core -min 0 [get_ports mig_ready]

# Scan ports
# The tester uses a fifth of the clk period on each side, 2 ns in shift.
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# TAP ports
# IEEE 1149.1 changes tms, tdi and tdo on the falling edge of tck and samples them on the rising edge.
# Each side of the link gets 5 ns of that 10 ns half period.
set_input_delay {*}$jtag -clock_fall -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 5000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Asynchronous resets
# rst_n has no clock outside, and its input delay only gives the timer a start. Bound its wire to one clk cycle, which the reset synchronizer's first stage needs, and which the bypass in test mode needs to reach every register. Hold has no meaning for an asynchronous edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously while tms is high, which keeps the controller in Test-Logic-Reset whichever tck edge the release meets. Bound its wire to half a tck period and drop hold.
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
