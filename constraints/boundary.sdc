# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {cod_tdata[*] cod_tkeep[*] cod_tlast cod_tvalid}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so their own arcs carry twice the design's derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# ring to core: the command toggle and the ring node's clear request enter two-flop synchronizers,
# and the held command word is sampled only after the synchronized toggle, so one core period
# bounds them
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the response word is written in the core cycle that flips the response toggle
# and is held until the next command. The ring node loads it into its packet only after the
# toggle has passed a two-flop synchronizer, at least one ring period (10 ns) later, so 1 ns
# for every bit of the word, the toggle, the clear acknowledge and the core reset level leaves the
# word settled first.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
