source flow/floorplan_netlist.tcl

# outline
# The slot is at most 30000 um2. With the 2.16 um margin, a core of 3828
# sites by 510 rows (206.712 x 137.70 um) gives a die of 211.032 x 142.02
# um, 29971 um2. A 511th row would give 30020 um2, so the rows are counted
# down, not rounded up.
set margin 2.16
set core_sites 3828
set core_rows 510
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
initialize_outline $margin $core_width $core_height
source flow/floorplan_objects.tcl
set core_right [expr {[$core xMax] / double($dbu)}]
set first_row [lindex [$block getRows] 0]
if {[llength [$block getRows]] != $core_rows || [$first_row getSiteCount] != $core_sites} {
  error "[llength [$block getRows]] rows of [$first_row getSiteCount] sites, not $core_rows of $core_sites"
}

# energy buffers
# Each buffer is a row of four facing pairs, banks in root order from the
# west, with an 8 um channel for the first multiplexer level in each pair.
# Both rows run to the east core edge. Buffer A's top stays a halo below
# the keep-out, which leaves a strip above it for the AHB registers, and
# the band between the rows holds the read multiplexers, the energy unit
# and the lanes that feed it.
set pair_channel 8.0
set pair_width [expr {2 * $narrow_width + $pair_channel}]
set south_strip 2.16
set pair_gap $halo
set buffer_right [expr {$core_right - $halo}]
set buffer_left [expr {$buffer_right - 4 * $pair_width - 3 * $pair_gap - 0.5}]
set buffer_a_y [expr {floor(($keepout_bottom - $halo - $macro_height) / 2.16) * 2.16}]
set buffer_b_y [expr {$core_bottom + $south_strip}]
place_energy_rows $buffer_left $buffer_a_y $buffer_b_y $pair_channel $pair_gap
set buffer_left [expr {[[[$block findInst [dict get $buffer_a 0]] getBBox] xMin] / double($dbu)}]

