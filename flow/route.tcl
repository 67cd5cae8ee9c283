set layout $::env(LAYOUT_DIR)

read_db $layout/global_route.odb
source flow/scenes.tcl

# settings
# The router runs on eight threads whatever the make call asks, so that its
# runs compare with each other.
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed routes
detailed_route -output_drc $layout/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set report [open $layout/route_summary.rpt w]
puts $report "router violations $violations"
close $report
write_db $layout/route.odb

# timing on the extracted routes
extracted_parasitics $layout/route.spef
read_modes_again
timing_summary route $layout/route_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew capacitance fanout} > $layout/route_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 5 >> $layout/route_paths.rpt
report_checks -path_delay min -scene shift_ff -group_path_count 5 >> $layout/route_paths.rpt

if {$violations > 0} {
  error "detailed route left $violations violations, see route_drc.rpt"
}
