// Kept flags of the last completed pass and the readback fit lookup
//
// We hold one kept flag per label in flops and look them up for the readback labels of each
// group, one lookup per run of equal labels and four lookups a cycle. The resolve writes its
// flags into a second table, which is copied over the first when the pass is over, so a
// pass that BIST abandons leaves the flags as they were. A group with more than
// four runs holds the pipeline for one extra cycle through stall_kept. fit_ok follows
// in_valid by exactly two advances and is high for a lane whose label is 0, or whose flag is
// 0, unless the label is the sink.
module kept
  import tw_pkg::*;
(
  input  logic                              clk,
  input  logic                              flags_clk,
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
  input  logic                              kf_flag,
  input  logic                              commit,
  output logic                              flags_wake
);

  localparam int PORTS = 4;
  localparam int ROWS = LABELS / 32;

  // Row buffer
  //
  // stats writes every label once, in ascending order after kf_clear, so we gather a row of
  // 32 flags and copy it into the new table in the cycle after each write. Each row of the
  // table then has one load enable of 32 flops, which the flow can put behind a clock gate.
  // The buffer and both tables run on a unit clock of their own that opens only for a clear,
  // a write or the commit, so between resolves their group gates see no edge.
  logic [4:0] buffer_row;
  logic [31:0] buffer_flags;
  logic buffer_pending;
  logic buffer_dirty;
  logic row_start;

  assign row_start = !buffer_pending || kf_label[9:5] != buffer_row;

  always_ff @(posedge flags_clk) begin
    if (!rst_sync_n || kf_clear) begin
      buffer_pending <= 1'b0;
      buffer_dirty <= 1'b0;
    end else begin
      buffer_dirty <= kf_we;
      if (kf_we) begin
        buffer_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge flags_clk) begin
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

  // Flags of the running resolve
  logic [ROWS-1:0][31:0] new_flag;
  logic table_clear;
  logic [31:0] row_data;

  assign table_clear = !rst_sync_n || kf_clear;
  assign row_data = table_clear ? '0 : buffer_flags;

  always_ff @(posedge flags_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (table_clear || (buffer_dirty && buffer_row == 5'(row))) begin
        new_flag[row] <= row_data;
      end
    end
  end

  // Flags that the lookups read
  // In reset they take the new table's cleared rows on the second edge, so they need no
  // clear of their own.
  logic [ROWS-1:0][31:0] flag;

  always_ff @(posedge flags_clk) begin
    if (commit || !rst_sync_n) begin
      flag <= new_flag;
    end
  end

  // Flag clock enable
  // No buffer or table register changes while this is low, from any state.
  assign flags_wake = table_clear || kf_we || buffer_dirty || commit;

  // Runs of the incoming group
  //
  // The run count is built as a thermometer code (at_least[lane][k] is set when lanes 1 to
  // lane start k or more runs), because the minimum-area form of a binary count is a long
  // chain of incrementers.
  logic [LANES-1:0] run_start;
  logic [LANES-1:0][LANES-1:0] at_least;
  logic [LANES-1:0][LANES-1:0] run_of_lane;
  logic [LANES-1:0][LABEL_W-1:0] run_label;
  logic [LANES-1:0][31:0] lane_row;
  logic [LANES-1:0][31:0] lane_column;
  logic [PORTS-1:0][31:0] run_row;
  logic [PORTS-1:0][31:0] run_column;
  logic many_runs;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) begin
        run_start[lane] = 1'b1;
        at_least[lane] = LANES'(1);
      end else begin
        run_start[lane] = rb_labels[lane] != rb_labels[lane-1];
        at_least[lane] = at_least[lane-1];
        if (run_start[lane]) begin
          at_least[lane] = at_least[lane] | (at_least[lane-1] << 1);
        end
      end
      for (int run = 0; run < LANES; run++) begin
        run_of_lane[lane][run] = at_least[lane][run]
                                 && (run == LANES - 1 || !at_least[lane][(run + 1) % LANES]);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = 32'(1) << rb_labels[lane][9:5];
      lane_column[lane] = 32'(1) << rb_labels[lane][4:0];
    end

    for (int run = 0; run < LANES; run++) begin
      run_label[run] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (run_start[lane] && run_of_lane[lane][run]) begin
          run_label[run] = run_label[run] | rb_labels[lane];
        end
      end
    end

    // A run that does not exist selects no flag, which reads like label 0
    for (int run = 0; run < PORTS; run++) begin
      run_row[run] = '0;
      run_column[run] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (run_start[lane] && run_of_lane[lane][run]) begin
          run_row[run] = run_row[run] | lane_row[lane];
          run_column[run] = run_column[run] | lane_column[lane];
        end
      end
    end

    many_runs = at_least[LANES-1][PORTS];
  end

  // Lookup stage
  //
  // The port labels are loaded straight into their own registers, runs 0 to 3 with the
  // group and runs 4 to 7 in the extra cycle, so no multiplexer sits in front of the table.
  // They are held as one-hot row and column selects, so no decoder sits there either.
  logic take;
  logic lookup_valid;
  logic lookup_second;
  logic [PORTS-1:0][31:0] port_row;
  logic [PORTS-1:0][31:0] port_column;
  logic [PORTS-1:0][LABEL_W-1:0] high_label;
  logic [LANES-1:0][PORTS-1:0] lane_port;
  logic [LANES-1:0] lane_high;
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

  // stall_kept holds adv low, so it never meets take. It is tested first because it is
  // steady in a vector pass, while take toggles with every group at partial rates and would
  // otherwise switch the selects of all 256 port bits.
  always_ff @(posedge clk) begin
    if (stall_kept) begin
      for (int port = 0; port < PORTS; port++) begin
        port_row[port] <= 32'(1) << high_label[port][9:5];
        port_column[port] <= 32'(1) << high_label[port][4:0];
      end
    end else if (take) begin
      for (int port = 0; port < PORTS; port++) begin
        port_row[port] <= run_row[port];
        port_column[port] <= run_column[port];
        high_label[port] <= run_label[port + PORTS];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int port = 0; port < PORTS; port++) begin
          lane_port[lane][port] <= run_of_lane[lane][port] || run_of_lane[lane][port + PORTS];
        end
        lane_high[lane] <= at_least[lane][PORTS];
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
      logic [ROWS-1:0] row_hit;

      for (int row = 0; row < ROWS; row++) begin
        row_hit[row] = port_row[port][row] && (flag[row] & port_column[port]) != '0;
      end
      port_flag[port] = row_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stall_kept) begin
      first_flags <= port_flag;
    end
  end

  // Flags back to lanes
  logic [LANES-1:0] lane_fit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [PORTS-1:0] lane_select;
      logic flag_now;
      logic flag_first;

      // lane 0 always starts run 0, which port 0 looks up
      lane_select = lane == 0 ? PORTS'(1) : lane_port[lane];
      flag_now = (lane_select & port_flag) != '0;
      flag_first = (lane_select & first_flags) != '0;
      if (lookup_second && !lane_high[lane]) begin
        lane_fit[lane] = !lookup_sink[lane] && (lookup_zero[lane] || !flag_first);
      end else begin
        lane_fit[lane] = !lookup_sink[lane] && (lookup_zero[lane] || !flag_now);
      end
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

  // The trailer follows the last record, so the last row has reached the new table
  commit_after_writes : assert property (@(posedge flags_clk) disable iff (!rst_sync_n)
    !commit || !(kf_clear || kf_we || buffer_dirty));

endmodule
