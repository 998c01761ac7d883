# -----------------------------------------------------------------------------
# check_clock_tree.tcl
# Insertion delay, skew and port register spread of a clock
# -----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/views.tcl
source scripts/limits.tcl
set def_file    [env_or CHECK_DEF $results_dir/4_clock.def]
set corner      [env_or CHECK_CORNER ss]
set clock_name  [env_or CHECK_CLOCK core_clk]
set spef_file   [env_or CHECK_SPEF ""]

if {![dict exists $corners $corner]} {
  puts "MISS corner: $corner is not one of [dict keys $corners]"
  exit 1
}
set tag [dict get $corners $corner]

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

# Placement estimates unless the layout's extraction is given
if {$spef_file ne ""} {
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
# Sinks and their arrivals
# -----------------------------------------------------------------------------

# Arrival is midway between the early and the late arrival of the rising
# edge, so that the 5% derates, which sign-off counts as variation, stay
# out of insertion delay and skew
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

set block [ord::get_db_block]
set arrivals [dict create]
set kinds    [dict create register 0 macro 0]
set untimed  {}

# Names lose the escapes that the netlist and the database differ in
proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
  set master [[[$pin instance] cell] name]
  if {[string match $clock_gate_cells $master] || $master in $macro_masters} {
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  dict set arrivals [plain [get_full_name $pin]] $time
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
  set time [arrival $pin]
  if {$time eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  dict set arrivals [plain [get_full_name $pin]] $time
  dict incr kinds macro
}

if {[dict size $arrivals] == 0} {
  puts "MISS sinks: no clock pin of $clock_name has an arrival"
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

set times  [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set first  [tcl::mathfunc::min {*}$times]
set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
foreach {pin time} $arrivals {
  if {$time == $latest} { set latest_pin $pin }
  if {$time == $first}  { set first_pin $pin }
}

set above 0.0
set below 0.0
foreach pin [dict keys $port_pins] {
  set gap [expr {[dict get $arrivals $pin] - $mean}]
  set above [expr {max($above, $gap)}]
  set below [expr {min($below, $gap)}]
}
set spread [expr {max($above, -$below)}]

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
  puts [format "%-34s %9s %9s   %s" $name $value $limit $result]
}

puts ""
puts "Clock tree of $clock_name at [string toupper $corner], [file tail $def_file], $wires"
puts [format "Sinks: %d registers and %d macro clock pins, %d port registers, %d without an arrival" \
  [dict get $kinds register] [dict get $kinds macro] [dict size $port_pins] [llength $untimed]]
puts ""
puts [format "%-34s %9s %9s   %s" Figure "Value ps" "Limit ps" Result]
puts [format "%-34s %9s %9s   %s" [string repeat - 34] [string repeat - 9] [string repeat - 9] ------]
row insertion_delay "Insertion delay, latest sink"  [format %.1f $latest] $clock_insertion_limit
row - "Insertion delay, earliest sink"              [format %.1f $first] ""
row - "Mean arrival of the sinks"                   [format %.1f $mean] ""
row skew "Skew over all sinks"                      [format %.1f [expr {$latest - $first}]] $clock_skew_limit
row - "Port registers, latest from mean"            [format %+.1f $above] ""
row - "Port registers, earliest from mean"          [format %+.1f $below] ""
row port_spread "Port registers, spread from mean"  [format %.1f $spread] $port_register_spread_limit
puts ""
puts "Latest sink:   $latest_pin"
puts "Earliest sink: $first_pin"
if {[llength $untimed]} {
  lappend misses "MISS untimed: [llength $untimed] clock pins without an arrival, such as [lindex $untimed 0]"
}
if {[dict size $port_pins] == 0} {
  lappend misses "MISS port_registers: no register found on a port path"
}

puts ""
foreach miss $misses {
  puts $miss
}
if {[llength $misses]} {
  exit 1
}
puts "PASS clock_tree: all figures within their limits"
