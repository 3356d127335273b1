# Each port of the ECO's top module (eco/long_term/logic.sv) and what it is tied to in release 1.2's netlist. Kinds:
# qn, d and clock read the QN, D or CLK pin of a register, port reads the net behind a port's input buffer, and
# enable reads the ENA pin of a clock gate. An output drives the same pin in place of the net that drove it.
# Registers are named as in the RTL, with their unit's instance path.

proc bits {base indices} {
  return [lmap index $indices {format "%s\[%d\]" $base $index}]
}

proc range_of {low high} {
  set indices {}
  for {set index $low} {$index <= $high} {incr index} {
    lappend indices $index
  }
  return $indices
}

# hrdata bits that LONG_TERM can set: 1 to 0, then 23 to 8
set hrdata_bits [concat {0 1} [range_of 8 23]]

# s1_col without the reference fields, which the temporal candidate leaves zero
set col_bits [concat [range_of 0 27] [range_of 31 59] {63}]

set anchors {}

proc anchor {port kind targets} {
  global anchors
  dict set anchors $port [list $kind $targets]
}

# CLOCKS AND RESETS
anchor hclk clock {u_regs/data_write}
anchor clk clock {u_config/arm}
anchor clk_direct clock {u_config/next_slice_b}
anchor clk_active clock {u_config/cfg_active[518]}
anchor hresetn port {hresetn}
anchor rst_n port {rst_n}
anchor test_mode port {test_mode}

# REGISTER PORT
anchor hsel port {hsel}
anchor htrans_1 port {htrans[1]}
anchor hready port {hready}
anchor hwrite port {hwrite}
anchor haddr port [bits haddr [range_of 2 11]]
anchor hwdata port [bits hwdata [range_of 0 23]]
anchor regs_data_write_n qn {u_regs/data_write}
anchor regs_data_word_n qn [bits u_regs/data_word [range_of 0 4]]
anchor regs_commit_req_n qn {u_regs/commit_req}
anchor regs_ack_seen_n qn {u_regs/u_sync/q[0]}
anchor regs_hreadyout_next d {u_regs/hreadyout}
anchor regs_hresp_next d {u_regs/hresp}
anchor regs_data_write_next d {u_regs/data_write}
anchor regs_hrdata_next d [bits u_regs/hrdata $hrdata_bits]
anchor regs_hreadyout_eco d {u_regs/hreadyout}
anchor regs_hresp_eco d {u_regs/hresp}
anchor regs_data_write_eco d {u_regs/data_write}
anchor regs_hrdata_eco d [bits u_regs/hrdata $hrdata_bits]

# COMMIT AND RESET CROSSINGS
anchor regs_core_reset_seen_n qn {u_regs/u_sync/q[1]}
anchor regs_core_reset_flag_n qn {u_regs/core_reset_flag}
anchor regs_commit_ack_n qn {u_config/commit_ack}
anchor regs_core_in_reset_n qn {u_config/core_in_reset}
anchor regs_wb_error_n qn {u_sequencer/wb_error}
anchor regs_sync_stage1_n qn [bits u_regs/u_sync/sync_stage1 {0 1 2}]
anchor regs_commit_req_next d {u_regs/commit_req}
anchor regs_commit_req_eco d {u_regs/commit_req}
anchor regs_sync_stage1_next d [bits u_regs/u_sync/sync_stage1 {0 1 2}]
anchor regs_sync_stage1_eco d [bits u_regs/u_sync/sync_stage1 {0 1 2}]
anchor regs_sync_stage2_next d [bits u_regs/u_sync/q {0 1 2}]
anchor regs_sync_stage2_eco d [bits u_regs/u_sync/q {0 1 2}]
anchor config_core_in_reset_n qn {u_config/core_in_reset}
foreach register {commit_ack dropped core_in_reset} {
  anchor config_${register}_next d [list u_config/$register]
  anchor config_${register}_eco d [list u_config/$register]
}

# CONFIGURATION UNIT
# setup_slice drives the temporal request's treq_use_next port, whose name its register takes in synthesis.
anchor config_core_stage_n qn {u_reset_sync/core_stage}
anchor config_arm_n qn {u_config/arm}
anchor config_compute_n qn {u_config/compute}
anchor config_dropped_n qn {u_config/dropped}
anchor config_request_n qn {u_config/u_sync/q}
anchor config_write_step_n qn {u_config/write_step}
anchor config_setup_step_n qn {u_config/setup_step}
anchor config_entry_n qn [bits u_config/entry [range_of 0 3]]
anchor config_pending_valid_n qn {u_sequencer/pending_valid}
anchor config_pending_slice_n qn {u_sequencer/pending_slice}
anchor config_setup_valid_n qn {u_sequencer/setup_valid}
anchor config_setup_slice_n qn {u_sequencer/treq_use_next}
foreach {port register} {arm arm compute compute select_step select_step no_backward next_no_backward} {
  anchor config_${port}_next d [list u_config/$register]
  anchor config_${port}_eco d [list u_config/$register]
}
anchor config_entry_next d [bits u_config/entry [range_of 0 3]]
anchor config_entry_eco d [bits u_config/entry [range_of 0 3]]
anchor config_unscaled_next d {u_config/unscaled_l0 u_config/unscaled_l1}
anchor config_unscaled_eco d {u_config/unscaled_l0 u_config/unscaled_l1}
anchor config_direct_enable enable {u_config/u_gate_direct/u_icg}
anchor config_direct_enable_eco enable {u_config/u_gate_direct/u_icg}

