# Spoils a placed database in four ways that the floorplan check must catch:
# a tile map SRAM moved into the north strip, a register file turned to face
# east, two north pins swapped, and M7 supply straps doubled in width.
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [string match *tmap* $name] && !$moved} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$core xMin] [expr {[$core yMax] - 45 * $micron}]
    set moved 1
  }
  if {$master eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

set first [[lindex [[$block findBTerm "pix_in_data\[0\]"] getBPins] 0] getBoxes]
set second [[lindex [[$block findBTerm "pix_in_data\[1\]"] getBPins] 0] getBoxes]
set first_x [[lindex $first 0] xMin]
set second_x [[lindex $second 0] xMin]
place_pin -pin_name "pix_in_data\[0\]" -layer M5 -location [list [expr {($second_x + 12) / double($micron)}] [expr {[[$block getDieArea] yMax] / double($micron)}]] -force_to_die_boundary
place_pin -pin_name "pix_in_data\[1\]" -layer M5 -location [list [expr {($first_x + 12) / double($micron)}] [expr {[[$block getDieArea] yMax] / double($micron)}]] -force_to_die_boundary

set vdd [$block findNet VDD]
set widened [odb::dbSWire_create $vdd ROUTED]
foreach swire [$vdd getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
      odb::dbSBox_create $widened [$wire getTechLayer] [$wire xMax] [$wire yMin] [expr {[$wire xMax] + 2 * [$wire getDX]}] [$wire yMax] STRIPE
    }
  }
}

write_db $::env(OUT)
