# Guards of the routed-database ECO (flow/eco.tcl, flow/eco_apply.tcl). The ECO may only swap a cell for its twin
# of another threshold voltage; scripts/eco_guard_bad.tcl shows each guard failing on a database that breaks it.

# Splits an ASAP7 master name into its base and threshold-voltage flavour (L, R or SL); other masters have none.
proc eco_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return [list $master ""]
  }
  return [list $base $vt]
}

# Each instance's master, location and orientation, by name.
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $before
}

# Fails unless every cell of the snapshot keeps its place, orientation and base master, and no cell is added or
# removed. Returns the swaps as {name routed_master new_master} triples.
proc eco_check_cells {block before} {
  set swaps {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the ECO added $name"
    }
    incr count
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "the ECO moved $name"
    }
    set now [[$inst getMaster] getName]
    if {$master ne $now} {
      if {[lindex [eco_flavour $master] 0] ne [lindex [eco_flavour $now] 0]} {
        error "the ECO resized $name from $master to $now"
      }
      lappend swaps [list $name $master $now]
    }
  }
  if {$count != [dict size $before]} {
    error "the ECO removed [expr {[dict size $before] - $count}] cells"
  }
  return $swaps
}

# The signal nets that carry routed wires.
proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  return $routed
}

# Fails if any of the given nets has lost its wires.
proc eco_check_wires {routed} {
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      error "the swaps stripped the wires of [$net getName]"
    }
  }
}

# Makes the swaps that flow/eco.tcl chose, one {name routed_master new_master} triple each. Fails on a cell that the
# database doesn't hold with that master, and on a twin whose outline differs. Returns the count.
proc eco_apply_swaps {block lines} {
  set db [ord::get_db]
  set count 0
  foreach line $lines {
    lassign $line name master twin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "the routed database has no $name of $master"
    }
    set new [$db findMaster $twin]
    if {$new eq "NULL" || [$new getWidth] != [[$inst getMaster] getWidth]
        || [$new getHeight] != [[$inst getMaster] getHeight]} {
      error "$twin has another outline than $master"
    }
    $inst swapMaster $new
    incr count
  }
  return $count
}

# HOLD SWAPS
# One round of the hold step of flow/eco_hold.tcl: each fast-corner hold miss, by swaps to RVT twins that keep
# $::setup_keep of setup slack. Returns the count of misses and of swaps that stood.
proc endpoint_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc eco_hold_swaps {} {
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
          || [get_property [get_pins $name] slack_max] < $::setup_keep
          || [get_property [endpoint_object $endpoint] slack_max] < $::setup_keep} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
  }
  return [list [llength $misses] $swapped]
}