# sample and replica stores
# Two columns of three with every pin edge facing east, bank 0 and replica
# store 0 on the west, the replica stores at the top. The columns end a gap
# west of the energy rows, where the east column's pins reach M5, and the
# front ends take the whole strip west of them.
set store_gap 4.86
set column_channel 10.0
set store_left [expr {$buffer_left - $store_gap - 2 * $wide_width - $column_channel}]
set column_gap [expr {($core_height - 3 * $macro_height) / 4.0}]
foreach column {0 1} {
  set x [expr {$store_left + $column * ($wide_width + $column_channel)}]
  set levels [list [dict get $sample_store $column 1] [dict get $sample_store $column 0] [dict get $replica_store $column]]
  foreach name $levels level {0 1 2} {
    set y [expr {$core_bottom + $column_gap + $level * ($macro_height + $column_gap)}]
    place $name $x [expr {round($y / 2.16) * 2.16}] MY
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# regions
# The region table of the specification is written out, so that the
# density of each region can be measured after placement.
set store_right [expr {$store_left + 2 * $wide_width + $column_channel}]
set band_bottom [expr {$buffer_b_y + $macro_height + $halo}]
set band_top [expr {$buffer_a_y - $halo}]
set strip_bottom [expr {$buffer_a_y + $macro_height + $halo}]
set regions [open $layout/regions.tsv w]
puts $regions "front-end strip\t$core_left\t$core_bottom\t$store_left\t$core_top"
puts $regions "store channel\t[expr {$store_left + $wide_width}]\t$core_bottom\t[expr {$store_right - $wide_width}]\t$core_top"
puts $regions "store gap\t$store_right\t$core_bottom\t$buffer_left\t$core_top"
puts $regions "band\t$buffer_left\t$band_bottom\t$core_right\t$band_top"
puts $regions "strip above A\t$buffer_left\t$strip_bottom\t$keepout_left\t$core_top"
close $regions
puts [format "front-end strip %.2f um, band %.2f um high, strip above A %.2f um high" \
  [expr {$store_left - $core_left}] [expr {$band_top - $band_bottom}] [expr {$core_top - $strip_bottom}]]

# pins by interface
# The pins keep the edge and the order of release 1.1. Along the west,
# north and south edges each pin keeps its share of the edge's length
# between the corner gaps of 2.16 um, and the report pins keep their
# spacing, centred on the band. Each pin goes to the track grid of its
# layer, two tracks at least after the one before.
proc move_pins {pins pin_def} {
  global block dbu die_width die_height band_bottom band_top keepout_left
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $pin_def -> old_width old_height]} {
    error "no DIEAREA from the origin in $::env(PIN_DEF)"
  }
  set width [expr {round($die_width * $dbu)}]
  set height [expr {round($die_height * $dbu)}]
  set edges {}
  foreach pin $pins {
    lassign $pin name layer left bottom right top x y
    set gaps [list west $x east [expr {$old_width - $x}] south $y north [expr {$old_height - $y}]]
    set edge west
    foreach {side gap} $gaps {
      if {$gap < [dict get $gaps $edge]} {
        set edge $side
      }
    }
    dict lappend edges $edge $pin
  }

  set moved {}
  foreach edge [dict keys $edges] {
    set along [expr {$edge in {west east} ? 7 : 6}]
    set group [lsort -integer -index $along [dict get $edges $edge]]
    set layer [lindex $group 0 1]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set length [expr {$edge in {west east} ? $height : $width}]
    set old_length [expr {$edge in {west east} ? $old_height : $old_width}]
    set low [expr {round(2.16 * $dbu)}]
    set high [expr {$length - $low}]
    set first [lindex $group 0 $along]
    set last [lindex $group end $along]
    if {$edge eq "east"} {
      set shift [expr {round(($band_bottom + $band_top) / 2.0 * $dbu) - ($first + $last) / 2}]
      set low [expr {round($band_bottom * $dbu)}]
      set high [expr {round($band_top * $dbu)}]
    } elseif {$edge eq "north"} {
      set high [expr {round(($keepout_left - 2.16) * $dbu)}]
    }
    set positions {}
    foreach pin $group {
      set position [lindex $pin $along]
      if {$edge eq "east"} {
        set position [expr {$position + $shift}]
      } else {
        set position [expr {$low + ($position - $low) * double($length - 2 * $low) / ($old_length - 2 * $low)}]
      }
      set position [expr {$origin + round(($position - $origin) / double($pitch)) * $pitch}]
      if {[llength $positions] > 0 && $position < [lindex $positions end] + 2 * $pitch} {
        set position [expr {[lindex $positions end] + 2 * $pitch}]
      }
      lappend positions $position
    }

    # pins pushed past the end of their range move back in order
    set limit [expr {$origin + ($high - $origin) / $pitch * $pitch}]
    for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
      set position [expr {min([lindex $positions $index], $limit)}]
      if {$position < $low} {
        error "[llength $group] pins do not fit on the $edge edge from\
          [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um"
      }
      lset positions $index $position
      set limit [expr {$position - 2 * $pitch}]
    }

    foreach pin $group position $positions {
      switch $edge {
        west {set pin [lreplace $pin 7 7 $position]}
        east {set pin [lreplace $pin 6 7 [expr {[lindex $pin 6] + $width - $old_width}] $position]}
        south {set pin [lreplace $pin 6 6 $position]}
        north {set pin [lreplace $pin 6 7 $position [expr {[lindex $pin 7] + $height - $old_height}]]}
      }
      lappend moved $pin
    }
    puts [format "%s pins: %d from %.3f to %.3f um" $edge [llength $group] \
      [expr {[lindex $moved end-[expr {[llength $group] - 1}] $along] / double($dbu)}] \
      [expr {[lindex $moved end $along] / double($dbu)}]]
  }
  return $moved
}
source flow/pins_from_def.tcl

# checkpoint
write_db $layout/floorplan.odb
write_def $layout/floorplan.def
