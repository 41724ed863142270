source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have one timing view for every corner, so they get twice the variation
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]

# scan_mode is static at 0 outside test, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional operation, and its shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# cpu cluster
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" cpu_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cpu_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" cpu_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cpu_*]

# router channels
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" noc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" noc_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" noc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" noc_*]

# local memory
set_input_delay {*}$core -max 580 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$core -max 580 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mem_*]

# register ring
set_input_delay {*}$ring -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# test pins, chain 30 on the ring clock
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 400 [get_ports {scan_in[30]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[30]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[30]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[30]}]

# resets
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# rst_core_n is asserted asynchronously, clears the synchronizer and gates the readies and
# credits at once. Its edge is unrelated to clk_core, so only a bound of one core period applies.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold relation exists for an asynchronous reset input
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n reaches only its own synchronizer, whose first stage may go metastable by design
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_ring_n]
# no hold relation exists for an asynchronous reset input
set_false_path -hold -from [get_ports rst_ring_n]

# reset synchronizers, found as the registers of each clock with an asynchronous clear
set core_reset_sync [get_cells -of_objects [all_registers -clock clk_core -async_pins]]
set ring_reset_sync [get_cells -of_objects [all_registers -clock clk_ring -async_pins]]
# The clear arc is not timed into the core. The reset falls at no set point of the clock,
# so a register may take it at the first or second edge, and the 16-cycle minimum length
# covers both. The release is timed as a clk_core path from the synchronizer output.
set_disable_timing -from RESETN -to QN $core_reset_sync
# The same holds in the ring domain, whose minimum reset length is 4 clk_ring cycles.
set_disable_timing -from RESETN -to QN $ring_reset_sync

# clock domain crossings
# Transfers from the ring node are held in their source register until the core acknowledges
# through a two-flop synchronizer, and status into the ring passes gab_sync. The data must still
# settle within one core period, so it is seen stable when the synchronized request arrives.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the same bound keeps the core-to-ring synchronizer inputs and acknowledges within one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
