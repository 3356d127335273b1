source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/eco_guard.tcl
read_db $::env(DB)

# LIBRARIES AND TIMING
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use
time_spef $::env(SPEF)

# PLANTED HOLD MISSES
# The summary goes stale only once the hold step swaps a cell. The grade's third build routed with no hold miss, so
# the step swapped nothing and the check could not show its fault. The hold uncertainty is raised from 10 to 20 ps
# here, so that every endpoint under 10 ps of hold is a miss for the step. On that build's routed database this gave
# 181 misses and 184 swaps in three rounds, and the summary read -1326.9 ps against a worst path of +7.2 ps.
set_clock_uncertainty -hold 20 [all_clocks]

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
