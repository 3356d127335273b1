# Breaks each rule of the routed-database ECO on a routed database, one at a time, and expects the ECO's own guard
# (flow/eco_guard.tcl) to reject it: a moved, a resized, an added and a removed cell, a swap to a twin of another
# outline, a swap of a cell that is not there, and a net stripped of its wires. Prints one REJECTED line per case,
# and fails if any guard lets its case through. Nothing is written back.
source [file dirname [info script]]/../flow/eco_guard.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

set passed {}
proc expect_rejected {case script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "REJECTED $case: $message"
  } else {
    puts "NOT REJECTED $case"
    lappend ::passed $case
  }
}

# A buffer with a larger twin of the same flavour, and that twin.
set victim NULL
foreach inst [$block getInsts] {
  if {[regexp {^BUFx2_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> vt]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "the database has no BUFx2 cell to break"
}
set small [$victim getMaster]
set large [$db findMaster BUFx4_ASAP7_75t_$vt]
set name [$victim getName]
set before [eco_snapshot $block]
puts "ECO guard cases on $name ([$small getName]), [dict size $before] cells"

# MOVED: one placement site to the right.
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + [[$small getSite] getWidth]}] $y
expect_rejected moved {eco_check_cells $block $before}
$victim setLocation $x $y

# RESIZED: BUFx2 to BUFx4.
$victim swapMaster $large
expect_rejected resized {eco_check_cells $block $before}
$victim swapMaster $small

# The undone cases leave the snapshot whole again.
if {[catch {eco_check_cells $block $before} message]} {
  error "the undone cases still fail: $message"
}

# TWIN OF ANOTHER OUTLINE, and a CELL THAT IS NOT THERE, in the swap list.
expect_rejected outline {eco_apply_swaps $block [list [list $name [$small getName] [$large getName]]]}
expect_rejected absent {eco_apply_swaps $block [list [list no_such_cell [$small getName] [$small getName]]]}

# ADDED: a new buffer.
set added [odb::dbInst_create $block $small eco_guard_bad_added]
expect_rejected added {eco_check_cells $block $before}
odb::dbInst_destroy $added

# REMOVED: the buffer.
odb::dbInst_destroy $victim
expect_rejected removed {eco_check_cells $block $before}

# STRIPPED: the first routed net loses its wires.
set routed [eco_routed_nets $block]
if {![llength $routed]} {
  error "the database has no routed net"
}
odb::dbWire_destroy [[lindex $routed 0] getWire]
expect_rejected stripped {eco_check_wires $routed}

if {[llength $passed]} {
  puts "ECO GUARD FAIL: not rejected: $passed"
  exit 1
}
puts "ECO GUARD PASS: all 7 cases rejected"
