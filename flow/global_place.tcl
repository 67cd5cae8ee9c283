set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/pdn.odb
source flow/libraries.tcl
source flow/constraints.tcl

# settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set place_density 0.60
if {$::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

# first placement
global_placement -timing_driven -density $place_density

# scan chains by location
# Stitching only rewires the flops, so a placement is redone only for
# cells that it may have added.
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    global_placement -incremental -density $place_density
  }
}

# supply of the new cells
global_connect

# density and area
report_design_area

# every endpoint timed in some mode
check_constrained

write_db $layout/global_place.odb
write_def $layout/global_place.def

# netlist for the equivalence job
# Taps carry no function and have no timing view, so they are left out.
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $layout/global_place.v
