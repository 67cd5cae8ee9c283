set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# views and netlist
source $::env(MEMORIES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design prach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
