source [file join [file dirname [info script]] liberty.tcl]

if {![file exists $::env(ODB)]} {
  puts "FAIL views: $::env(ODB) does not exist"
  exit 1
}

if {[info exists ::env(SPEF)]} {
  suppress_message STA 1212
  foreach library [liberty_files $::env(CORNER)] {
    read_liberty $library
  }
}
read_db $::env(ODB)
write_verilog $::env(VERILOG)

if {[info exists ::env(SPEF)]} {
  source $::env(RC_FILE)
  if {[info exists ::env(CLOCK_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  }
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
puts "views of $::env(ODB) written"
