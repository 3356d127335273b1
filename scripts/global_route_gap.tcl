source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set view [setting VIEW]
set out [setting OUT]
if {$view ni {estimate routed}} {
  error "VIEW must be estimate or routed, not '$view'"
}
foreach name {DB SPEF RC ENDPOINTS} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    error "$name $::env($name) is not readable"
  }
}
file mkdir [file dirname $out]

# DATABASE AND LIBRARIES
read_db [setting DB]
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# WIRES
# Each signal net's length in um on each routing layer, its vias on each cut layer, its type and the centre of its
# box. The estimate's lengths are those of its global routes, from gcell centre to gcell centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set levels [$tech getRoutingLayerCount]
set header {net type x y}
for {set level 1} {$level <= $levels} {incr level} {
  lappend header [[$tech findRoutingLayer $level] getName]
}
for {set level 1} {$level < $levels} {incr level} {
  lappend header V$level
}
set file [open $out.wires w]
puts $file $header

set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  for {set level 1} {$level <= $levels} {incr level} {
    set lengths($level) 0
    set vias($level) 0
  }
  set boxes {}
  if {$view eq "routed"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          incr vias([[$via getBottomLayer] getRoutingLevel])
        } else {
          incr lengths([[$item getTechLayer] getRoutingLevel]) [$item getLength]
          lappend boxes [$item getBox]
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set upper [[$guide getViaLayer] getRoutingLevel]
      lappend boxes $rect
      # A via guide stands for one via. One that covers a pin comes twice, once from each side.
      if {$upper > $level} {
        incr vias($level)
      } elseif {$upper == $level} {
        incr lengths($level) [expr {max([$rect dx], [$rect dy]) - min([$rect dx], [$rect dy])}]
      }
    }
  }
  if {![llength $boxes]} continue
  set xs {}
  set ys {}
  foreach rect $boxes {
    lappend xs [$rect xMin] [$rect xMax]
    lappend ys [$rect yMin] [$rect yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  incr written
  puts $file [format "%s %s %.2f %.2f %s %s" [$net getName] [$net getSigType] \
    [expr {double([lindex $xs 0] + [lindex $xs end]) / 2 / $dbu}] \
    [expr {double([lindex $ys 0] + [lindex $ys end]) / 2 / $dbu}] \
    [join [lmap level [lsort -integer [array names lengths]] {format %.3f [expr {double($lengths($level)) / $dbu}]}]] \
    [join [lmap level [lrange [lsort -integer [array names vias]] 0 end-1] {set vias($level)}]]]
}
close $file
if {!$written} {
  error "no signal net has [expr {$view eq "routed" ? "wires" : "global routes"}]"
}
puts "Wires of $written nets written"

# PARASITICS AND CONSTRAINTS
# The estimate follows flow/global_route.tcl. The global routes are rebuilt from the guides stored in the database,
# not from the guide file, whose read drops the pin connections from the estimate.
if {$view eq "estimate"} {
  set_wire_rc -clock -layer M5
  if {[info exists ::env(RC)] && $::env(RC) ne ""} {
    source $::env(RC)
  }
  estimate_parasitics -global_routing -spef_file $out.spef
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
} else {
  time_spef [setting SPEF]
}

# Both views are timed in the functional mode, as the flow reports global route.
hold_test_ports
report_corners [string totitle $view]

# ENDPOINTS
# Each line has the slack, the arrival at the startpoint (the launch clock at a register) and at the endpoint, in ps.
# The view's own worst endpoints come first, then every endpoint with its slack alone, then the worst hundred of
# each check of another view's list (ENDPOINTS), so that both views split the same endpoints' slack.
proc write_path {file check path} {
  set start [get_full_name [get_property $path startpoint]]
  set points [get_property $path points]
  set launch ""
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $start} {
      set launch [get_property $point arrival]
      break
    }
  }
  if {$launch eq ""} {
    error "the $check path to [get_full_name [get_property $path endpoint]] does not pass its startpoint"
  }
  puts $file [format "%s %s %.3f %.3f %.3f %s" $check [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $launch [get_property [lindex $points end] arrival] $start]
}

set checks {setup max slow hold min fast}
set file [open $out.endpoints w]
foreach {check side scene} $checks {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    error "no $check paths at the $scene corner"
  }
  foreach path $paths {
    write_path $file $check $path
  }
}

# Every endpoint's slack alone, so that the worst of any other view are found here
foreach {check side scene} $checks {
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    puts $file [format "%s %s %.3f nan nan -" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set listed {setup {} hold {}}
  set source [open $::env(ENDPOINTS)]
  while {[gets $source line] >= 0} {
    lassign $line check endpoint slack
    if {$check ni {setup hold} || ![string is double -strict $slack]} {
      error "$::env(ENDPOINTS): unparsed line '$line'"
    }
    if {![dict exists $listed $check $endpoint] || $slack < [dict get $listed $check $endpoint]} {
      dict set listed $check $endpoint $slack
    }
  }
  close $source
  foreach {check side scene} $checks {
    set worst [lrange [lsort -real -stride 2 -index 1 [dict get $listed $check]] 0 199]
    if {[llength $worst] < 200} {
      error "$::env(ENDPOINTS) lists [expr {[llength $worst] / 2}] $check endpoints, not 100"
    }
    foreach {endpoint slack} $worst {
      set target [sta::find_pin $endpoint]
      if {$target eq "NULL"} {
        error "endpoint $endpoint of $::env(ENDPOINTS) is not in the design"
      }
      set path [find_timing_paths -to $target -path_delay $side -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $path] != 1} {
        error "no $check path to $endpoint at the $scene corner"
      }
      write_path $file $check $path
    }
  }
}
close $file

# PATH NETS
# The nets of the data path of each of the hundred worst paths, named by their load pins on the path
set file [open $out.paths w]
foreach {check side scene} $checks {
  foreach path [lrange [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100 \
                         -endpoint_path_count 1 -sort_by_slack] 0 99] {
    set nets {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend nets [get_full_name $net]
      }
    }
    puts $file [format "%s %s %.3f %s" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [join [lsort -unique $nets]]]
  }
}
close $file

puts "Global route gap: $view view written to $out"
