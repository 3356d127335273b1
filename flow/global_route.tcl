source [file dirname [info script]]/setup.tcl
read_db $build_dir/4_cts.odb

# LIBRARIES
read_corner_libraries

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use

# CONSTRAINTS
# The port budgets' reference register is chosen from clock arrivals with wires, so parasitics come first.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Global routing stops on any overflow.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "Global route"

# REPAIR
# The routed layout read 10 ps worse in setup than its global route, and 25 ps over the slew limit, and the ECO after
# routing only swaps threshold voltages. Repair here leaves margin for both.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair_timing.rpt

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
check_supplies
hold_test_ports
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/5_global_route_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/5_global_route_hold_paths_$corner.rpt
}
report_corners "Repaired global route"
report_design_area
write_guides $build_dir/5_1_global_route.guide
write_db $build_dir/5_1_global_route.odb
