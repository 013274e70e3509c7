set previous_stage 3_pins
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRID
# Each partition's M6 supply straps take current only where an M7 strap of
# the core grid crosses them.
define_pdn_grid -name partitions -macro -cells {gmc_slice gmc_dist} -halo [lrepeat 4 $partition_halo] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# UNFED RAIL SPANS
# The grid drops the via stacks of the die's edge rails where pins stand, so
# the north and south rails between the slices go up to 86 um unfed. Rows
# along a rail gap longer than one and a half strap pitches are blocked.
set block [ord::get_db_block]
set units [$block getDefUnits]
set longest_gap [expr {round(1.5 * $m5_pitch * $units)}]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set core [$block getCoreArea]
set unfed 0
foreach supply {VDD VSS} {
  array unset rails
  array unset stacks
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        set bottom [expr {$via eq "NULL" ? [[$sbox getTechVia] getBottomLayer] : [$via getBottomLayer]}]
        if {[$bottom getName] eq "M2"} {
          lassign [$sbox getViaXY] x y
          lappend stacks($y) $x
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        lappend rails($y) [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  foreach y [array names rails] {
    set xs [expr {[info exists stacks($y)] ? [lsort -integer $stacks($y)] : {}}]
    foreach span $rails($y) {
      lassign $span x_low x_high
      set points [list $x_low]
      foreach x $xs {
        if {$x > $x_low && $x < $x_high} {
          lappend points $x
        }
      }
      lappend points $x_high
      foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
        if {$right - $left <= $longest_gap} {
          continue
        }
        set y_low [expr {max($y - $row_height, [$core yMin])}]
        set y_high [expr {min($y + $row_height, [$core yMax])}]
        # Fixed cells already there (taps) stay, outside the blockage.
        set pieces [list [list $left $right]]
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
          }
          set kept {}
          foreach piece $pieces {
            lassign $piece a b
            if {[$box xMin] > $a} {lappend kept [list $a [expr {min($b, [$box xMin])}]]}
            if {[$box xMax] < $b} {lappend kept [list [expr {max($a, [$box xMax])}] $b]}
          }
          set pieces [lmap piece $kept {expr {[lindex $piece 0] < [lindex $piece 1] ? $piece : [continue]}}]
        }
        foreach piece $pieces {
          odb::dbBlockage_create $block [lindex $piece 0] $y_low [lindex $piece 1] $y_high
        }
        puts [format "RAIL: %s rail at y %.3f um unfed from x %.3f to %.3f um; its rows blocked" \
          $supply [expr {double($y) / $units}] [expr {double($left) / $units}] [expr {double($right) / $units}]]
        incr unfed
      }
    }
  }
}
puts "RAIL: $unfed unfed rail spans blocked"

write_db $::env(FLOW_DIR)/4_pdn.odb
write_def $::env(FLOW_DIR)/4_pdn.def
