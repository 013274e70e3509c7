# Utilization is the netlist's cell area over the core area that macros
# leave free. Taps and endcaps are left out because they are not logic.
proc report_utilization_start {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scale [expr {double($dbu) * $dbu}]
  set core_area [expr {[$core dx] * double([$core dy]) / $scale}]
  set macro_area 0.0
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set macro_area [expr {$macro_area + $width * double($height) / $scale}]
      }
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $scale}]
      incr cell_count
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  set text [format "UTILIZATION %s revision %s: %d cells, %.1f um2 over %.1f um2 free of macros (core %.1f, macros %.1f) = %.1f%%" \
    $::env(DESIGN) $::env(REVISION) $cell_count $cell_area $free_area $core_area $macro_area [expr {100 * $cell_area / $free_area}]]
  puts $text
  set stream [open $file w]
  puts $stream $text
  close $stream
}
