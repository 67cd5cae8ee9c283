set layout $::env(LAYOUT_DIR)
set eco $::env(ECO_LAYOUT_DIR)
set_thread_count $::env(THREADS)
file mkdir $eco

read_db $layout/final.odb
source flow/scenes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the layout before the change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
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
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

# queries
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

# a register of the RTL by its name in the netlist, whatever suffix
# synthesis gave it
# Bus bits are escaped in the database's names.
proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc register {name} {
  set prefix "[database_name $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

# an input port's net after its input and hold buffers
proc port_signal {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# an output port's driving buffer, whose input takes the new value
proc port_buffer_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "eco: no buffer drives $port"
}

# edits
set new_cells {}
proc cell {name master connections} {
  global new_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name of $master not created"
  }
  dict for {pin net} $connections {
    if {$net eq "output"} {
      set net [odb::dbNet_create $block ${name}_y]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return [[$inst findITerm [lindex [dict keys $connections] end]] getNet]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the cells of each kind
set and2 AND2x2_ASAP7_75t_L
set and3 AND3x1_ASAP7_75t_L
set and4 AND4x1_ASAP7_75t_L
set and5 AND5x1_ASAP7_75t_L
set or2 OR2x2_ASAP7_75t_L
set or4 OR4x1_ASAP7_75t_L
set or5 OR5x1_ASAP7_75t_L
set nor2 NOR2x1_ASAP7_75t_L
set inv INVx1_ASAP7_75t_L
set ao21 AO21x1_ASAP7_75t_L
set ao22 AO22x1_ASAP7_75t_L
set flop SDFHx1_ASAP7_75t_R

# register names in the ECO's synthesized netlist
set reference [open $::env(ECO_NETLIST)]
set reference_text [read $reference]
close $reference
proc reference_register {name} {
  global reference_text
  set start [string first "\\$name\$" $reference_text]
  if {$start < 0 || [string first "\\$name\$" $reference_text [expr {$start + 1}]] >= 0} {
    error "eco: no single register named $name in the ECO's netlist"
  }
  regexp {^\S+} [string range $reference_text [expr {$start + 1}] [expr {$start + 200}]] found
  return [database_name $found]
}

# address decode
# ROOT_MASK takes the index of STREAMS and the decode of a mapped word, and
# taken_mask tells the two apart.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set haddr($bit) [port_signal haddr\[$bit\]]
}
set hready [port_signal hready]
set upper [cell eco_address_upper $or5 [list A $haddr(11) B $haddr(10) C $haddr(9) D $haddr(8) E $haddr(7) Y output]]
set lower [cell eco_address_lower $or4 [list A $haddr(5) B $haddr(4) C $haddr(3) D $haddr(2) Y output]]
set clear [cell eco_address_clear $nor2 [list A $upper B $lower Y output]]
set mask_address [cell eco_mask_address $and2 [list A $clear B $haddr(6) Y output]]
set aligned [cell eco_address_aligned $nor2 [list A $haddr(1) B $haddr(0) Y output]]
set mask_load [cell eco_mask_load $and2 [list A $hready B $mask_address Y output]]
set mapped_load [cell eco_mapped_load $and2 [list A $mask_load B $aligned Y output]]

foreach {name load} [list registers.taken_index\[0\] $mask_load registers.taken_index\[1\] $mask_load \
    registers.taken_mapped $mapped_load] {
  set d [[register $name] findITerm D]
  set tag [string map {registers. "" [ _ ] ""} $name]
  reconnect $d [cell eco_${tag}_load $or2 [list A [$d getNet] B $load Y output]]
}

# taken_mask is loaded with the address phase
set taken_mask_name [reference_register registers.taken_mask]
set taken_mask_inverted [odb::dbNet_create $block eco_taken_mask_inverted]
set taken_mask_keep [cell eco_taken_mask_keep $nor2 [list A $hready B $taken_mask_inverted Y output]]
set taken_mask_next [cell eco_taken_mask_next $or2 [list A $mask_load B $taken_mask_keep Y output]]
cell $taken_mask_name $flop [list D $taken_mask_next QN $taken_mask_inverted]

# ROOT_MASK write
# A word write that the state machine takes as its first, to a
# configuration register while ENABLE, RUNNING and the settle count are
# all clear.
set reset_inverted [inverted rh_h.logic_stage2]
set reset {}
foreach iterm [$reset_inverted getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match SDF* [[$inst getMaster] getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        lappend reset [$term getNet]
      }
    }
  }
}
# the gate after the synchronizer can read it on two pins
set reset [lsort -unique $reset]
if {[llength $reset] != 1} {
  error "eco: the fabric reset of the registers is not one net ([llength $reset])"
}
set reset [lindex $reset 0]

set state_first [cell eco_state_first $and3 [list A [inverted registers.state\[0\]] B [inverted registers.state\[1\]] \
  C [inverted registers.state\[2\]] Y output]]
