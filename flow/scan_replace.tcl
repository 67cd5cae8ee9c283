set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: the port scan_en has no net"
}
set reset_ports {core_rst_n sample_rst_n hresetn}

# flip-flops and their twins
# the mux-D twin of DFFHQNxN is SDFHxN in the same threshold flavour, with
# the same CLK, D and QN. odb cannot swap masters whose pins differ, so each
# flop is rebuilt under its own name in its own place.
set swapped 0
set synchronizers 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]

  if {[string match DFFASRHQN* $master_name]} {
    set reset_net [[$inst findITerm RESETN] getNet]
    set reset_port ""
    if {$reset_net ne "NULL"} {
      foreach bterm [$reset_net getBTerms] {
        lappend reset_port [$bterm getName]
      }
    }
    if {[llength $reset_port] != 1 || [lindex $reset_port 0] ni $reset_ports} {
      error "scan_replace: $name has an asynchronous reset from '$reset_port', not from a reset pin"
    }
    incr synchronizers
    continue
  }

  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "scan_replace: $name is a $master_name, which has no scan twin here"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_$flavour for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {$swapped == 0} {
  error "scan_replace: no flip-flop was swapped"
}
puts "scan_replace: $swapped flip-flops swapped to mux-D scan, $synchronizers reset synchronizer flip-flops kept"
