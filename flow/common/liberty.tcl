# SLOW CORNER
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}

# SRAMS
# Only a typical view exists, so slow-corner timing through them is an estimate.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# PARTITION VIEWS
if {$::env(DESIGN) eq "gmc_top"} {
  foreach partition {gmc_slice gmc_dist} {
    set view $::env(ABSTRACT_DIR)/$partition.lib
    if {[file exists $view]} {
      read_liberty $view
    } else {
      puts "PARTITION VIEWS: $view is missing, so paths into $partition are not timed"
    }
  }
}
