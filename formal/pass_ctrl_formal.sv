// Pass sequencer and both output units with free neighbours, for the pass end proofs
module pass_ctrl_formal
  import tw_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic test_mode,
  input logic bist_en,
  input logic bist_done,
  input logic cmd_req,
  input logic [$bits(model_t)+$bits(pass_cfg_t)-1:0] cmd_cfg,
  input logic stall_kept,
  input logic stall_label,
  input logic stall_stats,
  input logic label_done,
  input logic sums_valid,
  input model_t result,
  input logic singular,
  input logic result_valid,
  input logic stats_done,
  input logic [LABEL_W-1:0] kept_count,
  input logic alt_overflow,
  input logic sink_used,
  input logic rb_mismatch,
  input logic vec_valid_seen,
  input logic rdb_valid_seen,
  input logic vec_ready,
  input logic rdb_ready,
  input logic map_valid_in,
  input logic [MAP_W-1:0] map_group,
  input logic rec_valid,
  input logic [MAP_W-1:0] rec_data,
  input logic rec_last,
  input logic map_ready,
  input logic mdl_ready
);

  // Core reset
  // A request asserts the reset at once, and it is held for four edges of clk after the
  // request falls. The specification asks for 40, so every reset that it allows is covered.
  logic [2:0] reset_edges = 3'd0;
  logic rst_n;

  always_ff @(posedge clk or posedge reset_request) begin
    if (reset_request) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  assign rst_n = !reset_request && reset_edges == 3'd4;

  logic rst_sync_n;

  tw_reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Sequencer
  pass_cfg_t cfg;
  model_t model;
  logic pass_start;
  logic pass_active;
  logic pass_over;
  logic adv;
  logic cmd_ack;
  logic cmd_aborted;
  logic stall_map;
  logic trailer_done;
  logic mdl_done;
  logic map_valid;
  logic mdl_valid;
  logic root_en;
  logic front_en;
  logic nbhd_en;
  logic label_en;
  logic stats_en;
  logic solver_en;
  logic out_en;
  logic mbist_en;
  logic root_clk;
  logic out_clk;

  pass_ctrl u_pass_ctrl (.*);

  // Root and output gates, as in the top level
  tw_clock_gate u_cg_root (
    .clk    (clk),
    .en     (root_en),
    .test_en(test_mode),
    .gclk   (root_clk)
  );

  tw_clock_gate u_cg_out (
    .clk    (root_clk),
    .en     (out_en),
    .test_en(test_mode),
    .gclk   (out_clk)
  );

  // Output units
  // bist_en is free here, so it stands for the synchronized level at the top
  logic pass_live;
  logic rec_ready;
  logic [MAP_W-1:0] map_data;
  logic map_record;
  logic map_last;
  logic [MDL_W-1:0] mdl_data;

  assign pass_live = pass_active && !bist_en;

  map_out u_map_out (
    .clk(out_clk),
    .*
  );

  mdl_out u_mdl_out (
    .clk(out_clk),
    .*
  );

  // Labeller contract
  // The labeller registers a map group on an advance, so map_out sees at most one group
  // after stall_map has stopped the pipeline.
  logic adv_before;

  always_ff @(posedge clk) begin
    adv_before <= adv;
  end

  always_comb begin
    if (!adv_before) begin
      assume (!map_valid_in);
    end
  end

  // Resolve contract
  // The trailer is the last record of a pass, and every map group comes before the records.
  // After an abandon the inputs are free again, because the pipeline may still deliver.
  logic trailer_written;

  always_ff @(posedge out_clk) begin
    if (!rst_sync_n) begin
      trailer_written <= 1'b0;
    end else if (pass_active && rec_valid && rec_ready && rec_last) begin
      trailer_written <= 1'b1;
    end else if (pass_start) begin
      trailer_written <= 1'b0;
    end
  end

  always_comb begin
    if (pass_active && !pass_start && trailer_written) begin
      assume (!map_valid_in && !rec_valid);
    end
  end

  // Solver contract
  // The solver hides the last pass's result in the pass_start cycle, where mdl_out would
  // otherwise send it under the new pass.
  always_comb begin
    if (pass_start) begin
      assume (!result_valid);
    end
  end

  // Every flop may start at any value, so the checks begin once the first reset has been
  // applied and the samples below have been taken on one edge
  logic judging = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_edges == 3'd4) begin
      judging <= 1'b1;
    end
    checking <= judging;
  end

  // State before the last edge of clk
  logic reset_before;
  logic bist_before;
  logic active_before;
  logic map_valid_before;
  logic map_ready_before;
  logic mdl_valid_before;
  logic mdl_ready_before;
  model_t model_before;

  always_ff @(posedge clk) begin
    reset_before <= !rst_sync_n;
    bist_before <= bist_en;
    active_before <= pass_active;
    map_valid_before <= map_valid;
    map_ready_before <= map_ready;
    mdl_valid_before <= mdl_valid;
    mdl_ready_before <= mdl_ready;
    model_before <= model;
  end

  logic map_own;
  logic mdl_own;
  logic trailer_taken;
  logic result_taken;
  logic trailer_taken_before;
  logic result_taken_before;

  // What the last edge did
  logic edge_judged;
  logic started;
  logic ended;
  logic completed;
  logic abandoned;
  logic map_offered;
  logic mdl_offered;

  assign edge_judged = checking && !reset_before;
  assign started = edge_judged && !active_before && pass_active;
  assign ended = edge_judged && active_before && !pass_active;
  assign completed = ended && trailer_taken_before && result_taken_before;
  assign abandoned = ended && !completed;
  assign map_offered = edge_judged && map_valid && (!map_valid_before || map_ready_before);
  assign mdl_offered = edge_judged && mdl_valid && (!mdl_valid_before || mdl_ready_before);

  // Transfers of the running pass
  // A transfer is the pass's own when it was put on offer on an edge inside the pass. One
  // that is still on offer after its pass has ended belongs to no later pass.

  always_ff @(posedge clk) begin
    map_own <= pass_active && (!map_valid || map_ready || map_own);
    mdl_own <= pass_active && (!mdl_valid || mdl_ready || mdl_own);
    trailer_taken <= pass_active
        && (trailer_taken || (map_own && map_valid && map_ready && map_last));
    result_taken <= pass_active && (result_taken || (mdl_own && mdl_valid && mdl_ready));
    trailer_taken_before <= trailer_taken;
    result_taken_before <= result_taken;
  end

  // Properties
  always_comb begin
    if (edge_judged) begin
      // The held model changes only when a pass is over or a first pass starts
      model_held : assert (model == model_before || completed || (started && cfg.pass == 2'd1));

      // pass_over is high for exactly the cycle after a completed pass, and never after an
      // abandon
      over_once_after_completion : assert (pass_over == completed);

      // A pass starts only with both output ports idle
      start_with_outputs_idle : assert (!started || !(map_valid_before || mdl_valid_before));

      // A pass ends without its own trailer and result only when BIST abandons it
      own_outputs_end_pass : assert (!ended || completed || bist_before);

      // No transfer is put on offer on an edge outside a pass, nor once BIST is seen
      no_offer_outside_pass : assert (!(map_offered || mdl_offered) || (active_before && !bist_before));
    end
  end

  // Reachability
  logic offer_left;

  always_ff @(posedge clk) begin
    if (!judging) begin
      offer_left <= 1'b0;
    end else if (abandoned && (map_valid || mdl_valid)) begin
      offer_left <= 1'b1;
    end
  end

  always_comb begin
    if (edge_judged) begin
      pass_completed : cover (completed);
      model_taken : cover (completed && model != model_before);
      start_held_by_offer : cover (u_pass_ctrl.new_request && u_pass_ctrl.request_low_seen
          && !pass_active && !bist_en && (map_valid || mdl_valid));
      completed_after_offer_left : cover (completed && offer_left);
    end
  end

endmodule
