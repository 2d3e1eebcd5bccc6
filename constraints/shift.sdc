# core clock, scan shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# shift: scan enabled, clock gates forced open through their test enable
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ring ports and the ring chain keep their functional budget
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid ring_scan_in}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_scan_out}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# every core port
set core_inputs [get_ports {core_rst_n pix_data[*] pix_eol pix_eof pix_valid cod_tready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {pix_ready cod_tdata[*] cod_tkeep[*] cod_tlast cod_tvalid scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
