set layout $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# this corner's cells alone
# With several corners loaded, a model of the fast corner takes the slow
# clock-to-output and hides hold misses at the level above.
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
  }
}
source $::env(MEMORIES)
foreach file [set memory_libs_$corner] {
  read_liberty $file
}
read_db $layout/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The shift session reads back what the func session of its corner wrote, so
# that both models of a corner see the same parasitics.
if {$mode eq "func"} {
  # The kit has one set of extraction rules, so the corners' files differ only
  # in their name.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/prach_$corner.spef

  # nets without metal
  # The extraction writes no net that has no wire, which leaves out the
  # unused outputs of some full adders. A net with its driver alone is added
  # with no capacitance, so that the level above finds every net of the
  # netlist annotated. A net with loads and no wire would be an open, and is
  # left out so that the read-back still shows it.
  proc spef_name {name} {
    regsub -all {([^A-Za-z0-9_])} $name {\\\1}
  }
  set spef [open $views/prach_$corner.spef a]
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength $iterms] != 1 || [llength [$net getBTerms]] != 0
        || [$net getWire] ne "NULL" || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    puts $spef "\n*D_NET [spef_name [$net getName]] 0\n*CONN\n*I [spef_name [$inst getName]]:[[$iterm getMTerm] getName] O *D [[$inst getMaster] getName]\n*END"
    incr added
  }
  close $spef
  puts "nets with a driver alone: $added"
}
read_spef $views/prach_$corner.spef

# constraints without the driving cell
# The model would count the input ports' driving cell into each of its
# arcs, and the level above adds its own driver, so a copy of the mode's
# constraints without that line times the model. Each session writes its
# own copies of every file in the folder, since the mode's file sources the
# others from its folder.
set model_sdc $views/model_sdc/${mode}_$corner
file mkdir $model_sdc
set mode_sdc $::env([string toupper $mode]_SDC)
set removed 0
foreach name [lmap file [glob [file dirname $mode_sdc]/*.sdc] {file tail $file}] {
  set source [open [file dirname $mode_sdc]/$name]
  set lines [split [read $source] \n]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr removed [expr {[llength $lines] - [llength $kept]}]
  set copy [open $model_sdc/$name w]
  puts -nonewline $copy [join $kept \n]
  close $copy
}
if {$removed == 0} {
  error "the $mode constraints have no set_driving_cell line to leave out"
}
set ::clock_tree_built 1
read_sdc $model_sdc/[file tail $mode_sdc]

# timing model
source tools/timing_model.tcl
set model [expr {$mode eq "func" ? "prach_$corner" : "prach_${mode}_$corner"}]
write_timing_model -library_name $model $views/$model.lib
report_checks -path_delay max -group_path_count 3 > $views/$model.rpt
report_checks -path_delay min -group_path_count 3 >> $views/$model.rpt
