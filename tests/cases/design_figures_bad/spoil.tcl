# Spoils copies of two databases for the design figures: three of every ten cells of the layout
# (ODB, written to OUT) turn SLVT, and the floorplan (START_ODB, written to OUT_START) gains
# unplaced buffers worth 3% of the core, as a netlist that grew after the core was sized would.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
      || ![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {[incr index] % 10 < 3 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "spoil: $swapped of $index cells turned SLVT"
odb::write_db $db $::env(OUT)

set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_ODB)
set block [[$start getChip] getBlock]
set buffer [$start findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set wanted [expr {0.03 * [$core dx] * [$core dy]}]
set added 0.0
for {set count 0} {$added < $wanted} {incr count} {
  odb::dbInst_create $block $buffer spoil_buffer_$count
  set added [expr {$added + double([$buffer getWidth]) * [$buffer getHeight]}]
}
puts "spoil: $count buffers added to the floorplan"
odb::write_db $start $::env(OUT_START)
