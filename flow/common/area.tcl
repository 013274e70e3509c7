source $::env(FLOW_COMMON)/read.tcl

# CELL AREA AFTER SCAN
# Plain flops are counted at the area of their scan twin, because the swap
# happens after the floorplan and the outline must already hold it.
set block [ord::get_db_block]
set database [ord::get_db]
set cell_count 0
set cell_area 0.0
set scan_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName] [$master getName]
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^DFF([HL])QN?x([0-9])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    incr flop_count
    set twin [$database findMaster SDF${edge}x${drive}_$suffix]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
  }
  set scan_area [expr {$scan_area + $area}]
}

# PORT WIDTHS
array set port_bits {}
foreach bterm [$block getBTerms] {
  set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {![info exists port_bits($port)]} {
    set port_bits($port) 0
  }
  incr port_bits($port)
}

# REPORT
set design $::env(DESIGN)
file mkdir [file dirname $::env(AREA_FILE)]
set stream [open $::env(AREA_FILE) w]
puts $stream "set cell_count($design) $cell_count"
puts $stream "set flop_count($design) $flop_count"
puts $stream [format "set cell_area(%s) %.1f" $design $cell_area]
puts $stream [format "set scan_area(%s) %.1f" $design $scan_area]
puts $stream "set macros($design) [list $macros]"
puts $stream "set ports($design) [list [array get port_bits]]"
close $stream
puts [format "AREA %s: %d cells, %d flops, %.0f um2, %.0f um2 after scan, %d macros" \
  $design $cell_count $flop_count $cell_area $scan_area [expr {[llength $macros] / 2}]]
