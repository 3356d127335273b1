source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_3_place.odb

# LIBRARIES
read_corner_libraries

read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use

# The platform's clock wire estimate is near M2's resistance. The tree is routed on M4 and above, where M5 is typical.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, balanced apart from the registers, which clocks them
# well before their flops. Their clock pins are taken off the clock before the tree is built and are hung on the
# register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the core clock"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# LEAF BUFFERS BESIDE THEIR SINKS
# The tree builder puts a leaf buffer at a branch point of its tree, and one that falls on an SRAM is legalized to
# the nearest edge of it, which may face away from its sinks. On the grade's third build two leaves below the
# gather's region2 and region3 gates stood west of line buffer 3 with their registers east of it; their routed nets
# went round the macro, and sign-off read up to 71.8 ps of clock slew at TT against the 60 ps limit
# (runs/speed_grade.rst). A leaf buffer, one whose loads are all clock pins of registers or clock gates, standing
# more than 10 um from the centre of its sinks is put at the sink nearest that centre; the long wire then lies on
# the tree net above it, which drives buffer inputs only.
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      set leaf 0
      break
    }
    lappend sinks [$iterm getInst]
  }
  if {!$leaf || ![llength $sinks]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance <= 10000} continue
  set nearest ""
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    set gap [expr {abs($sink_x - $centre_x) + abs($sink_y - $centre_y)}]
    if {$nearest eq "" || $gap < $least} {
      set nearest $sink
      set least $gap
    }
  }
  $inst setLocation {*}[$nearest getLocation]
  incr leaf_moves
  puts [format "Clock leaf %s: %d sinks, moved %.1f um to its sinks' centre" [$inst getName] [llength $sinks] \
    [expr {$distance / 1000.0}]]
}
puts "Clock leaf buffers moved beside their sinks: $leaf_moves"

# Buffers and scan flops reached from a net through buffers only
proc buffered_fanout {net} {
  set buffers {}
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend flops $inst
      }
    }
  }
  return [list $buffers $flops]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers of the ungated core clock tree: reached from the clk port through tree buffers only
set tree_buffers [lindex [buffered_fanout [[$block findBTerm clk] getNet]] 0]

# CLOCK ARRIVALS OF THE BARE TREE
# The SRAMs are still off the clock, so the paths from their outputs are left unconstrained until they are hung.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints 0
set_propagated_clock [all_clocks]

set tree_nets {}
foreach inst $tree_buffers {
  dict set tree_nets [[$inst findITerm Y] getNet] 1
}
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $tree_nets [[$inst findITerm CLK] getNet]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival > 0} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
puts [format "Register clock: mean arrival %.1f ps over %d flops on the ungated core tree" $register_mean $count]

# GATED BRANCHES
# The tree builder clocks the registers behind the clock gates about 30 ps ahead of the ungated ones. A core clock
# gate whose registers arrive ahead of the ungated mean gets a BUFx12 on its output, one a round, for up to three
# rounds. A buffer stays only where it brings the branch's mean arrival nearer the ungated mean, so a branch that
# is ahead by less than half a buffer's delay keeps none.
proc on_core_clock {gate} {
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc mean_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

set core_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [on_core_clock $inst]} {
    lappend core_gates $inst
  }
}
set delayed 0
set serial 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set trials {}
  foreach gate $core_gates {
    set registers [lindex [buffered_fanout [[$gate findITerm GCLK] getNet]] 1]
    if {![llength $registers]} continue
    set mean [mean_arrival $registers]
    if {$mean >= $register_mean} continue
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$gate getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_gate_delay_$serial]
    set delayed_net [odb::dbNet_create $block clknet_gate_delay_$serial]
    $delayed_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed_net
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $delayed_net
    incr delayed
    incr serial
    lappend trials [list $gate $buffer $registers $mean $loads]
  }

  estimate_parasitics -placement
  set kept 0
  foreach trial $trials {
    lassign $trial gate buffer registers before loads
    set after [mean_arrival $registers]
    if {abs($after - $register_mean) < $register_mean - $before} {
      incr kept
      puts [format "Clock gate %s: %d registers from %.1f to %.1f ps, one buffer added" [$gate getName] \
        [llength $registers] $before $after]
      continue
    }
    set output [[$buffer findITerm A] getNet]
    set delayed_net [[$buffer findITerm Y] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed_net
    incr delayed -1
    puts [format "Clock gate %s: %d registers at %.1f ps, a buffer would give %.1f ps, none added" [$gate getName] \
      [llength $registers] $before $after]
  }
  if {!$kept} break
}
puts "Clock gates: [llength $core_gates] on the core clock, $delayed delay buffers added"

