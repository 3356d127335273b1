# A master with no signal pin, such as a tap cell, filler or decap
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# A script error would end OpenROAD with its own message, so it is caught here to close with the verdict line.
try {
  if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    error "DB names no readable database"
  }
  read_db $::env(DB)

  # COUNTS
  set counts {}
  foreach flavour {L R SL total} {
    foreach kind {logic physical all} {
      dict set counts $flavour,$kind 0
    }
  }
  set kinds {}
  set physical_masters {}
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr others $name
      continue
    }
    if {![dict exists $kinds $name]} {
      dict set kinds $name [expr {[physical_only $master] ? "physical" : "logic"}]
    }
    set kind [dict get $kinds $name]
    if {$kind eq "physical"} {
      dict incr physical_masters $name
    }
    dict incr counts $flavour,$kind
    dict incr counts $flavour,all
    dict incr counts total,$kind
    dict incr counts total,all
  }
  if {![dict get $counts total,logic]} {
    error "no instance has an ASAP7 L, R or SL master"
  }

  # TABLE
  puts "Threshold flavours of $::env(DB)"
  puts ""
  puts [format "%-8s %8s %8s %8s %10s %10s" flavour logic physical all "% of all" "% of logic"]
  foreach flavour {L R SL total} label {LVT RVT SLVT total} {
    lassign [lmap kind {logic physical all} {dict get $counts $flavour,$kind}] logic physical all
    puts [format "%-8s %8d %8d %8d %9.1f%% %9.1f%%" $label $logic $physical $all \
      [expr {100.0 * $all / [dict get $counts total,all]}] [expr {100.0 * $logic / [dict get $counts total,logic]}]]
  }
  puts ""
  puts "Physical-only cells: [expr {[dict size $physical_masters] ? $physical_masters : "none"}]"
  puts "Outside the flavour naming, not counted: [expr {[dict size $others] ? $others : "none"}]"
  puts ""

  # LIMIT
  # The limit holds over cells with a signal pin. Fill, taps and decaps are left out, since they would dilute it.
  set max_share 25.0
  set share [expr {100.0 * [dict get $counts SL,logic] / [dict get $counts total,logic]}]
  set all_share [expr {100.0 * [dict get $counts SL,all] / [dict get $counts total,all]}]
  set verdict [expr {$share > $max_share ? "FAIL" : "PASS"}]
  puts [format "%s SLVT share %.2f%% (%d of %d cells, fill, taps and decaps left out), limit %.0f%%" \
    $verdict $share [dict get $counts SL,logic] [dict get $counts total,logic] $max_share]
  puts [format "SLVT share of all instances %.2f%% (%d of %d, fill, taps and decaps included)" \
    $all_share [dict get $counts SL,all] [dict get $counts total,all]]
  puts "VT $verdict"
  exit [expr {$verdict eq "FAIL"}]
} on error {message} {
  puts "Threshold share could not be counted: $message"
  puts "VT FAIL"
  exit 2
}
