source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_3_scan_swap.odb
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7
set_flow_dont_use

# TIE CELLS
# Synthesis leaves one tie cell of each kind. Each load gets its own, placed beside it.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# INPUT BUFFERS BESIDE THEIR PINS
# The SDC drives each input pin with the specified BUFx2, and no repair buffers a net that a port drives, so the pin's
# own net must stay short. Global placement left the buffer of cmd_ctu_x[1] 128 um from its pin on the grade's third
# build, and sign-off read 329.2 ps at its input against the 320 ps limit (runs/speed_grade.rst). Every input's first
# buffer is put at its pin, clamped into the core, before legalization; the long wire is then driven by that buffer,
# whose net repair sizes and buffers like any other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  set farthest [expr {max($farthest, abs($old_x - $pin_x) + abs($old_y - $pin_y))}]
  $buffer setLocation $x $y
  incr moved
}
puts [format "Input buffers put at their pins: %d, the farthest had stood %.1f um away" $moved [expr {$farthest / 1000.0}]]

# Global placement leaves some cells overlapping and a few inside the keep-out. They are legalized here, so that
# the checks judge real positions and the chains are stitched between final places.
detailed_placement

# CHECKS
estimate_parasitics -placement
check_constraints
check_srams
check_supplies
hold_test_ports
report_worst_slack -max -digits 1
report_tns -digits 1
report_vt_share
report_input_pin_nets

write_db $build_dir/3_1_global_place.odb
