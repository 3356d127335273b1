# Release 1.3's hold ECO route on the long-term ECO's database: release 1.2's eco/route.tcl, with the long-term
# route's rule that first unroutes every net with a split wire end on one of its own pins (eco/long_term/route.tcl).
# Release 1.2's own hold ECO route stays as it was, so that its database rebuilds unchanged.
source [file dirname [info script]]/../../flow/setup.tcl
read_db $build_dir/7_1_hold_eco.odb
read_guides $build_dir/7_1_hold_eco.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# PINS WITHOUT ACCESS
# On a routed block the router can stop with DRT-1231 at a pin of a net that kept its wires, which the ECO did not
# touch. The stage is then run again, and the net of every pin named so far loses its wires as well.
set block [ord::get_db_block]
set access_file $build_dir/7_2_access_pins.txt
set pins {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set pins [lsearch -all -inline -not -exact [split [read $file] "\n"] {}]
  close $file
}
foreach pin $pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
    error "$access_file names $pin, which is no pin of the block"
  }
  set net [[$inst findITerm [file tail $pin]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "Hold ECO route: [$net getName] unrouted for $pin"
  }
}

# SPLIT WIRE ENDS ON PINS
# As in eco/long_term/route.tcl (runs/long_term_eco.rst, "Pins without access points").
source [file dirname [info script]]/split_ends.tcl
foreach {net pin} [split_pin_end_nets $block] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "Hold ECO route: [$net getName] unrouted for its split end at $pin"
  }
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/7_2_route_drc.rpt -droute_end_iter 10 -verbose 1
# A route that ends with violations stops here, before the database is written: release 1.2's routes reached zero,
# and the long-term ECO's first route ended its last iteration with 2,570 (runs/long_term_eco.rst).
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  error "the hold ECO's detailed routing ends with $violations violations"
}
check_antennas
if {![design_is_routed]} {
  error "unrouted nets remain after the hold ECO's detailed routing"
}

# FILL
place_fillers
check_placement -verbose
check_supplies
report_design_area
write_db $build_dir/7_2_hold_route.odb
