# route guides of a global route, for scripts/congestion_map.py
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(CONGESTION_GUIDES) w]

# gcells, tracks and blockages
set grid [$block getGCellGrid]
puts $output "gcell_x\t[join [$grid getGridX] ,]"
puts $output "gcell_y\t[join [$grid getGridY] ,]"
set die [$block getDieArea]
puts $output "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set lines [$tracks getGridY]
  } else {
    set lines [$tracks getGridX]
  }
  puts $output "layer\t$layer\t[$tech_layer getDirection]\t[expr {[lindex $lines 1] - [lindex $lines 0]}]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $output "obstruction\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# guides
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $output "guide\t[[$guide getLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    incr count
  }
}
close $output
if {$count == 0} {
  error "no route guides in $::env(CONGESTION_ODB)"
}
puts "guides: $count"
