set core_period 909
set sample_period 8138
set fabric_period 2500

# core clock
# 3% of 909 ps is 27.27 ps, below the grade's 27.3 ps, so the setup
# uncertainty is given as a value and not as a share of the period.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# sample clock
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup [expr {0.03 * $sample_period}] [get_clocks sample_clk]
set_clock_uncertainty -hold 8 [get_clocks sample_clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode pins
# func runs with scan shift off
set_case_analysis 0 [get_ports scan_en]
# func keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] prach_common.sdc]

# test ports in func
# scan_in reaches only scan inputs of flip-flops, which scan_en = 0 deselects in func
set_false_path -from [get_ports scan_in*]
# scan_out carries no function in func, and its flip-flops are timed on their functional paths
set_false_path -to [get_ports scan_out*]
