source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $::env(CHECK_CORNER)
read_verilog $::env(CHECK_NETLIST)
link_design prach

puts "== begin read_spef"
read_spef $::env(CHECK_SPEF)
puts "== end read_spef"

puts "== begin annotation"
report_parasitic_annotation -report_unannotated
puts "== end annotation"

# the report also names output pins that have no net, which no file can annotate
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
puts "== begin no_net"
foreach line [split $report \n] {
  set name [string trim $line]
  if {[string match " *" $line] && $name ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL"} {
      puts $name
    }
  }
}
puts "== end no_net"
