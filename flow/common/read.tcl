# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$::env(DESIGN) eq "gmc_top"} {
  foreach partition {gmc_slice gmc_dist} {
    read_lef $::env(ABSTRACT_DIR)/$partition.lef
  }
}
source $::env(FLOW_COMMON)/liberty.tcl

# NETLIST
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