set not_taken [cell eco_not_taken $or4 [list A $taken_mask_inverted B [inverted registers.taken] \
  C [inverted registers.taken_mapped] D [inverted registers.taken_word] Y output]]
set not_write [cell eco_not_write $or2 [list A [inverted registers.taken_write] B $reset Y output]]
set settled [cell eco_settled $and5 [list A [inverted registers.settle\[0\]] B [inverted registers.settle\[1\]] \
  C [inverted registers.settle\[2\]] D [inverted registers.settle\[3\]] E [inverted registers.settle\[4\]] Y output]]
set idle [cell eco_idle $and3 [list A [inverted registers.enable] B [inverted registers.core_running_sync.stage2] \
  C [inverted registers.sample_running_sync.stage2] Y output]]

# the index is neither read-only nor ROOT_DATA_HI: not 1, 12 or above
set index0 [cell eco_index0 $inv [list A [inverted registers.taken_index\[0\]] Y output]]
set index_high_clear [cell eco_index_high_clear $and3 [list A [inverted registers.taken_index\[1\]] \
  B [inverted registers.taken_index\[2\]] C [inverted registers.taken_index\[3\]] Y output]]
set index_one [cell eco_index_one $and2 [list A $index0 B $index_high_clear Y output]]
set index_top [cell eco_index_top $nor2 [list A [inverted registers.taken_index\[3\]] B [inverted registers.taken_index\[2\]] Y output]]
set index_writable [cell eco_index_writable $nor2 [list A $index_one B $index_top Y output]]

set write_clear [cell eco_write_clear $nor2 [list A $not_taken B $not_write Y output]]
set write_ready [cell eco_write_ready $and4 [list A $state_first B $settled C $idle D $index_writable Y output]]
set mask_write [cell eco_mask_write $and2 [list A $write_ready B $write_clear Y output]]
set mask_write_inverted [cell eco_mask_write_inverted $inv [list A $mask_write Y output]]
set mask_hold_clear [cell eco_mask_hold_clear $or2 [list A $mask_write B $reset Y output]]

# ROOT_MASK, reset to 0
set mask_inverted {}
foreach bit {0 1 2 3 4 5 6 7} {
  set inverted_net [odb::dbNet_create $block eco_root_mask_inverted_$bit]
  set keep [cell eco_root_mask_keep_$bit $nor2 [list A $inverted_net B $mask_hold_clear Y output]]
  set next [cell eco_root_mask_next_$bit $ao21 [list A1 $mask_write A2 [port_signal hwdata\[$bit\]] B $keep Y output]]
  cell [reference_register registers.cfg_root_mask\[$bit\]] $flop [list D $next QN $inverted_net]
  lappend mask_inverted $inverted_net
}

# STREAMS keeps its value on a ROOT_MASK write
foreach bit {0 1 2 3} {
  set d [[register registers.cfg_streams\[$bit\]] findITerm D]
  set keep [cell eco_streams_keep_$bit $nor2 [list A $mask_write_inverted B [inverted registers.cfg_streams\[$bit\]] Y output]]
  reconnect $d [cell eco_streams_next_$bit $ao21 [list A1 $mask_write_inverted A2 [$d getNet] B $keep Y output]]
}

# read data
for {set bit 0} {$bit < 32} {incr bit} {
  set input [port_buffer_input hrdata\[$bit\]]
  if {$bit >= 8} {
    reconnect $input [cell eco_hrdata_$bit $and2 [list A [$input getNet] B $taken_mask_inverted Y output]]
  } else {
    set value [cell eco_hrdata_mask_$bit $nor2 [list A $taken_mask_inverted B [lindex $mask_inverted $bit] Y output]]
    reconnect $input [cell eco_hrdata_$bit $ao21 [list A1 [$input getNet] A2 $taken_mask_inverted B $value Y output]]
  }
}

# the core's copy, taken when the core starts a run
set enable_seen [cell eco_enable_seen $inv [list A [inverted core.control.enable_sync.stage2] Y output]]
set copy [cell eco_root_mask_copy $and3 [list A $enable_seen B [inverted core.control.enable_previous] \
  C [inverted core.control.running] Y output]]
set copy_inverted [cell eco_root_mask_copy_inverted $inv [list A $copy Y output]]
set copy_inverted_values {}
foreach bit {0 1 2 3 4 5 6 7} {
  set inverted_net [odb::dbNet_create $block eco_core_root_mask_inverted_$bit]
  set value [cell eco_core_root_mask_value_$bit $inv [list A [lindex $mask_inverted $bit] Y output]]
  set keep [cell eco_core_root_mask_keep_$bit $nor2 [list A $copy B $inverted_net Y output]]
  set next [cell eco_core_root_mask_next_$bit $ao21 [list A1 $copy A2 $value B $keep Y output]]
  cell [reference_register core.control.root_mask\[$bit\]] $flop [list D $next QN $inverted_net]
  lappend copy_inverted_values $inverted_net
}