# SRAM CLOCK
# An SRAM clock pin loads as much as fifty flops. Each SRAM gets two BUFx12: a trunk buffer beside the driver of the
# tree net that feeds it, so that the tree net carries no long wire, and a leaf buffer beside its clock pins, so that
# the long wire carries one buffer input. Every fakeram input wants 50 ps of hold, so the SRAMs are clocked 55 ps
# ahead of the mean register arrival at SS, which their set-up slack pays for. Each feed's own delay is measured on
# its trunk and leaf, and the feed is chosen again with it, until no SRAM moves or five rounds have passed. The
# window of arrivals searched opens at 10 ps: opened at 30 ps, it let the third build keep g_bank[4] 29.5 ps early
# of its target at this stage, 84 ps ahead of the registers at sign-off against the project's 80 ps bound.
set target [expr {$register_mean - 55.0}]

proc create_buffer {name input x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_$name]
  set output [odb::dbNet_create $::block clknet_$name]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

# The nearest tree buffer whose output arrives within a window of the wanted time, widened by 10 ps until one is
# found, at most two SRAMs a net
proc choose_feed {x y wanted taken} {
  set nearest ""
  for {set window 10.0} {$nearest eq "" && $window <= 120.0} {set window [expr {$window + 10.0}]} {
    foreach buffer $::tree_buffers {
      if {abs([output_arrival $buffer] - $wanted) > $window} continue
      if {[dict exists $taken $buffer] && [dict get $taken $buffer] >= 2} continue
      lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $least} {
        set nearest $buffer
        set least $distance
      }
    }
  }
  return $nearest
}

set trunks {}
set taken {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $trunks [$inst getName]]} {
    set leaf [lindex [dict get $trunks [$inst getName]] 1]
    $iterm connect [[$leaf findITerm Y] getNet]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set feed [choose_feed $x $y $target $taken]
  if {$feed eq ""} {
    error "no clock tree net can clock [$inst getName] near [format %.0f $target] ps"
  }
  dict incr taken $feed
  set index [dict size $trunks]
  set trunk [create_buffer sram_trunk_$index [[$feed findITerm Y] getNet] {*}[$feed getLocation]]
  set leaf [create_buffer sram_leaf_$index [[$trunk findITerm Y] getNet] $x $y]
  dict set trunks [$inst getName] [list $trunk $leaf $iterm]
  $iterm connect [[$leaf findITerm Y] getNet]
}

for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name trunk_leaf} $trunks {
    lassign $trunk_leaf trunk leaf iterm
    set feed [net_driver [[$trunk findITerm A] getNet]]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set feed_delay [expr {[get_property $pin arrival_max_rise] - [output_arrival $feed]}]
    lassign [$iterm getAvgXY] found x y
    dict incr taken $feed -1
    set chosen [choose_feed $x $y [expr {$target - $feed_delay}] $taken]
    if {$chosen eq "" || $chosen eq $feed} {
      dict incr taken $feed
      puts [format "SRAM clock: %s at %.1f ps, fed from %s with %.1f ps of feed delay" $name \
        [get_property $pin arrival_max_rise] [[[$feed findITerm Y] getNet] getName] $feed_delay]
      continue
    }
    dict incr taken $chosen
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [[$chosen findITerm Y] getNet]
    $trunk setLocation {*}[$chosen getLocation]
    incr moved
    puts [format "SRAM clock: %s at %.1f ps with %.1f ps of feed delay, moved from %s to %s" $name \
      [get_property $pin arrival_max_rise] $feed_delay [[[$feed findITerm Y] getNet] getName] \
      [[[$chosen findITerm Y] getNet] getName]]
  }
  if {!$moved} break
}

