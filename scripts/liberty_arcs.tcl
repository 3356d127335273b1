set periods {func {core_clk 943 hclk 2000} shift {core_clk 10000 hclk 10000}}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "$name is not set"
}

# Both sessions get the same plain constraints: the mode's clocks, propagated, with no uncertainty, derate or
# driving cell, a load on each output that is measured, and zero delays at the measured ports against the clock
# edge at the port.
proc constrain {mode arcs} {
  set periods [dict get $::periods $mode]
  create_clock -name core_clk -period [dict get $periods core_clk] [get_ports clk]
  create_clock -name hclk -period [dict get $periods hclk] [get_ports hclk]
  set_propagated_clock [all_clocks]
  foreach {kind port clock load} $arcs {
    if {$kind eq "output"} {
      set_load $load [get_ports $port]
      set_output_delay 0 -clock $clock [get_ports $port]
    } else {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no path for find_timing_paths $args"
  }
  return [lindex $ends 0]
}

# Clock-to-output is the latest arrival at the port. An input's setup and hold are the window that its worst paths
# leave around the clock edge at the port.
proc measure {mode arcs} {
  set periods [dict get $::periods $mode]
  set rows {}
  foreach {kind port clock load} $arcs {
    if {$kind eq "output"} {
      set end [worst_path -to [get_ports $port] -path_delay max]
      lappend rows "$clock to $port, $load fF" [expr {1e12 * [$end data_arrival_time]}]
    } else {
      set end [worst_path -from [get_ports $port] -path_delay max]
      lappend rows "$port setup to $clock" [expr {[dict get $periods $clock] - 1e12 * [$end slack]}]
      set end [worst_path -from [get_ports $port] -path_delay min]
      lappend rows "$port hold to $clock" [expr {-1e12 * [$end slack]}]
    }
  }
  return $rows
}

# The earliest and the latest clock arrival at a register or SRAM clock pin, and the mean over the registers alone,
# in ps
proc clock_pin_latency {clock} {
  set early {}
  set late {}
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || ![regexp {\(clock prop\)} [$path tag]]} continue
      set time [expr {1e12 * [$path arrival]}]
      lappend [expr {$side eq "min" ? "early" : "late"}] $time
      if {$side eq "max" && [get_property [get_cells -of_objects $pin] ref_name] ni $::srams} {
        lappend registers $time
      }
    }
  }
  if {![llength $early] || ![llength $registers]} {
    error "$clock reaches no clock pin"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [llength $registers]]
}

# The model's clock tree path of a clock pin, as written in the Liberty file
proc model_latency {text pin side} {
  set start [string first "\n    pin(\"$pin\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  set pattern [string map [list SIDE $side] $pattern]
  if {$start < 0 || ![regexp $pattern $group -> value]} {
    error "the model has no $side clock tree path on $pin"
  }
  return $value
}

try {
  source [file dirname [info script]]/../flow/setup.tcl
  set mode [setting MODE]
  set corner [setting CORNER]
  set role [setting ROLE block]
  set views_dir $build_dir/views
  set lib $views_dir/guttera_mrg_${mode}_$corner.lib
  set spef $views_dir/guttera_mrg_$corner.spef
  set database $build_dir/[setting DATABASE 6_final.odb]
  set netlist $build_dir/liberty_arcs/guttera_mrg_check.v
  if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    error "MODE must be func or shift and CORNER SS, TT or FF, not '$mode' and '$corner'"
  }
  foreach file [list $lib $spef $database $views_dir/guttera_mrg.lef] {
    if {![file readable $file]} {
      error "$file does not exist"
    }
  }

  # ARCS
  set arcs {
    output list_valid core_clk 3.0
    output col_ready core_clk 10.0
    output hrdata[0] hclk 5.0
    output scan_out[0] core_clk 5.0
    input list_ready core_clk {}
    input wb_data[0] core_clk {}
    input hwdata[0] hclk {}
    input scan_in[0] core_clk {}
  }

  if {$role eq "model"} {
    # MODEL
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views_dir/guttera_mrg.lef
    read_liberty $lib
    read_verilog $netlist
    link_design guttera_mrg_check
    constrain $mode $arcs
    set rows [measure $mode $arcs]
    set file [open $lib]
    set text [read $file]
    close $file
    foreach clock {core_clk hclk} pin {clk hclk} {
      lappend rows "$clock latency, earliest" [model_latency $text $pin min]
      lappend rows "$clock latency, latest" [model_latency $text $pin max]
    }
    foreach {name value} $rows {
      puts [format "ARC %s|%.2f" $name $value]
    }
    exit 0
  }

  # BLOCK
  read_db $database
  read_libraries $corner
  constrain $mode $arcs
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
  if {$mode eq "shift"} {
    set scan_flops [get_cells * -filter "ref_name =~ SDF*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
  read_spef $spef
  set block_rows [measure $mode $arcs]
  set means {}
  foreach clock {core_clk hclk} {
    lassign [clock_pin_latency $clock] earliest latest mean count
    lappend block_rows "$clock latency, earliest" $earliest "$clock latency, latest" $latest
    lappend means [format "%s mean arrival at its %d registers: %.1f ps (block only)" $clock $count $mean]
  }

  # The model is timed in a session of its own, inside a netlist that holds it alone.
  file mkdir [file dirname $netlist]
  set ports {}
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base $name
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    if {![dict exists $widths $base]} {
      lappend ports $base [string tolower [$bterm getIoType]]
      dict set widths $base -1
    }
    dict set widths $base [expr {max($bit, [dict get $widths $base])}]
  }
  set file [open $netlist w]
  puts $file "module guttera_mrg_check ([join [dict keys $ports] {, }]);"
  dict for {base direction} $ports {
    set top [dict get $widths $base]
    puts $file "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
  }
  puts $file "  guttera_mrg u_block ([join [lmap base [dict keys $ports] {string cat ".$base" "($base)"}] {, }]);"
  puts $file "endmodule"
  close $file
  set ::env(ROLE) model
  set output [exec [info nameofexecutable] -no_init -threads 1 -exit [info script] 2>@1]
  set model_rows {}
  foreach {line name value} [regexp -all -inline -line {^ARC (.*)\|(-?[0-9.]+)$} $output] {
    dict set model_rows $name $value
  }

  # TABLE
  puts ""
  puts "Liberty model against the block, $mode at $corner: [file tail $lib] against [file tail $database] with\
    [file tail $spef]"
  puts [format "%-34s %9s %9s %9s" arc "block ps" "model ps" "model - block"]
  foreach {name value} $block_rows {
    if {![dict exists $model_rows $name]} {
      error "the model session gave no figure for $name:\n$output"
    }
    set model [dict get $model_rows $name]
    puts [format "%-34s %9.1f %9.1f %+9.1f" $name $value $model [expr {$model - $value}]]
  }
  puts [join $means \n]
} on error {message} {
  puts "Liberty arcs could not be compared: $message"
  exit 2
}
