set platform $::env(PLATFORM_DIR)

source $::env(MEMORIES)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$memory_lefs
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(PICTURE_UNITS) w]

proc microns {box} {
  global dbu
  format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set die [$block getDieArea]
puts $output "die\t[microns $die]"

# units by instance name
# Units are listed in data-flow order, and the first pattern that matches a
# name wins.
set units {
  {front ends}       {^sample\.}
  FIFOs              {^stream\\?\[}
  combiner           {^core\.combiner\.}
  {correlator lanes} {^core\.correlator\.g_lane}
  energy             {^core\.correlator\.(u_energy|g_buffer)}
  peak               {^core\.peak\.}
  report             {^core\.report\.}
  registers          {^registers\.}
}

# Synthesis names registers and a few other cells by their hierarchy and
# numbers the rest (_123_). Cells that the flow inserted later, such as
# repair and clock buffers, have a name without a hierarchy.
proc kind_of {name} {
  if {[regexp {^_\d+_$} $name]} {
    return numbered
  }
  if {[string first . $name] < 0} {
    return inserted
  }
  return named
}

proc unit_of {name} {
  foreach {unit pattern} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend logic $inst
  }
}

# units of numbered cells
# A numbered cell takes the unit of the nearest named cell or macro that
# its output reaches, searched backwards from all of them at once. The
# search passes through inserted cells, which count as other all the same.
foreach inst $logic {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set driver([$net getName]) $inst
      }
    }
  }
}

set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} && [kind_of $name] eq "named"} {
    set owner($name) [unit_of $name]
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit $owner([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![info exists driver([$net getName])]} {
        continue
      }
      set source $driver([$net getName])
      set source_name [$source getName]
      if {![info exists owner($source_name)]} {
        set owner($source_name) $unit
        lappend next $source
      }
    }
  }
  set frontier $next
}

# cells by unit
set counts {}
foreach {unit pattern} [concat $units {other {}}] {
  puts $output "unit\t$unit"
  dict set counts $unit 0
}
set unreached 0
foreach inst $logic {
  set name [$inst getName]
  if {[kind_of $name] eq "inserted"} {
    set unit other
  } elseif {[info exists owner($name)]} {
    set unit $owner($name)
  } else {
    set unit other
    incr unreached
  }
  dict incr counts $unit
  puts $output "cell\t$unit\t[microns [$inst getBBox]]"
}
puts "cells by unit"
dict for {unit count} $counts {
  if {$count == 0} {
    error "no cell found for unit $unit"
  }
  puts [format "  %-18s %6d" $unit $count]
}
puts [format "  %-18s %6d" total [llength $logic]]
puts "numbered cells that reach no named cell or macro, counted as other: $unreached"

# macros by master and name
# Energy buffer A is the one whose path above its banks sorts first.
set macro_groups {}
set buffers {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr macros
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[string match -nocase *replica* $name]} {
        dict lappend macro_groups {replica store} $inst
      } else {
        dict lappend macro_groups {sample store} $inst
      }
    }
    fakeram7_256x34 {
      if {![regexp {^(.*)\[\d+\\?\][^\[]*$} $name -> parent]} {
        error "energy buffer bank $name has no bank index"
      }
      dict lappend buffers $parent $inst
    }
  }
}
set parents [lsort -dictionary [dict keys $buffers]]
if {[llength $parents] != 2} {
  error "energy buffer banks under [llength $parents] paths, not 2: $parents"
}
dict set macro_groups {energy buffer A} [dict get $buffers [lindex $parents 0]]
dict set macro_groups {energy buffer B} [dict get $buffers [lindex $parents 1]]

set grouped 0
foreach {group size} {{sample store} 4 {replica store} 2 {energy buffer A} 8 {energy buffer B} 8} {
  set found 0
  if {[dict exists $macro_groups $group]} {
    set found [llength [dict get $macro_groups $group]]
  }
  if {$found != $size} {
    error "$group has $found macros, not $size"
  }
  foreach inst [dict get $macro_groups $group] {
    puts $output "macro\t$group\t[microns [$inst getBBox]]"
  }
  puts "$group: $size x [[[lindex [dict get $macro_groups $group] 0] getMaster] getName]"
  incr grouped $size
}
if {$grouped != $macros} {
  error "[expr {$macros - $grouped}] of $macros macros are in no group"
}

# keep-out
set keepouts 0
foreach blockage [$block getBlockages] {
  puts $output "keepout\t[microns [$blockage getBBox]]"
  puts "placement blockage at [join [microns [$blockage getBBox]]] um"
  incr keepouts
}
if {$keepouts == 0} {
  error "no placement blockage"
}

# pins by interface
# Each pin is given with the die edge nearest to it.
set die_left [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set interfaces {
  samples   {^smp_}
  AHB-Lite  {^h(addr|wdata|rdata|write|size|trans|sel|ready|readyout|resp|clk|resetn)\M}
  report    {^rpt_}
}
foreach {interface pattern} $interfaces {
  set edges {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set distances [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
      south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr edges $edge
    puts $output [format "pin\t%s\t%s\t%.3f\t%.3f" $interface $edge $x $y]
  }
  if {[dict size $edges] == 0} {
    error "no pin matches $pattern for $interface"
  }
  puts "$interface pins by edge: $edges"
}

# cells new against a start layout
# The start DEF is read into a database of its own and matched by instance
# name. Fillers, decaps and taps are left out, because the rows that a
# change touched are filled again under new names.
if {[info exists ::env(PICTURE_START_DEF)] && $::env(PICTURE_START_DEF) ne ""} {
  set start_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $start_db $lef
  }
  set start_block [[odb::read_def [$start_db getTech] $::env(PICTURE_START_DEF)] getBlock]

  set added 0
  set refilled 0
  foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] ne "NULL"} {
      continue
    }
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr refilled
      continue
    }
    puts $output "new\t[$inst getName]\t[microns [$inst getBBox]]"
    incr added
  }
  set removed 0
  foreach inst [$start_block getInsts] {
    if {[$block findInst [$inst getName]] eq "NULL" && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr removed
    }
  }
  puts "against $::env(PICTURE_START_DEF): $added cells new, $removed removed, $refilled new fillers and taps left out"
  if {$added == 0} {
    error "no cell is new against $::env(PICTURE_START_DEF)"
  }
}

close $output
