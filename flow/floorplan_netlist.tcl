set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# views and netlist
source flow/read_views.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design prach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die is the core of core_width x core_height um with the margin on
# every side. Sets die_width and die_height, and makes the kit's tracks.
proc initialize_outline {margin core_width core_height} {
  global platform die_width die_height
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
}
