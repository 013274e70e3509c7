set previous_stage 3_pins
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/../$::env(DESIGN)/settings.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, which the top's M7 straps
# cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, reached from the M5
# straps above them. The hub has no SRAMs and gets no such grid.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

write_db $::env(FLOW_DIR)/4_pdn.odb
write_def $::env(FLOW_DIR)/4_pdn.def
