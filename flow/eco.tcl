set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/final.odb
source flow/scenes.tcl

# settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# parasitics
# Sign-off's own extraction, one file a corner, when its folder is given,
# else an extraction of this database.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner ss $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner ff $::env(ECO_PARASITICS)/FF.spef
} else {
  extracted_parasitics $layout/eco_before.spef
}
read_modes_again
timing_summary eco_before $layout/eco_before_timing.rpt

# the layout before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
file copy -force $layout/final.odb $layout/final_before_eco.odb

# edits
# A script of edits when one is given, else timing repair. Either works on
# the routes, which the end of the incremental session brings up to date.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  set hold_margin 10
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  repair_design
  repair_timing -hold -hold_margin $hold_margin
}

# legal placement of what changed
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the touched nets
# A net whose pins, or whose cells' masters or places, changed loses its
# detailed wires and is routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
puts "eco: $changed_cells cells new, resized or moved, $touched nets to route again"
global_route -end_incremental

# detailed routes
set_thread_count 8
detailed_route -output_drc $layout/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $::env(THREADS)

# fill and the final files
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v

# timing after the edits
extracted_parasitics $layout/final.spef
timing_summary eco $layout/eco_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew capacitance fanout} > $layout/eco_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $layout/eco_paths.rpt
report_checks -path_delay min -scene shift_ff -group_path_count 5 >> $layout/eco_paths.rpt
if {$violations > 0} {
  error "the ECO route left $violations violations, see eco_drc.rpt"
}
