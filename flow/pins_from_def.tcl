set source [open $::env(PIN_DEF)]
set pin_def [read $source]
close $source
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $pin_def -> pin_units] || $pin_units != $dbu} {
  error "$::env(PIN_DEF) is not in $dbu units a micron"
}
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $pin_def -> pin_section]} {
  error "$::env(PIN_DEF) has no PINS section"
}

# one rectangle on one layer, placed north, for each signal pin
set def_pins {}
foreach entry [split [string map {" ;\n" "\x01"} $pin_section\n] \x01] {
  if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match {*+ SPECIAL*} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$} \
        $entry -> layer_name left bottom right top x y]} {
    error "pin $name of $::env(PIN_DEF) is not one placed rectangle: $entry"
  }
  lappend def_pins [list $name $layer_name $left $bottom $right $top $x $y]
}

# A level with another outline moves the pins by its own procedure.
if {[info procs move_pins] ne ""} {
  set def_pins [move_pins $def_pins $pin_def]
}

set tech [ord::get_db_tech]
set copied 0
foreach pin $def_pins {
  lassign $pin name layer_name left bottom right top x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $::env(PIN_DEF) is not a port of this netlist"
  }
  if {[llength [$bterm getBPins]] > 0} {
    error "pin $name is given twice in $::env(PIN_DEF)"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
  $bpin setPlacementStatus PLACED
  incr copied
}
if {$copied != $signal_count} {
  error "$::env(PIN_DEF) places $copied pins, and the netlist has $signal_count signal ports"
}
puts "pins copied from $::env(PIN_DEF): $copied"
