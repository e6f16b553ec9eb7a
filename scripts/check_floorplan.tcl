# FLOORPLAN AND SCAN CHECK
# Holds the placed database (ODB) and the flow's settings (flow/config.mk) to
# the floorplan of the plan: starting utilization, macro band and orientation,
# keep-outs, pin sides and order, routing layers and scan chains.
set project [file normalize [file dirname [info script]]/..]
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings
set settings {}
foreach file [glob $project/flow/*.mk] {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
}
foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $expected} {
    fail "flow setting $key is [expr {[dict exists $settings $key] ? [dict get $settings $key] : {unset}}], not $expected"
  }
}
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key] || [dict get $settings $key] < 2} {
    fail "flow setting $key must be at least 2 um"
  }
}

# UTILIZATION AT FLOORPLAN
# Cells and macros over the core, from the floorplan database beside this one.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set floorplan_db [file join [file dirname $::env(ODB)] 2_1_floorplan.odb]
if {![file exists $floorplan_db]} {
  fail "no floorplan database $floorplan_db"
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set used 0.0
  foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "Utilization at floorplan: %.2f%% of %.1f um2" $utilization $core_area]
  if {abs($utilization - 54.0) > 1.0} {
    fail [format "utilization at floorplan is %.2f%%, not 54%% within 1 point" $utilization]
  }
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 0.5) > 0.01} {
  fail [format "core aspect is %.3f, not 0.5 (long edge north)" $aspect]
}

# MACROS
# Roles by master and name; the pins of every macro are on its west edge when
# unturned (R0), so MY puts them east.
set roles {
  fakeram_256x64     tmap    4
  fakeram_256x64     ctab    3
  fakeram_256x64     row_buf 1
  fakeregfile_64x64  eqt     1
  fakeregfile_128x64 acc     4
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {master fragment count} $roles {
  set found [llength [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master && [string match *$fragment* [$inst getName]] ? $inst : [continue]}}]]
  if {$found != $count} {
    fail "$count $master macros named *$fragment* expected, $found found"
  }
}
if {[llength $macros] != 13} {
  fail "13 macros expected, [llength $macros] found"
}

set north_strip [expr {[$core yMax] - round(35.0 * $micron)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$box yMax] > $north_strip} {
    fail "macro $name reaches into the north strip"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }

  # Orientation and the channel in front of the pins
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient; only R0 and MY keep its pins upright"
    continue
  }
  set channel [expr {[string match fakeram* $master] ? 10.0 : 8.0}]
  if {[string match fakeregfile* $master] && $orient ne "R0"} {
    fail "register file $name is $orient; its pins must face west, toward the logic"
  }
  if {$orient eq "R0"} {
    set face [$box xMin]
    set reach [expr {$face - round($channel * $micron)}]
  } else {
    set face [$box xMax]
    set reach [expr {$face + round($channel * $micron)}]
  }
  if {$reach < [$core xMin] || $reach > [$core xMax]} {
    fail "pins of macro $name face the core edge"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other eq $inst || [$them yMax] <= [$box yMin] || [$them yMin] >= [$box yMax]} {
      continue
    }
    if {($orient eq "R0" && [$them xMax] > $reach && [$them xMax] <= $face) ||
        ($orient eq "MY" && [$them xMin] < $reach && [$them xMin] >= $face)} {
      fail "macro [$other getName] lies within $channel um of the pins of $name"
    }
  }
}

# South band: eight SRAMs on the south core edge in four facing pairs, tile map
# first from the west.
set band [lsort -integer -index 1 [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [list $inst [[$inst getBBox] xMin]] : [continue]}}]]
set expected_order {tmap tmap tmap tmap ctab ctab ctab row_buf}
foreach item $band fragment $expected_order {
  set inst [lindex $item 0]
  if {$inst eq "" || ![string match *$fragment* [$inst getName]]} {
    fail "south band order: [expr {$inst eq {} ? {missing} : [$inst getName]}] where *$fragment* belongs"
  }
}
foreach item $band position {0 1 2 3 4 5 6 7} {
  set inst [lindex $item 0]
  if {$inst eq ""} {
    continue
  }
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    fail "SRAM [$inst getName] is not on the south core edge"
  }
  set wanted [expr {$position % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    fail "SRAM [$inst getName] is [$inst getOrient], not $wanted as its place in the pair needs"
  }
}
if {[llength $band] && [[[lindex $band 0 0] getBBox] xMin] != [$core xMin]} {
  fail "the south band does not start on the west core edge"
}

# KEEP-OUTS
# No row may come closer to a macro than the halo.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron) - 1}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron) - 1}]
foreach inst $macros {
  set them [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$them xMax] + $halo_x && [$them xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$them yMax] + $halo_y && [$them yMin] - $halo_y < [$box yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders rows enter the halo of [$inst getName]"
  }
}

# PINS
# North, west to east, and west, north to south, as the interface gives them.
proc bits {name first last} {
  set result {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}
set north [concat \
  [bits pix_in_data 0 11] [bits pix_in_data 48 59] [bits pix_in_data 96 107] [bits hdr_out_data 0 19] \
  [bits pix_in_data 12 23] [bits pix_in_data 60 71] [bits pix_in_data 108 119] [bits hdr_out_data 20 39] \
  pix_in_valid pix_in_ready pix_in_sof pix_in_eol pix_in_pass hdr_out_valid hdr_out_ready hdr_out_sof hdr_out_eol \
  [bits pix_in_data 24 35] [bits pix_in_data 72 83] [bits pix_in_data 120 131] [bits hdr_out_data 40 59] \
  [bits pix_in_data 36 47] [bits pix_in_data 84 95] [bits pix_in_data 132 143] [bits hdr_out_data 60 79]]
set west [concat ring_in_valid ring_in_sop [bits ring_in_data 0 31] ring_out_valid ring_out_sop [bits ring_out_data 0 31] \
  rst_ring_n clk_ring clk_pix rst_pix_n test_mode scan_en [bits scan_in 0 15] [bits scan_out 0 15]]
if {[llength $north] != 233 || [llength $west] != 106} {
  fail "pin lists hold [llength $north] north and [llength $west] west pins"
}

set die [$block getDieArea]
set sides {north {} west {} south {} east {} none {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    dict lappend sides none [$bterm getName]
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "pin [$bterm getName] is on $layer, outside M2 to M7"
  }
  if {[$box yMax] == [$die yMax]} {
    dict lappend sides north [list [$bterm getName] [$box xMin]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend sides west [list [$bterm getName] [expr {-[$box yMin]}]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend sides south [$bterm getName]
  } else {
    dict lappend sides east [$bterm getName]
  }
}
foreach side {south east none} {
  if {[llength [dict get $sides $side]]} {
    fail "pins on the $side side: [lrange [dict get $sides $side] 0 9]"
  }
}
foreach side {north west} {
  set placed [lmap item [lsort -integer -index 1 [dict get $sides $side]] {lindex $item 0}]
  if {$placed ne [set $side]} {
    set index 0
    while {[lindex $placed $index] eq [lindex [set $side] $index]} {
      incr index
    }
    fail "$side pin order differs at position $index: [lindex $placed $index] where [lindex [set $side] $index] belongs"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7; only supply nets may use M8 and M9.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getRoutingLevel] > 7} {
        fail "signal net [$net getName] has a special wire on [[$wire getTechLayer] getName]"
      }
    }
  }
}
# M7 carries the grid's north-south mesh as well as signals. Its straps may
# take at most 12% of the layer over the core.
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
set m7_area 0.0
foreach net {VDD VSS} {
  set layers {}
  set pins_on {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        dict incr layers $layer
        if {$layer eq "M7"} {
          set m7_area [expr {$m7_area + double([$wire getDX]) * [$wire getDY]}]
        }
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins_on [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pins_on] ne "M9"} {
    fail "$net pins are on [lsort -unique $pins_on], not M9"
  }
}
set m7_share [expr {100.0 * $m7_area / $core_area}]
puts [format "Supply straps on M7: %.1f%% of the core" $m7_share]
if {$m7_share > 12.0} {
  fail [format "supply straps take %.1f%% of M7 over the core, more than 12%%" $m7_share]
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through buffers, scan flops
# and the port flops' multiplexers.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The next scan element fed by a net, and the net that leaves it: an SI pin
# through buffers and inverters, else a port flop behind its multiplexer
proc next_stage {net port} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list "" ""]
      }
    }
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst [[$inst findITerm QN] getNet]]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  foreach current $nets {
    foreach iterm [loads_of $current] {
      set next [output_net [$iterm getInst]]
      for {set depth 0} {$depth < 3 && $next ne "NULL"} {incr depth} {
        set onward "NULL"
        foreach load [loads_of $next] {
          set inst [$load getInst]
          if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            return [list $inst [[$inst findITerm QN] getNet]]
          }
          if {[llength [loads_of $next]] == 1} {
            set onward [output_net $inst]
          }
        }
        set next $onward
      }
    }
  }
  return [list "?" ""]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $net ne ""} {
    lassign [next_stage $net "scan_out\[$chain\]"] inst net
    if {$inst eq ""} {
      break
    }
    if {$inst eq "?"} {
      fail "chain $chain breaks after $length flops"
      break
    }
    incr length
  }
  lappend lengths $length
  incr on_chains $length
}
puts "Scan chain lengths: $lengths"
set pixel_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths] > 1} {
  fail "chains 0 to 14 differ by more than one flop"
}
if {$on_chains < $scan_flops} {
  fail "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
