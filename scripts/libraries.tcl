# Liberty files of one corner (SS, TT or FF) for a flat session
# the memories have typical views only, which serve every corner
proc corner_libraries { corner } {
  set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
  set kit $flow_home/platforms/asap7/lib/NLDM
  set sensor [dict get {SS ss TT tt FF ff} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
      SIMPLE 211120.lib.gz} {
      lappend files $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    lappend files $kit/$memory.lib
  }
  lappend files views/pm_sensor_$sensor.lib
  foreach file $files {
    if { ![file exists $file] } {
      error "no Liberty file $file"
    }
  }
  return $files
}
