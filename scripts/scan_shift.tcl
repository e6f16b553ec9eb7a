# VIEWS
# Typical libraries of every threshold voltage, read only for cell functions
set kit $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set work $::env(WORK)

# FLOP STATE FUNCTIONS
# OpenSTA gives the output functions (QN = IQN) but not the ff groups, so the
# next state, clock, clear and preset are read from the sequential Liberty text.
set flop_state {}
set file [open [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_2*.lib] 0]]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_\w+"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind state inverse]} {
    dict set flop_state $cell kind $kind
    dict set flop_state $cell state $state
    dict set flop_state $cell inverse $inverse
  } elseif {[regexp {^\s*(next_state|clocked_on|clear|preset|clear_preset_var1)\s*:\s*"?([^";]*)"?\s*;} $line -> field function]} {
    dict set flop_state $cell $field $function
  }
}
close $file

# LOGIC EVALUATION
array set expression_memo {}
proc to_expression {function} {
  global expression_memo
  if {![info exists expression_memo($function)]} {
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
    set expression_memo($function) [string map {* " && " + " || "} $expression]
  }
  return $expression_memo($function)
}

proc variables {function} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
}

# Value over every assignment of the unknown inputs: 0, 1, or X where it
# depends on them
proc evaluate {function known} {
  set expression [to_expression $function]
  set unknown {}
  foreach name [variables $function] {
    if {![dict exists $known $name] || [dict get $known $name] eq "X"} {
      lappend unknown $name
    }
  }
  set seen {}
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    array unset v
    dict for {name value} $known {
      set v($name) $value
    }
    set bit 0
    foreach name $unknown {
      set v($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    dict set seen [expr $expression] 1
  }
  return [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : "X"}]
}

# 0 when the input passes to the output unchanged, 1 when inverted, and ""
# when it does not steer the output for every value of the unknown inputs
proc steering {function input known} {
  set low  [evaluate $function [dict replace $known $input 0]]
  set high [evaluate $function [dict replace $known $input 1]]
  if {$low eq "X" || $high eq "X" || $low == $high} {
    return ""
  }
  return $low
}

proc liberty_function {inst pin} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return ""
  }
  set port [$cell find_liberty_port $pin]
  if {$port eq "NULL" || $port eq ""} {
    return ""
  }
  set function [$port function]
  return [expr {$function eq "NULL" ? "" : $function}]
}

proc family {master} {
  regsub {_ASAP7_75t_\w+$} $master {} name
  return $name
}

proc is_flop {inst} {
  return [dict exists $::flop_state [family [[$inst getMaster] getName]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_values {inst} {
  global constant
  set known {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set value X
      if {$net ne "NULL" && [dict exists $constant [$net getName]]} {
        set value [dict get $constant [$net getName]]
      }
      dict set known [[$iterm getMTerm] getName] $value
    }
  }
  return $known
}

# CONSTANTS IN THE SHIFT
# Propagated forward from the test ports and tie cells through every cell
# whose output they fix. The resets are released during the shift.
set constant {}
set queue {}
foreach {port value} {scan_en 1 test_mode 1 rst_pix_n 1 rst_ring_n 1} {
  set net [[$block findBTerm $port] getNet]
  dict set constant [$net getName] $value
  lappend queue $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set function [liberty_function $inst [[$iterm getMTerm] getName]]
      if {$function in {0 1}} {
        dict set constant [[$iterm getNet] getName] $function
        lappend queue [$iterm getNet]
      }
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [is_flop $inst]} {
      continue
    }
    set known [input_values $inst]
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      if {![$iterm isOutputSignal] || $output eq "NULL" || [dict exists $constant [$output getName]]} {
        continue
      }
      set function [liberty_function $inst [[$iterm getMTerm] getName]]
      if {$function eq ""} {
        continue
      }
      set value [evaluate $function $known]
      if {$value ne "X"} {
        dict set constant [$output getName] $value
        lappend queue $output
      }
    }
  }
}
puts "Scan trace: [dict size $constant] nets constant in the shift"

# CHAIN TRACE
# From the scan_out port back to a scan_in port. At a flop the path goes on
# through the one input that its next state follows, at any other cell through
# the one input that steers its output. Flops, other cells and inverting
# stages are counted on the way.
proc trace_chain {chain} {
  global flop_state
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set cells 0
  set inverting 0
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      return "broken: open input after $flops flops"
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        if {$port != $chain} {
          return "broken: reaches scan_in\[$port\] after $flops flops"
        }
        return [list $flops $inverting $cells]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "broken: undriven net [$net getName] after $flops flops"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      return "broken: loop through $name"
    }
    dict set visited $name 1
    set output [liberty_function $inst [[$driver getMTerm] getName]]
    if {$output eq ""} {
      return "broken: [[$inst getMaster] getName] $name has no function"
    }
    set known [input_values $inst]

    if {[is_flop $inst]} {
      set state [dict get $flop_state [family [[$inst getMaster] getName]]]
      if {[dict get $state kind] ne "ff"} {
        return "broken: latch $name"
      }
      foreach field {clear preset} {
        if {[dict exists $state $field] && [evaluate [dict get $state $field] $known] ne "0"} {
          return "broken: $field of $name not held off"
        }
      }
      set next [dict get $state next_state]
      set function [string map [list [dict get $state inverse] "!($next)" [dict get $state state] "($next)"] $output]
      incr flops
    } else {
      set function $output
      incr cells
    }

    set steered {}
    foreach input [variables $function] {
      set polarity [steering $function $input $known]
      if {$polarity ne ""} {
        lappend steered $input $polarity
      }
    }
    if {[llength $steered] != 2} {
      return "broken: [expr {[llength $steered] / 2}] inputs of $name steer its output after $flops flops"
    }
    lassign $steered input polarity
    incr inverting $polarity
    set net [[$inst findITerm $input] getNet]
  }
}

