// The labeller gives each foreground segment of a group the smallest label it touches in
// the row above or on its left, joins segments that share a label, hands out new labels and
// issues the group's merges two a cycle. Whatever depends only on the foreground bits and
// the next window is prepared a cycle ahead, and the merge pair and W of the cycle before
// enter the label choice as selections of the previous candidates, so chained merges
// resolve in one cycle. The row above comes from u_linemem through the active label table.

module labeler
  import tw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pass_cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pass_start,
  input  logic                  adv,

  input  logic                  lb_valid,
  input  grp_pos_t              lb_pos,
  input  fg_lane_t [LANES-1:0]  lb_lanes,

  output logic                  map_valid,
  output logic [MAP_W-1:0]      map_group,
  output logic [3:0]            cl_valid,
  output closure_t [3:0]        cl,
  output logic [1:0]            mg_valid,
  output merge_t [1:0]          mg,
  output logic [COUNT_W-1:0]    sink_blocks,
  output logic [LABEL_W-1:0]    labels_used,
  output logic                  label_done,
  output logic                  alt_overflow,
  output logic                  sink_used,
  output logic                  stall_label,

  input  logic                  bist_mode,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [6:0]            bist_addr,
  input  logic [127:0]          bist_wdata,
  output logic [127:0]          bist_rdata
);

  localparam int SLOTS = LANES / 2;
  localparam int SOURCES = 7;
  localparam int WINDOW = 6;
  localparam int CANDIDATES = 9;
  localparam int SUM_W = 11;
  localparam int RUN_SUM_W = 18;
  localparam logic [LABEL_W-1:0] LAST_FRESH = 10'd1022;

  // Segment shape of a group, from the foreground bits alone. Slot m holds the segment that
  // starts in lanes 2m or 2m+1; a pair never holds two starts.
  typedef struct packed {
    logic [LANES-1:0]                 fg;
    logic [SLOTS-1:0]                 exists;
    logic [SLOTS-1:0][LANES-1:0]      member;
    logic [SLOTS-1:0][LANES+1:0]      reach;
    logic [SLOTS-1:0][2:0]            first;
    logic [SLOTS-1:0][2:0]            last;
    logic [SLOTS-1:0][3:0]            count;
    logic [SLOTS-1:0][SUM_W-1:0]      sum;
  } shape_t;

  function automatic logic [3:0] count_lanes(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // Residual sum of a segment's lanes, added as a tree: as a running sum over the lanes,
  // synthesis chained eight adders from lb_lanes to the group register (run record R8).
  function automatic logic [SUM_W-1:0] segment_sum(input logic [LANES-1:0] member,
                                                    input fg_lane_t [LANES-1:0] lanes);
    logic [LANES-1:0][SUM_W-1:0]   term;
    logic [LANES/2-1:0][SUM_W-1:0] pair;
    for (int i = 0; i < LANES; i++) begin
      term[i] = member[i] ? SUM_W'(lanes[i].residual) : '0;
    end
    for (int i = 0; i < LANES / 2; i++) begin
      pair[i] = term[2*i] + term[2*i+1];
    end
    return (pair[0] + pair[1]) + (pair[2] + pair[3]);
  endfunction

  if (LANES != 8) begin : g_segment_sum_width
    $error("segment_sum adds eight lanes");
  end

  function automatic shape_t shape_of(input fg_lane_t [LANES-1:0] lanes);
    shape_t             shape;
    logic [LANES-1:0]   start;
    logic               in_segment;
    shape = '0;
    for (int i = 0; i < LANES; i++) begin
      shape.fg[i] = lanes[i].valid && lanes[i].foreground && !lanes[i].noise;
    end
    for (int i = 0; i < LANES; i++) begin
      start[i] = shape.fg[i] && (i == 0 || !shape.fg[i-1]);
    end
    for (int m = 0; m < SLOTS; m++) begin
      in_segment = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (i == 2*m) begin
          in_segment = start[i];
        end else if (i == 2*m + 1) begin
          in_segment = start[i] || (in_segment && shape.fg[i]);
        end else if (i > 2*m + 1) begin
          in_segment = in_segment && shape.fg[i];
        end else begin
          in_segment = 1'b0;
        end
        shape.member[m][i] = in_segment;
        if (in_segment) begin
          shape.last[m] = 3'(i);
        end
      end
      shape.count[m] = count_lanes(shape.member[m]);
      shape.sum[m] = segment_sum(shape.member[m], lanes);
      shape.exists[m] = start[2*m] || start[2*m+1];
      shape.first[m] = start[2*m] ? 3'(2*m) : 3'(2*m + 1);
      // position k-1 of the row above is touched by lanes k-2, k-1 and k
      for (int k = 0; k < LANES + 2; k++) begin
        for (int i = k - 2; i <= k; i++) begin
          if (i >= 0 && i < LANES && shape.member[m][i]) begin
            shape.reach[m][k] = 1'b1;
          end
        end
      end
    end
    return shape;
  endfunction

  function automatic logic [2:0] count_slots(input logic [SLOTS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int m = 0; m < SLOTS; m++) begin
      total = total + 3'(bits[m]);
    end
    return total;
  endfunction

  function automatic logic [LABEL_W-1:0] fresh_label(input logic [LABEL_W:0] base,
                                                      input logic [2:0] offset);
    logic [LABEL_W:0] label;
    label = base + (LABEL_W+1)'(offset);
    return (label > (LABEL_W+1)'(LAST_FRESH)) ? SINK_LABEL : label[LABEL_W-1:0];
  endfunction

  // Stage register
  logic                  group_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  grp_pos_t              group_pos;
  /* verilator lint_on UNUSEDSIGNAL */
  fg_lane_t [LANES-1:0]  group_lanes;
  shape_t                group;
  logic                  fire;
  logic                  extra;
  logic                  next_valid;

  assign fire = adv && group_valid;
  assign next_valid = adv ? lb_valid : group_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      group_valid <= 1'b0;
    end else if (adv) begin
      group_valid <= lb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && lb_valid) begin
      group_pos <= lb_pos;
      group_lanes <= lb_lanes;
      group <= shape_of(lb_lanes);
    end
  end

  // Window of the row above, with the merge pair of this cycle still to be applied
  logic [LABEL_W-1:0]               left_word;
  logic [LABEL_W-1:0]               left_label;
  logic [SLOTS-1:0][LABEL_W-1:0]    above_label;
  logic [LABEL_W-1:0]               right_label;
  logic [WINDOW-1:0][LABEL_W-1:0]   next_window;
  logic [LANES+1:0]                 next_mask;
  logic                             window_ready;
  logic                             window_ready_next;
  logic                             hazard_next;
  logic [2:0]                       queue_fill;
  logic                             row_zero;

  assign row_zero = group_pos.y == '0;

  // Candidates: W, P[-1], the four pairs of P[0..7], P[8], and the two winners of the
  // merge pair. Sources 0 to 6 are labels of the group, 7 and 8 stand for the winners.
  logic [CANDIDATES-1:0][LABEL_W-1:0] value;

  // The merge pair and W are kept as selections of the candidates of the group that made
  // them (the reference), and every compare against them was made a cycle ahead, so the
  // label choice starts from flops and ends in flops without a 10-bit compare or mux.
  logic [CANDIDATES-1:0][LABEL_W-1:0]    reference;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] reference_equal;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] reference_less;
  logic [1:0][CANDIDATES-1:0]            pair_loser;
  logic [1:0][CANDIDATES-1:0]            pair_winner;
  logic [CANDIDATES-1:0]                 left_select;
  logic                                  left_fresh;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      mg[k].loser = '0;
      mg[k].winner = '0;
      for (int u = 0; u < CANDIDATES; u++) begin
        mg[k].loser = mg[k].loser | ({LABEL_W{pair_loser[k][u]}} & reference[u]);
        mg[k].winner = mg[k].winner | ({LABEL_W{pair_winner[k][u]}} & reference[u]);
      end
    end
  end

  always_comb begin
    value[0] = left_word;
    value[1] = left_label;
    for (int p = 0; p < SLOTS; p++) begin
      value[2+p] = above_label[p];
    end
    value[6] = right_label;
    value[7] = mg[0].winner;
    value[8] = mg[1].winner;
  end

  // Compares for the next cycle
  // The window of the next labelled group comes from the table's next state; its labels
  // are compared with each other and with the candidates that the next pair and W select.
  logic [CANDIDATES-1:0][LABEL_W-1:0]    compare_to;
  logic [WINDOW-1:0][CANDIDATES-1:0]     cross_equal;
  logic [WINDOW-1:0][CANDIDATES-1:0]     cross_less;
  logic [WINDOW-1:0][WINDOW-1:0]         window_equal;
  logic [WINDOW-1:0][WINDOW-1:0]         window_less;

  logic [WINDOW-1:0][CANDIDATES-1:0]     next_cross_equal;

  // The select is written as and-or rather than as a mux, because synthesis would share
  // the mux with the load of reference, which then loses its enable and its clock gate.
  always_comb begin
    for (int u = 0; u < CANDIDATES; u++) begin
      compare_to[u] = ({LABEL_W{fire}} & value[u]) | ({LABEL_W{!fire}} & reference[u]);
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      for (int u = 0; u < CANDIDATES; u++) begin
        next_cross_equal[w][u] = next_window[w] == compare_to[u];
      end
    end
  end

  // The compares are used only by a label choice, so they load only for a group that can
  // be labelled in the next cycle.
  always_ff @(posedge clk) begin
    if (next_valid) begin
      for (int w = 0; w < WINDOW; w++) begin
        for (int u = 0; u < CANDIDATES; u++) begin
          cross_equal[w][u] <= next_cross_equal[w][u];
          cross_less[w][u] <= next_window[w] < compare_to[u];
        end
        for (int x = 0; x < WINDOW; x++) begin
          window_equal[w][x] <= next_window[w] == next_window[x];
          window_less[w][x] <= next_window[w] < next_window[x];
        end
      end
    end
  end

  // Candidate order
  // A fresh W is larger than every other label, because labels are handed out in order.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] select;
  logic [SOURCES-1:0]                    matched_first;
  logic [SOURCES-1:0]                    matched_second;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] equal;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] less;

  function automatic logic is_window(input int u);
    return u >= 1 && u <= WINDOW;
  endfunction

  always_comb begin
    select = '0;
    select[0] = left_select;
    select[7] = pair_winner[0];
    select[8] = pair_winner[1];

    for (int u = 0; u < CANDIDATES; u++) begin
      for (int v = 0; v < CANDIDATES; v++) begin
        equal[u][v] = 1'b0;
        less[u][v] = 1'b0;
        if (u == v) begin
          equal[u][v] = 1'b1;
        end else if (is_window(u) && is_window(v)) begin
          equal[u][v] = window_equal[u-1][v-1];
          less[u][v] = window_less[u-1][v-1];
        end else if (is_window(u)) begin
          equal[u][v] = |(select[v] & cross_equal[u-1]);
          less[u][v] = |(select[v] & cross_less[u-1]);
          if (v == 0 && left_fresh) begin
            equal[u][v] = 1'b0;
            less[u][v] = 1'b1;
          end
        end else if (is_window(v)) begin
          equal[u][v] = |(select[u] & cross_equal[v-1]);
          less[u][v] = |(select[u] & ~cross_equal[v-1] & ~cross_less[v-1]);
          if (u == 0 && left_fresh) begin
            equal[u][v] = 1'b0;
            less[u][v] = 1'b0;
          end
        end else begin
          // the diagonal of reference_equal always loads 1, so it is read as a constant
          for (int x = 0; x < CANDIDATES; x++) begin
            for (int y = 0; y < CANDIDATES; y++) begin
              equal[u][v] = equal[u][v]
                         || (select[u][x] && select[v][y] && (x == y || reference_equal[x][y]));
              less[u][v] = less[u][v] || (select[u][x] && select[v][y] && reference_less[x][y]);
            end
          end
          if (u == 0 && left_fresh) begin
            equal[u][v] = 1'b0;
            less[u][v] = 1'b0;
          end
          if (v == 0 && left_fresh) begin
            equal[u][v] = 1'b0;
            less[u][v] = 1'b1;
          end
        end
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      matched_first[s] = is_window(s) && mg_valid[0] && |(pair_loser[0] & cross_equal[s == 0 ? 0 : s-1]);
      matched_second[s] = is_window(s) && mg_valid[1] && |(pair_loser[1] & cross_equal[s == 0 ? 0 : s-1]);
    end
  end

  // Candidates of each segment
  // Which window labels a segment touches, and how segments link through equal window
  // labels, depends only on the next group's foreground bits and the next window, so it is
  // prepared a cycle ahead. Links through W and the two winners are added in the cycle.
  // The stall decides which group comes next, the arriving one or the one held, so both
  // are prepared in full and the stall selects between them at the end: a select of the
  // shape at the start put the stall 36 cells ahead of window_touch (run record R3).
  typedef struct packed {
    logic [SLOTS-1:0][WINDOW-1:0]      present;
    logic [SLOTS-1:0]                  window_sink;
    logic [SLOTS-1:0][SLOTS-1:0]       linked;
    logic [SLOTS-1:0][CANDIDATES-1:0]  touch;
  } prepared_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic prepared_t prepare(input shape_t                            next_shape,
                                        input logic [LANES+1:0]                  next_position,
                                        input logic [WINDOW-1:0][LABEL_W-1:0]    next_window,
                                        input logic [WINDOW-1:0][WINDOW-1:0]     next_equal,
                                        input logic [WINDOW-1:0][CANDIDATES-1:0] next_cross_equal);
  /* verilator lint_on UNUSEDSIGNAL */
    prepared_t                     result;
    logic [SLOTS-1:0][WINDOW-1:0]  next_present;
    result = '0;
    for (int m = 0; m < SLOTS; m++) begin
      logic [WINDOW-1:0] touched;
      touched[0] = next_shape.reach[m][0] && next_position[0];
      for (int p = 0; p < SLOTS; p++) begin
        touched[1+p] = (next_shape.reach[m][2*p+1] && next_position[2*p+1])
                    || (next_shape.reach[m][2*p+2] && next_position[2*p+2]);
      end
      touched[5] = next_shape.reach[m][LANES+1] && next_position[LANES+1];
      result.window_sink[m] = 1'b0;
      for (int w = 0; w < WINDOW; w++) begin
        next_present[m][w] = touched[w] && next_window[w] != SINK_LABEL;
        result.window_sink[m] = result.window_sink[m] || (touched[w] && next_window[w] == SINK_LABEL);
      end
    end
    result.present = next_present;
    // which candidates of the group before meet a window label of each segment
    for (int m = 0; m < SLOTS; m++) begin
      for (int u = 0; u < CANDIDATES; u++) begin
        result.touch[m][u] = 1'b0;
        for (int w = 0; w < WINDOW; w++) begin
          result.touch[m][u] = result.touch[m][u] || (next_present[m][w] && next_cross_equal[w][u]);
        end
      end
    end
    for (int m = 0; m < SLOTS; m++) begin
      for (int n = 0; n < SLOTS; n++) begin
        result.linked[m][n] = m == n && next_shape.exists[m];
        for (int w = 0; w < WINDOW; w++) begin
          for (int x = 0; x < WINDOW; x++) begin
            result.linked[m][n] = result.linked[m][n]
                               || (next_present[m][w] && next_present[n][x] && next_equal[w][x]);
          end
        end
      end
    end
    return result;
  endfunction

  logic                              take_next;
  logic                              next_row_zero;
  logic [SLOTS-1:0][WINDOW-1:0]      next_present;
  logic [SLOTS-1:0]                  next_window_sink;
  logic [WINDOW-1:0][WINDOW-1:0]     next_equal;
  logic [SLOTS-1:0][SLOTS-1:0]       next_linked;
  logic [SLOTS-1:0][WINDOW-1:0]      window_present;
  logic [SLOTS-1:0]                  window_sink;
  logic [SLOTS-1:0][SLOTS-1:0]       window_linked;
  logic [SLOTS-1:0][CANDIDATES-1:0]  next_touch;
  logic [SLOTS-1:0][CANDIDATES-1:0]  window_touch;
  prepared_t                         prepared_arriving;
  prepared_t                         prepared_held;
  prepared_t                         prepared;

  assign take_next = adv && lb_valid;
  assign next_row_zero = take_next ? lb_pos.y == '0 : row_zero;

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      for (int x = 0; x < WINDOW; x++) begin
        next_equal[w][x] = next_window[w] == next_window[x];
      end
    end
  end

  assign prepared_arriving = prepare(shape_of(lb_lanes), lb_pos.y == '0 ? '0 : next_mask,
                                     next_window, next_equal, next_cross_equal);
  assign prepared_held = prepare(group, row_zero ? '0 : next_mask,
                                 next_window, next_equal, next_cross_equal);
  assign prepared = take_next ? prepared_arriving : prepared_held;
  assign next_present = prepared.present;
  assign next_window_sink = prepared.window_sink;
  assign next_linked = prepared.linked;
  assign next_touch = prepared.touch;

  always_ff @(posedge clk) begin
    if (next_valid) begin
      window_present <= next_present;
      window_sink <= next_window_sink;
      window_linked <= next_linked;
      window_touch <= next_touch;
    end
  end

  logic [SLOTS-1:0][CANDIDATES-1:0]  present;
  logic [SLOTS-1:0]                  has_candidate;
  logic [SLOTS-1:0]                  has_sink;
  logic                              left_touched;
  logic                              left_present;
  logic                              left_sink;

  assign left_touched = group.member[0][0] && left_word != '0;
  assign left_sink = left_word == SINK_LABEL;
  assign left_present = left_touched && !left_sink;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      present[m] = '0;
      present[m][0] = m == 0 && left_present;
      present[m][WINDOW:1] = window_present[m];
      has_sink[m] = window_sink[m] || (m == 0 && left_touched && left_sink);
      has_candidate[m] = |present[m][WINDOW:0];
      present[m][7] = mg_valid[0] && |(pair_loser[0] & window_touch[m]);
      present[m][8] = mg_valid[1] && |(pair_loser[1] & window_touch[m]);
    end
  end

  // Local components
  // A matched source keeps its own label as a candidate next to the winner that replaces
  // it. It can never be the minimum, and it joins only what the winner would join.
  // Segments link through equal window labels (prepared a cycle ahead), through W, and
  // through the two winners: every segment that holds a winner's label, replaced or
  // original, joins every other such segment, and both sets join when the winners are equal.
  logic [1:0][SLOTS-1:0]                 holds_winner;
  logic                                  winners_equal;
  logic [SLOTS-1:0]                      holds_left;
  logic [SLOTS-1:0][SLOTS-1:0]           linked;
  logic [SLOTS-1:0][SLOTS-1:0]           joined;
  logic [SLOTS-1:0][CANDIDATES-1:0]      holds_less;
  logic [SLOTS-1:0][CANDIDATES-1:0]      below;
  logic [SLOTS-1:0][CANDIDATES-1:0]      in_component;
  logic [SLOTS-1:0][CANDIDATES-1:0]      minimum;
  logic [SLOTS-1:0][LABEL_W-1:0]         winner;

  // W and both winners are minima of components of the group before, and those components
  // share no label, so two of them are equal exactly when their selections meet.
  assign winners_equal = |(pair_winner[0] & pair_winner[1]);

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      for (int k = 0; k < 2; k++) begin
        holds_winner[k][m] = mg_valid[k] && (|(pair_loser[k] & window_touch[m])
                                          || |(pair_winner[k] & window_touch[m])
                                          || (present[m][0] && |(pair_winner[k] & left_select)));
      end
      holds_left[m] = !left_fresh && |(left_select & window_touch[m]);
    end

    for (int m = 0; m < SLOTS; m++) begin
      for (int n = 0; n < SLOTS; n++) begin
        linked[m][n] = window_linked[m][n]
                    || (holds_winner[0][m] && holds_winner[0][n])
                    || (holds_winner[1][m] && holds_winner[1][n])
                    || (winners_equal && holds_winner[0][m] && holds_winner[1][n])
                    || (winners_equal && holds_winner[1][m] && holds_winner[0][n])
                    || (present[m][0] && holds_left[n])
                    || (present[n][0] && holds_left[m]);
      end
    end

    // closure over four slots: paths of up to three links
    for (int m = 0; m < SLOTS; m++) begin
      for (int n = 0; n < SLOTS; n++) begin
        joined[m][n] = linked[m][n];
        if (m != n) begin
          for (int k = 0; k < SLOTS; k++) begin
            if (k != m && k != n) begin
              joined[m][n] = joined[m][n] || (linked[m][k] && linked[k][n]);
              for (int l = 0; l < SLOTS; l++) begin
                if (l != m && l != n && l != k) begin
                  joined[m][n] = joined[m][n] || (linked[m][k] && linked[k][l] && linked[l][n]);
                end
              end
            end
          end
        end
      end
    end

    // a component's minimum is every candidate of it with nothing smaller in it
    for (int n = 0; n < SLOTS; n++) begin
      for (int u = 0; u < CANDIDATES; u++) begin
        holds_less[n][u] = 1'b0;
        for (int v = 0; v < CANDIDATES; v++) begin
          holds_less[n][u] = holds_less[n][u] || (present[n][v] && less[v][u]);
        end
      end
    end
    for (int m = 0; m < SLOTS; m++) begin
      winner[m] = '0;
      for (int u = 0; u < CANDIDATES; u++) begin
        in_component[m][u] = 1'b0;
        below[m][u] = 1'b0;
        for (int n = 0; n < SLOTS; n++) begin
          in_component[m][u] = in_component[m][u] || (joined[m][n] && present[n][u]);
          below[m][u] = below[m][u] || (joined[m][n] && holds_less[n][u]);
        end
        minimum[m][u] = in_component[m][u] && !below[m][u];
        winner[m] = winner[m] | ({LABEL_W{minimum[m][u]}} & value[u]);
      end
    end
  end

  // New labels, in lane order
  logic [LABEL_W:0]                  fresh_base;
  logic [SLOTS-1:0][LABEL_W-1:0]     fresh;
  logic [SLOTS-1:0]                  is_new;
  logic [SLOTS-1:0][LABEL_W-1:0]     new_label;
  logic [SLOTS-1:0]                  slot_sink;
  logic [SLOTS-1:0][LABEL_W-1:0]     slot_label;
  logic [LANES-1:0][LABEL_W-1:0]     lane_label;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      is_new[m] = group.exists[m] && !has_candidate[m] && !has_sink[m];
    end
    for (int m = 0; m < SLOTS; m++) begin
      new_label[m] = fresh[count_slots(is_new & SLOTS'((1 << m) - 1))];
      slot_sink[m] = group.exists[m] && !has_candidate[m]
                  && (has_sink[m] || new_label[m] == SINK_LABEL);
      if (has_candidate[m]) begin
        slot_label[m] = winner[m];
      end else if (has_sink[m]) begin
        slot_label[m] = SINK_LABEL;
      end else begin
        slot_label[m] = new_label[m];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_label[i] = '0;
      for (int m = 0; m < SLOTS; m++) begin
        lane_label[i] = lane_label[i] | ({LABEL_W{group.member[m][i]}} & slot_label[m]);
      end
    end
  end

  // Merges of the group
  // Every slot of a component sees the same candidates, so the slots that hold a candidate
  // stand for its component.
  logic [CANDIDATES-1:0]               live;
  logic [CANDIDATES-1:0]               effective;
  logic [CANDIDATES-1:0]               beaten;
  logic [CANDIDATES-1:0]               loser;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] component_minimum;

  always_comb begin
    for (int u = 0; u < CANDIDATES; u++) begin
      live[u] = 1'b0;
      beaten[u] = 1'b0;
      component_minimum[u] = '0;
      for (int m = 0; m < SLOTS; m++) begin
        live[u] = live[u] || present[m][u];
        beaten[u] = beaten[u] || (present[m][u] && below[m][u]);
        if (present[m][u]) begin
          component_minimum[u] = component_minimum[u] | minimum[m];
        end
      end
      effective[u] = live[u];
      if (u < SOURCES) begin
        effective[u] = live[u] && !matched_first[u] && !matched_second[u];
      end
    end
    for (int u = 0; u < CANDIDATES; u++) begin
      loser[u] = effective[u] && beaten[u];
      for (int v = 0; v < u; v++) begin
        loser[u] = loser[u] && !(effective[v] && equal[v][u]);
      end
    end
  end

  // The two smallest losers of a set, in order
  function automatic logic [1:0][CANDIDATES-1:0] pick_two(
      input logic [CANDIDATES-1:0] set,
      input logic [CANDIDATES-1:0][CANDIDATES-1:0] order);
    logic [1:0][CANDIDATES-1:0] pick;
    logic below_one;
    logic below_two;
    for (int u = 0; u < CANDIDATES; u++) begin
      below_one = 1'b0;
      below_two = 1'b0;
      for (int v = 0; v < CANDIDATES; v++) begin
        for (int w = v + 1; w < CANDIDATES; w++) begin
          below_two = below_two || (set[v] && order[v][u] && set[w] && order[w][u]);
        end
        below_one = below_one || (set[v] && order[v][u]);
      end
      pick[0][u] = set[u] && !below_one;
      pick[1][u] = set[u] && below_one && !below_two;
    end
    return pick;
  endfunction

  function automatic logic [CANDIDATES-1:0] winner_of(
      input logic [CANDIDATES-1:0] pick,
      input logic [CANDIDATES-1:0][CANDIDATES-1:0] minimum_of);
    logic [CANDIDATES-1:0] selected;
    selected = '0;
    for (int u = 0; u < CANDIDATES; u++) begin
      if (pick[u]) begin
        selected = selected | minimum_of[u];
      end
    end
    return selected;
  endfunction

  // How many merges a set holds, as at least one, two and three. The counts of the halves
  // are joined as a tree: written as a scan over the candidates, synthesis kept it a chain
  // of seven cells in front of mg_valid (run record R8).
  function automatic logic [2:0] join_counts(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] seen;
    seen[0] = a[0] || b[0];
    seen[1] = a[1] || b[1] || (a[0] && b[0]);
    seen[2] = a[2] || b[2] || (a[1] && b[0]) || (a[0] && b[1]);
    return seen;
  endfunction

  if (CANDIDATES != 9) begin : g_at_least_width
    $error("at_least joins nine candidates");
  end

  function automatic logic [2:0] at_least(input logic [CANDIDATES-1:0] set);
    logic [3:0][2:0] two;
    logic [1:0][2:0] four;
    for (int i = 0; i < 4; i++) begin
      two[i] = join_counts({2'b00, set[2*i]}, {2'b00, set[2*i+1]});
    end
    four[0] = join_counts(two[0], two[1]);
    four[1] = join_counts(two[2], two[3]);
    return join_counts(join_counts(four[0], four[1]), {2'b00, set[CANDIDATES-1]});
  endfunction

  // The valids and the done flags count the losers instead of waiting for the picks.
  logic [1:0][CANDIDATES-1:0] first_pick;
  logic [CANDIDATES-1:0]      rest;
  logic [2:0]                 loser_count;

  assign first_pick = pick_two(loser, less);
  assign rest = loser & ~first_pick[0] & ~first_pick[1];
  assign loser_count = at_least(loser);

  // Merges left for the extra cycles
  logic [CANDIDATES-1:0]                  pending;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]  pending_minimum;
  logic [1:0][CANDIDATES-1:0]             extra_pick;
  logic [CANDIDATES-1:0]                  pending_rest;

  logic [2:0]                             pending_count;

  assign extra_pick = pick_two(pending, reference_less);
  assign pending_rest = pending & ~extra_pick[0] & ~extra_pick[1];
  assign pending_count = at_least(pending);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      pending <= '0;
    end else if (fire) begin
      pending <= rest;
    end else if (extra) begin
      pending <= pending_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      pending_minimum <= component_minimum;
    end
  end

  // Run closures
  // A run that reaches lane 7 is closed in the next group, which can then hold five
  // closures when it is the last of its row; the fifth waits for one extra cycle.
  logic                     carry_valid;
  logic                     carry_sink;
  logic [X_W:0]             carry_count;
  logic [RUN_SUM_W-1:0]     carry_sum;
  logic [X_W-1:0]           carry_xmin;
  logic [SLOTS-1:0]         run_joined;
  logic [SLOTS-1:0][X_W:0]  run_count;
  logic [SLOTS-1:0][RUN_SUM_W-1:0] run_sum;
  logic [SLOTS-1:0][X_W-1:0] run_xmin;
  logic [SLOTS-1:0]         run_closes;
  logic                     carry_closes;
  closure_t                 carry_closure;
  logic [SLOTS-1:0]         carry_slot;
  logic                     carry_waits;
  closure_t [SLOTS-1:0]     closure;
  logic                     closure_pending;
  closure_t                 closure_held;
  logic [1:0]               lane7_slot;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      run_joined[m] = m == 0 && group.member[0][0] && carry_valid && !carry_sink;
      run_count[m] = (X_W+1)'(group.count[m]) + (run_joined[m] ? carry_count : '0);
      run_sum[m] = RUN_SUM_W'(group.sum[m]) + (run_joined[m] ? carry_sum : '0);
      // slot m starts in lane 2m or 2m+1, so only the low bit of first is read
      run_xmin[m] = run_joined[m] ? carry_xmin : {group_pos.gx, 2'(m), group.first[m][0]};
      run_closes[m] = group.exists[m] && !slot_sink[m]
                   && !(group.member[m][LANES-1] && !group_pos.row_last);
      closure[m].label = slot_label[m];
      closure[m].count = run_count[m];
      closure[m].ressum = run_sum[m];
      closure[m].xmin = run_xmin[m];
      closure[m].xmax = {group_pos.gx, group.last[m]};
      closure[m].y = group_pos.y;
    end

    carry_closes = carry_valid && !carry_sink && !group.fg[0];
    carry_closure.label = left_word;
    carry_closure.count = carry_count;
    carry_closure.ressum = carry_sum;
    carry_closure.xmin = carry_xmin;
    carry_closure.xmax = {group_pos.gx, 3'd0} - 1'b1;
    carry_closure.y = group_pos.y;

    carry_slot = '0;
    carry_waits = carry_closes;
    for (int m = 0; m < SLOTS; m++) begin
      if (carry_waits && !run_closes[m]) begin
        carry_slot[m] = 1'b1;
        carry_waits = 1'b0;
      end
    end

    lane7_slot = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (group.member[m][LANES-1]) begin
        lane7_slot = 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      carry_valid <= 1'b0;
    end else if (fire) begin
      carry_valid <= group.fg[LANES-1] && !group_pos.row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && group.fg[LANES-1] && !group_pos.row_last) begin
      carry_sink <= slot_sink[lane7_slot];
      carry_count <= run_count[lane7_slot];
      carry_sum <= run_sum[lane7_slot];
      carry_xmin <= run_xmin[lane7_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      closure_pending <= 1'b0;
    end else if (fire) begin
      closure_pending <= carry_waits;
    end else if (extra) begin
      closure_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && carry_waits) begin
      closure_held <= carry_closure;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      cl_valid <= '0;
    end else if (fire) begin
      cl_valid <= run_closes | carry_slot;
    end else if (extra) begin
      cl_valid <= {3'b000, closure_pending};
    end else begin
      cl_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int m = 0; m < SLOTS; m++) begin
        cl[m] <= carry_slot[m] ? carry_closure : closure[m];
      end
    end else if (extra && closure_pending) begin
      // a held closure is a carried run, which ends in lane 7 of the group before
      cl[0] <= closure_held;
      cl[0].xmax[2:0] <= 3'd7;
    end
  end

  // Merge pair register
  // This pair is what the table inserts and what the next label choice must already see.
  logic                issue_done;
  logic [GX_W-1:0]     issue_gx;
  logic                issue_row_odd;
  logic                issue_frame_last;
  logic                issue_final;

  assign extra = |pending || closure_pending;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      mg_valid <= '0;
      issue_done <= 1'b0;
      issue_final <= 1'b0;
    end else if (fire) begin
      mg_valid <= loser_count[1:0];
      issue_done <= !loser_count[2];
      issue_final <= group_pos.frame_last && !loser_count[2] && !carry_waits;
    end else if (extra) begin
      mg_valid <= pending_count[1:0];
      issue_done <= pending_count[0] && !pending_count[2];
      issue_final <= issue_frame_last && !pending_count[2];
    end else begin
      mg_valid <= '0;
      issue_done <= 1'b0;
      issue_final <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int k = 0; k < 2; k++) begin
        pair_loser[k] <= first_pick[k];
        pair_winner[k] <= winner_of(first_pick[k], component_minimum);
      end
      reference <= value;
      reference_equal <= equal;
      reference_less <= less;
      issue_gx <= group_pos.gx;
      issue_row_odd <= group_pos.y[0];
      issue_frame_last <= group_pos.frame_last;
    end else if (extra) begin
      for (int k = 0; k < 2; k++) begin
        pair_loser[k] <= extra_pick[k];
        pair_winner[k] <= winner_of(extra_pick[k], pending_minimum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      label_done <= 1'b0;
    end else begin
      label_done <= issue_final;
    end
  end

  // Left neighbour W
  logic lane7_open;

  assign lane7_open = group.fg[LANES-1] && !group_pos.row_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      left_word <= '0;
      left_select <= '0;
      left_fresh <= 1'b0;
    end else if (fire) begin
      left_word <= lane7_open ? lane_label[LANES-1] : '0;
      left_select <= lane7_open && has_candidate[lane7_slot] ? minimum[lane7_slot] : '0;
      left_fresh <= lane7_open && is_new[lane7_slot] && !slot_sink[lane7_slot];
    end
  end

  // Map group
  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int i = 0; i < LANES; i++) begin
        if (group_lanes[i].valid) begin
          map_group[24*i +: 24] <= {group_lanes[i].residual, cfg.pass, 1'b1,
                                    group_lanes[i].foreground, group_lanes[i].cls, lane_label[i]};
        end else begin
          map_group[24*i +: 24] <= '0;
        end
      end
    end
  end

  // Counters
  // Every label that the next base can start from is prepared from the base flop, so the
  // group's new count only selects among them.
  logic [2:0]                         new_count;
  logic [2*SLOTS-1:0][LABEL_W-1:0]    fresh_ahead;
  logic [LANES-1:0]                   sink_lanes;
  logic [LANES-1:0]                   sink_mask;

  always_comb begin
    new_count = count_slots(is_new);
    for (int c = 0; c < 2 * SLOTS; c++) begin
      fresh_ahead[c] = fresh_label(fresh_base, 3'(c));
    end
    for (int i = 0; i < LANES; i++) begin
      sink_lanes[i] = 1'b0;
      for (int m = 0; m < SLOTS; m++) begin
        sink_lanes[i] = sink_lanes[i] || (group.member[m][i] && slot_sink[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      fresh_base <= (LABEL_W+1)'(1);
      for (int k = 0; k < SLOTS; k++) begin
        fresh[k] <= LABEL_W'(k + 1);
      end
      sink_used <= 1'b0;
    end else if (fire) begin
      for (int n = 0; n <= SLOTS; n++) begin
        if (new_count == 3'(n)) begin
          fresh_base <= {1'b0, fresh_ahead[n]};
          for (int k = 0; k < SLOTS; k++) begin
            fresh[k] <= fresh_ahead[n+k];
          end
        end
      end
      sink_used <= sink_used || |slot_sink;
    end
  end

  // The sink lanes are counted a cycle late, off the label choice.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      sink_mask <= '0;
    end else if (fire || sink_mask != '0) begin
      sink_mask <= fire ? sink_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      sink_blocks <= '0;
    end else if (sink_mask != '0) begin
      sink_blocks <= sink_blocks + COUNT_W'(count_lanes(sink_mask));
    end
  end

  assign labels_used = LABEL_W'(fresh_base - 1'b1);

  // Fetch of the row above
  // Word k of a row may be read once group k of that row has been labelled; the write a
  // cycle later reaches the read through the line memory's forwarding.
  logic [GX_W-1:0]   fetch_gx;
  logic [Y_W-1:0]    fetch_row;
  logic              fetch_done;
  logic [GX_W+1:0]   fetch_lag;
  logic              fetch;
  logic              read_valid;
  logic              read_last;
  logic [GX_W-1:0]   groups_m1;

  assign groups_m1 = cfg.width_m1[X_W-1:3];
  // A word is pushed a cycle after its read, so the room must allow for no pop then.
  assign fetch = !pass_start && !fetch_done && fetch_lag != '0
              && (queue_fill + 3'(read_valid)) <= 3'd3 + 3'(fire && !row_zero);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      fetch_gx <= '0;
      fetch_row <= '0;
      fetch_done <= cfg.height_m1 == '0;
      fetch_lag <= '0;
    end else begin
      if (fetch) begin
        if (fetch_gx == groups_m1) begin
          fetch_gx <= '0;
          fetch_row <= fetch_row + 1'b1;
          fetch_done <= fetch_row + 1'b1 == cfg.height_m1;
        end else begin
          fetch_gx <= fetch_gx + 1'b1;
        end
      end
      if (fire != fetch) begin
        fetch_lag <= fetch_lag + (GX_W+2)'(fire) - (GX_W+2)'(fetch);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_last <= fetch_gx == groups_m1;
    end
  end

  // Line memory
  logic [LANES*LABEL_W-1:0] write_data;
  logic [LANES*LABEL_W-1:0] read_data;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      write_data[LABEL_W*i +: LABEL_W] = map_group[24*i +: LABEL_W];
    end
  end

  tw_linemem u_linemem (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rd_en      (fetch),
    .rd_addr    (fetch_gx),
    .rd_data    (read_data),
    .wr_en      (map_valid),
    .wr_addr    (issue_gx),
    .wr_data    (write_data),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  // Active label table
  alt u_alt (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .clear             (pass_start),
    .mg_valid          (mg_valid),
    .mg                (mg),
    .mg_done           (issue_done),
    .mg_gx             (issue_gx),
    .mg_row_odd        (issue_row_odd),
    .mg_gx_next        (fire ? group_pos.gx : issue_gx),
    .mg_row_odd_next   (fire ? group_pos.y[0] : issue_row_odd),
    .mg_load           (fire || |mg_valid),
    .insert_next       (fire || extra),
    .rd_valid          (read_valid),
    .rd_last           (read_last),
    .rd_data           (read_data),
    .fire              (fire),
    .pop               (fire && !row_zero),
    .row_end           (group_pos.row_last),
    .left_label        (left_label),
    .above_label       (above_label),
    .right_label       (right_label),
    .next_window       (next_window),
    .next_mask         (next_mask),
    .window_ready      (window_ready),
    .window_ready_next (window_ready_next),
    .hazard_next       (hazard_next),
    .queue_fill        (queue_fill),
    .overflow          (alt_overflow)
  );

  // Stall
  // The stall is a flop, so we decide one cycle ahead whether the group then in the stage
  // can be labelled: its merges must all be out, its window present and safe from a drop.
  logic more_extra;

  assign more_extra = fire ? (loser_count[2] || carry_waits) : pending_count[2];

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      stall_label <= 1'b0;
    end else begin
      stall_label <= more_extra
                  || (next_valid && !next_row_zero && !window_ready_next)
                  || (next_valid && hazard_next);
    end
  end

  // Invariants
  window_ready_at_fire : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    !fire || row_zero || window_ready);

  picks_match_count : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    (!fire || ({|rest, |first_pick[1], |first_pick[0]} == loser_count))
    && (!extra || ({|pending_rest, |extra_pick[1], |extra_pick[0]} == pending_count)));

  no_fire_while_extra : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    !(fire && extra));

  left_never_loser : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    !fire || !((mg_valid[0] && left_word == mg[0].loser) || (mg_valid[1] && left_word == mg[1].loser)));

  winners_meet_when_equal : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    !fire || !mg_valid[1] || winners_equal == equal[7][8]);

  left_meets_winner_when_equal : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    !fire || !left_present
    || ((!mg_valid[0] || |(pair_winner[0] & left_select) == equal[7][0])
        && (!mg_valid[1] || |(pair_winner[1] & left_select) == equal[8][0])));

  no_flush_group : assert property (@(posedge clk) disable iff (!rst_sync_n || pass_start)
    !(adv && lb_valid && lb_pos.flush));

endmodule
