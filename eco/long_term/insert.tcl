source [file dirname [info script]]/../../flow/setup.tcl
source $flow_dir/eco_guard.tcl
source [file dirname [info script]]/anchors.tcl
package require json
read_db $::env(ECO_START_DB)

# LIBRARIES
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS OF THE RELEASE
# Synthesis names a register after the RTL signal and bit, followed by the flip-flop's kind after a dollar sign.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string last {$} $name]
  if {$cut < 0 || ![string match {SDF*} [[$inst getMaster] getName]]} continue
  set key [string range $name 0 [expr {$cut - 1}]]
  if {[dict exists $registers $key]} {
    error "two registers answer to $key"
  }
  dict set registers $key $inst
}

proc register {name} {
  global registers
  set key [escaped $name]
  if {![dict exists $registers $key]} {
    error "no register $name in the start database"
  }
  return [dict get $registers $key]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

# The net behind a port's input buffer, so that the port keeps its single buffer load.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name does not feed exactly one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [net_of $iterm] $buffer]
    }
  }
  error "the buffer of port $name has no output"
}

# Resolves one anchor to the net it reads, the pin it drives, and the cell that places it.
proc resolve {kind target} {
  switch $kind {
    qn {
      set inst [register $target]
      return [list [net_of [pin_of $inst QN]] [pin_of $inst D] $inst]
    }
    d {
      set inst [register $target]
      return [list [net_of [pin_of $inst D]] [pin_of $inst D] $inst]
    }
    clock {
      set inst [register $target]
      return [list [net_of [pin_of $inst CLK]] NULL ""]
    }
    port {
      lassign [port_net $target] net buffer
      return [list $net NULL $buffer]
    }
    enable {
      global block
      set inst [$block findInst [escaped $target]]
      if {$inst eq "NULL"} {
        error "no clock gate $target"
      }
      return [list [net_of [pin_of $inst ENA]] [pin_of $inst ENA] $inst]
    }
  }
  error "unknown anchor kind $kind"
}

# NETLIST OF THE ECO
set file [open $::env(ECO_NETLIST)]
set modules [dict get [json::json2dict [read $file]] modules]
close $file
set top [dict get $modules lt_eco]

# Top-level bits: inputs read anchors, outputs drive anchors' pins, the rest join the units.
set top_inputs {}
set top_outputs {}
set candidate_outputs {}
dict for {port definition} [dict get $top ports] {
  if {![dict exists $anchors $port]} {
    error "the ECO's port $port has no anchor"
  }
  lassign [dict get $anchors $port] kind targets
  set port_bits [dict get $definition bits]
  if {[llength $port_bits] != [llength $targets]} {
    error "port $port has [llength $port_bits] bits and [llength $targets] anchors"
  }
  if {$kind eq "candidate"} {
    foreach bit $port_bits target $targets {
      dict set candidate_outputs $bit $target
    }
    continue
  }
  foreach bit $port_bits target $targets {
    lassign [resolve $kind $target] net pin inst
    if {[dict get $definition direction] eq "input"} {
      dict set top_inputs $bit [list $net $inst $kind]
    } else {
      dict set top_outputs $bit [list $pin $inst $net]
    }
  }
}
puts "ECO: [dict size $top_inputs] input and [dict size $top_outputs] output anchors resolved"

# START STATE
# The fill goes, and every cell of the release is locked, so that legalization moves only the new cells.
remove_fillers
set before [eco_snapshot $block]
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# CANDIDATE NETS
# Lines of lane, signal, polarity, net and the loads to move, from eco/long_term/match.py.
set matches {}
set moved_loads 0
set file [open $::env(ECO_MATCH)]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "unparsed line in $::env(ECO_MATCH): $line"
  }
  lassign $fields lane signal polarity net pins
  if {$polarity ni {+ &}} {
    error "$net carries the inverse of lane $lane $signal, which the ECO does not handle"
  }
  if {$pins eq ""} continue
  dict lappend matches "$lane $signal" [list $polarity [split $net " "] [split $pins " "]]
}
close $file

# CELLS
set touched {}
set new_nets {}
set top_nets {}
set added {}
set flops {}
set on_candidate {}
set count 0

