set layout $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $layout/final.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# abstract
# Every layer that the block uses is blocked whole over the die, so the
# level above reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $views/prach.lef

# constraints of each mode
# Port budgets are written against their reference registers of the built
# tree.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
write_sdc $views/prach_func.sdc
set_mode shift
read_sdc $::env(SHIFT_SDC)
write_sdc $views/prach_shift.sdc

# netlist
write_verilog -remove_cells {FILLER* TAPCELL*} $views/prach.v

# macro placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $views/prach_macros.txt w]
puts $report [format "%-64s %-16s %10s %10s %s" instance master "x um" "y um" orientation]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-64s %-16s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $report
