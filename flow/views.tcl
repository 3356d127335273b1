source [file dirname [info script]]/setup.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]
read_db $build_dir/$database

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

switch $view {
  lef {
    # ABSTRACT
    set lef $views_dir/guttera_mrg.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # OBSTRUCTIONS
    # The writer's own obstructions leave a strip along the south edge open, add the implant layers, and cover the
    # supply pins on M9. They are replaced: M1 to M7 are obstructed over the outline but the monitor keep-out, M8
    # over the whole outline, and M9 everywhere except on the supply pins' own boxes, so the top level reaches the
    # pads and the keep-out and nothing else. M8 and M9 stay closed over the keep-out, as the block's mesh crosses it
    # on both.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # MONITOR KEEP-OUT
    # The keep-out is the hard placement blockage with a routing blockage of the same box on each of M1 to M7.
    set kept_out {M1 M2 M3 M4 M5 M6 M7}
    set keepouts {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$blockage getInstance] ne "NULL"} continue
      set box [$blockage getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layers {}
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$obstruction getInstance] eq "NULL"
            && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $corners} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      set complete 1
      foreach layer $kept_out {
        if {$layer ni $layers} {
          set complete 0
        }
      }
      if {$complete} {
        lappend keepouts $corners
      }
    }
    if {[llength $keepouts] != 1} {
      error "$database has [llength $keepouts] hard placement blockages with routing blockages of the same box on\
        M1 to M7, not the one of the monitor keep-out"
    }
    lassign [lindex $keepouts 0] keep_x1 keep_y1 keep_x2 keep_y2
    if {$keep_x1 < [$die xMin] || $keep_y1 < [$die yMin] || $keep_x2 > [$die xMax] || $keep_y2 > [$die yMax]} {
      error "the monitor keep-out [um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2] is not inside the die"
    }
    set keepout "[um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2]"

    # The outline but the keep-out: the bands south and north of it, and the pieces west and east of it
    set around_keepout ""
    foreach {x1 y1 x2 y2} [list \
        [$die xMin] [$die yMin] [$die xMax] $keep_y1 \
        [$die xMin] $keep_y2 [$die xMax] [$die yMax] \
        [$die xMin] $keep_y1 $keep_x1 $keep_y2 \
        $keep_x2 $keep_y1 [$die xMax] $keep_y2] {
      if {$x1 < $x2 && $y1 < $y2} {
        append around_keepout "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;\n"
      }
    }

    # SUPPLY PINS
    set holes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            error "supply pin [$bterm getName] has a box on [[$box getTechLayer] getName]"
          }
          lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $holes]} {
      error "$database has no supply pins on M9"
    }

    # M9 is cut into bands at every pin edge in y. Each band is obstructed between the pins that cross it, and
    # equal bands that follow each other are merged.
    set edges [list [$die yMin] [$die yMax]]
    foreach hole $holes {
      lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]
    set bands {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
      set cuts {}
      foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {$y1 < $top && $y2 > $bottom} {
          lappend cuts [list $x1 $x2]
        }
      }
      set spans {}
      set x [$die xMin]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x1 x2
        if {$x1 > $x} {
          lappend spans [list $x $x1]
        }
        set x [expr {max($x, $x2)}]
      }
      if {$x < [$die xMax]} {
        lappend spans [list $x [$die xMax]]
      }
      if {[llength $bands] && [lindex $bands end 2] eq $spans && [lindex $bands end 1] == $bottom} {
        lset bands end 1 $top
      } else {
        lappend bands [list $bottom $top $spans]
      }
    }

    set outline "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
    set obstructions "  OBS\n"
    foreach layer $kept_out {
      append obstructions "    LAYER $layer ;\n$around_keepout"
    }
    append obstructions "    LAYER M8 ;\n      RECT $outline ;\n"
    append obstructions "    LAYER M9 ;\n"
    set count 0
    foreach band $bands {
      lassign $band bottom top spans
      foreach span $spans {
        append obstructions "      RECT [um [lindex $span 0]] [um $bottom] [um [lindex $span 1]] [um $top] ;\n"
        incr count
      }
    }
    append obstructions "  END\n"

    set text [read_file $lef]
    if {![regsub {\n  OBS\n.*?\n  END\n(END guttera_mrg\n)} $text "\n$obstructions\\1" text]} {
      error "$lef has no obstruction section to replace"
    }
    write_file $lef $text
    puts "Abstract: M1 to M7 obstructed over $outline um but the keep-out $keepout um, in\
      [regexp -all {RECT} $around_keepout] boxes each, M8 over the outline, M9 in $count boxes around [llength $holes]\
      supply pin boxes"
  }

  spef {
    # PARASITICS
    # A database from before routing, read for early views, gets placement estimates in place of extraction.
    set spef $views_dir/guttera_mrg_SS.spef
    if {[design_is_routed]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    } else {
      puts "Parasitics: placement estimates, $database is not routed"
      read_libraries
      source $platform_dir/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement -spef_file $spef
    }

    # ASAP7 has one extraction rule set, so sign-off extracts the slow, typical and fast corners alike. Each corner
    # gets a copy under its own name.
    foreach corner {TT FF} {
      file copy -force $spef $views_dir/guttera_mrg_$corner.spef
    }
  }

  liberty {
    # LIBRARIES
    # A session holds one corner. With the slow corner loaded beside it, the fast model took its clock-to-output
    # from the slow corner, 200 ps late for list_valid, which would hide hold misses at the top level.
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_libraries $corner

    # CONSTRAINTS
    # The SDC leaves the ports undriven for a timing model, clocks included, since a driving cell on the clock port
    # would be counted into every arc.
    set ::clock_tree_built 1
    set ::timing_model 1
    read_constraints $project_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    # OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which left 14,649 endpoints of the
    # shift model untimed. For the model the case analysis moves from scan_en to the scan flops' SE pins.
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
      set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]
    }

    # The SPEF follows the SDC. Read ahead of it, the output nets keep the SDC's loads in their reduced parasitics,
    # and the model counts those loads once more in its tables (10 ps more clock-to-output at 3 fF).
    read_spef $views_dir/guttera_mrg_$corner.spef

    # TIMING MODEL
    set lib $views_dir/guttera_mrg_${mode}_$corner.lib
    write_timing_model -library_name guttera_mrg_${mode}_$corner -cell_name guttera_mrg $lib

    # SUPPLY PINS AND AREA
    # The model gives the supply ports as signal inputs, and as area the cells' sum with no closing semicolon. The
    # supplies are rewritten as power pins at the library's voltage and the area as the die's.
    set text [read_file $lib]
    set die [[ord::get_db_block] getDieArea]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
    set edits [regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n" $area] text]
    regexp {nom_voltage *: *([0-9.]+);} $text -> voltage
    incr edits [regsub {\n *nom_voltage[^\n]*} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text]
    foreach {pin type} {VDD primary_power VSS primary_ground} {
      incr edits [regsub "\n    pin\\(\"$pin\"\\) \{\[^\}\]*\}" $text \
        "\n    pg_pin(\"$pin\") {\n      pg_type : $type;\n      voltage_name : \"$pin\";\n    }" text]
    }
    if {$edits != 4} {
      error "$lib: $edits of the 4 edits to its supply pins and area were made"
    }
    write_file $lib $text
  }

  sdc {
    # LIBRARIES
    set mode $::env(MODE)
    read_corner_libraries
    foreach corner {slow fast} spef_corner {SS FF} {
      read_spef -corner $corner $views_dir/guttera_mrg_$spef_corner.spef
    }

    # CONSTRAINTS
    # The port budgets' reference register is picked from the extracted clock arrivals at both corners, as in the
    # final stage, and is written out by name.
    set ::clock_tree_built 1
    read_constraints $project_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/guttera_mrg_$mode.sdc
  }

  default {
    error "VIEW is $view, not one of lef, spef, liberty or sdc"
  }
}
