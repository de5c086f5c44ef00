// Least-squares sums over the fitted blocks.
//
// All eight blocks of a group share y and the group column gx, and block x is 8 * gx + i for
// lane i. So instead of seven products in every lane we first reduce the lanes to a few small
// sums (count, sum of i, i*i, u, v, i*u, i*v), then multiply those by gx and y once per group,
// and add the resulting increments into the twelve sums. The three stages run on their own
// valid bits once a group is taken, so sums_valid rises a fixed time after the last group.
module lsq
  import tw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       pass_start,
  input  logic                       adv,

  // Fit operands from the lanes
  input  logic                       fit_valid,
  input  grp_pos_t                   fit_pos,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fit_lane_t [LANES-1:0]      fit_lanes,
  /* verilator lint_on UNUSEDSIGNAL */

  // Sums to the solver
  output lsq_sums_t                  sums,
  output logic                       sums_valid
);

  // Sum widths from the largest frame, 1,024 x 1,024 blocks with |u|, |v| <= 2,048
  localparam int N_W = 21;
  localparam int S1_W = 30;
  localparam int S2_W = 40;
  localparam int SU_W = 32;
  localparam int SXU_W = 42;

  // Lane reduction
  logic take;
  logic [3:0] lane_count;
  logic [4:0] lane_index_sum;
  logic [7:0] lane_square_sum;
  logic signed [14:0] lane_u_sum;
  logic signed [14:0] lane_v_sum;
  logic signed [16:0] lane_iu_sum;
  logic signed [16:0] lane_iv_sum;

  assign take = adv && fit_valid && !fit_pos.flush;

  always_comb begin
    lane_count = '0;
    lane_index_sum = '0;
    lane_square_sum = '0;
    lane_u_sum = '0;
    lane_v_sum = '0;
    lane_iu_sum = '0;
    lane_iv_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      if (fit_lanes[i].fit) begin
        lane_count = lane_count + 4'd1;
        lane_index_sum = lane_index_sum + 5'(i);
        lane_square_sum = lane_square_sum + 8'(i * i);
        lane_u_sum = lane_u_sum + 15'(fit_lanes[i].mvx);
        lane_v_sum = lane_v_sum + 15'(fit_lanes[i].mvy);
        lane_iu_sum = lane_iu_sum + 17'(fit_lanes[i].mvx) * 17'(i);
        lane_iv_sum = lane_iv_sum + 17'(fit_lanes[i].mvy) * 17'(i);
      end
    end
  end

  // Stage 1: lane sums
  logic one_valid;
  logic one_last;
  logic [GX_W-1:0] one_gx;
  logic [Y_W-1:0] one_y;
  logic [3:0] one_count;
  logic [4:0] one_index_sum;
  logic [7:0] one_square_sum;
  logic signed [14:0] one_u_sum;
  logic signed [14:0] one_v_sum;
  logic signed [16:0] one_iu_sum;
  logic signed [16:0] one_iv_sum;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      one_last <= fit_pos.frame_last;
      one_gx <= fit_pos.gx;
      one_y <= fit_pos.y;
      one_count <= lane_count;
      one_index_sum <= lane_index_sum;
      one_square_sum <= lane_square_sum;
      one_u_sum <= lane_u_sum;
      one_v_sum <= lane_v_sum;
      one_iu_sum <= lane_iu_sum;
      one_iv_sum <= lane_iv_sum;
    end
  end

  // Stage 2: products with gx and y
  logic two_valid;
  logic two_last;
  logic [Y_W-1:0] two_y;
  logic [3:0] two_count;
  logic [4:0] two_index_sum;
  logic [7:0] two_square_sum;
  logic signed [14:0] two_u_sum;
  logic signed [14:0] two_v_sum;
  logic signed [16:0] two_iu_sum;
  logic signed [16:0] two_iv_sum;
  logic [10:0] two_gx_count;
  logic [11:0] two_gx_index;
  logic [13:0] two_gx_square;
  logic [13:0] two_y_count;
  logic [19:0] two_y_square;
  logic [14:0] two_y_index;
  logic signed [22:0] two_gx_u;
  logic signed [22:0] two_gx_v;
  logic signed [25:0] two_y_u;
  logic signed [25:0] two_y_v;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (one_valid) begin
      two_last <= one_last;
      two_y <= one_y;
      two_count <= one_count;
      two_index_sum <= one_index_sum;
      two_square_sum <= one_square_sum;
      two_u_sum <= one_u_sum;
      two_v_sum <= one_v_sum;
      two_iu_sum <= one_iu_sum;
      two_iv_sum <= one_iv_sum;
      two_gx_count <= 11'(one_gx) * 11'(one_count);
      two_gx_index <= 12'(one_gx) * 12'(one_index_sum);
      two_gx_square <= 14'(one_gx) * 14'(one_gx);
      two_y_count <= 14'(one_y) * 14'(one_count);
      two_y_square <= 20'(one_y) * 20'(one_y);
      two_y_index <= 15'(one_y) * 15'(one_index_sum);
      two_gx_u <= 23'(one_u_sum) * $signed({16'h0000, one_gx});
      two_gx_v <= 23'(one_v_sum) * $signed({16'h0000, one_gx});
      two_y_u <= 26'(one_u_sum) * $signed({16'h0000, one_y});
      two_y_v <= 26'(one_v_sum) * $signed({16'h0000, one_y});
    end
  end

  // Stage 3: group increments
  // sum x = 8 gx n + sum i, sum x*x = 64 gx^2 n + 16 gx sum i + sum i^2,
  // sum x*y = y (8 gx n + sum i), sum x*u = 8 gx sum u + sum i*u
  logic three_valid;
  logic three_last;
  logic [3:0] three_n;
  logic [S1_W-1:0] three_sx;
  logic [S1_W-1:0] three_sy;
  logic [S2_W-1:0] three_sxx;
  logic [S2_W-1:0] three_sxy;
  logic [S2_W-1:0] three_syy;
  logic signed [SU_W-1:0] three_su;
  logic signed [SXU_W-1:0] three_sxu;
  logic signed [SXU_W-1:0] three_syu;
  logic signed [SU_W-1:0] three_sv;
  logic signed [SXU_W-1:0] three_sxv;
  logic signed [SXU_W-1:0] three_syv;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      three_valid <= 1'b0;
    end else begin
      three_valid <= two_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (two_valid) begin
      three_last <= two_last;
      three_n <= two_count;
      three_sx <= S1_W'({two_gx_count, 3'b000}) + S1_W'(two_index_sum);
      three_sy <= S1_W'(two_y_count);
      three_sxx <= S2_W'(two_gx_square) * S2_W'(two_count) * S2_W'(64)
          + S2_W'({two_gx_index, 4'b0000}) + S2_W'(two_square_sum);
      three_sxy <= S2_W'(two_y) * S2_W'(two_gx_count) * S2_W'(8) + S2_W'(two_y_index);
      three_syy <= S2_W'(two_y_square) * S2_W'(two_count);
      three_su <= SU_W'(two_u_sum);
      three_sxu <= SXU_W'(two_gx_u) * SXU_W'(8) + SXU_W'(two_iu_sum);
      three_syu <= SXU_W'(two_y_u);
      three_sv <= SU_W'(two_v_sum);
      three_sxv <= SXU_W'(two_gx_v) * SXU_W'(8) + SXU_W'(two_iv_sum);
      three_syv <= SXU_W'(two_y_v);
    end
  end

  // Accumulators
  logic [N_W-1:0] sum_n;
  logic [S1_W-1:0] sum_sx;
  logic [S1_W-1:0] sum_sy;
  logic [S2_W-1:0] sum_sxx;
  logic [S2_W-1:0] sum_sxy;
  logic [S2_W-1:0] sum_syy;
  logic signed [SU_W-1:0] sum_su;
  logic signed [SXU_W-1:0] sum_sxu;
  logic signed [SXU_W-1:0] sum_syu;
  logic signed [SU_W-1:0] sum_sv;
  logic signed [SXU_W-1:0] sum_sxv;
  logic signed [SXU_W-1:0] sum_syv;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      sum_n <= '0;
      sum_sx <= '0;
      sum_sy <= '0;
      sum_sxx <= '0;
      sum_sxy <= '0;
      sum_syy <= '0;
      sum_su <= '0;
      sum_sxu <= '0;
      sum_syu <= '0;
      sum_sv <= '0;
      sum_sxv <= '0;
      sum_syv <= '0;
    end else if (three_valid) begin
      sum_n <= sum_n + N_W'(three_n);
      sum_sx <= sum_sx + three_sx;
      sum_sy <= sum_sy + three_sy;
      sum_sxx <= sum_sxx + three_sxx;
      sum_sxy <= sum_sxy + three_sxy;
      sum_syy <= sum_syy + three_syy;
      sum_su <= sum_su + three_su;
      sum_sxu <= sum_sxu + three_sxu;
      sum_syu <= sum_syu + three_syu;
      sum_sv <= sum_sv + three_sv;
      sum_sxv <= sum_sxv + three_sxv;
      sum_syv <= sum_syv + three_syv;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      sums_valid <= 1'b0;
    end else if (three_valid && three_last) begin
      sums_valid <= 1'b1;
    end
  end

  // The registers are only as wide as the largest frame needs, and widen to 48 bits here
  assign sums = '{
    n: ACC_W'(sum_n),
    sx: ACC_W'(sum_sx),
    sy: ACC_W'(sum_sy),
    sxx: ACC_W'(sum_sxx),
    sxy: ACC_W'(sum_sxy),
    syy: ACC_W'(sum_syy),
    su: ACC_W'(sum_su),
    sxu: ACC_W'(sum_sxu),
    syu: ACC_W'(sum_syu),
    sv: ACC_W'(sum_sv),
    sxv: ACC_W'(sum_sxv),
    syv: ACC_W'(sum_syv)
  };

endmodule
