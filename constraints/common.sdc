# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# MODE PINS
# test_mode bypasses the reset synchronizers and scan_en selects the scan
# input of every flop and opens every clock gate, so each mode fixes both.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITION LIMIT
# The standard cells' own limit at the slow corner. The macros' 0.04 ns limit
# on address and mask pins is left out of the flow's copy of their Liberty,
# because no cell in the kit meets it, and their library default of 0.5 ns
# holds every macro input. At 0.75 ns design-wide, repair after placement
# inserted 10,077 buffers and resized 11,354 cells for slew alone (123,000
# um2, 10 points of utilization), and the channels did not route.
set_max_transition 1.5 [current_design]

# IMAGE STREAM
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

set image_inputs [get_ports {img_tdata* img_tvalid img_tlast}]
set_input_delay {*}$core_reference -max 5.0 $image_inputs
set_input_delay {*}$core_reference -min 0.0 $image_inputs
set_output_delay {*}$core_reference -max 5.0 [get_ports img_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports img_tready]

# PHASE STREAM
set phase_outputs [get_ports {phase_tdata* phase_tvalid phase_tlast}]
set_output_delay {*}$core_reference -max 6.25 $phase_outputs
set_output_delay {*}$core_reference -min 0.0 $phase_outputs
set_input_delay {*}$core_reference -max 6.25 [get_ports phase_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports phase_tready]

# CONFIGURATION RING
set ring_inputs [get_ports {ring_din ring_shift ring_update}]
set_input_delay {*}$ring_reference -max 22.5 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 22.5 [get_ports ring_dout]
set_output_delay {*}$ring_reference -min 0.0 [get_ports ring_dout]

# RESETS
# Both resets assert asynchronously and are released through reset_sync, and
# in test_mode they reach the flops directly. The bound keeps the release
# within one core cycle. Hold is not checked because the input is not clocked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through sync_bit or a
# reset_sync, or is configuration data held stable by the toggle handshake,
# so each path is bounded to one core period and has no hold relation.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
