# CLOCKS
# The clock arrives from a root gate at the top.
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

# RESET
set_input_delay {*}$outside -max $even_side [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# CLIENT REQUESTS
set client_inputs [get_ports {cli_valid[*] cli_addr[*] cli_id[*] cli_class[*]}]
set_input_delay {*}$outside -max $register_side $client_inputs
set_input_delay {*}$outside -min 0 $client_inputs
set_output_delay {*}$outside -max $logic_side [get_ports {cli_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cli_ready[*]}]

# CLIENT RETURNS
set client_outputs [get_ports {rsp_valid[*] rsp_id[*] rsp_data[*]}]
set_output_delay {*}$outside -max $logic_side $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# FILL SEQUENCER
set sequencer_inputs [get_ports {seq_valid seq_op[*] seq_bank[*] seq_client[*]}]
set_input_delay {*}$outside -max $register_side $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs

# BANK REQUESTS
set bank_outputs [get_ports {breq_valid[*] breq_op[*] breq_addr[*] breq_client[*] breq_id[*] breq_class[*]}]
set_output_delay {*}$outside -max $even_side $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# BANK RETURNS
set return_inputs [get_ports {ret_valid[*] ret_client[*] ret_id[*] ret_data[*]}]
set_input_delay {*}$outside -max $even_side $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs

# CREDITS, HIT REPORTS AND QUOTAS
set report_inputs [get_ports {credit_return[*] hit_valid[*] hit_class[*] hit_pos[*]}]
set_input_delay {*}$outside -max $register_side $report_inputs
set_input_delay {*}$outside -min 0 $report_inputs
set_output_delay {*}$outside -max $even_side [get_ports {quota[*]}]
set_output_delay {*}$outside -min 0 [get_ports {quota[*]}]

# CONFIGURATION
set config_inputs [get_ports {cfg_quota_fixed cfg_quota[*] cfg_epoch_log2[*]}]
set_input_delay {*}$outside -max $register_side $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# ACTIVITY
set_output_delay {*}$outside -max $gate_side [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# SCAN PORTS
# The scan ports carry no data in this mode, so they take the even split.
set_input_delay {*}$outside -max $even_side [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $even_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
