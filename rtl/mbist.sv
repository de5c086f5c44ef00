// A rising bist_en runs March C- on all nine memories at once through the wrappers' BIST
// ports, with all-zero and all-one words. The address covers the 256 words of the
// statistics banks, and the 128-word memories are enabled only in the lower half. Each read
// is reduced against its expected word in the cycle after it and folded into a sticky fail
// one cycle later.

module mbist (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  bist_en,
  output logic                  bist_done,
  output logic                  bist_fail,

  // Shared BIST ports of the memory wrappers
  output logic                  bist_mode,
  output logic                  bist_row_ce,
  output logic                  bist_bank_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic [127:0]          bist_wdata,
  input  logic [127:0]          linemem_rdata,
  input  logic [2:0][63:0]      resrow_rdata,
  input  logic [3:0][127:0]     eqbank_rdata
);

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic       bist_en_prev_q;
  logic       active_q;
  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       phase_q;
  logic       start;

  assign start = bist_en && !bist_en_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_en_prev_q <= 1'b0;
    end else if (bist_en != bist_en_prev_q) begin
      bist_en_prev_q <= bist_en;
    end
  end

  // Current access
  logic two_operations;
  logic descending;
  logic read_access;
  logic write_value;
  logic expect_value;
  logic last_operation;
  logic last_address;

  assign two_operations = element_q != UP_W0 && element_q != UP_R0;
  assign descending = element_q == DOWN_R0_W1 || element_q == DOWN_R1_W0;
  assign read_access = element_q != UP_W0 && !phase_q;
  assign write_value = element_q == UP_R0_W1 || element_q == DOWN_R0_W1;
  assign expect_value = element_q == UP_R1_W0 || element_q == DOWN_R1_W0;
  assign last_operation = !two_operations || phase_q;
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);

  // Sequencer
  // Leaving BIST takes one edge, because the unit clock runs for only a few edges after
  // bist_en falls.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !bist_en) begin
      active_q <= 1'b0;
      running_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      running_q <= 1'b1;
    end else if (running_q && last_operation && last_address && element_q == UP_R0) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element_q <= UP_W0;
      address_q <= 8'd0;
      phase_q <= 1'b0;
    end else if (running_q) begin
      if (!last_operation) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (!last_address) begin
          address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
        end else begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q == UP_R1_W0 || element_q == DOWN_R0_W1) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  assign bist_mode = active_q;
  assign bist_bank_ce = running_q;
  assign bist_row_ce = running_q && !address_q[7];
  assign bist_we = !read_access;
  assign bist_addr = address_q;
  assign bist_wdata = {128{write_value}};

  // Read check, first stage
  logic       check_q;
  logic       expect_q;
  logic       row_checked_q;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check_q <= 1'b0;
    end else if (active_q || check_q) begin
      check_q <= running_q && read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (running_q && read_access) begin
      expect_q <= expect_value;
      row_checked_q <= !address_q[7];
    end
  end

  assign mismatch[0] = row_checked_q && (expect_q ? !(&linemem_rdata) : |linemem_rdata);
  for (genvar row = 0; row < 3; row++) begin : g_resrow_check
    assign mismatch[1+row] = row_checked_q && (expect_q ? !(&resrow_rdata[row]) : |resrow_rdata[row]);
  end
  for (genvar bank = 0; bank < 4; bank++) begin : g_eqbank_check
    assign mismatch[4+bank] = expect_q ? !(&eqbank_rdata[bank]) : |eqbank_rdata[bank];
  end

  // Read check, second stage
  logic       fold_q;
  logic [7:0] mismatch_q;
  logic       fail_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fold_q <= 1'b0;
    end else if (check_q || fold_q) begin
      fold_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      fail_q <= 1'b0;
    end else if (fold_q) begin
      fail_q <= fail_q || (|mismatch_q);
    end
  end

  // Result
  logic finished;

  assign finished = active_q && !running_q && !check_q && !fold_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_done <= 1'b0;
    end else if (!bist_en) begin
      bist_done <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
    end else if (finished) begin
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !bist_en || start) begin
      bist_fail <= 1'b0;
    end else if (finished) begin
      bist_fail <= fail_q;
    end
  end

  // Invariants
  done_only_when_idle : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !bist_done || !running_q);

endmodule
