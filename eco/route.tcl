source [file dirname [info script]]/../flow/setup.tcl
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

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/7_2_route_drc.rpt -droute_end_iter 10 -verbose 1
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
