source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_guard.tcl
read_db $build_dir/5_route.odb

# LIBRARIES
read_corner_libraries
source $platform_dir/setRC.tcl

# SETUP AND SLEW SWAPS
set block [ord::get_db_block]
set before [eco_snapshot $block]
set file [open $build_dir/5_3_eco_setup_swaps.txt]
set lines [lsearch -all -inline -not -exact [split [read $file] "\n"] {}]
close $file
eco_apply_swaps $block $lines

# TIMING
time_spef $build_dir/5_3_eco_routed.spef
report_worst_paths "ECO before hold"

# HOLD
# A hold miss at the fast corner is mended by swapping cells to their RVT twins: those on its data path, the
# launching register included, which are slower, and then the capturing register, whose RVT twin has a smaller
# hold time at SI (-2.0 against +1.6 ps on the one path where this was measured). A swap stands only where the
# endpoint's hold slack grows and both the cell's output and the endpoint keep 10 ps of setup slack, the 8 ps goal
# and 2 ps for the routed hold ECO's new nets; otherwise it is undone.
set ::setup_keep 10.0

for {set round 0} {$round < 3} {incr round} {
  lassign [eco_hold_swaps] misses swapped
  puts "ECO: hold round $round, $misses fast-corner hold misses, $swapped cells swapped to RVT"
  if {!$swapped} break
}

# REPORTS
hold_test_ports
set worst [report_worst_paths "ECO"]
set file [open $build_dir/5_3_eco_worst.txt w]
puts $file $worst
close $file
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/5_3_eco_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/5_3_eco_hold_paths_$corner.rpt
}

# CHECK
# Every cell keeps its place, orientation and outline, and no cell is added or removed.
set swaps [eco_check_cells $block $before]
set file [open $build_dir/5_3_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "ECO: [llength $swaps] cells swapped to another threshold voltage, no cell moved, added or resized"
report_vt_share
