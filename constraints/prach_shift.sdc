set shift_period 10000
set shift_uncertainty 300

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup $shift_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# sample clock
create_clock -name sample_clk -period $shift_period [get_ports sample_clk]
set_clock_uncertainty -setup $shift_uncertainty [get_clocks sample_clk]
set_clock_uncertainty -hold 8 [get_clocks sample_clk]

# fabric clock
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup $shift_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode pins
# shift holds every scan flip-flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# shift drives the synchronized resets straight from the reset pins
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] prach_common.sdc]
