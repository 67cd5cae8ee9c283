set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# scan flops
if {[file exists flow/scan_replace.tcl]} {
  source flow/scan_replace.tcl
}

# keep-out for the process monitor
# Rows are shortened here rather than left to the placement blockage, so
# that tapcell puts no tap or end cap inside.
set keepout 20.0
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_bottom * $dbu) || [$box xMax] <= round($keepout_left * $dbu)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {(round($keepout_left * $dbu) - [$box xMin]) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
}
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# macros by function
# Sample store macros are named by bank and then stream pair, replica store
# and energy buffer macros by their last index. The energy buffers are told
# apart by the path above their banks, and A sorts first.
proc name_indexes {name} {
  set indexes {}
  foreach {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] {
    lappend indexes $index
  }
  return $indexes
}

set sample_store {}
set replica_store {}
set buffer_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set indexes [name_indexes $name]
  switch $master {
    fakeram_256x64 {
      if {[string match -nocase *replica* $name]} {
        dict set replica_store [lindex $indexes end] $name
      } else {
        dict set sample_store [lindex $indexes 0] [lindex $indexes 1] $name
      }
    }
    fakeram7_256x34 {
      regexp {^(.*)\[\d+\\?\][^\[]*$} $name -> parent
      dict set buffer_banks $parent [lindex $indexes end] $name
    }
  }
}
set buffer_parents [lsort -dictionary [dict keys $buffer_banks]]
if {[dict size $sample_store] != 2 || [dict size $replica_store] != 2 || [llength $buffer_parents] != 2} {
  error "macros not recognised: sample store [dict size $sample_store] banks,\
    replica store [dict size $replica_store] macros, energy buffers $buffer_parents"
}
foreach bank {0 1} {
  if {[dict size [dict get $sample_store $bank]] != 2} {
    error "sample store bank $bank has [dict size [dict get $sample_store $bank]] macros"
  }
}
foreach parent $buffer_parents {
  if {[lsort -integer [dict keys [dict get $buffer_banks $parent]]] ne {0 1 2 3 4 5 6 7}} {
    error "energy buffer $parent has banks [dict keys [dict get $buffer_banks $parent]]"
  }
}
set buffer_a [dict get $buffer_banks [lindex $buffer_parents 0]]
set buffer_b [dict get $buffer_banks [lindex $buffer_parents 1]]

# snapping to sites and rows
# Macro origins go up to whole sites in x, and to a 2.16 um grid in y where
# rows (0.27) and the M4 tracks of the macro pins (0.048) meet.
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place {name x y orient} {
  set x [snap_up $x $::core_left 0.054]
  set y [snap_up $y 0 2.16]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [expr {[$box xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set wide_master [[ord::get_db] findMaster fakeram_256x64]
set narrow_master [[ord::get_db] findMaster fakeram7_256x34]
set wide_width [expr {[$wide_master getWidth] / double($dbu)}]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]
set macro_height [expr {max([$wide_master getHeight], [$narrow_master getHeight]) / double($dbu)}]
set halo 1.08

# energy rows
# Each buffer is a row of four facing pairs from left, banks in root order
# from the west: the even bank mirrored (MY), the pair channel, the odd bank,
# then the gap to the next pair.
proc place_energy_rows {left buffer_a_y buffer_b_y pair_channel pair_gap} {
  foreach banks [list $::buffer_a $::buffer_b] y [list $buffer_a_y $buffer_b_y] {
    set x $left
    for {set pair 0} {$pair < 4} {incr pair} {
      set x [place [dict get $banks [expr {2 * $pair}]] $x $y MY]
      set x [place [dict get $banks [expr {2 * $pair + 1}]] [expr {$x + $pair_channel}] $y R0]
      set x [expr {$x + $pair_gap}]
    }
  }
}

# ports by interface
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set sample_ports [ports {smp_* sample_clk sample_rst_n}]
set ahb_ports [ports {h*}]
set report_ports [ports {rpt_*}]
set south_ports [ports {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]
set placed_count [expr {[llength $sample_ports] + [llength $ahb_ports] + [llength $report_ports] + [llength $south_ports]}]
set signal_count [llength [ports *]]
if {$placed_count != $signal_count} {
  error "$placed_count of $signal_count ports have an edge"
}
