// Unit bench for labeler and alt: plays nbhd and pass_ctrl, dumps every output
`timescale 1ns/1ps

module tb_labeler;
  import tw_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                  rst_sync_n;
  pass_cfg_t             cfg;
  logic                  pass_start;
  logic                  adv;
  logic                  lb_valid;
  grp_pos_t              lb_pos;
  fg_lane_t [LANES-1:0]  lb_lanes;
  logic                  map_valid;
  logic [MAP_W-1:0]      map_group;
  logic [3:0]            cl_valid;
  closure_t [3:0]        cl;
  logic [1:0]            mg_valid;
  merge_t [1:0]          mg;
  logic [COUNT_W-1:0]    sink_blocks;
  logic [LABEL_W-1:0]    labels_used;
  logic                  label_done;
  logic                  alt_overflow;
  logic                  sink_used;
  logic                  stall_label;
  logic [127:0]          bist_rdata;

  labeler dut (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .cfg          (cfg),
    .pass_start   (pass_start),
    .adv          (adv),
    .lb_valid     (lb_valid),
    .lb_pos       (lb_pos),
    .lb_lanes     (lb_lanes),
    .map_valid    (map_valid),
    .map_group    (map_group),
    .cl_valid     (cl_valid),
    .cl           (cl),
    .mg_valid     (mg_valid),
    .mg           (mg),
    .sink_blocks  (sink_blocks),
    .labels_used  (labels_used),
    .label_done   (label_done),
    .alt_overflow (alt_overflow),
    .sink_used    (sink_used),
    .stall_label  (stall_label),
    .bist_mode    (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (7'd0),
    .bist_wdata   (128'd0),
    .bist_rdata   (bist_rdata)
  );

  // Other units' stalls and nbhd bubbles
  int stall_percent = 0;
  int bubble_percent = 0;
  logic other_stall;

  assign adv = !(stall_label || other_stall);

  always @(posedge clk) begin
    other_stall <= rst_sync_n && ($urandom % 100) < stall_percent;
  end

  // Stimulus
  logic [103:0] groups [$];
  int           groups_per_row;
  int           rows;
  int           fed;
  logic         feeding;

  always @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      lb_valid <= 1'b0;
      fed <= 0;
    end else if (adv) begin
      if (feeding && fed < groups.size() && ($urandom % 100) >= bubble_percent) begin
        lb_valid <= 1'b1;
        lb_lanes <= groups[fed];
        lb_pos.gx <= GX_W'(fed % groups_per_row);
        lb_pos.y <= Y_W'(fed / groups_per_row);
        lb_pos.row_first <= fed % groups_per_row == 0;
        lb_pos.row_last <= fed % groups_per_row == groups_per_row - 1;
        lb_pos.frame_last <= fed == groups.size() - 1;
        lb_pos.flush <= 1'b0;
        fed <= fed + 1;
      end else begin
        lb_valid <= 1'b0;
      end
    end
  end

  // Output dump
  int dump;
  int issued = 0;
  int cycles = 0;
  int first_cycle = 0;

  always @(posedge clk) begin
    if (pass_start) begin
      issued <= 0;
    end else if (rst_sync_n) begin
      cycles <= cycles + 1;
      if (map_valid) begin
        if (issued == 0) begin
          first_cycle <= cycles;
        end
        $fdisplay(dump, "MAP %0d %h %0d", issued, map_group, cycles);
      end
      for (int k = 0; k < 2; k++) begin
        if (mg_valid[k]) begin
          $fdisplay(dump, "MG %0d %0d %0d", map_valid ? issued : issued - 1, mg[k].loser, mg[k].winner);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (cl_valid[k]) begin
          $fdisplay(dump, "CL %0d %0d %0d %0d %0d %0d %0d", map_valid ? issued : issued - 1,
                    cl[k].label, cl[k].count, cl[k].ressum, cl[k].xmin, cl[k].xmax, cl[k].y);
        end
      end
      if (map_valid) begin
        issued <= issued + 1;
      end
    end
  end

  // Sequence
  int stim;
  int width_m1;
  int height_m1;
  int pass_no;
  logic [103:0] word;
  string stim_name;
  string dump_name;
  int case_count;
  int timeout;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) stim_name = "stim.txt";
    if (!$value$plusargs("dump=%s", dump_name)) dump_name = "dump.txt";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("bubble=%d", bubble_percent));
    stim = $fopen(stim_name, "r");
    dump = $fopen(dump_name, "w");
    if (stim == 0 || dump == 0) begin
      $display("BENCH FAIL cannot open %s or %s", stim_name, dump_name);
      $finish;
    end

    rst_sync_n = 1'b0;
    pass_start = 1'b0;
    feeding = 1'b0;
    cfg = '0;
    repeat (5) @(posedge clk);
    rst_sync_n <= 1'b1;
    repeat (3) @(posedge clk);

    case_count = 0;
    forever begin
      void'($fscanf(stim, "%h %h %h", width_m1, height_m1, pass_no));
      if (pass_no == 0) break;
      groups_per_row = width_m1 / 8 + 1;
      rows = height_m1 + 1;
      groups.delete();
      for (int i = 0; i < groups_per_row * rows; i++) begin
        void'($fscanf(stim, "%h", word));
        groups.push_back(word);
      end

      $fdisplay(dump, "CASE %0d", case_count);
      cfg.pass <= 2'(pass_no);
      cfg.width_m1 <= 10'(width_m1);
      cfg.height_m1 <= 10'(height_m1);
      pass_start <= 1'b1;
      @(posedge clk);
      pass_start <= 1'b0;
      feeding <= 1'b1;

      timeout = 0;
      while (!label_done && timeout < 20 * groups_per_row * rows + 1000) begin
        @(posedge clk);
        timeout++;
      end
      if (!label_done) begin
        $display("BENCH FAIL case %0d: no label_done", case_count);
      end
      $fdisplay(dump, "END %0d %0d %0d %0d %0d", labels_used, sink_blocks, sink_used, alt_overflow,
                cycles - first_cycle);
      feeding <= 1'b0;
      repeat (4) @(posedge clk);
      case_count++;
    end
    $fclose(dump);
    $display("BENCH DONE %0d cases", case_count);
    $finish;
  end

endmodule
