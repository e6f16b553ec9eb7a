source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_fix_in.odb 6_0_fix_in.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_fix_in.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set dont_use $::env(DONT_USE_CELLS)
set_dont_use $dont_use

# START OF THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Scan stitching after the flow's port buffering joined some scan ports
# straight to flops. Each signal port that meets a cell other than a buffer
# gets a buffer of its own.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_pix clk_ring}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  incr buffered
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set name port_buf_$buffered
  set buffer [odb::dbInst_create $block $port_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  puts "Port [$bterm getName]: buffer $name"
}

# SLOW CLOCK LEAVES
# The register pins of a few sparse leaves pass the 60 ps clock slew limit at
# the typical corner once extracted. In run fix-01 a pin read 71.4 ps at the
# slow corner and 64.3 ps at the typical one (a ratio of 1.11, not 1.2), and so
# stayed under the 72 ps threshold of the time. A leaf whose worst register pin
# passes 62 ps at the slow corner (about 56 ps at the typical one) gives its
# farther half to a second BUFx12f fed from the same net as its own buffer, so
# every register keeps its depth. On a branch net, which also feeds the next
# level's buffers, every register moves.
set leaf_split_ps 62
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set branches 0
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [$master getName]] && ![$master isBlock]} {
      lappend loads $iterm
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    } elseif {[$iterm isInputSignal]} {
      incr branches
    }
  }
  # The tree builder can hang a register on a branch net, among the next
  # level's buffers (layout-1.1-02: u_labeler/s0_flag read 67.8 ps at the slow
  # corner and 62.1 ps at the typical one there). Such registers all move to
  # the new buffer, which keeps them at the branch's depth.
  set branch_net [expr {$branches > 0 && [llength $loads] >= 1}]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $loads] < (2 - $branch_net) || $worst <= $leaf_split_ps} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set ranked {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend ranked [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}] $iterm]
  }
  set farther [expr {$branch_net ? [llength $loads] - 1 : [llength $loads] / 2 - 1}]
  set moved [lmap item [lrange [lsort -real -decreasing -index 0 $ranked] 0 $farther] {lindex $item 1}]
  set x 0
  set y 0
  foreach iterm $moved {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  incr split
  set name fix_clkbuf_$split
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  puts [format "Clock leaf %s (worst %.1f ps at the slow corner): %d of %d registers on %s" [$net getName] $worst [llength $moved] [llength $loads] $name]
}
puts "Clock leaves split: $split"
global_connect

# REPAIR
# Pin swaps, clones and buffer removal would change nets that keep their old
# wires, so the repair only sizes cells and adds buffers.
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_fix_in.spef
}
# In run fix-01, with margins of 5 ps (setup) and 3 ps (hold), sign-off read
# -0.6 ps and -0.9 ps after the full reroute, so the margins are now 12 and
# 6 ps.
repair_design -slew_margin 5 -verbose
repair_timing -setup -setup_margin 12 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 6 -verbose

# PLACEMENT
# Cells that the ECO did not touch are locked, so only new and resized cells
# move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO: [llength $changed] instances added or resized"

# ROUTING
# Rerouting only the changed nets, with their neighbours' wires kept, left a
# pin of an untouched cell without an access point (DRT-1231, twice). Every
# signal and clock wire is therefore rebuilt from the global route, whose
# guides change only for the changed nets.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/fix_maze.log \
  -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set report [open $::env(REPORTS_DIR)/6_fix_instances.txt w]
foreach inst $changed {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
