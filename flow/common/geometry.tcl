# PLAN RULES
set aspect 1.6                ;# die width over height in revision A
set strip_share 0.08          ;# eastern strip that revision B gives up
set channel 11.5              ;# plain channel to the hub, under 12 after snapping
set band_least 45.0           ;# band between the slice rows
set pin_fill 0.90             ;# pins over two-track slots on a crowded edge
set macro_margin 1.08         ;# macro to partition edge
set channel_least 6.0         ;# logic channel between facing macro pins
set tier_gap_least 4.0        ;# logic between the tag pair and the data row
set partition_margin 0.54     ;# core to die inside a partition
set width_grid 0.432          ;# whole sites and M1, M3 and M5 tracks
set height_grid 0.54          ;# two placement rows
set utilization(A) 0.60
set utilization(B) 0.65
set pin_layers(partition,horizontal) {M4 M6}
set pin_layers(partition,vertical) {M3 M5}
set pin_layers(top,horizontal) {M4 M6}
set pin_layers(top,vertical) {M3 M5 M7}

# DATA
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc lef_field {file pattern} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp $pattern $text -> first second]} {
    error "GEOMETRY: no match for $pattern in $file"
  }
  return [list $first $second]
}

set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
foreach layer {M3 M4 M5 M6 M7} {
  set pitch($layer) [lindex [lef_field $tech_lef "LAYER $layer\\s.*?PITCH (\[0-9.\]+) ;()"] 0]
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  lassign [lef_field $platform/lef/$macro.lef {SIZE ([0-9.]+) BY ([0-9.]+)}] \
    macro_width($macro) macro_height($macro)
}
set data_macro fakeram_256x128
set tag_macro fakeram7_64x256

foreach design {gmc_slice gmc_dist} {
  set file $::env(AREA_DIR)/$design.tcl
  if {![file exists $file]} {
    error "GEOMETRY: $file is missing, run the area step of $design first"
  }
  source $file
}
if {[file exists $::env(AREA_DIR)/gmc_top.tcl]} {
  source $::env(AREA_DIR)/gmc_top.tcl
}

proc port_count {design patterns {share 1.0}} {
  upvar #0 ports ports
  set count 0
  foreach {port bits} $ports($design) {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        incr count $bits
        break
      }
    }
  }
  return [expr {round($count * $share)}]
}

proc slots_per_um {layers} {
  upvar #0 pitch pitch
  set slots 0.0
  foreach layer $layers {
    set slots [expr {$slots + 1.0 / (2.0 * $pitch($layer))}]
  }
  return $slots
}

# PIN GROUPS
# The hub's client ports are flat vectors over the eight clients: clients 0
# to 5 leave by the north edge and clients 6 and 7 by the east edge.
set client_ports {cli_valid cli_ready cli_addr cli_id cli_class rsp_valid rsp_id rsp_data}
set pins(corner) [port_count gmc_slice {breq_* ret_* credit_return hit_*}]
set pins(north) [port_count gmc_dist $client_ports 0.75]
set pins(east) [port_count gmc_dist $client_ports 0.25]
set slots(partition,horizontal) [slots_per_um $pin_layers(partition,horizontal)]
set slots(partition,vertical) [slots_per_um $pin_layers(partition,vertical)]
set slots(top,horizontal) [slots_per_um $pin_layers(top,horizontal)]
set slots(top,vertical) [slots_per_um $pin_layers(top,vertical)]

# BAND AND HUB FACE
# The band keeps its height in both revisions because the micromap pins keep
# theirs, and each slice must face the hub over enough edge for its
# corner pins.
set band [snap_up [expr {max($band_least, $pins(east) / $slots(top,horizontal) / $pin_fill)}] $height_grid]
set face_least [expr {$pins(corner) / $slots(partition,horizontal) / $pin_fill}]

# PARTITION AREAS
foreach revision {A B} {
  set core_area(gmc_slice,$revision) [expr {$scan_area(gmc_slice) / $utilization($revision) \
    + 8 * $macro_width($data_macro) * $macro_height($data_macro) \
    + 2 * $macro_width($tag_macro) * $macro_height($tag_macro)}]
  set core_area(gmc_dist,$revision) [expr {$scan_area(gmc_dist) / $utilization($revision)}]
}

# HUB
# Areas are core areas, and outlines add the margin around the core. The
# hub's north edge is sized for revision B, where it is narrowest, and
# revision A keeps the same height so that the slice faces do not move.
set margins [expr {2 * $partition_margin}]
set north_width [expr {$pins(north) / $slots(partition,vertical) / $pin_fill}]
set hub_height [expr {$core_area(gmc_dist,B) / ($north_width - $margins) + $margins}]
if {$hub_height < $band + 2 * $face_least} {
  set hub_height [expr {$band + 2 * $face_least}]
}
set hub_height [expr {$band + 2 * [snap_up [expr {($hub_height - $band) / 2}] $height_grid]}]
foreach revision {A B} {
  set width [expr {$core_area(gmc_dist,$revision) / ($hub_height - $margins) + $margins}]
  if {$revision eq "B"} {
    set width [expr {max($width, $north_width)}]
  }
  set hub_width($revision) [snap_up $width $width_grid]
}
if {$hub_width(A) < $hub_width(B)} {
  set hub_width(A) $hub_width(B)
}

