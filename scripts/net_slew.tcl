source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(DATABASE)
read_libraries SS

# PARASITICS
# Global route's estimate is taken with the unit RC of flow/global_route.tcl, a routed database with its SPEF.
if {$::env(PARASITICS) eq "global_route"} {
  source $platform_dir/setRC.tcl
  set stage_text [read [set file [open $flow_dir/global_route.tcl]]]
  close $file
  set rc_lines [regexp -all -inline -line {^set_layer_rc .*$} $stage_text]
  if {[llength $rc_lines] != 12} {
    error "flow/global_route.tcl has [llength $rc_lines] set_layer_rc lines, not 12"
  }
  foreach line $rc_lines {
    eval $line
  }
  set_wire_rc -clock -layer M5
}
set ::clock_tree_built 1
read_flow_constraints 0
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}

# LOAD PIN SLEWS
# PINS=scan_enable takes the scan flops' SE pins, PINS=fanout every load pin of a net with at least 8 loads.
switch $::env(PINS) {
  scan_enable {
    set pins [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "name == SE"]
  }
  fanout {
    set pins {}
    foreach net [get_nets -hierarchical *] {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] >= 8} {
        lappend pins {*}$loads
      }
    }
  }
  default {
    error "PINS is $::env(PINS), not scan_enable or fanout"
  }
}
if {![llength $pins]} {
  error "no pins of kind $::env(PINS) in $::env(DATABASE)"
}
set table [open $::env(OUTPUT) w]
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  puts $table [format "%.1f %s %s %s" [get_property $pin slew_max] [get_full_name $net] $cell [get_full_name $pin]]
}
close $table
puts "Load pins: [llength $pins] pins of kind $::env(PINS) written to $::env(OUTPUT)"
