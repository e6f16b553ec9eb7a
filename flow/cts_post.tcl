# MACRO CLOCK PINS
# Each macro gets a BUFx12f of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer of its gated clock. The macro is then
# clocked at the depth of the registers around it, and its pins no longer
# stretch a register leaf net (cts-grt-03).
global macro_clock_pins
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Drivers of the nets below a clock net that reach a register
proc clock_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves [driver_of $net]
      }
    }
    set frontier $next
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A BUFx12f beside the leaf buffer, fed from the same net, that takes over
# the given load pins at (x, y)
proc parallel_buffer {leaf_buffer loads x y name} {
  set block [ord::get_db_block]
  set input_net [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $::clock_buffer $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

set macros {}
foreach pin $macro_clock_pins {
  lassign $pin inst_name mterm_name root_name
  dict lappend macros [list $inst_name $root_name] $mterm_name
}
set count 0
dict for {key mterm_names} $macros {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set iterms [lmap mterm_name $mterm_names {$inst findITerm $mterm_name}]
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  set nearest ""
  set distance Inf
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    if {![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre [[$leaf getInst] getBBox]] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 20 "No leaf buffer of $root_name found for $inst_name"
  }
  incr count
  parallel_buffer [$nearest getInst] $iterms $x $y macro_clkbuf_$count
  puts [format "Macro clock %s (%s) on macro_clkbuf_%d, fed beside %s, %.1f um away" $inst_name \
          [join $mterm_names " "] $count [[$nearest getInst] getName] [expr {$distance / double($micron)}]]
}

# CONSTRAINTS AT THE TREE
# Port delays count from the mean clock arrival at the registers, which is
# known only now. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# SLOW LEAVES
# A leaf net whose register clock pins pass 60 ps at the slow corner gives
# its farther half to a second buffer fed from the same net as its own, so
# every register keeps the depth of its neighbours.
set leaf_slew_limit 60
set split 0
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set split_this_pass 0
  set roots [lmap clock {clk_pix clk_ring} {$block findNet $clock}]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  foreach root $roots {
    foreach leaf [clock_leaves $root] {
      if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        continue
      }
      set net [$leaf getNet]
      set loads {}
      set slow 0
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[is_buffer [$iterm getInst]]} {
          continue
        }
        lappend loads $iterm
        if {[get_property $pin slew_max] > $leaf_slew_limit} {
          incr slow
        }
      }
      if {!$slow || [llength $loads] < 2} {
        continue
      }
      lassign [centre [[$leaf getInst] getBBox]] driver_x driver_y
      set ranked [lmap iterm $loads {
        lassign [centre [$iterm getBBox]] x y
        list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
      }]
      set ranked [lsort -real -decreasing -index 0 $ranked]
      set moved [lmap item [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $item 1}]
      set x 0.0
      set y 0.0
      foreach iterm $moved {
        lassign [centre [$iterm getBBox]] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      incr split
      incr split_this_pass
      parallel_buffer [$leaf getInst] $moved [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}] leaf_clkbuf_$split
    }
  }
  puts "Slow leaves, pass $pass: $split_this_pass split"
  if {!$split_this_pass} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

set timing_report $::env(REPORTS_DIR)/4_cts_timing.txt
source [file dirname [info script]]/stage_timing.tcl
