source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_2_scan_stitch.odb
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7
set_flow_dont_use

# REPAIR
# The setup margin leaves room for the clock tree and routing: the 8 ps goal plus release 1.0's 34.2 ps loss from
# placement to routing, 42 ps in all (doc/plan.rst, "Speed grade at 1.15 GHz"), and 2 ps more for detailed
# placement, which took 0.4 ps on the trial. Repair may swap to SLVT, which synthesis left out.
# On the 7b5017b build, routed slews exceeded global route's estimate by up to 48 ps on nets of at most 24 loads and
# by up to 95 ps above that, where two nets broke the limit, so no net keeps more than 24 loads (runs/closure.rst,
# "Slew, estimate against routed").
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

estimate_parasitics -placement
repair_setup 44

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
check_srams
check_supplies

# REPORTS
hold_test_ports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/reports/3_place_paths.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_vt_share
tee -quiet -variable cell_usage report_cell_usage
set report [open $build_dir/reports/3_place_cells.rpt w]
puts $report $cell_usage
close $report

write_db $build_dir/3_3_place.odb