proc new_net {name} {
  global block new_nets touched
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  dict set new_nets $name $net
  dict set touched $name $net
  return $net
}

proc top_net {bit} {
  global top_inputs top_nets
  if {[dict exists $top_inputs $bit]} {
    return [lindex [dict get $top_inputs $bit] 0]
  }
  if {![dict exists $top_nets $bit]} {
    dict set top_nets $bit [new_net "eco_lt_bit_$bit"]
  }
  return [dict get $top_nets $bit]
}

dict for {instance cell} [dict get $top cells] {
  if {![dict exists $units $instance]} {
    error "the ECO's instance $instance joins no unit"
  }
  set unit [dict get $units $instance]
  set module [dict get $modules [dict get $cell type]]
  set connections [dict get $cell connections]

  # Module bits at the ports map to top-level bits.
  set inputs {}
  set outputs {}
  dict for {port definition} [dict get $module ports] {
    foreach module_bit [dict get $definition bits] top_bit [dict get $connections $port] {
      if {[dict get $definition direction] eq "input"} {
        dict set inputs $module_bit $top_bit
      } else {
        dict set outputs $module_bit $top_bit
      }
    }
  }
  set local {}
  set module_nets {}
  foreach module_bit [dict keys $outputs] {
    if {[dict exists $inputs $module_bit]} continue
    set top_bit [dict get $outputs $module_bit]
    if {[dict exists $top_outputs $top_bit] || [dict exists $candidate_outputs $top_bit]} {
      dict set module_nets $module_bit [new_net "$unit/eco_lt_out_$top_bit"]
    } else {
      dict set module_nets $module_bit [top_net $top_bit]
    }
  }

  dict for {name gate} [dict get $module cells] {
    set type [dict get $gate type]
    set master [$db findMaster $type]
    if {[string match {DFFHQNx1_*} $type]} {
      # New registers are scan flip-flops, as the release's are. Their scan pins are stitched below.
      set master [$db findMaster [string map {DFFHQNx1 SDFHx1} $type]]
      set key "$instance/[string range $name 0 [expr {[string first {$} $name] - 1}]]"
      if {![dict exists $register_names $key]} {
        error "the ECO's register $key has no name in anchors.tcl"
      }
      set inst_name [escaped [dict get $register_names $key]]
    } else {
      set inst_name "$unit/eco_lt_[incr count]"
    }
    if {$master eq "NULL"} {
      error "no master for $type"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} {
      error "instance $inst_name exists already"
    }
    lappend added $inst
    if {[string match {SDF*} [$master getName]]} {
      lappend flops $inst
    }
    dict for {pin pin_bits} [dict get $gate connections] {
      if {[llength $pin_bits] != 1} {
        error "$name pin $pin has [llength $pin_bits] bits"
      }
      set bit [lindex $pin_bits 0]
      if {![string is integer $bit]} {
        error "$name pin $pin is tied to $bit"
      }
      if {[dict exists $inputs $bit]} {
        set net [top_net [dict get $inputs $bit]]
      } elseif {[dict exists $module_nets $bit]} {
        set net [dict get $module_nets $bit]
      } else {
        set net [new_net "$unit/eco_lt_net_[incr count]"]
        dict set module_nets $bit $net
      }
      set iterm [pin_of $inst $pin]
      $iterm connect $net
      dict set touched [$net getName] $net
    }
  }

  # Each candidate net of the lane gets its add bit through an OR gate, and the loads that match.py chose move to
  # the gate's output.
  dict for {module_bit top_bit} $outputs {
    if {![dict exists $candidate_outputs $top_bit]} continue
    set key [dict get $candidate_outputs $top_bit]
    if {![dict exists $matches $key]} {
      error "match.py found no net for lane [lindex $key 0] [lindex $key 1]"
    }
    set rows [dict get $matches $key]
    set add [dict get $module_nets $module_bit]
    set candidate ""
    foreach row $rows {
      lassign $row polarity nets pins
      if {$polarity eq "+"} {
        # A net of the candidate: one OR gate per signal takes the first such net and the add bit.
        if {$candidate eq ""} {
          set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] "$unit/eco_lt_[incr count]"]
          lappend added $gate
          dict set on_candidate [$gate getName] 1
          set candidate [new_net "$unit/eco_lt_net_[incr count]"]
          [pin_of $gate A] connect [$block findNet [lindex $nets 0]]
          [pin_of $gate B] connect $add
          [pin_of $gate Y] connect $candidate
        }
        set target $candidate
      } else {
        # Two factors of an out-of-range flag at its register's AND gate: both pins take their product with the
        # add bit ORed in.
        set gate [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_L] "$unit/eco_lt_[incr count]"]
        lappend added $gate
        dict set on_candidate [$gate getName] 1
        set target [new_net "$unit/eco_lt_net_[incr count]"]
        [pin_of $gate A1] connect [$block findNet [lindex $nets 0]]
        [pin_of $gate A2] connect [$block findNet [lindex $nets 1]]
        [pin_of $gate B] connect $add
        [pin_of $gate Y] connect $target
      }
      foreach net_name $nets {
        dict set touched $net_name [$block findNet $net_name]
      }
      foreach pin $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
          error "match.py names $pin, which is no pin of the block"
        }
        set iterm [pin_of $inst [string range $pin [expr {$cut + 1}] end]]
        if {[[$iterm getNet] getName] ni $nets} {
          error "$pin is not on [join $nets { or }]"
        }
        $iterm disconnect
        $iterm connect $target
        incr moved_loads
      }
    }
  }

  # Each driven register pin moves to the new net, unless the module passes its old net through.
  dict for {module_bit top_bit} $outputs {
    if {[dict exists $candidate_outputs $top_bit]} continue
    if {![dict exists $top_outputs $top_bit]} continue
    lassign [dict get $top_outputs $top_bit] pin inst old_net
    if {[dict exists $inputs $module_bit]} {
      if {[top_net [dict get $inputs $module_bit]] ne $old_net} {
        error "[$inst getName] would be driven by another register's net"
      }
      continue
    }
    set net [dict get $module_nets $module_bit]
    dict set touched [$old_net getName] $old_net
    $pin disconnect
    $pin connect $net
  }
}
puts "ECO: [llength $added] cells added, [llength $flops] of them registers, $moved_loads candidate loads moved"

