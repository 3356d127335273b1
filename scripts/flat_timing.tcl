proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "$name is not set"
}

# Runs the body with the timer's report sent to a variable. An error in the body is raised again, after the report is
# restored.
proc capture {name body} {
  upvar 1 $name text
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    return -options $options $result
  }
  return $result
}

proc warnings {text} {
  return [regexp -all -inline -line -nocase {^.*\mwarning\M.*$} $text]
}

proc fault {message} {
  lappend ::faults $message
  puts "FAIL $message"
}

proc signed {value} {
  return [format %+.2f $value]
}

# Wire edges out of the pin's timing vertices, one for each load on its net
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# {loaded floating}: the unannotated and partially annotated drivers of report_parasitic_annotation, those with a
# load on their net and those without
proc unannotated_drivers {text} {
  set counts {}
  set names {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      dict set names $kind {}
    } elseif {[dict size $counts] && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend names $kind $name
    } else {
      error "unread line in report_parasitic_annotation: '$line'"
    }
  }
  foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counts $kind]} {
      error "report_parasitic_annotation gives no count of $kind drivers"
    }
    if {[llength [dict get $names $kind]] != [dict get $counts $kind]} {
      error "report_parasitic_annotation counts [dict get $counts $kind] $kind drivers and lists\
        [llength [dict get $names $kind]]"
    }
  }
  set loaded {}
  set floating {}
  dict for {kind list} $names {
    foreach name $list {
      set port [get_ports -quiet $name]
      if {[llength $port]} {
        set driver [sta::get_port_pin $port]
      } else {
        set driver [get_pins -quiet $name]
      }
      if {![llength $driver]} {
        error "report_parasitic_annotation names $name, which is no pin or port"
      }
      if {[loads $driver]} {
        lappend loaded "$name ($kind)"
      } else {
        lappend floating $name
      }
    }
  }
  return [list $loaded $floating]
}

# The warnings of a step make one fault, listed below it
proc judge {step text} {
  set found [warnings $text]
  if {[llength $found]} {
    fault "$step: [llength $found] warnings"
    foreach warning [lrange $found 0 19] {
      puts "     $warning"
    }
  }
  return [llength $found]
}

# Paths of the hold endpoints under the threshold, one for each endpoint and worst first
proc hold_endpoints {threshold} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $threshold] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack >= $threshold} continue
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $path]
    }
  }
  set paths {}
  foreach {name entry} [lsort -stride 2 -index {1 0} -real [dict get $worst]] {
    lappend paths [lindex $entry 1]
  }
  return $paths
}

