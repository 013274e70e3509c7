set corner $::env(VIEW_CORNER)
set side $::env(TIMING_SIDE)
set out $::env(TIMING_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir [file dirname $out]

# LIBRARIES OF THE CORNER
set corners [list $corner]
source $::env(FLOW_COMMON)/corners.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# DESIGN
# The flat side links every level's routed netlist with each partition
# copy's parasitics under its instance. The model side puts the block's view
# alone into a wrapper, with its abstract as the cell.
if {$side eq "flat"} {
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier gmc_top
  read_spef $::env(TIMING_TOP_SPEF)
  foreach {instance spef} $::env(TIMING_COPIES) {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      error "PORT TIMING: no cells under $instance"
    }
    read_spef -path $instance $spef
  }
} else {
  read_lef $::env(TIMING_LEF)
  read_liberty -corner $corner $::env(TIMING_LIBERTY)
  read_verilog $::env(TIMING_WRAPPER)
  link_design gmc_top_wrapper
}

# CONSTRAINTS
# Both sides see ideal port transitions, no uncertainty, 10 fF loads and
# each port group on its own clock with zero external delay, so that a port's
# slack is the block's own setup or hold figure. Crossings between the clocks
# and the resets are left out, because the model's arcs time each port
# against its own clock only.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 10 [all_outputs]
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]

set groups $::env(TIMING_GROUPS)
foreach {label clock patterns} $groups {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "PORT TIMING: no port matches $patterns"
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
}

# With an ideal clock the model's clock pin takes its insertion delay off the
# clock edge, as for a chip whose tree is not yet built. Both sides
# propagate the clocks, so that the model's arcs are read as they stand.
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
# The model carries the derates in its port checks but not in its delay arcs,
# so the chip derates those as it does its own cells, and both sides take the
# sign-off derates here. Only the flat side holds SRAMs.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# PORT SLACKS
# An unconstrained port reads as a very large slack, which the comparison
# reports.
set stream [open $out w]
puts $stream "group,port,direction,setup_ps,hold_ps"
foreach {label clock patterns} $groups {
  foreach port [get_ports $patterns] {
    set direction [get_property $port direction]
    puts $stream [format "%s,%s,%s,%.2f,%.2f" $label [get_full_name $port] $direction \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
}
close $stream

# PORT REGISTERS
# The clock arrival at every register that an input reaches or an output
# comes from, on the flat side only.
if {$side eq "flat"} {
  set register_pattern {^(DFF|SDF|ASYNC_DFF)}
  set stream [open [file rootname $out].registers.csv w]
  puts $stream "group,register,early_ps,late_ps"
  foreach {label clock patterns} $groups {
    set seen {}
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
      lappend pins {*}[get_fanin -to $outputs -startpoints_only]
    }
    foreach pin $pins {
      set instance [get_cells -quiet -of_objects $pin]
      if {$instance eq ""} continue
      set name [get_full_name $instance]
      if {[dict exists $seen $name]} continue
      if {![regexp $register_pattern [get_property $instance ref_name]]} continue
      dict set seen $name 1
      set clock_pin [get_pins -of_objects $instance -filter "is_clock"]
      puts $stream [format "%s,%s,%.2f,%.2f" $label $name \
        [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
    }
  }
  close $stream
}
puts "PORT TIMING: $side $corner written to $out"
