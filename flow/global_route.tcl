set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/cts.odb
source flow/scenes.tcl

# settings
# At this block the first routes overflow only beside the energy buffer
# rows and clear in the router's own rounds, and no layer is a fifth full.
# M2 is cut by half, as its tracks also carry the cells' pin access, which
# global routing does not count. With the platform's flat 0.25 the layers
# took the same demand and the tightest spot was fuller (93% against 91%).
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
if {$::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_wire_rc -clock -layer M5

# congestion
# The router's final table goes to a report of its own. Its total overflow
# counts edges short of tracks, and anything but 0 stops the flow.
proc congestion {route_log file} {
  set start [string last "Final congestion report" $route_log]
  if {$start < 0 || ![regexp -start $start {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log line horizontal vertical overflow]} {
    error "no congestion table in the router's log"
  }
  set end [expr {[string first $line $route_log $start] + [string length $line]}]
  set report [open $file w]
  puts $report [string range $route_log $start $end]
  foreach tight [regexp -all -inline -line {^.*Tightest area.*$} $route_log] {
    puts $report $tight
  }
  close $report
  return $overflow
}

# timing with the tree
# The port budgets count from the mean arrival at the registers, read
# afresh once the parasitics are estimated.
estimate_parasitics -placement
read_modes_again

# global routes
tee -variable route_log {global_route -allow_congestion -verbose}
set overflow [congestion $route_log $layout/congestion_first.rpt]
if {$overflow > 0} {
  error "global route: overflow of $overflow tracks, see congestion_first.rpt"
}

# timing on the routes
estimate_parasitics -global_routing
timing_summary routed_est $layout/global_route_before_repair.rpt

# repair on the routes
# Repairs reroute only the nets that they touch. A fifth of each slew limit
# is kept for the detailed routes, as at the tree: without it a buffer on
# test_mode's ten far loads came out at 414 ps against the cells' 320 ps.
set hold_margin 10
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 20
repair_timing -hold -hold_margin $hold_margin

# test_mode is a constant in both modes, so the timer gives its nets no slew
# and repair never sees them, but sign-off checks their slew all the same.
# Its nets are repaired once more with the constant lifted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
read_modes_again
if {$::env(PORT_BUFFER_UM) ne ""} {
  source flow/port_buffers.tcl
}
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}
check_placement -verbose
set overflow [congestion $route_log $layout/congestion.rpt]
if {$overflow > 0} {
  error "global route after repair: overflow of $overflow tracks, see congestion.rpt"
}

# antennas
# The kit's technology LEF states no antenna rules and has no diode cell, so
# the check should find nothing. A find would be repaired by bridges.
set antenna_nets [check_antennas -report_file $layout/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -ratio_margin 10
  set antenna_nets [check_antennas -report_file $layout/antenna.rpt]
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after repair"
}

# timing after repair
estimate_parasitics -global_routing
timing_summary global_route $layout/global_route_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew capacitance fanout} > $layout/global_route_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $layout/global_route_paths.rpt
report_checks -path_delay min -scene shift_ff -group_path_count 5 >> $layout/global_route_paths.rpt
report_design_area

write_db $layout/global_route.odb
