# SCAN ENABLE TREE
# Timing-driven global placement buffers scan_en, about 12,900 SE pins, clock
# gate test enables and scan multiplexers, as a chain some 30 buffers deep.
# Its buffers are removed here and the net is rebuilt as a balanced tree: the
# pins are cut into clusters by repeated halving of their bounding box, a
# buffer goes to the centre of each cluster, and the buffers are clustered in
# turn until the port buffer can drive the top level. Detailed placement
# legalises the buffers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set leaf_fanout 32
set branch_fanout 12
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc scan_enable_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y iterm} cut into the given number of clusters of nearly equal
# size, each time across the longer side of their bounding box
proc scan_enable_clusters {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set split [expr {int(round(double([llength $items]) * $first_groups / $groups))}]
  return [concat \
    [scan_enable_clusters [lrange $items 0 [expr {$split - 1}]] $first_groups] \
    [scan_enable_clusters [lrange $items $split end] [expr {$groups - $first_groups}]]]
}

# Macro outlines with their halo, and the core, in database units
set keep_outs {}
set halo [expr {2 * $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]

# A cluster centre that falls on a macro moves to the nearest edge of its halo.
proc scan_enable_site {x y keep_outs core} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - 1))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 1))}]
  return [list $x $y]
}

# Root net: the port buffer's output when the port has one
set root [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm Y] getNet]
  }
}

# Sinks behind the placer's buffers
set items {}
set removed 0
set dead_nets {}
set frontier [list $root]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend items [list {*}[scan_enable_centre [$inst getBBox]] $iterm]
      }
    }
    if {$net ne $root} {
      lappend dead_nets $net
    }
  }
  set frontier $next
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}
set sinks [llength $items]
if {$sinks < 2 * $leaf_fanout} {
  utl::error FLW 30 "scan_en reaches only $sinks pins from [$root getName]: no tree to build"
}

# LEVELS
# Leaf buffers first, then branches until the root drives at most one
# branch cluster. Every sink ends at the same depth.
set level 0
set fanout $leaf_fanout
set master $leaf_master
set trunk_nets {}
set trunk_buffers {}
while {[llength $items] > $branch_fanout} {
  incr level
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set next {}
  set index 0
  foreach cluster [scan_enable_clusters $items $groups] {
    incr index
    set x 0.0
    set y 0.0
    foreach item $cluster {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {int($x / [llength $cluster])}]
    set y [expr {int($y / [llength $cluster])}]
    lassign [scan_enable_site $x $y $keep_outs $core] x y
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    if {$level > 1} {
      lappend trunk_nets $net
      lappend trunk_buffers $buffer
    }
    lappend next [list $x $y [$buffer findITerm A]]
  }
  puts [format "Scan enable tree level %d: %d buffers (%s), at most %d loads each" \
          $level $groups [$master getName] $fanout]
  set items $next
  set fanout $branch_fanout
  set master $branch_master
}
foreach item $items {
  [lindex $item 2] connect $root
}
lappend trunk_nets $root

# Repair must neither rebuffer the trunk nor resize its buffers, so that the
# tree keeps its depth. Leaf nets stay free for hold repair. global_connect
# passes over cells marked so, which therefore get their supplies first.
global_connect
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
foreach buffer $trunk_buffers {
  $buffer setDoNotTouch 1
}
puts "Scan enable tree: $removed placement buffers removed, $sinks pins, $level levels below [$root getName], root fanout [llength $items]"
