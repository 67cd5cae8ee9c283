set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# views and netlist
source $::env(MEMORIES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design prach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The core holds cells, taps and macros at 53%. The synthesis at 12 lanes
# gives 8661 um2 of cells and taps with the scan flops swapped in, and the
# macros take 10214 um2, so the core is 18876 / 0.53 = 35615 um2, or
# 231.1 x 154.1 um at 3:2. Rounded to 4280 sites and 571 rows it holds them
# at 53.0%.
set margin 2.16
set core_width 231.12
set core_height 154.17
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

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

# sample and replica stores
# Two columns of three with every pin edge facing east, bank 0 and replica
# store 0 on the west. The replica stores sit at the top near lane 0. The
# strip west of them is wide because the front ends and FIFO write sides
# hold over half of the flops.
set front_end_width 45.36
set column_channel 10.0
set column_gap [expr {($core_height - 3 * $macro_height) / 4.0}]
foreach column {0 1} {
  set x [expr {$core_left + $front_end_width + $column * ($wide_width + $column_channel)}]
  set y [expr {$core_top - $column_gap - $macro_height}]
  place [dict get $replica_store $column] $x $y MY
  foreach pair {0 1} {
    set y [expr {$y - $column_gap - $macro_height}]
    place [dict get $sample_store $column $pair] $x $y MY
  }
}

# energy buffers
# Each buffer is a row of four facing pairs, banks in root order from the
# west, with an 8 um channel for the first multiplexer level in each pair.
# The rows end west of the keep-out, which reaches down past the strip
# above buffer A.
set pair_channel 8.0
set pair_width [expr {2 * $narrow_width + $pair_channel}]
set ahb_strip 10.8
set south_strip 2.16
# Neighbouring pairs keep a halo apart, since banks that abut put their M4
# pin and obstruction edges closer than the M4 spacing rule.
set pair_gap $halo
set buffer_right [expr {$keepout_left - $halo - 0.5}]
set buffer_left [expr {$buffer_right - 4 * $pair_width - 3 * $pair_gap - 0.5}]
set buffer_a_y [expr {$core_top - $ahb_strip - $macro_height}]
set buffer_b_y [expr {$core_bottom + $south_strip}]
foreach banks [list $buffer_a $buffer_b] y [list $buffer_a_y $buffer_b_y] {
  set x $buffer_left
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [place [dict get $banks [expr {2 * $pair}]] $x $y MY]
    set x [place [dict get $banks [expr {2 * $pair + 1}]] [expr {$x + $pair_channel}] $y R0]
    set x [expr {$x + $pair_gap}]
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface
# The report pins stay within the band between the energy buffer rows.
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
set band_bottom [expr {$buffer_b_y + $macro_height + $halo}]
set band_top [expr {$buffer_a_y - $halo}]
# A speed grade names the floorplan of release 1.0 as PIN_DEF and keeps
# every pin where that one has it.
if {$::env(PIN_DEF) ne ""} {
  source flow/pins_from_def.tcl
} else {
  set_io_pin_constraint -pin_names $sample_ports -region left:*
  set_io_pin_constraint -pin_names $ahb_ports -region top:*
  set_io_pin_constraint -pin_names $report_ports -region right:$band_bottom-$band_top
  set_io_pin_constraint -pin_names $south_ports -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 \
    -exclude top:$keepout_left-$die_width \
    -exclude right:$keepout_bottom-$die_height
}

# checkpoint
write_db $layout/floorplan.odb
write_def $layout/floorplan.def
