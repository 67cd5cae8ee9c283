set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_db $layout/route.odb
source flow/scenes.tcl

# fill
# The kit has no metal density rules, so fill is the rows' filler cells.
# Each gap takes the threshold flavour of its neighbours, so all three are
# offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# the router's check on the filled layout
file delete $layout/final_drc.rpt
drt::check_drc -output_file $layout/final_drc.rpt
if {![file exists $layout/final_drc.rpt]} {
  error "the router's check wrote no report"
}
set source [open $layout/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $source]]
close $source
puts "final layout: $markers router markers"

# database, DEF and netlist
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $layout/final.v

# timing on the extracted routes
extracted_parasitics $layout/final.spef
read_modes_again
timing_summary final $layout/final_timing.rpt
report_design_area
