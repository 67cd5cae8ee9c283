# slow corner views
# A cell library goes first, as it sets the time unit (ps) that the
# constraints are written in. The memories' views are in ns and come last.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
source $::env(MEMORIES)
foreach lib $memory_libs_ss {
  read_liberty $lib
}
