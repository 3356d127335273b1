// Logic that the release 1.3 ECO adds to release 1.2's routed netlist, tied to it at register pins and ports.
//
// Inputs ending in _n are the QN outputs of release 1.2's registers, inputs ending in _next are the nets that drive
// their D pins today, and outputs ending in _eco drive those D pins instead. Ports come in through their buffers.

// REGISTER PORT
// The commit tag, and the core signals' synchronizer without hresetn.
module cr_eco_regs (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       hwdata_0,
  input  logic       data_write_n,
  input  logic [4:0] data_word_n,
  input  logic       commit_req_n,
  input  logic       ack_seen_n,
  input  logic       core_reset_seen_n,
  input  logic       core_reset_flag_n,
  input  logic       commit_ack_n,
  input  logic       core_in_reset_n,
  input  logic       wb_error_n,
  input  logic [2:0] sync_stage1_n,
  input  logic       commit_ack_tag,
  input  logic       commit_req_next,
  input  logic [2:0] sync_stage1_next,
  input  logic [2:0] sync_stage2_next,
  output logic       commit_req_eco,
  output logic [2:0] sync_stage1_eco,
  output logic [2:0] sync_stage2_eco,
  output logic       commit_tag,
  output logic       core_reset_flag
);

  logic [4:0] data_word;
  logic       write_commit;
  logic       commit_tag_q;
  logic       ack_tag_stage1;
  logic       ack_tag_stage2;

  // CORE SIGNALS
  // Release 1.2's synchronizer D nets carry hresetn. The raw value is ORed back while hresetn is low.
  assign sync_stage1_eco = sync_stage1_next | ({3{!hresetn}} & {!wb_error_n, !core_in_reset_n, !commit_ack_n});
  assign sync_stage2_eco = sync_stage2_next | ({3{!hresetn}} & ~sync_stage1_n);

  always_ff @(posedge hclk) begin
    ack_tag_stage1 <= commit_ack_tag;
    ack_tag_stage2 <= ack_tag_stage1;
  end

  // COMMIT TAG
  assign data_word = ~data_word_n;
  assign write_commit = hresetn & !data_write_n & (data_word == 5'd2) & hwdata_0;

  always_ff @(posedge hclk) begin
    if (!core_reset_seen_n) begin
      commit_tag_q <= 1'b0;
    end else if (write_commit) begin
      commit_tag_q <= !commit_tag_q;
    end
  end

  assign commit_tag = commit_tag_q;
  assign commit_req_eco = commit_req_next | (hresetn & !commit_req_n & !ack_seen_n & (ack_tag_stage2 != commit_tag_q));
  assign core_reset_flag = !core_reset_flag_n;

endmodule

// CONFIGURATION UNIT
// The tag that the acknowledge returns, and the reset state held until CORE_RESET is seen.
module cr_eco_config (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  input  logic core_stage_n,
  input  logic arm_n,
  input  logic compute_n,
  input  logic request_n,
  input  logic pending_valid_n,
  input  logic pending_slice_n,
  input  logic setup_valid_n,
  input  logic setup_slice_n,
  input  logic commit_tag,
  input  logic core_reset_flag,
  input  logic core_in_reset_n,
  input  logic commit_ack_next,
  input  logic dropped_next,
  input  logic core_in_reset_next,
  output logic commit_ack_eco,
  output logic dropped_eco,
  output logic core_in_reset_eco,
  output logic commit_ack_tag
);

  logic rst_n;
  logic request;
  logic slice_hold;
  logic copy;
  logic tag_stage1;
  logic request_tag;
  logic noted_stage1;
  logic reset_noted;
  logic commit_ack_tag_q;
  logic tag_equal;

  assign rst_n = test_mode ? rst_n_raw : !core_stage_n;
  assign request = !request_n;
  assign slice_hold = (!pending_valid_n & !pending_slice_n) | (!setup_valid_n & !setup_slice_n);
  assign copy = !arm_n & request & !slice_hold;

  // SYNCHRONIZERS AND TAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_stage1 <= 1'b0;
      request_tag <= 1'b0;
      noted_stage1 <= 1'b0;
      reset_noted <= 1'b0;
      commit_ack_tag_q <= 1'b0;
    end else begin
      tag_stage1 <= commit_tag;
      request_tag <= tag_stage1;
      noted_stage1 <= core_reset_flag;
      reset_noted <= noted_stage1;
      if (copy) begin
        commit_ack_tag_q <= request_tag;
      end
    end
  end

  // Release 1.2's acknowledge and drop terms read the request alone. Both also need the copied tag.
  assign tag_equal = request_tag == commit_ack_tag_q;
  assign commit_ack_tag = commit_ack_tag_q;
  assign commit_ack_eco = commit_ack_next & tag_equal;
  assign dropped_eco = dropped_next | (rst_n & !compute_n & request & !tag_equal);
  assign core_in_reset_eco = core_in_reset_next | (!core_in_reset_n & !reset_noted);

endmodule

// ECO TOP
// One port for each register pin, buffered port and clock net that the ECO reads or drives.
module cr_eco (
  input  logic       hclk,
  input  logic       clk,
  input  logic       hresetn,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       hwdata_0,
  input  logic       regs_data_write_n,
  input  logic [4:0] regs_data_word_n,
  input  logic       regs_commit_req_n,
  input  logic       regs_ack_seen_n,
  input  logic       regs_core_reset_seen_n,
  input  logic       regs_core_reset_flag_n,
  input  logic       regs_commit_ack_n,
  input  logic       regs_core_in_reset_n,
  input  logic       regs_wb_error_n,
  input  logic [2:0] regs_sync_stage1_n,
  input  logic       regs_commit_req_next,
  input  logic [2:0] regs_sync_stage1_next,
  input  logic [2:0] regs_sync_stage2_next,
  output logic       regs_commit_req_eco,
  output logic [2:0] regs_sync_stage1_eco,
  output logic [2:0] regs_sync_stage2_eco,
  input  logic       config_core_stage_n,
  input  logic       config_arm_n,
  input  logic       config_compute_n,
  input  logic       config_request_n,
  input  logic       config_pending_valid_n,
  input  logic       config_pending_slice_n,
  input  logic       config_setup_valid_n,
  input  logic       config_setup_slice_n,
  input  logic       config_core_in_reset_n,
  input  logic       config_commit_ack_next,
  input  logic       config_dropped_next,
  input  logic       config_core_in_reset_next,
  output logic       config_commit_ack_eco,
  output logic       config_dropped_eco,
  output logic       config_core_in_reset_eco
);

  logic commit_tag;
  logic core_reset_flag;
  logic commit_ack_tag;

  cr_eco_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hwdata_0          (hwdata_0),
    .data_write_n      (regs_data_write_n),
    .data_word_n       (regs_data_word_n),
    .commit_req_n      (regs_commit_req_n),
    .ack_seen_n        (regs_ack_seen_n),
    .core_reset_seen_n (regs_core_reset_seen_n),
    .core_reset_flag_n (regs_core_reset_flag_n),
    .commit_ack_n      (regs_commit_ack_n),
    .core_in_reset_n   (regs_core_in_reset_n),
    .wb_error_n        (regs_wb_error_n),
    .sync_stage1_n     (regs_sync_stage1_n),
    .commit_ack_tag    (commit_ack_tag),
    .commit_req_next   (regs_commit_req_next),
    .sync_stage1_next  (regs_sync_stage1_next),
    .sync_stage2_next  (regs_sync_stage2_next),
    .commit_req_eco    (regs_commit_req_eco),
    .sync_stage1_eco   (regs_sync_stage1_eco),
    .sync_stage2_eco   (regs_sync_stage2_eco),
    .commit_tag        (commit_tag),
    .core_reset_flag   (core_reset_flag)
  );

  cr_eco_config u_config (
    .clk                (clk),
    .rst_n_raw          (rst_n),
    .test_mode          (test_mode),
    .core_stage_n       (config_core_stage_n),
    .arm_n              (config_arm_n),
    .compute_n          (config_compute_n),
    .request_n          (config_request_n),
    .pending_valid_n    (config_pending_valid_n),
    .pending_slice_n    (config_pending_slice_n),
    .setup_valid_n      (config_setup_valid_n),
    .setup_slice_n      (config_setup_slice_n),
    .commit_tag         (commit_tag),
    .core_reset_flag    (core_reset_flag),
    .core_in_reset_n    (config_core_in_reset_n),
    .commit_ack_next    (config_commit_ack_next),
    .dropped_next       (config_dropped_next),
    .core_in_reset_next (config_core_in_reset_next),
    .commit_ack_eco     (config_commit_ack_eco),
    .dropped_eco        (config_dropped_eco),
    .core_in_reset_eco  (config_core_in_reset_eco),
    .commit_ack_tag     (commit_ack_tag)
  );

endmodule
