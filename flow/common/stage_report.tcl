# Slack at both corners, clock skew and cell area, printed and kept beside
# the stage's database.
proc report_stage {stage} {
  set file $::env(FLOW_DIR)/${stage}_timing.rpt
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %-4s setup worst %8.1f ps  total %10.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
    lappend lines [format "%s %-4s hold  worst %8.1f ps  total %10.1f ps" $stage $corner \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  set stream [open $file w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
  report_design_area
  report_clock_skew >> $file
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
