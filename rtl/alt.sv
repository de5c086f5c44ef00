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
  logic [INDEX_W-1:0]      head;
  logic [INDEX_W-1:0]      tail;
  logic [INDEX_W:0]        count;

  // Drops and frees
  // The entries of one birth group are consecutive and, when they are freed, the oldest, so
  // the freed run starts at the head and is never longer than a group's merges (eight).
  localparam int RUN_MAX = 8;

  logic [1:0]              insert_count;
  logic [INDEX_W+1:0]      fill_after;
  logic [1:0]              drop;
  logic [INDEX_W-1:0]      head_second;
  logic [ALT_ENTRIES-1:0]  drop_mask;
  logic [ALT_ENTRIES-1:0]  free_mask;
  logic [RUN_MAX-1:0]      head_run;
  logic [3:0]              free_run;
  logic [3:0]              removed;
  logic [INDEX_W-1:0]      head_next;
  logic [INDEX_W:0]        count_next;
  broadcast_t              cast;

  assign insert_count = {1'b0, mg_valid[0]} + {1'b0, mg_valid[1]};
  assign fill_after = (INDEX_W+2)'(count) + (INDEX_W+2)'(insert_count);
  assign drop[0] = fill_after > (INDEX_W+2)'(ALT_ENTRIES);
  assign drop[1] = fill_after > (INDEX_W+2)'(ALT_ENTRIES + 1);
  assign head_second = head + 1'b1;

  always_comb begin
    for (int e = 0; e < ALT_ENTRIES; e++) begin
      drop_mask[e] = (drop[0] && INDEX_W'(e) == head) || (drop[1] && INDEX_W'(e) == head_second);
      free_mask[e] = mg_done && entry_valid[e] && entry_birth[e] == {mg_gx, !mg_row_odd};
    end

    for (int i = 0; i < RUN_MAX; i++) begin
      head_run[i] = free_mask[INDEX_W'(head + INDEX_W'(i))];
    end
    free_run = '0;
    for (int i = RUN_MAX - 1; i >= 0; i--) begin
      free_run = head_run[i] ? free_run + 1'b1 : '0;
    end

    removed = (free_run > {2'b00, drop[1], drop[0] && !drop[1]}) ? free_run
            : {2'b00, drop[1], drop[0] && !drop[1]};
  end

  assign head_next = head + INDEX_W'(removed);
  assign count_next = count + (INDEX_W+1)'(insert_count) - (INDEX_W+1)'(removed);

  always_comb begin
    cast.valid = mg_valid;
    cast.merge = mg;
    cast.drop = drop;
    cast.drop_entry[0] = head;
    cast.drop_entry[1] = head_second;
    cast.drop_loser[0] = entry_loser[head];
    cast.drop_loser[1] = entry_loser[head_second];
    cast.insert_entry[0] = tail;
    cast.insert_entry[1] = tail + 1'b1;
  end

  // Table update
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int e = 0; e < ALT_ENTRIES; e++) begin
        if ((mg_valid[0] && INDEX_W'(e) == cast.insert_entry[0])
            || (mg_valid[1] && INDEX_W'(e) == cast.insert_entry[1])) begin
          entry_valid[e] <= 1'b1;
        end else if (drop_mask[e] || free_mask[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      head <= head_next;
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
      end else if (mg_valid[0] && entry_winner[e] == mg[0].loser) begin
        entry_winner[e] <= mg[0].winner;
      end else if (mg_valid[1] && entry_winner[e] == mg[1].loser) begin
        entry_winner[e] <= mg[1].winner;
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

  for (genvar p = 0; p < PAIRS; p++) begin : g_lookup
    logic [LABEL_W-1:0]      raw;
    logic [ALT_ENTRIES-1:0]  match;
    logic [LABEL_W-1:0]      winner;
    logic [INDEX_W-1:0]      index;
    slot_t                   found;

    assign raw = read_label[2*p] | read_label[2*p+1];

    always_comb begin
      winner = '0;
      index = '0;
      for (int e = 0; e < ALT_ENTRIES; e++) begin
        match[e] = entry_valid[e] && !drop_mask[e] && entry_loser[e] == raw;
        winner = winner | ({LABEL_W{match[e]}} & entry_winner[e]);
        index = index | ({INDEX_W{match[e]}} & INDEX_W'(e));
      end
      found.label = (|match) ? winner : raw;
      found.linked = |match;
      found.entry = index;
    end

    assign incoming.pair[p] = refresh(found, cast);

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
  word_t [QUEUE-1:0] refreshed;
  word_t [QUEUE-1:0] shifted;
  word_t [QUEUE-1:0] queue_next;
  slot_t             left;
  slot_t             left_next;
  logic              left_mask;
  logic              left_mask_next;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      refreshed[i] = refresh_word(queue[i], cast);
    end

    for (int i = 0; i < QUEUE; i++) begin
      if (!pop) begin
        shifted[i] = refreshed[i];
      end else if (i < QUEUE - 1) begin
        shifted[i] = refreshed[i+1];
      end else begin
        shifted[i] = '0;
      end
    end

    queue_next = shifted;
    for (int i = 0; i < QUEUE; i++) begin
      if (incoming.valid && !shifted[i].valid && (i == 0 || shifted[i-1].valid)) begin
        queue_next[i] = incoming;
      end
    end
  end

  // The left label is lane 7 of the word that leaves the queue, or 0 at a row start.
  always_comb begin
    if (fire) begin
      if (pop && !row_end) begin
        left_next = refreshed[0].pair[PAIRS-1];
        left_mask_next = refreshed[0].mask[LANES-1];
      end else begin
        left_next = '0;
        left_mask_next = 1'b0;
      end
    end else begin
      left_next = refresh(left, cast);
      left_mask_next = left_mask;
    end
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
        if (queue_next[i].valid) begin
          queue[i].last <= queue_next[i].last;
          queue[i].mask <= queue_next[i].mask;
          queue[i].pair <= queue_next[i].pair;
        end
      end
      left <= left_next;
      left_mask <= left_mask_next;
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

  assign may_drop = fill_after >= (INDEX_W+2)'(ALT_ENTRIES - 1);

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
  free_run_at_head : assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    count_ones(free_mask) == (INDEX_W+1)'(free_run));

  count_matches_valid : assert property (@(posedge clk) disable iff (!rst_sync_n)
    count == count_ones(entry_valid));

  no_queue_overrun : assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(rd_valid && !pop && queue[QUEUE-1].valid));

endmodule
