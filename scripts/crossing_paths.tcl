source [file dirname [info script]]/../flow/setup.tcl
# The design is the database, or with NETLIST set the flat netlist linked against the cells' views. The ECO's
# registers in u_config/u_sync_fabric stand at the top of the database's module tree, so a SPEF read onto the
# database leaves their nets unannotated (STA-1648, STA-1650); the netlist has no module tree and annotates them.
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  read_physical
  read_corner_libraries
  read_verilog $::env(NETLIST)
  link_design guttera_mrg
} else {
  read_db $::env(DB)
  read_corner_libraries
}
time_spef $::env(SPEF)

# PATH CLASSES OF THE CROSSING ECO
# The worst setup slack at SS and hold slack at FF into each group of registers that the ECO adds or feeds. It
# judges nothing.
set classes {
  "configuration, handshake" {u_config/commit_ack* u_config/dropped* u_config/core_in_reset*}
  "configuration, fabric synchronizer" {u_config/u_sync_fabric/*}
  "register port, commit" {u_regs/commit_req* u_regs/commit_tag*}
  "register port, core synchronizer" {u_regs/u_sync/*}
}
foreach {label patterns} $classes {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} {
    error "no register matches the class $label"
  }
  set pins [get_pins -of_objects $cells -filter "direction==input && name==D"]
  foreach {corner side} {slow max fast min} {
    set slack ""
    set endpoint ""
    foreach path [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1 \
                    -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "%-36s %-5s %s %8.1f ps  %s" $label $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack $endpoint]
  }
}
