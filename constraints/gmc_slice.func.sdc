# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan off, so the scan path into each flop is idle.
set_case_analysis 0 [get_ports scan_en]
# The clock-gate test enable is low outside test.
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

# BOUNDARY BUDGETS
# A side that holds only a boundary register and its repeaters gets 250 ps, the side with logic the rest of the
# period after uncertainty, and a path with registers on both sides is split evenly. The activity outputs feed
# the root-gate enables, which see the clock early, so their registers sit at the edge and keep only 150 ps.
set register_side 250
set logic_side [expr {833 - 25 - $register_side}]
set even_side [expr {(833 - 25) / 2}]
set gate_side [expr {833 - 25 - 150}]

# RESET AND IDENTITY
set_input_delay {*}$outside -max $even_side [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $register_side [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id[*]}]

# BANK REQUESTS
set request_inputs [get_ports {breq_valid[*] breq_op[*] breq_addr[*] breq_client[*] breq_id[*] breq_class[*]}]
set_input_delay {*}$outside -max $even_side $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# BANK RETURNS
set return_outputs [get_ports {ret_valid[*] ret_client[*] ret_id[*] ret_data[*]}]
set_output_delay {*}$outside -max $even_side $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# CREDITS, HIT REPORTS AND QUOTAS
set report_outputs [get_ports {credit_return[*] hit_valid[*] hit_class[*] hit_pos[*]}]
set_output_delay {*}$outside -max $logic_side $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs
set_input_delay {*}$outside -max $even_side [get_ports {quota[*]}]
set_input_delay {*}$outside -min 0 [get_ports {quota[*]}]

# MISS REQUESTS
set miss_outputs [get_ports {miss_req_valid[*] miss_req_addr[*] miss_req_entry[*]}]
set_output_delay {*}$outside -max $logic_side $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max $register_side [get_ports {miss_req_taken[*]}]
set_input_delay {*}$outside -min 0 [get_ports {miss_req_taken[*]}]

# FILL BEATS
set fill_inputs [get_ports {fill_wr_entry[*] fill_wr_data[*]}]
set_input_delay {*}$outside -max $register_side $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_input_delay {*}$outside -max $even_side [get_ports {fill_wr_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_wr_valid[*]}]
set fill_outputs [get_ports {fill_buf_ready[*] fill_drop[*]}]
set_output_delay {*}$outside -max $logic_side $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# FILL AND REPLAY OPS
set op_outputs [get_ports {op_req[*] op_kind[*] op_client[*]}]
set_output_delay {*}$outside -max $logic_side $op_outputs
set_output_delay {*}$outside -min 0 $op_outputs
set_input_delay {*}$outside -max $register_side [get_ports {op_grant[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_grant[*]}]

# INVALIDATE AND ACTIVITY
set_input_delay {*}$outside -max $register_side [get_ports inval]
set_input_delay {*}$outside -min 0 [get_ports inval]
set_output_delay {*}$outside -max $gate_side [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]
set_output_delay {*}$outside -max $logic_side [get_ports pending]
set_output_delay {*}$outside -min 0 [get_ports pending]

# SCAN PORTS
# The scan ports carry no data in this mode, so they take the even split.
set_input_delay {*}$outside -max $even_side [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $even_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
