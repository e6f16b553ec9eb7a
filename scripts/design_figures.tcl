set failures 0

proc fail_on {verdict} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  return $verdict
}

proc line {figure value verdict limit detail} {
  puts [format "%-26s %9s  %-6s %-24s %s" $figure $value $verdict $limit $detail]
}

# Fillers, decaps (both CORE SPACER in the kit's LEF), well taps, end caps and antenna cells are
# physical only, so they count neither as cells nor in the cell area.
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

# Cells, SLVT cells, cell area, macro area and core area of one database, in um2
proc measure {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set area_unit [expr {double($micron) * $micron}]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $area_unit}]
  return [list $cells $slvt $cell_area $macro_area $core_area]
}

# DATABASES
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL: no database in ODB"
  exit 1
}
set layout_db $::env(ODB)
if {[info exists ::env(START_ODB)]} {
  set start_db $::env(START_ODB)
} else {
  set start_db [file join [file dirname $layout_db] 2_1_floorplan.odb]
}
if {![file exists $start_db]} {
  puts "FAIL: no start database $start_db"
  exit 1
}
lassign [measure $start_db] start_cells start_slvt start_cell_area start_macro_area start_core_area
lassign [measure $layout_db] cells slvt cell_area macro_area core_area
if {!$cells || !$start_cells} {
  puts "FAIL: no standard cells in [expr {$cells ? $start_db : $layout_db}]"
  exit 1
}

line figure value result limit source

# SLVT SHARE
set share [expr {100.0 * $slvt / $cells}]
line "SLVT share" [format %.2f%% $share] [fail_on [expr {$share <= 28.0 ? "PASS" : "FAIL"}]] "at most 28%" \
  "$slvt of $cells cells, [file tail $layout_db]"

# UTILIZATION
# The starting target counts cells and macros over the core, as the plan's floorplan section sizes
# the core. The figures of the database in ODB (the final one at sign-off) have no limit of their own.
set start_use [expr {100.0 * ($start_cell_area + $start_macro_area) / $start_core_area}]
line "Start utilization" [format %.2f%% $start_use] [fail_on [expr {abs($start_use - 54.0) <= 1.0 ? "PASS" : "FAIL"}]] \
  "54% within 1 point" [format "cells and macros over %.1f um2 of core, %s" $start_core_area [file tail $start_db]]
set start_cell_use [expr {100.0 * $start_cell_area / ($start_core_area - $start_macro_area)}]
line "Start cell utilization" [format %.2f%% $start_cell_use] INFO "none" \
  [format "%.1f um2 of cells over the core less %.1f um2 of macros" $start_cell_area $start_macro_area]

set use [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
line "Utilization" [format %.2f%% $use] INFO "none" \
  [format "cells and macros over %.1f um2 of core, %s" $core_area [file tail $layout_db]]
set cell_use [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
line "Cell utilization" [format %.2f%% $cell_use] INFO "none" \
  [format "%.1f um2 of cells over the core less %.1f um2 of macros" $cell_area $macro_area]

if {$failures} {
  puts "Design figures: $failures failed"
  exit 1
}
puts "Design figures: passed"
