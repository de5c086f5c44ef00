// Four-state reset testbench for the tradewind netlist
`timescale 1ns/1ps

module reset_xsim_tb;

  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 200;

  // Clocks and resets
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Idle streams, ready sinks, functional mode
  wire         vec_ready;
  wire         rdb_ready;
  wire         map_valid;
  wire [191:0] map_data;
  wire         map_last;
  wire         map_record;
  wire         mdl_valid;
  wire [159:0] mdl_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [15:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  tradewind dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vec_valid     (1'b0),
    .vec_ready     (vec_ready),
    .vec_data      (256'd0),
    .vec_last      (1'b0),
    .rdb_valid     (1'b0),
    .rdb_ready     (rdb_ready),
    .rdb_data      (384'd0),
    .rdb_last      (1'b0),
    .map_valid     (map_valid),
    .map_ready     (1'b1),
    .map_data      (map_data),
    .map_last      (map_last),
    .map_record    (map_record),
    .mdl_valid     (mdl_valid),
    .mdl_ready     (1'b1),
    .mdl_data      (mdl_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Control outputs
  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"vec_ready", "rdb_ready", "map_valid", "map_last", "map_record", "mdl_valid",
                             "ring_in_ready", "ring_out_valid", "bist_done", "bist_fail", "scan_out"};
  int unknown [OUTPUTS];
  int unknown_cycles = 0;
  int cycle;

  task automatic sample(input int index, input logic [15:0] value);
    if (^value === 1'bx) begin
      if (unknown[index] == 0) begin
        $display("%0s is %0b in cycle %0d after reset", names[index], value, cycle);
      end
      unknown[index]++;
    end
  endtask

  // Reset, settle, then sample on the falling edge
  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end

    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (^{vec_ready, rdb_ready, map_valid, map_last, map_record, mdl_valid, ring_in_ready,
            ring_out_valid, bist_done, bist_fail, scan_out} === 1'bx) begin
        unknown_cycles++;
      end
      sample(0, vec_ready);
      sample(1, rdb_ready);
      sample(2, map_valid);
      sample(3, map_last);
      sample(4, map_record);
      sample(5, mdl_valid);
      sample(6, ring_in_ready);
      sample(7, ring_out_valid);
      sample(8, bist_done);
      sample(9, bist_fail);
      sample(10, scan_out);
    end

    foreach (unknown[index]) begin
      if (unknown[index] != 0) begin
        $display("%0s unknown in %0d of %0d cycles", names[index], unknown[index], CHECK_CYCLES);
      end
    end
    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles == 0) begin
      $display("reset_xsim: PASS (no control output unknown in %0d cycles after reset)", CHECK_CYCLES);
    end else begin
      $display("reset_xsim: FAIL (control outputs unknown in %0d of %0d cycles after reset)",
               unknown_cycles, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
