# cells of one corner, then the memories' views, which are typical only
proc read_corner_libraries {corner} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
    }
  }
  uplevel #0 [list source $::env(MEMORIES)]
  foreach file [set ::memory_libs_$corner] {
    read_liberty $file
  }
}
