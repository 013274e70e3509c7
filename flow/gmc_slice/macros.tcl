set previous_stage 1_floorplan
source $::env(FLOW_COMMON)/open.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/geometry.tcl

# SRAMS BY MASTER
set block [ord::get_db_block]
set data_rams {}
set tag_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $data_macro { lappend data_rams [$inst getName] } \
    $tag_macro { lappend tag_rams [$inst getName] }
}
set data_rams [lsort -dictionary $data_rams]
set tag_rams [lsort -dictionary $tag_rams]
if {[llength $data_rams] != 8 || [llength $tag_rams] != 2} {
  error "MACROS: expected 8 data and 2 tag SRAMs, found [llength $data_rams] and [llength $tag_rams]"
}

# DATA ROW ALONG THE NORTH EDGE
# Pairs stand back to back. Within a pair the left macro is mirrored so that
# both pin edges face the logic channel between them, and the last channel
# runs along the east edge, where the fill pins enter.
set data_width $macro_width($data_macro)
set data_height $macro_height($data_macro)
set channel_width [expr {($slice_width($revision) - $macro_margin - 8 * $data_width) / 5}]
set data_y [expr {$slice_height - $macro_margin - $data_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$macro_margin + $pair * (2 * $data_width + $channel_width)}]
  place_macro -macro_name [lindex $data_rams [expr {2 * $pair}]] -location [list $x $data_y] -orientation MY
  place_macro -macro_name [lindex $data_rams [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $data_width + $channel_width}] $data_y] -orientation R0
}

# TAG PAIR IN THE SOUTH-WEST CORNER
set tag_width $macro_width($tag_macro)
place_macro -macro_name [lindex $tag_rams 0] -location [list $macro_margin $macro_margin] -orientation MY
place_macro -macro_name [lindex $tag_rams 1] \
  -location [list [expr {$macro_margin + $tag_width + $channel_width}] $macro_margin] -orientation R0
puts [format "MACROS logic channel %.2f um" $channel_width]

# ROWS AND TAPS
# Rows are cut at the halo, which is the keep-out around each SRAM.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_DIR)/2_macros.odb
write_def $::env(FLOW_DIR)/2_macros.def
