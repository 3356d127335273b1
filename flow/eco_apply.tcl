source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_guard.tcl
read_db $build_dir/5_route.odb

# SWAPS
# Each line names a cell, its routed master and the twin that flow/eco.tcl chose. Outlines and pins are equal, so
# every wire stays as routed.
set block [ord::get_db_block]
set routed [eco_routed_nets $block]
set file [open $build_dir/5_3_eco_swaps.txt]
set count [eco_apply_swaps $block [split [string trimright [read $file] "\n"] "\n"]]
close $file

# CHECK
eco_check_wires $routed
puts "ECO: $count cells swapped, [llength $routed] routed nets keep their wires"
check_placement -verbose
write_db $build_dir/5_3_eco.odb
