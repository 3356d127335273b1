source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_1_global_route.odb
read_guides $build_dir/5_1_global_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The clean-clone pass reached zero violations in eight iterations (3 hours 15 minutes on eight threads), the
# last two on two stubborn violations. The router stops after ten iterations, and anything left goes to an ECO on
# the routed database.
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 10 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "unrouted nets remain after detailed routing"
}

# FILL
place_fillers
check_placement -verbose
check_supplies
report_design_area

write_db $build_dir/5_route.odb
