set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/global_place.odb
source flow/libraries.tcl
source flow/constraints.tcl

# settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# limits
estimate_parasitics -placement
repair_design

# threshold voltage plan of a speed grade
if {$::env(VT_PLAN) ne ""} {
  source $::env(VT_PLAN)
}

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# supply of the new cells
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins on no net, such as [lrange $open_supplies 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# macros
# Each macro stays where the floorplan put it: placed and fixed, inside the
# core, on whole sites and rows, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend faults "$name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults] > 0} {
  error "illegal macros:\n[join $faults \n]"
}

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $layout/placed_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $layout/placed_timing.rpt
# Crossings and resets are bounded by set_max_delay, whose paths form
# groups of their own beside the clocks. One report lists every endpoint
# under its group.
tee -variable endpoints -quiet {report_checks -path_delay max -format end -group_path_count 1000000}
set slacks {}
set group ""
foreach line [split $endpoints \n] {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set slacks $group {}
  } elseif {[regexp {\s(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
    dict lappend slacks $group $slack
  }
}
set summary {}
foreach group {core_clk sample_clk hclk {path delay} asynchronous} {
  if {![dict exists $slacks $group] || [llength [dict get $slacks $group]] == 0} {
    error "no setup path found in group $group"
  }
  set tns 0.0
  foreach slack [dict get $slacks $group] {
    set tns [expr {$tns + min($slack, 0.0)}]
  }
  set worst [tcl::mathfunc::min {*}[dict get $slacks $group]]
  lappend summary [format "%-12s  worst slack %9.2f ps  TNS %11.2f ps  %6d endpoints" \
    $group $worst $tns [llength [dict get $slacks $group]]]
}
set report [open $layout/placed_timing_summary.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
report_tns
report_wns

# every endpoint timed in some mode
check_constrained

write_db $layout/placed.odb
write_def $layout/placed.def
