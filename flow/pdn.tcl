source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry no signals, so they form a dense mesh of alternating rails that spreads the bump current. Their
# pitch divides the bump pitch and a strap is centred on every bump row and column, so every pad meets the mesh
# alike. M5 to M7 take tracks from the crossbar and stay sparse.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.42
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.42
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts closer than the deck's spacing of 45 nm, and its V8 arrays break the GDS check of wires.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# Every SRAM gets M5 straps across its M4 supply rails.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc shapes {net layer} {
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

proc vias {net {bottom *}} {
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[string match $bottom [[$via getBottomLayer] getName]]} {
        lappend found $box
      }
    }
  }
  return $found
}

set die [$block getDieArea]

# BUMP PADS
# Each bump lands on a square window of M9 straps of its own rail that ends on strap edges, or at the die's edge
# where the bump is near it. The pad is not one solid box, since the deck allows no M9 wider than 2 um. The other
# rail's straps stop 1 um short of the window, and strap pieces of the pad's rail take their place inside it.
set m9 [$tech findLayer M9]
set clearance [dbu 1.0]
set straps [dict create VDD [shapes VDD M9] VSS [shapes VSS M9]]
set pads {}
foreach {x y rail} [exec python3 $flow_dir/bumps.py [um [$die xMax]] [um [$die yMax]]] {
  set x1 [$die xMax]
  set x2 0
  foreach strap [concat [dict get $straps VDD] [dict get $straps VSS]] {
    set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
    if {abs($centre - [dbu $x]) <= [dbu 8.0]} {
      set x1 [expr {min($x1, [$strap xMin])}]
      set x2 [expr {max($x2, [$strap xMax])}]
    }
  }
  if {[dbu [expr {$x + 9.0}]] < [$die xMax] && abs($x1 + $x2 - 2 * [dbu $x]) > 2} {
    error "the M9 straps are not centred on the bump at ($x, $y)"
  }
  set half [expr {max([dbu $x] - $x1, $x2 - [dbu $x])}]
  set x1 [expr {max([$die xMin], [dbu $x] - $half)}]
  set x2 [expr {min([$die xMax], [dbu $x] + $half)}]
  set y1 [expr {max([$die yMin], [dbu $y] - $half)}]
  set y2 [expr {min([$die yMax], [dbu $y] + $half)}]
  lappend pads [list $rail $x1 $y1 $x2 $y2 $x $y]
  puts [format "Bump %s at (%.1f, %.1f): pad %.2f x %.2f um" $rail $x $y [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
}

foreach net {VDD VSS} {
  set cuts {}
  foreach strap [dict get $straps $net] {
    set gaps {}
    foreach pad $pads {
      lassign $pad rail x1 y1 x2 y2
      if {$rail ne $net && [overlaps $strap $x1 [expr {$y1 - $clearance}] $x2 [expr {$y2 + $clearance}]]} {
        lappend gaps [list [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]]
        lappend cuts [list [$strap xMin] [$strap xMax] $pad]
      }
    }
    if {![llength $gaps]} continue
    set swire [$strap getSWire]
    lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] sx1 bottom sx2 top
    odb::dbSBox_destroy $strap
    foreach gap [lsort -integer -index 0 $gaps] {
      if {[lindex $gap 0] > $bottom} {
        odb::dbSBox_create $swire $m9 $sx1 $bottom $sx2 [lindex $gap 0] STRIPE
      }
      set bottom [expr {max($bottom, [lindex $gap 1])}]
    }
    if {$top > $bottom} {
      odb::dbSBox_create $swire $m9 $sx1 $bottom $sx2 $top STRIPE
    }
  }

  foreach via [vias $net M8] {
    foreach pad $pads {
      lassign $pad rail x1 y1 x2 y2
      if {$rail ne $net && [overlaps $via $x1 [expr {$y1 - $clearance}] $x2 [expr {$y2 + $clearance}]]} {
        odb::dbSBox_destroy $via
        break
      }
    }
  }

  # A pad of the other rail gets a strap piece of its own rail where each of this rail's straps was cut, with vias
  # down to its rail's M8 straps.
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set own_via [lindex [vias $other M8] 0]
  set swire [$own_via getSWire]
  set m8_straps [shapes $other M8]
  foreach cut $cuts {
    lassign $cut sx1 sx2 pad
    lassign $pad rail x1 y1 x2 y2
    odb::dbSBox_create $swire $m9 $sx1 $y1 $sx2 $y2 STRIPE
    foreach strap $m8_straps {
      if {[$strap yMin] >= $y1 && [$strap yMax] <= $y2} {
        odb::dbSBox_create $swire [$own_via getBlockVia] [expr {($sx1 + $sx2) / 2}] \
          [expr {([$strap yMin] + [$strap yMax]) / 2}] STRIPE
      }
    }
  }
}

# MONITOR KEEP-OUT
# The grid has no M1 to M7 shapes there, since those layers are obstructed. M8 and M9, pads included, cross it
# without vias.
set keep [list 0 [expr {[$die yMax] - [dbu 20.0]}] [dbu 20.0] [$die yMax]]
foreach net {VDD VSS} {
  foreach via [vias $net] {
    if {[overlaps $via {*}$keep]} {
      odb::dbSBox_destroy $via
    }
  }
}

# A piece of strap left without a via, in the keep-out or between two pads, is removed.
foreach net {VDD VSS} {
  set net_vias [vias $net M8]
  foreach strap [shapes $net M9] {
    set joined 0
    foreach via $net_vias {
      if {[overlaps $via [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      odb::dbSBox_destroy $strap
    }
  }
}

# BUMP PINS
# Each strap of a pad gives its rail's pin one box, cut to the pad's window.
set bterms [dict create]
foreach pad $pads {
  lassign $pad rail x1 y1 x2 y2 x y
  set net [$block findNet $rail]
  if {![dict exists $bterms $rail]} {
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    dict set bterms $rail $bterm
  }
  set count 0
  foreach strap [shapes $rail M9] {
    if {![overlaps $strap $x1 $y1 $x2 $y2]} continue
    set bpin [odb::dbBPin_create [dict get $bterms $rail]]
    odb::dbBox_create $bpin $m9 [expr {max($x1, [$strap xMin])}] [expr {max($y1, [$strap yMin])}] \
      [expr {min($x2, [$strap xMax])}] [expr {min($y2, [$strap yMax])}]
    $bpin setPlacementStatus FIRM
    incr count
  }
  puts [format "Bump %s at (%.1f, %.1f): %d pin straps" $rail $x $y $count]
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_2_pdn.odb
