source [file dirname [info script]]/../flow/setup.tcl
read_db $build_dir/7_2_hold_route.odb

# LIBRARIES
read_corner_libraries

# VIEWS
# They are written ahead of extraction, which drops the router's patches from the database.
check_supplies
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/7_final.v
write_ir_summary $build_dir/7_final_ir_summary.txt "power volts 0.70"

# GDS
# The technology file names its LEFs relative to the DEF's folder: read from anywhere else, the GDS silently loses
# the signal vias. The SRAMs have no layout and stay empty cells.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  lappend lefs $platform_dir/lef/$sram.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --reference-dir $build_dir --lef-files {*}$lefs

set gds_files [lmap vt {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=guttera_mrg -rd in_def=$build_dir/7_final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build_dir/7_final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# EXTRACTION AND CONSTRAINTS
time_extracted $build_dir/7_final.spef

# REPORTS
hold_test_ports
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/7_final_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/7_final_hold_paths_$corner.rpt
}
report_worst_paths "Hold ECO final"

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share
