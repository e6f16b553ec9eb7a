# Spoils a stitched database in two chains, which the scan shift simulation
# must fail by name: chain 7 gets the scan inputs of its flops 200 and 203
# swapped, so it runs three flops short and the three between close into a
# loop, and chain 12 is cut open at its flop 400.
read_db $::env(ODB)
set block [ord::get_db_block]

# Chain members from the chain report
set members {}
set chain ""
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  dict lappend members $chain [string trim $line]
}
close $file

proc scan_pin {chain index} {
  set name [lindex [dict get $::members $chain] $index]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [$inst findITerm SI]
}

# Swap in chain 7
set first [scan_pin 7 200]
set second [scan_pin 7 203]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Spoil: chain 7 scan inputs of flops 200 and 203 swapped"

# Cut in chain 12
[scan_pin 12 400] disconnect
puts "Spoil: chain 12 cut open at flop 400"

write_db $::env(OUT)
