set platform $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set output [file dirname $netlist]
set_thread_count $::env(THREADS)

# libraries
# the first library sets the units, so the LVT cells come first and the
# memories, whose view is in ns and pF, come last.
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty {*}$cell_libraries
source $::env(MEMORIES)
read_liberty {*}$memory_libs_ss

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef {*}$memory_lefs
flow_source $platform/setRC.tcl

# cells
# scan flops stay barred here and are swapped in after the floorplan. The
# clock gate is freed only in the size that the wrapper instantiates, and
# DFFHQx4 is barred because it has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx2_ASAP7_75t_L

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top prach {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $output/stages

# reports
report_results > $output/results.txt
report_estimate > $output/estimate.txt
report_cell_usage -flat > $output/cells.txt
report_self_check > $output/self_check.txt
write_netlist $netlist
