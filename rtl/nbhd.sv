// The neighbourhood unit writes every incoming row of residuals into one of three row
// memories and reads the two rows above it at the same address, so each accepted group
// gives a column of three rows. Columns shift through a window of one group with an edge
// lane on each side, and the middle row of the centre group is decided when the next column
// arrives. The last group of a row is decided by the first column of the next row, which is
// empty on that side, and the last group of the frame by one extra step after the flush row.

module nbhd
  import tw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  pass_cfg_t             cfg,
  input  logic                  pass_start,
  input  logic                  adv,

  input  logic                  nb_valid,
  input  grp_pos_t              nb_pos,
  input  lane_out_t [LANES-1:0] nb_lanes,

  output logic                  lb_valid,
  output grp_pos_t              lb_pos,
  output fg_lane_t [LANES-1:0]  lb_lanes,

  input  logic                  bist_mode,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [6:0]            bist_addr,
  input  logic [63:0]           bist_wdata,
  output logic [2:0][63:0]      bist_rdata
);

  function automatic logic [LANES-1:0] lanes_in_frame(input logic [GX_W-1:0] gx,
                                                      input logic [X_W-1:0] width_m1);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = {gx, 3'(lane)} <= width_m1;
    end
    return lanes;
  endfunction

  function automatic logic is_strong(input logic [RES_W-1:0] residual,
                                     input logic [RES_W-1:0] strong_threshold);
    return residual != RES_NO_VECTOR && residual >= strong_threshold;
  endfunction

  function automatic logic is_weak_or_strong(input logic [RES_W-1:0] residual,
                                             input logic [RES_W-1:0] lower_threshold);
    return residual != RES_NO_VECTOR && residual >= lower_threshold;
  endfunction

  // A block is weak or strong from the lower of the two thresholds up
  logic [RES_W-1:0] lower_threshold;

  assign lower_threshold = (cfg.weak_thr < cfg.strong_thr) ? cfg.weak_thr : cfg.strong_thr;

  // Incoming row
  // Lanes outside the frame and the flush row are stored as no vector, so they are never
  // weak or strong for a neighbour.
  logic                        take;
  logic [LANES-1:0]            in_frame;
  logic [LANES-1:0][RES_W-1:0] in_residual;
  logic [LANES-1:0]            in_strong;
  logic [LANES-1:0]            in_weak_or_strong;

  assign take = adv && nb_valid;
  assign in_frame = lanes_in_frame(nb_pos.gx, cfg.width_m1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_residual[lane] = (in_frame[lane] && !nb_pos.flush) ? nb_lanes[lane].residual : RES_NO_VECTOR;
      in_strong[lane] = is_strong(in_residual[lane], cfg.strong_thr);
      in_weak_or_strong[lane] = is_weak_or_strong(in_residual[lane], lower_threshold);
    end
  end

  // Row rotation
  // write_select_q is one-hot: the memory of the incoming row. The row above is in the
  // memory before it in rotation and the row above that in the one after.
  logic [2:0] write_select_q;
  logic [1:0] rows_seen_q;
  logic [2:0] middle_select;
  logic [2:0] top_select;
  logic       middle_exists;
  logic       top_exists;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      write_select_q <= 3'b001;
      rows_seen_q <= 2'd0;
    end else if (take && nb_pos.row_last) begin
      write_select_q <= {write_select_q[1:0], write_select_q[2]};
      if (!rows_seen_q[1]) begin
        rows_seen_q <= rows_seen_q + 2'd1;
      end
    end
  end

  assign middle_select = {write_select_q[0], write_select_q[2:1]};
  assign top_select = {write_select_q[1:0], write_select_q[2]};
  assign middle_exists = rows_seen_q != 2'd0;
  assign top_exists = rows_seen_q[1];

  // Row memories
  logic [2:0]       ram_ce;
  logic [2:0][63:0] ram_rdata;

  for (genvar memory = 0; memory < 3; memory++) begin : g_ram_ce
    assign ram_ce[memory] = take
        && ((write_select_q[memory] && !nb_pos.flush)
         || (middle_select[memory] && middle_exists)
         || (top_select[memory] && top_exists));
  end

  tw_resrow u_resrow0 (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (write_select_q[0]),
    .addr      (nb_pos.gx),
    .wdata     (in_residual),
    .rdata     (ram_rdata[0]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[0])
  );

  tw_resrow u_resrow1 (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (write_select_q[1]),
    .addr      (nb_pos.gx),
    .wdata     (in_residual),
    .rdata     (ram_rdata[1]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[1])
  );

  tw_resrow u_resrow2 (
    .clk       (clk),
    .ce        (ram_ce[2]),
    .we        (write_select_q[2]),
    .addr      (nb_pos.gx),
    .wdata     (in_residual),
    .rdata     (ram_rdata[2]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[2])
  );

  // Column stage
  // The memories' read data belongs to this stage. It holds until the next read, which
  // happens only on the edge that moves the column into the window.
  logic             column_valid_q;
  logic [GX_W-1:0]  column_gx_q;
  logic             column_row_first_q;
  logic             column_row_last_q;
  logic             column_flush_q;
  logic [LANES-1:0] column_bottom_strong_q;
  logic [LANES-1:0] column_bottom_weak_or_strong_q;
  logic             column_middle_exists_q;
  logic             column_top_exists_q;
  logic [2:0]       column_middle_select_q;
  logic [2:0]       column_top_select_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      column_valid_q <= 1'b0;
    end else if (adv) begin
      column_valid_q <= nb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      column_gx_q <= nb_pos.gx;
      column_row_first_q <= nb_pos.row_first;
      column_row_last_q <= nb_pos.row_last;
      column_flush_q <= nb_pos.flush;
      column_bottom_strong_q <= in_strong;
      column_bottom_weak_or_strong_q <= in_weak_or_strong;
      column_middle_exists_q <= middle_exists;
      column_top_exists_q <= top_exists;
      column_middle_select_q <= middle_select;
      column_top_select_q <= top_select;
    end
  end

  logic [63:0]                 middle_word;
  logic [63:0]                 top_word;
  logic [LANES-1:0][RES_W-1:0] column_middle_residual;
  logic [LANES-1:0]            column_middle_strong;
  logic [LANES-1:0]            column_middle_weak_or_strong;
  logic [LANES-1:0]            column_top_strong;
  logic [LANES-1:0]            column_top_weak_or_strong;

  always_comb begin
    middle_word = '0;
    top_word = '0;
    for (int memory = 0; memory < 3; memory++) begin
      middle_word = middle_word | (ram_rdata[memory] & {64{column_middle_select_q[memory]}});
      top_word = top_word | (ram_rdata[memory] & {64{column_top_select_q[memory]}});
    end
    column_middle_residual = middle_word;
    for (int lane = 0; lane < LANES; lane++) begin
      column_middle_strong[lane] = column_middle_exists_q
          && is_strong(middle_word[lane*RES_W +: RES_W], cfg.strong_thr);
      column_middle_weak_or_strong[lane] = column_middle_exists_q
          && is_weak_or_strong(middle_word[lane*RES_W +: RES_W], lower_threshold);
      column_top_strong[lane] = column_top_exists_q
          && is_strong(top_word[lane*RES_W +: RES_W], cfg.strong_thr);
      column_top_weak_or_strong[lane] = column_top_exists_q
          && is_weak_or_strong(top_word[lane*RES_W +: RES_W], lower_threshold);
    end
  end

  // Window
  // The centre group is the column before this one, and the left edge is lane 7 of the
  // column before that. A step with no column is the extra step after the flush row.
  logic step;
  logic drain_q;

  assign step = adv && (column_valid_q || drain_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      drain_q <= 1'b0;
    end else if (step) begin
      drain_q <= column_valid_q && column_flush_q && column_row_last_q;
    end
  end

  logic                        centre_decides_q;
  logic [GX_W-1:0]             centre_gx_q;
  logic                        centre_row_first_q;
  logic                        centre_row_last_q;
  logic                        centre_flush_q;
  logic [LANES-1:0][RES_W-1:0] centre_residual_q;
  logic [LANES-1:0]            centre_top_strong_q;
  logic [LANES-1:0]            centre_top_weak_or_strong_q;
  logic [LANES-1:0]            centre_middle_strong_q;
  logic [LANES-1:0]            centre_middle_weak_or_strong_q;
  logic [LANES-1:0]            centre_bottom_strong_q;
  logic [LANES-1:0]            centre_bottom_weak_or_strong_q;
  logic [2:0]                  left_strong_q;
  logic [2:0]                  left_weak_or_strong_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      centre_decides_q <= 1'b0;
    end else if (step) begin
      centre_decides_q <= column_valid_q && column_middle_exists_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step && column_valid_q) begin
      centre_gx_q <= column_gx_q;
      centre_row_first_q <= column_row_first_q;
      centre_row_last_q <= column_row_last_q;
      centre_flush_q <= column_flush_q;
      centre_residual_q <= column_middle_residual;
      centre_top_strong_q <= column_top_strong;
      centre_top_weak_or_strong_q <= column_top_weak_or_strong;
      centre_middle_strong_q <= column_middle_strong;
      centre_middle_weak_or_strong_q <= column_middle_weak_or_strong;
      centre_bottom_strong_q <= column_bottom_strong_q;
      centre_bottom_weak_or_strong_q <= column_bottom_weak_or_strong_q;
      left_strong_q <= {centre_bottom_strong_q[LANES-1], centre_middle_strong_q[LANES-1],
                        centre_top_strong_q[LANES-1]};
      left_weak_or_strong_q <= {centre_bottom_weak_or_strong_q[LANES-1],
                                centre_middle_weak_or_strong_q[LANES-1],
                                centre_top_weak_or_strong_q[LANES-1]};
    end
  end

  // Neighbour rows, edge lanes included
  logic             left_open;
  logic             right_open;
  logic [LANES+1:0] top_strong;
  logic [LANES+1:0] top_weak_or_strong;
  logic [LANES+1:0] middle_strong;
  logic [LANES+1:0] middle_weak_or_strong;
  logic [LANES+1:0] bottom_strong;
  logic [LANES+1:0] bottom_weak_or_strong;

  assign left_open = !centre_row_first_q;
  assign right_open = column_valid_q && !column_row_first_q;

  assign top_strong = {right_open && column_top_strong[0], centre_top_strong_q,
                       left_open && left_strong_q[0]};
  assign top_weak_or_strong = {right_open && column_top_weak_or_strong[0],
                               centre_top_weak_or_strong_q,
                               left_open && left_weak_or_strong_q[0]};
  assign middle_strong = {right_open && column_middle_strong[0], centre_middle_strong_q,
                          left_open && left_strong_q[1]};
  assign middle_weak_or_strong = {right_open && column_middle_weak_or_strong[0],
                                  centre_middle_weak_or_strong_q,
                                  left_open && left_weak_or_strong_q[1]};
  assign bottom_strong = {right_open && column_bottom_strong_q[0], centre_bottom_strong_q,
                          left_open && left_strong_q[2]};
  assign bottom_weak_or_strong = {right_open && column_bottom_weak_or_strong_q[0],
                                  centre_bottom_weak_or_strong_q,
                                  left_open && left_weak_or_strong_q[2]};

  // Decision
  // A weak block that is foreground has a strong neighbour, so it is never noise, and
  // every weak or strong neighbour of a strong block is foreground. Noise is therefore a
  // strong block with no weak or strong neighbour, which needs no decision of the row above.
  logic             noise_enable;
  logic [LANES-1:0] centre_in_frame;
  fg_lane_t [LANES-1:0] decided;

  assign noise_enable = |cfg.min_size[COUNT_W-1:1];
  assign centre_in_frame = lanes_in_frame(centre_gx_q, cfg.width_m1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic strong_neighbour;
      logic raised_neighbour;

      strong_neighbour = |top_strong[lane +: 3] || |bottom_strong[lane +: 3]
          || middle_strong[lane] || middle_strong[lane+2];
      raised_neighbour = |top_weak_or_strong[lane +: 3] || |bottom_weak_or_strong[lane +: 3]
          || middle_weak_or_strong[lane] || middle_weak_or_strong[lane+2];

      decided[lane] = '0;
      if (centre_in_frame[lane]) begin
        decided[lane].valid = 1'b1;
        decided[lane].residual = centre_residual_q[lane];
        if (centre_residual_q[lane] == RES_NO_VECTOR) begin
          decided[lane].cls = CLASS_NO_VECTOR;
        end else if (centre_middle_strong_q[lane]) begin
          decided[lane].cls = CLASS_STRONG;
        end else if (centre_middle_weak_or_strong_q[lane]) begin
          decided[lane].cls = CLASS_WEAK;
        end else begin
          decided[lane].cls = CLASS_BACKGROUND;
        end
        decided[lane].foreground = middle_strong[lane+1]
            || (middle_weak_or_strong[lane+1] && strong_neighbour);
        decided[lane].noise = noise_enable && middle_strong[lane+1] && !raised_neighbour;
      end
    end
  end

  // Output register
  logic           decide;
  logic [Y_W-1:0] decide_row_q;

  assign decide = step && centre_decides_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      lb_valid <= 1'b0;
    end else if (adv) begin
      lb_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      decide_row_q <= '0;
    end else if (decide && centre_row_last_q) begin
      decide_row_q <= decide_row_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      lb_pos.gx <= centre_gx_q;
      lb_pos.y <= decide_row_q;
      lb_pos.row_first <= centre_row_first_q;
      lb_pos.row_last <= centre_row_last_q;
      lb_pos.frame_last <= centre_flush_q && centre_row_last_q;
      lb_pos.flush <= 1'b0;
      lb_lanes <= decided;
    end
  end

  // Invariants
  no_column_during_drain : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !drain_q || !column_valid_q);

endmodule
