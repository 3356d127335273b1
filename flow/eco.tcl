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
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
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

# HOLD
# A hold miss at the fast corner is mended by swapping cells to their RVT twins: those on its data path, the
# launching register included, which are slower, and then the capturing register, whose RVT twin has a smaller
# hold time at SI (-2.0 against +1.6 ps on the one path where this was measured). A swap stands only where the
# endpoint's hold slack grows and both the cell's output and the endpoint keep 20 ps of setup slack; otherwise it
# is undone.
proc endpoint_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc hold_swaps {} {
  set db [ord::get_db]
  # The path objects don't outlive a change to the netlist, so each miss is first written down by name: its
  # endpoint, the output pins of its data path, and those of the capturing cell.
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    set endpoint [get_property $path endpoint]
    if {![llength [get_ports -quiet [get_full_name $endpoint]]]} {
      foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction==output"] {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend misses [list [get_full_name $endpoint] $outputs]
  }
  set swapped 0
  foreach miss $misses {
    lassign $miss endpoint outputs
    foreach name $outputs {
      set hold [get_property [endpoint_object $endpoint] slack_min]
      if {$hold >= 0} break
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      lassign [eco_flavour [$master getName]] base vt
      if {$vt ne "L" && $vt ne "SL"} continue
      set twin [$db findMaster ${base}_ASAP7_75t_R]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      if {[get_property [endpoint_object $endpoint] slack_min] <= $hold
          || [get_property [get_pins $name] slack_max] < 20
          || [get_property [endpoint_object $endpoint] slack_max] < 20} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
  }
  return [list [llength $misses] $swapped]
}
for {set round 0} {$round < 3} {incr round} {
  lassign [hold_swaps] misses swapped
  puts "ECO: hold round $round, $misses fast-corner hold misses, $swapped cells swapped to RVT"
  if {!$swapped} break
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

# This session's timing after the hold swaps is not valid: on the routed database of the clean-clone run of f9fd705
# it read -971.9 ps of slow-corner setup after 14 register swaps, where the final stage's extraction of the same
# database read +5.4 ps. The cause is not known. The final stage and sign-off time the result.
report_vt_share
