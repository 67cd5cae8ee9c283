# A constraint whose objects match nothing only warns in the timer, so the
# messages of read_sdc are read back and any such line stops the flow.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "$file has constraints that match nothing:\n[join $unmatched \n]"
  }
}

proc unconstrained_endpoints {} {
  tee -variable messages -quiet {check_setup -unconstrained_endpoints -verbose}
  set endpoints {}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint[^\n]*\n((?:  [^\n]*\n?)*)} $messages -> count list]} {
    set endpoints [lmap line [split [string trim $list] \n] {string trim $line}]
    if {[llength $endpoints] != $count} {
      error "unconstrained endpoints: read [llength $endpoints] of $count"
    }
  }
  return $endpoints
}

# every endpoint constrained
# Test ports and scan inputs are timed in shift only. Any other endpoint
# that func leaves open, or one that neither mode times, stops the flow.
# Shift replaces func here, so this comes last.
proc check_constrained {} {
  set func_open [unconstrained_endpoints]
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
  set shift_open [unconstrained_endpoints]
  set faults {}
  foreach endpoint $func_open {
    if {![string match scan_out* $endpoint] && ![string match */SI $endpoint]} {
      lappend faults "$endpoint (func)"
    } elseif {$endpoint in $shift_open} {
      lappend faults "$endpoint (func and shift)"
    }
  }
  puts "unconstrained endpoints: [llength $func_open] in func, [llength $shift_open] in shift"
  if {[llength $faults] > 0} {
    error "[llength $faults] unconstrained endpoints:\n[join [lrange $faults 0 49] \n]"
  }
}

# functional constraints
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
