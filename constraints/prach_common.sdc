set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so their delays carry 10% for the
# corner on top of the 5% for variation, and their setup and hold times are
# raised by the same share
foreach memory {fakeram_256x64 fakeram7_256x34} {
    set_timing_derate -early 0.855 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.155 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -early 1.155 -cell_check [get_lib_cells */$memory]
    set_timing_derate -late 1.155 -cell_check [get_lib_cells */$memory]
}

source /opt/signoff/sdc.tcl

# sample interface
set sample_inputs [get_ports {smp_tvalid* smp_tdata* smp_tuser*}]
set sample_outputs [get_ports smp_tready*]
set sample_edge [at_mean_arrival sample_clk]
set_input_delay {*}$sample_edge -max 4000 $sample_inputs
set_input_delay {*}$sample_edge -min 0 $sample_inputs
set_output_delay {*}$sample_edge -max 4000 $sample_outputs
set_output_delay {*}$sample_edge -min 0 $sample_outputs

# ahb-lite interface
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set bus_edge [at_mean_arrival hclk]
set_input_delay {*}$bus_edge -max 1100 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 1100 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# report interface
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data*}]
set report_edge [at_mean_arrival core_clk]
set_input_delay {*}$report_edge -max 450 $report_inputs
set_input_delay {*}$report_edge -min 0 $report_inputs
set_output_delay {*}$report_edge -max 450 $report_outputs
set_output_delay {*}$report_edge -min 0 $report_outputs

# test ports
# each chain stays in one clock domain, so its two ports are timed against
# the clock of the flops that they meet. Before the chains are stitched the
# ports meet no flop and get no delay.
proc chain_clock {pins} {
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"] {
            foreach clock [get_property $clock_pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return ""
}

set test_delay 2000
set unstitched {}

# chain clocks
# Every chain's clock is found before any delay is set, and each clock's
# mean arrival is asked for once. A clock query after an arrival query
# recalculates every delay of the design, once for each test port.
set test_ports {}
foreach port [get_ports scan_in*] {
    lappend test_ports input $port [chain_clock [get_fanout -from $port -flat -endpoints_only]]
}
foreach port [get_ports scan_out*] {
    lappend test_ports output $port [chain_clock [get_fanin -to $port -flat -startpoints_only]]
}

# test port delays
set test_edges {}
foreach {direction port clock} $test_ports {
    if {$clock eq ""} {
        lappend unstitched [get_name $port]
        continue
    }
    if {![dict exists $test_edges $clock]} {
        dict set test_edges $clock [at_mean_arrival $clock]
    }
    set test_edge [dict get $test_edges $clock]
    if {$direction eq "input"} {
        set_input_delay {*}$test_edge -max $test_delay $port
        set_input_delay {*}$test_edge -min 0 $port
    } else {
        # -min goes first, or the timer weighs the old -min against a new -max with a reference pin
        set_output_delay {*}$test_edge -min 0 $port
        set_output_delay {*}$test_edge -max $test_delay $port
    }
}
if {[llength $unstitched] > 0} {
    puts "test ports without a chain, left without delay: [llength $unstitched]"
}

# resets
foreach reset {core_rst_n sample_rst_n hresetn} {
    foreach clock {core_clk sample_clk hclk} {
        set bound [get_property [get_clocks $clock] period]
        # reset assertion is asynchronous and is bounded to one period of each receiving clock. In func
        # the timer also follows the pin through the test_mode bypass into the synchronous resets.
        set_max_delay -ignore_clock_latency -from [get_ports $reset] -to [get_clocks $clock] $bound
    }
    # reset release passes two synchronizer stages, so removal and hold are not timed
    set_false_path -hold -from [get_ports $reset]
}

# clock crossings
foreach launch {core_clk sample_clk hclk} {
    foreach capture {core_clk sample_clk hclk} {
        if {$launch eq $capture} {
            continue
        }
        set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
        # crossing paths end in synchronizers or in words held static under a synchronized handshake, so only their delay is bounded, to the faster period
        set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
        # the receiving side of a crossing samples through synchronizers, so hold between the clocks has no meaning
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
