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
  output logic [PRED_W-1:0]          in_pred_x,
  output logic [PRED_W-1:0]          in_pred_y,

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

  // Per-lane stream select
  logic [LANES-1:0] vector_lane;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      vector_lane <= {LANES{vector_pass}};
    end
  end

  // Port word in readback layout
  logic [LANES-1:0][WORD_W-1:0] port_words;

  for (genvar i = 0; i < LANES; i++) begin : g_port_word
    assign port_words[i] = vector_lane[i] ? {16'h0000, vec_port[32*i +: 32]} : rdb_port[WORD_W*i +: WORD_W];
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
  // The port's valid arrives half a period into the cycle, so ready_next is prepared for
  // both outcomes of accept and accept selects at the end: computed in one piece, the input
  // went through nine cells to rdb_ready (run record R8).
  logic ready_next;
  logic ready_accepted;
  logic ready_idle;
  logic skid_keeps;

  assign skid_keeps = skid_valid && !pop_group;
  // accept: port_valid_next is 1 and skid_valid_next is skid_keeps || port_stays
  assign ready_accepted = pass_active && !pass_start && !in_done && !accept_last
      && !skid_keeps && !port_stays;
  // no accept: port_valid_next is port_stays and skid_valid_next is skid_keeps
  assign ready_idle = pass_active && !pass_start && !in_done && !(port_stays && skid_keeps);
  assign ready_next = accept ? ready_accepted : ready_idle;

  ready_as_prepared : assert property (@(posedge clk) disable iff (!rst_sync_n)
    ready_next == (pass_active && !pass_start && !accept_done_next
                   && !(port_valid_next && skid_valid_next)));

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
  // The flags of the offered group (row_last, last_row, frame_last and the lane valids) are
  // registers computed for the next position on every pop, so the lanes and kept see flops.
  logic [GX_W-1:0] gx;
  logic [Y_W-1:0] y;
  logic row_last;
  logic last_row;
  logic frame_last;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] last_group_lanes;
  logic [GX_W-1:0] gx_next;
  logic [Y_W-1:0] y_next;
  logic row_last_next;
  logic last_row_next;
  logic flushing_next;
  logic [LANES-1:0] lane_valid_next;

  assign frame_last = row_last && last_row && !flushing;

  assign last_group_lanes[0] = 1'b1;

  for (genvar i = 1; i < LANES; i++) begin : g_last_group
    assign last_group_lanes[i] = cfg.width_m1[2:0] >= 3'(i);
  end

  always_comb begin
    if (row_last) begin
      gx_next = '0;
      y_next = y + 1'b1;
      row_last_next = last_gx == '0;
      last_row_next = y_next == cfg.height_m1;
    end else begin
      gx_next = gx + 1'b1;
      y_next = y;
      row_last_next = gx_next == last_gx;
      last_row_next = last_row;
    end
    flushing_next = flushing || frame_last;
    lane_valid_next = flushing_next ? '0 : row_last_next ? last_group_lanes : '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flushing <= 1'b0;
      finished <= 1'b0;
      lane_valid <= '0;
    end else if (pass_start) begin
      flushing <= 1'b0;
      finished <= 1'b0;
      lane_valid <= last_gx == '0 ? last_group_lanes : '1;
    end else if (pop) begin
      flushing <= flushing_next;
      finished <= finished || (flushing && row_last);
      lane_valid <= lane_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      gx <= '0;
      y <= '0;
      row_last <= last_gx == '0;
      last_row <= cfg.height_m1 == '0;
    end else if (pop) begin
      gx <= gx_next;
      y <= y_next;
      row_last <= row_last_next;
      last_row <= last_row_next;
    end
  end

  // Prediction numerators
  // row and in_pred hold a0 * 256 + 32768 + a2 * y (for the next row) and that plus 8 * a1
  // for every group before this one in the row. Each is kept as a 16-bit low half, a 20-bit
  // high half and the carry between them that the high half has not taken yet, so no add is
  // wider than 20 bits. The lanes take the pending carry into their own adders.
  typedef struct packed {
    logic [19:0] high;
    logic carry;
    logic [15:0] low;
  } numerator_t;

  function automatic numerator_t advance(numerator_t value, logic [35:0] step);
    logic [16:0] low;
    numerator_t result;
    low = 17'(value.low) + 17'(step[15:0]);
    result.low = low[15:0];
    result.carry = low[16];
    result.high = value.high + step[35:16] + 20'(value.carry);
    return result;
  endfunction

  // The numerator is 2^30 or more in size, so every residual from it saturates. We look at
  // the high half alone: where its pending carry would change the answer, the residual
  // saturates either way.
  function automatic logic [PRED_W-1:0] prediction_word(numerator_t value);
    logic out_of_range;
    out_of_range = value.high[19:14] != '0 && value.high[19:14] != '1;
    return {3'b000, out_of_range, value.carry, value.high[14:0], value.low};
  endfunction

  numerator_t start_x;
  numerator_t start_y;
  numerator_t row_x;
  numerator_t row_y;
  numerator_t group_x;
  numerator_t group_y;
  logic [35:0] column_step_x;
  logic [35:0] column_step_y;
  logic [35:0] row_step_x;
  logic [35:0] row_step_y;

  // a0 * 256 + 32768 needs no adder: bit 15 of the sum is ~a0[7] and its carry is a0[7]
  assign start_x = {20'($signed(model.a0[23:8])), model.a0[7], !model.a0[7], model.a0[6:0], 8'h00};
  assign start_y = {20'($signed(model.a3[23:8])), model.a3[7], !model.a3[7], model.a3[6:0], 8'h00};
  assign column_step_x = 36'($signed({model.a1, 3'b000}));
  assign column_step_y = 36'($signed({model.a4, 3'b000}));
  assign row_step_x = 36'($signed(model.a2));
  assign row_step_y = 36'($signed(model.a5));

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_x <= advance(start_x, row_step_x);
      row_y <= advance(start_y, row_step_y);
      group_x <= start_x;
      group_y <= start_y;
    end else if (pop_group) begin
      if (row_last) begin
        row_x <= advance(row_x, row_step_x);
        row_y <= advance(row_y, row_step_y);
        group_x <= row_x;
        group_y <= row_y;
      end else begin
        group_x <= advance(group_x, column_step_x);
        group_y <= advance(group_y, column_step_y);
      end
    end
  end

  assign in_pred_x = prediction_word(group_x);
  assign in_pred_y = prediction_word(group_y);

  // Group offered to the lanes
  logic [LANES-1:0][WORD_W-1:0] head_words;

  assign in_valid = pass_active && (flushing ? !finished : port_valid || skid_valid);

  // Invalid lanes carry no readback label, so kept sees no runs there
  for (genvar i = 0; i < LANES; i++) begin : g_in_lane
    assign head_words[i] = skid_valid ? skid_words[i] : port_words[i];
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
  skid_behind_port : assert property (@(posedge clk) disable iff (!rst_sync_n)
    skid_valid |-> port_valid);

endmodule
