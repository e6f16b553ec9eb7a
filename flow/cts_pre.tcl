# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M7
# and mostly on M5 (19 ohm/um), so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins are taken off the gated clocks here
# and hung on the register tree once it is built.
global macro_clock_pins
set macro_clock_pins {}
set block [ord::get_db_block]
set clock_roots [lmap bterm [$block getBTerms] {
  expr {[$bterm getName] in {clk_pix clk_ring} ? [[$bterm getNet] getName] : [continue]}
}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_roots} {
      continue
    }
    lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off their clocks: [llength $macro_clock_pins]"
