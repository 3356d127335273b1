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
set top [dict get $modules cr_eco]

# Top-level bits: inputs read anchors, outputs drive anchors' pins, the rest join the units.
set top_inputs {}
set top_outputs {}
dict for {port definition} [dict get $top ports] {
  if {![dict exists $anchors $port]} {
    error "the ECO's port $port has no anchor"
  }
  lassign [dict get $anchors $port] kind targets
  set port_bits [dict get $definition bits]
  if {[llength $port_bits] != [llength $targets]} {
    error "port $port has [llength $port_bits] bits and [llength $targets] anchors"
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

# CELLS
set touched {}
set new_nets {}
set top_nets {}
set added {}
set flops {}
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
    dict set top_nets $bit [new_net "eco_cr_bit_$bit"]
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
    if {[dict exists $top_outputs $top_bit]} {
      dict set module_nets $module_bit [new_net "$unit/eco_cr_out_$top_bit"]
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
      set inst_name "$unit/eco_cr_[incr count]"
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
        set net [new_net "$unit/eco_cr_net_[incr count]"]
        dict set module_nets $bit $net
      }
      set iterm [pin_of $inst $pin]
      $iterm connect $net
      dict set touched [$net getName] $net
    }
  }

  # Each driven register pin moves to the new net, unless the module passes its old net through.
  dict for {module_bit top_bit} $outputs {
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
puts "ECO: [llength $added] cells added, [llength $flops] of them registers"

# PLACEMENT
# Each new cell starts at the mean of what it connects to and is relaxed in turn: an anchor net pulls towards its
# register or port buffer, a new net towards every cell on it. Clock, scan enable and scan input pins do not pull.
# Legalization then finds free sites near there.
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
# within a few flip-flops of each other. The fabric chain takes the hclk registers. The chain rules want every
# synchronizer's first stage followed by its second, so no register goes in behind a first stage, and a new first
# stage goes in together with its second stage behind it.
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
set is_flop {}
foreach inst $flops {
  dict set is_flop [$inst getName] $inst
}
set groups {}
foreach inst $flops {
  set name [$inst getName]
  set second [string map {sync_stage1 q} $name]
  if {[string match {*/sync_stage1*} $name]} {
    if {![dict exists $is_flop $second]} {
      error "the new first stage $name has no new second stage $second"
    }
    lappend groups [list $inst [dict get $is_flop $second]]
  } elseif {![string match {*/q*} $name] || ![dict exists $is_flop [string map {/q /sync_stage1} $name]]} {
    lappend groups [list $inst]
  }
}
foreach group $groups {
  set inst [lindex $group 0]
  set size [llength $group]
  set fabric [string match {u_regs/*} [$inst getName]]
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  for {set chain 0} {$chain < 16} {incr chain} {
    if {($chain == 15) != $fabric || [dict get $quota $chain] < $size} continue
    foreach member [lindex $chains $chain] {
      set name [$member getName]
      if {![dict exists $follows $name] || [dict exists $taken $name] || [string match {*sync_stage1*} $name]} continue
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
  dict set quota $chain [expr {[dict get $quota $chain] - $size}]
  set successor [dict get $follows [$member getName]]
  set scan_net [net_of [pin_of $member QN]]
  set enable_net [net_of [pin_of $successor SE]]
  dict set touched [$scan_net getName] $scan_net
  dict set touched [$enable_net getName] $enable_net
  foreach flop $group {
    [pin_of $flop SI] connect $scan_net
    [pin_of $flop SE] connect $enable_net
    set scan_net [net_of [pin_of $flop QN]]
    dict set touched [$scan_net getName] $scan_net
    dict lappend stitched $chain [$flop getName]
  }
  [pin_of $successor SI] disconnect
  [pin_of $successor SI] connect $scan_net
  lappend chain_report [format "%s chain %d behind %s, %.1f um" [join [lmap flop $group {$flop getName}] " then "] \
    $chain [$member getName] [expr {$best_distance / $dbu}]]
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
# afterwards, and only its threshold voltage may change. The setup margin is the 8 ps goal with 2 ps for the new nets,
# so that repair leaves alone the release's paths, which closed at +11.5 ps.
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
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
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
