source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_1_global_route.odb
read_guides $build_dir/5_1_global_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The f9fd705 build reached zero violations in six iterations. -droute_end_iter 10 allows eleven (0 to 10), so it only
# stops a run that does not converge. Iteration 0 leaves about 26,000 violations, mostly pin-access clashes inside
# AO221, AO222, OA222, AO32 and SDFH cells (runs/detail_route_markers.rst).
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
