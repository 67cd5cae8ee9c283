set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/placed.odb
source flow/scenes.tcl

# settings
# The HB delay cells are freed for hold repair, which else pads with chains
# of small buffers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of a buffer tree
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# port buffers
# Sign-off wants a buffer between each port that switches and its logic,
# and placement leaves none. Ports held by case analysis are passed by.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# scan enable tree
# Case analysis holds scan_en in both modes, so repairs would leave its
# loads as placement left them. It is lifted for one repair of the limits,
# with a fifth of each slew limit kept for the routes, and the tree that
# this builds is kept as it is from then on.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
estimate_parasitics -placement
repair_design -slew_margin 20
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_sinks 0
set scan_cells {}
set scan_slew 0.0
foreach net [tree_nets $scan_enable] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_cells [[$iterm getInst] getName]
      } else {
        incr scan_sinks
      }
    }
  }
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set scan_slew [expr {max($scan_slew, [get_property $pin slew_max])}]
  }
}
puts [format "scan_en tree: %d sinks, %d buffers, slowest edge %.1f ps" $scan_sinks [llength $scan_cells] $scan_slew]
if {$scan_slew > 320} {
  error "scan_en tree: an edge of $scan_slew ps passes the cells' 320 ps"
}
set_dont_touch [get_cells $scan_cells]
read_modes

# memory clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked far
# ahead of the registers, so they are hung on the register tree instead.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    lappend memory_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# trees
# The estimates price tree wires as M5, close in resistance to the M4 to M7
# that they route on, where the platform's clock figure is 2.7 times higher.
# BUFx12 LVT drives the trunks and the branches take BUFx4 to BUFx12 by
# load, which here gave 214 to 235 ps of insertion at the slow corner.
set_wire_rc -clock -layer M5
source tools/clock_tree.tcl
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -balance_levels \
  {*}$clock_tree_options
report_cts -out_file $layout/cts_tree.rpt

# leaf nets of a clock
# A clock gate ends the search, as its registers form a branch of their own.
proc leaf_nets {net} {
  set nets {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[leaf_nets [$output getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend nets $net
  }
  return $nets
}

# memory clock pins onto the register tree
# Each macro gets a buffer of its own, fed by the net that feeds the nearest
# leaf buffer of its clock.
set memory_buffers {}
foreach memory $memory_clocks {
  lassign $memory inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net [leaf_nets $root] {
    set leaf [net_driver $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
      set leaf_net $net
    }
  }
  if {$nearest eq ""} {
    error "[$inst getName]: no leaf buffer of its clock"
  }
  set name memory_clock_[llength $memory_buffers]
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [[$nearest findITerm A] getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer [$inst getName] [$leaf_net getName] $name]
}

# clock arrivals
read_modes_again
set_wire_rc -clock -layer M5
proc clock_arrival {scene pin} {
  tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {nets {scene ss}} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  }
  set step [expr {max(1, [llength $pins] / 200)}]
  set arrivals {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend arrivals [clock_arrival $scene [lindex $pins $index]]
  }
  return [list [llength $pins] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# memory clock buffer sizes
# A macro's clock pin loads its buffer with 25 fF, several times what a leaf
# drives. A macro clocked after its registers needs hold buffers on all of
# its inputs, and one clocked a little before costs its read path little, so
# each buffer takes the size whose arrival at both corners comes nearest to
# the mean arrival at the registers of its leaf without passing it. Later
# repairs keep that size.
set memory_offsets {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  foreach memory $memory_buffers {
    [lindex $memory 0] swapMaster $master
  }
  estimate_parasitics -placement
  foreach memory $memory_buffers {
    lassign $memory buffer macro leaf_net memory_net
    set offsets {}
    foreach scene {ss ff} {
      lassign [mean_arrival [list [$block findNet $leaf_net]] $scene] count leaf_mean
      lassign [mean_arrival [list [$block findNet $memory_net]] $scene] count arrival
      lappend offsets [expr {$arrival - $leaf_mean}]
    }
    dict lappend memory_offsets [$buffer getName] [list $master {*}$offsets]
  }
}
set report [open $layout/cts_memory_clocks.rpt w]
puts $report [format "%-64s %-20s %10s %10s" macro buffer "ss offset" "ff offset"]
foreach memory $memory_buffers {
  lassign $memory buffer macro
  set best ""
  foreach entry [dict get $memory_offsets [$buffer getName]] {
    lassign $entry master ss ff
    set late [expr {max($ss, $ff)}]
    set early [expr {min($ss, $ff)}]
    if {$best eq "" || ($late <= 0 && ($best_late > 0 || $early > $best_early)) || ($late > 0 && $best_late > 0 && $late < $best_late)} {
      set best $entry
      set best_late $late
      set best_early $early
    }
  }
  lassign $best master ss ff
  $buffer swapMaster $master
  puts $report [format "%-64s %-20s %10.1f %10.1f" $macro [$master getName] $ss $ff]
}
close $report
set_dont_touch [get_cells [lmap memory $memory_buffers {[lindex $memory 0] getName}]]
detailed_placement

# timing with the tree
estimate_parasitics -placement
timing_summary tree $layout/cts_tree_timing.rpt
foreach scene {ss ff} {
  report_clock_skew -scenes $scene > $layout/cts_skew_$scene.rpt
  report_clock_latency -scenes $scene >> $layout/cts_skew_$scene.rpt
}

# balance of the gated branches
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set report [open $layout/cts_gates.rpt w]
puts $report [format "%-64s %-10s %9s %9s %9s" gate clock registers "mean ps" "offset"]
set free_means {}
foreach clock {core_clk sample_clk hclk} {
  lassign [mean_arrival [leaf_nets [[$block findBTerm $clock] getNet]]] count mean
  dict set free_means $clock $mean
  puts $report [format "%-64s %-10s %9d %9.1f %9s" "(no gate)" $clock $count $mean ""]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [mean_arrival [leaf_nets [[$inst findITerm GCLK] getNet]]] count mean
    puts $report [format "%-64s %-10s %9d %9.1f %9.1f" [$inst getName] $clock $count $mean [expr {$mean - [dict get $free_means $clock]}]]
  }
}
close $report

# setup and hold repair
# Hold is padded 10 ps past its limit at both corners, for what extraction
# adds over these estimates. Weak delay cells from hold repair can break the
# slew limit on long nets, so the limits are repaired after it and hold is
# looked at once more.
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin

# legal placement
detailed_placement
check_placement -verbose

# timing after repair
estimate_parasitics -placement
timing_summary cts $layout/cts_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew capacitance fanout} > $layout/cts_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $layout/cts_paths.rpt
report_checks -path_delay min -scene shift_ff -group_path_count 5 >> $layout/cts_paths.rpt
report_design_area

write_db $layout/cts.odb