# PLACEMENT
# Each new cell starts at the mean of what it connects to and is relaxed in turn: an anchor net pulls towards its
# register or port buffer, a new net towards every cell on it. Clock, scan enable and scan input pins do not pull.
# Legalization then finds free sites near there. The add bit (pin B) of a gate on a candidate net does not pull
# either: it arrives with 135 ps or more to spare, while the candidate net lies on the lanes' tightest paths.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set anchor_points {}
dict for {bit input} $top_inputs {
  lassign $input net inst kind
  if {$kind ne "clock" && $inst ne ""} {
    dict set anchor_points [$net getName] [centre $inst]
  }
}

set is_added {}
foreach inst $added {
  dict set is_added [$inst getName] 1
}

set links {}
foreach inst $added {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[dict exists $on_candidate [$inst getName]] && [[$iterm getMTerm] getName] eq "B"} continue
    lappend nets $net
  }
  dict set links [$inst getName] $nets
}

set core [$block getCoreArea]
set position {}
foreach inst $added {
  dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] \
    [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $added {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set points 0
    foreach net [dict get $links $name] {
      if {[dict exists $anchor_points [$net getName]]} {
        lassign [dict get $anchor_points [$net getName]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr points
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        set other_name [$other getName]
        if {$other_name eq $name} continue
        if {[dict exists $is_added $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr points
      }
    }
    if {$points} {
      dict set next $name [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
    } else {
      dict set next $name [dict get $position $name]
    }
  }
  set position $next
}

# SPREADING
# Relaxed points cluster: the three lanes' new logic meets between the collocated data and the lanes' stage 1
# registers, and legalization alone filled one 10 um square to 90% of its area, where release 1.2 has no square
# above 73%. Its route then stalled at 2,570 violations, nearly all round that spot (runs/long_term_eco.rst,
# "Crowded ECO logic"). Each new cell therefore takes the nearest 10 um square, by its relaxed point, whose row
# area stays within spread_fill when the cell is added; the squares fill in the order of the cells' names. The OR
# and AO21 gates on the candidate nets lie on the lanes' tightest paths and stay at their relaxed points; their area
# and pins are counted first. A square also takes new logic only while its signal pins stay within pin_cap, the 90th
# percentile of the start database's squares: with the fill limit alone, the lanes' OA222 and OA21 gates went into
# the column of squares that the lanes' own logic already made dense (1,431 to 1,610 pins) and brought two of them
# to 2,166 pins, where release 1.2 has 1,758 at most, and that route stalled too (runs/long_term_eco.rst, "Crowded
# ECO logic").
set spread_fill 0.70
set spread_bin [expr {10 * $dbu}]
set bins_x [expr {int(ceil(double([$core xMax]) / $spread_bin))}]
set bins_y [expr {int(ceil(double([$core yMax]) / $spread_bin))}]
set bin_room [dict create]
set bin_used [dict create]
proc overlap {a_min a_max b_min b_max} {
  return [expr {max(0, min($a_max, $b_max) - max($a_min, $b_min))}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set bx [expr {[$box xMin] / $spread_bin}]} {$bx * $spread_bin < [$box xMax]} {incr bx} {
    set by [expr {[$box yMin] / $spread_bin}]
    set width [overlap [$box xMin] [$box xMax] [expr {$bx * $spread_bin}] [expr {($bx + 1) * $spread_bin}]]
    dict incr bin_room "$bx $by" [expr {$width * ([$box yMax] - [$box yMin])}]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  dict for {key room} $bin_room {
    lassign $key bx by
    set area [expr {[overlap [$box xMin] [$box xMax] [expr {$bx * $spread_bin}] [expr {($bx + 1) * $spread_bin}]] *
      [overlap [$box yMin] [$box yMax] [expr {$by * $spread_bin}] [expr {($by + 1) * $spread_bin}]]}]
    dict set bin_room $key [expr {max(0, $room - $area)}]
  }
}
proc signal_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      incr count
    }
  }
  return $count
}
set bin_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $is_added [$inst getName]]} continue
  lassign [centre $inst] x y
  set key "[expr {int($x / $spread_bin)}] [expr {int($y / $spread_bin)}]"
  dict incr bin_used $key [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  dict incr bin_pins $key [signal_pins $inst]
}
set pin_counts [lsort -integer [dict values $bin_pins]]
set pin_cap [lindex $pin_counts [expr {[llength $pin_counts] * 9 / 10}]]
foreach inst $added {
  if {![dict exists $on_candidate [$inst getName]]} continue
  lassign [dict get $position [$inst getName]] x y
  set key "[expr {int($x / $spread_bin)}] [expr {int($y / $spread_bin)}]"
  dict incr bin_used $key [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  dict incr bin_pins $key [signal_pins $inst]
}
set spread_moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  if {[dict exists $on_candidate [$inst getName]]} continue
  lassign [dict get $position [$inst getName]] x y
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set cell_pins [signal_pins $inst]
  set home_x [expr {int($x / $spread_bin)}]
  set home_y [expr {int($y / $spread_bin)}]
  set chosen ""
  for {set ring 0} {$ring < max($bins_x, $bins_y) && $chosen eq ""} {incr ring} {
    set best ""
    for {set bx [expr {$home_x - $ring}]} {$bx <= $home_x + $ring} {incr bx} {
      for {set by [expr {$home_y - $ring}]} {$by <= $home_y + $ring} {incr by} {
        if {max(abs($bx - $home_x), abs($by - $home_y)) != $ring} continue
        set key "$bx $by"
        if {![dict exists $bin_room $key]} continue
        set used [expr {[dict exists $bin_used $key] ? [dict get $bin_used $key] : 0}]
        if {$used + $area > $spread_fill * [dict get $bin_room $key]} continue
        set pins [expr {[dict exists $bin_pins $key] ? [dict get $bin_pins $key] : 0}]
        if {$pins + $cell_pins > $pin_cap} continue
        set near_x [expr {min(max($x, $bx * $spread_bin), ($bx + 1) * $spread_bin - 1)}]
        set near_y [expr {min(max($y, $by * $spread_bin), ($by + 1) * $spread_bin - 1)}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $key $near_x $near_y]
        }
      }
    }
    set chosen $best
  }
  if {$chosen eq ""} {
    error "no 10 um square has room for [$inst getName] within a fill of $spread_fill and $pin_cap pins"
  }
  lassign $chosen distance key x y
  dict incr bin_used $key $area
  dict incr bin_pins $key $cell_pins
  if {$distance > 0} {
    incr spread_moved
    dict set position [$inst getName] [list $x $y]
  }
}
puts "ECO: $spread_moved new cells spread to a 10 um square with room, within a fill of $spread_fill and\
  $pin_cap signal pins; [dict size $on_candidate] gates on candidate nets kept at their relaxed points"

foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

set displacement 0.0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "ECO: new cells legalized, largest move from the relaxed point %.1f um" $displacement]

# CLOCKS
# A new register takes the clock net of the nearest leaf under the same root as its anchor, so that the tree keeps
# its balance and no leaf takes all of them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root $net
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {CKBUF*} [$master getName]]} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set root [$input getNet]
  }
  dict set clock_roots $name $root
  return $root
}

set clock_roots {}
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $is_added [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match {*DF*} [[$inst getMaster] getName]]} continue
  set leaf [$clock getNet]
  dict lappend leaves [[clock_root $leaf] getName] $inst
}

set leaf_sinks {}
dict for {root sinks} $leaves {
  foreach sink $sinks {
    dict lappend leaf_sinks [[[$sink findITerm CLK] getNet] getName] $sink
  }
}
set leaf_centres {}
dict for {leaf sinks} $leaf_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [centre $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set leaf_centres $leaf [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

foreach inst $flops {
  set clock [$inst findITerm CLK]
  set root [[clock_root [$clock getNet]] getName]
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  foreach sink [dict get $leaves $root] {
    set leaf [[[$sink findITerm CLK] getNet] getName]
    lassign [dict get $leaf_centres $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [$block findNet $best]
  dict set touched [[$clock getNet] getName] [$clock getNet]
  $clock disconnect
  $clock connect $net
  dict set touched $best $net
}

# SCAN CHAINS
# Each chain is walked from its scan input. A new register goes in behind the nearest register of a chain of its
# own clock whose successor reads its output directly, at most three to a core chain so that the core chains stay
# within a few flip-flops of each other. The fabric chain takes the hclk registers.
set chains {}
set follows {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [port_net "scan_in\[$chain\]"] net
  set members {}
  while {1} {
    set next ""
    set buffered 0
    set frontier [list $net]
    while {$next eq "" && [llength $frontier]} {
      set others {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
            break
          }
          if {[string match {BUF*} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend others [$output getNet]
              }
            }
          }
        }
      }
      if {$next eq "" && [llength $others]} {
        set buffered 1
      }
      set frontier $others
    }
    if {$next eq ""} break
    if {[llength $members] && !$buffered} {
      dict set follows [[lindex $members end] getName] $next
    }
    lappend members $next
    set net [net_of [pin_of $next QN]]
  }
  lappend chains $members
}
puts "ECO: chain lengths before [lmap members $chains {llength $members}]"

set quota {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set quota $chain [expr {$chain == 15 ? 1000 : 3}]
}
set taken {}
set stitched {}
foreach inst $flops {
  set fabric [string match {u_regs/*} [$inst getName]]
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  for {set chain 0} {$chain < 16} {incr chain} {
    if {($chain == 15) != $fabric || [dict get $quota $chain] == 0} continue
    foreach member [lindex $chains $chain] {
      set name [$member getName]
      if {![dict exists $follows $name] || [dict exists $taken $name]} continue
      lassign [centre $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $member]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no place in a chain for [$inst getName]"
  }
  lassign $best chain member
  dict set taken [$member getName] 1
  dict set quota $chain [expr {[dict get $quota $chain] - 1}]
  set successor [dict get $follows [$member getName]]
  set scan_net [net_of [pin_of $member QN]]
  set enable_net [net_of [pin_of $successor SE]]
  [pin_of $inst SI] connect $scan_net
  [pin_of $inst SE] connect $enable_net
  [pin_of $successor SI] disconnect
  [pin_of $successor SI] connect [net_of [pin_of $inst QN]]
  foreach net [list $scan_net $enable_net [net_of [pin_of $inst QN]]] {
    dict set touched [$net getName] $net
  }
  dict lappend stitched $chain [$inst getName]
  lappend chain_report [format "%s chain %d behind %s, %.1f um" [$inst getName] $chain [$member getName] \
    [expr {$best_distance / $dbu}]]
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set extra [expr {[dict exists $stitched $chain] ? [llength [dict get $stitched $chain]] : 0}]
  lappend lengths [expr {[llength [lindex $chains $chain]] + $extra}]
}
puts "ECO: chain lengths after $lengths"

# TIMING OF THE NEW LOGIC
# Release 1.2's nets keep their extraction and the new nets get the placement estimate. Repair may buffer only the
# new nets and the nets that the ECO changed: the others are marked don't-touch. Cells are not marked, since a
# don't-touch load stops buffering with RSZ-3006; a release cell that the repair resizes is set back to its master
# afterwards, and only its threshold voltage may change.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
time_spef [file rootname $::env(ECO_START_DB)].spef
report_worst_paths "ECO inserted"
set release_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend release_nets $net
  }
}
set_flow_dont_use
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
foreach net $release_nets {
  $net setDoNotTouch 0
}
set restored 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [lindex $state 0]
  if {[[$inst getMaster] getName] ne $master &&
      [lindex [eco_flavour $master] 0] ne [lindex [eco_flavour [[$inst getMaster] getName]] 0]} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
}
puts "ECO: $restored release cells set back to their size after the repair"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_added [$inst getName]]} {
    lappend added $inst
    dict set is_added [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $before_nets [$net getName]]} {
    dict set touched [$net getName] $net
    dict set new_nets [$net getName] $net
  }
}
report_worst_paths "ECO repaired"

# CHECK
# No cell of the release moved, changed its size or went, and every new cell has its pins connected.
set release_swaps {}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the ECO removed $name"
  }
  lassign $state master location orient
  set now [[$inst getMaster] getName]
  if {[lindex [eco_flavour $master] 0] ne [lindex [eco_flavour $now] 0] || $location ne [$inst getLocation] ||
      $orient ne [$inst getOrient]} {
    error "the ECO changed $name"
  }
  if {$master ne $now} {
    lappend release_swaps [list $name $master $now]
  }
}
puts "ECO: [llength $release_swaps] release cells swapped to another threshold voltage, none moved or resized"
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# WIRES
# Every net that gained or lost a pin is routed again from its new guides.
global_route -end_incremental -congestion_report_file $build_dir/reports/8_1_congestion.rpt
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route, [dict size $new_nets] of them new"

# RECORD
set file [open $build_dir/8_1_insert.txt w]
puts $file "cells [llength $added]"
puts $file "registers [llength $flops]"
puts $file "nets_routed [dict size $touched]"
puts $file "nets_new [dict size $new_nets]"
puts $file "release_swaps [llength $release_swaps]"
puts $file "chains $lengths"
foreach line $chain_report {
  puts $file $line
}
close $file

# The chain list that the scan check reads: release 1.2's, with the new lengths. Each register went in behind a
# register that has a successor, so every chain keeps its first and last register.
set file [open [file dirname $::env(ECO_START_DB)]/reports/scan_chains.txt]
set listed [lsearch -all -inline -not -exact [split [read $file] "\n"] {}]
close $file
set file [open $build_dir/reports/scan_chains.txt w]
foreach line $listed {
  set fields [split $line " "]
  lassign $fields chain clock length
  if {$length != [llength [lindex $chains $chain]]} {
    error "release 1.2's chain list gives chain $chain $length registers, the netlist [llength [lindex $chains $chain]]"
  }
  puts $file [join [lreplace $fields 2 2 [lindex $lengths $chain]] " "]
}
close $file

write_guides $build_dir/8_1_insert.guide
write_db $build_dir/8_1_insert.odb
