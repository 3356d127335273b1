# PIN ON THE WRONG EDGE
read_db $::env(FLOW_BUILD)/3_1_global_place.odb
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
