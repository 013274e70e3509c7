set corner $::env(PORT_CLOCKS_CORNER)
set out $::env(PORT_CLOCKS_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir [file dirname $out]

proc fail {message} {
  puts "FAIL port clocks: $message"
  exit 1
}

# INPUTS
# A missing or empty file fails before anything is read.
set top_spef $::env(PORT_CLOCKS_TOP_SPEF)
set copies $::env(PORT_CLOCKS_COPIES)
set groups $::env(PORT_CLOCKS_GROUPS)
if {[llength $groups] == 0 || [llength $groups] % 3} {
  fail "no port groups in {$groups}"
}
foreach file [concat $::env(PORT_CLOCKS_NETLISTS) [list $top_spef] [dict values $copies]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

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

# FLAT DESIGN
# Every level's routed netlist is linked into one design, and each partition
# copy takes its own level's parasitics under its instance path.
foreach netlist $::env(PORT_CLOCKS_NETLISTS) {
  read_verilog $netlist
}
link_design -hier gmc_top
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read $top_spef: $message"
}
dict for {instance spef} $copies {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    fail "no cells under $instance"
  }
  if {[catch {read_spef -path $instance $spef} message]} {
    fail "cannot read $spef under $instance: $message"
  }
}

# Drivers without loads carry no parasitics, so a few may be left, and the
# open outputs of the spare cells are not counted. A copy whose parasitics
# did not apply leaves tens of thousands.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set listed [lsearch -all -inline -regexp [split $annotation \n] {^\s*\S+/\S+\s*$}]
if {[llength $listed] != $unannotated} {
  fail "the parasitic annotation report names [llength $listed] of its $unannotated unannotated drivers"
}
set spare_outputs [llength [lsearch -all -regexp $listed {(^|/)spare_[0-9]+_[a-z_0-9]+/}]]
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
set missing [expr {$unannotated - $spare_outputs}]
puts "PORT CLOCKS: $missing of $drivers drivers without parasitics, besides $spare_outputs open spare outputs"
if {$missing > 0.001 * $drivers} {
  fail "$missing of $drivers drivers have no parasitics"
}

# CLOCKS
# Functional mode, ideal edges at the clock pins and no on-chip variation, so
# that an arrival is the block's own insertion delay, to which the chip adds
# its derates.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# PORT REGISTERS
# The walk over the netlist stops at a partition's pins, so it goes on from
# every partition pin that it meets until no new one is found.
proc boundary_pins {pins direction} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
        lappend found $other
      }
    }
  }
  return $found
}

proc port_registers {ports side} {
  set seen {}
  set clock_pins {}
  set front $ports
  while {[llength $front]} {
    if {$side eq "input"} {
      set pins [get_fanout -from $front]
      set next [boundary_pins $pins input]
      foreach pin [get_fanout -from $front -endpoints_only] {
        set instance [get_cells -quiet -of_objects $pin]
        if {$instance eq "" || [regexp {^ICG} [get_property $instance ref_name]]} continue
        lappend clock_pins {*}[get_pins -quiet -of_objects $instance -filter "is_register_clock"]
      }
    } else {
      set pins [get_fanin -to $front]
      set next [boundary_pins $pins output]
      foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
          lappend clock_pins $pin
        }
      }
    }
    set front {}
    foreach pin $next {
      set name [get_full_name $pin]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend front $pin
      }
    }
  }
  return $clock_pins
}

# ARRIVALS
set stream [open $out w]
puts $stream "group,side,clock,register,arrival_ps"
set arrivals {}
set every {}
foreach {label clock patterns} $groups {
  foreach side {input output} {
    set ports [get_ports -quiet -filter "direction == $side" $patterns]
    if {[llength $ports] == 0} continue
    set registers {}
    foreach pin [port_registers $ports $side] {
      set register [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $register]} continue
      dict set registers $register 1
      set clocks [lsort -unique [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]]
      set arrival [get_property $pin arrival_max_rise]
      if {[llength $clocks] != 1 || ![string is double -strict $arrival] || $arrival <= 0} {
        fail "$register of $label has clocks {$clocks} and arrival $arrival"
      }
      puts $stream [format "%s,%s,%s,%s,%.2f" $label $side [lindex $clocks 0] $register $arrival]
      dict lappend arrivals [list $label $side [lindex $clocks 0]] $arrival
      dict set every $register [list [lindex $clocks 0] $arrival]
    }
    if {[dict size $registers] == 0} {
      fail "no register behind the $side ports of $label"
    }
  }
}
close $stream
dict for {register entry} $every {
  lassign $entry clock arrival
  dict lappend arrivals [list all both $clock] $arrival
}

# SUMMARY
# One line for each port group, side and clock, and one for all port
# registers of each clock.
set summary [open [file rootname $out].summary.txt w]
puts $summary [format "%-8s %-14s %-7s %-8s %9s %9s %9s %9s" corner group side clock registers min_ps mean_ps max_ps]
dict for {key values} $arrivals {
  lassign $key label side clock
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts $summary [format "%-8s %-14s %-7s %-8s %9d %9.1f %9.1f %9.1f" $corner $label $side $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $summary
puts "PORT CLOCKS: $corner written to $out"
