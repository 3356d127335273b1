# Lists the worst setup endpoints of the functional mode at SS, one path each, with a class for each path, and sums
# them by class. It judges nothing. DB is the database; SPEF, if given, its extraction, else the placement estimate
# (ESTIMATE=placement) or the global-route estimate (ESTIMATE=global_routing). Clocks are ideal until the tree is
# built (PROPAGATED=1). COUNT endpoints are listed (100 by default).
source [file dirname [info script]]/../flow/setup.tcl
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
read_db $::env(DB)
read_libraries
if {$propagated} {
  set ::clock_tree_built 1
}
read_flow_constraints
hold_test_ports
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -$estimate
}

# CLASSES
set east_in {list_ready wb_valid wb_last wb_data* cmd_*}
set east_out {list_valid list_last list_data* wb_ready cmd_ready}

proc port_class {name direction} {
  global east_in east_out
  set base [regsub {\[.*$} $name {}]
  if {[string match scan_* $base]} { return "scan port" }
  if {[string match h* $base]} { return "AHB port" }
  if {[string match col_* $base]} { return "west $direction" }
  foreach pattern [expr {$direction eq "input" ? $east_in : $east_out}] {
    if {[string match $pattern $name]} { return "east $direction" }
  }
  return "other port"
}

# The unit of a register: the lanes count as one unit, the rest by their top-level instance.
proc unit {name} {
  if {[regexp {^g_lane\[[0-9]+\]\.u_lane/} $name]} { return "lane" }
  if {[regexp {^([^/]+)/} $name -> top]} { return $top }
  return "top"
}

proc is_sram {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cells] && [string match fake* [get_property $cells ref_name]]}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set gate [expr {![llength [get_ports -quiet $end_name]]
    && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]] ? " to clock gate" : ""}]
  if {[llength [get_ports -quiet $start_name]]} { return "[port_class $start_name input]$gate" }
  if {[llength [get_ports -quiet $end_name]]} { return [port_class $end_name output] }
  if {[is_sram $start]} { return "SRAM read" }
  if {[is_sram $end]} { return "SRAM write" }
  return "reg to reg [unit $start_name] to [unit $end_name]$gate"
}

# WORST ENDPOINTS
# Each path group gives its worst endpoints; the list keeps the worst COUNT of all groups. Slack is in the library's
# unit, ps.
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_property $path slack] [path_class $path] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
set sums [dict create]
puts [format "WORST SETUP ENDPOINTS at SS, func, %s clocks, %s" [expr {$propagated ? "propagated" : "ideal"}] \
  [expr {$spef ne "" ? "extracted parasitics" : "$estimate estimate"}]]
puts [format "%8s  %-36s  %s" "slack ps" "class" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row slack class start end
  puts [format "%8.1f  %-36s  %s -> %s" $slack $class $start $end]
  if {[dict exists $sums $class]} {
    lassign [dict get $sums $class] n worst
    dict set sums $class [list [incr n] [expr {min($worst, $slack)}]]
  } else {
    dict set sums $class [list 1 $slack]
  }
}
puts "BY CLASS ([llength $rows] endpoints)"
foreach class [lsort [dict keys $sums]] {
  lassign [dict get $sums $class] n worst
  puts [format "%-36s  %4d endpoints, worst %8.1f ps" $class $n $worst]
}