# SLICES
# Revision A fixes the die: the slices, two channels and the hub take the
# western 92% of a 1.6:1 die. With core width W and k = 1.6 * 0.92,
# 2W^2 + (4m + 2c + Wh - k(B + 4m))W - 2kA = 0. Revision B keeps the slice
# height and narrows the slice.
set data_width $macro_width($data_macro)
set slice_width_least [expr {$macro_margin + 5 * $channel_least + 8 * $data_width}]
set slice_height_least [expr {2 * $macro_margin + $macro_height($data_macro) \
  + $tier_gap_least + $macro_height($tag_macro)}]
set k [expr {$aspect * (1 - $strip_share)}]
set b [expr {2 * $margins + 2 * $channel + $hub_width(A) - $k * ($band + 2 * $margins)}]
set c [expr {-2 * $k * $core_area(gmc_slice,A)}]
set width [expr {(-$b + sqrt($b * $b - 8 * $c)) / 4 + $margins}]
set slice_width(A) [snap_up [expr {max($width, $slice_width_least)}] $width_grid]
set height [expr {$core_area(gmc_slice,A) / ($slice_width(A) - $margins) + $margins}]
set slice_height [snap_up [expr {max($height, $slice_height_least, ($hub_height - $band) / 2)}] $height_grid]
set width [expr {$core_area(gmc_slice,B) / ($slice_height - $margins) + $margins}]
set slice_width(B) [snap_up [expr {max($width, $slice_width_least)}] $width_grid]

# DIE
set die_height [expr {2 * $slice_height + $band}]
set span(A) [expr {2 * $slice_width(A) + 2 * $channel + $hub_width(A)}]
set die_width(A) [snap_up [expr {max($aspect * $die_height, $span(A) / (1 - $strip_share))}] $width_grid]
set strip_width [snap_up [expr {$strip_share * $die_width(A)}] $width_grid]
if {$die_width(A) - $strip_width < $span(A)} {
  set die_width(A) [snap_up [expr {$span(A) + $strip_width}] $width_grid]
}
set die_width(B) [expr {$die_width(A) - $strip_width}]
set span(B) [expr {2 * $slice_width(B) + 2 * $channel + $hub_width(B)}]
set band_low $slice_height
set band_high [expr {$slice_height + $band}]
set hub_face [expr {($hub_height - $band) / 2}]

# PLACEMENT OF PARTITIONS
foreach revision {A B} {
  set hub_x($revision) [expr {$slice_width($revision) + $channel}]
  set east_x($revision) [expr {$hub_x($revision) + $hub_width($revision) + $channel}]
  set location($revision,u_slice0) [list 0.0 $band_high R0]
  set location($revision,u_slice1) [list $east_x($revision) $band_high MY]
  set location($revision,u_slice2) [list 0.0 0.0 MX]
  set location($revision,u_slice3) [list $east_x($revision) 0.0 R180]
  set location($revision,u_dist) [list $hub_x($revision) [expr {$band_low - $hub_face}] R0]
}
set hub_y [expr {$band_low - $hub_face}]

# SHARED PIN SPANS
# North and south die pins keep their coordinates in both revisions, so they
# stay within what both hubs, with their channels for the south, share.
set north_low [expr {max($hub_x(A), $hub_x(B))}]
set north_high [expr {min($hub_x(A) + $hub_width(A), $hub_x(B) + $hub_width(B))}]
set south_low [expr {max($hub_x(A), $hub_x(B)) - $channel}]
set south_high [expr {min($east_x(A), $east_x(B))}]
set strip_low [expr {$die_width(A) - $strip_width}]

# CURRENT REVISION
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision ni {A B}} {
  error "GEOMETRY: REVISION must be A or B, not $revision"
}
set die(gmc_slice) [list 0 0 $slice_width($revision) $slice_height]
set die(gmc_dist) [list 0 0 $hub_width($revision) $hub_height]
set die(gmc_top) [list 0 0 $die_width($revision) $die_height]

# SUMMARY
proc geometry_report {} {
  foreach name {revision band hub_face face_least slice_height hub_height die_height strip_width \
      north_low north_high south_low south_high strip_low} {
    upvar #0 $name value
    puts [format "GEOMETRY %-14s %s" $name [expr {[string is double $value] ? [format %.3f $value] : $value}]]
  }
  foreach name {slice_width hub_width die_width span core_area} {
    upvar #0 $name values
    foreach key [lsort [array names values]] {
      puts [format "GEOMETRY %-14s %-12s %.3f" $name $key $values($key)]
    }
  }
  upvar #0 pins pins
  foreach key [lsort [array names pins]] {
    puts [format "GEOMETRY %-14s %-12s %d" pins $key $pins($key)]
  }
}

if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  geometry_report
}
