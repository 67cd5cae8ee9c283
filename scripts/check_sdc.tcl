source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $::env(CHECK_CORNER)
read_verilog $::env(CHECK_NETLIST)
link_design prach

puts "== begin read_sdc"
read_sdc $::env(CHECK_SDC)
puts "== end read_sdc"

# clock gates in test
# The timer passes no rising edge through a clock gate whose SE is held at
# 1, so shift would leave every register behind one unclocked. SE is set
# to 0 on the gates, which leaves ENA free and the clock passing.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
puts "clock gates released: [llength $gates]"

puts "== begin endpoints"
check_setup -unconstrained_endpoints -verbose
puts "== end endpoints"
