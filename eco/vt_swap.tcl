source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}

# The port delays follow the extracted clock arrival, so the SDC is read again
# once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before {}
set wired {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set wired [$inst getName] [connections $inst]
}
puts "ECO start at [get_property [get_clocks clk_pix] period] ps"
report_worst_slack -max
report_tns
report_worst_slack -min

# ROUND 1: THRESHOLD-VOLTAGE SWAPS
# A swap keeps the cell's footprint and pins, so placement and wires stay as
# they are. The resizer's swaps need the global router's incremental mode,
# which drops the wires of every net on a swapped cell, so this session only
# chooses the swaps and eco/apply_swaps.tcl makes them on the routed database.
global_route -start_incremental
# The resizer's last phase sizes cells up whatever the sequence says, so it is
# left out; a size change would move wires.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
report_worst_slack -max
report_tns
report_worst_slack -min

# Where the resizer's swaps leave an endpoint under the margin, every LVT or
# RVT cell on its worst path goes to the SLVT cell of the same name and width.
# Hold buffers keep their flavour, since they are there for their delay, and
# the clock network is frozen.
proc slvt_of {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} { return NULL }
  set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$slvt eq "NULL" || [$slvt getWidth] != [$master getWidth]} { return NULL }
  return $slvt
}
proc on_clock {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 5 -sort_by_slack]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL" || [string match hold* [$inst getName]] || [on_clock $inst]} { continue }
      set slvt [slvt_of [$inst getMaster]]
      if {$slvt eq "NULL"} { continue }
      $inst swapMaster $slvt
      incr swapped
    }
  }
  puts "path swaps, pass $pass: [llength $paths] endpoints under 5 ps, $swapped cells to SLVT"
  if {$swapped == 0} { break }
}
report_worst_slack -max
report_tns
report_worst_slack -min

# LOG
# Each changed instance with its old and new cell.
set changed 0
set log [open $::env(RESULTS_DIR)/eco_round1_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts $log "$name added $master"
    incr changed
  } elseif {[dict get $before $name] ne $master} {
    puts $log "$name [dict get $before $name] $master"
    incr changed
  }
}
close $log
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cells
  }
}
puts [format "ECO round 1: %d of %d instances changed (%.2f%%)" $changed $cells [expr {100.0 * $changed / $cells}]]
if {100.0 * $changed / $cells > 5.0} {
  utl::error FLW 31 "ECO round 1 changed more than 5% of the instances"
}
# The round must leave every wire valid: no cell may change its width or the
# net on any of its pins.
foreach inst [$block getInsts] {
  if {[dict get $wired [$inst getName]] ne [connections $inst]} {
    utl::error FLW 33 "[$inst getName] changed its connections; round 1 swaps threshold voltage only"
  }
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    set old [[ord::get_db] findMaster [dict get $before [$inst getName]]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 32 "[$inst getName] changed width; round 1 swaps threshold voltage only"
    }
  }
}
# The constraints go out as the timer holds them, with the port delays at the
# extracted clock arrival, for the final report and the hand-off.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
