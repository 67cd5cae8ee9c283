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

# clock gates in test
# The timer passes no rising edge through a clock gate whose SE is held at
# 1, which would leave every register behind one unclocked in shift. SE is
# set to 0 on the gates, which leaves ENA free and the clock passing.
puts "== begin clock_gates"
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
puts "clock gates released: [llength $gates]"
report_wns
puts "== end clock_gates"

# chain clocks
# The model holds no flip-flop for the constraints to find a chain's clock
# at, and they give every test port the first clock pin of the model. Each
# test port of the model takes the clock that the flat netlist gave it, with
# the same delays.
puts "== begin chains"
set chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : {}}]
foreach {pattern direction} {scan_in* input scan_out* output} {
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set clock [chain_clock [get_fanout -from $port -flat -endpoints_only]]
    } else {
      set clock [chain_clock [get_fanin -to $port -flat -startpoints_only]]
    }
    if {[dict exists $chains $name] && [dict get $chains $name] ne $clock} {
      set flat [dict get $chains $name]
      if {$direction eq "input"} {
        unset_input_delay -clock $clock $port
        set_input_delay -clock $flat -max $::test_delay $port
        set_input_delay -clock $flat -min 0 $port
      } else {
        unset_output_delay -clock $clock $port
        set_output_delay -clock $flat -min 0 $port
        set_output_delay -clock $flat -max $::test_delay $port
      }
      set clock $flat
    }
    puts "$name $clock"
  }
}
puts "== end chains"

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
