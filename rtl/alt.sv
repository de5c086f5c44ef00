// The active label table holds the last 64 merges as a FIFO of (loser, winner, birth group)
// and, next to it, the labeller's window of the row above as a queue of translated words.
// Each cycle the registered merge pair rewrites every entry and every window label equal to
// one of its losers, and is then appended, pushing out the oldest entries when the table is
// full. Words from the line memory are looked up in the table on their way into the queue,
// and each window label remembers the entry it came from, so a dropped entry can be undone.

module alt
  import tw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                clear,

  input  logic [1:0]                          mg_valid,
  input  merge_t [1:0]                        mg,
  input  logic                                mg_done,
  input  logic [GX_W-1:0]                     mg_gx,
  input  logic                                mg_row_odd,
  input  logic [GX_W-1:0]                     mg_gx_next,
  input  logic                                mg_row_odd_next,
  input  logic                                mg_load,
  input  logic                                insert_next,

  input  logic                                rd_valid,
  input  logic                                rd_last,
  input  logic [LANES*LABEL_W-1:0]            rd_data,

  input  logic                                fire,
  input  logic                                pop,
  input  logic                                row_end,

  output logic [LABEL_W-1:0]                  left_label,
  output logic [LANES/2-1:0][LABEL_W-1:0]     above_label,
  output logic [LABEL_W-1:0]                  right_label,
  output logic [5:0][LABEL_W-1:0]             next_window,
  output logic [LANES+1:0]                    next_mask,
  output logic                                window_ready,
  output logic                                window_ready_next,
  output logic                                hazard_next,
  output logic [2:0]                          queue_fill,
  output logic                                overflow
);

  localparam int PAIRS = LANES / 2;
  localparam int INDEX_W = $clog2(ALT_ENTRIES);
  localparam int QUEUE = 4;

  typedef struct packed {
    logic [LABEL_W-1:0] label;
    logic               linked;
    logic [INDEX_W-1:0] entry;
  } slot_t;

  typedef struct packed {
    logic                   valid;
    logic                   last;
    logic [LANES-1:0]       mask;
    slot_t [PAIRS-1:0]      pair;
  } word_t;

  typedef struct packed {
    logic [1:0]                  valid;
    merge_t [1:0]                merge;
    logic [1:0]                  drop;
    logic [1:0][INDEX_W-1:0]     drop_entry;
    logic [1:0][LABEL_W-1:0]     drop_loser;
    logic [1:0][INDEX_W-1:0]     insert_entry;
  } broadcast_t;

  // A slot linked to a dropped entry returns to the raw label, which is the entry's loser.
  // Otherwise a label equal to a loser takes the winner; an unlinked one becomes linked to
  // the entry being inserted for it.
  function automatic slot_t refresh(input slot_t slot, input broadcast_t cast);
    slot_t result;
    result = slot;
    if (slot.linked && cast.drop[0] && slot.entry == cast.drop_entry[0]) begin
      result.label = cast.drop_loser[0];
      result.linked = 1'b0;
    end else if (slot.linked && cast.drop[1] && slot.entry == cast.drop_entry[1]) begin
      result.label = cast.drop_loser[1];
      result.linked = 1'b0;
    end else if (cast.valid[0] && slot.label == cast.merge[0].loser) begin
      result.label = cast.merge[0].winner;
      if (!slot.linked) begin
        result.linked = 1'b1;
        result.entry = cast.insert_entry[0];
      end
    end else if (cast.valid[1] && slot.label == cast.merge[1].loser) begin
      result.label = cast.merge[1].winner;
      if (!slot.linked) begin
        result.linked = 1'b1;
        result.entry = cast.insert_entry[1];
      end
    end
    return result;
  endfunction

  function automatic word_t refresh_word(input word_t word, input broadcast_t cast);
    word_t result;
    result = word;
    for (int p = 0; p < PAIRS; p++) begin
      result.pair[p] = refresh(word.pair[p], cast);
    end
    return result;
  endfunction

  function automatic logic [INDEX_W:0] count_ones(input logic [ALT_ENTRIES-1:0] bits);
    logic [INDEX_W:0] total;
    total = '0;
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      total = total + (INDEX_W+1)'(bits[e]);
    end
    return total;
  endfunction

  // Table
  logic [ALT_ENTRIES-1:0]  entry_valid;
  logic [LABEL_W-1:0]      entry_loser [ALT_ENTRIES];
  logic [LABEL_W-1:0]      entry_winner [ALT_ENTRIES];
  logic [GX_W:0]           entry_birth [ALT_ENTRIES];
  logic [LABEL_W-1:0]      winner_after [ALT_ENTRIES];
  logic [INDEX_W-1:0]      head;
  logic [ALT_ENTRIES-1:0]  head_hot;
  logic [INDEX_W-1:0]      tail;
  logic [INDEX_W:0]        count;

  // Drops and frees
  // The entries of one birth group are consecutive and, when they are freed, the oldest, so
  // the freed run starts at the head and is never longer than a group's merges (eight).
  // Each entry's birth is compared with the group to be freed a cycle ahead (free_ready),
  // and the head is kept one-hot as well, so the run and the count start from flops.
  localparam int RUN_MAX = 8;

  logic [1:0]              insert_count;
  logic [1:0]              drop;
  logic [INDEX_W-1:0]      head_second;
  logic [ALT_ENTRIES-1:0]  head_second_hot;
  logic [ALT_ENTRIES-1:0]  drop_mask;
  logic [ALT_ENTRIES-1:0]  free_ready;
  logic [ALT_ENTRIES-1:0]  free_mask;
  logic [RUN_MAX-1:0]      head_run;
  logic [RUN_MAX-1:0]      removed_run;
  logic [3:0]              removed;
  logic [INDEX_W-1:0]      head_next;
  logic [ALT_ENTRIES-1:0]  head_hot_next;
  logic [INDEX_W:0]        count_next;
  logic [GX_W:0]           free_target_next;
  logic                    insert_ready;
  broadcast_t              cast;

  function automatic logic [ALT_ENTRIES-1:0] rotate(input logic [ALT_ENTRIES-1:0] bits,
                                                    input int amount);
    return (bits << amount) | (bits >> (ALT_ENTRIES - amount));
  endfunction

  // The count never passes ALT_ENTRIES, so the table is full exactly when the count's top bit
  // is set. The drops are read from the count's own bits and the two valids rather than from
  // the sum of count and inserts: through the adder and compare, the registered merge pair
  // reached the lookup's 64 compares seven cells late (run record R8).
  logic count_full;
  logic count_one_short;

  assign insert_count = {1'b0, mg_valid[0]} + {1'b0, mg_valid[1]};
  assign count_full = count[INDEX_W];
  assign count_one_short = count == (INDEX_W+1)'(ALT_ENTRIES - 1);
  assign drop[0] = (count_full && |mg_valid) || (count_one_short && &mg_valid);
  assign drop[1] = count_full && &mg_valid;
  assign head_second = head + 1'b1;
  assign head_second_hot = rotate(head_hot, 1);

  assign free_target_next = {mg_gx_next, !mg_row_odd_next};
  assign insert_ready = {mg_gx, mg_row_odd} == free_target_next;

  always_ff @(posedge clk) begin
    if (mg_load) begin
      for (int e = 0; e < ALT_ENTRIES; e++) begin
        if ((mg_valid[0] && INDEX_W'(e) == cast.insert_entry[0])
            || (mg_valid[1] && INDEX_W'(e) == cast.insert_entry[1])) begin
          free_ready[e] <= insert_ready;
        end else begin
          free_ready[e] <= entry_birth[e] == free_target_next;
        end
      end
    end
  end

  always_comb begin
    drop_mask = ({ALT_ENTRIES{drop[0]}} & head_hot) | ({ALT_ENTRIES{drop[1]}} & head_second_hot);
    free_mask = {ALT_ENTRIES{mg_done}} & entry_valid & free_ready;

    for (int i = 0; i < RUN_MAX; i++) begin
      head_run[i] = |(free_mask & rotate(head_hot, i));
    end

    // Both runs start at the head, so the longer one is their OR.
    removed_run = head_run | {{(RUN_MAX-2){1'b0}}, drop[1], drop[0]};
    removed = '0;
    for (int i = 0; i < RUN_MAX; i++) begin
      if (removed_run[i] && (i == RUN_MAX - 1 || !removed_run[i+1])) begin
        removed = removed | 4'(i + 1);
      end
    end

    head_hot_next = '0;
    for (int i = 0; i <= RUN_MAX; i++) begin
      if (removed == 4'(i)) begin
        head_hot_next = head_hot_next | rotate(head_hot, i);
      end
    end
  end

  assign head_next = head + INDEX_W'(removed);
  assign count_next = count + (INDEX_W+1)'(insert_count) - (INDEX_W+1)'(removed);

  always_comb begin
    cast.valid = mg_valid;
    cast.merge = mg;
    cast.drop = drop;
    cast.drop_entry[0] = head;
    cast.drop_entry[1] = head_second;
    cast.drop_loser = '0;
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      cast.drop_loser[0] = cast.drop_loser[0] | ({LABEL_W{head_hot[e]}} & entry_loser[e]);
      cast.drop_loser[1] = cast.drop_loser[1] | ({LABEL_W{head_second_hot[e]}} & entry_loser[e]);
    end
    cast.insert_entry[0] = tail;
    cast.insert_entry[1] = tail + 1'b1;
  end

  // Table update
  // Nothing moves without a merge or a finished group, so the whole table state shares
  // that load enable.
  logic [ALT_ENTRIES-1:0] insert_mask;

  always_comb begin
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      insert_mask[e] = (mg_valid[0] && INDEX_W'(e) == cast.insert_entry[0])
                    || (mg_valid[1] && INDEX_W'(e) == cast.insert_entry[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      entry_valid <= '0;
      head <= '0;
      head_hot <= ALT_ENTRIES'(1);
      tail <= '0;
      count <= '0;
    end else if (|mg_valid || mg_done) begin
      entry_valid <= (entry_valid & ~drop_mask & ~free_mask) | insert_mask;
      head <= head_next;
      head_hot <= head_hot_next;
      tail <= tail + INDEX_W'(insert_count);
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      if (mg_valid[0] && INDEX_W'(e) == cast.insert_entry[0]) begin
        entry_loser[e] <= mg[0].loser;
        entry_winner[e] <= mg[0].winner;
        entry_birth[e] <= {mg_gx, mg_row_odd};
      end else if (mg_valid[1] && INDEX_W'(e) == cast.insert_entry[1]) begin
        entry_loser[e] <= mg[1].loser;
        entry_winner[e] <= mg[1].winner;
        entry_birth[e] <= {mg_gx, mg_row_odd};
      end else if (|mg_valid) begin
        entry_winner[e] <= winner_after[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      overflow <= 1'b0;
    end else if (drop[0]) begin
      overflow <= 1'b1;
    end
  end

  // Lookup of the incoming word
  // A pair of lanes holds at most one label, because two foreground neighbours of one
  // group always share their segment's label, so we look up four labels and not eight.
  logic [LANES-1:0][LABEL_W-1:0] read_label;
  word_t                         incoming;

  assign read_label = rd_data;

  // The merge pair of this cycle is applied to the found entry through the winner that the
  // entry takes in this cycle, and to an unmatched label by its own compare with the losers,
  // so neither waits for the lookup.
  always_comb begin
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      if (mg_valid[0] && entry_winner[e] == mg[0].loser) begin
        winner_after[e] = mg[0].winner;
      end else if (mg_valid[1] && entry_winner[e] == mg[1].loser) begin
        winner_after[e] = mg[1].winner;
      end else begin
        winner_after[e] = entry_winner[e];
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_lookup
    logic [LABEL_W-1:0]      raw;
    logic [ALT_ENTRIES-1:0]  match;
    logic [LABEL_W-1:0]      winner;
    logic [INDEX_W-1:0]      index;
    logic [1:0]              raw_loser;
    slot_t                   unmatched;

    assign raw = read_label[2*p] | read_label[2*p+1];
    assign raw_loser[0] = mg_valid[0] && raw == mg[0].loser;
    assign raw_loser[1] = mg_valid[1] && raw == mg[1].loser;

    always_comb begin
      winner = '0;
      index = '0;
      for (int e = 0; e < ALT_ENTRIES; e++) begin
        match[e] = entry_valid[e] && !drop_mask[e] && entry_loser[e] == raw;
        winner = winner | ({LABEL_W{match[e]}} & winner_after[e]);
        index = index | ({INDEX_W{match[e]}} & INDEX_W'(e));
      end

      if (raw_loser[0]) begin
        unmatched.label = mg[0].winner;
        unmatched.linked = 1'b1;
        unmatched.entry = cast.insert_entry[0];
      end else if (raw_loser[1]) begin
        unmatched.label = mg[1].winner;
        unmatched.linked = 1'b1;
        unmatched.entry = cast.insert_entry[1];
      end else begin
        unmatched.label = raw;
        unmatched.linked = 1'b0;
        unmatched.entry = '0;
      end
    end

    // The unmatched label joins as one more term of the lookup's OR, to keep the late
    // read data off a separate select.
    always_comb begin
      incoming.pair[p].label = winner | ({LABEL_W{~|match}} & unmatched.label);
      incoming.pair[p].linked = |match || unmatched.linked;
      incoming.pair[p].entry = index | ({INDEX_W{~|match}} & unmatched.entry);
    end

    one_entry_per_loser : assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
      !rd_valid || (match & (match - 1'b1)) == '0);
  end

  always_comb begin
    incoming.valid = rd_valid;
    incoming.last = rd_last;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming.mask[lane] = |read_label[lane];
    end
  end

  // Window queue
  word_t [QUEUE-1:0] queue;
  word_t [QUEUE-1:0] moved;
  word_t [QUEUE-1:0] shifted;
  word_t [QUEUE-1:0] queue_next;
  slot_t             left;
  slot_t             left_next;
  logic              left_mask;
  logic              left_mask_next;

  always_comb begin
    // Shift before the refresh, so the late merge pair meets only the refresh.
    for (int i = 0; i < QUEUE; i++) begin
      if (!pop) begin
        moved[i] = queue[i];
      end else if (i < QUEUE - 1) begin
        moved[i] = queue[i+1];
      end else begin
        moved[i] = '0;
      end
      shifted[i] = refresh_word(moved[i], cast);
    end

    queue_next = shifted;
    for (int i = 0; i < QUEUE; i++) begin
      if (incoming.valid && !shifted[i].valid && (i == 0 || shifted[i-1].valid)) begin
        queue_next[i] = incoming;
      end
    end
  end

  // A word changes only by a shift, an arrival or a merge pair, and drops come with a pair.
  logic queue_move;

  assign queue_move = pop || rd_valid || |mg_valid;

  // The left label is lane 7 of the word that leaves the queue, or 0 at a row start.
  slot_t left_moved;

  always_comb begin
    if (fire) begin
      if (pop && !row_end) begin
        left_moved = queue[0].pair[PAIRS-1];
        left_mask_next = queue[0].mask[LANES-1];
      end else begin
        left_moved = '0;
        left_mask_next = 1'b0;
      end
    end else begin
      left_moved = left;
      left_mask_next = left_mask;
    end
    left_next = refresh(left_moved, cast);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue[i].valid <= 1'b0;
      end
      left <= '0;
      left_mask <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue[i].valid <= queue_next[i].valid;
        if (queue_next[i].valid && queue_move) begin
          queue[i].last <= queue_next[i].last;
          queue[i].mask <= queue_next[i].mask;
          queue[i].pair <= queue_next[i].pair;
        end
      end
      if (fire || |mg_valid) begin
        left <= left_next;
        left_mask <= left_mask_next;
      end
    end
  end

  // Window
  always_comb begin
    left_label = left.label;
    for (int p = 0; p < PAIRS; p++) begin
      above_label[p] = queue[0].pair[p].label;
    end
    right_label = queue[1].pair[0].label;
    window_ready = queue[0].valid && (queue[0].last || queue[1].valid);
    window_ready_next = shifted[0].valid && (shifted[0].last || shifted[1].valid);
  end

  // Window of the next labelled group, for the compares made a cycle ahead. A word that
  // arrives in this cycle is left out, which is why it is only ready one cycle later.
  always_comb begin
    next_window[0] = left_next.label;
    for (int p = 0; p < PAIRS; p++) begin
      next_window[1+p] = shifted[0].pair[p].label;
    end
    next_window[5] = shifted[1].pair[0].label;
    next_mask = {shifted[1].valid && shifted[1].mask[0] && !shifted[0].last, shifted[0].mask,
                 left_mask_next};
  end

  always_comb begin
    queue_fill = '0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_fill = queue_fill + 3'(queue[i].valid);
    end
  end

  // Drop hazard
  // The label choice cannot see a drop in its own cycle, so we hold it for one cycle when a
  // window label of the next cycle is linked to an entry that the next insertion may drop.
  // A word arriving now cannot be in that window, so only the shifted queue is watched. The
  // test is kept off the free logic: the next drops lie within the ten oldest entries, and
  // none is possible unless this cycle leaves at least 63 entries.
  localparam int NEAR_HEAD = RUN_MAX + 2;

  logic               may_drop;
  slot_t [PAIRS+1:0]  watched;
  logic [PAIRS+1:0]   watched_hit;

  assign may_drop = count >= (INDEX_W+1)'(ALT_ENTRIES - 1)
                 || (count == (INDEX_W+1)'(ALT_ENTRIES - 2) && |mg_valid)
                 || (count == (INDEX_W+1)'(ALT_ENTRIES - 3) && &mg_valid);

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      watched[p] = shifted[0].pair[p];
    end
    watched[PAIRS] = shifted[1].pair[0];
    watched[PAIRS+1] = left_next;
    for (int i = 0; i < PAIRS + 2; i++) begin
      watched_hit[i] = watched[i].linked && (watched[i].entry - head) < INDEX_W'(NEAR_HEAD);
    end
  end

  assign hazard_next = insert_next && may_drop && |watched_hit;

  // Invariants
  logic [ALT_ENTRIES-1:0] free_expected;

  always_comb begin
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      free_expected[e] = entry_valid[e] && entry_birth[e] == {mg_gx, !mg_row_odd};
    end
  end

  free_run_at_head : assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    count_ones(free_mask) == count_ones(ALT_ENTRIES'(head_run))
    && (head_run & (head_run + 1'b1)) == '0);

  free_ready_current : assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !mg_done || (entry_valid & free_ready) == free_expected);

  head_hot_matches : assert property (@(posedge clk) disable iff (!rst_sync_n)
    head_hot == ALT_ENTRIES'(1) << head);

  count_matches_valid : assert property (@(posedge clk) disable iff (!rst_sync_n)
    count == count_ones(entry_valid));

  no_queue_overrun : assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(rd_valid && !pop && queue[QUEUE-1].valid));

endmodule
