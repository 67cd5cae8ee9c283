# SLVT on the failing cones
# Every cell with a data pin of negative setup slack at the slow corner
# takes its SLVT twin, so that a failing path gains along its whole length
# and not only where sizing finds room. Clock pins are passed over, as the
# timer gives them a slack that is no data path's (-110 ps on a FIFO
# register of the sample domain whose paths all pass). Cells that drive a
# clock keep their flavour, since the tree is built later from its own
# buffers. The footprints are equal, so the placement stays legal. The
# plan refuses to pass the specification's 28% share.
set vt_block [ord::get_db_block]
set vt_limit_pct 28

# Paths below 15 ps count as failing. At 1.0 GHz the worst slack fell by
# 13 ps from placement to global routing (28.8 to 15.6 ps), so a path with
# less at placement may fail later where only sizing is left to mend it.
set vt_margin 15
set vt_report_file $::env(LAYOUT_DIR)/vt_plan.rpt

proc vt_core_summary {} {
  set paths [find_timing_paths -path_delay max -path_group core_clk -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group core_clk -group_path_count 1]
  return [format "core_clk worst %.1f ps, %d failing endpoints, TNS %.1f ps" \
    [get_property $worst slack] [llength $paths] $total]
}

# unit of a cell, three levels deep, and its class
proc vt_unit {name} {
  set parts [split $name .]
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

proc vt_class {master} {
  switch -regexp -- $master {
    {^(SDF|DFF|DHL|DLL|ICG)} { return register }
    {^(FA|HA|MAJ)} { return adder }
    {^(BUF|INV|HB)} { return buffer }
    {^(AO|OA|AOI|OAI)} { return "and-or" }
    default { return gate }
  }
}

# endpoints below the margin by unit
proc vt_endpoint_units {margin} {
  set units {}
  foreach path [find_timing_paths -path_delay max -path_group core_clk -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set unit [regsub -all {\[\d+\]} [vt_unit [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] {[*]}]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0 $slack]
    }
    lassign [dict get $units $unit] count failing worst
    dict set units $unit [list [incr count] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
  }
  set lines [list [format "  %-48s %9s %8s %9s" unit endpoints failing worst]]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count failing worst
    lappend lines [format "  %-48s %9d %8d %9.1f ps" $unit $count $failing $worst]
  }
  return $lines
}

estimate_parasitics -placement
set vt_before [vt_core_summary]
set vt_before_units [vt_endpoint_units $vt_margin]

set vt_cells 0
set vt_slvt 0
set vt_cone {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr vt_cells
  if {[string match *_SL $master]} {
    incr vt_slvt
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $vt_margin} {
      set twin [get_lib_cells -quiet */[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
      if {[llength $twin] > 0} {
        dict set vt_cone [get_full_name $instance] [list $master [lindex $twin 0]]
      }
      break
    }
  }
}

set vt_after [expr {$vt_slvt + [dict size $vt_cone]}]
if {$vt_after > $vt_limit_pct / 100.0 * $vt_cells} {
  error "the SLVT plan takes $vt_after of $vt_cells cells, over $vt_limit_pct%"
}

set vt_by_class {}
dict for {name entry} $vt_cone {
  lassign $entry master twin
  replace_cell [get_cells $name] $twin
  dict incr vt_by_class [vt_class $master]
}
estimate_parasitics -placement
set vt_after_timing [vt_core_summary]

set report [open $vt_report_file w]
puts $report "before: $vt_before"
puts $report "after:  $vt_after_timing"
puts $report [format "SLVT: %d of %d cells before (%.1f%%), %d swapped, %d after (%.1f%%)" \
  $vt_slvt $vt_cells [expr {100.0 * $vt_slvt / $vt_cells}] [dict size $vt_cone] $vt_after \
  [expr {100.0 * $vt_after / $vt_cells}]]
puts $report "\nendpoints below $vt_margin ps by unit before the plan"
puts $report [join $vt_before_units \n]
puts $report "\nswapped by class"
foreach class [lsort [dict keys $vt_by_class]] {
  puts $report [format "  %-10s %6d" $class [dict get $vt_by_class $class]]
}
close $report
puts "SLVT plan: [dict size $vt_cone] cells swapped, $vt_after of $vt_cells SLVT"
puts "SLVT plan before: $vt_before"
puts "SLVT plan after:  $vt_after_timing"
