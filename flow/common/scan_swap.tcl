# SCAN ENABLE
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "SCAN SWAP: [$block getName] has no connected scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# SWAP FLOPS
# Each plain flop becomes the scan flop of the same edge, drive and threshold.
# Until the chains are stitched, SI is held on the flop's own QN, so that the
# placer sees no new net and the function does not depend on SE.
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$database findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend unscannable "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  array unset connection
  foreach pin {D CLK QN} {
    set connection($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  foreach pin {D CLK QN} {
    if {$connection($pin) ne "NULL"} {
      [$scan_flop findITerm $pin] connect $connection($pin)
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$connection(QN) ne "NULL"} {
    [$scan_flop findITerm SI] connect $connection(QN)
  }
  incr swapped
}

# FULL SCAN
# A flop without a scan twin (a Q-output or latch cell) would leave a hole in
# the chains, so it stops the flow here.
if {[llength $unscannable] > 0} {
  error "SCAN SWAP: [llength $unscannable] flops have no scan twin: [lrange $unscannable 0 9]"
}
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}
puts "SCAN SWAP: $swapped flops swapped for scan flops in [$block getName]"
