set netlist $::env(GRADE_NETLIST)
set spef $::env(GRADE_SPEF)
set corner $::env(GRADE_CORNER)
set period $::env(GRADE_PERIOD)
set uncertainty $::env(GRADE_UNCERTAINTY)
set out $::env(GRADE_OUT)
set constraints [file normalize constraints/prach_func.sdc]
set common [file normalize constraints/prach_common.sdc]
foreach input [list $netlist $spef $constraints $common $::env(MEMORIES)] {
  if {![file readable $input]} {
    error "grade_budget: cannot read $input"
  }
}
file mkdir $out
set report $out/paths.rpt
file delete $report $out/hold.rpt
set summary [open $out/summary.txt w]

proc note {line} {
  puts $line
  puts $::summary $line
}
proc ps {value} {
  format %.1f $value
}
proc worst_path {label args} {
  set found [find_timing_paths -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $found] == 0} {
    error "grade_budget: no path for $label"
  }
  return [lindex $found 0]
}
proc report_path {file label args} {
  set channel [open $file a]
  puts $channel "$label\n"
  close $channel
  report_checks {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
}
proc failing_endpoints {} {
  find_timing_paths -path_delay max -path_group core_clk -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack
}
proc total_slack {ends} {
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  return $total
}
set swapped 0
proc slvt_swap {names} {
  set count 0
  foreach name $names {
    set instance [get_cells $name]
    set master [get_property $instance ref_name]
    set slvt [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
    if {$slvt ne $master} {
      replace_cell $instance [lindex [get_lib_cells */$slvt] 0]
      incr count
    }
  }
  incr ::swapped $count
  return $count
}

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries [string tolower $corner]
read_verilog $netlist
link_design prach
read_spef $spef

# every loaded net annotated
# Drivers of unread outputs (adders' spare carries, unused inputs) have
# no net in the SPEF and are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "grade_budget: no annotation count for $spef:\n$annotation"
}
set loaded {}
foreach name [lrange [split [string trim $annotation] \n] 1 $unannotated] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "grade_budget: $spef leaves [llength $loaded] loaded nets unannotated: [lrange $loaded 0 9]"
}

