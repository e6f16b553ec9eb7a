# TOUCH-UP OF THE FIX STAGE ON THE EXTRACTED DATABASE
# The final report's hook for the fix stage (make fix). The fix stage repairs
# timing on the base's wires and then reroutes every signal wire from the
# global route, and the new wires move slack by several ps from what its
# repair saw: in run layout-1.1-02 an SRAM address pin read -0.5 ps of hold
# after a 6 ps margin, and a second pass read -8.8 ps of setup at SS after a
# 12 ps margin. Here the rerouted database, extracted as the final report
# extracts it, reads its parasitics for each corner, and cells are swapped between
# threshold-voltage flavours of the same cell and width, which keeps every
# wire and every pin:
#   setup: each endpoint under the setup margin has the LVT and RVT cells of
#   its worst path swapped to SLVT, where the cell's hold slack stays above
#   the hold margin;
#   hold: each endpoint under the hold margin has cells of its worst hold path,
#   from the endpoint back, swapped to the next slower flavour (SLVT to LVT,
#   LVT to RVT), where the cell's setup slack stays above the setup margin.
# Hold buffers, registers, clock gates, macros and the clock network keep
# their cells. The final report's extraction then finds the same wires.
source [file join [file dirname [info script]] final_pre.tcl]

set ::touch_setup_ps 3
set ::touch_hold_ps 2

# The parasitics come from flow/fix_extract.tcl, run beforehand in a session
# of its own; the swaps change no wire, so they stay valid.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_touch.spef
}
set_propagated_clock [all_clocks]

proc touch_flavour {master kind} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} { return NULL }
  if {$kind eq "setup"} {
    set to [dict get {SL "" L SL R SL} $vt]
  } else {
    set to [dict get {SL L L R R ""} $vt]
  }
  if {$to eq ""} { return NULL }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} { return NULL }
  return $other
}
proc touch_fixed {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [string match hold* [$inst getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc touch_object {name} {
  set pin [get_pins -quiet $name]
  return [expr {[llength $pin] ? $pin : [get_ports -quiet $name]}]
}
# The paths as names, read before any swap: a swap invalidates the timer's paths.
proc touch_paths {kind margin} {
  set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set found {}
  foreach path $paths {
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    lappend found [list [get_full_name [get_property $path endpoint]] [lreverse $pins]]
  }
  return $found
}
# The worst slack of the other kind at the cell's output pins.
proc touch_other_slack {inst kind} {
  set worst Inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [get_property $pin [expr {$kind eq "setup" ? "slack_min" : "slack_max"}]])}]
    }
  }
  return $worst
}
proc touch_round {kind margin other_margin} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set paths [touch_paths $kind $margin]
    set swapped 0
    foreach path $paths {
      lassign $path endpoint pins
      foreach pin $pins {
        set slack [get_property [touch_object $endpoint] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
        if {$slack >= $margin} { break }
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL" || [touch_fixed $inst]} { continue }
        set old [$inst getMaster]
        set new [touch_flavour $old $kind]
        if {$new eq "NULL"} { continue }
        $inst swapMaster $new
        if {[touch_other_slack $inst $kind] < $other_margin} {
          $inst swapMaster $old
          continue
        }
        puts "Touch-up ($kind): [$inst getName] [$old getName] [$new getName] (endpoint $endpoint)"
        incr swapped
      }
    }
    incr total $swapped
    puts "Touch-up ($kind), pass $pass: [llength $paths] endpoints under $margin ps, $swapped cells swapped"
    if {$swapped == 0} { break }
  }
  return $total
}
proc touch_report {what} {
  puts [format "Touch-up %s: worst setup %.2f ps, worst hold %.2f ps" $what \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

touch_report before
set touched [touch_round setup $::touch_setup_ps $::touch_hold_ps]
incr touched [touch_round hold $::touch_hold_ps $::touch_setup_ps]
touch_report "after $touched swaps"
