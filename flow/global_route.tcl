source [file dirname [info script]]/setup.tcl
read_db $build_dir/4_cts.odb

# LIBRARIES
read_corner_libraries

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# UNIT RC
# Fitted to the routed extraction of 27,255 signal nets of the f9fd705 build. The platform's values read M2's
# resistance 36% high, and M3 to M7 capacitance 7% to 31% low.
set_layer_rc -layer M2 -resistance 2.9703E-02 -capacitance 1.8457E-01
set_layer_rc -layer M3 -resistance 3.1282E-02 -capacitance 1.6577E-01
set_layer_rc -layer M4 -resistance 1.8016E-02 -capacitance 2.0553E-01
set_layer_rc -layer M5 -resistance 1.8987E-02 -capacitance 1.8381E-01
set_layer_rc -layer M6 -resistance 1.1874E-02 -capacitance 1.9015E-01
set_layer_rc -layer M7 -resistance 1.2497E-02 -capacitance 1.9274E-01
set_layer_rc -via V1 -resistance 1.7603E-02
set_layer_rc -via V2 -resistance 1.7742E-02
set_layer_rc -via V3 -resistance 1.7725E-02
set_layer_rc -via V4 -resistance 1.2250E-02
set_layer_rc -via V5 -resistance 1.2187E-02
set_layer_rc -via V6 -resistance 8.6952E-03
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
# With the fitted RC, the routed layout's setup slack still spread 20 ps about the estimate's, mostly from the clock
# arrivals, and endpoints that failed once routed had up to 29 ps in the estimate. The setup margin is the 8 ps goal
# plus release 1.0's 26 ps loss from global route to the routed layout before its ECO, 34 ps in all, which also
# covers that spread. On nets of at most 24 loads, routed slews exceeded the estimate by up to 48 ps, or 1.21 times where it was
# 150 ps or more, so the estimate is held to 320 ps less 18% (262 ps), which keeps both under the limit.
set_max_fanout 24 [current_design]
repair_design -slew_margin 18 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_setup 34 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 34 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair_timing.rpt

# SETUP AFTER HOLD
# Legalizing the hold buffers moves cells and their wires. On the second build of the grade this took a crossbar
# to lane path from the 34 ps margin to -0.8 ps (an RVT inverter on a 10 fF net), so setup is repaired once more
# on the re-routed estimate.
estimate_parasitics -global_routing
repair_setup 34 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair_setup.rpt

# REPAIR BUFFERS ON PATHS UNDER THE GATE
# Setup repair can leave a buffer of its own on a path that it then cannot bring back to the margin. On the grade's
# fifth build a BUFx3 (20.7 ps) after an OA211 held the all-SLVT col_valid to col_ready path at +22.9 ps, and three
# repair calls did not take it out; removed, the path left the worst endpoints and the stage read +34.0 ps with FF
# hold at its 10 ps margin. The repair buffers (rebuffer*) on the worst path of each endpoint under the margin are
# removed by name. The list is never empty when remove_buffers is called: with no argument it strips every buffer,
# the clock tree's too.
estimate_parasitics -global_routing
set names {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 34 -group_path_count 50 -endpoint_path_count 1] {
  puts [format "Under the gate: %s %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match *rebuffer* $name] && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
}
puts "Repair buffers on those paths: [llength $names] ($names)"
if {[llength $names]} {
  remove_buffers {*}$names
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_remove_buffers.rpt
  estimate_parasitics -global_routing
  report_corners "After removal"
}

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
report_clock_sink_slew "Repaired global route"
report_input_pin_nets
report_design_area
report_vt_share

# PLATFORM RC
# set_layer_rc writes into the database's technology, and extraction takes each via's resistance from there, since
# the technology LEF gives none. The fitted values above serve the global-route estimate only. Left in the database,
# they gave the final stage's extraction 1.8% more resistance than the ECO's and sign-off's, and 1.6 ps less setup
# slack at SS (runs/closure.rst), so the platform's values are put back before the database is written.
source $platform_dir/setRC.tcl
write_guides $build_dir/5_1_global_route.guide
write_db $build_dir/5_1_global_route.odb
