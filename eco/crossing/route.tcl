# Detailed route of an ECO on the crossing ECO's routed database. It serves two stages of that build: the ECO's own
# route (8_2, from the inserted database, the default) and release 1.2's hold ECO route (7_2), which there runs this
# script in place of eco/route.tcl with ECO_ROUTE_FROM=7_1_hold_eco and ECO_ROUTE_TO=7_2_hold_route. Release 1.2's own
# hold ECO route stays eco/route.tcl, so that its database rebuilds unchanged.
source [file dirname [info script]]/../../flow/setup.tcl
set route_from [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "8_1_insert"}]
set route_to [expr {[info exists ::env(ECO_ROUTE_TO)] ? $::env(ECO_ROUTE_TO) : "8_2_route"}]
if {![regexp {^([0-9]+_[0-9]+)_} $route_to -> stage]} {
  error "ECO_ROUTE_TO $route_to does not start with a stage number"
}
read_db $build_dir/$route_from.odb
read_guides $build_dir/$route_from.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# PINS WITHOUT ACCESS
# As in release 1.2's hold ECO, a run that stops with DRT-1231 names its pins, and the next run unroutes their nets
# too.
set block [ord::get_db_block]
set access_file $build_dir/${stage}_access_pins.txt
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
    puts "ECO route: [$net getName] unrouted for $pin"
  }
}

# SPLIT WIRE ENDS ON PINS
# The full route leaves some wires cut at a worker boundary that falls on a pin of their own net, with every access
# point of the pin across the boundary. Such a net loses its wires here, so that no worker of this route meets the
# cut and stops with DRT-1231 (runs/long_term_eco.rst, "Pins without access points").
source [file dirname [info script]]/split_ends.tcl
foreach {net pin} [split_pin_end_nets $block] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "ECO route: [$net getName] unrouted for its split end at $pin"
  }
}

# DETAILED ROUTE
# Up to twenty iterations, where release 1.2's routes reached zero within six: a larger ECO's route was still falling
# after its eighth (runs/long_term_eco.rst, "Crowded ECO logic").
detailed_route -output_drc $build_dir/reports/${stage}_route_drc.rpt -droute_end_iter 20 -verbose 1

# A route that ends with violations stops here. Its database is kept under another name for a repair stage.
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  write_db $build_dir/${route_to}_violations.odb
  error "$route_to: the detailed routing ends with $violations violations"
}
check_antennas
if {![design_is_routed]} {
  error "$route_to: unrouted nets remain after detailed routing"
}

# FILL
place_fillers
check_placement -verbose
check_supplies
report_design_area
write_db $build_dir/$route_to.odb
