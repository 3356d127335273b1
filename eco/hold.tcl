source [file dirname [info script]]/../flow/setup.tcl
source $flow_dir/eco_guard.tcl
read_db $build_dir/6_final.odb

# LIBRARIES
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use

# SWAPS
set block [ord::get_db_block]
set routed [eco_routed_nets $block]
set file [open $build_dir/7_1_hold_swaps.txt]
set count [eco_apply_swaps $block [lsearch -all -inline -not -exact [split [read $file] "\n"] {}]]
close $file
eco_check_wires $routed
puts "Hold ECO: $count cells swapped to RVT, [llength $routed] routed nets keep their wires"

# FILL
# The start cells are locked, so that legalization moves only the new buffers. Edits to the database come ahead of
# the parasitics, which the estimator would otherwise find stale.
remove_fillers
set before [eco_snapshot $block]
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

# PARASITICS
# Every net of the release keeps the final stage's extraction. A net that the repair adds or changes gets the
# placement estimate, which is why that is set up before the SPEF is read.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
time_spef $build_dir/6_final.spef
report_worst_paths "Hold swaps"

# HOLD BUFFERS
# What the swaps left under the target gets buffers. The flow's constraints time shift and capture together, so one
# repair covers both modes. The margin is the chip's flat-timing allowance of 6 ps plus 2 ps for the routing of the
# new nets, and the setup margin keeps the slow corner above its 8 ps goal with the same 2 ps.
set hold_margin 8.0
set setup_margin 10.0
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -verbose
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_paths "Hold repair"

# CHECK
# Start cells keep their master, place and orientation, and only buffers are added.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      error "the hold repair added $name of [[$inst getMaster] getName]"
    }
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "the hold repair changed $name"
  }
}
set file [open $build_dir/7_1_hold_buffers.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
close $file
puts "Hold ECO: [llength $added] buffers added, no start cell changed"

# WIRES
# The incremental router takes the nets that the repair marked. Each net on a new buffer loses its old wires as
# well, so that detailed routing starts those nets from their new guides.
global_route -end_incremental -congestion_report_file $build_dir/reports/7_1_congestion.rpt
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Hold ECO: [dict size $rerouted] nets to route"

# GUIDES
write_guides $build_dir/7_1_hold_eco.guide
write_db $build_dir/7_1_hold_eco.odb
