source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(MODE)
set below [expr {[info exists ::env(BELOW_PS)] ? $::env(BELOW_PS) : 6.0}]
read_db $::env(DB)

# LIBRARIES AND PARASITICS
# One mode a session, as sign-off times it, with the slow corner for setup and the fast one for hold.
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave the registers behind
# the gates untimed in shift. The case analysis moves from scan_en to the scan flops' SE pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
check_constraints

# ENDPOINT CLASSES
proc is_sram {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cells] && [string match fake* [get_property $cells ref_name]]}]
}

proc endpoint_class {path} {
  set endpoint [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
    return "output port"
  }
  if {[is_sram $endpoint] || (![llength [get_ports -quiet [get_full_name $start]]] && [is_sram $start])} {
    return "SRAM pin"
  }
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    return "input port"
  }
  if {[get_property $endpoint lib_pin_name] eq "SI"} {
    return "scan link"
  }
  return "register to register"
}

proc pin_setup {name} {
  set port [get_ports -quiet $name]
  set object [expr {[llength $port] ? $port : [get_pins $name]}]
  return [get_property $object slack_max]
}

# HOLD AT THE FAST CORNER
# Every endpoint under the bound, with the worst setup slack at the slow corner on its hold path, the endpoint
# included: the pins that a delay buffer or a slower cell on that path would push out.
set counts [dict create]
foreach class {"register to register" "scan link" "input port" "SRAM pin" "output port"} {
  dict set counts $class 0
}
# The path objects don't outlive a slack query on a pin, so every path is first written down by name.
set found {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $below \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [llength [get_ports -quiet [get_full_name $pin]]]} continue
    lappend pins [get_full_name $pin]
  }
  lappend found [list [get_property $path slack] [endpoint_class $path] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $pins]
}
set rows {}
foreach entry $found {
  lassign $entry slack class endpoint start pins
  dict incr counts $class
  set setup ""
  foreach pin $pins {
    set value [pin_setup $pin]
    if {$setup eq "" || $value < $setup} {
      set setup $value
    }
  }
  lappend rows [format "%-7s %8.2f %9.2f  %-20s %s <- %s" $mode $slack $setup $class $endpoint $start]
}

puts "HOLD ENDPOINTS $mode: fast-corner hold slack under $below ps, with the worst slow-corner setup slack on the path"
puts "mode       hold ps  setup ps  class                endpoint <- startpoint"
foreach row $rows {
  puts $row
}
dict for {class count} $counts {
  puts [format "HOLD COUNT %s %s: %d" $mode $class $count]
}
foreach corner {slow fast} {
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    puts [format "WORST %s %s %s: %.2f ps at %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}
