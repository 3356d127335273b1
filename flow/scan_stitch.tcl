source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set core_chains 15
set fabric_chain 15

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin traces back to through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "[$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  dict lappend flops $port [list $inst {*}[centre $inst]]
}

# CHAIN ORDER
# The core flops are cut into vertical strips of equal count, one chain each. A chain runs down the west half of
# its strip and back up the east half, so that both of its ends lie near the scan ports on the north edge.
proc chain_order {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  return [lmap member [concat $down $up] {lindex $member 0}]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $flops hclk]]

# A synchronizer's first stage may feed only its second stage, so the second stage follows it in the chain.
# Synthesis may name the second stage after the output that it drives, so it is found as the one flop that the
# first stage's QN reaches through the reset gating.
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$pin getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "[$first getName] feeds [llength $found] flops, not one second stage"
  }
  return $found
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach inst [lindex $chains $chain] {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set second [second_stage $inst]
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set members [lindex $chains $other]
      set index [lsearch -exact $members $second]
      if {$index >= 0} {
        lset chains $other [lreplace $members $index $index]
      }
    }
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $inst]
    lset chains $chain [linsert $members [expr {$index + 1}] $second]
  }
}

# STITCHING
# SDFH has only QN, so every stage inverts. Each scan_out was tied low in the RTL: its tie cell is removed and the
# last flop of the chain drives what the tie drove.
proc port_load_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm Y] getNet]
    }
  }

  # The port had no load when the ports were buffered, so its buffer is added here, beside the port.
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] input_$name]
  set output [odb::dbNet_create $::block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set core [$::block getCoreArea]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  return $output
}

# The scan_in ports lie together on the north edge, up to 140 um from the first flops of their chains. The port's
# buffer goes beside the first flop, so that the hold-critical link into SI is short and the long wire lies before
# the buffer, on the port's side.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  set core [$::block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [$box xMax]
  if {$x + $width > [$core xMax]} {
    set x [expr {[$box xMin] - $width}]
  }
  $inst setOrient [$anchor getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

proc drive_port {port net} {
  set port_net [[$::block findBTerm $port] getNet]
  set loads {}
  set tie ""
  set source $port_net
  while {1} {
    set driver ""
    foreach pin [$source getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      set tie $driver
      break
    }
    if {![string match BUF* $master]} {
      error "$port is driven by $master, not by a tie cell"
    }
    set source [[$driver findITerm A] getNet]
  }
  foreach pin [$source getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set bterms [$source getBTerms]
  odb::dbInst_destroy $tie
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $source
}

set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_load_net "scan_in\[$chain\]"]
  place_beside [driver_of $previous] [lindex $members 0]
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port "scan_out\[$chain\]" $previous
  set clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
  puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

set lengths [lmap members $chains {llength $members}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan chains: [llength $chains], lengths $lengths"
puts [format "Scan chains: longest %d, shortest %d, spread %.1f%%" $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}]]

write_db $build_dir/3_2_scan_stitch.odb
