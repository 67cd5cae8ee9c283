set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/$::env(PATH_STAGE).odb
source flow/scenes.tcl
set_wire_rc -clock -layer M5

# parasitics of the stage
# Before the tree the clocks are ideal, as the placement stages time them.
if {$::env(PATH_STAGE) eq "global_route"} {
  read_modes_again
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# worst setup path of each class at SS
# An endpoint takes the class of the first pattern that its name matches.
set classes {
  {lane multiplier}       {u_lane\.product_}
  {lane accumulator}      {u_lane\.accumulator_}
  {lane inputs}           {u_lane\.|correlator\.(broadcast|scaled)}
  {energy bank inputs}    {g_buffer.*/(addr_in|wd_in|we_in|ce_in)}
  {energy read register}  {correlator\.(g_buffer|u_energy).*read}
  {energy unit}           {correlator\.(u_energy|g_buffer)}
  {peak unit}             {^core\.peak\.}
  {report}                {^core\.report\.|^rpt_}
  {combiner}              {^core\.combiner\.}
  {other core}            {^core\.}
  {FIFOs}                 {^stream}
  {AHB registers}         {^registers\.|^h}
}
tee -variable endpoints -quiet {report_checks -path_delay max -scene ss -path_group core_clk -format end \
  -group_path_count 1000000}
set worst {}
foreach line [split $endpoints \n] {
  if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)} $line -> endpoint slack]} {
    continue
  }
  set class other
  foreach {name pattern} $classes {
    if {[regexp $pattern $endpoint]} {
      set class $name
      break
    }
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $endpoint]
  }
}
if {[dict size $worst] == 0} {
  error "no core_clk endpoint in the report"
}

set report [open $::env(PATH_CLASSES) w]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack endpoint
  puts $report [format "%-22s %8.1f ps  %s" $class $slack $endpoint]
}
close $report
puts [exec cat $::env(PATH_CLASSES)]