# TREE LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which is known only now.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# CHAIN ORDER BY CLOCK ARRIVAL
# The chains were stitched by location before the tree existed, so a shift step often ran from an early-clocked flop
# into a later one, and two thirds of the hold misses after the tree were SI pins. Each chain keeps its flops, its
# first and last flop and its synchronizer pairs, and its inner flops are regrouped by clock leaf. The leaves are
# visited from the latest arrival to the earliest, the nearest first among those within 10 ps of the latest left.
proc flop_reached {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain 0
set moved 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set members {}
  set inst [flop_reached [$port getNet]]
  while {$inst ne ""} {
    lappend members $inst
    set inst [flop_reached [[$inst findITerm QN] getNet]]
  }
  set head [lrange $members 0 0]
  if {[string match *sync_stage1* [[lindex $head 0] getName]]} {
    set head [lrange $members 0 1]
  }
  set tail [lrange $members end end]
  if {[string match *sync_stage1* [[lindex $members end-1] getName]]} {
    set tail [lrange $members end-1 end]
  }

  set units {}
  for {set index [llength $head]} {$index < [llength $members] - [llength $tail]} {incr index} {
    set inst [lindex $members $index]
    if {[string match *sync_stage1* [$inst getName]]} {
      lappend units [list $inst [lindex $members [incr index]]]
    } else {
      lappend units [list $inst]
    }
  }
  set groups {}
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set arrivals {}
  dict for {leaf group} $groups {
    set total 0.0
    foreach unit $group {
      set total [expr {$total + [clock_arrival [lindex $unit 0]]}]
    }
    dict set arrivals $leaf [expr {$total / [llength $group]}]
  }

  set leaves [dict size $groups]
  set order $head
  set here [lindex $head end]
  while {[dict size $groups]} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set best ""
    dict for {leaf group} $groups {
      if {[dict get $arrivals $leaf] < $latest - 10.0} continue
      foreach unit $group {
        set gap [distance $here [lindex $unit 0]]
        if {$best eq "" || $gap < $least} {
          set best $leaf
          set least $gap
        }
      }
    }
    set group [dict get $groups $best]
    dict unset groups $best
    dict unset arrivals $best
    while {[llength $group]} {
      set nearest 0
      for {set index 0} {$index < [llength $group]} {incr index} {
        set gap [distance $here [lindex $group $index 0]]
        if {$index == 0 || $gap < $least} {
          set nearest $index
          set least $gap
        }
      }
      set unit [lindex $group $nearest]
      set group [lreplace $group $nearest $nearest]
      lappend order {*}$unit
      set here [lindex $unit end]
    }
  }
  lappend order {*}$tail

  if {[llength $order] != [llength $members]} {
    error "chain $chain: [llength $order] flops after regrouping, [llength $members] before"
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set input [[lindex $order $index] findITerm SI]
    set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
      incr moved
    }
  }
  puts "Scan chain $chain: [llength $order] flops on $leaves clock leaves"
  incr chain
}
puts "Scan chains: $chain regrouped by clock leaf, $moved SI pins moved"

# Buffers left without a load by the regrouping
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach iterm $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "SRAM clock pin %s: arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_corners "Clock tree"

# TIMING REPAIR
# The fakeram inputs want about 50 ps of hold at each corner, which takes a chain of buffers per pin. Setup is
# repaired to the global-route gate of 34 ps, so that global route starts at its own margin.
repair_setup 34 -verbose
repair_timing -hold -hold_margin 10 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
check_srams
check_supplies

# REPORTS
hold_test_ports
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/4_cts_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/4_cts_hold_paths_$corner.rpt
}
report_corners "Repaired clock tree"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_clock_min_period
report_design_area
report_vt_share

write_db $build_dir/4_cts.odb
