# buffers at the input pins
# Repair can leave an input port on a long net to its first cell (110 um
# from scan_in[4] in K3), and the port's timing model then prices that net
# apart from the flat timing by more than the views check allows. Each
# input port with a load further than PORT_BUFFER_UM from its pin gets a
# buffer at the pin, so that the long wire lies inside the block. Clock
# ports are left to their trees.
set port_block [ord::get_db_block]
set port_limit [expr {$::env(PORT_BUFFER_UM) * [$port_block getDbUnitsPerMicron]}]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_core [$port_block getCoreArea]
set port_buffered {}
foreach bterm [$port_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $name in {core_clk sample_clk hclk}} {
    continue
  }
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [$net getITerms]
  set far 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $port_limit} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }

  set index [llength $port_buffered]
  set buffer [odb::dbInst_create $port_block $port_master port_buffer_$index]
  set inner [odb::dbNet_create $port_block port_buffer_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner

  # next to the pin, inside the core; legalization follows
  set x [expr {min(max($pin_x, [$port_core xMin]), [$port_core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($pin_y, [$port_core yMin]), [$port_core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffered $name
}
global_connect
if {[llength $port_buffered] > 0} {
  set_dont_touch [get_cells port_buffer_*]
}
puts "port buffers: [llength $port_buffered] ([join $port_buffered {, }])"
