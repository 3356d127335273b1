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

# SE PIN SLEWS
set pins [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {![llength $pins]} {
  error "no SE pins of scan flops in $::env(DATABASE)"
}
set table [open $::env(OUTPUT) w]
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts $table [format "%.1f %s %s %s" [get_property $pin slew_max] [get_full_name $net] \
    [get_property [get_cells -of_objects $driver] ref_name] [get_full_name $pin]]
}
close $table
puts "Scan enable: [llength $pins] SE pins written to $::env(OUTPUT)"
