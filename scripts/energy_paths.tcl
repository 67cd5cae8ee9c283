set corner $::env(ENERGY_CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries [string tolower $corner]
read_verilog $::env(ENERGY_NETLIST)
link_design prach
read_spef $::env(ENERGY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/prach_func.sdc

set report $::env(ENERGY_REPORT)
set fields {slew cap input_pins fanout}
file delete $report
set found 0
foreach buffer {0 1} {
  set prefix core.correlator.g_buffer\[$buffer\].u_buffer
  set banks [get_pins -quiet $prefix.g_bank\[*\].u_sram.macro/*]
  set read_registers [get_pins -quiet $prefix.read_data\[*\]*/D]
  if {[llength $banks] == 0 || [llength $read_registers] == 0} {
    continue
  }
  incr found

  # bank read through the three multiplexer levels
  report_checks -path_delay max -through [get_pins $prefix.g_bank\[*\].u_sram.macro/rd_out*] \
    -to $read_registers -format full_clock_expanded -fields $fields -digits 1 >> $report

  # read register back into the bank write data
  report_checks -path_delay max -from [get_pins $prefix.read_data\[*\]*/CLK] \
    -to [get_pins $prefix.g_bank\[*\].u_sram.macro/wd_in*] -format full_clock_expanded -fields $fields \
    -digits 1 >> $report

  # every bank input
  report_checks -path_delay min -to [get_pins $prefix.g_bank\[*\].u_sram.macro/*] \
    -format full_clock_expanded -fields $fields -digits 1 >> $report
}
if {$found != 2} {
  error "energy buffers found: $found of 2"
}
