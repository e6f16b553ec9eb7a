set project [file normalize [file dirname [info script]]/..]

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  stop "CORNER is $corner, not slow or fast"
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  stop "no database in ODB"
}
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set spef ""
foreach key [list SPEF_[string toupper $corner] SPEF] {
  if {$spef eq "" && [info exists ::env($key)] && $::env($key) ne ""} {
    set spef $::env($key)
  }
}
if {$spef ne "" && ![file exists $spef]} {
  stop "no SPEF $spef"
}
if {$spef eq "" && !$estimate} {
  stop "no SPEF given (SPEF or SPEF_[string toupper $corner]); ESTIMATE=1 estimates parasitics instead"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) $project/constraints
}

# VIEWS
# One corner per session, with the cell libraries of the three flavours in use. The kit also ships
# a later SIMPLE RVT FF view, which the flow does not read, so the earliest of each is taken.
set kit $::env(FLOW_HOME)/platforms/asap7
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
# The macros have a typical view only, which serves both corners.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(ODB)

# CONSTRAINTS AND PARASITICS
# Port delays do not move clock arrivals, so the SDC is read as before the tree, which spares the
# mean-arrival timing update. The derates are then removed, so that the figures describe the tree
# itself rather than its on-chip variation margin.
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF [file tail $spef]"
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set source "ESTIMATE from placement"
  } else {
    set source "ESTIMATE from global routes"
  }
}
sta::find_timing_cmd 1

# SINKS
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set macros {}
foreach master [dict keys $macro_masters] {
  lappend macros {*}[get_cells -filter "ref_name==$master"]
}

# Late arrival of the rising edge, in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / $count}]
  return [list $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

puts "Clock report, $corner corner ($suffix cells, typical macros), late arrival without derates, $source"
puts "Database [file tail $::env(ODB)], constraints [file tail $sdc]"
if {$spef eq ""} {
  puts "ESTIMATE: no extracted parasitics were read, so every figure below is an estimate"
}
set row "%-9s %-11s %7s %9s %9s %9s %9s"
puts [format $row clock sinks count min_ps mean_ps max_ps skew_ps]
set failures 0

foreach clock {clk_pix clk_ring} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "FAIL: $clock is not defined by [file tail $sdc]"
    incr failures
    continue
  }
  set registers {}
  set unreached 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $macro_masters [[[$pin instance] cell] name]]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      incr unreached
    } else {
      lappend registers $time
    }
  }

  # Macro clock pins are found on the clock network, because a write clock pin has no clock-to-output arc
  # and so is no register clock pin to the timer.
  set macro_pins {}
  foreach inst $macros {
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin] || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        incr unreached
      } else {
        lappend macro_pins [list [get_full_name $pin] $time]
      }
    }
  }
  set macro_times [lmap item $macro_pins {lindex $item 1}]

  puts [format $row $clock registers {*}[summary $registers]]
  puts [format $row $clock "macro pins" {*}[summary $macro_times]]
  puts [format $row $clock all {*}[summary [concat $registers $macro_times]]]
  if {[llength $registers] && [llength $macro_pins]} {
    set mean [lindex [summary $registers] 2]
    set worst ""
    foreach item $macro_pins {
      lassign $item name time
      if {$worst eq "" || abs($time - $mean) > abs([lindex $worst 1])} {
        set worst [list $name [expr {$time - $mean}]]
      }
    }
    puts [format "%-9s worst macro pin against the register mean: %+.1f ps at %s" $clock [lindex $worst 1] [lindex $worst 0]]
  }
  if {$unreached} {
    puts "FAIL: $clock has $unreached clock pins with no arrival"
    incr failures
  }
  if {![llength $registers]} {
    puts "FAIL: $clock has no register sinks"
    incr failures
  }
}

if {$failures} {
  exit 1
}
puts "Clock report: complete"
