# SPLIT WIRE ENDS ON PINS
# A wire that the router cut at a worker boundary keeps a truncated end (extension 0) there. When that end lies on
# a pin of its own net and the pin's access points are all across the boundary, the next detailed route stops with
# DRT-1231 in the worker that ends at the cut. Worker boxes are gcell aligned, so every truncated end on a standard
# cell pin and on a gcell line loses its net's wires, and the router routes the net again from its guide.
proc split_pin_end_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [dict create]
  set grid_y [dict create]
  foreach x [$grid getGridX] {dict set grid_x $x 1}
  foreach y [$grid getGridY] {dict set grid_y $y 1}
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set ends {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext == 0 && ([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
          lappend ends $layer $x $y
        }
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
    }
    if {![llength $ends]} continue
    set hit ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$iterm getSigType] in {POWER GROUND}} continue
      lassign [$inst getLocation] origin_x origin_y
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_layer [$box getTechLayer]
          if {$pin_layer eq "NULL"} continue
          set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
          }
          foreach {layer x y} $ends {
            if {$layer eq [$pin_layer getName] && $x >= $origin_x + $x1 && $x <= $origin_x + $x2
                && $y >= $origin_y + $y1 && $y <= $origin_y + $y2} {
              set hit "[$inst getName]/[[$iterm getMTerm] getName] ($x $y $layer)"
            }
          }
        }
      }
    }
    if {$hit ne ""} {
      lappend nets $net $hit
    }
  }
  return $nets
}
