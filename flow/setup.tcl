# PATHS
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set srams {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64}
file mkdir $build_dir/reports

# LIBRARIES
# Standard cells are read first, so that the SDC is taken in their units (ps, fF).
proc read_libraries {{corner SS}} {
  global platform_dir build_dir srams
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
  }
  foreach sram $srams {
    read_liberty $build_dir/lib/$sram.lib
  }
}

# The tree and routing stages repair with the slow and the fast corner loaded together, so that a hold fix costs no
# setup at SS.
proc read_corner_libraries {} {
  global platform_dir build_dir srams
  define_corners slow fast
  foreach corner {slow fast} library {SS FF} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_2*]] 0]
      }
    }
    foreach sram $srams {
      read_liberty -corner $corner $build_dir/lib/$sram.lib
    }
  }
}

proc read_physical {} {
  global platform_dir srams
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform_dir/lef/$sram.lef
  }
}

# CONSTRAINTS
# A name in the SDC that matches nothing stops the stage, as does an unconstrained endpoint.
proc read_constraints {sdc} {
  tee -variable messages "read_sdc $sdc"
  set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $messages]
  if {[llength $unmatched]} {
    error "[llength $unmatched] SDC names match nothing in $sdc"
  }
}

proc check_constraints {} {
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops}
  if {[regexp {Warning: There (is|are) [0-9]+} $messages]} {
    error "check_setup is not clean"
  }
}

# Cell masters that repair leaves alone. The scan flops come from the swap script only.
proc set_flow_dont_use {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The flow times the functional mode with scan enable and test mode live, so that their nets are buffered and
# shift paths get hold repair. They change only between shift and capture, so they take no share of the period.
# Like the other ports they count from the mean register arrival, which after the tree keeps them from standing
# 300 ps ahead of every register on hold.
proc read_flow_constraints {{check 1}} {
  read_constraints $::project_dir/constraints/func.sdc
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_input_delay {*}[at_mean_arrival core_clk] 0 $test_ports
  # Shift mode times the core reset as a synchronous input into the reset synchronizer, so the flow keeps that hold
  # check. The reset's other paths keep their false path.
  unset_path_exceptions -hold -from [get_ports rst_n]
  set other_pins {}
  foreach pin [all_registers -data_pins] {
    if {![string match *sync_stage1* [get_full_name $pin]]} {
      lappend other_pins $pin
    }
  }
  set_false_path -hold -from [get_ports rst_n] -to $other_pins
  if {$check} {
    check_constraints
  }
}

# Reports the worst slack and the total negative slack at each corner.
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
}

# Reports follow sign-off's functional mode, with scan enable and test mode held low again.
proc hold_test_ports {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Each SRAM is placed and fixed inside the core, on the manufacturing grid, upright or mirrored about the y axis,
# clear of the other SRAMs and of the monitor keep-out.
proc check_srams {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set keep [list 0 [expr {[$die yMax] - 20 * [$block getDbUnitsPerMicron]}] [expr {20 * [$block getDbUnitsPerMicron]}] [$die yMax]]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    lassign $keep kx1 ky1 kx2 ky2
    if {[$box xMin] < $kx2 && [$box yMax] > $ky1} {
      lappend faults "$name enters the monitor keep-out"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {[$box xMin] < $ox2 && [$box xMax] > $ox1 && [$box yMin] < $oy2 && [$box yMax] > $oy1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $faults]} {
    error "illegal SRAM placement: [join $faults {; }]"
  }
  puts "SRAMs: [expr {[llength $boxes] / 5}] placed legally"
}

# Every supply pin is on its own rail.
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  puts "Supplies: every supply pin connected"
}

# Share of each threshold voltage among the standard cells
proc report_vt_share {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "Threshold %sVT: %d of %d cells (%.1f%%)" $vt $count $total [expr {100.0 * $count / $total}]]
  }
}

# Length of each input pin's own net, from the pin to its farthest load. The SDC's BUFx2 drives that net and no repair
# buffers it, so a long one breaks the slew limit at its load.
proc report_input_pin_nets {} {
  set block [ord::get_db_block]
  set longest 0
  set worst ""
  set over 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set length 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set length [expr {max($length, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$length > 20000} {
      incr over
    }
    if {$length > $longest} {
      set longest $length
      set worst [$bterm getName]
    }
  }
  puts [format "Input pin nets: longest %.1f um (%s), %d over 20 um" [expr {$longest / 1000.0}] $worst $over]
}

# Worst slew at the clock pins of registers, clock gates and SRAMs, at the slow corner
proc report_clock_sink_slew {stage} {
  set worst 0
  set worst_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
      set pins [list CLK]
    } elseif {[[$inst getMaster] isBlock]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
          lappend pins [[$iterm getMTerm] getName]
        }
      }
    } else {
      continue
    }
    foreach name $pins {
      set slew [get_property [get_pins [$inst getName]/$name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]/$name
      }
    }
  }
  puts [format "%s: worst clock pin slew %.1f ps at SS, %s" $stage $worst $worst_pin]
}

# Filler and decap cells of every threshold voltage, after detailed routing
proc place_fillers {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${filler}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
}

# Die, SRAM outlines and bumps for the drop maps, with a line that states the power
proc write_ir_summary {path power} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set summary [open $path w]
  puts $summary [format "die %.3f %.3f" $width $height]
  puts $summary $power
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $summary [format "sram %s %.3f %.3f %.3f %.3f" [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  foreach {x y rail} [exec python3 $::flow_dir/bumps.py $width $height] {
    puts $summary "bump $rail $x $y"
  }
  close $summary
}

# Extracts the routed layout into the SPEF and times both corners with it. Each corner reads the SPEF for itself:
# read once for both, the fast corner's hold came out a few ps off. The port budgets' reference register is chosen
# from extracted clock arrivals, so the SDC follows the SPEF, and its output loads are timed wrongly until the SPEF
# is read again.
proc time_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  time_spef $spef
}

proc time_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Reports the worst slack at each corner from the worst path of each path group. After cells are swapped in a
# session that has run repair_timing with the incremental global router open, the timer's own worst-slack summary
# went stale (-900.5 ps where every path read +5.4 ps), so the summary must agree with the paths.
proc report_worst_paths {stage} {
  set worst {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack ""
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      set summary [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      if {abs($summary - $slack) > 1.0} {
        error [format "%s %s %s: the timer's summary reads %.1f ps, its worst path %.1f ps" $stage $corner $side \
          $summary $slack]
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "%s %s %s: worst path %.1f ps" $stage $corner $check $slack]
      dict set worst $corner $check $slack
    }
  }
  return $worst
}

# Setup repair that starts again while it gains. On the 870 ps trial at placement, repair_timing stopped at
# +15.3 ps with 76 endpoints inside its 42 ps margin and RSZ-0062; a second call took the worst slack to +42.2 ps
# with 45 more resizes (runs/speed_grade.rst, "Placement trial"). A call that gains less than 0.5 ps ends it, and
# four calls at most are made.
proc repair_setup {margin args} {
  set last ""
  for {set call 1} {$call <= 4} {incr call} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$args
    set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
    puts [format "Setup repair call %d at a %s ps margin: worst slack %.1f ps" $call $margin $worst]
    if {$worst >= $margin || ($last ne "" && $worst < $last + 0.5)} break
    set last $worst
  }
}
