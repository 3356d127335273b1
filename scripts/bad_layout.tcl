# PIN ON THE WRONG EDGE
read_db $::env(FLOW_BUILD)/3_2_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {list_data[0]} -layer M4 -location {0.1 10.02} -pin_size {0.2 0.024}

# CELL IN THE KEEP-OUT
set height [expr {[[$block getDieArea] yMax] / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {5 * $dbu}] [expr {round(($height - 10.0) * $dbu)}]
    puts "keep-out: [$inst getName]"
    break
  }
}

# SRAM TURNED OVER
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "orientation: [$inst getName]"
    break
  }
}

# BUMP STRAPS REMOVED
# The VDD strap pieces that stand in for VSS straps under the bump at (25, 25)
set bump [expr {25 * $dbu}]
set reach [expr {round(8.5 * $dbu)}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    if {[$box xMin] >= $bump - $reach && [$box xMax] <= $bump + $reach &&
        [$box yMin] >= $bump - $reach && [$box yMax] <= $bump + $reach} {
      puts [format "bump: removed the VDD strap at x %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      odb::dbSBox_destroy $box
    }
  }
}

# WIDE M9
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] [expr {48 * $dbu}] [expr {45 * $dbu}] \
  [expr {52 * $dbu}] [expr {55 * $dbu}] STRIPE
puts "width: a 4 um VDD M9 box at (48, 45)"

# SCAN CHAINS UNBALANCED
# Chain 0 gives 40 flops to chain 1, which spreads the core_clk chains by about 11%. Chains 2 to 14 give six flops
# each to the hclk chain, clocked by hclk, which makes it longer than any core_clk chain. Either edit alone breaks
# only its own rule.
proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$next ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {$buffer ne "" && ![llength $flops]} {
      set net [[$buffer findITerm Y] getNet]
    } else {
      return $flops
    }
  }
}

proc relink {flop previous} {
  set input [$flop findITerm SI]
  $input disconnect
  $input connect [[$previous findITerm QN] getNet]
}

# Moves COUNT flops of chain FROM, from index START on, behind the flop at index AFTER of chain TO
proc move_flops {from start count to after} {
  global chains
  set source [dict get $chains $from]
  set target [dict get $chains $to]
  set last [expr {$start + $count - 1}]
  set run [lrange $source $start $last]
  set before [lindex $source [expr {$start - 1}]]
  set host [lindex $target $after]
  foreach inst [list $before {*}$run $host] {
    if {[string match *sync_stage1* [$inst getName]]} {
      error "the move from chain $from would separate the synchronizer stage [$inst getName]"
    }
  }
  relink [lindex $source [expr {$last + 1}]] $before
  relink [lindex $run 0] $host
  relink [lindex $target [expr {$after + 1}]] [lindex $run end]
  dict set chains $from [lreplace $source $start $last]
  dict set chains $to [linsert $target [expr {$after + 1}] {*}$run]
  return $run
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set chains $chain [chain_flops $block $chain]
}
set hclk_net [[[lindex [dict get $chains 15] 0] findITerm CLK] getNet]

move_flops 0 100 40 1 100
for {set chain 2} {$chain < 15} {incr chain} {
  foreach inst [move_flops $chain 100 6 15 [expr {10 * $chain}]] {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $hclk_net
  }
}
puts "chains: [dict map {chain flops} $chains {llength $flops}]"

write_db $::env(FLOW_BUILD)/check_layout_bad.odb

# FLOORPLAN OVER ITS UTILIZATION
# 3,000 more decap cells of 0.29 um2 each raise the floorplan by about 3.5 points.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOW_BUILD)/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set master [$floorplan findMaster DECAPx10_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $master extra_decap_$index
}
odb::write_db $floorplan $::env(FLOW_BUILD)/check_layout_bad_floorplan.odb
