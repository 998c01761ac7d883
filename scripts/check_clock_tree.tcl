# -----------------------------------------------------------------------------
# check_clock_tree.tcl
# Insertion delay, skew, port spread and slew of a clock
# -----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/views.tcl
source scripts/limits.tcl
set def_file    [env_or CHECK_DEF $results_dir/final.def]
set corner      [env_or CHECK_CORNER ss]
set clock_name  [env_or CHECK_CLOCK core_clk]
set spef_file   [env_or CHECK_SPEF $results_dir/final_%.spef]

# The flow times SS and FF, and this check adds the typical corner
set corner_tags [dict merge $corners {tt TT}]
if {![dict exists $corner_tags $corner]} {
  puts "MISS corner: $corner is not one of [dict keys $corner_tags]"
  exit 1
}
set tag [dict get $corner_tags $corner]

# The flow extracts SS and FF only, both with the kit's one set of
# extraction rules, so TT reads the SS file
set extracted_corner [expr {[dict exists $extraction_rules $corner] ? $corner : "ss"}]
set spef_file [string map [list % $extracted_corner] $spef_file]

set inputs [list $def_file]
if {$spef_file ne "none"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "MISS input: no file $file"
    exit 1
  }
}

read_physical_views
foreach flavor $threshold_flavors {
  foreach kind $cell_lib_kinds {
    read_liberty $lib_dir/asap7sc7p5t_[format $kind $flavor $tag]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_def $def_file

# -----------------------------------------------------------------------------
# Wires and constraints
# -----------------------------------------------------------------------------

# CHECK_SPEF=none prices the wires by placement estimates, for a stage
# before extraction
if {$spef_file ne "none"} {
  read_spef $spef_file
  set wires "extracted ([file tail $spef_file])"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layer M4
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimates"
}

# The SDC is read as before the tree and the clocks are propagated here.
# Its port budgets, which follow the mean arrival once the tree is marked as
# built, take over 20 minutes to work out at this size and bear on no clock
# pin.
set clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[llength [get_clocks -quiet $clock_name]] == 0} {
  puts "MISS clock: no clock $clock_name in $sdc_file"
  exit 1
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# -----------------------------------------------------------------------------
# Sinks, their arrivals and slews
# -----------------------------------------------------------------------------

# Early and late arrival of the rising edge, or empty where untimed
proc early_late {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  return [list $early $late]
}

set block     [ord::get_db_block]
set arrivals  [dict create]
set slews     [dict create sink {} gate {}]
set sink_pins [dict create]
set kinds     [dict create register 0 macro 0 gate 0]
set untimed   {}

# Names lose the escapes that the netlist and the database differ in
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc add_slew {pin kind} {
  global slews untimed
  set slew [get_property $pin slew_max]
  if {$slew eq "" || abs($slew) > 1e20} {
    lappend untimed [get_full_name $pin]
    return
  }
  dict set slews $kind [plain [get_full_name $pin]] $slew
}

foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
  set master [[[$pin instance] cell] name]
  if {[string match $clock_gate_cells $master] || $master in $macro_masters} {
    continue
  }
  add_slew $pin sink
  set times [early_late $pin]
  if {$times eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  dict set arrivals [plain [get_full_name $pin]] $times
  dict set sink_pins [plain [get_full_name $pin]] $pin
  dict incr kinds register
}

# Macro clock pins that this clock reaches
foreach pin [get_pins -quiet [lmap name $macro_clock_pins {string cat * / $name}]] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    continue
  }
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  add_slew $pin sink
  set times [early_late $pin]
  if {$times eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  dict set arrivals [plain [get_full_name $pin]] $times
  dict set sink_pins [plain [get_full_name $pin]] $pin
  dict incr kinds macro
}

# Clock gates are no sinks, but their clock pins count for slew
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $clock_gate_cells" *] \
               -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "CLK"} {
    continue
  }
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  add_slew $pin gate
  dict incr kinds gate
}

if {[dict size $arrivals] == 0} {
  puts "MISS sinks: no clock pin of $clock_name has an arrival"
  exit 1
}

# -----------------------------------------------------------------------------
# Tree above the sinks
# -----------------------------------------------------------------------------

# Each node is the output pin of a tree cell, or the clock port. A buffer
# or inverter is climbed through A, a clock gate through CLK. A cell of
# another kind ends the climb as a root of its own.
set parent_of  [dict create]
set children   [dict create]
set credit_of  [dict create]
set net_driver [dict create]
set unclimbed  [dict create]

proc driver_node {pin} {
  global net_driver
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set name [get_full_name $net]
  if {![dict exists $net_driver $name]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    dict set net_driver $name [expr {[llength $driver] == 1 ? $driver : ""}]
  }
  return [dict get $net_driver $name]
}

