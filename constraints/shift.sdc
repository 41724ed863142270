source /opt/signoff/sdc.tcl

# clocks
# Both clocks come from the tester at the shift rate and in phase, so shift paths between
# the domains are timed as synchronous.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have one timing view for every corner, so they get twice the variation
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]

# shift mode holds scan enable and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
# scan_mode is 1 for the whole test session
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# tester strobes, a quarter of the shift period
set ring_inputs [get_ports {ring_in_* rst_ring_n scan_in[30]}]
set ring_outputs [get_ports {ring_out_* scan_out[30]}]
set core_inputs [get_ports -filter "direction == input" {cpu_* noc_* mem_* rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]}]
set core_outputs [get_ports -filter "direction == output" {cpu_* noc_* mem_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# reset synchronizers, found as the registers of each clock with an asynchronous clear
set core_reset_sync [get_cells -of_objects [all_registers -clock clk_core -async_pins]]
set ring_reset_sync [get_cells -of_objects [all_registers -clock clk_ring -async_pins]]
# The tester holds both resets released during shift, and scan_mode bypasses the
# synchronizers, so their clear arcs are left untimed as in the functional mode.
set_disable_timing -from RESETN -to QN $core_reset_sync
# the same for the ring domain
set_disable_timing -from RESETN -to QN $ring_reset_sync
