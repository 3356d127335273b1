proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

read_db $::env(DB)
set block [ord::get_db_block]

# SHARE
set total 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour] || [physical_only $master]} continue
  incr total
  if {$flavour eq "SL"} {
    incr slvt
  } else {
    lappend candidates [list [$inst getName] ${stem}SL]
  }
}

# SWAP
# Cells are taken in name order until 30% of the cells without fill, taps and decaps are SLVT, well over the
# 25% limit.
set wanted [expr {int(ceil(0.30 * $total))}]
foreach candidate [lsort -index 0 $candidates] {
  if {$slvt >= $wanted} break
  lassign $candidate inst_name twin
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [[$block findInst $inst_name] swapMaster $master]} {
    incr slvt
  }
}
if {$slvt < $wanted} {
  error "only $slvt of $total cells could be made SLVT"
}
puts "$slvt of $total cells are SLVT"

write_db $::env(FLOW_BUILD)/vt_share_bad.odb
