# Each port of the ECO's top module (eco/crossing/logic.sv) and what it is tied to in release 1.2's netlist. Kinds:
# qn, d and clock read the QN, D or CLK pin of a register, and port reads the net behind a port's input buffer. An
# output drives the same pin in place of the net that drove it. Registers are named as in the RTL, with their unit's
# instance path.

proc bits {base indices} {
  return [lmap index $indices {format "%s\[%d\]" $base $index}]
}

set anchors {}

proc anchor {port kind targets} {
  global anchors
  dict set anchors $port [list $kind $targets]
}

# CLOCKS AND RESETS
anchor hclk clock {u_regs/data_write}
anchor clk clock {u_config/arm}
anchor hresetn port {hresetn}
anchor rst_n port {rst_n}
anchor test_mode port {test_mode}

# REGISTER PORT
anchor hwdata_0 port {hwdata[0]}
anchor regs_data_write_n qn {u_regs/data_write}
anchor regs_data_word_n qn [bits u_regs/data_word {0 1 2 3 4}]
anchor regs_commit_req_n qn {u_regs/commit_req}
anchor regs_ack_seen_n qn {u_regs/u_sync/q[0]}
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

# CONFIGURATION UNIT
anchor config_core_stage_n qn {u_reset_sync/core_stage}
anchor config_arm_n qn {u_config/arm}
anchor config_compute_n qn {u_config/compute}
anchor config_request_n qn {u_config/u_sync/q}
anchor config_pending_valid_n qn {u_sequencer/pending_valid}
anchor config_pending_slice_n qn {u_sequencer/pending_slice}
anchor config_setup_valid_n qn {u_sequencer/setup_valid}
anchor config_setup_slice_n qn {u_sequencer/treq_use_next}
anchor config_core_in_reset_n qn {u_config/core_in_reset}
foreach register {commit_ack dropped core_in_reset} {
  anchor config_${register}_next d [list u_config/$register]
  anchor config_${register}_eco d [list u_config/$register]
}

# UNITS
# The instance path of the unit that each module of the ECO joins.
set units {
  u_regs u_regs
  u_config u_config
}

# REGISTER NAMES
# New registers take the names that synthesis gives the patched RTL's, so that equivalence matches them by name.
set register_names {}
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
