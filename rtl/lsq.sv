// Least-squares sums over the fitted blocks.
//
// All eight blocks of a group share y and the group column gx, and block x is 8 * gx + i for
// lane i. So instead of seven products in every lane we first reduce the lanes to a few small
// sums (count, sum of i, i*i, u, v, i*u, i*v), then multiply those by gx and y once per group,
// and add the resulting increments into the twelve sums. The products stay in carry-save form
// until the accumulators, which add in short slices and pass the slice carries on one cycle
// later. The stages run on their own valid bits once a group is taken, and sums_valid rises
// once the slice carries of the last group have settled.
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
    logic signed [16:0] total;
    total = '0;
    for (int i = 1; i < LANES; i++) begin
      total = total + 17'($signed(value[i])) * 17'(i);
    end
    return total;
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
    end
  end

  // The lane sums load zeros on the edge after the frame's last group, so the stages behind
  // them see an empty group whose increments are exactly zero, and the accumulators can take
  // their held carries while they drain. Between groups both stages hold, because zeros there
  // would toggle the adder trees twice a group at partial rates.
  always_ff @(posedge clk) begin
    if (take || (one_valid && one_last)) begin
      one_count <= take ? lane_count : '0;
      one_index_sum <= take ? lane_index_sum : '0;
      one_square_sum <= take ? lane_square_sum : '0;
      one_u_sum <= take ? lane_u_sum : '0;
      one_v_sum <= take ? lane_v_sum : '0;
      one_iu_sum <= take ? lane_iu_sum : '0;
      one_iv_sum <= take ? lane_iv_sum : '0;
    end
  end

  // Stage 2: increments
  // Per group, with x = 8 gx + i: sum x = 8 gx n + sum i, sum x*u = 8 gx sum u + sum i*u,
  // sum x*x = 64 gx^2 n + 16 gx sum i + sum i^2 and sum x*y = 8 y gx n + y sum i.
  // The larger increments stay in carry-save form, a sum and a carry row out of a tree of
  // 3:2 adders, and the accumulators add both rows. The unsigned rows are below their
  // increment's bound, so they are cut to its width. The signed rows are sign extended to
  // the full sum width, where the arithmetic wraps like the sum itself.
  localparam int ROW_W = SXU_W;
  localparam int ROWS = 10;

  typedef logic [ROW_W-1:0] row_t;
  typedef row_t [ROWS-1:0] rows_t;

  typedef struct packed {
    row_t carry;
    row_t sum;
  } carry_save_t;

  function automatic carry_save_t add3(row_t a, row_t b, row_t c);
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = {(a[ROW_W-2:0] & b[ROW_W-2:0]) | (a[ROW_W-2:0] & c[ROW_W-2:0]) | (b[ROW_W-2:0] & c[ROW_W-2:0]), 1'b0};
    return result;
  endfunction

  // Ten rows to two in five levels
  function automatic carry_save_t compress(rows_t rows);
    carry_save_t [2:0] one;
    carry_save_t [2:0] two;
    carry_save_t three;
    carry_save_t four;
    one[0] = add3(rows[0], rows[1], rows[2]);
    one[1] = add3(rows[3], rows[4], rows[5]);
    one[2] = add3(rows[6], rows[7], rows[8]);
    two[0] = add3(one[0].sum, one[0].carry, one[1].sum);
    two[1] = add3(one[1].carry, one[2].sum, one[2].carry);
    two[2] = add3(rows[9], '0, '0);
    three = add3(two[0].sum, two[0].carry, two[1].sum);
    four = add3(three.sum, three.carry, two[1].carry);
    return add3(four.sum, four.carry, two[2].sum);
  endfunction

  logic two_valid;
  logic two_last;
  logic [3:0] two_count;
  logic [1:0][12:0] two_sx;
  logic [1:0][13:0] two_sy;
  logic signed [14:0] two_su;
  logic signed [14:0] two_sv;
  logic [1:0][23:0] two_sxx;
  logic [1:0][24:0] two_sxy;
  logic [1:0][23:0] two_syy;
  logic [1:0][SXU_W-1:0] two_sxu;
  logic [1:0][SXU_W-1:0] two_syu;
  logic [1:0][SXU_W-1:0] two_sxv;
  logic [1:0][SXU_W-1:0] two_syv;
  rows_t sx_rows;
  rows_t sy_rows;
  rows_t sxx_rows;
  rows_t sxy_rows;
  rows_t syy_rows;
  rows_t sxu_rows;
  rows_t syu_rows;
  rows_t sxv_rows;
  rows_t syv_rows;
  carry_save_t sx_next;
  carry_save_t sy_next;
  carry_save_t sxx_next;
  carry_save_t sxy_next;
  carry_save_t syy_next;
  carry_save_t sxu_next;
  carry_save_t syu_next;
  carry_save_t sxv_next;
  carry_save_t syv_next;

  function automatic row_t signed_row(logic select, logic signed [14:0] value, int shift);
    return select ? row_t'(ROW_W'(value) << shift) : '0;
  endfunction

  // Partial products
  always_comb begin
    sx_rows = '0;
    sy_rows = '0;
    sxx_rows = '0;
    sxy_rows = '0;
    syy_rows = '0;
    sxu_rows = '0;
    syu_rows = '0;
    sxv_rows = '0;
    syv_rows = '0;
    for (int j = 0; j < 4; j++) begin
      sx_rows[j] = one_count[j] ? ROW_W'(one_gx) << (3 + j) : '0;
      sy_rows[j] = one_count[j] ? ROW_W'(one_y) << j : '0;
      sxx_rows[j] = one_count[j] ? ROW_W'(one_gx_square) << (6 + j) : '0;
      sxy_rows[j] = one_count[j] ? ROW_W'(one_y_gx) << (3 + j) : '0;
      syy_rows[j] = one_count[j] ? ROW_W'(one_y_square) << j : '0;
    end
    for (int j = 0; j < 5; j++) begin
      sxx_rows[4 + j] = one_index_sum[j] ? ROW_W'(one_gx) << (4 + j) : '0;
      sxy_rows[4 + j] = one_index_sum[j] ? ROW_W'(one_y) << j : '0;
    end
    sx_rows[9] = ROW_W'(one_index_sum);
    sxx_rows[9] = ROW_W'(one_square_sum);
    for (int j = 0; j < GX_W; j++) begin
      sxu_rows[j] = signed_row(one_gx[j], one_u_sum, 3 + j);
      sxv_rows[j] = signed_row(one_gx[j], one_v_sum, 3 + j);
    end
    sxu_rows[GX_W] = ROW_W'(one_iu_sum);
    sxv_rows[GX_W] = ROW_W'(one_iv_sum);
    for (int j = 0; j < Y_W; j++) begin
      syu_rows[j] = signed_row(one_y[j], one_u_sum, j);
      syv_rows[j] = signed_row(one_y[j], one_v_sum, j);
    end
    sx_next = compress(sx_rows);
    sy_next = compress(sy_rows);
    sxx_next = compress(sxx_rows);
    sxy_next = compress(sxy_rows);
    syy_next = compress(syy_rows);
    sxu_next = compress(sxu_rows);
    syu_next = compress(syu_rows);
    sxv_next = compress(sxv_rows);
    syv_next = compress(syv_rows);
  end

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
    end
  end

  always_ff @(posedge clk) begin
    if (one_valid || (two_valid && two_last)) begin
      two_count <= one_count;
      two_sx <= {13'(sx_next.carry), 13'(sx_next.sum)};
      two_sy <= {14'(sy_next.carry), 14'(sy_next.sum)};
      two_su <= one_u_sum;
      two_sv <= one_v_sum;
      two_sxx <= {24'(sxx_next.carry), 24'(sxx_next.sum)};
      two_sxy <= {25'(sxy_next.carry), 25'(sxy_next.sum)};
      two_syy <= {24'(syy_next.carry), 24'(syy_next.sum)};
      two_sxu <= sxu_next;
      two_syu <= syu_next;
      two_sxv <= sxv_next;
      two_syv <= syv_next;
    end
  end

  // Accumulators
  // Each sum adds in slices of at most SLICE_W bits. The sum, the two increment rows and the
  // held carry meet in a slice, so its carry out is up to 2. It is held in a flop and taken
  // by the next slice one cycle later. After the last increment the held carries settle in
  // a cycle for each slice boundary, and sums_valid waits for that.
  localparam int SUMS = 12;
  localparam int SLICE_W = 6;
  localparam int SUM_W [SUMS] = '{N_W, S1_W, S1_W, S2_W, S2_W, S2_W, SU_W, SXU_W, SXU_W, SU_W, SXU_W, SXU_W};

  logic [SUMS-1:0][SXU_W-1:0] sum_row;
  logic [SUMS-1:0][SXU_W-1:0] carry_row;
  logic [SUMS-1:0] settled;
  logic draining;

  always_comb begin
    sum_row = '0;
    carry_row = '0;
    sum_row[0] = SXU_W'(two_count);
    sum_row[1] = SXU_W'(two_sx[0]);
    carry_row[1] = SXU_W'(two_sx[1]);
    sum_row[2] = SXU_W'(two_sy[0]);
    carry_row[2] = SXU_W'(two_sy[1]);
    sum_row[3] = SXU_W'(two_sxx[0]);
    carry_row[3] = SXU_W'(two_sxx[1]);
    sum_row[4] = SXU_W'(two_sxy[0]);
    carry_row[4] = SXU_W'(two_sxy[1]);
    sum_row[5] = SXU_W'(two_syy[0]);
    carry_row[5] = SXU_W'(two_syy[1]);
    sum_row[6] = SXU_W'(two_su);
    sum_row[7] = two_sxu[0];
    carry_row[7] = two_sxu[1];
    sum_row[8] = two_syu[0];
    carry_row[8] = two_syu[1];
    sum_row[9] = SXU_W'(two_sv);
    sum_row[10] = two_sxv[0];
    carry_row[10] = two_sxv[1];
    sum_row[11] = two_syv[0];
    carry_row[11] = two_syv[1];
  end

  for (genvar index = 0; index < SUMS; index++) begin : accumulator
    localparam int WIDTH = SUM_W[index];
    localparam int PARTS = (WIDTH + SLICE_W - 1) / SLICE_W;

    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] next_value;
    logic [PARTS-1:0][1:0] carry;
    logic [PARTS-1:0][1:0] next_carry;

    assign next_carry[0] = 2'b00;

    for (genvar part = 0; part < PARTS; part++) begin : slice
      localparam int LOW = part * SLICE_W;
      localparam int SIZE = LOW + SLICE_W < WIDTH ? SLICE_W : WIDTH - LOW;

      // The top slice wraps like the sum, so it keeps no carry
      localparam int TOTAL_W = part + 1 < PARTS ? SIZE + 2 : SIZE;

      logic [TOTAL_W-1:0] total;

      assign total = TOTAL_W'(value[LOW +: SIZE]) + TOTAL_W'(carry[part]) + TOTAL_W'(sum_row[index][LOW +: SIZE])
          + TOTAL_W'(carry_row[index][LOW +: SIZE]);
      assign next_value[LOW +: SIZE] = total[SIZE-1:0];
      if (part + 1 < PARTS) begin : carry_out
        assign next_carry[part + 1] = total[SIZE+1:SIZE];
      end
    end

    // Between groups the held carries wait for the next one, and after the last group they
    // are taken on their own. A reset clears draining, so stale carries never load the sum.
    always_ff @(posedge clk) begin
      if (pass_start) begin
        value <= '0;
        carry <= '0;
      end else if (two_valid || (draining && carry != '0)) begin
        value <= next_value;
        carry <= next_carry;
      end
    end

    assign settled[index] = carry == '0;
  end

  // Settling after the last group
  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      draining <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      if (two_valid && two_last) begin
        draining <= 1'b1;
      end
      if (draining && !two_valid && settled == '1) begin
        sums_valid <= 1'b1;
      end
    end
  end

  // The registers are only as wide as the largest frame needs, and widen to 48 bits here
  always_comb begin
    sums.n = ACC_W'(accumulator[0].value);
    sums.sx = ACC_W'(accumulator[1].value);
    sums.sy = ACC_W'(accumulator[2].value);
    sums.sxx = ACC_W'(accumulator[3].value);
    sums.sxy = ACC_W'(accumulator[4].value);
    sums.syy = ACC_W'(accumulator[5].value);
    sums.su = ACC_W'($signed(accumulator[6].value));
    sums.sxu = ACC_W'($signed(accumulator[7].value));
    sums.syu = ACC_W'($signed(accumulator[8].value));
    sums.sv = ACC_W'($signed(accumulator[9].value));
    sums.sxv = ACC_W'($signed(accumulator[10].value));
    sums.syv = ACC_W'($signed(accumulator[11].value));
  end

  // Held carries are taken only behind an empty group
  empty_behind : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !two_valid && draining && settled != '1 |-> two_count == '0 && two_su == '0 && two_sv == '0 && two_sxu == '0 && two_syv == '0);

  // Incremental products
  squares_follow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    one_valid |-> one_gx_square == 14'(one_gx) * 14'(one_gx) && one_y_square == 20'(one_y) * 20'(one_y)
                  && one_y_gx == 17'(one_y) * 17'(one_gx));

endmodule
