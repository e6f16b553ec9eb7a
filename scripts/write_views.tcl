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
if {$view ni {layout sdc lib timing}} {
  stop "VIEW is $view, not layout, sdc, lib or timing"
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [dict create slow SS typical TT fast FF]
if {![dict exists $corner_libs $corner]} {
  stop "CORNER is $corner, not slow, typical or fast"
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
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_*.lib*]]
    if {![llength $found]} {
      stop "no $group $flavour $suffix library"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $kit/lib/NLDM/$macro.lib
}

# The kit's clock gates make GCLK conditional on ENA and SE, and under the
# scan modes' constants OpenSTA turns the rising CLK to GCLK arc off, so no
# gated register sees a clock edge. The sign-off run reads mended copies
# of those libraries, kept under its own folder at the kit's path
# (LIBERTY_COPIES), and a copy found there is read in place of the original.
foreach library $libraries {
  set copy [expr {[info exists ::env(LIBERTY_COPIES)] ? "$::env(LIBERTY_COPIES)[file normalize $library]" : ""}]
  if {$copy ne "" && [file exists $copy]} {
    puts "views: $copy in place of $library"
    set library $copy
  }
  read_liberty $library
}
read_db $::env(ODB)

# Some net names from synthesis hold a '/', so the sign-off extraction writes
# '|' as its hierarchy divider. read_spef splits names at the session's
# divider, which is set to the file's for the read.
set spef [open $::env(SPEF)]
set divider /
while {[gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1

# The mode's constraints go out as the timer holds them, with the port delays
# at this layout's mean clock arrival.
if {$view eq "sdc"} {
  read_sdc $sdc
  write_sdc -no_timestamp $::env(OUT)/aegaeon_dgs_$mode.sdc
  puts "views: $mode constraints written"
  exit 0
}

# Timing reports read the sign-off run's parasitics of this corner (SPEF), and
# the figures file holds the slacks in ns for the summary.
if {$view eq "timing"} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  file mkdir $::env(OUT)/timing
  set name ${mode}_$suffix
  set report $::env(OUT)/timing/$name.rpt

  report_parasitic_annotation > $report
  report_worst_slack -max -digits 4 >> $report
  report_tns -max -digits 4 >> $report
  report_worst_slack -min -digits 4 >> $report
  report_tns -min -digits 4 >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 >> $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 >> $report

  set to_ns [expr {[sta::time_ui_sta 1] * 1e9}]
  set figures [open $::env(OUT)/timing/$name.figures w]
  puts $figures "setup_wns_ns [format %.6f [expr {[sta::worst_slack -max] * $to_ns}]]"
  puts $figures "setup_tns_ns [format %.6f [expr {[sta::total_negative_slack -max] * $to_ns}]]"
  puts $figures "hold_wns_ns [format %.6f [expr {[sta::worst_slack -min] * $to_ns}]]"
  puts $figures "hold_tns_ns [format %.6f [expr {[sta::total_negative_slack -min] * $to_ns}]]"
  close $figures
  puts "views: $mode timing at $suffix written"
  exit 0
}

# The Liberty model leaves out the SDC's driving cell, which it would
# otherwise count into every arc from an input.
proc set_driving_cell {args} {}
read_sdc $sdc
write_timing_model -library_name aegaeon_dgs_$corner $::env(OUT)/aegaeon_dgs_$corner.lib
puts "views: $corner model written"
