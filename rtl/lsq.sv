// Least-squares sums over the fitted blocks.
//
// All eight blocks of a group share y and the group column gx, and block x is 8 * gx + i for
// lane i. So instead of seven products in every lane we first reduce the lanes to a few small
// sums (count, sum of i, i*i, u, v, i*u, i*v), then multiply those by gx and y once per group,
// and add the resulting increments into the twelve sums. The lane sums, the products and the
// accumulators run on their own valid bits once a group is taken, so sums_valid rises a
// fixed time after the last group.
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
  // Lane i weighs by i = 4 i[2] + 2 i[1] + i[0], so the weighted sums are built from the
  // three partial sums of the lanes that have each index bit set.
  logic take;
  logic [LANES-1:0][MV_W-1:0] u;
  logic [LANES-1:0][MV_W-1:0] v;
  logic [LANES-1:0] fit;
  logic [3:0] lane_count;
  logic [4:0] lane_index_sum;
  logic [7:0] lane_square_sum;
  logic signed [14:0] lane_u_sum;
  logic signed [14:0] lane_v_sum;
  logic signed [16:0] lane_iu_sum;
  logic signed [16:0] lane_iv_sum;

  assign take = adv && fit_valid && !fit_pos.flush;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fit[i] = fit_lanes[i].fit;
      u[i] = fit[i] ? fit_lanes[i].mvx : '0;
      v[i] = fit[i] ? fit_lanes[i].mvy : '0;
    end
  end

  function automatic logic signed [16:0] index_weighted(logic [LANES-1:0][MV_W-1:0] value);
    logic signed [14:0] bit0;
    logic signed [14:0] bit1;
    logic signed [14:0] bit2;
    bit0 = 15'($signed(value[1])) + 15'($signed(value[3])) + 15'($signed(value[5])) + 15'($signed(value[7]));
    bit1 = 15'($signed(value[2])) + 15'($signed(value[3])) + 15'($signed(value[6])) + 15'($signed(value[7]));
    bit2 = 15'($signed(value[4])) + 15'($signed(value[5])) + 15'($signed(value[6])) + 15'($signed(value[7]));
    return 17'(bit0) + 17'(bit1) * 17'sd2 + 17'(bit2) * 17'sd4;
  endfunction

  function automatic logic signed [14:0] plain_sum(logic [LANES-1:0][MV_W-1:0] value);
    logic signed [14:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      total = total + 15'($signed(value[i]));
    end
    return total;
  endfunction

  always_comb begin
    lane_count = '0;
    lane_square_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_count = lane_count + 4'(fit[i]);
      lane_square_sum = lane_square_sum + (fit[i] ? 8'(i * i) : 8'd0);
    end
    lane_index_sum = 5'(fit[1]) + 5'(fit[3]) + 5'(fit[5]) + 5'(fit[7])
        + (5'(fit[2]) + 5'(fit[3]) + 5'(fit[6]) + 5'(fit[7])) * 5'd2
        + (5'(fit[4]) + 5'(fit[5]) + 5'(fit[6]) + 5'(fit[7])) * 5'd4;
    lane_u_sum = plain_sum(u);
    lane_v_sum = plain_sum(v);
    lane_iu_sum = index_weighted(u);
    lane_iv_sum = index_weighted(v);
  end

  // Stage 1: lane sums
  // Groups arrive in raster order, so gx^2, y^2 and y * gx follow from the group before
  // by adds instead of multipliers.
  logic one_valid;
  logic one_last;
  logic [GX_W-1:0] one_gx;
  logic [Y_W-1:0] one_y;
  logic [2*GX_W-1:0] one_gx_square;
  logic [2*Y_W-1:0] one_y_square;
  logic [GX_W+Y_W-1:0] one_y_gx;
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
      if (fit_pos.row_first) begin
        one_gx_square <= '0;
        one_y_gx <= '0;
        one_y_square <= fit_pos.y == '0 ? '0 : one_y_square + (2*Y_W)'({one_y, 1'b1});
      end else begin
        one_gx_square <= one_gx_square + (2*GX_W)'({one_gx, 1'b1});
        one_y_gx <= one_y_gx + (GX_W+Y_W)'(one_y);
      end
      one_count <= lane_count;
      one_index_sum <= lane_index_sum;
      one_square_sum <= lane_square_sum;
      one_u_sum <= lane_u_sum;
      one_v_sum <= lane_v_sum;
      one_iu_sum <= lane_iu_sum;
      one_iv_sum <= lane_iv_sum;
    end
  end

  // Stage 2: increments
  // Per group, with x = 8 gx + i: sum x = 8 gx n + sum i, sum x*u = 8 gx sum u + sum i*u,
  // sum x*x = 64 gx^2 n + 16 gx sum i + sum i^2 and sum x*y = 8 y gx n + y sum i.
  logic two_valid;
  logic two_last;
  logic [3:0] two_count;
  logic [12:0] two_sx;
  logic [13:0] two_sy;
  logic [23:0] two_sxx;
  logic [24:0] two_sxy;
  logic [23:0] two_syy;
  logic signed [14:0] two_su;
  logic signed [25:0] two_sxu;
  logic signed [25:0] two_syu;
  logic signed [14:0] two_sv;
  logic signed [25:0] two_sxv;
  logic signed [25:0] two_syv;
  logic signed [7:0] one_gx_signed;
  logic signed [10:0] one_y_signed;

  assign one_gx_signed = {1'b0, one_gx};
  assign one_y_signed = {1'b0, one_y};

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
      two_count <= one_count;
      two_sx <= {10'(one_gx) * 10'(one_count), 3'b000} + 13'(one_index_sum);
      two_sy <= 14'(one_y) * 14'(one_count);
      two_sxx <= {18'(one_gx_square) * 18'(one_count), 6'b000000}
          + 24'({12'(one_gx) * 12'(one_index_sum), 4'b0000}) + 24'(one_square_sum);
      two_sxy <= {22'(one_y_gx) * 22'(one_count), 3'b000} + 25'(one_y) * 25'(one_index_sum);
      two_syy <= 24'(one_y_square) * 24'(one_count);
      two_su <= one_u_sum;
      two_sxu <= 26'(one_u_sum) * 26'(one_gx_signed) * 26'sd8 + 26'(one_iu_sum);
      two_syu <= 26'(one_u_sum) * 26'(one_y_signed);
      two_sv <= one_v_sum;
      two_sxv <= 26'(one_v_sum) * 26'(one_gx_signed) * 26'sd8 + 26'(one_iv_sum);
      two_syv <= 26'(one_v_sum) * 26'(one_y_signed);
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
    end else if (two_valid) begin
      sum_n <= sum_n + N_W'(two_count);
      sum_sx <= sum_sx + S1_W'(two_sx);
      sum_sy <= sum_sy + S1_W'(two_sy);
      sum_sxx <= sum_sxx + S2_W'(two_sxx);
      sum_sxy <= sum_sxy + S2_W'(two_sxy);
      sum_syy <= sum_syy + S2_W'(two_syy);
      sum_su <= sum_su + SU_W'(two_su);
      sum_sxu <= sum_sxu + SXU_W'(two_sxu);
      sum_syu <= sum_syu + SXU_W'(two_syu);
      sum_sv <= sum_sv + SU_W'(two_sv);
      sum_sxv <= sum_sxv + SXU_W'(two_sxv);
      sum_syv <= sum_syv + SXU_W'(two_syv);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      sums_valid <= 1'b0;
    end else if (two_valid && two_last) begin
      sums_valid <= 1'b1;
    end
  end

  // The registers are only as wide as the largest frame needs, and widen to 48 bits here
  always_comb begin
    sums.n = ACC_W'(sum_n);
    sums.sx = ACC_W'(sum_sx);
    sums.sy = ACC_W'(sum_sy);
    sums.sxx = ACC_W'(sum_sxx);
    sums.sxy = ACC_W'(sum_sxy);
    sums.syy = ACC_W'(sum_syy);
    sums.su = ACC_W'(sum_su);
    sums.sxu = ACC_W'(sum_sxu);
    sums.syu = ACC_W'(sum_syu);
    sums.sv = ACC_W'(sum_sv);
    sums.sxv = ACC_W'(sum_sxv);
    sums.syv = ACC_W'(sum_syv);
  end

  // Incremental products
  squares_follow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    one_valid |-> one_gx_square == 14'(one_gx) * 14'(one_gx) && one_y_square == 20'(one_y) * 20'(one_y)
                  && one_y_gx == 17'(one_y) * 17'(one_gx));

endmodule
