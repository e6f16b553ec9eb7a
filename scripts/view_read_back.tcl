proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# INPUTS
foreach key {VIEWS CORNER} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    stop "$key is not set"
  }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  stop "CORNER is $corner, not slow or fast"
}
set model $views/aegaeon_dgs_$corner.lib
foreach file [list $views/aegaeon_dgs.lef $model $views/aegaeon_dgs_func.sdc] {
  if {![file exists $file]} {
    stop "no view $file"
  }
}
set kit $::env(FLOW_HOME)/platforms/asap7
set library aegaeon_dgs_$corner

# ABSTRACT AND TIMING MODEL
read_lef [lindex [lsort [glob $kit/lef/asap7_tech_1x_*.lef]] 0]
read_lef $views/aegaeon_dgs.lef
read_liberty $model

# The constraints name BUFx4_ASAP7_75t_L as the driving cell of every input.
set suffix [dict get $corner_libs $corner]
read_lef [lindex [lsort [glob $kit/lef/asap7sc7p5t_28_L_1x_*.lef]] 0]
read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_*.lib*]] 0]

set master [[ord::get_db] findMaster aegaeon_dgs]
if {$master eq "NULL"} {
  stop "the abstract has no macro aegaeon_dgs"
}
if {![llength [get_lib_cells -quiet $library/aegaeon_dgs]]} {
  stop "the model has no cell $library/aegaeon_dgs"
}

# PINS
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}

# get_lib_pins lists a bus as well as its bits; only the bits are pins.
set lib_pins {}
foreach port [get_lib_pins $library/aegaeon_dgs/*] {
  dict set lib_pins [get_name $port] [get_property $port direction]
}
foreach name [dict keys $lib_pins] {
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    dict unset lib_pins $bus
  }
}

set matched 0
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    fail "LEF pin $name has no Liberty pin"
    continue
  }
  incr matched
  set lef_direction [dict get $lef_pins $name]
  set lib_direction [dict get $lib_pins $name]
  if {$name ni $supplies && $lef_direction ne $lib_direction} {
    fail "pin $name is $lef_direction in the LEF and $lib_direction in the Liberty"
  }
}
foreach name [lsort -dictionary [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    fail "Liberty pin $name is not in the LEF"
  }
}
puts "read-back: [dict size $lef_pins] LEF pins, [dict size $lib_pins] Liberty pins, $matched in both"
if {[llength $supplies]} {
  puts "read-back: supply pins [lsort $supplies] are ordinary inputs in the Liberty"
}
if {$failures} {
  stop "pins of the abstract and the model differ, so no wrapper is linked"
}

# WRAPPER
# Every pin of the abstract becomes a port of the same name, with buses kept
# whole, so that the block's own constraints apply to the wrapper unchanged.
set buses {}
set scalars {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus $index
  } else {
    lappend scalars $name
  }
}
set ports [concat $scalars [dict keys $buses]]
set declarations {}
foreach name $scalars {
  lappend declarations "  [dict get $lef_pins $name] $name;"
}
dict for {bus indices} $buses {
  set indices [lsort -integer $indices]
  if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
    stop "bus $bus has gaps in the abstract"
  }
  set direction [dict get $lef_pins "$bus\[[lindex $indices 0]\]"]
  lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
}
set wrapper $views/aegaeon_dgs_wrapper.v
set out [open $wrapper w]
puts $out "module aegaeon_dgs_wrapper ("
puts $out "  [join $ports ",\n  "]"
puts $out ");"
puts $out [join $declarations \n]
puts $out ""
puts $out "  aegaeon_dgs u_aegaeon_dgs ("
puts $out "    [join [lmap name $ports {string cat ".$name\($name\)"}] ",\n    "]"
puts $out "  );"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design aegaeon_dgs_wrapper

# CONSTRAINTS
# The mission-mode SDC times the ports from a register clock pin inside the
# block (-reference_pin) and derates the SRAM macros, and neither exists
# around a black box. Those port delays count from the clock port's edge
# instead, and the macro derates are dropped.
set file [open $views/aegaeon_dgs_func.sdc]
set text [read $file]
close $file
set references [regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
set derates [regsub -all -line {^set_timing_derate .*\[get_lib_cells .*$} $text {} text]
regsub -all -line {^current_design .*$} $text {} text
set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $text]
set held [lmap {line port} $held {set port}]
set sdc [file tempfile sdc_path .sdc]
puts $sdc $text
close $sdc
read_sdc $sdc_path
file delete $sdc_path
puts "read-back: $references port delays without their reference pin, $derates macro derates dropped"
puts "read-back: held by case analysis: [lsort $held]"

# TIMING ARCS
set arcs {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_aegaeon_dgs]]] {
  set from [get_name [get_property $edge from_pin]]
  set to [get_name [get_property $edge to_pin]]
  if {$from ne $to} {
    dict incr arcs $from
    dict incr arcs $to
  }
}
set without {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $arcs $name] && $name ni $supplies && $name ni $held} {
    lappend without $name
  }
}
set exempt {}
foreach name [concat $held $supplies] {
  if {![dict exists $arcs $name]} {
    lappend exempt $name
  }
}
puts "read-back: [dict size $arcs] pins with timing arcs, none on [lsort $exempt]"
if {![dict size $arcs]} {
  fail "the model has no timing arcs"
}
foreach name $without {
  fail "data pin $name has no timing arc"
}

# PATHS THROUGH THE BLOCK
puts "read-back: port slacks leave out the block's clock insertion, so input hold is short by about that much"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 2
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 2

set report [file tempfile report_path .txt]
close $report
check_setup -unconstrained_endpoints -verbose > $report_path
set report [open $report_path]
set text [read $report]
close $report
file delete $report_path
puts -nonewline $text
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
puts "read-back: $unconstrained unconstrained endpoints"

if {$failures} {
  stop "$failures read-back checks failed at the $corner corner"
}
puts "read-back: views read back at the $corner corner"
