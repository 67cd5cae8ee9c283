set layout $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $layout/final.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# keep-out for the process monitor
# It is the block's one placement blockage. Its own obstructions come out of
# this session's copy, or the abstract writer would count their layers as
# used and block them whole. The routing layer above the highest of them is
# the lowest that may cross the corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "[llength $blockages] placement blockages, the keep-out should be the only one"
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set hole [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
  [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
set open_level 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    set open_level [expr {max($open_level, [[$box getTechLayer] getRoutingLevel] + 1)}]
    odb::dbObstruction_destroy $obstruction
  }
}
if {$open_level == 0} {
  error "no routing obstruction over the keep-out"
}
set open_layer [$tech findRoutingLayer $open_level]

# abstract
# Every layer that the block uses is blocked over the die, so the level
# above reaches the block only at its pins. The keep-out is then cut out of
# each obstruction below the open layer and out of the footprint. The
# footprint is drawn on an OVERLAP layer, which the kit's technology LEF
# lacks, so prach_overlap.lef defines it for the level above.
proc outside {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$hy1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $hy1]
  }
  if {$hy2 < $y2} {
    lappend pieces [list $x1 $hy2 $x2 $y2]
  }
  set bottom [expr {max($y1, $hy1)}]
  set top [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} {
    lappend pieces [list $x1 $bottom $hx1 $top]
  }
  if {$hx2 < $x2} {
    lappend pieces [list $hx2 $bottom $x2 $top]
  }
  return $pieces
}

proc rect_lines {rects} {
  set lines {}
  foreach rect $rects {
    lappend lines "     RECT  [lmap value $rect {expr {$value / double($::dbu)}}] ;"
  }
  return $lines
}

write_abstract_lef -bloat_occupied_layers $views/prach.lef
set file [open $views/prach.lef]
set lines [split [string trimright [read $file] \n] \n]
close $file
set footprint [outside [list 0 0 [$die dx] [$die dy]] $hole]
set abstract {}
set in_obs 0
foreach line $lines {
  if {!$in_obs} {
    lappend abstract $line
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      lappend abstract "    LAYER OVERLAP ;" {*}[rect_lines $footprint]
    }
  } elseif {[regexp {^\s*END\s*$} $line]} {
    lappend abstract $line
    set in_obs 0
  } elseif {[regexp {^\s*LAYER (\S+) ;$} $line -> name]} {
    lappend abstract $line
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    if {[$layer getNumber] < [$open_layer getNumber]} {
      lappend abstract {*}[rect_lines [outside $rect $hole]]
    } else {
      lappend abstract $line
    }
  } else {
    error "abstract: unexpected line in OBS: $line"
  }
}
set file [open $views/prach.lef w]
puts $file [join $abstract \n]
close $file

set file [open $views/prach_overlap.lef w]
puts $file "VERSION 5.8 ;\n\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nEND LIBRARY"
close $file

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
