# Replaces the M9 shapes, the V8 vias and the supply pins of a routed database with those of a power-grid
# database built from the same floorplan. Signals stop at M7, so the top of the grid can change after routing.
set grid_db [odb::dbDatabase_create]
odb::read_db $grid_db $::env(GRID)
set grid_block [[$grid_db getChip] getBlock]

read_db $::env(DB)
set block [ord::get_db_block]

proc top_shapes {block net} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          lappend found $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend found $box
      }
    }
  }
  return $found
}

# REMOVAL
foreach net {VDD VSS} {
  set removed [llength [top_shapes $block $net]]
  foreach box [top_shapes $block $net] {
    odb::dbSBox_destroy $box
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    odb::dbBPin_destroy $bpin
  }
  puts "$net: removed $removed M9 shapes and V8 vias"
}

# COPY
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set copied 0
  foreach box [top_shapes $grid_block $net] {
    if {[$box isVia]} {
      set name [[$box getBlockVia] getName]
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        error "the routed database has no via $name"
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      odb::dbSBox_create $swire $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    incr copied
  }
  set bterm [$block findBTerm $net]
  set pins 0
  foreach grid_pin [[$grid_block findBTerm $net] getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$grid_pin getBoxes] {
      odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus FIRM
    incr pins
  }
  puts "$net: copied $copied M9 shapes and V8 vias, $pins pins"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT)
