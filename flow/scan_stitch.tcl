set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set chain_count 16
set clock_ports {core_clk sample_clk hclk}

# clock of each scan flop
# the clock pin is traced back through buffers, inverters and clock gates
# to the clock port that feeds it.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach clock $clock_ports {
  dict set flops $clock {}
}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $clock_ports} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from a clock port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
  dict lappend flops $clock [list $inst $x $y]
}

# chains per clock
# each clock gets at least one chain, and the split is the one whose longest
# chain is shortest against its shortest one. Within a clock the chains
# differ by one flop at most. A split outside 10% is still stitched, so that
# the flow goes on, and is reported as a miss.
set best ""
for {set core 1} {$core <= $chain_count - 2} {incr core} {
  for {set sample 1} {$core + $sample <= $chain_count - 1} {incr sample} {
    set split [dict create core_clk $core sample_clk $sample hclk [expr {$chain_count - $core - $sample}]]
    set longest 0
    set shortest inf
    dict for {clock chains} $split {
      set count [llength [dict get $flops $clock]]
      set longest [expr {max($longest, ceil(double($count) / $chains))}]
      set shortest [expr {min($shortest, floor(double($count) / $chains))}]
    }
    if {$shortest > 0 && ($best eq "" || $longest / $shortest < $best_ratio)} {
      set best $split
      set best_ratio [expr {$longest / $shortest}]
      set best_lengths [list $shortest $longest]
    }
  }
}
if {$best eq ""} {
  error "scan_stitch: too few flops for $chain_count chains ([dict map {clock list} $flops {llength $list}])"
}

# chains by location
# a clock's flops are cut into vertical stripes of equal count, one a chain.
# Each chain runs north through the west half of its stripe and back south
# through the east half, so that both ends lie near the test pins on the
# south edge.
set chains {}
dict for {clock chains_of_clock} $best {
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set first 0
  for {set stripe 0} {$stripe < $chains_of_clock} {incr stripe} {
    set last [expr {($stripe + 1) * $count / $chains_of_clock - 1}]
    set group [lrange $members $first $last]
    set half [expr {[llength $group] / 2}]
    set west [lsort -real -index 2 [lrange $group 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $group $half end]]
    set order [concat $west $east]
    set middle [expr {[lindex $group 0 1] + [lindex $group end 1]}]
    lappend chains [list $middle $clock [lmap member $order {lindex $member 0}]]
    set first [expr {$last + 1}]
  }
}

# no chain ends on a synchronizer's first stage
# its output would then reach scan_out beside the second stage, which the
# crossing rule forbids. The first logic-reset stage of a reset synchronizer
# samples an asynchronous assertion and counts as a first stage too. The last
# flop that is not a first stage moves to the end.
proc scan_first_stage {inst} {
  return [regexp {(^|\.|\.logic_)stage1($|[^A-Za-z0-9_])} [$inst getName]]
}
set chains [lmap chain $chains {
  lassign $chain middle clock order
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [scan_first_stage [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan_stitch: a chain of $clock holds only synchronizer first stages"
  }
  set tail [lindex $order $index]
  list $middle $clock [concat [lreplace $order $index $index] [list $tail]]
}]

# test ports
# chains go to the scan ports in west to east order of the ports, where the
# floorplan has placed them, else in index order.
proc scan_port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return 0
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list $index [scan_port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 [lsort -integer -index 0 $ports]]
set chains [lsort -real -index 0 $chains]

# stitching
set report {}
foreach port $ports chain $chains {
  set index [lindex $port 0]
  lassign $chain middle clock order

  set in_term [$scan_block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $in_net
    set in_net [[$inst findITerm QN] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $in_net
    }
  }

  # scan_out is tied low by synthesis through a buffer, whose input now
  # takes the chain's last flop
  set out_net [[$scan_block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $in_net

  lappend report [list $index [format "scan_stitch: chain %2d  %-10s %5d flops" $index $clock [llength $order]]]
}

foreach line [lsort -integer -index 0 $report] {
  puts [lindex $line 1]
}
puts [format "scan_stitch: %d core, %d sample and %d fabric chains of %d to %d flops, from %d, %d and %d flops" \
  [dict get $best core_clk] [dict get $best sample_clk] [dict get $best hclk] {*}[lmap length $best_lengths {expr {int($length)}}] \
  {*}[lmap clock $clock_ports {llength [dict get $flops $clock]}]]
if {$best_ratio > 1.10} {
  puts [format "scan_stitch: MISS the longest chain is %.0f%% over the shortest, against 10%%" [expr {100 * ($best_ratio - 1)}]]
}
