source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $::env(CHECK_CORNER)
if {$::env(CHECK_SIDE) eq "model"} {
  read_liberty $::env(CHECK_MODEL)
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SIDE) eq "flat"} {
  puts "== begin read_spef"
  read_spef $::env(CHECK_SPEF)
  puts "== end read_spef"
}

# port budgets against the clock at the port
# The model has no register to serve as a reference pin, so both sides read
# the func constraints as before the tree and propagate the clocks.
puts "== begin read_sdc"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "== end read_sdc"

# slack of each port
# An input that reaches no timed endpoint gets no figure, since the port's
# own slack then holds only its input delay.
puts "== begin ports"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input" && [llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]] == 0} {
    puts "[get_full_name $port] $direction INF INF"
    continue
  }
  puts "[get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]"
}
puts "== end ports"

# insertion without the derates
# The model's clock tree paths hold the insertion as built, and the level
# above derates its own tree, so both sides drop the derates for this figure.
unset_timing_derate
puts "== begin insertion"
foreach clock {core_clk sample_clk hclk} {
  puts "clock $clock"
  if {$::env(CHECK_SIDE) eq "model"} {
    report_clock_latency -clocks $clock -include_internal_latency -digits 2
  } else {
    report_clock_latency -clocks $clock -digits 2
  }
}
puts "== end insertion"
