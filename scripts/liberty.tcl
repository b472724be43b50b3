# Liberty files of one corner (SS or FF): the three threshold flavours of the flow, as the platform
# names them, and the SRAM views, which are typical only and serve both corners
proc liberty_files {corner} {
  set directory [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files {*}[glob -nocomplain $directory/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${version}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    lappend files $directory/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "no Liberty file $file"
    }
  }
  if {[llength $files] != 17} {
    error "found [llength $files] Liberty files for corner $corner, not 17"
  }
  return $files
}
