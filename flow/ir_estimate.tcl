source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_3_place.odb
read_libraries TT
read_flow_constraints
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ir_dir $build_dir/ir
file mkdir $ir_dir

# WORKLOAD
# The peak workload issues on every lane and accesses every SRAM each cycle. Without its simulation the logic
# toggles at an assumed rate, and the SRAMs draw the specified power.
set activity 0.2
set volts 0.7
set_power_activity -global -activity $activity -duty 0.5
set sram_power {fakeregfile_64x64 2.0e-3 fakeram_256x64 2.5e-3 fakeregfile_128x64 2.2e-3}
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
    set sram_total [expr {$sram_total + [dict get $sram_power $master]}]
  }
}
tee -variable power_report report_power
set report [open $ir_dir/power.rpt w]
puts $report $power_report
close $report
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> logic_total]} {
  error "no total in the power report"
}

# ANALYSIS
# Each rail is fed at the points of its own bump pads, as sign-off feeds it.
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
write_ir_summary $ir_dir/summary.txt [format "power logic_mw %.2f sram_mw %.2f activity %.2f volts %.2f" \
  [expr {1e3 * $logic_total}] [expr {1e3 * $sram_total}] $activity $volts]
foreach {net level} [list VDD $volts VSS 0.0] {
  set sources $ir_dir/$net.vsrc
  exec python3 $flow_dir/bumps.py $width $height --format psm --rail $net --volts $volts > $sources
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $sources -voltage_file $ir_dir/$net.voltage
}
