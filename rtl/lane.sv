// One block position of the group: prediction, residual, class and fit bit.
//
// stream_in sends the lane-0 prediction numerator with its carry into bit 16 still pending,
// and we add our own column offset (LANE * a1, LANE * a4), held in registers from the start
// of the pass. The first stage forms the high-half difference and the low-half carry, the
// second resolves the carry into a distance, and the third adds both distances, classes the
// block and registers the fit bit together with kept's fit_ok.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PRED_W-1:0]          in_pred_x,
  input  logic [PRED_W-1:0]          in_pred_y,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // Prediction word fields
  localparam int PRED_CARRY = 31;
  localparam int PRED_RANGE = 32;

  typedef struct packed {
    logic out_of_range;
    logic borrow;
    logic [DIFF_W-1:0] difference;
  } partial_t;

  typedef struct packed {
    logic saturated;
    logic negative;
    logic [RES_W-1:0] magnitude;
  } distance_t;

  // Column offset
  // The offset is constant over a pass. We add its low 16 bits at pass_start and the high
  // bits one cycle later with the registered carry, so neither add is wider than 16 bits.
  function automatic logic [COLUMN_W-1:0] column_term(logic signed [PARAM_W-1:0] gradient,
                                                      logic second);
    logic [COLUMN_W-1:0] single;
    single = COLUMN_W'(gradient);
    case (LANE)
      3: return second ? single : single <<< 1;
      5: return second ? single : single <<< 2;
      6: return second ? single <<< 1 : single <<< 2;
      7: return second ? ~single : single <<< 3;
      default: return second ? '0 : single * COLUMN_W'(LANE);
    endcase
  endfunction

  logic [15:0] column_x_low;
  logic [15:0] column_y_low;
  logic [COLUMN_W-17:0] column_x_high;
  logic [COLUMN_W-17:0] column_y_high;

  if (LANE == 0) begin : g_no_column
    assign column_x_low = '0;
    assign column_y_low = '0;
    assign column_x_high = '0;
    assign column_y_high = '0;
  end else begin : g_column
    logic [COLUMN_W-1:0] first_x;
    logic [COLUMN_W-1:0] second_x;
    logic [COLUMN_W-1:0] first_y;
    logic [COLUMN_W-1:0] second_y;
    logic [16:0] low_x;
    logic [16:0] low_y;
    logic carry_x;
    logic carry_y;
    logic high_load;
    logic negate;

    // Lane 7 forms 8 a - a as 8 a + ~a + 1
    assign negate = LANE == 7;
    assign first_x = column_term(model.a1, 1'b0);
    assign second_x = column_term(model.a1, 1'b1);
    assign first_y = column_term(model.a4, 1'b0);
    assign second_y = column_term(model.a4, 1'b1);
    assign low_x = 17'(first_x[15:0]) + 17'(second_x[15:0]) + 17'(negate);
    assign low_y = 17'(first_y[15:0]) + 17'(second_y[15:0]) + 17'(negate);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        high_load <= 1'b0;
      end else begin
        high_load <= pass_start;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_start) begin
        column_x_low <= low_x[15:0];
        column_y_low <= low_y[15:0];
        carry_x <= low_x[16];
        carry_y <= low_y[16];
      end
    end

    always_ff @(posedge clk) begin
      if (high_load) begin
        column_x_high <= first_x[COLUMN_W-1:16] + second_x[COLUMN_W-1:16] + (COLUMN_W-16)'(carry_x);
        column_y_high <= first_y[COLUMN_W-1:16] + second_y[COLUMN_W-1:16] + (COLUMN_W-16)'(carry_y);
      end
    end
  end

  // High-half difference and low-half carry
  // The prediction is floor((P + K) / 65536) with P from stream_in and K the column. Split
  // at bit 16 it is Ph + p + Kh + c, where p is stream_in's pending carry and c the carry out
  // of the two low halves. Here we form mv - Ph - p - Kh and c; the next stage subtracts c.
  // A numerator at or beyond 2^30 in size always saturates, which bounds the difference to
  // 17 bits.
  function automatic partial_t partial_of(logic [PRED_W-1:0] prediction,
                                          logic [15:0] column_low,
                                          logic [COLUMN_W-17:0] column_high,
                                          logic signed [MV_W-1:0] vector);
    logic [DIFF_W-1:0] vector_term;
    logic [DIFF_W-1:0] row_term;
    logic [DIFF_W-1:0] column_term_high;
    logic [DIFF_W-1:0] partial_sum;
    logic [DIFF_W-1:0] partial_carry;
    partial_t partial;

    // vector + ~Ph + ~Kh + 2 - p, in one carry-save row and one adder
    vector_term = DIFF_W'(vector);
    row_term = ~DIFF_W'($signed(prediction[30:16]));
    column_term_high = ~DIFF_W'($signed(column_high));
    partial_sum = vector_term ^ row_term ^ column_term_high;
    partial_carry = {(vector_term[DIFF_W-2:0] & row_term[DIFF_W-2:0])
                   | (vector_term[DIFF_W-2:0] & column_term_high[DIFF_W-2:0])
                   | (row_term[DIFF_W-2:0] & column_term_high[DIFF_W-2:0]), 1'b1};
    partial.difference = partial_sum + partial_carry + DIFF_W'(!prediction[PRED_CARRY]);
    partial.borrow = (17'(prediction[15:0]) + 17'(column_low)) >> 16 != '0;
    partial.out_of_range = prediction[PRED_RANGE];
    return partial;
  endfunction

  // Distance from the difference and its borrow
  // d = t - b with t the difference and b the borrow. Rather than run b through all 17 bits
  // we take the saturation from the ones' complement of t, with the limit moved by b, and
  // apply b to the low eight bits only. For a negative d we keep |d| - 1 (the ones'
  // complement) and add the missing ones in the residual sum.
  function automatic distance_t distance_of(partial_t partial);
    logic [DIFF_W-1:0] difference;
    logic [DIFF_W-1:0] ones;
    logic below_zero;
    logic beyond;
    distance_t distance;
    difference = partial.difference;
    below_zero = difference[DIFF_W-1];
    ones = below_zero ? ~difference : difference;
    if (below_zero) begin
      beyond = ones[RES_W-1:0] == '1 || (partial.borrow && ones[RES_W-1:1] == '1);
    end else begin
      beyond = ones[RES_W-1:0] == '1 && !partial.borrow;
    end
    distance.saturated = partial.out_of_range || ones[DIFF_W-1:RES_W] != '0 || beyond;
    distance.negative = below_zero || (difference == '0 && partial.borrow);
    if (distance.negative) begin
      distance.magnitude = ~difference[RES_W-1:0] + RES_W'(partial.borrow);
    end else begin
      distance.magnitude = difference[RES_W-1:0] - RES_W'(partial.borrow);
    end
    return distance;
  endfunction

  // Stage 1: differences
  logic one_valid;
  grp_pos_t one_pos;
  logic one_lane_valid;
  logic signed [MV_W-1:0] one_mvx;
  logic signed [MV_W-1:0] one_mvy;
  logic one_no_vector;
  logic one_confident;
  partial_t one_x;
  partial_t one_y;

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
      one_x <= partial_of(in_pred_x, column_x_low, column_x_high, in_lane.mvx);
      one_y <= partial_of(in_pred_y, column_y_low, column_y_high, in_lane.mvy);
    end
  end

  // Stage 2: distances
  logic two_valid;
  grp_pos_t two_pos;
  logic two_lane_valid;
  logic signed [MV_W-1:0] two_mvx;
  logic signed [MV_W-1:0] two_mvy;
  logic two_no_vector;
  logic two_confident;
  distance_t two_x;
  distance_t two_y;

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
      two_no_vector <= one_no_vector;
      two_confident <= one_confident;
      two_x <= distance_of(one_x);
      two_y <= distance_of(one_y);
    end
  end

  // Residual and class
  // The thresholds are compared with the unsaturated sum through their own carry-save rows,
  // in parallel with the sum itself: the sum is at least thr exactly when
  // mx + my + nx + ny + ~thr + 1 reaches 256, and ny + 1 is the two-bit value {ny, ~ny}.
  function automatic logic at_least(distance_t x, distance_t y, logic [RES_W-1:0] threshold);
    logic [RES_W+1:0] first;
    logic [RES_W+1:0] second;
    logic [RES_W+1:0] third;
    logic [RES_W+1:0] sum_row;
    logic [RES_W+1:0] carry_row;
    logic [RES_W+1:0] total;
    logic [RES_W-1:0] inverted;
    inverted = ~threshold;
    first = (RES_W+2)'(x.magnitude);
    second = (RES_W+2)'(y.magnitude);
    third = (RES_W+2)'(inverted);
    sum_row = first ^ second ^ third;
    carry_row = {((first[RES_W:0] & second[RES_W:0]) | (first[RES_W:0] & third[RES_W:0])
                 | (second[RES_W:0] & third[RES_W:0])), 1'b0};
    carry_row[0] = x.negative;
    total = sum_row + carry_row + (RES_W+2)'({y.negative, !y.negative});
    return total[RES_W+1:RES_W] != '0;
  endfunction

  logic [RES_W-1:0] distance;
  logic saturated;
  logic [RES_W-1:0] residual;
  logic above_strong;
  logic above_weak;
  logic [1:0] block_class;
  logic fit_candidate;
  logic fit_now;

  // Only the low bits matter, because any larger sum saturates
  assign distance = two_x.magnitude + two_y.magnitude + RES_W'(two_x.negative) + RES_W'(two_y.negative);
  assign saturated = two_x.saturated || two_y.saturated || at_least(two_x, two_y, RES_SAT);

  // A saturated residual is 254, so it is strong exactly when the threshold is below 255
  assign above_strong = saturated ? cfg.strong_thr != '1 : at_least(two_x, two_y, cfg.strong_thr);
  assign above_weak = saturated ? cfg.weak_thr != '1 : at_least(two_x, two_y, cfg.weak_thr);

  always_comb begin
    if (!two_lane_valid) begin
      residual = '0;
    end else if (two_no_vector) begin
      residual = RES_NO_VECTOR;
    end else if (saturated) begin
      residual = RES_SAT;
    end else begin
      residual = distance;
    end
  end

  always_comb begin
    if (!two_lane_valid) begin
      block_class = CLASS_BACKGROUND;
    end else if (two_no_vector) begin
      block_class = CLASS_NO_VECTOR;
    end else if (above_strong) begin
      block_class = CLASS_STRONG;
    end else if (above_weak) begin
      block_class = CLASS_WEAK;
    end else begin
      block_class = CLASS_BACKGROUND;
    end
  end

  // Pass 1 fits the model's own background, later passes what kept calls background.
  // kept's fit_ok belongs to the group in stage 2, so it is registered with it here.
  assign fit_candidate = two_lane_valid && two_confident
      && (cfg.pass != 2'd1 || !(above_strong || above_weak));
  assign fit_now = fit_candidate && (cfg.pass == 2'd1 || fit_ok);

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
      out_fit <= fit_now;
      out_lane_valid <= two_lane_valid;
      out_mvx <= two_mvx;
      out_mvy <= two_mvy;
    end
  end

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
