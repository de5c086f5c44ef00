// Unit bench for stats; the bench plays the labeller and map_out
`timescale 1ns/1ps

module stats_tb;
  import tw_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_sync_n;
  pass_cfg_t cfg;
  logic pass_start;
  logic [3:0] cl_valid;
  closure_t [3:0] cl;
  logic [1:0] mg_valid;
  merge_t [1:0] mg;
  logic [COUNT_W-1:0] sink_blocks;
  logic [LABEL_W-1:0] labels_used;
  logic label_done;
  logic alt_overflow;
  logic sink_used;
  logic rb_mismatch;
  logic stall_stats;
  logic rec_valid;
  logic [MAP_W-1:0] rec_data;
  logic rec_last;
  logic rec_ready;
  logic kf_clear;
  logic kf_we;
  logic [LABEL_W-1:0] kf_label;
  logic kf_flag;
  logic [LABEL_W-1:0] kept_count;
  logic stats_done;
  logic [3:0][127:0] bist_rdata;

  stats dut (
    .clk(clk), .rst_sync_n(rst_sync_n), .cfg(cfg), .pass_start(pass_start),
    .cl_valid(cl_valid), .cl(cl), .mg_valid(mg_valid), .mg(mg),
    .sink_blocks(sink_blocks), .labels_used(labels_used), .label_done(label_done),
    .alt_overflow(alt_overflow), .sink_used(sink_used), .rb_mismatch(rb_mismatch),
    .stall_stats(stall_stats),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_last(rec_last), .rec_ready(rec_ready),
    .kf_clear(kf_clear), .kf_we(kf_we), .kf_label(kf_label), .kf_flag(kf_flag),
    .kept_count(kept_count), .stats_done(stats_done),
    .bist_mode(1'b0), .bist_ce('0), .bist_we('0), .bist_addr('0), .bist_wdata('0),
    .bist_rdata(bist_rdata)
  );

  // Case data
  int fd;
  int cases;
  int errors = 0;
  int group_ncl[$];
  int group_nmg[$];
  int cl_data[$];
  int mg_data[$];
  int expect_rec[$];

  int labels;
  int min_size;
  int sink_count;
  int flags;
  int pass_no;
  int rdy_low;
  int stall_pct;
  int groups;
  int expect_kept;

  function automatic int get();
    int value;
    int code;
    code = $fscanf(fd, "%d", value);
    if (code != 1) begin
      $display("ERROR: case file ends early");
      $finish;
    end
    return value;
  endfunction

  // Monitor state
  int rec_index;
  int kf_index;
  int kf_clears;
  bit trailer_seen;
  bit done_seen;
  longint cycle = 0;
  longint first_issue;
  longint last_issue;
  longint done_cycle;
  longint finish_cycle;
  int stall_cycles;

  task automatic check_record(logic [MAP_W-1:0] data);
    int base;
    logic [MAP_W-1:0] want;
    base = rec_index * 10;
    want = '0;
    want[9:0] = expect_rec[base];
    want[19:10] = expect_rec[base+1];
    want[20] = expect_rec[base+2][0];
    want[21] = expect_rec[base+3][0];
    want[42:22] = expect_rec[base+4];
    want[70:43] = expect_rec[base+5];
    want[80:71] = expect_rec[base+6];
    want[90:81] = expect_rec[base+7];
    want[100:91] = expect_rec[base+8];
    want[110:101] = expect_rec[base+9];
    if (rec_index >= labels) begin
      $display("ERROR: extra record %h", data);
      errors++;
    end else if (data !== want) begin
      if (errors < 20) begin
        $display("ERROR: record %0d got label %0d root %0d kept %0d root? %0d count %0d ressum %0d box %0d %0d %0d %0d",
                 rec_index, data[9:0], data[19:10], data[20], data[21], data[42:22], data[70:43],
                 data[80:71], data[90:81], data[100:91], data[110:101]);
        $display("       want label %0d root %0d kept %0d root? %0d count %0d ressum %0d box %0d %0d %0d %0d",
                 want[9:0], want[19:10], want[20], want[21], want[42:22], want[70:43],
                 want[80:71], want[90:81], want[100:91], want[110:101]);
      end
      errors++;
    end
    rec_index++;
  endtask

  task automatic check_trailer(logic [MAP_W-1:0] data);
    logic [MAP_W-1:0] want;
    want = '0;
    want[9:0] = labels;
    want[19:10] = expect_kept;
    want[40:20] = sink_count;
    want[43:41] = flags[2:0];
    want[45:44] = pass_no;
    if (data !== want) begin
      $display("ERROR: trailer %h, want %h", data, want);
      errors++;
    end
    if (rec_index != labels) begin
      $display("ERROR: trailer after %0d records, want %0d", rec_index, labels);
      errors++;
    end
    trailer_seen = 1'b1;
  endtask

  // Labeller model
  int next_group;
  int cl_pointer;
  int mg_pointer;
  int merges_left;
  bit extra_closure;
  closure_t held_closure;
  bit stall_label;
  bit stall_other;
  bit running;
  bit done_sent;
  bit adv_seen;

  // A fifth closure of a group is the labeller's carried run that found no free slot. It
  // goes out alone in slot 0 in the extra cycle that follows, whatever the stall says.
  task automatic issue_closure(int slot);
    closure_t item;
    item.label = LABEL_W'(cl_data[cl_pointer]);
    item.count = 11'(cl_data[cl_pointer+1]);
    item.ressum = 18'(cl_data[cl_pointer+2]);
    item.xmin = 10'(cl_data[cl_pointer+3]);
    item.xmax = 10'(cl_data[cl_pointer+4]);
    item.y = 10'(cl_data[cl_pointer+5]);
    cl_pointer += 6;
    if (slot < 4) begin
      cl_valid[slot] = 1'b1;
      cl[slot] = item;
    end else begin
      held_closure = item;
      extra_closure = 1'b1;
    end
  endtask

  task automatic issue_merges(int count);
    for (int k = 0; k < 2; k++) begin
      if (k < count) begin
        mg_valid[k] = 1'b1;
        mg[k].loser = mg_data[mg_pointer];
        mg[k].winner = mg_data[mg_pointer+1];
        mg_pointer += 2;
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("ERROR: no +cases=FILE");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      $finish;
    end

    rst_sync_n = 1'b0;
    pass_start = 1'b0;
    cl_valid = '0;
    mg_valid = '0;
    cl = '0;
    mg = '0;
    label_done = 1'b0;
    rec_ready = 1'b0;
    cfg = '0;
    sink_blocks = '0;
    labels_used = '0;
    alt_overflow = 1'b0;
    sink_used = 1'b0;
    rb_mismatch = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_sync_n = 1'b1;

    cases = get();
    for (int c = 0; c < cases; c++) begin
      labels = get();
      min_size = get();
      sink_count = get();
      flags = get();
      pass_no = get();
      rdy_low = get();
      stall_pct = get();
      groups = get();
      expect_kept = get();
      group_ncl.delete();
      group_nmg.delete();
      cl_data.delete();
      mg_data.delete();
      expect_rec.delete();
      for (int g = 0; g < groups; g++) begin
        int ncl;
        int nmg;
        ncl = get();
        nmg = get();
        group_ncl.push_back(ncl);
        group_nmg.push_back(nmg);
        for (int k = 0; k < ncl * 6; k++) cl_data.push_back(get());
        for (int k = 0; k < nmg * 2; k++) mg_data.push_back(get());
      end
      for (int k = 0; k < labels * 10; k++) expect_rec.push_back(get());

      // pass start
      @(posedge clk);
      #0.1;
      cfg = '0;
      cfg.pass = 2'(pass_no);
      cfg.min_size = COUNT_W'(min_size);
      sink_blocks = COUNT_W'(sink_count);
      labels_used = LABEL_W'(labels);
      alt_overflow = flags[0];
      sink_used = flags[1];
      rb_mismatch = flags[2];
      pass_start = 1'b1;
      @(posedge clk);
      #0.1;
      pass_start = 1'b0;

      rec_index = 0;
      kf_index = 0;
      kf_clears = 0;
      trailer_seen = 1'b0;
      done_seen = 1'b0;
      next_group = 0;
      cl_pointer = 0;
      mg_pointer = 0;
      merges_left = 0;
      extra_closure = 1'b0;
      stall_label = 1'b0;
      stall_other = 1'b0;
      running = 1'b1;
      done_sent = 1'b0;
      first_issue = -1;
      last_issue = 0;
      stall_cycles = 0;

      while (!done_seen) begin
        @(negedge clk);
        adv_seen = !(stall_stats || stall_label || stall_other);
        if (rec_valid && rec_ready) begin
          if (rec_last) begin
            check_trailer(rec_data);
          end else begin
            check_record(rec_data);
          end
        end
        if (kf_clear) begin
          kf_clears++;
          if (kf_index != 0) begin
            $display("ERROR: kf_clear after flag writes");
            errors++;
          end
        end
        if (kf_we) begin
          int want_flag;
          want_flag = (kf_index < labels) ? expect_rec[kf_index * 10 + 2] : -1;
          if (kf_label != LABEL_W'(kf_index + 1) || kf_flag != want_flag[0] || kf_clears != 1) begin
            $display("ERROR: kf write %0d label %0d flag %0d, want label %0d flag %0d", kf_index,
                     kf_label, kf_flag, kf_index + 1, want_flag);
            errors++;
          end
          kf_index++;
        end
        if (stats_done) begin
          done_seen = 1'b1;
          finish_cycle = cycle;
          if (!trailer_seen || kept_count != LABEL_W'(expect_kept) || kf_index != labels
              || kf_clears != 1) begin
            $display("ERROR: stats_done with trailer %0d kept_count %0d (want %0d) flags %0d",
                     trailer_seen, kept_count, expect_kept, kf_index);
            errors++;
          end
        end
        if (stall_stats && running && next_group < groups) begin
          stall_cycles++;
        end

        @(posedge clk);
        cycle++;
        if (cycle > 64'd3000000 + longint'(c) * 64'd3000000) begin
          $display("ERROR: case %0d timed out (group %0d of %0d, records %0d)", c, next_group,
                   groups, rec_index);
          $finish;
        end
        #0.1;
        cl_valid = '0;
        mg_valid = '0;
        label_done = 1'b0;
        rec_ready = ($urandom % 100) >= rdy_low;
        stall_other = ($urandom % 100) < stall_pct;
        if (merges_left > 0 || extra_closure) begin
          if (extra_closure) begin
            cl_valid[0] = 1'b1;
            cl[0] = held_closure;
            extra_closure = 1'b0;
          end
          issue_merges(merges_left);
          merges_left -= (merges_left > 2) ? 2 : merges_left;
          stall_label = merges_left > 0;
        end else if (adv_seen && running) begin
          if (next_group < groups) begin
            if (first_issue < 0) first_issue = cycle;
            last_issue = cycle;
            for (int k = 0; k < group_ncl[next_group]; k++) begin
              issue_closure(k);
            end
            issue_merges(group_nmg[next_group]);
            merges_left = (group_nmg[next_group] > 2) ? group_nmg[next_group] - 2 : 0;
            stall_label = merges_left > 0 || extra_closure;
            next_group++;
          end else if (!done_sent) begin
            label_done = 1'b1;
            done_sent = 1'b1;
            done_cycle = cycle;
            running = 1'b0;
          end
        end
      end
      $display("CASE %0d labels %0d groups %0d issue_cycles %0d stall_cycles %0d resolve_cycles %0d per_label %0.2f errors %0d",
               c, labels, groups, last_issue - first_issue + 1, stall_cycles,
               finish_cycle - done_cycle,
               (labels > 0) ? real'(finish_cycle - done_cycle) / real'(labels) : 0.0, errors);
      repeat ($urandom % 5) @(posedge clk);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
