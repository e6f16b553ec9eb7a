# Spoils copies of the slow-corner views for the read-back. In pins/ the
# Liberty loses pix_in_valid and the LEF calls hdr_out_ready hdr_out_rdy; in
# arcs/ ring_in_sop keeps its pin but loses its timing groups.
proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The index of the brace that closes the first group opened at or after start.
proc group_end {text start} {
  set depth 0
  for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $at } }
    }
  }
  error "group at $start is not closed"
}

set views $::env(VIEWS)
set out $::env(OUT)
set lef [slurp $views/aegaeon_dgs.lef]
set lib [slurp $views/aegaeon_dgs_slow.lib]

# PINS
set start [string first {pin("pix_in_valid")} $lib]
if {$start < 0} {
  error "no pin pix_in_valid in the Liberty"
}
file mkdir $out/pins
spill $out/pins/aegaeon_dgs_slow.lib [string replace $lib $start [group_end $lib $start]]
if {![regsub -all {\mhdr_out_ready\M} $lef hdr_out_rdy renamed]} {
  error "no pin hdr_out_ready in the LEF"
}
spill $out/pins/aegaeon_dgs.lef $renamed
file copy -force $views/aegaeon_dgs_func.sdc $out/pins

# ARCS
set start [string first {pin("ring_in_sop")} $lib]
if {$start < 0} {
  error "no pin ring_in_sop in the Liberty"
}
set end [group_end $lib $start]
set pin [string range $lib $start $end]
set removed 0
while {[set at [string first "timing()" $pin]] >= 0} {
  set pin [string replace $pin $at [group_end $pin $at]]
  incr removed
}
if {!$removed} {
  error "ring_in_sop has no timing group"
}
file mkdir $out/arcs
spill $out/arcs/aegaeon_dgs_slow.lib [string replace $lib $start $end $pin]
file copy -force $views/aegaeon_dgs.lef $views/aegaeon_dgs_func.sdc $out/arcs
puts "spoil: pix_in_valid removed and hdr_out_ready renamed in $out/pins, $removed timing groups of ring_in_sop removed in $out/arcs"
