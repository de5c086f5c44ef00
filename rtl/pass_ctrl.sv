// The pass sequencer. We take a command from the ring node, latch its configuration and run
// the pass until both the map trailer and the model result have been accepted at the ports,
// then take the pass's result as the model that the next pass is classified against and
// have the kept flags committed. We also drive the advance and every clock gate enable.
// The request synchronizer and the root enable register run on the free clock, so a
// command, a reset or BIST can wake the root gate, and everything else runs behind it.

module pass_ctrl
  import tw_pkg::*;
(
  input  logic clk,
  input  logic root_clk,
  input  logic rst_sync_n,
  input  logic test_mode,
  input  logic bist_en,        // synchronized to clk
  input  logic bist_done,

  // Command from the ring node, {seed model, pass_cfg_t} on cmd_cfg
  input  logic cmd_req,
  input  logic [$bits(model_t)+$bits(pass_cfg_t)-1:0] cmd_cfg,
  output logic cmd_ack,
  output logic cmd_aborted,

  // Pass control
  output pass_cfg_t cfg,
  output model_t model,
  output logic pass_start,
  output logic pass_active,
  output logic pass_over,
  output logic adv,

  // Stalls and progress from the units
  input  logic stall_kept,
  input  logic stall_label,
  input  logic stall_stats,
  input  logic stall_map,
  input  logic label_done,
  input  logic sums_valid,
  input  model_t result,
  input  logic stats_done,
  input  logic trailer_done,
  input  logic mdl_done,

  // Port flops that keep the clocks running
  input  logic vec_valid_seen,
  input  logic rdb_valid_seen,
  input  logic vec_ready,
  input  logic rdb_ready,
  input  logic map_valid,
  input  logic mdl_valid,

  // Clock gate enables
  output logic root_en,
  output logic front_en,
  output logic nbhd_en,
  output logic label_en,
  output logic stats_en,
  output logic solver_en,
  output logic out_en,
  output logic mbist_en
);

  logic in_reset;

  assign in_reset = !rst_sync_n;

  // Request crossing
  // Only req is synchronized. cmd_cfg is held by the ring node from a ring cycle before
  // req rises until it has seen our acknowledge, so we sample it only while req_sync is
  // high.
  logic req_sync;

  tw_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .d    (cmd_req),
    .q    (req_sync)
  );

  pass_cfg_t command_cfg;
  model_t command_seed;

  assign {command_seed, command_cfg} = cmd_cfg;

  // Request seen low since reset
  // The synchronizer shows its reset value for two cycles after reset, so a low only
  // counts once those have passed. These flops run on the free clock because the root
  // gate may be closed while req is low.
  logic [1:0] settle;
  logic settled;
  logic request_low_seen;

  assign settled = settle[1];

  always_ff @(posedge clk) begin
    if (in_reset) begin
      settle <= 2'b00;
    end else if (!settled) begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      request_low_seen <= 1'b0;
    end else if (settled && !req_sync) begin
      request_low_seen <= 1'b1;
    end
  end

  // Command decisions
  logic new_request;
  logic stale_request;
  logic start_pass;

  // A transfer that an abandoned pass left on offer must be accepted before the next pass
  // starts, so that the sink can tell the two passes apart.
  assign new_request = req_sync && !cmd_ack;
  assign stale_request = new_request && !request_low_seen;
  assign start_pass = new_request && request_low_seen && !pass_active && !bist_en
      && !map_valid && !mdl_valid;

  // Acknowledge
  // cmd_aborted changes only on the edge that raises cmd_ack and is held while cmd_ack
  // is high, so the ring node can read it once its own ack_sync is high.
  always_ff @(posedge root_clk) begin
    if (in_reset) begin
      cmd_ack <= 1'b0;
      cmd_aborted <= 1'b0;
    end else if (cmd_ack) begin
      cmd_ack <= req_sync;
    end else if (stale_request || start_pass) begin
      cmd_ack <= 1'b1;
      cmd_aborted <= stale_request;
    end
  end

  // Sequence unit gate
  // The progress flags, the configuration and the model have their own gate, because they
  // make up most of this unit's flops and change only a few times a frame.
  logic progress_step;
  logic sequence_en;
  logic sequence_clk;

  assign sequence_en = in_reset || progress_step;

  tw_clock_gate u_cg_sequence (
    .clk    (root_clk),
    .en     (sequence_en),
    .test_en(test_mode),
    .gclk   (sequence_clk)
  );

  // Pass progress
  logic pass_end;
  logic pass_active_next;
  logic label_seen;
  logic label_seen_next;
  logic stats_seen;
  logic stats_seen_next;
  logic trailer_seen;
  logic trailer_seen_next;
  logic mdl_seen;
  logic mdl_seen_next;
  logic pass_complete;

  assign label_seen_next = !start_pass && (label_seen || (pass_active && label_done));
  assign stats_seen_next = !start_pass && (stats_seen || (pass_active && stats_done));
  assign trailer_seen_next = !start_pass && (trailer_seen || (pass_active && trailer_done));
  assign mdl_seen_next = !start_pass && (mdl_seen || (pass_active && mdl_done));

  // BIST abandons a running pass the same way as its end, but without outputs, and leaves
  // the held model and the kept flags as they were. A pass whose last output is accepted on
  // the edge that raises bist_en here still completes, since the sink has both outputs.
  assign pass_complete = pass_active && trailer_seen_next && mdl_seen_next;
  assign pass_end = pass_complete || (pass_active && bist_en);
  assign pass_active_next = !in_reset && (start_pass || (pass_active && !pass_end));

  // The progress flags move only on a start, the cycle after it, and a unit's done pulse or
  // BIST during a pass. A pass cannot end on any other edge, because both seen flags are
  // cleared at its start and the second one to rise ends it.
  assign progress_step = start_pass || pass_start
      || (pass_active && (bist_en || label_done || stats_done || trailer_done || mdl_done));

  always_ff @(posedge sequence_clk) begin
    if (in_reset) begin
      pass_active <= 1'b0;
      pass_start <= 1'b0;
      label_seen <= 1'b0;
      stats_seen <= 1'b0;
      trailer_seen <= 1'b0;
      mdl_seen <= 1'b0;
    end else if (progress_step) begin
      pass_active <= pass_active_next;
      pass_start <= start_pass;
      label_seen <= label_seen_next;
      stats_seen <= stats_seen_next;
      trailer_seen <= trailer_seen_next;
      mdl_seen <= mdl_seen_next;
    end
  end

  // pass_over has the kept flags committed. It runs on the root clock, so that it falls on
  // the edge after the one that raised it.
  always_ff @(posedge root_clk) begin
    if (in_reset) begin
      pass_over <= 1'b0;
    end else if (pass_over || pass_complete) begin
      pass_over <= pass_complete;
    end
  end

  // Configuration and model
  always_ff @(posedge sequence_clk) begin
    if (start_pass) begin
      cfg <= command_cfg;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (in_reset) begin
      model <= '0;
    end else if (start_pass && command_cfg.pass == 2'd1) begin
      model <= command_seed;
    end else if (pass_complete) begin
      model <= result;
    end
  end

  // Advance
  assign adv = !(stall_kept || stall_label || stall_stats || stall_map);

  // BIST tail
  // The units keep their clocks for two cycles after bist_en falls, so mbist and the
  // memory wrappers can leave BIST even if they register bist_en twice.
  logic [1:0] bist_tail;
  logic bist_hold;

  assign bist_hold = bist_en || bist_tail != 2'b00;

  always_ff @(posedge root_clk) begin
    if (in_reset) begin
      bist_tail <= 2'b00;
    end else if (bist_hold) begin
      bist_tail <= {bist_tail[0], bist_en};
    end
  end

  // Unit enables
  // Each register holds whether the unit needs the next root edge, computed from the next
  // state, so a unit gets the edge on which pass_start is high and one edge after its own
  // done pulse. None has a reset because reset is one of its terms.
  logic awake;
  logic front_en_next;
  logic decide_en_next;
  logic stats_en_next;
  logic solver_en_next;
  logic out_en_next;
  logic mbist_en_next;
  logic front_en_q;
  logic decide_en_q;
  logic stats_en_q;
  logic solver_en_q;
  logic out_en_q;
  logic mbist_en_q;

  assign awake = in_reset || bist_hold || start_pass;
  assign front_en_next = awake || pass_active_next;
  assign decide_en_next = awake || (pass_active_next && !label_seen_next);
  assign stats_en_next = awake || (pass_active_next && !stats_seen_next);
  assign solver_en_next = awake || (pass_active_next && sums_valid);
  assign out_en_next = awake || pass_active_next || map_valid || mdl_valid;
  assign mbist_en_next = in_reset || bist_hold || bist_done;

  always_ff @(posedge root_clk) begin
    front_en_q <= front_en_next;
    decide_en_q <= decide_en_next;
    stats_en_q <= stats_en_next;
    solver_en_q <= solver_en_next;
    out_en_q <= out_en_next;
    mbist_en_q <= mbist_en_next;
  end

  // A transfer can happen on any edge where a stream ready is high, so the ready flops
  // open the front and root gates directly rather than through a register.
  assign front_en = front_en_q || vec_ready || rdb_ready;
  assign nbhd_en = decide_en_q;
  assign label_en = decide_en_q;
  assign stats_en = stats_en_q;
  assign solver_en = solver_en_q;
  assign out_en = out_en_q;
  assign mbist_en = mbist_en_q;

  // Root enable
  // root_hold covers every unit enable one edge ahead, the command handshake and the edge
  // that commits the kept flags. The stream flops come in unregistered, which is the
  // 0.49 ns path from the west strip.
  logic root_hold_next;
  logic root_hold;

  assign root_hold_next = front_en_next || out_en_next || mbist_en_next || req_sync || cmd_ack
      || pass_complete;

  always_ff @(posedge clk) begin
    root_hold <= root_hold_next;
  end

  assign root_en = root_hold || vec_valid_seen || rdb_valid_seen || vec_ready || rdb_ready;

  // Invariants
  start_with_acknowledge : assert property (@(posedge root_clk) disable iff (in_reset)
    !pass_start || (pass_active && cmd_ack && !cmd_aborted));
  // A pass starts only with both outputs idle, so no done pulse of the pass before it can
  // reach its first cycle.
  quiet_start : assert property (@(posedge root_clk) disable iff (in_reset)
    !pass_start || !(map_valid || mdl_valid || trailer_done || mdl_done));
  no_start_for_stale_request : assert property (@(posedge root_clk) disable iff (in_reset)
    !(start_pass && !request_low_seen));
  progress_step_complete : assert property (@(posedge root_clk) disable iff (in_reset)
    progress_step || (pass_active_next == pass_active && !start_pass && !pass_start
      && label_seen_next == label_seen && stats_seen_next == stats_seen
      && trailer_seen_next == trailer_seen && mdl_seen_next == mdl_seen && !pass_complete));

endmodule