# muted root
# The copy's inverted bits are selected by the peak unit's root, and a
# muted root clears detect.
foreach bit {0 1 2} {
  set root_inverted($bit) [inverted core.peak.root\[$bit\]]
  set root($bit) [cell eco_peak_root_$bit $inv [list A $root_inverted($bit) Y output]]
}
set level $copy_inverted_values
foreach bit {0 1 2} {
  set next_level {}
  foreach {low high} $level {
    lappend next_level [cell eco_root_select_${bit}_[llength $next_level] $ao22 \
      [list A1 $root($bit) A2 $high B1 $root_inverted($bit) B2 $low Y output]]
  }
  set level $next_level
}
set unmuted [lindex $level 0]
set d [[register core.peak.detect] findITerm D]
reconnect $d [cell eco_peak_detect_next $and2 [list A [$d getNet] B $unmuted Y output]]

# places of the new cells
# Each new cell goes to the mean place of the placed cells that it shares a
# net with, leaving out nets of clocks, resets and scan enables. Cells with
# only new neighbours are placed in later rounds.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $neighbour] < 0 || [dict exists $placed [$neighbour getName]]} {
          lassign [cell_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# clocks
# A new flop hangs on the nearest leaf of its clock's tree.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

set new_flops [lsearch -all -inline -regexp [lmap inst $new_cells {$inst getName}] {\$}]
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(core_clk|hclk)$} [$net getName] -> clock]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $clock [list $net {*}[cell_centre [$iterm getInst]]]
      }
    }
  }
}
foreach name $new_flops {
  set inst [instance $name]
  set clock [expr {[string match registers.* $name] ? "hclk" : "core_clk"}]
  lassign [cell_centre $inst] x y
  set nearest ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  [$inst findITerm CLK] connect $nearest
  puts "eco: $name on [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um from its buffer"
}

# scan
# The new flops of each clock are stitched, west to east, onto the end of
# the shortest chain of that clock, before its output buffer.
proc previous_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no flop within 16 buffers of [$net getName]"
}

set chains {}
for {set index 0} {$index < 16} {incr index} {
  set end [port_buffer_input scan_out\[$index\]]
  set flops {}
  set flop_inst [previous_flop [$end getNet]]
  while {$flop_inst ne ""} {
    lappend flops $flop_inst
    set flop_inst [previous_flop [[$flop_inst findITerm SI] getNet]]
  }
  set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  lappend chains [list [llength $flops] $index $clock $end [lindex $flops 0]]
  puts "eco: chain $index of $clock, [llength $flops] flops"
}

set stitch_nets {}
foreach clock {hclk core_clk} {
  set chain [lindex [lsort -integer -index 0 [lsearch -all -inline -index 2 $chains $clock]] 0]
  lassign $chain length index chain_clock end last
  set members [lsort -integer -index 1 [lmap name $new_flops {
    expr {([string match registers.* $name] ? "hclk" : "core_clk") eq $clock ? [list $name [lindex [cell_centre [instance $name]] 0]] : [continue]}
  }]]
  set previous [$end getNet]
  lappend stitch_nets [$previous getName] [[[$last findITerm SE] getNet] getName]
  foreach member $members {
    set inst [instance [lindex $member 0]]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [[$last findITerm SE] getNet]
    set previous [[$inst findITerm QN] getNet]
  }
  reconnect $end $previous
  puts "eco: [llength $members] flops of $clock added to chain $index, now [expr {$length + [llength $members]}] long"
}

# repair of the new nets
# The old cells and nets are marked dont_touch, so repair sizes and buffers
# only what the change added. The nets at which the chains were cut, and
# the scan enable leaves that the new flops join, stay free: they now also
# reach new flops, which can lie far from their old loads and small
# drivers. scan_en is a constant in both modes, so its case analysis is
# lifted for the slew repair, which would not see its nets otherwise.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]] && [lsearch -exact $stitch_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_modes_again
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
foreach object $held {
  $object setDoNotTouch 0
}

# The repairs can shift a cell of 1.0 that is dont_touch, so every such cell
# goes back to its place before the new cells are legalized.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
}
puts "eco: $restored cells of 1.0 put back in place"

# legal placement of the new cells
# The cells of 1.0 are locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set touched {}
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
    lappend touched $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set report [open $eco/eco_change.rpt w]
puts $report "cells added [llength $added]"
puts $report "nets touched [llength $touched]"
puts $report [join [lsort $added] \n]
puts $report [join [lsort $touched] \n]
close $report
puts "eco: [llength $added] cells added, [llength $touched] nets to route again"
global_route -end_incremental

# detailed routes
set_thread_count 8
detailed_route -output_drc $eco/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $::env(THREADS)

# fill and the final files
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco/final.v

# timing on the extracted routes
extracted_parasitics $eco/final.spef
read_modes_again
timing_summary eco $eco/final_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew capacitance fanout} > $eco/eco_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $eco/eco_paths.rpt
report_checks -path_delay min -scene shift_ff -group_path_count 5 >> $eco/eco_paths.rpt
if {$violations > 0} {
  error "the ECO route left $violations violations, see eco_drc.rpt"
}
