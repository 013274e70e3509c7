# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan off and lets every root gate follow its own enable.
set_case_analysis 0 [get_ports scan_en]
# The clock-gate test enable is low outside test, so the gates are timed as functional gates.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH CLIENT PORTS
set north_inputs [get_ports -filter "direction == input" {tri*_req_* sta*_req_*}]
set north_outputs [get_ports -filter "direction == output" {tri*_req_* tri*_rsp_* sta*_req_* sta*_rsp_*}]
set_input_delay {*}$outside -max 375 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 375 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# MICROMAP PORTS
set east_inputs [get_ports -filter "direction == input" umm*_req_*]
set east_outputs [get_ports -filter "direction == output" {umm*_req_* umm*_rsp_*}]
set_input_delay {*}$outside -max 300 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 300 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# FILL AND MISS PORTS
set south_inputs [get_ports -filter "direction == input" {fill_* miss_*}]
set south_outputs [get_ports -filter "direction == output" {fill_* miss_*}]
set_input_delay {*}$outside -max 455 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 455 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# SCAN PORTS
# The scan ports carry no data in this mode, so they keep 1 ps of outside delay,
# the least that counts as a budget. Their wires cross the die from the west
# edge to the partitions.
set core_chains {}
for {set chain 0} {$chain < 44} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_core_inputs [get_ports -filter "direction == input" $core_chains]
set scan_core_outputs [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$outside -max 1 $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max 1 $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# REGISTER PORT
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# REGISTER CLOCK SCAN CHAIN
set_input_delay {*}$register_outside -max 4000 [get_ports {scan_in[44]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[44]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {scan_out[44]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[44]}]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so only a bound of one clk period applies.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold has no meaning for an asynchronous pin, while the bound above still holds setup.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER CLOCK CROSSINGS
# The request and acknowledge cross through two-flop synchronizers, and the register fields and read data are held until their qualifier has crossed, so each path only needs to settle within one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks have no phase relation, so no hold check applies between them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
