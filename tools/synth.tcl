# INPUTS
lassign $argv top out
set files $env(SYNTH_FILES)
set boxes [expr {[info exists env(SYNTH_BOXES)] ? $env(SYNTH_BOXES) : {}}]
set sdc $env(SYNTH_SDC)
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# LIBRARIES
# Slow corner only, LVT and RVT. The first file sets ps and fF, so the SRAM views in ns and pF come last.
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# CELLS THE FLOW MUST NOT GET
# Weak and fractional drives, as the platform bars them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# Flops without a scan twin, and those with an asynchronous set or reset, which no scan flop has.
set_dont_use {DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*}
# Scan flops come from the layout's scan step, never from mapping.
set_dont_use {SDF*}
set_dont_use {DHLx* DLLx*}

# REGISTERS
# Every register of the source keeps its name and polarity, so the RTL check can pair them after layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the mean clock arrival at the registers, so the estimated tree must not shift them.
set_clock_latency 0 [all_clocks]

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages -removed $out/removed.txt

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
