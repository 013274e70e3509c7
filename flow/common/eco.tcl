# ECO ON A ROUTED LAYOUT
# begin_eco notes every cell and its place, end_eco strips the wires of every
# net on a new, resized or moved cell, and routes those nets again around the
# others.
proc begin_eco {} {
  global eco_before
  array unset eco_before
  foreach inst [[ord::get_db_block] getInsts] {
    set eco_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
}

proc end_eco {stage} {
  global eco_before fill_cells signal_layers route_iterations
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists eco_before($name)] && $eco_before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $stage: [dict size $touched] nets routed again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_placement
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/${stage}_drc.rpt
}
