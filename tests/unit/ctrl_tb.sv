// Unit bench for ring_node and pass_ctrl with stand-in units on the gated clocks
`timescale 1ns/1ps

module ctrl_tb;
  import tw_pkg::*;

  localparam int CFG_W = $bits(model_t) + $bits(pass_cfg_t);

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real ring_phase;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ring_phase = 0.1 + ($urandom_range(0, 9700) / 1000.0);
    $display("seed %0d ring phase %0.3f ns", seed, ring_phase);
  end

  always #0.5 clk = ~clk;

  initial begin
    #(ring_phase);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Resets
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_sync_n;

  tw_reset_sync u_core_reset (.clk(clk), .arst_n(rst_n), .rst_sync_n(rst_sync_n));

  // Ring ports
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [7:0] ring_out_data;

  // Crossing
  logic cmd_req;
  logic [CFG_W-1:0] cmd_cfg;
  logic cmd_ack;
  logic cmd_aborted;

  // Core side
  pass_cfg_t cfg;
  model_t model;
  logic pass_start;
  logic pass_active;
  logic pass_over;
  logic adv;
  logic stall_kept = 1'b0;
  logic stall_label = 1'b0;
  logic stall_stats = 1'b0;
  logic stall_map = 1'b0;
  logic label_done;
  logic sums_valid;
  model_t result;
  logic result_valid;
  logic stats_done;
  logic trailer_done;
  logic mdl_done;
  logic vec_valid = 1'b0;
  logic vec_valid_seen;
  logic rdb_valid_seen = 1'b0;
  logic vec_ready;
  logic rdb_ready = 1'b0;
  logic map_valid;
  logic map_ready = 1'b1;
  logic map_last;
  logic mdl_valid;
  logic mdl_ready = 1'b1;
  logic bist_en = 1'b0;
  logic bist_sync;
  logic bist_done;
  logic root_en;
  logic front_en;
  logic nbhd_en;
  logic label_en;
  logic stats_en;
  logic solver_en;
  logic out_en;
  logic mbist_en;

  ring_node u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .test_mode(1'b0),
    .ring_in_valid(ring_in_valid), .ring_in_ready(ring_in_ready), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_ready(ring_out_ready), .ring_out_data(ring_out_data),
    .cmd_req(cmd_req), .cmd_cfg(cmd_cfg), .cmd_ack(cmd_ack), .cmd_aborted(cmd_aborted)
  );

  logic root_clk;
  logic front_clk;
  logic nbhd_clk;
  logic label_clk;
  logic stats_clk;
  logic solver_clk;
  logic out_clk;
  logic mbist_clk;

  tw_clock_gate u_root_gate (.clk(clk), .en(root_en), .test_en(1'b0), .gclk(root_clk));
  tw_clock_gate u_front_gate (.clk(root_clk), .en(front_en), .test_en(1'b0), .gclk(front_clk));
  tw_clock_gate u_nbhd_gate (.clk(root_clk), .en(nbhd_en), .test_en(1'b0), .gclk(nbhd_clk));
  tw_clock_gate u_label_gate (.clk(root_clk), .en(label_en), .test_en(1'b0), .gclk(label_clk));
  tw_clock_gate u_stats_gate (.clk(root_clk), .en(stats_en), .test_en(1'b0), .gclk(stats_clk));
  tw_clock_gate u_solver_gate (.clk(root_clk), .en(solver_en), .test_en(1'b0), .gclk(solver_clk));
  tw_clock_gate u_out_gate (.clk(root_clk), .en(out_en), .test_en(1'b0), .gclk(out_clk));
  tw_clock_gate u_mbist_gate (.clk(root_clk), .en(mbist_en), .test_en(1'b0), .gclk(mbist_clk));

  tw_sync #(.RESET_VALUE(1'b0)) u_bist_sync (
    .clk(clk), .rst_n(rst_sync_n), .d(bist_en), .q(bist_sync)
  );

  pass_ctrl u_ctrl (
    .clk(clk), .root_clk(root_clk), .rst_sync_n(rst_sync_n), .test_mode(1'b0), .bist_en(bist_sync),
    .bist_done(bist_done),
    .cmd_req(cmd_req), .cmd_cfg(cmd_cfg), .cmd_ack(cmd_ack), .cmd_aborted(cmd_aborted),
    .cfg(cfg), .model(model), .pass_start(pass_start), .pass_active(pass_active), .pass_over(pass_over),
    .adv(adv),
    .stall_kept(stall_kept), .stall_label(stall_label), .stall_stats(stall_stats), .stall_map(stall_map),
    .label_done(label_done), .sums_valid(sums_valid), .result(result),
    .stats_done(stats_done), .trailer_done(trailer_done), .mdl_done(mdl_done),
    .vec_valid_seen(vec_valid_seen), .rdb_valid_seen(rdb_valid_seen), .vec_ready(vec_ready),
    .rdb_ready(rdb_ready), .map_valid(map_valid), .mdl_valid(mdl_valid),
    .root_en(root_en), .front_en(front_en), .nbhd_en(nbhd_en), .label_en(label_en),
    .stats_en(stats_en), .solver_en(solver_en), .out_en(out_en), .mbist_en(mbist_en)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // Stand-in units
  // Each counts the reset edges and pass_start edges that reach it through its own gate,
  // so a gate that misses either shows up as a count mismatch or a pass that never ends.
  int pass_cycles = 120;
  int front_count;
  int label_count;
  int stats_count;
  int solver_count;
  logic front_busy;
  logic label_busy;
  logic stats_wait;
  logic stats_busy;
  logic solver_busy;
  logic solver_finished;
  int input_groups;
  int reset_edges[8];
  int start_edges[8];
  int root_start_edges;
  int free_transfers;
  int front_transfers;

  always @(posedge front_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= pass_active && front_busy && input_groups > 0 && cfg.pass == 2'd1;
    end
  end

  always @(posedge front_clk) begin
    if (!rst_sync_n) begin
      front_busy <= 1'b0;
      sums_valid <= 1'b0;
      reset_edges[0] <= reset_edges[0] + 1;
    end else if (pass_start) begin
      front_busy <= 1'b1;
      front_count <= pass_cycles;
      sums_valid <= 1'b0;
      input_groups <= 8;
      start_edges[0] <= start_edges[0] + 1;
    end else if (!pass_active) begin
      front_busy <= 1'b0;
    end else if (front_busy) begin
      if (vec_valid && vec_ready) begin
        input_groups <= input_groups - 1;
      end
      if (front_count == 0) begin
        front_busy <= 1'b0;
        sums_valid <= 1'b1;
      end else begin
        front_count <= front_count - 1;
      end
    end
  end

  always @(posedge front_clk) begin
    if (vec_valid && vec_ready) begin
      front_transfers <= front_transfers + 1;
    end
  end

  always @(posedge label_clk) begin
    if (!rst_sync_n) begin
      label_busy <= 1'b0;
      label_done <= 1'b0;
      reset_edges[1] <= reset_edges[1] + 1;
    end else if (pass_start) begin
      label_busy <= 1'b1;
      label_count <= pass_cycles + 10;
      label_done <= 1'b0;
      start_edges[1] <= start_edges[1] + 1;
    end else begin
      label_done <= 1'b0;
      if (!pass_active) begin
        label_busy <= 1'b0;
      end else if (label_busy) begin
        if (label_count == 0) begin
          label_busy <= 1'b0;
          label_done <= 1'b1;
        end else begin
          label_count <= label_count - 1;
        end
      end
    end
  end

  always @(posedge nbhd_clk) begin
    if (!rst_sync_n) begin
      reset_edges[2] <= reset_edges[2] + 1;
    end else if (pass_start) begin
      start_edges[2] <= start_edges[2] + 1;
    end
  end

  always @(posedge stats_clk) begin
    if (!rst_sync_n) begin
      stats_wait <= 1'b0;
      stats_busy <= 1'b0;
      stats_done <= 1'b0;
      reset_edges[3] <= reset_edges[3] + 1;
    end else if (pass_start) begin
      stats_wait <= 1'b1;
      stats_busy <= 1'b0;
      stats_done <= 1'b0;
      start_edges[3] <= start_edges[3] + 1;
    end else begin
      stats_done <= 1'b0;
      if (!pass_active) begin
        stats_wait <= 1'b0;
        stats_busy <= 1'b0;
      end else if (stats_wait && label_done) begin
        stats_wait <= 1'b0;
        stats_busy <= 1'b1;
        stats_count <= $urandom_range(0, 60);
      end else if (stats_busy) begin
        if (stats_count == 0) begin
          stats_busy <= 1'b0;
          stats_done <= 1'b1;
        end else begin
          stats_count <= stats_count - 1;
        end
      end
    end
  end

  // The solver's result is the model it was given plus a pass-dependent step. Like the
  // solver, it stays valid until the next pass_start.
  always @(posedge solver_clk) begin
    if (!rst_sync_n) begin
      solver_busy <= 1'b0;
      solver_finished <= 1'b0;
      result_valid <= 1'b0;
      reset_edges[4] <= reset_edges[4] + 1;
    end else if (pass_start) begin
      solver_busy <= 1'b0;
      solver_finished <= 1'b0;
      result_valid <= 1'b0;
      start_edges[4] <= start_edges[4] + 1;
    end else begin
      if (!pass_active) begin
        solver_busy <= 1'b0;
      end else if (sums_valid && !solver_busy && !solver_finished) begin
        solver_busy <= 1'b1;
        solver_count <= 20;
      end else if (solver_busy) begin
        if (solver_count == 0) begin
          solver_busy <= 1'b0;
          solver_finished <= 1'b1;
          result_valid <= 1'b1;
          result.a0 <= model.a0 + 24'd3;
          result.a1 <= model.a1 - 24'd5;
          result.a2 <= model.a2 + 24'(cfg.pass);
          result.a3 <= model.a3 ^ 24'h00F0F0;
          result.a4 <= model.a4 + 24'd1;
          result.a5 <= ~model.a5;
        end else begin
          solver_count <= solver_count - 1;
        end
      end
    end
  end

  // Output stand-ins
  // As in map_out and mdl_out, the trailer goes on offer when stats has finished, the result
  // once both it and the statistics are there, and only during a pass. A transfer on offer
  // when the pass ends stays until it is accepted.
  logic mdl_stats_seen;
  logic mdl_sent;
  logic mdl_send;
  model_t mdl_result;

  assign mdl_send = pass_active && result_valid && mdl_stats_seen && !mdl_sent && !mdl_valid;

  always @(posedge out_clk) begin
    if (!rst_sync_n || pass_start) begin
      mdl_stats_seen <= 1'b0;
      mdl_sent <= 1'b0;
    end else begin
      if (stats_done) mdl_stats_seen <= 1'b1;
      if (mdl_send) mdl_sent <= 1'b1;
    end
    if (mdl_send) mdl_result <= result;
  end

  always @(posedge out_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mdl_valid <= 1'b0;
    end else if (mdl_send) begin
      mdl_valid <= 1'b1;
    end else if (mdl_valid && mdl_ready) begin
      mdl_valid <= 1'b0;
    end
  end

  always @(posedge out_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      map_valid <= 1'b0;
      map_last <= 1'b0;
    end else if (pass_active && stats_done && (!map_valid || map_ready)) begin
      map_valid <= 1'b1;
      map_last <= 1'b1;
    end else if (map_valid && map_ready) begin
      map_valid <= 1'b0;
    end
  end

  always @(posedge out_clk) begin
    if (!rst_sync_n) begin
      mdl_done <= 1'b0;
      trailer_done <= 1'b0;
      reset_edges[5] <= reset_edges[5] + 1;
    end else begin
      mdl_done <= mdl_valid && mdl_ready;
      trailer_done <= map_valid && map_ready && map_last;
      if (pass_start) begin
        start_edges[5] <= start_edges[5] + 1;
      end
    end
  end

  // The mbist stand-in acts on the synchronized bist_en through two registers, so it needs
  // two clock edges after that falls to leave BIST.
  int bist_count;
  logic bist_request;
  logic bist_run;

  always @(posedge mbist_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_done <= 1'b0;
    end else if (!bist_run) begin
      bist_done <= 1'b0;
    end else if (bist_count == 30) begin
      bist_done <= 1'b1;
    end
  end

  always @(posedge mbist_clk) begin
    if (!rst_sync_n) begin
      bist_request <= 1'b0;
      bist_run <= 1'b0;
      bist_count <= 0;
      reset_edges[6] <= reset_edges[6] + 1;
    end else begin
      bist_request <= bist_sync;
      bist_run <= bist_request;
      if (!bist_run) begin
        bist_count <= 0;
      end else if (bist_count < 30) begin
        bist_count <= bist_count + 1;
      end
    end
  end

  always @(posedge root_clk) begin
    if (!rst_sync_n) begin
      reset_edges[7] <= reset_edges[7] + 1;
    end else if (pass_start) begin
      root_start_edges <= root_start_edges + 1;
    end
  end

  // Stream source, the always-on valid flop and the sinks
  int offered_groups;
  bit map_hold = 1'b0;
  bit mdl_hold = 1'b0;
  bit map_slow = 1'b0;

  always @(posedge clk) begin
    vec_valid_seen <= vec_valid;
    if (vec_valid && vec_ready) begin
      free_transfers <= free_transfers + 1;
    end
    if (!rst_sync_n) begin
      vec_valid <= 1'b0;
      offered_groups <= 0;
    end else if (pass_start && cfg.pass == 2'd1) begin
      offered_groups <= 8;
    end else if (vec_valid && vec_ready) begin
      vec_valid <= 1'b0;
      offered_groups <= offered_groups - 1;
    end else if (!vec_valid && offered_groups > 0) begin
      vec_valid <= ($urandom_range(0, 3) == 0);
    end
    stall_kept <= ($urandom_range(0, 15) == 0);
    stall_label <= ($urandom_range(0, 15) == 0);
    stall_stats <= ($urandom_range(0, 15) == 0);
    stall_map <= ($urandom_range(0, 15) == 0);
    mdl_ready <= !mdl_hold && ($urandom_range(0, 2) != 0);
    map_ready <= !map_hold && (map_slow ? ($urandom_range(0, 7) == 0) : ($urandom_range(0, 2) != 0));
  end

  // In about one pass of three the map sink is slow, so the result is often accepted first
  always @(posedge pass_start) map_slow = ($urandom_range(0, 2) == 0);

  // Continuous checks
  always @(posedge clk) begin
    if (adv !== !(stall_kept || stall_label || stall_stats || stall_map)) begin
      fail("adv differs from the stall flops");
    end
  end

  // A ready that is high must see the next edge on the root and front clocks
  logic ready_before_edge;
  logic root_edge_seen;
  logic front_edge_seen;

  always @(posedge clk) begin
    ready_before_edge <= vec_ready;
  end

  always @(posedge root_clk) root_edge_seen = 1'b1;
  always @(posedge front_clk) front_edge_seen = 1'b1;

  always @(negedge clk) begin
    if (ready_before_edge === 1'b1 && !(root_edge_seen && front_edge_seen)) begin
      fail("vec_ready was high at an edge that the root or front gate blocked");
    end
    root_edge_seen = 1'b0;
    front_edge_seen = 1'b0;
  end

  // A ring offer that is high must see the next edge on the packet clock
  logic ring_offer_before_edge;
  logic packet_edge_seen;
  int ring_edges = 0;
  int ring_root_edges = 0;

  always @(posedge ring_clk) begin
    ring_offer_before_edge <= ring_in_ready || ring_out_valid;
    ring_edges++;
  end

  always @(posedge u_ring.root_clk) ring_root_edges++;
  always @(posedge u_ring.packet_clk) packet_edge_seen = 1'b1;

  always @(negedge ring_clk) begin
    if (ring_offer_before_edge === 1'b1 && !packet_edge_seen) begin
      fail("a ring offer was high at an edge that the ring gates blocked");
    end
    packet_edge_seen = 1'b0;
  end

  // Ring host
  logic in_transfer;
  logic out_transfer;
  byte unsigned received[$];
  int ring_epoch = 0;

  always @(posedge ring_clk) begin
    in_transfer <= ring_in_valid && ring_in_ready;
    out_transfer <= ring_out_valid && ring_out_ready;
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_data);
    end
  end

  always @(negedge ring_rst_n) ring_epoch++;

  bit trace_ring;
  initial trace_ring = $test$plusargs("trace");

  always @(posedge ring_clk) begin
    if (trace_ring && ring_in_valid && ring_in_ready) $display("%0.3f in  %h", $realtime, ring_in_data);
    if (trace_ring && ring_out_valid && ring_out_ready) $display("%0.3f out %h", $realtime, ring_out_data);
  end

  logic ring_out_random = 1'b1;

  always @(posedge ring_clk) begin
    ring_out_ready <= ring_out_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  int request_rises = 0;

  always @(posedge cmd_req) request_rises++;

  bit send_gaps = 1'b1;

  // Sends six bytes; gives up when a ring reset hits
  task automatic send_packet(input logic [47:0] packet, output bit sent);
    int epoch;
    epoch = ring_epoch;
    sent = 1'b0;
    @(posedge ring_clk);
    #0.2;
    for (int index = 0; index < 6; index++) begin
      if (send_gaps) begin
        repeat ($urandom_range(0, 1)) @(posedge ring_clk);
        #0.2;
      end
      ring_in_valid = 1'b1;
      ring_in_data = packet[8*index +: 8];
      if (trace_ring) $display("%0.3f offer %h", $realtime, ring_in_data);
      do begin
        @(posedge ring_clk);
        #0.2;
      end while (!in_transfer && epoch == ring_epoch);
      ring_in_valid = 1'b0;
      if (epoch != ring_epoch) begin
        return;
      end
    end
    sent = 1'b1;
  endtask

  task automatic receive_packet(output logic [47:0] packet, output bit got);
    int epoch;
    int waited;
    epoch = ring_epoch;
    waited = 0;
    got = 1'b0;
    packet = '0;
    while (received.size() < 6) begin
      @(posedge ring_clk);
      #0.3;
      waited++;
      if (epoch != ring_epoch || waited > 200) begin
        return;
      end
    end
    for (int index = 0; index < 6; index++) begin
      packet[8*index +: 8] = received.pop_front();
    end
    got = 1'b1;
  endtask

  function automatic logic [47:0] make_packet(input logic [1:0] op, input logic [5:0] node,
                                              input logic [7:0] address, input logic [31:0] data);
    return {data, address, op, node};
  endfunction

  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] answer);
    logic [47:0] response;
    bit sent;
    bit got;
    send_packet(make_packet(op, 6'd0, address, data), sent);
    receive_packet(response, got);
    answer = response[47:16];
    if (!sent || !got) begin
      fail($sformatf("access to 0x%02h got no answer", address));
    end else if (response[15:0] != {address, 2'd2, 6'd0}) begin
      fail($sformatf("answer header %h for address 0x%02h", response[15:0], address));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] answer;
    access(2'd1, address, data, answer);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] answer;
    access(2'd0, address, 32'h0, answer);
    if (answer !== expected) begin
      fail($sformatf("register 0x%02h read %h, expected %h", address, answer, expected));
    end
  endtask

  // Written configuration, as the core should receive it
  logic [9:0] frame_width_m1;
  logic [9:0] frame_height_m1;
  logic [23:0] thresholds;
  logic [20:0] size_limit;
  logic [5:0][23:0] seed_params;

  task automatic write_configuration();
    frame_width_m1 = 10'($urandom);
    frame_height_m1 = 10'($urandom);
    thresholds = 24'($urandom);
    size_limit = 21'($urandom);
    write_register(8'h03, {6'd0, frame_height_m1, 6'd0, frame_width_m1});
    write_register(8'h04, {8'd0, thresholds});
    write_register(8'h05, {11'd0, size_limit});
    for (int param = 0; param < 6; param++) begin
      seed_params[param] = 24'($urandom);
      write_register(8'h08 + 8'(param), {8'($urandom), seed_params[param]});
    end
  endtask

  task automatic check_configuration();
    check_register(8'h03, {6'd0, frame_height_m1, 6'd0, frame_width_m1});
    check_register(8'h04, {8'd0, thresholds});
    check_register(8'h05, {11'd0, size_limit});
    for (int param = 0; param < 6; param++) begin
      check_register(8'h08 + 8'(param), {8'd0, seed_params[param]});
    end
  endtask

  // Pass starts, and what the core latched at each
  int pass_starts = 0;
  model_t held_model = '0;
  logic [1:0] command_pass;

  always @(negedge rst_sync_n) held_model = '0;

  // Pass ends
  // A pass is over once its trailer and its result have been accepted at the ports. The
  // core then holds the result that the pass sent and raises pass_over for one cycle. An
  // abandon changes neither, and a pass starts only with both ports idle.
  int completed_passes = 0;
  int abandoned_passes = 0;
  int over_cycles = 0;
  int early_results = 0;
  bit trailer_taken = 1'b0;
  bit result_taken = 1'b0;

  always @(posedge clk) begin
    bit active_before;
    bit bist_before;
    bit reset_before;
    bit offer_before;
    bit trailer_before;
    bit result_before;
    bit completed;
    model_t model_before;
    active_before = pass_active;
    bist_before = bist_sync;
    reset_before = !rst_sync_n;
    offer_before = map_valid || mdl_valid;
    model_before = model;
    trailer_before = trailer_taken;
    result_before = result_taken;
    if (!pass_active) begin
      trailer_taken = 1'b0;
      result_taken = 1'b0;
    end else begin
      if (map_valid && map_ready && map_last) trailer_taken = 1'b1;
      if (mdl_valid && mdl_ready) begin
        result_taken = 1'b1;
        if (!trailer_before) early_results++;
      end
    end
    #0.1;
    completed = !reset_before && active_before && !pass_active && !bist_before;
    if (!reset_before) begin
      if (completed) begin
        completed_passes++;
        if (!(trailer_before && result_before)) begin
          fail($sformatf("pass ended with trailer accepted %0d and result accepted %0d", trailer_before,
                         result_before));
        end
        if (model !== mdl_result) begin
          fail($sformatf("completed pass holds model %h, it sent %h", model, mdl_result));
        end
        held_model = mdl_result;
      end else if (active_before && !pass_active) begin
        abandoned_passes++;
      end
      if (pass_over !== completed) begin
        fail($sformatf("pass_over %b on an edge that %s a pass", pass_over,
                       completed ? "completed" : "did not complete"));
      end
      if (model !== model_before && !completed && !(!active_before && pass_active && cfg.pass == 2'd1)) begin
        fail($sformatf("held model changed from %h to %h outside a pass end or a pass 1 start",
                       model_before, model));
      end
      if (!active_before && pass_active && offer_before) begin
        fail("pass started while a transfer was on offer");
      end
    end
    if (pass_over === 1'b1) over_cycles++;
  end

  // A request that is already high when the core leaves reset must never start a pass
  logic stale_request = 1'b0;

  always @(posedge rst_sync_n) stale_request = (cmd_req === 1'b1);
  always @(negedge cmd_req) stale_request = 1'b0;

  always @(posedge pass_start) begin
    if (stale_request) fail("a request found high after core reset was executed");
  end

  always @(posedge pass_start) begin
    model_t expected;
    pass_starts++;
    #0.1;
    expected = (cfg.pass == 2'd1) ? model_t'(seed_params) : held_model;
    if (cfg.pass !== command_pass || cfg.width_m1 !== frame_width_m1 || cfg.height_m1 !== frame_height_m1
        || {cfg.conf_min, cfg.strong_thr, cfg.weak_thr} !== thresholds || cfg.min_size !== size_limit) begin
      fail("configuration latched at pass start differs from the one written");
    end
    if (model !== expected) begin
      fail($sformatf("pass %0d started with model %h, expected %h", cfg.pass, model, expected));
    end
  end

  task automatic wait_idle(input int limit_ns, input string what);
    int waited;
    logic [31:0] status;
    waited = 0;
    forever begin
      while (pass_active !== 1'b0 && waited < limit_ns) begin
        #10;
        waited += 10;
      end
      access(2'd0, 8'h02, 32'h0, status);
      waited += 100;
      if ((!status[0] && pass_active === 1'b0) || waited >= limit_ns) break;
    end
    if (status[0] || pass_active !== 1'b0) begin
      fail($sformatf("%s: still busy after %0d ns (status %h)", what, limit_ns, status));
      $display("  front %0d/%0d label %0d/%0d stats %0d %0d solver %0d %0d seen l%0d s%0d t%0d m%0d sums %0d",
               front_busy, front_count, label_busy, label_count, stats_wait, stats_busy, solver_busy,
               solver_finished, u_ctrl.label_seen, u_ctrl.stats_seen, u_ctrl.trailer_seen, u_ctrl.mdl_seen,
               sums_valid);
      $display("  map_valid %0d mdl_valid %0d", map_valid, mdl_valid);
    end
  endtask

  task automatic run_command(input logic [1:0] pass_number);
    logic [31:0] answer;
    int earlier;
    earlier = pass_starts;
    command_pass = pass_number;
    access(2'd1, 8'h01, {30'd0, pass_number}, answer);
    if (answer !== 32'd0) begin
      fail($sformatf("accepted command answered %h", answer));
    end
    wait_idle(20000, "command");
    if (pass_starts != earlier + 1) begin
      fail($sformatf("command started %0d passes", pass_starts - earlier));
    end
    check_register(8'h02, 32'd0);
  endtask

  task automatic check_all_idle(input string what);
    repeat (20) @(posedge clk);
    #0.2;
    if (bist_run !== 1'b0) begin
      fail($sformatf("%s: mbist left in BIST", what));
    end
    if ({root_en, front_en, nbhd_en, label_en, stats_en, solver_en, out_en, mbist_en} !== 8'd0) begin
      fail($sformatf("%s: enables %b while idle", what,
                     {root_en, front_en, nbhd_en, label_en, stats_en, solver_en, out_en, mbist_en}));
    end
    if (u_ring.root_en !== 1'b0) begin
      fail($sformatf("%s: ring root gate open while idle", what));
    end
  endtask

  task automatic check_start_counts(input string what);
    for (int unit = 0; unit < 6; unit++) begin
      if (start_edges[unit] != root_start_edges) begin
        fail($sformatf("%s: unit %0d saw %0d pass starts, root %0d", what, unit, start_edges[unit],
                       root_start_edges));
      end
    end
  endtask

  // Resets
  int core_resets = 0;

  task automatic pulse_resets(input bit core, input bit ring, input real length);
    int earlier[8];
    earlier = reset_edges;
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #0.05;
    if (ring && ring_in_ready !== 1'b0) fail("ring_in_ready not cleared as ring reset asserted");
    if (ring && ring_out_valid !== 1'b0) fail("ring_out_valid not cleared as ring reset asserted");
    #(length - 0.05);
    if (ring && {u_ring.root_en, u_ring.packet_en, u_ring.register_en} !== 3'b111) begin
      fail("ring clock enables not all high during ring reset");
    end
    if (core) begin
      if ({root_en, front_en, nbhd_en, label_en, stats_en, solver_en, out_en, mbist_en} !== 8'hFF) begin
        fail("clock enables not all high during core reset");
      end
      for (int unit = 0; unit < 8; unit++) begin
        if (reset_edges[unit] == earlier[unit]) begin
          fail($sformatf("gated unit %0d saw no reset edge", unit));
        end
      end
      if (vec_ready !== 1'b0 || map_valid !== 1'b0 || mdl_valid !== 1'b0 || cmd_ack !== 1'b0
          || pass_active !== 1'b0) begin
        fail("core outputs not cleared in reset");
      end
      core_resets++;
    end
    if (ring && (cmd_req !== 1'b0 || ring_in_ready !== 1'b0)) begin
      fail("ring outputs not cleared in reset");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // First byte after a ring reset
  task automatic first_access_after_ring_reset();
    logic [47:0] response;
    bit got;
    int edges;
    ring_in_valid = 1'b1;
    ring_in_data = make_packet(2'd0, 6'd0, 8'h00, 32'd0)[7:0];
    ring_rst_n = 1'b0;
    #(40.0 + $urandom_range(0, 999) / 100.0);
    ring_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge ring_clk);
      #0.2;
      edges++;
    end while (!in_transfer && edges < 10);
    if (edges > 4) fail($sformatf("first byte after ring reset taken at edge %0d", edges));
    ring_in_valid = 1'b0;
    for (int index = 1; index < 6; index++) begin
      @(posedge ring_clk);
      #0.2;
      ring_in_valid = 1'b1;
      ring_in_data = make_packet(2'd0, 6'd0, 8'h00, 32'd0)[8*index +: 8];
      do begin
        @(posedge ring_clk);
        #0.2;
      end while (!in_transfer);
      ring_in_valid = 1'b0;
    end
    receive_packet(response, got);
    if (!got || response !== make_packet(2'd2, 6'd0, 8'h00, 32'h5457_0001)) begin
      fail($sformatf("first read after ring reset answered %h", response));
    end
  endtask

  // One command with a reset at a chosen time after its first byte
  int outcome_executed = 0;
  int outcome_aborted = 0;
  int outcome_lost = 0;
  real request_delay;
  int release_aborts;

  task automatic command_with_reset(input bit core, input bit ring, input real offset);
    int earlier;
    bit sent;
    bit got;
    bit request_seen;
    int requests_before;
    logic [47:0] response;
    logic [31:0] status;
    earlier = pass_starts;
    requests_before = request_rises;
    command_pass = 2'd1 + 2'($urandom_range(0, 2));
    fork
      begin
        send_packet(make_packet(2'd1, 6'd0, 8'h01, {30'd0, command_pass}), sent);
        if (sent) receive_packet(response, got);
      end
      begin
        #(offset);
        pulse_resets(core, ring, 40.0);
      end
    join
    request_seen = request_rises != requests_before;
    received.delete();
    #300;
    wait_idle(20000, $sformatf("reset core %0d ring %0d at %0.2f ns", core, ring, offset));
    access(2'd0, 8'h02, 32'h0, status);
    if (pass_starts - earlier > 1) begin
      fail($sformatf("one command started %0d passes", pass_starts - earlier));
    end
    if (!request_seen && pass_starts != earlier) begin
      fail("a pass started without a request");
    end
    if (!ring && request_seen && pass_starts == earlier && !status[1]) begin
      fail("command neither executed nor reported aborted");
    end
    if (status[1] && !core) begin
      fail("abort reported without a core reset");
    end
    if (pass_starts != earlier) outcome_executed++;
    else if (status[1]) outcome_aborted++;
    else outcome_lost++;
    check_start_counts("after reset case");
    run_command(2'd1);
    check_register(8'h02, 32'd0);
  endtask

  // Scenario
  logic [31:0] answer;
  logic [47:0] response;
  bit sent;
  bit got;

  initial begin
    #0.3;
    #(40.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);

    // Registers
    check_register(8'h00, 32'h5457_0001);
    check_register(8'h01, 32'd0);
    check_register(8'h02, 32'd0);
    check_register(8'h06, 32'd0);
    check_register(8'h0E, 32'd0);
    check_register(8'hFF, 32'd0);
    write_configuration();
    check_configuration();
    access(2'd1, 8'h00, 32'hFFFF_FFFF, answer);
    if (answer !== 32'h5457_0001) fail("write to ID changed its answer");
    access(2'd1, 8'h07, 32'hFFFF_FFFF, answer);
    if (answer !== 32'd0) fail("write to an unlisted address answered nonzero");
    access(2'd1, 8'h02, 32'hFFFF_FFFF, answer);
    if (answer !== 32'd0) fail("write to STATUS changed it");
    access(2'd1, 8'h01, 32'd0, answer);
    if (answer !== 32'd0) fail("pass 0 command answered nonzero");
    check_register(8'h02, 32'd0);
    check_configuration();
    if (pass_starts != 0) fail("a pass started without a command");
    $display("%0t registers done", $time);

    // Forwarding, including responses addressed to node 0
    for (int count = 0; count < 20; count++) begin
      logic [47:0] packet;
      packet = {32'($urandom), 8'($urandom), 2'($urandom), 6'($urandom_range(1, 63))};
      if (count % 5 == 0) packet[7:0] = {2'd2 + 2'(count % 2), 6'd0};
      send_packet(packet, sent);
      receive_packet(response, got);
      if (!got || response !== packet) fail($sformatf("forwarded %h as %h", packet, response));
    end
    $display("%0t forwarding done", $time);

    // Idle with clocks off
    check_all_idle("after reset");

    // Commands, three passes, and the model carried between them
    command_pass = 2'd1;
    run_command(2'd1);
    run_command(2'd2);
    run_command(2'd3);
    write_configuration();
    run_command(2'd1);
    run_command(2'd2);
    check_all_idle("after passes");
    check_start_counts("passes");
    $display("%0t passes done, %0d starts", $time, pass_starts);

    // A command during a pass waits, and a second one is refused
    pass_cycles = 3000;
    command_pass = 2'd2;
    access(2'd1, 8'h01, 32'd2, answer);
    wait (pass_active === 1'b1);
    #200;
    command_pass = 2'd3;
    access(2'd1, 8'h01, 32'd3, answer);
    if (answer !== 32'd0) fail("command during a pass refused");
    access(2'd1, 8'h01, 32'd1, answer);
    if (answer !== 32'd1) fail($sformatf("command while pending answered %h", answer));
    access(2'd0, 8'h02, 32'd0, answer);
    if (answer !== 32'd1) fail("status does not show the waiting command");
    repeat (3) @(posedge ring_clk);
    #0.2;
    if (u_ring.root_en !== 1'b0) fail("ring root gate open while a command waits for its acknowledge");
    write_register(8'h04, {8'd0, thresholds});
    begin
      int earlier;
      earlier = pass_starts;
      wait (pass_active === 1'b0);
      #1;
      if (pass_starts != earlier) fail("waiting command started during the pass");
      wait_idle(20000, "waiting command");
      if (pass_starts != earlier + 1) fail("waiting command did not start after the pass");
    end
    pass_cycles = 120;
    check_all_idle("after waiting command");
    $display("%0t waiting command done", $time);

    // BIST abandons a pass, and a command waits for it
    // The pass is made long enough to be still running once the command's answer is back.
    pass_cycles = 600;
    command_pass = 2'd1;
    access(2'd1, 8'h01, 32'd1, answer);
    wait (pass_active === 1'b1);
    #50.25;
    begin
      int abandons;
      abandons = abandoned_passes;
      bist_en = 1'b1;
      #5;
      if (pass_active !== 1'b0 || abandoned_passes != abandons + 1) fail("BIST did not abandon the pass");
    end
    pass_cycles = 120;
    access(2'd1, 8'h01, 32'd1, answer);
    wait (bist_done === 1'b1);
    #100;
    if (pass_active !== 1'b0) fail("a command started during BIST");
    bist_en = 1'b0;
    #20;
    if (bist_done !== 1'b0) fail("bist_done stayed high after bist_en fell");
    wait_idle(20000, "command after BIST");
    check_all_idle("after BIST");
    #3.25;
    bist_en = 1'b1;
    #15;
    bist_en = 1'b0;
    #200;
    $display("%0t cut BIST left count %0d run %0d", $time, bist_count, bist_run);
    check_all_idle("after a cut BIST");
    bist_en = 1'b1;
    begin
      realtime bist_started;
      bist_started = $realtime;
      wait (bist_done === 1'b1);
      $display("%0t BIST done %0.1f ns after the restart", $time, $realtime - bist_started);
      if ($realtime - bist_started < 30.0) begin
        fail($sformatf("BIST done %0.1f ns after a restart", $realtime - bist_started));
      end
    end
    bist_en = 1'b0;
    #100;
    check_all_idle("after the second BIST");
    $display("%0t BIST done", $time);

    // The next command waits until the trailer has been accepted
    begin
      int earlier;
      command_pass = 2'd1;
      map_hold = 1'b1;
      access(2'd1, 8'h01, 32'd1, answer);
      wait (map_valid === 1'b1 && result_taken);
      earlier = pass_starts;
      command_pass = 2'd2;
      access(2'd1, 8'h01, 32'd2, answer);
      if (answer !== 32'd0) fail("command behind a held trailer refused");
      #3000;
      access(2'd0, 8'h02, 32'd0, answer);
      if (answer !== 32'd1) fail("status does not show the command waiting for the trailer");
      if (pass_starts != earlier || pass_active !== 1'b1) fail("command started before the trailer was accepted");
      map_hold = 1'b0;
      wait_idle(20000, "command after the trailer");
      if (pass_starts != earlier + 1) fail("command behind the trailer did not start");
    end
    check_all_idle("after the held trailer");
    $display("%0t held trailer done", $time);

    // BIST abandons pass 2 while a transfer is on offer. The next command waits for that
    // transfer, and the restarted pass 2 is classified against pass 1's result.
    for (int hold_map = 0; hold_map < 2; hold_map++) begin
      int earlier;
      int abandons;
      run_command(2'd1);
      mdl_hold = !hold_map;
      map_hold = hold_map;
      command_pass = 2'd2;
      access(2'd1, 8'h01, 32'd2, answer);
      if (hold_map) wait (map_valid === 1'b1);
      else wait (mdl_valid === 1'b1);
      #($urandom_range(0, 40) + 0.25);
      abandons = abandoned_passes;
      bist_en = 1'b1;
      #5;
      if (pass_active !== 1'b0 || abandoned_passes != abandons + 1) fail("BIST did not abandon pass 2");
      earlier = pass_starts;
      access(2'd1, 8'h01, 32'd2, answer);
      if (answer !== 32'd0) fail("command during BIST refused");
      wait (bist_done === 1'b1);
      bist_en = 1'b0;
      #2000;
      access(2'd0, 8'h02, 32'd0, answer);
      if (answer !== 32'd1) fail("status does not show the command waiting for the abandoned transfer");
      if (pass_starts != earlier) fail("command started while the abandoned pass's transfer was on offer");
      if ((hold_map ? map_valid : mdl_valid) !== 1'b1) fail("the abandoned pass's transfer was withdrawn");
      mdl_hold = 1'b0;
      map_hold = 1'b0;
      wait_idle(20000, "command after the abandoned transfer");
      if (pass_starts != earlier + 1) fail("command after the abandoned transfer did not start");
      check_all_idle("after the abandoned transfer");
    end
    $display("%0t transfers left by BIST done", $time);

    // First byte after a ring reset
    for (int count = 0; count < 4; count++) begin
      first_access_after_ring_reset();
    end
    check_configuration();
    $display("%0t first access after ring reset done", $time);

    // Resets in every ring cycle of a command
    ring_out_random = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 45; cycle++) begin
        real offset;
        offset = cycle * 10.0 + $urandom_range(0, 999) / 100.0;
        command_with_reset(kind != 1, kind != 0, offset);
      end
      $display("%0t reset kind %0d done: executed %0d aborted %0d lost %0d", $time, kind,
               outcome_executed, outcome_aborted, outcome_lost);
    end
    check_configuration();

    // Core reset released around the moment the request rises
    send_gaps = 1'b0;
    begin
      realtime issued;
      command_pass = 2'd1;
      @(posedge ring_clk);
      #0.1;
      issued = $realtime;
      send_packet(make_packet(2'd1, 6'd0, 8'h01, 32'd1), sent);
      wait (cmd_req === 1'b1);
      request_delay = $realtime - issued;
      receive_packet(response, got);
      wait_idle(20000, "request timing");
      $display("request rises %0.2f ns after the first byte", request_delay);
    end
    release_aborts = 0;
    for (int step = 0; step < 48; step++) begin
      real release_at;
      int earlier;
      earlier = pass_starts;
      release_at = request_delay - 12.0 + step * 0.5;
      @(posedge ring_clk);
      #0.1;
      fork
        begin
          send_packet(make_packet(2'd1, 6'd0, 8'h01, 32'd1), sent);
          receive_packet(response, got);
        end
        begin
          #(release_at - 40.0);
          pulse_resets(1'b1, 1'b0, 40.0);
        end
      join
      wait_idle(20000, "release near request");
      if (pass_starts - earlier > 1) fail("release near request started two passes");
      if (pass_starts == earlier) release_aborts++;
      run_command(2'd1);
    end
    send_gaps = 1'b1;
    $display("%0t release near request done: %0d of 48 aborted", $time, release_aborts);
    // Core reset asserted around the moment the acknowledge rises
    begin
      realtime issued;
      realtime ack_delay;
      int ack_aborts;
      @(posedge ring_clk);
      #0.1;
      issued = $realtime;
      send_packet(make_packet(2'd1, 6'd0, 8'h01, 32'd1), sent);
      wait (cmd_ack === 1'b1);
      ack_delay = $realtime - issued;
      receive_packet(response, got);
      wait_idle(20000, "acknowledge timing");
      ack_aborts = 0;
      for (int step = 0; step < 80; step++) begin
        int earlier;
        logic [31:0] status;
        earlier = pass_starts;
        @(posedge ring_clk);
        #0.1;
        fork
          begin
            send_packet(make_packet(2'd1, 6'd0, 8'h01, 32'd1), sent);
            receive_packet(response, got);
          end
          begin
            #(ack_delay - 4.0 + step * 0.4);
            pulse_resets(1'b1, 1'b0, 40.0);
          end
        join
        wait_idle(20000, "reset near acknowledge");
        access(2'd0, 8'h02, 32'h0, status);
        if (pass_starts - earlier > 1) fail("reset near acknowledge started two passes");
        if (pass_starts == earlier && !status[1]) fail("reset near acknowledge: neither executed nor aborted");
        if (status[1]) ack_aborts++;
        run_command(2'd1);
      end
      $display("%0t reset near acknowledge done: %0d of 80 reported aborted", $time, ack_aborts);
    end

    check_all_idle("end");
    check_start_counts("end");

    $display("outcomes: executed %0d aborted %0d lost %0d, core resets %0d, passes %0d", outcome_executed,
             outcome_aborted, outcome_lost, core_resets, pass_starts);
    $display("stream transfers %0d", free_transfers);
    $display("passes completed %0d, abandoned %0d, pass_over high %0d cycles, result before trailer %0d times",
             completed_passes, abandoned_passes, over_cycles, early_results);
    if (over_cycles != completed_passes) fail("pass_over cycles differ from completed passes");
    if (early_results == 0) fail("no pass had its result accepted before its trailer");
    $display("ring root gate open on %0d of %0d ring edges", ring_root_edges, ring_edges);
    if (free_transfers == 0) fail("no stream transfer happened");
    if (free_transfers != front_transfers) begin
      fail($sformatf("%0d stream transfers at the port, %0d taken", free_transfers, front_transfers));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
