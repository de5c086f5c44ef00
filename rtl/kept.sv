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

  // Flags
  logic [LABELS-1:0] flag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flag <= '0;
    end else if (kf_clear) begin
      flag <= '0;
    end else if (kf_we) begin
      flag[kf_label] <= kf_flag;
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
  logic [PORTS-1:0] port_flag;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (lookup_second) begin
        port_flag[port] = flag[lookup_run_label[port + PORTS]];
      end else begin
        port_flag[port] = flag[lookup_run_label[port]];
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