# Late less early arrival of a node, the smaller of the two edges, since an
# inverter above turns the sink's rising edge into a falling one
proc node_credit {node} {
  set credit ""
  foreach edge {rise fall} {
    if {[catch {get_property $node arrival_min_$edge} early] || \
        [catch {get_property $node arrival_max_$edge} late]} {
      continue
    }
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
      continue
    }
    set gap [expr {$late - $early}]
    if {$credit eq "" || $gap < $credit} {
      set credit $gap
    }
  }
  return [expr {$credit eq "" ? 0.0 : max(0.0, $credit)}]
}

proc climb {node} {
  global parent_of children credit_of unclimbed
  while {1} {
    set name [get_full_name $node]
    if {[dict exists $credit_of $name]} {
      return
    }
    dict set credit_of $name [node_credit $node]
    if {![dict exists $children $name]} {
      dict set children $name {}
    }
    set parent ""
    if {[sta::object_type $node] eq "Pin"} {
      foreach input [get_pins -of_objects [$node instance] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {CLK A}} {
          set parent [driver_node $input]
          break
        }
      }
      if {$parent eq ""} {
        dict set unclimbed [[[$node instance] cell] name] 1
      }
    }
    if {$parent eq ""} {
      dict set parent_of $name ""
      return
    }
    dict set parent_of $name [get_full_name $parent]
    dict lappend children [get_full_name $parent] $name
    set node $parent
  }
}

set sinks_of [dict create]
dict for {name pin} $sink_pins {
  set node [driver_node $pin]
  if {$node eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  climb $node
  dict lappend sinks_of [get_full_name $node] $name
}

# Roots hang from one node of no credit, so that pairs under two roots are
# compared too
set top "(roots)"
dict set credit_of $top 0.0
dict set children $top {}
dict for {name parent} $parent_of {
  if {$parent eq ""} {
    dict lappend children $top $name
  }
}

# -----------------------------------------------------------------------------
# Skew with derates
# -----------------------------------------------------------------------------

# The worst pair of sinks, the late arrival of one less the early arrival of
# the other, less the late less early arrival of their last common node.
# Each node compares its branches by the latest and earliest sink of each.
set order {}
set queue [list $top]
while {[llength $queue]} {
  lappend order {*}$queue
  set next_queue {}
  foreach name $queue {
    lappend next_queue {*}[dict get $children $name]
  }
  set queue $next_queue
}

set below_node   [dict create]
set derated_skew ""
foreach name [lreverse $order] {
  set branches {}
  foreach child [dict get $children $name] {
    lappend branches [dict get $below_node $child]
  }
  if {[dict exists $sinks_of $name]} {
    foreach sink [dict get $sinks_of $name] {
      lappend branches [dict get $arrivals $sink]
    }
  }
  if {[llength $branches] == 0} {
    continue
  }
  set late_order  [lsort -real -decreasing -index 1 -indices $branches]
  set early_order [lsort -real -increasing -index 0 -indices $branches]
  set latest_branch   [lindex $late_order 0]
  set earliest_branch [lindex $early_order 0]
  dict set below_node $name [list [lindex $branches $earliest_branch 0] [lindex $branches $latest_branch 1]]
  if {[llength $branches] < 2} {
    continue
  }
  if {$latest_branch != $earliest_branch} {
    set pair [expr {[lindex $branches $latest_branch 1] - [lindex $branches $earliest_branch 0]}]
  } else {
    set pair [expr {max([lindex $branches $latest_branch 1] - [lindex $branches [lindex $early_order 1] 0], \
                        [lindex $branches [lindex $late_order 1] 1] - [lindex $branches $earliest_branch 0])}]
  }
  set value [expr {$pair - [dict get $credit_of $name]}]
  if {$derated_skew eq "" || $value > $derated_skew} {
    set derated_skew $value
    set derated_node $name
  }
}
if {$derated_skew eq ""} {
  puts "MISS derated_skew: no two sinks found under one node"
  exit 1
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers on a port path, found through the combinational logic that lies
# between them and the data ports
set register_of [dict create]
foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
  dict set register_of [plain [get_full_name [$pin instance]]] [plain [get_full_name $pin]]
}

# One walk a direction, from all port nets at once
proc walk {nets direction} {
  global register_of
  set found {}
  set queue $nets
  set seen  [dict create]
  foreach net $nets {
    dict set seen [$net getName] 1
  }
  while {[llength $queue]} {
    set next_queue {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} {
          continue
        }
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[dict exists $register_of $name]} {
          dict set found [dict get $register_of $name] 1
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          set step [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$step && $next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend next_queue $next
          }
        }
      }
    }
    set queue $next_queue
  }
  return [dict keys $found]
}

set starts [dict create forward {} backward {}]
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $port_register_ports {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  dict lappend starts [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] [$bterm getNet]
}
set port_pins [dict create]
foreach direction {forward backward} {
  foreach pin [walk [dict get $starts $direction] $direction] {
    if {[dict exists $arrivals $pin]} {
      dict set port_pins $pin 1
    }
  }
}

# -----------------------------------------------------------------------------
# Figures and limits
# -----------------------------------------------------------------------------

