// Kept flags of the last resolve and the readback fit lookup
//
// We hold one kept flag per label in flops and look them up for the readback labels of each
// group, one lookup per run of equal labels and four lookups a cycle. A group with more than
// four runs holds the pipeline for one extra cycle through stall_kept. fit_ok follows
// in_valid by exactly two advances and is high for a lane whose label is 0, or whose flag is
// 0, unless the label is the sink.
module kept
  import tw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_sync_n,
  input  logic                              adv,

  // readback lookup
  input  logic                              in_valid,
  input  logic [LANES-1:0][LABEL_W-1:0]     rb_labels,
  output logic                              out_valid,
  output logic [LANES-1:0]                  fit_ok,
  output logic                              stall_kept,

  // flag writes from stats
  input  logic                              kf_clear,
  input  logic                              kf_we,
  input  logic [LABEL_W-1:0]                kf_label,
  input  logic                              kf_flag
);

  localparam int PORTS = 4;
  localparam int RUN_W = $clog2(LANES);

  // Row buffer
  //
  // stats writes every label once, in ascending order after kf_clear, so we gather a row of
  // 32 flags and store it when the next row starts. Each row then has one load enable of 32
  // flops, which the flow can put behind a clock gate. The last row stays in the buffer, and
  // the lookups read it from there.
  logic [4:0] buffer_row;
  logic [31:0] buffer_flags;
  logic buffer_pending;
  logic row_start;
  logic row_we;

  assign row_start = !buffer_pending || kf_label[9:5] != buffer_row;
  assign row_we = kf_we && buffer_pending && kf_label[9:5] != buffer_row;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || kf_clear) begin
      buffer_pending <= 1'b0;
    end else if (kf_we) begin
      buffer_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (kf_we) begin
      buffer_row <= kf_label[9:5];
      for (int index = 0; index < 32; index++) begin
        if (kf_label[4:0] == 5'(index)) begin
          buffer_flags[index] <= kf_flag;
        end else if (row_start) begin
          buffer_flags[index] <= 1'b0;
        end
      end
    end
  end

  // Flags
  logic [LABELS/32-1:0][31:0] flag;

  always_ff @(posedge clk) begin
    for (int row = 0; row < LABELS / 32; row++) begin
      if (!rst_sync_n || kf_clear) begin
        flag[row] <= '0;
      end else if (row_we && buffer_row == 5'(row)) begin
        flag[row] <= buffer_flags;
      end
    end
  end

  // Runs of the incoming group
  logic [LANES-1:0] run_start;
  logic [LANES-1:0][RUN_W-1:0] run_index;
  logic [LANES-1:0][LABEL_W-1:0] run_label;
  logic many_runs;

  always_comb begin
    logic [RUN_W-1:0] count;

    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) begin
        run_start[lane] = 1'b1;
      end else begin
        run_start[lane] = rb_labels[lane] != rb_labels[lane-1];
      end
      count = count + RUN_W'(run_start[lane] && lane != 0);
      run_index[lane] = count;
    end

    for (int run = 0; run < LANES; run++) begin
      run_label[run] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (run_start[lane] && run_index[lane] == RUN_W'(run)) begin
          run_label[run] = rb_labels[lane];
        end
      end
    end

    many_runs = run_index[LANES-1] >= RUN_W'(PORTS);
  end

  // Lookup stage
  logic take;
  logic lookup_valid;
  logic lookup_second;
  logic [LANES-1:0][LABEL_W-1:0] lookup_run_label;
  logic [LANES-1:0][RUN_W-1:0] lookup_run_index;
  logic [LANES-1:0] lookup_zero;
  logic [LANES-1:0] lookup_sink;
  logic [PORTS-1:0] first_flags;

  assign take = adv && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_valid <= 1'b0;
    end else if (adv) begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lookup_run_label <= run_label;
      lookup_run_index <= run_index;
      for (int lane = 0; lane < LANES; lane++) begin
        lookup_zero[lane] <= rb_labels[lane] == '0;
        lookup_sink[lane] <= rb_labels[lane] == SINK_LABEL;
      end
    end
  end

  // A group with more than four runs enters with stall_kept set, so adv is low for its
  // first lookup cycle and we look up runs 4 to 7 in the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stall_kept <= 1'b0;
    end else begin
      stall_kept <= take && many_runs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_second <= 1'b0;
    end else if (take) begin
      lookup_second <= 1'b0;
    end else if (stall_kept) begin
      lookup_second <= 1'b1;
    end
  end

  // Four read ports
  logic [PORTS-1:0][LABEL_W-1:0] port_label;
  logic [PORTS-1:0] port_flag;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (lookup_second) begin
        port_label[port] = lookup_run_label[port + PORTS];
      end else begin
        port_label[port] = lookup_run_label[port];
      end
      if (buffer_pending && port_label[port][9:5] == buffer_row) begin
        port_flag[port] = buffer_flags[port_label[port][4:0]];
      end else begin
        port_flag[port] = flag[port_label[port][9:5]][port_label[port][4:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stall_kept) begin
      first_flags <= port_flag;
    end
  end

  // Flags back to lanes
  logic [LANES-1:0] run_flag;
  logic [LANES-1:0] lane_fit;

  always_comb begin
    if (lookup_second) begin
      run_flag = {port_flag, first_flags};
    end else begin
      run_flag = {{(LANES - PORTS){1'b0}}, port_flag};
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_fit[lane] = !lookup_sink[lane]
                       && (lookup_zero[lane] || !run_flag[lookup_run_index[lane]]);
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
    end else if (adv) begin
      out_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && lookup_valid) begin
      fit_ok <= lane_fit;
    end
  end

endmodule
