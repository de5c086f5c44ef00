// Unit bench for kept with random flags, readback groups and stalls of other units
`timescale 1ns/1ps

module kept_tb;
  import tw_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_sync_n;
  logic adv;
  logic in_valid;
  logic [LANES-1:0][LABEL_W-1:0] rb_labels;
  logic out_valid;
  logic [LANES-1:0] fit_ok;
  logic stall_kept;
  logic kf_clear;
  logic kf_we;
  logic [LABEL_W-1:0] kf_label;
  logic kf_flag;
  logic stall_other;
  logic flags_wake;

  // The flags run behind a gate that their own wake opens, as they do in the core
  logic flags_clk;

  ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(flags_wake), .SE(1'b0), .GCLK(flags_clk));

  kept dut (.*);

  assign adv = !(stall_kept || stall_other);

  bit model_flag [LABELS];
  logic [LANES-1:0] expect_queue [$];
  int position_queue [$];
  int errors = 0;
  int taken = 0;
  int checked = 0;
  int extra_cycles = 0;
  int many_groups = 0;
  int advances = 0;

  function automatic logic [LANES-1:0] expected_fit(logic [LANES-1:0][LABEL_W-1:0] labels);
    logic [LANES-1:0] fit;
    for (int lane = 0; lane < LANES; lane++) begin
      fit[lane] = labels[lane] != SINK_LABEL && (labels[lane] == '0 || !model_flag[labels[lane]]);
    end
    return fit;
  endfunction

  function automatic int runs(logic [LANES-1:0][LABEL_W-1:0] labels);
    int count;
    count = 1;
    for (int lane = 1; lane < LANES; lane++) begin
      if (labels[lane] != labels[lane-1]) count++;
    end
    return count;
  endfunction

  task automatic random_group();
    int style;
    style = $urandom % 6;
    for (int lane = 0; lane < LANES; lane++) begin
      case (style)
        0: rb_labels[lane] = LABEL_W'($urandom);
        1: rb_labels[lane] = (lane > 0 && ($urandom % 3) != 0) ? rb_labels[lane-1] : LABEL_W'($urandom);
        2: rb_labels[lane] = ($urandom % 2) ? '0 : LABEL_W'($urandom % 8);
        3: rb_labels[lane] = ($urandom % 4 == 0) ? SINK_LABEL : LABEL_W'($urandom % 1024);
        4: rb_labels[lane] = LABEL_W'(lane + 1 + ($urandom % 2) * 1016);
        default: rb_labels[lane] = (lane < 4) ? LABEL_W'(5) : LABEL_W'($urandom % 1024);
      endcase
    end
  endtask

  task automatic write_flags(int density);
    @(posedge clk);
    #0.1;
    kf_clear = 1'b1;
    for (int label = 0; label < LABELS; label++) model_flag[label] = 1'b0;
    @(posedge clk);
    #0.1;
    kf_clear = 1'b0;
    for (int label = 1; label < LABELS - 1; label++) begin
      if (($urandom % 100) < density || label < 3) begin
        kf_we = 1'b1;
        kf_label = LABEL_W'(label);
        kf_flag = ($urandom % 2) != 0;
        model_flag[label] = kf_flag;
        @(posedge clk);
        #0.1;
        // an idle cycle now and then flushes a partly written row
        if (($urandom % 50) == 0) begin
          kf_we = 1'b0;
          @(posedge clk);
          #0.1;
        end
      end
    end
    kf_we = 1'b0;
  endtask

  // Count advances and check the output every time the next stage takes it
  always @(posedge clk) begin
    if (rst_sync_n && adv) begin
      advances++;
      if (out_valid) begin
        if (expect_queue.size() == 0) begin
          $display("ERROR: output without input");
          errors++;
        end else begin
          logic [LANES-1:0] want;
          int position;
          want = expect_queue.pop_front();
          position = position_queue.pop_front();
          if (fit_ok !== want) begin
            if (errors < 10) $display("ERROR: fit_ok %b want %b", fit_ok, want);
            errors++;
          end
          if (advances - position != 2) begin
            if (errors < 10) $display("ERROR: latency %0d advances", advances - position);
            errors++;
          end
          checked++;
        end
      end
    end
    if (rst_sync_n && stall_kept) extra_cycles++;
  end

  initial begin
    rst_sync_n = 1'b0;
    in_valid = 1'b0;
    rb_labels = '0;
    kf_clear = 1'b0;
    kf_we = 1'b0;
    kf_label = '0;
    kf_flag = 1'b0;
    stall_other = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 rst_sync_n = 1'b1;

    // after reset every flag is 0, so every label but the sink fits
    for (int round = 0; round < 4; round++) begin
      if (round > 0) write_flags(round == 3 ? 100 : 30);
      for (int cycle = 0; cycle < 20000; cycle++) begin
        @(negedge clk);
        if (adv && in_valid) begin
          expect_queue.push_back(expected_fit(rb_labels));
          position_queue.push_back(advances + 1);
          taken++;
          if (runs(rb_labels) > 4) many_groups++;
        end
        @(posedge clk);
        #0.1;
        stall_other = ($urandom % 100) < 15;
        if (!in_valid || adv_last) begin
          in_valid = ($urandom % 100) < 85;
          random_group();
        end
      end
      // drain
      in_valid = 1'b0;
      stall_other = 1'b0;
      repeat (6) @(posedge clk);
    end
    if (expect_queue.size() != 0) begin
      $display("ERROR: %0d groups never came out", expect_queue.size());
      errors++;
    end
    if (extra_cycles != many_groups) begin
      $display("ERROR: %0d stall_kept cycles for %0d groups with more than four runs", extra_cycles,
               many_groups);
      errors++;
    end
    $display("groups %0d checked %0d many-run groups %0d stall_kept cycles %0d", taken, checked,
             many_groups, extra_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // A source holds its group until an advance takes it
  bit adv_last;
  always @(negedge clk) adv_last <= adv;

endmodule
