# cell views at the slow and fast corners
# The first library sets the units, so LVT comes first as in synthesis. The
# memories ship a typical view only, which both corners read and which the
# constraints derate.
define_corners ss ff
source $::env(MEMORIES)
set corner_libraries {}
foreach corner {ss ff} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_$date.lib*]
    }
  }
  lappend files {*}[set memory_libs_$corner]
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libraries $corner $files
}

# both modes at both corners
# The scan chains are timed in shift only, so hold repair needs the shift
# scenes too. Func stays the mode of commands.
set_mode func
source flow/constraints.tcl
set_mode shift
read_constraints $::env(SHIFT_SDC)
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func

# both modes read again
# Once the tree stands, the port budgets count from the mean arrival at the
# registers.
proc read_modes {} {
  set_mode func
  read_constraints $::env(FUNC_SDC)
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
  set_mode func
}

proc read_modes_again {} {
  set ::clock_tree_built 1
  read_modes
}

# timing summary
# Setup per clock at the slow corner in func, and hold per clock at the fast
# corner in both modes, as sign-off judges them one scene at a time.
proc endpoint_slacks {scene delay clock} {
  tee -variable endpoints -quiet [list report_checks -path_delay $delay -scene $scene -path_group $clock \
    -format end -group_path_count 1000000 -slack_max 0]
  set slacks [lmap {match slack} [regexp -all -inline -line {\s(-[0-9.]+)\s+\(VIOLATED\)\s*$} $endpoints] {set slack}]
  tee -variable worst -quiet [list report_checks -path_delay $delay -scene $scene -path_group $clock -format end -group_path_count 1]
  if {![regexp -line {\s(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $worst -> wns]} {
    error "no $delay path of $clock in scene $scene"
  }
  return [list $wns [tcl::mathop::+ 0.0 {*}$slacks] [llength $slacks]]
}

proc timing_summary {stage file} {
  set lines [list [format "%-12s %-10s %10s %12s %8s %10s %10s" stage clock "WNS ss" "TNS ss" failing "hold ff" "hold sff"]]
  foreach clock {core_clk sample_clk hclk} {
    lassign [endpoint_slacks ss max $clock] wns tns failing
    lassign [endpoint_slacks ff min $clock] hold
    lassign [endpoint_slacks shift_ff min $clock] shift_hold
    lappend lines [format "%-12s %-10s %10.1f %12.1f %8d %10.1f %10.1f" $stage $clock $wns $tns $failing $hold $shift_hold]
  }
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# parasitics of the routed metal
# The platform's rules give the wires, and the cuts keep the resistance that
# setRC.tcl gave them. Extraction drops the router's patches from the
# database, so it runs only after the database is written.
proc extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
