# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# scan held off in functional mode; scan_en and test_mode are static pins of the scan controller
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/boundary.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# pixel port, sensor interface abuts on the west
set pixel_inputs [get_ports {pix_data[*] pix_eol pix_eof pix_valid}]
set_input_delay {*}$core -max 400 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 400 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# coded stream, DMA across the die on the east
set coded_outputs [get_ports {cod_tdata[*] cod_tkeep[*] cod_tlast cod_tvalid}]
set_output_delay {*}$core -max 500 $coded_outputs
set_output_delay {*}$core -min 0 $coded_outputs
set_input_delay {*}$core -max 500 [get_ports cod_tready]
set_input_delay {*}$core -min 0 [get_ports cod_tready]

# register ring
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid ring_scan_in}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_scan_out}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# core reset and test pins
set core_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
