read_db $::env(IN)
set block [ord::get_db_block]

# SWAPS
# Each line names an instance, its cell in the signed-off database and its new
# cell. Every net on a swapped cell must keep its wires.
set list [open $::env(SWAPS)]
set swapped 0
while {[gets $list line] >= 0} {
  # Split on blanks, since a list parse would drop the backslashes of escaped names
  lassign [regexp -all -inline {\S+} $line] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 41 "$name is not a $old in the signed-off database"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 42 "$new is not a cell of the width of $old"
  }
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
      utl::error FLW 43 "net [$net getName] on $name lost its wires"
    }
  }
  incr swapped
}
close $list
puts "ECO: $swapped cells swapped"
write_db $::env(OUT)
