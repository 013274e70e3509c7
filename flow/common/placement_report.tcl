# TIMING AT THE SLOW CORNER
set reports $::env(FLOW_DIR)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
report_design_area
