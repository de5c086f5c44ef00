// Component statistics, merge roots, resolve and records
//
// Closures from the labeller wait in a four-group buffer and go to their bank's engine,
// one closure per bank a cycle, where an accumulator combines those of one label before a
// read-modify-write. Merges wait in their own queue, and a walker follows the parent chains
// of both labels, always from the larger one, until it reaches a root that it links under
// the other label or finds that both already share a root. After label_done and a flush, the
// resolve folds every label into its parent from the top label down, so each root ends with
// its component, and then streams one record per label from 1 upward with the trailer last.
module stats
  import tw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  // We use only min_size and the pass number of the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_cfg_t                     cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          pass_start,

  // labeller
  input  logic [3:0]                    cl_valid,
  input  closure_t [3:0]                cl,
  input  logic [1:0]                    mg_valid,
  input  merge_t [1:0]                  mg,
  input  logic [COUNT_W-1:0]            sink_blocks,
  input  logic [LABEL_W-1:0]            labels_used,
  input  logic                          label_done,
  input  logic                          alt_overflow,
  input  logic                          sink_used,
  input  logic                          rb_mismatch,
  output logic                          stall_stats,

  // records to map_out
  output logic                          rec_valid,
  output logic [MAP_W-1:0]              rec_data,
  output logic                          rec_last,
  input  logic                          rec_ready,

  // kept flags
  output logic                          kf_clear,
  output logic                          kf_we,
  output logic [LABEL_W-1:0]            kf_label,
  output logic                          kf_flag,

  output logic [LABEL_W-1:0]            kept_count,
  output logic                          stats_done,

  // memory BIST
  input  logic                          bist_mode,
  input  logic [3:0]                    bist_ce,
  input  logic [3:0]                    bist_we,
  input  logic [3:0][7:0]               bist_addr,
  input  logic [3:0][127:0]             bist_wdata,
  output logic [3:0][127:0]             bist_rdata
);

  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int GROUP_DEPTH = 4;
  localparam int MERGE_DEPTH = 10;

  // Bank engine connections
  logic [BANKS-1:0] in_valid;
  logic [BANKS-1:0][7:0] in_address;
  comp_stats_t [BANKS-1:0] in_stats;
  logic [BANKS-1:0] in_take;
  logic flush;

  logic [BANKS-1:0] walk_valid;
  logic [BANKS-1:0] walk_issue;
  logic [BANKS-1:0] walk_done;
  logic [BANKS-1:0][LABEL_W-1:0] bank_walk_parent;
  logic [BANKS-1:0] bank_walk_end;

  logic [BANKS-1:0] sweep_valid;
  logic sweep_fold;
  logic [BANKS-1:0] sweep_issue;
  logic [BANKS-1:0] sweep_done;
  logic [BANKS-1:0] write_valid;
  logic [BANKS-1:0] write_issue;

  logic [BANKS-1:0][LABEL_W-1:0] result_parent;
  comp_stats_t [BANKS-1:0] result_stats;
  logic [BANKS-1:0][LABEL_W-1:0] result_root;
  logic [BANKS-1:0] result_kept;
  logic [BANKS-1:0] result_large;
  logic [BANKS-1:0] bank_idle;

  // Closure buffer
  //
  // Two closures of one label and row in neighbouring slots are combined on entry, so an
  // object with one-block holes costs one bank intake a group.
  function automatic logic real_label(logic [LABEL_W-1:0] label);
    return label != '0 && label != SINK_LABEL;
  endfunction

  logic [SLOTS-1:0] arrive_valid;
  closure_t [SLOTS-1:0] arrive;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrive_valid[slot] = cl_valid[slot] && real_label(cl[slot].label);
      arrive[slot] = cl[slot];
    end

    for (int pair = 0; pair < SLOTS; pair += 2) begin
      if (arrive_valid[pair] && arrive_valid[pair+1]
          && cl[pair].label == cl[pair+1].label && cl[pair].y == cl[pair+1].y) begin
        arrive[pair].count = cl[pair].count + cl[pair+1].count;
        arrive[pair].ressum = cl[pair].ressum + cl[pair+1].ressum;
        if (cl[pair+1].xmin < cl[pair].xmin) begin
          arrive[pair].xmin = cl[pair+1].xmin;
        end
        if (cl[pair+1].xmax > cl[pair].xmax) begin
          arrive[pair].xmax = cl[pair+1].xmax;
        end
        arrive_valid[pair+1] = 1'b0;
      end
    end
  end

  closure_t [GROUP_DEPTH-1:0][SLOTS-1:0] group_slot;
  logic [GROUP_DEPTH-1:0][SLOTS-1:0] group_pending;
  logic [GROUP_DEPTH-1:0][SLOTS-1:0][SLOTS-1:0] group_same_bank;
  logic [SLOTS-1:0][SLOTS-1:0] arrive_same_bank;
  logic [SLOTS-1:0][SLOTS-1:0] head_same_bank;
  logic [1:0] group_read;
  logic [1:0] group_write;
  logic [2:0] group_count;
  logic [2:0] group_count_next;
  closure_t [SLOTS-1:0] head_slot;
  logic [SLOTS-1:0] head_pending;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] head_left;
  logic [BANKS-1:0] intake_ready;
  logic group_push;
  logic group_pop;
  logic [2:0] group_count_pushed;

  function automatic logic [1:0] group_next(logic [1:0] index);
    return (index == 2'(GROUP_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // The head leaves when no two of its closures share a bank and every bank that it names
  // can take one. This is the same as every closure being taken, written flat because the
  // stall decision waits for it.
  logic [BANKS-1:0] head_banks;
  logic head_shares_bank;

  always_comb begin
    head_slot = group_slot[group_read];
    head_pending = group_pending[group_read];
    head_left = head_pending & ~slot_taken;
    head_banks = '0;
    head_shares_bank = 1'b0;
    head_same_bank = group_same_bank[group_read];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_pending[slot]) begin
        head_banks[head_slot[slot].label[1:0]] = 1'b1;
      end
      for (int other = 0; other < slot; other++) begin
        if (head_pending[slot] && head_pending[other] && head_same_bank[slot][other]) begin
          head_shares_bank = 1'b1;
        end
      end
    end
    group_pop = head_pending != '0 && !head_shares_bank && (head_banks & ~intake_ready) == '0;
    group_push = arrive_valid != '0;
    group_count_pushed = group_count + 3'(group_push);
    group_count_next = group_pop ? group_count_pushed - 3'd1 : group_count_pushed;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_read <= '0;
      group_write <= '0;
      group_count <= '0;
      group_pending <= '0;
    end else if (pass_start) begin
      group_read <= '0;
      group_write <= '0;
      group_count <= '0;
      group_pending <= '0;
    end else begin
      group_count <= group_count_next;
      if (group_pop) begin
        group_read <= group_next(group_read);
      end
      if (group_push) begin
        group_write <= group_next(group_write);
      end
      for (int entry = 0; entry < GROUP_DEPTH; entry++) begin
        if (group_push && group_write == 2'(entry)) begin
          group_pending[entry] <= arrive_valid;
        end else if (group_read == 2'(entry)) begin
          group_pending[entry] <= head_left;
        end
      end
    end
  end

  // Bank pairs of a group, found on entry
  always_comb begin
    arrive_same_bank = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < slot; other++) begin
        arrive_same_bank[slot][other] = cl[slot].label[1:0] == cl[other].label[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < GROUP_DEPTH; entry++) begin
      if (group_push && group_write == 2'(entry)) begin
        group_slot[entry] <= arrive;
        group_same_bank[entry] <= arrive_same_bank;
      end
    end
  end

  // Stall protection relies on this
  no_group_overrun : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    group_push |-> group_count != 3'(GROUP_DEPTH) || group_pop);

  // Merge queue
  function automatic logic real_merge(merge_t merge);
    return real_label(merge.loser) && real_label(merge.winner) && merge.loser != merge.winner;
  endfunction

  merge_t [MERGE_DEPTH-1:0] merge_entry;
  logic [3:0] merge_read;
  logic [3:0] merge_write;
  logic [3:0] merge_count;
  logic [3:0] merge_count_next;
  logic [1:0] merge_arrive;
  logic merge_take;
  merge_t merge_first;
  merge_t merge_second;

  function automatic logic [3:0] merge_next(logic [3:0] index, logic [3:0] step);
    logic [4:0] sum;
    sum = index + step;
    if (sum >= 5'(MERGE_DEPTH)) begin
      sum = sum - 5'(MERGE_DEPTH);
    end
    return sum[3:0];
  endfunction

  // Entries are stored larger label first, which is the one the walker reads first
  function automatic merge_t larger_first(merge_t merge);
    merge_t ordered;
    ordered = merge;
    if (merge.winner > merge.loser) begin
      ordered.loser = merge.winner;
      ordered.winner = merge.loser;
    end
    return ordered;
  endfunction

  always_comb begin
    merge_arrive[0] = mg_valid[0] && real_merge(mg[0]);
    merge_arrive[1] = mg_valid[1] && real_merge(mg[1]);
    merge_first = larger_first(merge_arrive[0] ? mg[0] : mg[1]);
    merge_second = larger_first(mg[1]);
    merge_count_next = merge_count + 4'(merge_arrive[0]) + 4'(merge_arrive[1])
                       - 4'(merge_take);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      merge_read <= '0;
      merge_write <= '0;
      merge_count <= '0;
    end else if (pass_start) begin
      merge_read <= '0;
      merge_write <= '0;
      merge_count <= '0;
    end else begin
      merge_count <= merge_count_next;
      merge_write <= merge_next(merge_write, 4'(merge_arrive[0]) + 4'(merge_arrive[1]));
      if (merge_take) begin
        merge_read <= merge_next(merge_read, 4'd1);
      end
    end
  end

  logic [3:0] merge_write_second;

  assign merge_write_second = merge_next(merge_write, 4'd1);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MERGE_DEPTH; entry++) begin
      if (merge_arrive != 2'b00 && merge_write == 4'(entry)) begin
        merge_entry[entry] <= merge_first;
      end else if (merge_arrive == 2'b11 && merge_write_second == 4'(entry)) begin
        merge_entry[entry] <= merge_second;
      end
    end
  end

  // Stall
  //
  // adv falls in the cycle after stall_stats is set, so one more closure group can arrive,
  // and a labeller group still holding merges can issue six more. That group can also be
  // followed by the labeller's extra cycle with its carried closure, which ignores the stall,
  // so the closure buffer holds two groups beyond the stall threshold.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stall_stats <= 1'b0;
    end else begin
      stall_stats <= (group_pop ? group_count_pushed >= 3'd3 : group_count_pushed >= 3'd2)
                     || merge_count_next >= 4'd3;
    end
  end

  // Merge walker
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_ISSUE,
    WALK_WAIT
  } walk_state_t;

  walk_state_t walk_state;
  logic [LABEL_W-1:0] walk_x;
  logic [LABEL_W-1:0] walk_y;
  logic [LABEL_W-1:0] walk_parent;
  logic walk_finished;
  logic walk_step;
  logic walk_load;

  always_comb begin
    walk_parent = bank_walk_parent[walk_x[1:0]];
    walk_step = walk_state == WALK_WAIT && walk_done[walk_x[1:0]];
    walk_finished = walk_step && bank_walk_end[walk_x[1:0]];
    walk_load = (walk_state == WALK_IDLE || walk_finished) && merge_count != '0;
    merge_take = walk_load;
    for (int bank = 0; bank < BANKS; bank++) begin
      walk_valid[bank] = walk_state == WALK_ISSUE && walk_x[1:0] == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      walk_state <= WALK_IDLE;
    end else if (pass_start) begin
      walk_state <= WALK_IDLE;
    end else if (walk_load) begin
      walk_state <= WALK_ISSUE;
    end else if (walk_finished) begin
      walk_state <= WALK_IDLE;
    end else if (walk_step) begin
      walk_state <= WALK_ISSUE;
    end else if (walk_state == WALK_ISSUE && walk_issue[walk_x[1:0]]) begin
      walk_state <= WALK_WAIT;
    end
  end

  // The larger label is always the one read next, because its parent is smaller.
  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_x <= merge_entry[merge_read].loser;
      walk_y <= merge_entry[merge_read].winner;
    end else if (walk_step && !walk_finished) begin
      if (walk_parent > walk_y) begin
        walk_x <= walk_parent;
      end else begin
        walk_x <= walk_y;
        walk_y <= walk_parent;
      end
    end
  end

  // Resolve sequence
  typedef enum logic [3:0] {
    RES_IDLE,
    RES_PASS,
    RES_DRAIN,
    RES_FOLD,
    RES_FOLD_WAIT,
    RES_FOLD_GIVE,
    RES_READ,
    RES_READ_WAIT,
    RES_PARENT,
    RES_PARENT_WAIT,
    RES_WRITE,
    RES_EMIT,
    RES_TRAILER
  } res_state_t;

  res_state_t res_state;
  logic [LABEL_W-1:0] res_label;
  logic [LABEL_W-1:0] res_last_label;
  logic [COUNT_W-1:0] res_sink_blocks;
  logic [LABEL_W-1:0] res_parent;
  logic [LABEL_W-1:0] res_root;
  logic res_kept;
  comp_stats_t res_stats;
  logic [LABEL_W-1:0] fold_label;
  logic [LABEL_W-1:0] res_target;
  logic [LABEL_W-1:0] sweep_label;
  logic [1:0] res_bank;
  logic inputs_empty;
  logic rec_taken;
  logic res_done_step;

  // Bank intake registers, loaded from the head group, or from the fold during the resolve
  logic [BANKS-1:0][SLOTS-1:0] slot_pick;
  logic [BANKS-1:0] pick_valid;
  closure_t [BANKS-1:0] pick_closure;
  logic [BANKS-1:0] fold_here;
  logic [BANKS-1:0] intake_valid;
  logic [BANKS-1:0][7:0] intake_address;
  comp_stats_t [BANKS-1:0] intake_stats;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic found;

      found = 1'b0;
      slot_pick[bank] = '0;
      pick_closure[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!found && head_pending[slot] && head_slot[slot].label[1:0] == 2'(bank)) begin
          found = 1'b1;
          slot_pick[bank][slot] = 1'b1;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_pick[bank][slot]) begin
          pick_closure[bank] = pick_closure[bank] | head_slot[slot];
        end
      end
      pick_valid[bank] = found;
      fold_here[bank] = res_state == RES_FOLD_GIVE && fold_label[1:0] == 2'(bank);
      intake_ready[bank] = !intake_valid[bank] || in_take[bank];
    end

    slot_taken = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (intake_ready[bank]) begin
        slot_taken = slot_taken | slot_pick[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      intake_valid <= '0;
    end else if (pass_start) begin
      intake_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (intake_ready[bank]) begin
          intake_valid[bank] <= pick_valid[bank] || fold_here[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (intake_ready[bank] && fold_here[bank]) begin
        intake_address[bank] <= fold_label[9:2];
        intake_stats[bank] <= res_stats;
      end else if (intake_ready[bank] && pick_valid[bank]) begin
        intake_address[bank] <= pick_closure[bank].label[9:2];
        intake_stats[bank].count <= COUNT_W'(pick_closure[bank].count);
        intake_stats[bank].ressum <= RESSUM_W'(pick_closure[bank].ressum);
        intake_stats[bank].xmin <= pick_closure[bank].xmin;
        intake_stats[bank].xmax <= pick_closure[bank].xmax;
        intake_stats[bank].ymin <= pick_closure[bank].y;
        intake_stats[bank].ymax <= pick_closure[bank].y;
      end
    end
  end

  assign in_valid = intake_valid;
  assign in_address = intake_address;
  assign in_stats = intake_stats;

  always_comb begin
    inputs_empty = group_count == '0 && intake_valid == '0 && merge_count == '0
                   && walk_state == WALK_IDLE;
    flush = res_state == RES_DRAIN && inputs_empty;
    rec_taken = rec_valid && rec_ready;

    if (res_state == RES_PARENT || res_state == RES_PARENT_WAIT) begin
      res_target = res_parent;
    end else if (res_state == RES_FOLD_GIVE) begin
      res_target = fold_label;
    end else begin
      res_target = res_label;
    end
    res_bank = res_target[1:0];
    res_done_step = sweep_done[res_bank];
    // A fold still waiting in an intake register must reach its accumulator before the
    // sweep reads a word, or the sweep would miss it.
    sweep_fold = res_state == RES_FOLD;
    for (int bank = 0; bank < BANKS; bank++) begin
      sweep_valid[bank] = (res_state == RES_FOLD || res_state == RES_READ
                           || res_state == RES_PARENT) && sweep_label[1:0] == 2'(bank)
                          && intake_valid == '0;
      write_valid[bank] = res_state == RES_WRITE && res_bank == 2'(bank);
    end
  end

  // BIST takes the banks and abandons the pass, so the sweep stops at once.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || bist_mode) begin
      res_state <= RES_IDLE;
    end else if (pass_start) begin
      res_state <= RES_PASS;
    end else begin
      case (res_state)
        RES_PASS: begin
          if (label_done) begin
            res_state <= RES_DRAIN;
          end
        end
        RES_DRAIN: begin
          if (flush && bank_idle == '1) begin
            if (res_last_label == '0) begin
              res_state <= RES_TRAILER;
            end else begin
              res_state <= RES_FOLD;
            end
          end
        end
        RES_FOLD: begin
          if (sweep_issue[res_bank]) begin
            res_state <= RES_FOLD_WAIT;
          end
        end
        RES_FOLD_WAIT: begin
          if (res_done_step) begin
            if (result_parent[res_bank] != '0) begin
              res_state <= RES_FOLD_GIVE;
            end else if (res_label == 10'd1) begin
              res_state <= RES_READ;
            end else begin
              res_state <= RES_FOLD;
            end
          end
        end
        RES_FOLD_GIVE: begin
          if (intake_ready[res_bank]) begin
            if (res_label == 10'd1) begin
              res_state <= RES_READ;
            end else begin
              res_state <= RES_FOLD;
            end
          end
        end
        RES_READ: begin
          if (sweep_issue[res_bank]) begin
            res_state <= RES_READ_WAIT;
          end
        end
        RES_READ_WAIT: begin
          if (res_done_step) begin
            if (result_parent[res_bank] != '0) begin
              res_state <= RES_PARENT;
            end else begin
              res_state <= RES_EMIT;
            end
          end
        end
        RES_PARENT: begin
          if (sweep_issue[res_bank]) begin
            res_state <= RES_PARENT_WAIT;
          end
        end
        RES_PARENT_WAIT: begin
          if (res_done_step) begin
            res_state <= RES_WRITE;
          end
        end
        RES_WRITE: begin
          if (write_issue[res_bank]) begin
            res_state <= RES_EMIT;
          end
        end
        RES_EMIT: begin
          if (rec_taken) begin
            if (res_label == res_last_label) begin
              res_state <= RES_TRAILER;
            end else begin
              res_state <= RES_READ;
            end
          end
        end
        RES_TRAILER: begin
          if (rec_taken) begin
            res_state <= RES_IDLE;
          end
        end
        default: begin
          res_state <= res_state;
        end
      endcase
    end
  end

  // Pass totals, taken when the labeller finishes, and the kept threshold less 2^11 for the
  // banks' compare on a count that still owes a carry
  logic [COUNT_W:0] min_size_low;

  always_ff @(posedge clk) begin
    if (res_state == RES_PASS && label_done) begin
      res_last_label <= labels_used;
      res_sink_blocks <= sink_blocks;
      min_size_low <= {1'b0, cfg.min_size} - (COUNT_W+1)'(2048);
    end
  end

  // Sweep position and the word of the current step
  always_ff @(posedge clk) begin
    case (res_state)
      RES_DRAIN: begin
        res_label <= res_last_label;
        sweep_label <= res_last_label;
      end
      RES_FOLD_WAIT: begin
        if (res_done_step) begin
          fold_label <= result_parent[res_bank];
          res_stats <= result_stats[res_bank];
          if (result_parent[res_bank] == '0 && res_label != 10'd1) begin
            res_label <= res_label - 10'd1;
            sweep_label <= res_label - 10'd1;
          end
        end
      end
      RES_FOLD_GIVE: begin
        if (intake_ready[res_bank] && res_label != 10'd1) begin
          res_label <= res_label - 10'd1;
          sweep_label <= res_label - 10'd1;
        end
      end
      RES_READ_WAIT: begin
        if (res_done_step) begin
          res_parent <= result_parent[res_bank];
          sweep_label <= result_parent[res_bank];
          res_stats <= result_stats[res_bank];
          res_root <= res_label;
          res_kept <= result_large[res_bank];
        end
      end
      RES_PARENT_WAIT: begin
        if (res_done_step) begin
          if (result_parent[res_bank] == '0) begin
            res_root <= res_parent;
            res_kept <= result_large[res_bank];
          end else begin
            res_root <= result_root[res_bank];
            res_kept <= result_kept[res_bank];
          end
        end
      end
      RES_EMIT: begin
        if (rec_taken && res_label != res_last_label) begin
          res_label <= res_label + 10'd1;
          sweep_label <= res_label + 10'd1;
        end
      end
      default: begin
        res_label <= res_label;
      end
    endcase
  end

  // The sweep label is kept in its own register to keep the state decode off the bank
  // ports, and it must always name the label that the state reads.
  sweep_label_matches : assert property (@(posedge clk) disable iff (!rst_sync_n)
    (res_state == RES_FOLD || res_state == RES_READ || res_state == RES_PARENT)
      |-> sweep_label == res_target);

  // Records, kept flags and the trailer
  logic [MAP_W-1:0] record_word;
  logic [MAP_W-1:0] trailer_word;

  always_comb begin
    record_word = '0;
    record_word[9:0] = res_label;
    record_word[19:10] = res_root;
    record_word[20] = res_kept;
    if (res_parent == '0) begin
      record_word[21] = 1'b1;
      record_word[42:22] = res_stats.count;
      record_word[70:43] = res_stats.ressum;
      record_word[80:71] = res_stats.xmin;
      record_word[90:81] = res_stats.xmax;
      record_word[100:91] = res_stats.ymin;
      record_word[110:101] = res_stats.ymax;
    end

    trailer_word = '0;
    trailer_word[9:0] = res_last_label;
    trailer_word[19:10] = kept_count;
    trailer_word[40:20] = res_sink_blocks;
    trailer_word[41] = alt_overflow;
    trailer_word[42] = sink_used;
    trailer_word[43] = rb_mismatch;
    trailer_word[45:44] = cfg.pass;
  end

  // The record port is driven straight from the sweep registers, which hold still until
  // map_out takes the record.
  assign rec_valid = res_state == RES_EMIT || res_state == RES_TRAILER;
  assign rec_last = res_state == RES_TRAILER;
  assign rec_data = rec_last ? trailer_word : record_word;

  // One kept flag per label, in ascending order
  logic flag_step;

  assign flag_step = res_state == RES_EMIT && rec_taken;

  always_ff @(posedge clk) begin
    if (flag_step) begin
      kf_label <= res_label;
      kf_flag <= res_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      kf_clear <= 1'b0;
      kf_we <= 1'b0;
      kept_count <= '0;
      stats_done <= 1'b0;
    end else begin
      kf_clear <= res_state == RES_DRAIN && flush && bank_idle == '1;
      kf_we <= flag_step;
      stats_done <= rec_taken && rec_last;
      if (pass_start) begin
        kept_count <= '0;
      end else if (flag_step && res_parent == '0 && res_kept) begin
        kept_count <= kept_count + 10'd1;
      end
    end
  end

  // Banks
  logic [BANKS-1:0] ram_ce;
  logic [BANKS-1:0] ram_we;
  logic [BANKS-1:0][7:0] ram_address;
  logic [BANKS-1:0][127:0] ram_wdata;
  logic [BANKS-1:0][127:0] ram_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    stats_bank u_engine (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .pass_start   (pass_start),
      .in_valid     (in_valid[bank]),
      .in_address   (in_address[bank]),
      .in_stats     (in_stats[bank]),
      .in_take      (in_take[bank]),
      .flush        (flush),
      .walk_valid   (walk_valid[bank]),
      .walk_address (walk_x[9:2]),
      .walk_link    (walk_y),
      .walk_issue   (walk_issue[bank]),
      .walk_done    (walk_done[bank]),
      .walk_parent  (bank_walk_parent[bank]),
      .walk_end     (bank_walk_end[bank]),
      .sweep_valid  (sweep_valid[bank]),
      .sweep_fold   (sweep_fold),
      .sweep_address(sweep_label[9:2]),
      .sweep_issue  (sweep_issue[bank]),
      .sweep_done   (sweep_done[bank]),
      .write_valid  (write_valid[bank]),
      .write_address(res_label[9:2]),
      .write_parent (res_parent),
      .write_root   (res_root),
      .write_kept   (res_kept),
      .write_issue  (write_issue[bank]),
      .result_parent(result_parent[bank]),
      .result_stats (result_stats[bank]),
      .result_root  (result_root[bank]),
      .result_kept  (result_kept[bank]),
      .result_large (result_large[bank]),
      .min_size     (cfg.min_size),
      .min_size_low (min_size_low),
      .idle         (bank_idle[bank]),
      .ram_ce       (ram_ce[bank]),
      .ram_we       (ram_we[bank]),
      .ram_address  (ram_address[bank]),
      .ram_wdata    (ram_wdata[bank]),
      .ram_rdata    (ram_rdata[bank])
    );
  end

  tw_eqbank u_eqbank0 (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .addr      (ram_address[0]),
    .wdata     (ram_wdata[0]),
    .rdata     (ram_rdata[0]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we[0]),
    .bist_addr (bist_addr[0]),
    .bist_wdata(bist_wdata[0]),
    .bist_rdata(bist_rdata[0])
  );

  tw_eqbank u_eqbank1 (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .addr      (ram_address[1]),
    .wdata     (ram_wdata[1]),
    .rdata     (ram_rdata[1]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we[1]),
    .bist_addr (bist_addr[1]),
    .bist_wdata(bist_wdata[1]),
    .bist_rdata(bist_rdata[1])
  );

  tw_eqbank u_eqbank2 (
    .clk       (clk),
    .ce        (ram_ce[2]),
    .we        (ram_we[2]),
    .addr      (ram_address[2]),
    .wdata     (ram_wdata[2]),
    .rdata     (ram_rdata[2]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce[2]),
    .bist_we   (bist_we[2]),
    .bist_addr (bist_addr[2]),
    .bist_wdata(bist_wdata[2]),
    .bist_rdata(bist_rdata[2])
  );

  tw_eqbank u_eqbank3 (
    .clk       (clk),
    .ce        (ram_ce[3]),
    .we        (ram_we[3]),
    .addr      (ram_address[3]),
    .wdata     (ram_wdata[3]),
    .rdata     (ram_rdata[3]),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce[3]),
    .bist_we   (bist_we[3]),
    .bist_addr (bist_addr[3]),
    .bist_wdata(bist_wdata[3]),
    .bist_rdata(bist_rdata[3])
  );

endmodule