set faults {}
set mode ""
set corner ""
try {
  source [file dirname [info script]]/../flow/setup.tcl

  # SETTINGS
  set mode [setting MODE]
  set corner [setting CORNER]
  set views_dir [setting VIEWS $project_dir/build/flow/views]
  set threshold [setting HOLD_BELOW_PS 6]
  set negative [setting NEGATIVE_SLACK fail]
  if {$mode ni {func shift}} {
    error "MODE must be func or shift, not '$mode'"
  }
  if {$corner ni {SS TT FF}} {
    error "CORNER must be SS, TT or FF, not '$corner'"
  }
  if {![string is double -strict $threshold]} {
    error "HOLD_BELOW_PS must be a number of ps, not '$threshold'"
  }
  if {$negative ni {fail allow}} {
    error "NEGATIVE_SLACK must be fail or allow, not '$negative'"
  }
  set netlist $views_dir/guttera_mrg.v
  set spef $views_dir/guttera_mrg_$corner.spef
  set sdc $views_dir/guttera_mrg_$mode.sdc
  puts "Flat timing of $views_dir in $mode at $corner"

  # FILES
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*
      if {![llength [glob -nocomplain $pattern]]} {
        fault "missing file: nothing matches $pattern"
      }
    }
  }
  foreach file [list $netlist $spef $sdc {*}[lmap sram $srams {string cat $build_dir/lib/$sram.lib}]] {
    if {![file isfile $file] || ![file readable $file]} {
      fault "missing file $file"
    }
  }
  if {[llength $faults]} {
    puts "FLAT TIMING FAIL $mode $corner: missing files"
    exit 1
  }

  # DESIGN
  # OpenROAD builds its netlist on the cells' LEF, which OpenSTA does without. The kit's Liberty gives timing groups
  # on output ports, which the reader skips with warning 1212 each time, so those are counted and not printed.
  capture messages {
    if {[namespace exists ::ord]} {
      read_physical
    }
    read_libraries $corner
  }
  set skipped 0
  foreach warning [warnings $messages] {
    if {[regexp {\m(STA-)?1212\M.*timing group from output port} $warning]} {
      incr skipped
    } else {
      puts $warning
    }
  }
  puts "Libraries of $corner read, $skipped timing groups from output ports skipped"
  capture messages {
    read_verilog $netlist
    link_design guttera_mrg
  }
  if {![judge "netlist $netlist" $messages]} {
    puts "PASS netlist $netlist linked with no warning"
  }

  # CONSTRAINTS
  if {[catch {capture messages {read_sdc $sdc}} message]} {
    fault "SDC $sdc stops: $message"
    puts "FLAT TIMING FAIL $mode $corner: the SDC stops"
    exit 1
  }
  if {![judge "SDC $sdc" $messages]} {
    puts "PASS SDC $sdc read with no warning"
  }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, which leaves every register behind
  # a gate untimed in shift. The case analysis moves from scan_en to the scan flops' SE pins, as for the timing models.
  if {$mode eq "shift"} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]$} $text]} {
      fault "SDC $sdc does not hold scan_en at 1"
    }
    set scan_flops [get_cells * -filter "ref_name =~ SDF*"]
    set scan_enables [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
    if {![llength $scan_enables]} {
      error "the netlist has no SE pin of an SDF scan flop"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "Shift: scan_en held at 1 on the SE pins of [llength $scan_enables] scan flops in place of the port"
  }

  # PARASITICS
  # The SPEF follows the SDC: a port load set after the SPEF is timed wrongly until the SPEF is read again.
  read_spef $spef
  capture report {
    report_parasitic_annotation -report_unannotated
  }
  lassign [unannotated_drivers $report] loaded floating
  if {[llength $loaded]} {
    fault "parasitics: [llength $loaded] drivers of loaded nets have no or partial parasitics in $spef,\
      first [join [lrange $loaded 0 4] {, }]"
  } else {
    puts "PASS parasitics: every loaded net annotated, [llength $floating] drivers without a load left out"
  }

  # CHECKS
  capture report {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
      -generated_clocks
  }
  if {[string trim $report] ne ""} {
    fault "constraints: check_setup is not clean"
    foreach line [lrange [split [string trim $report] \n] 0 19] {
      puts "     $line"
    }
  } else {
    puts "PASS constraints: check_setup clean"
  }

  # Slack read on faulty inputs is no figure of the block, so it is not reported.
  if {[llength $faults]} {
    puts "FLAT TIMING FAIL $mode $corner: faulty inputs, no slack read"
    exit 1
  }

  # SLACK
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {abs($setup) > 1e30 || abs($hold) > 1e30} {
    error "no path is timed: worst setup $setup, worst hold $hold"
  }
  set paths [hold_endpoints $threshold]
  if {[llength $paths] && abs([get_property [lindex $paths 0] slack] - $hold) > 0.01} {
    error "the worst hold path reads [get_property [lindex $paths 0] slack] ps, the timer's summary $hold ps"
  }
  puts ""
  if {[llength $paths]} {
    puts "Worst [expr {min(20, [llength $paths])}] hold endpoints under $threshold ps in $mode at $corner"
    puts [format "%9s  %-10s %s" "slack ps" clock "endpoint, from startpoint"]
  } else {
    puts "No hold endpoint under $threshold ps in $mode at $corner"
  }
  foreach path [lrange $paths 0 19] {
    puts [format "%9s  %-10s %s, from %s" [signed [get_property $path slack]] \
      [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  puts ""
  if {$negative eq "fail"} {
    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack < 0} {
        fault "$check slack [signed $slack] ps"
      }
    }
  }

  # VERDICT
  puts [format "FLAT %s %s: setup %s ps, hold %s ps, %d endpoints under %s ps hold" $mode $corner [signed $setup] \
    [signed $hold] [llength $paths] $threshold]
  if {[llength $faults]} {
    puts "FLAT TIMING FAIL $mode $corner: negative slack"
    exit 1
  }
  puts "FLAT TIMING PASS $mode $corner"
  exit 0
} on error {message} {
  puts "FAIL flat timing could not run: $message"
  puts "[string trimright "FLAT TIMING FAIL $mode $corner"]: could not run"
  exit 2
}
