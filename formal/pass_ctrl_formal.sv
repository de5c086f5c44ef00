// Pass sequencer and model output unit with free neighbours, for the mdl_seen proof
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
  input logic stall_map,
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
  input logic map_valid,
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
  logic adv;
  logic cmd_ack;
  logic cmd_aborted;
  logic mdl_done;
  logic mdl_valid;
  logic [MDL_W-1:0] mdl_data;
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

  // Model output unit
  mdl_out u_mdl_out (
    .clk(out_clk),
    .*
  );

  // Judged from the end of the first reset, since every flop may start at any value
  logic judging = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_edges == 3'd4) begin
      judging <= 1'b1;
    end
  end

  // mdl_seen is set only on the edge that ends its pass. With it stuck low, pass_end
  // therefore sees the same terms in every cycle of a pass.
  always_comb begin
    if (judging) begin
      mdl_seen_only_at_end : assert (!(pass_active && u_pass_ctrl.mdl_seen));
    end
  end

  // A pass can end on the model's done pulse at all
  always_comb begin
    if (judging) begin
      pass_ended_by_model : cover (u_pass_ctrl.mdl_seen);
    end
  end

endmodule
