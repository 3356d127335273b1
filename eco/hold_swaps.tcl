source [file dirname [info script]]/../flow/setup.tcl
source $flow_dir/eco_guard.tcl
read_db $build_dir/6_final.odb

# LIBRARIES AND TIMING
read_corner_libraries
source $platform_dir/setRC.tcl
time_spef $build_dir/6_final.spef
report_worst_paths "Release"

# SWAPS
# Each fast-corner endpoint under the hold target is mended, where it can be, by swapping cells of its path to their
# RVT twins, which have the same outline and pins, so no wire changes. The launching register comes first, and its
# RVT twin's clock-to-output alone gave 7 to 10 ps on the release database. A swap stands only where the endpoint
# gains and every pin of the cell and the endpoint keep the setup margin at the slow corner.
set hold_target 8.0
set setup_keep 10.0
set db [ord::get_db]
set block [ord::get_db_block]
set before [eco_snapshot $block]

proc endpoint_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc worst_cell_setup {pin_name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $pin_name]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

for {set round 0} {$round < 4} {incr round} {
  # The path objects don't outlive a change to the netlist, so each endpoint is first written down by name with the
  # output pins of its path and of its capturing cell.
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target -group_path_count 10000 \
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
      if {$hold >= $hold_target} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      set master [$inst getMaster]
      lassign [eco_flavour [$master getName]] base vt
      if {$vt ne "L" && $vt ne "SL"} continue
      set twin [$db findMaster ${base}_ASAP7_75t_R]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      set cell_setup [worst_cell_setup $name]
      if {[get_property [endpoint_object $endpoint] slack_min] <= $hold || $cell_setup eq "" || $cell_setup < $setup_keep
          || [get_property [endpoint_object $endpoint] slack_max] < $setup_keep} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
  }
  puts "Hold swaps: round $round, [llength $misses] endpoints under $hold_target ps, $swapped cells swapped to RVT"
  if {!$swapped} break
}

# CHECK
# Every cell keeps its place, orientation and outline, and no cell is added or removed.
set swaps [eco_check_cells $block $before]
set file [open $build_dir/7_1_hold_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "Hold swaps: [llength $swaps] cells swapped to RVT, no cell moved, added or resized"
