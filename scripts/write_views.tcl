set project [file normalize [file dirname [info script]]/..]

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
foreach key {ODB SPEF OUT VIEW} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    stop "$key is not set"
  }
}
foreach key {ODB SPEF} {
  if {![file exists $::env($key)]} {
    stop "no file $::env($key) ($key)"
  }
}
set view $::env(VIEW)
if {$view ni {layout sdc lib}} {
  stop "VIEW is $view, not layout, sdc or lib"
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  stop "CORNER is $corner, not slow or fast"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$project/constraints"}]/$mode.sdc
if {![file exists $sdc]} {
  stop "no constraints for mode $mode ($sdc)"
}
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) $project/constraints
}
file mkdir $::env(OUT)
set kit $::env(FLOW_HOME)/platforms/asap7

# LAYOUT VIEWS
if {$view eq "layout"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/aegaeon_dgs.lef
  write_verilog $::env(OUT)/aegaeon_dgs.v
  write_verilog -include_pwr_gnd $::env(OUT)/aegaeon_dgs_pg.v
  exit 0
}

# TIMING VIEWS
# One corner and one mode a session: with both corners loaded, the fast view
# would get the slow corner's clock-to-output.
set suffix [dict get $corner_libs $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_*.lib*]]
    if {![llength $found]} {
      stop "no $group $flavour $suffix library"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The mode's constraints go out as the timer holds them, with the port delays
# at this layout's mean clock arrival.
if {$view eq "sdc"} {
  read_sdc $sdc
  write_sdc -no_timestamp $::env(OUT)/aegaeon_dgs_$mode.sdc
  puts "views: $mode constraints written"
  exit 0
}

# The Liberty model leaves out the SDC's driving cell, which it would
# otherwise count into every arc from an input.
proc set_driving_cell {args} {}
read_sdc $sdc
write_timing_model -library_name aegaeon_dgs_$corner $::env(OUT)/aegaeon_dgs_$corner.lib
puts "views: $corner model written"
