source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_2_scan_stitch.odb
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7
set_flow_dont_use

# REPAIR
# The setup margin leaves room for the clock tree and routing. Repair may swap to SLVT, which synthesis left out.
estimate_parasitics -placement
repair_design

# SCAN ENABLE
# On the clean build of 7b5017b one scan-enable net, a BUFx5 with 53 SE loads, broke the 320 ps slew limit once
# routed (348.7 ps at SS): the routed wire added 211 ps of slew to its far pins, where the global-route estimate had
# it under the repair's 10% margin. Every net whose loads are all SE pins is split here by location, halving the
# group along its longer side until each part has at most 32 loads, and each part gets a buffer of its own at its
# centre. 32 is a chosen bound, about half of the failing net's load, not a derived one (runs/closure.rst).
proc inst_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_enable_groups {loads max_loads} {
  if {[llength $loads] <= $max_loads} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [inst_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$xspan >= $yspan ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 2}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 2}]
  return [concat [scan_enable_groups $first $max_loads] [scan_enable_groups $second $max_loads]]
}

proc split_scan_enable_nets {max_loads buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "scan enable: no master $buffer_cell"
  }
  set split {}
  foreach net [$block getNets] {
    set loads {}
    set only_se 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "SE"} {
        set only_se 0
        break
      }
      lappend loads $iterm
    }
    if {$only_se && [llength $loads] > $max_loads} {
      lappend split [list $net $loads]
    }
  }
  set serial 0
  set largest 0
  foreach item $split {
    lassign $item net loads
    foreach group [scan_enable_groups $loads $max_loads] {
      set largest [expr {max($largest, [llength $group])}]
      set buffer [odb::dbInst_create $block $master se_split_$serial]
      set output [odb::dbNet_create $block se_split_net_$serial]
      incr serial
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [inst_centre $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  puts "Scan enable: [llength $split] nets of more than $max_loads SE loads split into $serial, at most $largest loads each"
  if {[llength $split] && $largest > $max_loads} {
    error "scan enable: a group of $largest loads is left"
  }
}

split_scan_enable_nets 32 BUFx4f_ASAP7_75t_R
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
check_srams
check_supplies

# REPORTS
hold_test_ports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/reports/3_place_paths.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_vt_share
tee -quiet -variable cell_usage report_cell_usage
set report [open $build_dir/reports/3_place_cells.rpt w]
puts $report $cell_usage
close $report

write_db $build_dir/3_3_place.odb
