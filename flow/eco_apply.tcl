source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_route.odb

# SWAPS
# Each line names a cell, its routed master and the twin that flow/eco.tcl chose. Outlines and pins are equal, so
# every wire stays as routed.
set block [ord::get_db_block]
set db [ord::get_db]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed $net
  }
}
set file [open $build_dir/5_3_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master twin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "the routed database has no $name of $master"
  }
  set new [$db findMaster $twin]
  if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
    error "$twin has another outline than $master"
  }
  $inst swapMaster $new
  incr count
}
close $file

# CHECK
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "the swaps stripped the wires of [$net getName]"
  }
}
puts "ECO: $count cells swapped, [llength $routed] routed nets keep their wires"
check_placement -verbose
write_db $build_dir/5_3_eco.odb