# Insertion delay, skew and spread take each arrival midway between early
# and late, which keeps the derates out of them
set midpoints [dict map {pin times} $arrivals {expr {([lindex $times 0] + [lindex $times 1]) / 2.0}}]
set times  [dict values $midpoints]
set latest [tcl::mathfunc::max {*}$times]
set first  [tcl::mathfunc::min {*}$times]
set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
foreach {pin time} $midpoints {
  if {$time == $latest} { set latest_pin $pin }
  if {$time == $first}  { set first_pin $pin }
}
set latest_late   [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times 1}]]
set earliest_early [tcl::mathfunc::min {*}[lmap times [dict values $arrivals] {lindex $times 0}]]

set above 0.0
set below 0.0
foreach pin [dict keys $port_pins] {
  set gap [expr {[dict get $midpoints $pin] - $mean}]
  set above [expr {max($above, $gap)}]
  set below [expr {min($below, $gap)}]
}
set spread [expr {max($above, -$below)}]

set worst_slew [dict create sink {0.0 ""} gate {0.0 ""}]
set slews_over [dict create sink 0 gate 0]
dict for {kind pins} $slews {
  dict for {pin slew} $pins {
    if {$slew > [lindex [dict get $worst_slew $kind] 0]} {
      dict set worst_slew $kind [list $slew $pin]
    }
    if {$slew > $clock_slew_limit} {
      dict incr slews_over $kind
    }
  }
}
set slew_limit [expr {$corner eq $clock_slew_corner ? $clock_slew_limit : ""}]

set misses {}
proc row {key name value limit} {
  global misses
  if {$limit eq ""} {
    set result ""
  } elseif {$value <= $limit} {
    set result PASS
  } else {
    set result MISS
    lappend misses "MISS $key: $value ps, limit $limit ps"
  }
  puts [format "%-40s %9s %9s   %s" $name $value $limit $result]
}

puts ""
puts "Clock tree of $clock_name at [string toupper $corner], [file tail $def_file], $wires"
puts [format "Sinks: %d registers and %d macro clock pins, %d port registers, %d without an arrival" \
  [dict get $kinds register] [dict get $kinds macro] [dict size $port_pins] [llength $untimed]]
puts [format "Tree: %d nodes above the sinks, %d clock gates" [dict size $parent_of] [dict get $kinds gate]]
puts ""
puts [format "%-40s %9s %9s   %s" Figure "Value ps" "Limit ps" Result]
puts [format "%-40s %9s %9s   %s" [string repeat - 40] [string repeat - 9] [string repeat - 9] ------]
row insertion_delay "Insertion delay, latest sink"        [format %.1f $latest] $clock_insertion_limit
row - "Insertion delay, earliest sink"                    [format %.1f $first] ""
row - "Mean arrival of the sinks"                         [format %.1f $mean] ""
row midpoint_skew "Skew, midway arrivals"                 [format %.1f [expr {$latest - $first}]] \
  $clock_midpoint_skew_limit
row derated_skew "Skew with derates, common path credit"  [format %.1f $derated_skew] $clock_skew_limit
row - "Skew with derates, no credit"                      [format %.1f [expr {$latest_late - $earliest_early}]] ""
row - "Port registers, latest from mean"                  [format %+.1f $above] ""
row - "Port registers, earliest from mean"                [format %+.1f $below] ""
row port_spread "Port registers, spread from mean"        [format %.1f $spread] $port_register_spread_limit
row clock_slew "Clock pin slew, registers and macros"     [format %.1f [lindex [dict get $worst_slew sink] 0]] $slew_limit
row gate_slew "Clock pin slew, clock gates"               [format %.1f [lindex [dict get $worst_slew gate] 0]] $slew_limit
puts ""
puts "Latest sink:      $latest_pin"
puts "Earliest sink:    $first_pin"
puts [format "Worst skew below: %s, common path credit %.1f ps" $derated_node [dict get $credit_of $derated_node]]
puts [format "Worst slew:       %s, %d of %d pins over %s ps" [lindex [dict get $worst_slew sink] 1] \
  [dict get $slews_over sink] [dict size [dict get $slews sink]] $clock_slew_limit]
puts [format "Worst gate slew:  %s, %d of %d pins over %s ps" [lindex [dict get $worst_slew gate] 1] \
  [dict get $slews_over gate] [dict size [dict get $slews gate]] $clock_slew_limit]
if {[dict size $unclimbed]} {
  puts "Roots at cells:   [join [dict keys $unclimbed] {, }]"
}

if {[llength $untimed]} {
  lappend misses "MISS untimed: [llength $untimed] clock pins without an arrival or slew, such as [lindex $untimed 0]"
}
if {[dict size $port_pins] == 0} {
  lappend misses "MISS port_registers: no register found on a port path"
}
if {[dict size [dict get $slews sink]] == 0} {
  lappend misses "MISS clock_slew: no clock pin has a slew"
}

puts ""
foreach miss $misses {
  puts $miss
}
if {[llength $misses]} {
  exit 1
}
puts "PASS clock_tree: all figures within their limits"
