// West port registers, skid entry, frame position and the prediction numerators.
//
// Each stream lands in its own port register with no logic in front of it. Together with one
// shared skid entry that makes a two-entry buffer, so ready can be a flop that only looks at
// what the buffer will hold after this edge. The oldest group is offered to the lanes and
// leaves on adv. We count groups from the configured frame size on both sides of the buffer:
// the accepting side stops the stream after the last group, and the offering side tracks the
// position, the lane-0 prediction numerators and, after the last group, one flush row.
module stream_in
  import tw_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_free,
  input  logic                       rst_sync_n,
  input  pass_cfg_t                  cfg,
  input  model_t                     model,
  input  logic                       pass_start,
  input  logic                       pass_active,
  input  logic                       adv,

  // Vector stream
  input  logic                       vec_valid,
  output logic                       vec_ready,
  input  logic [VEC_W-1:0]           vec_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       vec_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // Readback stream
  input  logic                       rdb_valid,
  output logic                       rdb_ready,
  input  logic [RDB_W-1:0]           rdb_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       rdb_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // Always-on valid capture
  output logic                       vec_valid_seen,
  output logic                       rdb_valid_seen,

  // Group to the lanes and kept
  output logic                       in_valid,
  output grp_pos_t                   in_pos,
  output in_lane_t [LANES-1:0]       in_lanes,
  output logic signed [PRED_W-1:0]   in_pred_x,
  output logic signed [PRED_W-1:0]   in_pred_y,

  // Pass status
  output logic                       in_done,
  output logic                       rb_mismatch
);

  localparam int WORD_W = 48;

  logic vector_pass;
  logic [GX_W-1:0] last_gx;

  assign vector_pass = cfg.pass == 2'd1;
  assign last_gx = cfg.width_m1[X_W-1:3];

  // Always-on valid capture
  always_ff @(posedge clk_free) begin
    if (!rst_sync_n) begin
      vec_valid_seen <= 1'b0;
      rdb_valid_seen <= 1'b0;
    end else begin
      vec_valid_seen <= vec_valid;
      rdb_valid_seen <= rdb_valid;
    end
  end

  // Port registers
  logic vec_accept;
  logic rdb_accept;
  logic accept;
  logic [VEC_W-1:0] vec_port;
  logic [RDB_W-1:0] rdb_port;

  assign vec_accept = vec_valid && vec_ready;
  assign rdb_accept = rdb_valid && rdb_ready;
  assign accept = vec_accept || rdb_accept;

  always_ff @(posedge clk) begin
    if (vec_accept) begin
      vec_port <= vec_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rdb_accept) begin
      rdb_port <= rdb_data;
    end
  end

  // Port word in readback layout
  logic [LANES-1:0][WORD_W-1:0] port_words;

  for (genvar i = 0; i < LANES; i++) begin : g_port_word
    assign port_words[i] = vector_pass ? {16'h0000, vec_port[32*i +: 32]} : rdb_port[WORD_W*i +: WORD_W];
  end

  // Buffer occupancy
  // The skid entry always holds the older group. A group stays in the port register until
  // a newer one arrives behind it, and only then moves to the skid entry.
  logic port_valid;
  logic skid_valid;
  logic [LANES-1:0][WORD_W-1:0] skid_words;
  logic flushing;
  logic finished;
  logic pop;
  logic pop_group;
  logic port_stays;
  logic port_valid_next;
  logic skid_valid_next;
  logic skid_load;

  assign pop = adv && in_valid;
  assign pop_group = pop && !flushing;
  assign port_stays = port_valid && !(pop_group && !skid_valid);
  assign skid_load = port_stays && accept && !(skid_valid && !pop_group);
  assign port_valid_next = port_stays || accept;
  assign skid_valid_next = (skid_valid && !pop_group) || skid_load;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_words <= port_words;
    end
  end

  // Accepting side
  logic [GX_W-1:0] accept_gx;
  logic [Y_W-1:0] accept_y;
  logic accept_last;
  logic accept_done_next;

  assign accept_last = accept_gx == last_gx && accept_y == cfg.height_m1;
  assign accept_done_next = in_done || (accept && accept_last);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      accept_gx <= '0;
      accept_y <= '0;
      in_done <= 1'b0;
    end else if (accept) begin
      in_done <= accept_done_next;
      if (accept_gx == last_gx) begin
        accept_gx <= '0;
        accept_y <= accept_y + 1'b1;
      end else begin
        accept_gx <= accept_gx + 1'b1;
      end
    end
  end

  // Ready
  // Ready is offered for the next edge only if the buffer can still take a group there
  // without a pop. It never rises in the pass_start cycle, so the clear above cannot race
  // an accepted group.
  logic ready_next;

  assign ready_next = pass_active && !pass_start && !accept_done_next
      && !(port_valid_next && skid_valid_next);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      vec_ready <= 1'b0;
      rdb_ready <= 1'b0;
    end else begin
      vec_ready <= ready_next && vector_pass;
      rdb_ready <= ready_next && !vector_pass;
    end
  end

  // Offering side position
  logic [GX_W-1:0] gx;
  logic [Y_W-1:0] y;
  logic row_last;
  logic frame_last;

  assign row_last = gx == last_gx;
  assign frame_last = row_last && y == cfg.height_m1 && !flushing;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      gx <= '0;
      y <= '0;
      flushing <= 1'b0;
      finished <= 1'b0;
    end else if (pop) begin
      if (row_last) begin
        gx <= '0;
        y <= y + 1'b1;
      end else begin
        gx <= gx + 1'b1;
      end
      if (frame_last) begin
        flushing <= 1'b1;
      end
      if (flushing && row_last) begin
        finished <= 1'b1;
      end
    end
  end

  // Prediction numerators
  // row_x and row_y hold a0 * 256 + 32768 + a2 * y for the current row, pred_x and pred_y
  // add 8 * a1 for every group before this one in the row. The lanes add their own column.
  logic signed [PRED_W-1:0] row_x;
  logic signed [PRED_W-1:0] row_y;
  logic signed [PRED_W-1:0] next_row_x;
  logic signed [PRED_W-1:0] next_row_y;
  logic signed [PRED_W-1:0] start_x;
  logic signed [PRED_W-1:0] start_y;

  assign next_row_x = row_x + PRED_W'(model.a2);
  assign next_row_y = row_y + PRED_W'(model.a5);
  assign start_x = PRED_W'($signed({model.a0, 8'h00})) + PRED_W'(32768);
  assign start_y = PRED_W'($signed({model.a3, 8'h00})) + PRED_W'(32768);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_x <= start_x;
      row_y <= start_y;
      in_pred_x <= start_x;
      in_pred_y <= start_y;
    end else if (pop_group) begin
      if (row_last) begin
        row_x <= next_row_x;
        row_y <= next_row_y;
        in_pred_x <= next_row_x;
        in_pred_y <= next_row_y;
      end else begin
        in_pred_x <= in_pred_x + PRED_W'($signed({model.a1, 3'b000}));
        in_pred_y <= in_pred_y + PRED_W'($signed({model.a4, 3'b000}));
      end
    end
  end

  // Group offered to the lanes
  logic [LANES-1:0][WORD_W-1:0] head_words;
  logic [LANES-1:0] lane_valid;

  assign head_words = skid_valid ? skid_words : port_words;
  assign in_valid = pass_active && (flushing ? !finished : port_valid || skid_valid);

  // Invalid lanes carry no readback label, so kept sees no runs there
  for (genvar i = 0; i < LANES; i++) begin : g_in_lane
    if (i == 0) begin : g_first
      assign lane_valid[i] = !flushing;
    end else begin : g_other
      assign lane_valid[i] = !flushing && (!row_last || cfg.width_m1[2:0] >= 3'(i));
    end
    assign in_lanes[i] = {head_words[i][11:0], head_words[i][23:12], head_words[i][31:24],
                          lane_valid[i] ? head_words[i][47:32] : 16'h0000, lane_valid[i]};
  end

  always_comb begin
    in_pos.gx = gx;
    in_pos.y = y;
    in_pos.row_first = gx == '0;
    in_pos.row_last = row_last;
    in_pos.frame_last = frame_last;
    in_pos.flush = flushing;
  end

  // Readback pass check
  logic [1:0] pass_before;
  logic [LANES-1:0] lane_pass_wrong;
  logic pass_field_wrong;

  assign pass_before = cfg.pass - 2'd1;
  assign pass_field_wrong = lane_pass_wrong != '0;

  for (genvar i = 0; i < LANES; i++) begin : g_pass_check
    assign lane_pass_wrong[i] = lane_valid[i] && head_words[i][47:46] != pass_before;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      rb_mismatch <= 1'b0;
    end else if (pop_group && !vector_pass && pass_field_wrong) begin
      rb_mismatch <= 1'b1;
    end
  end

  // Buffer invariants
  no_overflow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(accept && port_valid && skid_valid && !pop_group));
  no_early_group : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(pop_group && !(port_valid || skid_valid)));

endmodule