# constraints at the grade's core period
# A scratch copy of the func constraints differs in the core period and
# its setup uncertainty alone. The uncertainty is given as a figure,
# because 3% of 909 ps would fall below the limit's 27.3 ps.
set channel [open $constraints]
set text [read $channel]
close $channel
foreach {pattern replacement} [list \
    {^set core_period \d+$} "set core_period $period" \
    {^set_clock_uncertainty -setup \[expr \{0.03 \* \$core_period\}\] (\[get_clocks core_clk\])$} \
      "set_clock_uncertainty -setup $uncertainty \\1" \
    {\[file join \[file dirname \[info script\]\] prach_common.sdc\]} $common] {
  if {[regsub -line -all $pattern $text $replacement text] != 1} {
    error "grade_budget: $constraints has no single line for $pattern"
  }
}
set scratch $out/prach_func.sdc
set channel [open $scratch w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $scratch
if {[get_property [get_clocks core_clk] period] != $period} {
  error "grade_budget: core_clk has [get_property [get_clocks core_clk] period] ps, not $period"
}
note "$netlist at $corner, core_clk $period ps with $uncertainty ps of setup uncertainty"

# hold
# A list of cells from the slow corner's run can be swapped to SLVT first,
# to show what that swap does to hold.
set hold [worst_path hold -path_delay min]
note "hold: worst [ps [get_property $hold slack]] ps, [get_full_name [get_property $hold endpoint]]"
report_path $out/hold.rpt "worst hold" -path_delay min
if {[info exists ::env(GRADE_SWAP)] && $::env(GRADE_SWAP) ne ""} {
  set channel [open $::env(GRADE_SWAP)]
  set names [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
  close $channel
  slvt_swap $names
  set hold [worst_path hold -path_delay min]
  note "hold with $swapped cells of [file tail $::env(GRADE_SWAP)] in SLVT: worst [ps [get_property $hold slack]] ps,\
    [get_full_name [get_property $hold endpoint]]"
  report_path $out/hold.rpt "worst hold with the cells in SLVT" -path_delay min
}
if {$corner ne "SS"} {
  close $summary
  exit
}

# setup of every clock
foreach clock {core_clk sample_clk hclk} {
  set worst [worst_path "setup of $clock" -path_delay max -path_group $clock]
  note "setup $clock: worst [ps [get_property $worst slack]] ps"
}

# failing endpoints by unit
set units {
  core.correlator.g_lane*.u_lane.product_*     "lane products"
  core.correlator.g_lane*.u_lane.accumulator_* "lane accumulators"
  core.correlator.g_lane*                      "lanes, other"
  core.correlator.u_energy.*                   "energy unit"
  core.correlator.g_buffer*                    "energy buffers"
  core.correlator.u_sequencer.*                "sequencer"
  core.correlator.*                            "correlator, other"
  core.peak.threshold*                         "peak thresholds"
  core.peak.product*                           "peak products"
  core.peak.*                                  "peak, other"
  core.combiner.*                              "combiner"
  core.control.*                               "control"
  core.report.*                                "report"
  rpt_*                                        "report"
  core.handshake.*                             "handshake"
  registers.*                                  "registers"
  stream*                                      "sample FIFOs"
  *                                            "other"
}
set failing [failing_endpoints]
set counts [dict create]
set worst_ends [dict create]
set channel [open $out/failing_endpoints.txt w]
foreach end $failing {
  set name [get_full_name [get_property $end endpoint]]
  puts $channel "$name [ps [get_property $end slack]]"
  foreach {pattern unit} $units {
    if {[string match $pattern $name]} {
      dict incr counts $unit
      if {![dict exists $worst_ends $unit]} {
        dict set worst_ends $unit "[ps [get_property $end slack]] ps at $name"
      }
      break
    }
  }
}
close $channel
note "core_clk: [llength $failing] failing endpoints, TNS [ps [total_slack $failing]] ps"
dict for {unit count} $counts {
  note "  $unit: $count, worst [dict get $worst_ends $unit]"
}
set bounded [find_timing_paths -path_delay max -path_group [list "path delay"] -group_path_count 1000000 -slack_max 0]
note "max-delay paths failing: [llength $bounded]"

# named paths
set named [list \
  "lane multiplier" [list -to [get_pins core.correlator.g_lane*.u_lane.product_*/D]] \
  "peak detection" [list -to [get_pins core.peak.detect*/D]]]
foreach buffer {0 1} {
  set prefix core.correlator.g_buffer\[$buffer\].u_buffer
  lappend named "buffer $buffer bank read" \
    [list -through [get_pins $prefix.g_bank*.u_sram.macro/rd_out*] -to [get_pins $prefix.read_data*/D]]
  lappend named "buffer $buffer read-add-write" \
    [list -from [get_pins $prefix.read_data*/CLK] -to [get_pins $prefix.g_bank*.u_sram.macro/wd_in*]]
}
# A path found by one search is gone after the next, so the pins, cells,
# arrival and slack of each are kept.
foreach {label selection} $named {
  set worst [worst_path $label -path_delay max {*}$selection]
  set through {}
  set names {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    lappend through -through $pin
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $names} {
      lappend names $name
    }
  }
  set arrival [get_property [lindex [get_property $worst points] end] arrival]
  dict set worst_paths $label [list $through $names $arrival [get_property $worst slack]]
  note "$label: [ps [get_property $worst slack]] ps, [get_full_name [get_property $worst startpoint]] to\
    [get_full_name [get_property $worst endpoint]]"
  report_path $report $label -path_delay max {*}$selection
}

# room for useful skew
# The launching register can be clocked earlier by the worst slack into
# it, and the capturing one later by the worst slack out of it.
foreach label {"lane multiplier" "peak detection"} {
  set names [lindex [dict get $worst_paths $label] 1]
  set into [get_property [get_pins [lindex $names 0]/D] slack_max]
  set out_of [get_property [get_pins [lindex $names end]/QN] slack_max]
  note "$label skew room: [ps $into] ps into [lindex $names 0], [ps $out_of] ps out of [lindex $names end]"
}

# crossings and resets against their bounds
foreach {launch capture} {sample_clk core_clk hclk core_clk core_clk sample_clk core_clk hclk} {
  set worst [worst_path "$launch to $capture" -path_delay max -from [get_clocks $launch] -to [get_clocks $capture]]
  note "crossing $launch to $capture: [ps [get_property $worst slack]] ps, [get_full_name [get_property $worst endpoint]]"
}
foreach reset {core_rst_n sample_rst_n hresetn} {
  set worst [worst_path "$reset to core_clk" -path_delay max -from [get_ports $reset] -to [get_clocks core_clk]]
  note "reset $reset to core_clk: [ps [get_property $worst slack]] ps, [get_full_name [get_property $worst endpoint]]"
}

# cells on failing paths
# A cell counts when one of its pins has negative setup slack. Cells that
# drive a clock belong to the tree rather than to a cone, and macros have
# no other Vt, so neither is counted.
set cells 0
set macros 0
set slvt 0
set cone {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    incr macros
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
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
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 0} {
      dict set cone [get_full_name $instance] $master
      break
    }
  }
}
set channel [open $out/failing_cells.txt w]
set cone_slvt 0
dict for {name master} $cone {
  puts $channel "$name $master"
  if {[string match *_SL $master]} {
    incr cone_slvt
  }
}
close $channel
set limit [expr {int(0.28 * $cells)}]
set after [expr {$slvt + [dict size $cone] - $cone_slvt}]
note "cells: $cells standard cells and $macros macros, $slvt SLVT ([format %.1f [expr {100.0 * $slvt / $cells}]]%),\
  limit 28% = $limit"
note "cells on failing paths: [dict size $cone], $cone_slvt of them SLVT; all in SLVT gives $after\
  ([format %.1f [expr {100.0 * $after / $cells}]]%)"

# slvt on the worst paths
# The cells of each path are swapped in the session only, and the same
# path is timed again through every one of its pins.
foreach label {"lane multiplier" "peak detection"} {
  lassign [dict get $worst_paths $label] through names arrival slack
  set count [slvt_swap $names]
  set again [worst_path "$label in SLVT" -path_delay max {*}$through]
  set arrival_again [get_property [lindex [get_property $again points] end] arrival]
  note "$label in SLVT: $count of [llength $names] cells swapped, arrival [ps $arrival] to [ps $arrival_again] ps,\
    slack [ps $slack] to [ps [get_property $again slack]] ps"
  report_path $report "$label with its cells in SLVT" -path_delay max {*}$through
}

# slvt on every failing cone
slvt_swap [dict keys $cone]
set failing [failing_endpoints]
set worst [worst_path "setup of core_clk in SLVT" -path_delay max -path_group core_clk]
note "every failing cone and both paths in SLVT, $swapped cells swapped: core_clk worst [ps [get_property $worst slack]] ps,\
  [llength $failing] failing endpoints, TNS [ps [total_slack $failing]] ps"
report_path $report "worst core_clk path with every failing cone in SLVT" -path_delay max -path_group core_clk
close $summary
