set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
# M7 and M8 every 10.8 um keep each energy bank within about 5 um of a
# strap pair, since the 22 macros draw nine tenths of the current. M8 and M9
# carry no signals, so their density costs no routing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 10.8

# one M5 pair in each channel between macros
# A channel is a gap of 2 to 20 um between two macros side by side that
# overlap in y. Backs of the energy buffer pairs stand a sliver apart, which
# is no channel. The offset puts the centres of the pair's two straps 0.096
# um either side of the channel's centre.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set core_left [[$block getCoreArea] xMin]
set channels {}
foreach west $macros {
  set nearest {}
  foreach east $macros {
    if {[$east xMin] < [$west xMax] || [$east yMin] >= [$west yMax] || [$east yMax] <= [$west yMin]} {
      continue
    }
    if {$nearest eq {} || [$east xMin] < $nearest} {
      set nearest [$east xMin]
    }
  }
  if {$nearest ne {} && $nearest - [$west xMax] >= 2 * $dbu && $nearest - [$west xMax] <= 20 * $dbu} {
    dict set channels [expr {([$west xMax] + $nearest) / 2}] 1
  }
}
foreach centre [lsort -integer [dict keys $channels]] {
  set offset [expr {($centre - $core_left) / double($dbu) - 0.096}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1000 \
    -offset $offset -number_of_straps 1
}
puts "M5 pairs in [dict size $channels] macro channels"

# The wider cut pitches from M6 up keep the via spacing that the rule deck
# wants, which is wider than the LEF's.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply shape joined
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout/pdn.odb
