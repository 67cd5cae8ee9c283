source flow/floorplan_netlist.tcl

# outline
# The core holds cells, taps and macros at 53%. The synthesis at 12 lanes
# gives 8661 um2 of cells and taps with the scan flops swapped in, and the
# macros take 10214 um2, so the core is 18876 / 0.53 = 35615 um2, or
# 231.1 x 154.1 um at 3:2. Rounded to 4280 sites and 571 rows it holds them
# at 53.0%.
set margin 2.16
set core_width 231.12
set core_height 154.17
initialize_outline $margin $core_width $core_height
source flow/floorplan_objects.tcl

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
place_energy_rows $buffer_left $buffer_a_y $buffer_b_y $pair_channel $pair_gap

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface
# The report pins stay within the band between the energy buffer rows.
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