set trace [open $work/traced.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set result [trace_chain $chain]
  if {[llength $result] == 3 && [string is integer -strict [lindex $result 0]]} {
    lassign $result flops inverting cells
    puts $trace "chain $chain flops $flops inverting $inverting cells $cells"
    puts "Scan trace: chain $chain has $flops flops, $cells other cells and $inverting inverting stages"
  } else {
    puts $trace "chain $chain $result"
    puts "Scan trace: chain $chain $result"
  }
}
close $trace

# SIMULATION NETLIST
# The kit has simulation models for its RVT cells alone, so every other
# threshold voltage is mapped onto the RVT twin. Clock gates keep the project
# model, and every flop gets a model of its own below.
set cell_map {}
set flop_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $cell_map $master] || ![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
    continue
  }
  if {[is_flop $inst]} {
    dict set cell_map $master ${master}_sim
    dict set flop_masters $master [$inst getMaster]
  } else {
    dict set cell_map $master [family $master]_ASAP7_75t_R
  }
}

write_verilog $work/netlist.v
set source [open $work/netlist.v]
set target [open $work/sim_netlist.v w]
while {[gets $source line] >= 0} {
  if {[regexp {^ (\S+) (.*)$} $line -> type rest] && [dict exists $cell_map $type]} {
    set line " [dict get $cell_map $type] $rest"
  }
  puts $target $line
}
close $source
close $target

# FLOP MODELS
# flop_models.v is written from the Liberty ff group of each flop, with
# nonblocking updates, for Verilator: the kit's flop models are UDPs, which
# Verilator turns into blocking processes that race between flops on one
# clock edge. flop_wrappers.v keeps the kit model for Icarus and delays its
# outputs by 20 ps, so that in the zero-delay netlist a flop behind more clock
# buffers than its scan predecessor still captures the old value.
proc verilog_expression {function} {
  return [string map {* " && " + " || "} $function]
}

set models [open $work/flop_models.v w]
set wrappers [open $work/flop_wrappers.v w]
puts $wrappers "`timescale 1ns/1ps"
dict for {name master} $flop_masters {
  set state [dict get $flop_state [family $name]]
  if {[dict get $state kind] ne "ff" || ![regexp {^(!?)(\w+)$} [dict get $state clocked_on] -> clock_inverted clock]} {
    puts "Scan trace: no model for $name"
    exit 1
  }

  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  set ports [join [concat $outputs $inputs] ", "]
  set state_bit [dict get $state state]

  puts $models "module ${name}_sim ($ports);"
  puts $models "  output [join $outputs {, }];"
  puts $models "  input [join $inputs {, }];"
  puts $models "  reg $state_bit;"
  puts $models "  wire [dict get $state inverse] = !$state_bit;"
  set events [list "[expr {$clock_inverted eq {!} ? {negedge} : {posedge}}] $clock"]
  foreach field {clear preset} {
    if {[dict exists $state $field]} {
      puts $models "  wire $field = [verilog_expression [dict get $state $field]];"
      lappend events "posedge $field"
    }
  }
  puts $models "  always @([join $events { or }])"
  if {[dict exists $state clear] && [dict exists $state preset]} {
    set both [expr {[dict get $state clear_preset_var1] eq "H" ? "1'b1" : "1'b0"}]
    puts $models "    if (clear && preset) $state_bit <= $both;"
    puts $models "    else if (clear) $state_bit <= 1'b0;"
    puts $models "    else if (preset) $state_bit <= 1'b1;"
    puts $models "    else $state_bit <= [verilog_expression [dict get $state next_state]];"
  } elseif {[dict exists $state clear]} {
    puts $models "    if (clear) $state_bit <= 1'b0;"
    puts $models "    else $state_bit <= [verilog_expression [dict get $state next_state]];"
  } elseif {[dict exists $state preset]} {
    puts $models "    if (preset) $state_bit <= 1'b1;"
    puts $models "    else $state_bit <= [verilog_expression [dict get $state next_state]];"
  } else {
    puts $models "    $state_bit <= [verilog_expression [dict get $state next_state]];"
  }
  foreach output $outputs {
    set function [[[sta::find_liberty_cell $name] find_liberty_port $output] function]
    puts $models "  assign $output = [verilog_expression $function];"
  }
  puts $models "endmodule\n"

  puts $wrappers "module ${name}_sim ($ports);"
  puts $wrappers "  output [join $outputs {, }];"
  puts $wrappers "  input [join $inputs {, }];"
  set connections {}
  foreach output $outputs {
    puts $wrappers "  wire ${output}_model;"
    puts $wrappers "  assign #0.02 $output = ${output}_model;"
    lappend connections ".$output\(${output}_model\)"
  }
  foreach input $inputs {
    lappend connections ".$input\($input\)"
  }
  puts $wrappers "  [family $name]_ASAP7_75t_R model ([join $connections {, }]);"
  puts $wrappers "endmodule\n"
}
close $models
close $wrappers
puts "Scan trace: [dict size $flop_masters] flop types modelled"
