// One block position of the group: prediction, residual, class and fit bit.
//
// stream_in keeps the prediction numerators of lane 0 for the current group, so we only add
// LANE * a1 (or LANE * a4) to reach our own column and keep the top 20 bits. The next stage
// takes the two absolute differences, clipped at 255, and the last adds them, saturates at
// 254 and classes the block. kept's fit_ok arrives while our group sits in the second stage,
// which is where the readback fit condition is completed.
module lane
  import tw_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  pass_cfg_t                  cfg,
  input  model_t                     model,
  input  logic                       pass_start,
  input  logic                       adv,

  // Group from stream_in
  input  logic                       in_valid,
  input  grp_pos_t                   in_pos,
  input  in_lane_t                   in_lane,
  input  logic signed [PRED_W-1:0]   in_pred_x,
  input  logic signed [PRED_W-1:0]   in_pred_y,

  // Readback lookup from kept
  input  logic                       fit_ok,

  // To nbhd and lsq
  output logic                       nb_valid,
  output grp_pos_t                   nb_pos,
  output lane_out_t                  nb_lane,
  output fit_lane_t                  fit_lane
);

  localparam int PX_W = PRED_W - 16;
  localparam int DIFF_W = PX_W + 1;

  // Column offset
  logic signed [PRED_W-1:0] column_x;
  logic signed [PRED_W-1:0] column_y;
  logic signed [PRED_W-1:0] numerator_x;
  logic signed [PRED_W-1:0] numerator_y;

  assign column_x = PRED_W'(model.a1) * LANE;
  assign column_y = PRED_W'(model.a4) * LANE;
  assign numerator_x = in_pred_x + column_x;
  assign numerator_y = in_pred_y + column_y;

  // Stage 1: prediction
  logic one_valid;
  grp_pos_t one_pos;
  logic one_lane_valid;
  logic signed [MV_W-1:0] one_mvx;
  logic signed [MV_W-1:0] one_mvy;
  logic [CONF_W-1:0] one_conf;
  logic signed [PX_W-1:0] one_px;
  logic signed [PX_W-1:0] one_py;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      one_valid <= 1'b0;
    end else if (adv) begin
      one_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && in_valid) begin
      one_pos <= in_pos;
      one_lane_valid <= in_lane.valid;
      one_mvx <= in_lane.mvx;
      one_mvy <= in_lane.mvy;
      one_conf <= in_lane.conf;
      one_px <= numerator_x[PRED_W-1:16];
      one_py <= numerator_y[PRED_W-1:16];
    end
  end

  // Absolute differences
  // The prediction can lie far outside the vector range, so the difference is taken at
  // full prediction width and clipped to 255 before the sum.
  logic signed [DIFF_W-1:0] diff_x;
  logic signed [DIFF_W-1:0] diff_y;
  logic [RES_W-1:0] clip_x;
  logic [RES_W-1:0] clip_y;

  assign diff_x = DIFF_W'(one_mvx) - DIFF_W'(one_px);
  assign diff_y = DIFF_W'(one_mvy) - DIFF_W'(one_py);

  function automatic logic [RES_W-1:0] clip_magnitude(logic signed [DIFF_W-1:0] value);
    logic [DIFF_W-1:0] magnitude;
    magnitude = value[DIFF_W-1] ? DIFF_W'(-value) : DIFF_W'(value);
    if (magnitude[DIFF_W-1:RES_W] != '0) begin
      return '1;
    end
    return magnitude[RES_W-1:0];
  endfunction

  assign clip_x = clip_magnitude(diff_x);
  assign clip_y = clip_magnitude(diff_y);

  // Stage 2: distances
  logic two_valid;
  grp_pos_t two_pos;
  logic two_lane_valid;
  logic signed [MV_W-1:0] two_mvx;
  logic signed [MV_W-1:0] two_mvy;
  logic two_no_vector;
  logic two_confident;
  logic [RES_W-1:0] two_clip_x;
  logic [RES_W-1:0] two_clip_y;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      two_valid <= 1'b0;
    end else if (adv) begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && one_valid) begin
      two_pos <= one_pos;
      two_lane_valid <= one_lane_valid;
      two_mvx <= one_mvx;
      two_mvy <= one_mvy;
      two_no_vector <= one_conf == '0;
      two_confident <= one_conf != '0 && one_conf >= cfg.conf_min;
      two_clip_x <= clip_x;
      two_clip_y <= clip_y;
    end
  end

  // Residual and class
  logic [RES_W:0] distance;
  logic [RES_W-1:0] residual;
  logic [1:0] block_class;
  logic fit;

  assign distance = {1'b0, two_clip_x} + {1'b0, two_clip_y};

  always_comb begin
    if (!two_lane_valid) begin
      residual = '0;
    end else if (two_no_vector) begin
      residual = RES_NO_VECTOR;
    end else if (distance >= {1'b0, RES_SAT}) begin
      residual = RES_SAT;
    end else begin
      residual = distance[RES_W-1:0];
    end
  end

  always_comb begin
    if (!two_lane_valid) begin
      block_class = CLASS_BACKGROUND;
    end else if (two_no_vector) begin
      block_class = CLASS_NO_VECTOR;
    end else if (residual >= cfg.strong_thr) begin
      block_class = CLASS_STRONG;
    end else if (residual >= cfg.weak_thr) begin
      block_class = CLASS_WEAK;
    end else begin
      block_class = CLASS_BACKGROUND;
    end
  end

  // Pass 1 fits the model's own background, later passes what kept calls background
  assign fit = two_lane_valid && two_confident
      && (cfg.pass == 2'd1 ? block_class == CLASS_BACKGROUND : fit_ok);

  // Stage 3: outputs
  logic [RES_W-1:0] out_residual;
  logic [1:0] out_class;
  logic out_fit;
  logic out_lane_valid;
  logic signed [MV_W-1:0] out_mvx;
  logic signed [MV_W-1:0] out_mvy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      nb_valid <= 1'b0;
    end else if (adv) begin
      nb_valid <= two_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && two_valid) begin
      nb_pos <= two_pos;
      out_residual <= residual;
      out_class <= block_class;
      out_fit <= fit;
      out_lane_valid <= two_lane_valid;
      out_mvx <= two_mvx;
      out_mvy <= two_mvy;
    end
  end

  assign nb_lane = '{residual: out_residual, cls: out_class, fit: out_fit, valid: out_lane_valid};
  assign fit_lane = '{mvx: out_mvx, mvy: out_mvy, x: {nb_pos.gx, 3'(LANE)}, y: nb_pos.y, fit: out_fit};

endmodule
