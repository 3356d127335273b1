// Logic that the release 1.3 ECO adds to release 1.2's routed netlist, tied to it at register pins and ports.
//
// Inputs ending in _n are the QN outputs of release 1.2's registers, inputs ending in _next are the nets that drive
// their D pins today, and outputs ending in _eco drive those D pins instead. Ports come in through their buffers.

// REGISTER PORT
// LONG_TERM at word 7: decode, the register, ERROR while a commit is open, and the read path. Then the commit tag
// and the core signals' synchronizer without hresetn.
module lt_eco_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        htrans_1,
  input  logic        hready,
  input  logic        hwrite,
  input  logic [11:2] haddr,
  input  logic [23:0] hwdata,
  input  logic        data_write_n,
  input  logic [4:0]  data_word_n,
  input  logic        commit_req_n,
  input  logic        ack_seen_n,
  input  logic        core_reset_seen_n,
  input  logic        core_reset_flag_n,
  input  logic        commit_ack_n,
  input  logic        core_in_reset_n,
  input  logic        wb_error_n,
  input  logic [2:0]  sync_stage1_n,
  input  logic        commit_ack_tag,
  input  logic        hreadyout_next,
  input  logic        hresp_next,
  input  logic        data_write_next,
  input  logic [17:0] hrdata_next,    // bits 23 to 8 and 1 to 0
  input  logic        commit_req_next,
  input  logic [2:0]  sync_stage1_next,
  input  logic [2:0]  sync_stage2_next,
  output logic        hreadyout_eco,
  output logic        hresp_eco,
  output logic        data_write_eco,
  output logic [17:0] hrdata_eco,
  output logic        commit_req_eco,
  output logic [2:0]  sync_stage1_eco,
  output logic [2:0]  sync_stage2_eco,
  output logic        commit_tag,
  output logic        core_reset_flag,
  output logic [17:0] long_term
);

  logic        data_write;
  logic [4:0]  data_word;
  logic        transfer;
  logic        address_long_term;
  logic        commit_open;
  logic        commit_in_data;
  logic        error_long_term;
  logic        write_long_term;
  logic [17:0] written;
  logic [17:0] read_value;
  logic        read_long_term;
  logic [17:0] long_term_q;
  logic        write_commit;
  logic        commit_tag_q;
  logic        ack_tag_stage1;
  logic        ack_tag_stage2;

  assign data_write = !data_write_n;
  assign data_word = ~data_word_n;
  assign transfer = hsel & htrans_1 & hready;
  assign address_long_term = (haddr[11:7] == 5'd0) & (haddr[6:2] == 5'd7);
  assign commit_open = !commit_req_n | !ack_seen_n;
  assign commit_in_data = data_write & (data_word == 5'd2) & hwdata[0];
  assign error_long_term = hresetn & transfer & hwrite & address_long_term & (commit_open | commit_in_data);

  assign hreadyout_eco = hreadyout_next & !error_long_term;
  assign hresp_eco = hresp_next | error_long_term;
  assign data_write_eco = data_write_next & !error_long_term;

  // REGISTER
  assign write_long_term = hresetn & data_write & (data_word == 5'd7);
  assign written = {hwdata[23:8], hwdata[1:0]};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      long_term_q <= '0;
    end else if (write_long_term) begin
      long_term_q <= written;
    end
  end

  assign long_term = long_term_q;

  // READ
  assign read_long_term = hresetn & transfer & !hwrite & address_long_term;
  assign read_value = write_long_term ? written : long_term_q;
  assign hrdata_eco = hrdata_next | ({18{read_long_term}} & read_value);

  // CORE SIGNALS
  // Release 1.2's synchronizer D nets carry hresetn. The raw value is ORed back while hresetn is low.
  assign sync_stage1_eco = sync_stage1_next | ({3{!hresetn}} & {!wb_error_n, !core_in_reset_n, !commit_ack_n});
  assign sync_stage2_eco = sync_stage2_next | ({3{!hresetn}} & ~sync_stage1_n);

  always_ff @(posedge hclk) begin
    ack_tag_stage1 <= commit_ack_tag;
    ack_tag_stage2 <= ack_tag_stage1;
  end

  // COMMIT TAG
  assign write_commit = hresetn & commit_in_data;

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
// Cut commits, the long-term flags of the next and active sets, and unscaled vectors between long-term pictures.
// Then the commit tag and the reset state held until CORE_RESET is seen.
module lt_eco_config (
  input  logic        clk,
  input  logic        direct_clock,
  input  logic        active_clock,
  input  logic        rst_n_raw,
  input  logic        test_mode,
  input  logic        core_stage_n,
  input  logic        arm_n,
  input  logic        compute_n,
  input  logic        dropped_n,
  input  logic        request_n,
  input  logic        write_step_n,
  input  logic        setup_step_n,
  input  logic [3:0]  entry_n,
  input  logic        pending_valid_n,
  input  logic        pending_slice_n,
  input  logic        setup_valid_n,
  input  logic        setup_slice_n,
  input  logic [17:0] shadow_long_term,
  input  logic        commit_tag,
  input  logic        core_reset_flag,
  input  logic        core_in_reset_n,
  input  logic        commit_ack_next,
  input  logic        dropped_next,
  input  logic        core_in_reset_next,
  input  logic        arm_next,
  input  logic        compute_next,
  input  logic        select_step_next,
  input  logic [3:0]  entry_next,
  input  logic        no_backward_next,
  input  logic [1:0]  unscaled_next,
  input  logic        direct_enable,
  output logic        arm_eco,
  output logic        compute_eco,
  output logic        select_step_eco,
  output logic [3:0]  entry_eco,
  output logic        no_backward_eco,
  output logic [1:0]  unscaled_eco,
  output logic        direct_enable_eco,
  output logic        commit_ack_eco,
  output logic        dropped_eco,
  output logic        core_in_reset_eco,
  output logic        commit_ack_tag,
  output logic [17:0] next_long_term,
  output logic [17:0] active_long_term
);

  logic       rst_n;
  logic       arm;
  logic       request;
  logic       slice_hold;
  logic [3:0] entry;
  logic       copy_held;
  logic       copy;
  logic       last_step;
  logic       cut_end;
  logic       next_cut;
  logic       tag_stage1;
  logic       request_tag;
  logic       noted_stage1;
  logic       reset_noted;
  logic       commit_ack_tag_q;
  logic       tag_equal;
  logic       live;
  logic       col_long_term;
  logic [1:0]  next_long_term_ref;
  logic [15:0] next_long_term_col;
  logic [1:0]  active_long_term_ref;
  logic [15:0] active_long_term_col;

  assign rst_n = test_mode ? rst_n_raw : !core_stage_n;
  assign arm = !arm_n;
  assign request = !request_n;
  assign entry = ~entry_n;
  assign slice_hold = (!pending_valid_n & !pending_slice_n) | (!setup_valid_n & !setup_slice_n);

  // CUT COMMITS
  // Release 1.2 copies when arm & request & !slice_hold. A cut set also copies under slice_hold, since the
  // slice start that raised it waits for that copy.
  assign copy_held = arm & request & slice_hold & next_cut;
  assign copy = (arm & request & !slice_hold) | copy_held;
  assign last_step = !write_step_n & (entry == 4'd15);
  assign cut_end = last_step & !(live & dropped_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_cut <= 1'b0;
    end else begin
      next_cut <= cut_end | (next_cut & !copy);
    end
  end

  assign arm_eco = arm_next | (rst_n & (cut_end | (arm & next_cut & !copy)));
  assign compute_eco = compute_next | (rst_n & copy_held);
  assign select_step_eco = select_step_next | (rst_n & copy_held);
  assign entry_eco = entry_next & {4{!copy_held}};
  assign no_backward_eco = no_backward_next | (rst_n & copy_held);
  assign direct_enable_eco = direct_enable | copy_held;

  // COMMIT TAG AND RESET STATE
  // Release 1.2's acknowledge and drop terms read the request alone. Both also need the copied tag.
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

  assign tag_equal = request_tag == commit_ack_tag_q;
  assign live = request & tag_equal;
  assign commit_ack_tag = commit_ack_tag_q;
  assign commit_ack_eco = commit_ack_next & tag_equal;
  assign dropped_eco = dropped_next | (rst_n & !compute_n & request & !tag_equal);
  assign core_in_reset_eco = core_in_reset_next | (!core_in_reset_n & !reset_noted);

  // UNSCALED BETWEEN LONG-TERM PICTURES
  assign col_long_term = shadow_long_term[2 + entry];
  assign unscaled_eco[0] = unscaled_next[0] | (!setup_step_n & shadow_long_term[0] & col_long_term);
  assign unscaled_eco[1] = unscaled_next[1] | (!setup_step_n & shadow_long_term[1] & col_long_term);

  // LONG-TERM FLAGS OF THE SETS
  always_ff @(posedge direct_clock) begin
    next_long_term_ref <= shadow_long_term[1:0];
    next_long_term_col <= shadow_long_term[17:2];
  end

  always_ff @(posedge active_clock) begin
    active_long_term_ref <= next_long_term_ref;
    active_long_term_col <= next_long_term_col;
  end

  assign next_long_term = {next_long_term_col, next_long_term_ref};
  assign active_long_term = {active_long_term_col, active_long_term_ref};

endmodule

// TEMPORAL UNIT
// The per-list flag of a collocated block is low when exactly one of the two references is long-term.
module lt_eco_temporal (
  input  logic [63:0] entry_n,
  input  logic        no_backward_n,
  input  logic        col_from_l0_n,
  input  logic        request_use_next_n,
  input  logic [17:0] next_long_term,
  input  logic [17:0] active_long_term,
  input  logic [1:0]  select_avail_next,
  output logic [1:0]  select_avail_eco
);

  logic [63:0] entry;
  logic [17:0] selected;
  logic [1:0]  list1;
  logic [1:0]  usable;
  logic [3:0]  col_index [2];

  assign entry = ~entry_n;
  assign selected = request_use_next_n ? active_long_term : next_long_term;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      list1[x] = !entry[31] | (entry[63] & (!no_backward_n ? (x == 1) : !col_from_l0_n));
      col_index[x] = {list1[x], list1[x] ? entry[62:60] : entry[30:28]};
      usable[x] = selected[x] == selected[2 + col_index[x]];
    end
  end

  assign select_avail_eco = select_avail_next & usable;

endmodule

// MERGE LIST LANE
// List X of the temporal candidate comes from the centre block where release 1.2 took the bottom-right block with
// list X empty. Those fields were zero, so the centre block's list is ORed into the candidate's own nets, which
// eco/long_term/match.py finds in the lane. add holds pf0, mv0x, mv0y, pf1, mv1x, mv1y and the two out-of-range
// flags, from bit 0 up.
module lt_eco_lane #(
  parameter int LANES = 3,
  parameter int LANE = 0
) (
  input  logic [3:0]   beat_n,
  input  logic [601:0] tcol_n,
  input  logic         slice_b_n,
  output logic [67:0]  add
);

  localparam int NUM_BEATS = (mrg_pkg::NUM_PU + LANES - 1) / LANES;

  typedef logic [NUM_BEATS-1:0] beats_t;

  function automatic beats_t [8:0] block_table(input logic centre);
    beats_t [8:0] table_beats;
    int pu;
    int column;
    int row;
    table_beats = '0;
    for (int b = 0; b < NUM_BEATS; b++) begin
      pu = b * LANES + LANE;
      column = (mrg_pkg::pu_x(pu) + (centre ? mrg_pkg::pu_w(pu) / 2 : mrg_pkg::pu_w(pu))) / 16;
      row = (mrg_pkg::pu_y(pu) + (centre ? mrg_pkg::pu_h(pu) / 2 : mrg_pkg::pu_h(pu))) / 16;
      if (pu < mrg_pkg::NUM_PU) begin
        table_beats[3 * row + column][b] = 1'b1;
      end
    end
    return table_beats;
  endfunction

  function automatic beats_t [4:1] corner_table(input logic vertical);
    beats_t [4:1] table_beats;
    int pu;
    table_beats = '0;
    for (int b = 0; b < NUM_BEATS; b++) begin
      pu = b * LANES + LANE;
      if (pu < mrg_pkg::NUM_PU && vertical) begin
        table_beats[(mrg_pkg::pu_y(pu) + mrg_pkg::pu_h(pu)) / 8][b] = 1'b1;
      end else if (pu < mrg_pkg::NUM_PU) begin
        table_beats[(mrg_pkg::pu_x(pu) + mrg_pkg::pu_w(pu)) / 8][b] = 1'b1;
      end
    end
    return table_beats;
  endfunction

  function automatic logic in_range(input logic [15:0] value);
    return value[15:13] == 3'b000 || value[15:13] == 3'b111;
  endfunction

  localparam beats_t [8:0] BR_BEATS = block_table(1'b0);
  localparam beats_t [8:0] CENTRE_BEATS = block_table(1'b1);
  localparam beats_t [4:1] BR_X_BEATS = corner_table(1'b0);
  localparam beats_t [4:1] BR_Y_BEATS = corner_table(1'b1);

  mrg_pkg::tcol_t  tcol;
  logic [3:0]      beat;
  logic            slice_b;
  beats_t          beat_select;
  mrg_pkg::tcand_t br_block;
  mrg_pkg::tcand_t centre_block;
  logic            br_x_inside;
  logic            br_y_inside;
  logic            br_l0;
  logic            br_l1;
  logic            centre_l0;         // list 0 now comes from the centre block
  logic            centre_l1;

  assign tcol = ~tcol_n;
  assign beat = ~beat_n;
  assign slice_b = !slice_b_n;

  always_comb begin
    for (int b = 0; b < NUM_BEATS; b++) begin
      beat_select[b] = beat == 4'(b);
    end
  end

  always_comb begin
    br_block = '0;
    centre_block = '0;
    for (int k = 0; k < 9; k++) begin
      if (|(beat_select & BR_BEATS[k])) begin
        br_block = br_block | tcol.blk[k];
      end
      if (|(beat_select & CENTRE_BEATS[k])) begin
        centre_block = centre_block | tcol.blk[k];
      end
    end
  end

  always_comb begin
    br_x_inside = 1'b0;
    br_y_inside = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      br_x_inside = br_x_inside || (|(beat_select & BR_X_BEATS[k]) && tcol.br_x_ok[k]);
      br_y_inside = br_y_inside || (|(beat_select & BR_Y_BEATS[k]) && tcol.br_y_ok[k]);
    end
  end

  // LISTS THAT MOVE TO THE CENTRE BLOCK
  assign br_l0 = br_x_inside && br_y_inside && br_block.l0_avail;
  assign br_l1 = br_x_inside && br_y_inside && br_block.l1_avail && slice_b;
  assign centre_l0 = br_l1 && !br_l0 && centre_block.l0_avail;
  assign centre_l1 = br_l0 && !br_l1 && centre_block.l1_avail && slice_b;

  assign add[0] = centre_l0;
  assign add[16:1] = centre_l0 ? centre_block.l0_x : 16'd0;
  assign add[32:17] = centre_l0 ? centre_block.l0_y : 16'd0;
  assign add[33] = centre_l1;
  assign add[49:34] = centre_l1 ? centre_block.l1_x : 16'd0;
  assign add[65:50] = centre_l1 ? centre_block.l1_y : 16'd0;
  assign add[66] = centre_l0 && !(in_range(centre_block.l0_x) && in_range(centre_block.l0_y));
  assign add[67] = centre_l1 && !(in_range(centre_block.l1_x) && in_range(centre_block.l1_y));

endmodule

// ECO TOP
// One port for each register pin, buffered port and clock net that the ECO reads or drives.
module lt_eco (
  input  logic         hclk,
  input  logic         clk_direct,
  input  logic         clk_active,
  input  logic         clk,
  input  logic         hresetn,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hsel,
  input  logic         htrans_1,
  input  logic         hready,
  input  logic         hwrite,
  input  logic [11:2]  haddr,
  input  logic [23:0]  hwdata,
  input  logic         regs_data_write_n,
  input  logic [4:0]   regs_data_word_n,
  input  logic         regs_commit_req_n,
  input  logic         regs_ack_seen_n,
  input  logic         regs_core_reset_seen_n,
  input  logic         regs_core_reset_flag_n,
  input  logic         regs_commit_ack_n,
  input  logic         regs_core_in_reset_n,
  input  logic         regs_wb_error_n,
  input  logic [2:0]   regs_sync_stage1_n,
  input  logic         regs_hreadyout_next,
  input  logic         regs_hresp_next,
  input  logic         regs_data_write_next,
  input  logic [17:0]  regs_hrdata_next,
  input  logic         regs_commit_req_next,
  input  logic [2:0]   regs_sync_stage1_next,
  input  logic [2:0]   regs_sync_stage2_next,
  output logic         regs_hreadyout_eco,
  output logic         regs_hresp_eco,
  output logic         regs_data_write_eco,
  output logic [17:0]  regs_hrdata_eco,
  output logic         regs_commit_req_eco,
  output logic [2:0]   regs_sync_stage1_eco,
  output logic [2:0]   regs_sync_stage2_eco,
  input  logic         config_core_stage_n,
  input  logic         config_arm_n,
  input  logic         config_compute_n,
  input  logic         config_dropped_n,
  input  logic         config_request_n,
  input  logic         config_write_step_n,
  input  logic         config_setup_step_n,
  input  logic [3:0]   config_entry_n,
  input  logic         config_pending_valid_n,
  input  logic         config_pending_slice_n,
  input  logic         config_setup_valid_n,
  input  logic         config_setup_slice_n,
  input  logic         config_core_in_reset_n,
  input  logic         config_commit_ack_next,
  input  logic         config_dropped_next,
  input  logic         config_core_in_reset_next,
  input  logic         config_arm_next,
  input  logic         config_compute_next,
  input  logic         config_select_step_next,
  input  logic [3:0]   config_entry_next,
  input  logic         config_no_backward_next,
  input  logic [1:0]   config_unscaled_next,
  input  logic         config_direct_enable,
  output logic         config_arm_eco,
  output logic         config_compute_eco,
  output logic         config_select_step_eco,
  output logic [3:0]   config_entry_eco,
  output logic         config_no_backward_eco,
  output logic [1:0]   config_unscaled_eco,
  output logic         config_direct_enable_eco,
  output logic         config_commit_ack_eco,
  output logic         config_dropped_eco,
  output logic         config_core_in_reset_eco,
  input  logic [63:0]  temporal_entry_n,
  input  logic         temporal_no_backward_n,
  input  logic         temporal_col_from_l0_n,
  input  logic         temporal_request_use_next_n,
  input  logic [1:0]   temporal_select_avail_next,
  output logic [1:0]   temporal_select_avail_eco,
  input  logic [3:0]   lane_beat_n,
  input  logic [601:0] lane_tcol_n,
  input  logic         lane_slice_b_n,
  output logic [2:0][67:0] lane_add
);

  logic [17:0] shadow_long_term;
  logic [17:0] next_long_term;
  logic [17:0] active_long_term;
  logic        commit_tag;
  logic        core_reset_flag;
  logic        commit_ack_tag;

  lt_eco_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .htrans_1        (htrans_1),
    .hready          (hready),
    .hwrite          (hwrite),
    .haddr           (haddr),
    .hwdata          (hwdata),
    .data_write_n    (regs_data_write_n),
    .data_word_n     (regs_data_word_n),
    .commit_req_n    (regs_commit_req_n),
    .ack_seen_n      (regs_ack_seen_n),
    .core_reset_seen_n (regs_core_reset_seen_n),
    .core_reset_flag_n (regs_core_reset_flag_n),
    .commit_ack_n    (regs_commit_ack_n),
    .core_in_reset_n (regs_core_in_reset_n),
    .wb_error_n      (regs_wb_error_n),
    .sync_stage1_n   (regs_sync_stage1_n),
    .commit_ack_tag  (commit_ack_tag),
    .hreadyout_next  (regs_hreadyout_next),
    .hresp_next      (regs_hresp_next),
    .data_write_next (regs_data_write_next),
    .hrdata_next     (regs_hrdata_next),
    .commit_req_next (regs_commit_req_next),
    .sync_stage1_next (regs_sync_stage1_next),
    .sync_stage2_next (regs_sync_stage2_next),
    .hreadyout_eco   (regs_hreadyout_eco),
    .hresp_eco       (regs_hresp_eco),
    .data_write_eco  (regs_data_write_eco),
    .hrdata_eco      (regs_hrdata_eco),
    .commit_req_eco  (regs_commit_req_eco),
    .sync_stage1_eco (regs_sync_stage1_eco),
    .sync_stage2_eco (regs_sync_stage2_eco),
    .commit_tag      (commit_tag),
    .core_reset_flag (core_reset_flag),
    .long_term       (shadow_long_term)
  );

  lt_eco_config u_config (
    .clk               (clk),
    .direct_clock      (clk_direct),
    .active_clock      (clk_active),
    .rst_n_raw         (rst_n),
    .test_mode         (test_mode),
    .core_stage_n      (config_core_stage_n),
    .arm_n             (config_arm_n),
    .compute_n         (config_compute_n),
    .dropped_n         (config_dropped_n),
    .request_n         (config_request_n),
    .write_step_n      (config_write_step_n),
    .setup_step_n      (config_setup_step_n),
    .entry_n           (config_entry_n),
    .pending_valid_n   (config_pending_valid_n),
    .pending_slice_n   (config_pending_slice_n),
    .setup_valid_n     (config_setup_valid_n),
    .setup_slice_n     (config_setup_slice_n),
    .shadow_long_term  (shadow_long_term),
    .commit_tag        (commit_tag),
    .core_reset_flag   (core_reset_flag),
    .core_in_reset_n   (config_core_in_reset_n),
    .commit_ack_next   (config_commit_ack_next),
    .dropped_next      (config_dropped_next),
    .core_in_reset_next (config_core_in_reset_next),
    .arm_next          (config_arm_next),
    .compute_next      (config_compute_next),
    .select_step_next  (config_select_step_next),
    .entry_next        (config_entry_next),
    .no_backward_next  (config_no_backward_next),
    .unscaled_next     (config_unscaled_next),
    .direct_enable     (config_direct_enable),
    .arm_eco           (config_arm_eco),
    .compute_eco       (config_compute_eco),
    .select_step_eco   (config_select_step_eco),
    .entry_eco         (config_entry_eco),
    .no_backward_eco   (config_no_backward_eco),
    .unscaled_eco      (config_unscaled_eco),
    .direct_enable_eco (config_direct_enable_eco),
    .commit_ack_eco    (config_commit_ack_eco),
    .dropped_eco       (config_dropped_eco),
    .core_in_reset_eco (config_core_in_reset_eco),
    .commit_ack_tag    (commit_ack_tag),
    .next_long_term    (next_long_term),
    .active_long_term  (active_long_term)
  );

  lt_eco_temporal u_temporal (
    .entry_n            (temporal_entry_n),
    .no_backward_n      (temporal_no_backward_n),
    .col_from_l0_n      (temporal_col_from_l0_n),
    .request_use_next_n (temporal_request_use_next_n),
    .next_long_term     (next_long_term),
    .active_long_term   (active_long_term),
    .select_avail_next  (temporal_select_avail_next),
    .select_avail_eco   (temporal_select_avail_eco)
  );

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    lt_eco_lane #(
      .LANES (3),
      .LANE  (lane)
    ) u_lane (
      .beat_n    (lane_beat_n),
      .tcol_n    (lane_tcol_n),
      .slice_b_n (lane_slice_b_n),
      .add       (lane_add[lane])
    );
  end

endmodule
