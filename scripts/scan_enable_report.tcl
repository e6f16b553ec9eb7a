source [file dirname [info script]]/read_views.tcl
set block [ord::get_db_block]

# Once the tree is built, which its clkbuf cells show, clocks are propagated
# and port delays count from the mean clock arrival, as in the flow. The port
# then holds no arrival of its own, so insertion delay is measured in a
# session of its own with ideal clocks (MEASURE=tree) and slack in another
# (MEASURE=slack).
set ::clock_tree_built [expr {$::env(MEASURE) eq "slack" && [llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set port [get_ports scan_en]

if {$::env(MEASURE) eq "slack"} {
  puts "Clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
  foreach {side label} {max setup min hold} {
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts "FAIL: no $label path from scan_en"
      exit 1
    }
    puts [format "Worst %s slack from scan_en: %.1f ps at %s" $label \
            [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
  }
  exit 0
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# TREE FROM THE PORT
# Depth counts the buffers between the port and a pin.
set depth_of {}
set buffers 0
set widest 0
set frontier [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $frontier]} {
  set next {}
  foreach {net depth} $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet] [expr {$depth + 1}]
      } else {
        dict set depth_of "[$inst getName]/[[$iterm getMTerm] getName]" $depth
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
}

set sinks [dict size $depth_of]
if {!$sinks} {
  puts "FAIL: scan_en reaches no pin"
  exit 1
}
set depths {}
dict for {pin depth} $depth_of {
  dict incr depths $depth
}
puts "scan_en tree in $::env(ODB)"
puts "Pins reached $sinks, buffers $buffers, widest fanout $widest"
puts "Depth (buffers from the port to the farthest pin) [tcl::mathfunc::max {*}[dict keys $depths]]"
foreach depth [lsort -integer [dict keys $depths]] {
  puts [format "  %2d buffers: %6d pins" $depth [dict get $depths $depth]]
}

# INSERTION DELAY
# Arrival at each pin less the arrival at the port, at the slow corner with
# the flow's derates and placement parasitics: latest over late arrivals,
# earliest over early ones.
set port_pin [sta::get_port_pin $port]
set port_late [expr {max([get_property $port_pin arrival_max_rise], [get_property $port_pin arrival_max_fall])}]
set port_early [expr {min([get_property $port_pin arrival_min_rise], [get_property $port_pin arrival_min_fall])}]
set latest -Inf
set earliest Inf
set latest_pin ""
set earliest_pin ""
dict for {name depth} $depth_of {
  set pin [get_pins $name]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_late}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $port_early}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $name
  }
}
puts [format "Insertion delay, slow corner: latest %.1f ps (%s), earliest %.1f ps (%s)" \
        $latest [get_full_name [get_pins $latest_pin]] $earliest [get_full_name [get_pins $earliest_pin]]]
