source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/eco_guard.tcl
read_db $::env(DB)

# LIBRARIES AND TIMING
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use
time_spef $::env(SPEF)

# ONE-SESSION ECO
# The setup step and then the hold step in one session, as the ECO ran before the hold step had a session of its
# own. report_worst_paths must find the timer's summary stale and stop.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
set ::setup_keep 1.0
for {set round 0} {$round < 3} {incr round} {
  lassign [eco_hold_swaps] misses swapped
  puts "One-session ECO: hold round $round, $misses fast-corner hold misses, $swapped cells swapped to RVT"
  if {!$swapped} break
}
report_worst_paths "One-session ECO"
