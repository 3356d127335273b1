source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_guard.tcl
read_db $build_dir/5_route.odb

# LIBRARIES
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use

# EXTRACTION AND CONSTRAINTS
# The repairs are judged on the routed layout's own extraction.
time_extracted $build_dir/5_3_eco_routed.spef
report_corners "Routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SNAPSHOT
# The ECO only swaps cells for their twins of another threshold voltage, which have the same outline and pins, so
# no wire changes. Anything that needs a new cell or a new wire is left to the stages before routing.
set block [ord::get_db_block]
set before [eco_snapshot $block]

# SETUP
# Swapping a master marks its nets for the global router, which must be started first, and the router then strips
# their wires. So this session only chooses the swaps, and flow/eco_apply.tcl makes them on the routed database.
# The hold step runs in a session of its own (flow/eco_hold.tcl), because after swaps in this one the timer's
# worst-slack summary went stale.
# The margin is the 8 ps goal plus 2 ps for the routed hold ECO's new nets.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# SLEW
# A driver whose load pins see too slow a slew is swapped to its SLVT twin, which drives harder.
set db [ord::get_db]
for {set round 0} {$round < 3} {incr round} {
  tee -variable slews {report_check_types -max_slew -violators}
  set drivers {}
  set rows [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews]
  if {[llength $rows] / 2 != [regexp -all {\(VIOLATED\)} $slews]} {
    error "unparsed lines in the slew report"
  }
  foreach {-> pin} $rows {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach inst [dict keys $drivers] {
    lassign [eco_flavour [[$inst getMaster] getName]] base vt
    if {$vt eq "" || $vt eq "SL"} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "ECO: slew round $round, $swapped drivers swapped to SLVT"
  if {!$swapped} break
}

report_corners "ECO setup and slew"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHECK
# Every cell keeps its place, orientation and outline, and no cell is added or removed.
set swaps [eco_check_cells $block $before]
set file [open $build_dir/5_3_eco_setup_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "ECO: [llength $swaps] cells swapped for setup and slew, no cell moved, added or resized"
