# LIBRARIES OF ONE CORNER
# The SRAMs have a typical view only, which every corner shares.
proc read_corner_libraries {corner tag} {
  set platform $::env(PLATFORM_DIR)
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_%_${tag}_nldm_211120.lib.gz INVBUF_%_${tag}_nldm_220122.lib.gz \
        OA_%_${tag}_nldm_211120.lib.gz SIMPLE_%_${tag}_nldm_211120.lib.gz SEQ_%_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# CORNERS
# Setup is repaired at the slow corner and hold at both, since the fast
# corner's short paths set most hold buffers.
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner_tag($corner)
}
