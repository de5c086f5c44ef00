// One block position of the group: prediction, residual, class and fit bit.
//
// stream_in keeps the prediction numerators of lane 0 for the current group, and we add
// LANE * a1 (or LANE * a4) for our own column while taking the difference to the vector. The second stage adds the two distances, saturates at 254 and classes the
// block. kept's fit_ok arrives with our output register, two advances after in_valid, so the
// readback fit condition is completed there.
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

  localparam int DIFF_W = 17;
  localparam int COLUMN_W = PARAM_W + 3;

  typedef struct packed {
    logic saturated;
    logic negative;
    logic [RES_W-1:0] magnitude;
  } distance_t;

  // Distance to the prediction
  // The prediction is floor((P + K) / 65536) with P from stream_in and K = LANE * a1. Split at
  // bit 16 it is Ph + Kh + c, where c is the carry out of the two low halves, so the full
  // 36-bit sum is never formed. A numerator at or beyond 2^30 in size always saturates, which
  // bounds mv - Ph - Kh - c to 17 bits. For a negative difference we keep |d| - 1 (the ones'
  // complement) and add the missing ones in the residual sum.
  function automatic distance_t distance_of(logic signed [PRED_W-1:0] numerator,
                                            logic signed [COLUMN_W-1:0] column,
                                            logic signed [MV_W-1:0] vector);
    logic far;
    logic carry;
    logic [DIFF_W-1:0] vector_term;
    logic [DIFF_W-1:0] row_term;
    logic [DIFF_W-1:0] column_term;
    logic [DIFF_W-1:0] partial_sum;
    logic [DIFF_W-1:0] partial_carry;
    logic [DIFF_W-1:0] difference;
    logic [DIFF_W-1:0] ones;
    distance_t distance;
    far = numerator[PRED_W-1:30] != '0 && numerator[PRED_W-1:30] != '1;
    carry = (17'(numerator[15:0]) + 17'(column[15:0])) >> 16 != '0;

    // vector + ~Ph + ~Kh + 2 - carry, in one carry-save row and one adder
    vector_term = DIFF_W'(vector);
    row_term = ~DIFF_W'($signed(numerator[30:16]));
    column_term = ~DIFF_W'($signed(column[COLUMN_W-1:16]));
    partial_sum = vector_term ^ row_term ^ column_term;
    partial_carry = {(vector_term[DIFF_W-2:0] & row_term[DIFF_W-2:0])
                   | (vector_term[DIFF_W-2:0] & column_term[DIFF_W-2:0])
                   | (row_term[DIFF_W-2:0] & column_term[DIFF_W-2:0]), 1'b1};
    difference = partial_sum + partial_carry + DIFF_W'(!carry);

    ones = difference[DIFF_W-1] ? ~difference : difference;
    distance.saturated = far || ones[DIFF_W-1:RES_W] != '0 || ones[RES_W-1:0] == '1;
    distance.negative = difference[DIFF_W-1];
    distance.magnitude = ones[RES_W-1:0];
    return distance;
  endfunction

  // Column offset, as shifts and at most one add so no multiplier is built
  function automatic logic signed [COLUMN_W-1:0] column_of(logic signed [PARAM_W-1:0] gradient);
    logic signed [COLUMN_W-1:0] single;
    single = COLUMN_W'(gradient);
    case (LANE)
      1: return single;
      2: return single <<< 1;
      3: return (single <<< 1) + single;
      4: return single <<< 2;
      5: return (single <<< 2) + single;
      6: return (single <<< 2) + (single <<< 1);
      7: return (single <<< 3) - single;
      default: return '0;
    endcase
  endfunction

  logic signed [COLUMN_W-1:0] column_x;
  logic signed [COLUMN_W-1:0] column_y;

  assign column_x = column_of(model.a1);
  assign column_y = column_of(model.a4);

  // Stage 1: distances
  logic one_valid;
  grp_pos_t one_pos;
  logic one_lane_valid;
  logic signed [MV_W-1:0] one_mvx;
  logic signed [MV_W-1:0] one_mvy;
  logic one_no_vector;
  logic one_confident;
  distance_t one_x;
  distance_t one_y;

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
      one_no_vector <= in_lane.conf == '0;
      one_confident <= in_lane.conf != '0 && in_lane.conf >= cfg.conf_min;
      one_x <= distance_of(in_pred_x, column_x, in_lane.mvx);
      one_y <= distance_of(in_pred_y, column_y, in_lane.mvy);
    end
  end

  // Residual and class
  logic [RES_W+1:0] distance;
  logic [RES_W-1:0] residual;
  logic [1:0] block_class;
  logic fit_candidate;

  assign distance = (RES_W+2)'(one_x.magnitude) + (RES_W+2)'(one_y.magnitude)
      + (RES_W+2)'(one_x.negative) + (RES_W+2)'(one_y.negative);

  always_comb begin
    if (!one_lane_valid) begin
      residual = '0;
    end else if (one_no_vector) begin
      residual = RES_NO_VECTOR;
    end else if (one_x.saturated || one_y.saturated || distance >= (RES_W+2)'(RES_SAT)) begin
      residual = RES_SAT;
    end else begin
      residual = distance[RES_W-1:0];
    end
  end

  always_comb begin
    if (!one_lane_valid) begin
      block_class = CLASS_BACKGROUND;
    end else if (one_no_vector) begin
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
  assign fit_candidate = one_lane_valid && one_confident
      && (cfg.pass != 2'd1 || block_class == CLASS_BACKGROUND);

  // Stage 2: outputs
  logic [RES_W-1:0] out_residual;
  logic [1:0] out_class;
  logic out_candidate;
  logic out_lane_valid;
  logic signed [MV_W-1:0] out_mvx;
  logic signed [MV_W-1:0] out_mvy;
  logic out_fit;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      nb_valid <= 1'b0;
    end else if (adv) begin
      nb_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && one_valid) begin
      nb_pos <= one_pos;
      out_residual <= residual;
      out_class <= block_class;
      out_candidate <= fit_candidate;
      out_lane_valid <= one_lane_valid;
      out_mvx <= one_mvx;
      out_mvy <= one_mvy;
    end
  end

  assign out_fit = out_candidate && (cfg.pass == 2'd1 || fit_ok);
  always_comb begin
    nb_lane.residual = out_residual;
    nb_lane.cls = out_class;
    nb_lane.fit = out_fit;
    nb_lane.valid = out_lane_valid;
    fit_lane.mvx = out_mvx;
    fit_lane.mvy = out_mvy;
    fit_lane.x = {nb_pos.gx, 3'(LANE)};
    fit_lane.y = nb_pos.y;
    fit_lane.fit = out_fit;
  end

endmodule
