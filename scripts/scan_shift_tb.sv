// Scan shift testbench for the tradewind netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED_BITS = 256;
  localparam int MAX_CYCLES = 16384;

  // Both clocks from one 10 ns waveform, so every chain shifts on the same edge
  reg         clock = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  tradewind dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .vec_valid     (1'b0),
    .vec_ready     (),
    .vec_data      (256'd0),
    .vec_last      (1'b0),
    .rdb_valid     (1'b0),
    .rdb_ready     (),
    .rdb_data      (384'd0),
    .rdb_last      (1'b0),
    .map_valid     (),
    .map_ready     (1'b1),
    .map_data      (),
    .map_last      (),
    .map_record    (),
    .mdl_valid     (),
    .mdl_ready     (1'b1),
    .mdl_data      (),
    .ring_clk      (clock),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_ready (),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b1),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];
  reg [31:0] lfsr [CHAINS];
  int passing = 0;
  int length;
  logic expected;

  initial begin
    `include "chains.svh"
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
      lfsr[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    cycles = longest + COMPARED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL (a chain of %0d flops is longer than the bench holds)", longest);
      $finish;
    end

    // Drive, shift on the rising edge, compare on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        pattern[chain][cycle] = lfsr[chain][0];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length[chain];
        if (cycle >= length - 1 && compared[chain] < COMPARED_BITS) begin
          expected = pattern[chain][cycle - length + 1] ^ chain_parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("scan_shift: chain %0d bit %0d is %b, expected %b", chain, compared[chain] - 1,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == COMPARED_BITS) begin
        passing++;
      end else begin
        $display("scan_shift: chain %0d (%0d flops) missed %0d of %0d bits", chain, chain_length[chain],
                 mismatches[chain], compared[chain]);
      end
    end
    $display("FIGURE scan_chains_passing %0d", passing);
    if (passing == CHAINS) begin
      $display("scan_shift: PASS (%0d of %0d chains shift %0d bits, longest %0d flops)", passing, CHAINS,
               COMPARED_BITS, longest);
    end else begin
      $display("scan_shift: FAIL (%0d of %0d chains shift correctly)", passing, CHAINS);
    end
    $finish;
  end

endmodule
