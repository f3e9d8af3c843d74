# Engine port timing

# Load the outputs
set_load 4 [all_outputs]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Engine bus from the dispatch stage
# The slice spends 350 ps of the cycle on the slot's key select and the wire to the engine rows.
set engine_in [get_ports {start rst_n ct_in[*] key_in[*]}]
set_input_delay {*}$core -max 350 $engine_in
set_input_delay {*}$core -min 0 $engine_in

# Result to the server table
# The slice spends 500 ps on the engine select, the wire to the server-table row and the macro's setup.
set engine_out [get_ports {done sid_out[*]}]
set_output_delay {*}$core -max 500 $engine_out
set_output_delay {*}$core -min 0 $engine_out

# Scan segments
# The slice's chain uses a fifth of the clk period on each side, 2 ns in shift.
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