# TEMPORAL UNIT
anchor temporal_entry_n qn [bits u_temporal/entry [range_of 0 63]]
anchor temporal_no_backward_n qn {u_temporal/no_backward}
anchor temporal_col_from_l0_n qn {u_temporal/col_from_l0}
anchor temporal_request_use_next_n qn {u_temporal/request_use_next}
anchor temporal_select_avail_next d [bits u_temporal/select_avail {0 1}]
anchor temporal_select_avail_eco d [bits u_temporal/select_avail {0 1}]

# LANES
# Each lane's add bits go into the nets of its stage 1 temporal candidate that eco/long_term/match.py finds, in
# this order.
anchor lane_beat_n qn [bits u_crossbar/xbar_beat [range_of 0 3]]
anchor lane_tcol_n qn [bits u_temporal/tcol [range_of 0 601]]
anchor lane_slice_b_n qn {u_config/cfg_active[518]}
set candidate_signals {pf0}
foreach field {mv0x mv0y} {
  lappend candidate_signals {*}[bits $field [range_of 0 15]]
}
lappend candidate_signals pf1
foreach field {mv1x mv1y} {
  lappend candidate_signals {*}[bits $field [range_of 0 15]]
}
lappend candidate_signals outside_l0 outside_l1
set targets {}
foreach lane {0 1 2} {
  foreach signal $candidate_signals {
    lappend targets "$lane $signal"
  }
}
anchor lane_add candidate $targets

# UNITS
# The instance path of the unit that each module of the ECO joins.
set units {
  u_regs u_regs
  u_config u_config
  u_temporal u_temporal
  g_lane[0].u_lane g_lane\[0\].u_lane
  g_lane[1].u_lane g_lane\[1\].u_lane
  g_lane[2].u_lane g_lane\[2\].u_lane
}

# REGISTER NAMES
# New registers take the names that synthesis gives the patched RTL's, so that equivalence matches them by name.
# The active set's long-term flags are bits 536 to 519 of cfg_active (mrg_pkg::cfg_t), the reference flags on top.
set register_names {}
for {set bit 0} {$bit < 18} {incr bit} {
  dict set register_names "u_regs/long_term_q\[$bit\]" "u_regs/long_term_q\[$bit\]\$_SDFFE_PN0P_"
}
dict set register_names "u_config/next_cut" "u_config/next_cut\$_SDFF_PN0_"
for {set bit 0} {$bit < 2} {incr bit} {
  dict set register_names "u_config/next_long_term_ref\[$bit\]" "u_config/next_long_term_ref\[$bit\]\$_DFF_P_"
  dict set register_names "u_config/active_long_term_ref\[$bit\]" \
    "u_config/cfg_active\[[expr {535 + $bit}]\]\$_DFF_P_"
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set register_names "u_config/next_long_term_col\[$bit\]" "u_config/next_long_term_col\[$bit\]\$_DFF_P_"
  dict set register_names "u_config/active_long_term_col\[$bit\]" \
    "u_config/cfg_active\[[expr {519 + $bit}]\]\$_DFF_P_"
}
foreach {key name} {
  u_regs/ack_tag_stage1 {u_regs/u_sync/sync_stage1[3]$_SDFF_PN0_}
  u_regs/ack_tag_stage2 {u_regs/u_sync/q[3]$_SDFF_PN0_}
  u_regs/commit_tag_q {u_regs/commit_tag$_SDFFE_PP0P_}
  u_config/tag_stage1 {u_config/u_sync_fabric/sync_stage1[0]$_SDFF_PN0_}
  u_config/request_tag {u_config/u_sync_fabric/q[0]$_SDFF_PN0_}
  u_config/noted_stage1 {u_config/u_sync_fabric/sync_stage1[1]$_SDFF_PN0_}
  u_config/reset_noted {u_config/u_sync_fabric/q[1]$_SDFF_PN0_}
  u_config/commit_ack_tag_q {u_config/commit_ack_tag$_SDFFE_PN0P_}
} {
  dict set register_names $key $name
}
