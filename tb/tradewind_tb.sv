// Tradewind-MOS top-level testbench, checked against the reference model's case files
module tradewind_tb;

  localparam int LANES = 8;
  localparam int MAP_DEPTH = 132104;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam real RESET_NS = 40.0;
  localparam int RING_TIMEOUT = 400;
  localparam int MAX_FAILURES = 100;

  // bist_en passes a two-flop synchronizer, so a running pass's streams stay ready for this
  // many rising edges of clk after bist_en rises. The map port offers nothing new from the
  // third edge, so with map_ready high its last transfer is at the third.
  localparam int BIST_PASS_EDGES = 4;
  localparam int BIST_MAP_EDGES = 3;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAME = 8'h03;
  localparam logic [7:0] REG_THRESH = 8'h04;
  localparam logic [7:0] REG_MIN_SIZE = 8'h05;
  localparam logic [7:0] REG_MODEL_A0 = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h5457_0001;
  localparam logic [31:0] FRAME_MASK = 32'h03ff_03ff;
  localparam logic [31:0] THRESH_MASK = 32'h00ff_ffff;
  localparam logic [31:0] MIN_SIZE_MASK = 32'h001f_ffff;
  localparam logic [31:0] MODEL_MASK = 32'h00ff_ffff;

  // Ports
  logic clk = 1'b1;
  logic rst_n = 1'b1;
  logic vec_valid;
  logic vec_ready;
  logic [255:0] vec_data;
  logic vec_last;
  logic rdb_valid;
  logic rdb_ready;
  logic [383:0] rdb_data;
  logic rdb_last;
  logic map_valid;
  logic map_ready = 1'b0;
  logic [191:0] map_data;
  logic map_record;
  logic map_last;
  logic mdl_valid;
  logic mdl_ready = 1'b0;
  logic [159:0] mdl_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_en = 1'b0;
  logic bist_done;
  logic bist_fail;

  tradewind dut (
    .clk(clk),
    .rst_n(rst_n),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .rdb_valid(rdb_valid),
    .rdb_ready(rdb_ready),
    .rdb_data(rdb_data),
    .rdb_last(rdb_last),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_record(map_record),
    .map_last(map_last),
    .mdl_valid(mdl_valid),
    .mdl_ready(mdl_ready),
    .mdl_data(mdl_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Cycle count, advanced at every falling edge of clk
  longint cycle = 0;
  always @(negedge clk)
    cycle <= cycle + 1;

  tradewind_stream_source #(.WIDTH(256)) u_vector_source (
    .clk(clk),
    .cycle(cycle),
    .valid(vec_valid),
    .ready(vec_ready),
    .data(vec_data),
    .last(vec_last)
  );

  tradewind_stream_source #(.WIDTH(384)) u_readback_source (
    .clk(clk),
    .cycle(cycle),
    .valid(rdb_valid),
    .ready(rdb_ready),
    .data(rdb_data),
    .last(rdb_last)
  );

  tradewind_ring_host u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // Reporting

  string test_name = "";
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  always @(negedge clk)
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures in test %s", failures, test_name);
      $finish;
    end

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  always @(negedge ring_clk)
    while (u_ring.violations.size() > 0)
      fail(u_ring.violations.pop_front());

  // Random streams, one per user

  int unsigned test_random = 32'h1f12_3bb5;
  int unsigned map_random = 32'h5bd1_e995;
  int unsigned model_random = 32'h27d4_eb2f;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(next_random(test_random) % limit);
  endfunction

  function automatic real random_fraction();
    return 0.05 + 0.9 * real'(next_random(test_random) % 1000) / 1000.0;
  endfunction

  // Clocks and protocol checks

  real period_ns = 1.0;

  // Judge no output until each domain's reset has acted.
  bit core_judging = 0;
  bit ring_judging = 0;

  int core_edges_after_reset = 0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_edges_after_reset <= 0;
    else if (core_edges_after_reset < 3)
      core_edges_after_reset <= core_edges_after_reset + 1;

  int ring_edges_after_reset = 0;
  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_edges_after_reset <= 0;
    else if (ring_edges_after_reset < 3)
      ring_edges_after_reset <= ring_edges_after_reset + 1;

  // Nothing offered or accepted in reset, nor before the synchronizer lets go
  assert property (@(posedge clk) disable iff (!core_judging)
                   !rst_n || core_edges_after_reset < 2 |-> !(vec_ready || rdb_ready || map_valid || mdl_valid || bist_done))
    else $error("core handshake output high in reset or within two cycles of its release");

  assert property (@(posedge ring_clk) disable iff (!ring_judging)
                   !ring_rst_n || ring_edges_after_reset < 2 |-> !(ring_in_ready || ring_out_valid))
    else $error("ring handshake output high in reset or within two cycles of its release");

  // Known control outputs
  assert property (@(posedge clk) disable iff (!core_judging)
                   !$isunknown({vec_ready, rdb_ready, map_valid, mdl_valid, bist_done, bist_fail}))
    else $error("core control output unknown");

  assert property (@(posedge clk) disable iff (!core_judging)
                   map_valid |-> !$isunknown({map_last, map_record}))
    else $error("map_last or map_record unknown while map_valid");

  assert property (@(posedge ring_clk) disable iff (!ring_judging)
                   !$isunknown({ring_in_ready, ring_out_valid}))
    else $error("ring control output unknown");

  // A stream offer may be withdrawn only by reset or BIST.
  tradewind_link_check #(.NAME("vec"), .WIDTH(257)) u_vec_check (
    .clk(clk),
    .active(core_judging && rst_n && !bist_en),
    .valid(vec_valid),
    .ready(vec_ready),
    .data({vec_last, vec_data})
  );

  tradewind_link_check #(.NAME("rdb"), .WIDTH(385)) u_rdb_check (
    .clk(clk),
    .active(core_judging && rst_n && !bist_en),
    .valid(rdb_valid),
    .ready(rdb_ready),
    .data({rdb_last, rdb_data})
  );

  tradewind_link_check #(.NAME("map"), .WIDTH(194)) u_map_check (
    .clk(clk),
    .active(core_judging && rst_n),
    .valid(map_valid),
    .ready(map_ready),
    .data({map_last, map_record, map_data})
  );

  tradewind_link_check #(.NAME("mdl"), .WIDTH(160)) u_mdl_check (
    .clk(clk),
    .active(core_judging && rst_n),
    .valid(mdl_valid),
    .ready(mdl_ready),
    .data(mdl_data)
  );

  tradewind_link_check #(.NAME("ring_in"), .WIDTH(8)) u_ring_in_check (
    .clk(ring_clk),
    .active(ring_judging && ring_rst_n),
    .valid(ring_in_valid),
    .ready(ring_in_ready),
    .data(ring_in_data)
  );

  tradewind_link_check #(.NAME("ring_out"), .WIDTH(8)) u_ring_out_check (
    .clk(ring_clk),
    .active(ring_judging && ring_rst_n),
    .valid(ring_out_valid),
    .ready(ring_out_ready),
    .data(ring_out_data)
  );

  // Case files

  string case_root = "tests/cases";
  string case_name = "";
  int case_passes = 0;
  logic [31:0] case_frame = '0;
  logic [31:0] case_thresh = '0;
  logic [31:0] case_min_size = '0;
  logic [31:0] case_seed [6];
  int pass_number [3];
  int pass_groups [3];
  int pass_transfers [3];
  int pass_extra [3];
  int row_groups = 1;

  // Bit 35, 199 and 163 mark words that the file did not fill.
  logic [35:0] case_words [32];
  logic [199:0] map_expected [MAP_DEPTH];
  logic [163:0] model_words [2];
  logic [159:0] model_expected = '0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic string case_file(string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  task automatic load_case(input string name, output bit ok);
    string path;
    int lines;
    case_name = name;
    path = case_file("case.hex");
    ok = 0;
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s cannot be read", name, path));
    end else begin
      foreach (case_words[i])
        case_words[i] = {1'b1, 35'd0};
      $readmemh(path, case_words);
      lines = 0;
      while (lines < 32 && !case_words[lines][35])
        lines++;
      case_passes = int'(case_words[0][31:0]);
      if (lines < 14 || case_passes < 1 || case_passes > 3 || lines != 10 + 4 * case_passes) begin
        fail($sformatf("case %s: case.hex has %0d lines for %0d passes", name, lines, case_passes));
      end else begin
        ok = 1;
        case_frame = case_words[1][31:0];
        case_thresh = case_words[2][31:0];
        case_min_size = case_words[3][31:0];
        for (int i = 0; i < 6; i++)
          case_seed[i] = case_words[4 + i][31:0];
        row_groups = (int'(case_frame[9:0]) + LANES) / LANES;
        for (int k = 0; k < case_passes; k++) begin
          pass_number[k] = int'(case_words[10 + 4 * k][31:0]);
          pass_groups[k] = int'(case_words[11 + 4 * k][31:0]);
          pass_transfers[k] = int'(case_words[12 + 4 * k][31:0]);
          pass_extra[k] = int'(case_words[13 + 4 * k][31:0]);
          if (pass_number[k] < 1 || pass_number[k] > 3
              || pass_groups[k] != row_groups * (int'(case_frame[25:16]) + 1)
              || pass_transfers[k] <= pass_groups[k] || pass_transfers[k] > pass_groups[k] + 1023) begin
            fail($sformatf("case %s: pass %0d line gives pass %0d, %0d groups and %0d transfers for a %0d x %0d frame",
                           name, k + 1, pass_number[k], pass_groups[k], pass_transfers[k],
                           int'(case_frame[9:0]) + 1, int'(case_frame[25:16]) + 1));
            ok = 0;
          end
        end
      end
    end
  endtask

  // Pass files into the source and both sinks
  task automatic load_pass(input int index, output bit ok);
    string in_path;
    string map_path;
    string model_path;
    string problem;
    int count;
    in_path = case_file($sformatf("in%0d.hex", index + 1));
    map_path = case_file($sformatf("map%0d.hex", index + 1));
    model_path = case_file($sformatf("mdl%0d.hex", index + 1));
    ok = 0;
    if (!file_exists(in_path) || !file_exists(map_path) || !file_exists(model_path)) begin
      fail($sformatf("case %s pass %0d: in, map or mdl file cannot be read", case_name, index + 1));
    end else begin
      if (pass_number[index] == 1)
        u_vector_source.load(in_path, pass_groups[index], problem);
      else
        u_readback_source.load(in_path, pass_groups[index], problem);
      if (problem != "")
        problem = {in_path, ": ", problem};

      count = pass_transfers[index];
      for (int i = 0; i <= count; i++)
        map_expected[i] = {1'b1, 199'd0};
      $readmemh(map_path, map_expected);
      for (int i = count - 1; i >= 0; i--)
        if (map_expected[i][199:194] != 0)
          problem = $sformatf("%s: line %0d is missing or too wide", map_path, i);
      if (!map_expected[count][199])
        problem = $sformatf("%s: more than %0d lines", map_path, count);

      // Map groups, then records, then one trailer
      for (int i = 0; i < count && problem == ""; i++)
        if (map_expected[i][193:192] != (i == count - 1 ? 2'b11 : i < pass_groups[index] ? 2'b00 : 2'b01))
          problem = $sformatf("%s: line %0d has map_last %0d and map_record %0d", map_path, i,
                              map_expected[i][193], map_expected[i][192]);

      model_words[0] = {1'b1, 163'd0};
      model_words[1] = {1'b1, 163'd0};
      $readmemh(model_path, model_words);
      if (model_words[0][163:160] != 0 || !model_words[1][163])
        problem = $sformatf("%s: not exactly one 160-bit line", model_path);
      model_expected = model_words[0][159:0];

      if (problem != "")
        fail($sformatf("case %s pass %0d: %s", case_name, index + 1, problem));
      else
        ok = 1;
    end
  endtask

  // Map sink

  bit map_armed = 0;
  bit map_discard = 0;
  bit map_hold = 0;
  bit map_hold_last = 0;
  bit map_leftover = 0;
  logic [193:0] map_leftover_expected = '0;
  int map_stall_percent = 0;
  int map_count = 0;
  int map_index = 0;
  int map_repeats = 0;
  int map_passes_done = 0;
  int map_mismatches = 0;
  bit map_offer_reported = 0;
  int active_pass = 0;

  function automatic string field_text(string name, longint got, longint expected, int width, bit is_signed);
    longint shown_got = got;
    longint shown_expected = expected;
    if (is_signed && got[width-1])
      shown_got = got - (longint'(1) << width);
    if (is_signed && expected[width-1])
      shown_expected = expected - (longint'(1) << width);
    return $sformatf("%s got %0d expected %0d", name, shown_got, shown_expected);
  endfunction

  // One field against the case file
  function automatic void compare_field(string name, logic [191:0] got, logic [191:0] expected,
                                        int lsb, int width, bit is_signed,
                                        inout string text, inout int count);
    logic [191:0] mask;
    logic [191:0] got_field;
    logic [191:0] expected_field;
    mask = (192'd1 << width) - 192'd1;
    got_field = (got >> lsb) & mask;
    expected_field = (expected >> lsb) & mask;
    if (got_field != expected_field) begin
      count++;
      if (count <= 4) begin
        if (text != "")
          text = {text, ", "};
        if (width <= 48)
          text = {text, field_text(name, longint'(got_field[47:0]), longint'(expected_field[47:0]), width, is_signed)};
        else
          text = {text, $sformatf("%s got 0x%0h expected 0x%0h", name, got_field, expected_field)};
      end
    end
  endfunction

  function automatic void check_map(int index, logic [193:0] got);
    logic [193:0] expected;
    string place;
    string text;
    int count;
    expected = map_expected[index][193:0];
    text = "";
    count = 0;
    compare_field("map_last", {190'd0, got[193:192]}, {190'd0, expected[193:192]}, 1, 1, 0, text, count);
    compare_field("map_record", {190'd0, got[193:192]}, {190'd0, expected[193:192]}, 0, 1, 0, text, count);
    if (!expected[192]) begin
      place = $sformatf("map group (row %0d, group %0d)", index / row_groups, index % row_groups);
      for (int lane = 0; lane < LANES; lane++) begin
        compare_field($sformatf("lane %0d label", lane), got[191:0], expected[191:0], 24 * lane, 10, 0, text, count);
        compare_field($sformatf("lane %0d class", lane), got[191:0], expected[191:0], 24 * lane + 10, 2, 0, text, count);
        compare_field($sformatf("lane %0d foreground", lane), got[191:0], expected[191:0], 24 * lane + 12, 1, 0, text, count);
        compare_field($sformatf("lane %0d lane_valid", lane), got[191:0], expected[191:0], 24 * lane + 13, 1, 0, text, count);
        compare_field($sformatf("lane %0d pass", lane), got[191:0], expected[191:0], 24 * lane + 14, 2, 0, text, count);
        compare_field($sformatf("lane %0d residual", lane), got[191:0], expected[191:0], 24 * lane + 16, 8, 0, text, count);
      end
    end else if (!expected[193]) begin
      place = $sformatf("record of label %0d", int'(expected[9:0]));
      compare_field("label", got[191:0], expected[191:0], 0, 10, 0, text, count);
      compare_field("root", got[191:0], expected[191:0], 10, 10, 0, text, count);
      compare_field("kept", got[191:0], expected[191:0], 20, 1, 0, text, count);
      compare_field("is_root", got[191:0], expected[191:0], 21, 1, 0, text, count);
      compare_field("count", got[191:0], expected[191:0], 22, 21, 0, text, count);
      compare_field("ressum", got[191:0], expected[191:0], 43, 28, 0, text, count);
      compare_field("xmin", got[191:0], expected[191:0], 71, 10, 0, text, count);
      compare_field("xmax", got[191:0], expected[191:0], 81, 10, 0, text, count);
      compare_field("ymin", got[191:0], expected[191:0], 91, 10, 0, text, count);
      compare_field("ymax", got[191:0], expected[191:0], 101, 10, 0, text, count);
      compare_field("bits 191:111", got[191:0], expected[191:0], 111, 81, 0, text, count);
    end else begin
      place = "trailer";
      compare_field("labels_used", got[191:0], expected[191:0], 0, 10, 0, text, count);
      compare_field("kept_count", got[191:0], expected[191:0], 10, 10, 0, text, count);
      compare_field("sink_blocks", got[191:0], expected[191:0], 20, 21, 0, text, count);
      compare_field("alt_overflow", got[191:0], expected[191:0], 41, 1, 0, text, count);
      compare_field("sink_used", got[191:0], expected[191:0], 42, 1, 0, text, count);
      compare_field("rb_mismatch", got[191:0], expected[191:0], 43, 1, 0, text, count);
      compare_field("pass", got[191:0], expected[191:0], 44, 2, 0, text, count);
      compare_field("bits 191:46", got[191:0], expected[191:0], 46, 146, 0, text, count);
    end
    if (count > 0) begin
      map_mismatches++;
      if (map_mismatches <= 3)
        fail($sformatf("case %s pass %0d transfer %0d (%s): %s%s", case_name, active_pass + 1, index, place, text,
                       count > 4 ? $sformatf(" and %0d more fields", count - 4) : ""));
    end
  endfunction

  // A trailer can be held on offer, and one transfer that an abandoned pass left on offer can
  // be expected ahead of the armed pass.
  always @(negedge clk) begin
    map_ready = !map_hold && !(map_hold_last && map_valid && map_last)
                && (map_stall_percent == 0 || next_random(map_random) % 100 >= map_stall_percent);
    if (core_judging && rst_n && map_valid && !map_armed && !map_discard && !map_leftover) begin
      if (!map_offer_reported)
        fail($sformatf("map transfer offered with no pass expecting one (map_record %0d, map_last %0d, data 0x%0h)",
                       map_record, map_last, map_data));
      map_offer_reported = 1;
    end else begin
      map_offer_reported = 0;
    end
    if (rst_n && map_valid && map_ready && map_leftover) begin
      map_leftover = 0;
      if ({map_last, map_record, map_data} !== map_leftover_expected)
        fail($sformatf("first map transfer after the abandon: map_last %0d map_record %0d data 0x%048h, expected the abandoned pass's offered transfer, map_last %0d map_record %0d data 0x%048h",
                       map_last, map_record, map_data, map_leftover_expected[193], map_leftover_expected[192],
                       map_leftover_expected[191:0]));
    end else if (rst_n && map_valid && map_ready && map_armed) begin
      check_map(map_index, {map_last, map_record, map_data});
      map_index++;
      if (map_index == map_count) begin
        map_passes_done++;
        if (map_repeats > 0) begin
          map_repeats--;
          map_index = 0;
        end else begin
          map_armed = 0;
        end
      end
    end
  end

  // Model sink

  bit model_armed = 0;
  bit model_discard = 0;
  bit model_hold = 0;
  int model_stall_percent = 0;
  int model_repeats = 0;
  int model_passes_done = 0;
  bit model_offer_reported = 0;

  function automatic void check_model(logic [159:0] got);
    string text;
    int count;
    text = "";
    count = 0;
    for (int i = 0; i < 6; i++)
      compare_field($sformatf("a%0d", i), {32'd0, got}, {32'd0, model_expected}, 24 * i, 24, 1, text, count);
    compare_field("pass", {32'd0, got}, {32'd0, model_expected}, 144, 2, 0, text, count);
    compare_field("singular", {32'd0, got}, {32'd0, model_expected}, 146, 1, 0, text, count);
    compare_field("alt_overflow", {32'd0, got}, {32'd0, model_expected}, 147, 1, 0, text, count);
    compare_field("sink_used", {32'd0, got}, {32'd0, model_expected}, 148, 1, 0, text, count);
    compare_field("rb_mismatch", {32'd0, got}, {32'd0, model_expected}, 149, 1, 0, text, count);
    compare_field("kept_count", {32'd0, got}, {32'd0, model_expected}, 150, 10, 0, text, count);
    if (count > 0)
      fail($sformatf("case %s pass %0d model result: %s%s", case_name, active_pass + 1, text,
                     count > 4 ? $sformatf(" and %0d more fields", count - 4) : ""));
  endfunction

  always @(negedge clk) begin
    mdl_ready = !model_hold
                && (model_stall_percent == 0 || next_random(model_random) % 100 >= model_stall_percent);
    if (core_judging && rst_n && mdl_valid && !model_armed && !model_discard) begin
      if (!model_offer_reported)
        fail($sformatf("model result offered with no pass expecting one (data 0x%0h)", mdl_data));
      model_offer_reported = 1;
    end else begin
      model_offer_reported = 0;
    end
    if (rst_n && mdl_valid && mdl_ready && model_armed) begin
      check_model(mdl_data);
      model_passes_done++;
      if (model_repeats > 0)
        model_repeats--;
      else
        model_armed = 0;
    end
  end

  // Ring access

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] result, output bit ok);
    logic [47:0] answer;
    string operation;
    operation = write ? "write" : "read";
    u_ring.send({value, address, write ? 8'h40 : 8'h00});
    u_ring.receive(RING_TIMEOUT, answer, ok);
    result = answer[47:16];
    if (!ok) begin
      fail($sformatf("ring: no answer to a %s of register 0x%02x", operation, address));
    end else if (answer[15:0] != {address, 8'h80}) begin
      fail($sformatf("ring: answer with header 0x%02x and address 0x%02x to a %s of 0x%02x",
                     answer[7:0], answer[15:8], operation, address));
      ok = 0;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] result;
    bit ok;
    ring_access(1, address, value, result, ok);
    if (ok && result != expected)
      fail($sformatf("ring: write of 0x%08x to register 0x%02x answered 0x%08x, expected 0x%08x",
                     value, address, result, expected));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit ok;
    ring_access(0, address, '0, value, ok);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    bit ok;
    ring_access(0, address, '0, value, ok);
    if (ok && value != expected)
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", when, address, value, expected));
  endtask

  task automatic configure();
    ring_write(REG_FRAME, case_frame, case_frame & FRAME_MASK);
    ring_write(REG_THRESH, case_thresh, case_thresh & THRESH_MASK);
    ring_write(REG_MIN_SIZE, case_min_size, case_min_size & MIN_SIZE_MASK);
    for (int i = 0; i < 6; i++)
      ring_write(REG_MODEL_A0 + 8'(i), case_seed[i], case_seed[i] & MODEL_MASK);
  endtask

  task automatic check_configuration(input string when);
    ring_expect(REG_FRAME, case_frame & FRAME_MASK, when);
    ring_expect(REG_THRESH, case_thresh & THRESH_MASK, when);
    ring_expect(REG_MIN_SIZE, case_min_size & MIN_SIZE_MASK, when);
    for (int i = 0; i < 6; i++)
      ring_expect(REG_MODEL_A0 + 8'(i), case_seed[i] & MODEL_MASK, when);
  endtask

  task automatic ring_command(input int pass);
    ring_write(REG_COMMAND, pass, 32'd0);
  endtask

  // Poll until no command is pending
  task automatic wait_command_settled(input string when, output logic [31:0] status);
    int polls = 0;
    ring_read(REG_STATUS, status);
    while (status[0] && polls < 40) begin
      ring_read(REG_STATUS, status);
      polls++;
    end
    if (status[0])
      fail($sformatf("%s: STATUS still shows a pending command after %0d reads", when, polls + 1));
  endtask

  // Passes

  int map_goal = 0;
  int model_goal = 0;

  // Load and arm, source not yet started
  task automatic arm_pass(input int index, output bit ok);
    load_pass(index, ok);
    active_pass = index;
    map_count = pass_transfers[index];
    map_index = 0;
    map_repeats = 0;
    map_mismatches = 0;
    map_armed = ok;
    model_repeats = 0;
    model_armed = ok;
    map_goal = map_passes_done + 1;
    model_goal = model_passes_done + 1;
  endtask

  function automatic void start_source(int index, int pattern, int percent);
    if (pass_number[index] == 1)
      u_vector_source.start(pattern, percent);
    else
      u_readback_source.start(pattern, percent);
  endfunction

  function automatic int source_accepted(int index);
    return pass_number[index] == 1 ? u_vector_source.accepted : u_readback_source.accepted;
  endfunction

  function automatic void abort_pass();
    u_vector_source.stop();
    u_readback_source.stop();
    map_armed = 0;
    model_armed = 0;
    map_repeats = 0;
    model_repeats = 0;
  endfunction

  function automatic void set_sinks(int map_percent, int model_percent);
    map_stall_percent = map_percent;
    model_stall_percent = model_percent;
    map_hold = 0;
    model_hold = 0;
  endfunction

  // Trailer and model result
  task automatic wait_pass(input int index, input longint limit, output bit ok);
    longint waited = 0;
    string model_state;
    bit wrong_stream = 0;
    bit past_frame = 0;
    int frame_taken_cycles = 0;
    while ((map_passes_done < map_goal || model_passes_done < model_goal) && waited < limit) begin
      @(negedge clk);
      waited++;

      // Only the running pass's stream may be ready
      if (!wrong_stream && rst_n && (pass_number[index] == 1 ? rdb_ready : vec_ready)) begin
        wrong_stream = 1;
        fail($sformatf("case %s pass %0d: %s ready during a pass %0d", case_name, index + 1,
                       pass_number[index] == 1 ? "rdb_ready" : "vec_ready", pass_number[index]));
      end

      // No group past the frame's last; the source counts a transfer at the edge before it.
      if (source_accepted(index) >= pass_groups[index])
        frame_taken_cycles++;
      if (!past_frame && rst_n && frame_taken_cycles > 1 && (pass_number[index] == 1 ? vec_ready : rdb_ready)) begin
        past_frame = 1;
        fail($sformatf("case %s pass %0d: %s ready after the frame's last group", case_name, index + 1,
                       pass_number[index] == 1 ? "vec_ready" : "rdb_ready"));
      end
    end
    ok = map_passes_done >= map_goal && model_passes_done >= model_goal;
    model_state = model_passes_done >= model_goal ? "taken" : "not taken";
    if (!ok) begin
      fail($sformatf("case %s pass %0d: no end of pass after %0d cycles (%0d of %0d groups taken, %0d of %0d map transfers, model result %s)",
                     case_name, index + 1, limit, source_accepted(index), pass_groups[index],
                     map_index, map_count, model_state));
      recover();
    end else if (source_accepted(index) != pass_groups[index]) begin
      fail($sformatf("case %s pass %0d: the pass ended after %0d of %0d groups",
                     case_name, index + 1, source_accepted(index), pass_groups[index]));
    end
    if (map_mismatches > 3)
      fail($sformatf("case %s pass %0d: %0d map transfers differ in all", case_name, index + 1, map_mismatches));
  endtask

  // A hung pass is cleared with a core reset so the run can go on to its next case.
  task automatic recover();
    @(negedge clk);
    rst_n = 1'b0;
    abort_pass();
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    u_ring.flush();
  endtask

  function automatic longint pass_limit(int index, int pattern);
    longint work = longint'(pass_groups[index]) + longint'(pass_transfers[index]);
    case (pattern)
      u_vector_source.EVERY_FOURTH: return 6 * work + 20000;
      u_vector_source.RANDOM_GAPS: return 8 * work + 20000;
      u_vector_source.PAUSES: return 10 * work + 20000;
      default: return 3 * work + 20000;
    endcase
  endfunction

  // Whole pass
  task automatic run_pass(input int index, input int pattern, input int gap_percent, output bit ok);
    arm_pass(index, ok);
    if (ok) begin
      start_source(index, pattern, gap_percent);
      ring_command(pass_number[index]);
      wait_pass(index, pass_limit(index, pattern), ok);
    end
    abort_pass();
  endtask

  // Every pass of a case
  task automatic run_case(input string name, input int pattern, input int gap_percent,
                          input int map_percent, input int model_percent, output bit ok);
    int failures_before = failures;
    load_case(name, ok);
    if (ok) begin
      set_sinks(map_percent, model_percent);
      configure();
      for (int k = 0; k < case_passes && ok; k++)
        run_pass(k, pattern, gap_percent, ok);
      set_sinks(0, 0);
    end
    ok = ok && failures == failures_before;
  endtask

  function automatic longint pass_rate_permille(int index);
    longint span = u_vector_source.last_cycle - u_vector_source.first_cycle + 1;
    if (pass_number[index] != 1)
      span = u_readback_source.last_cycle - u_readback_source.first_cycle + 1;
    return 1000 * (longint'(pass_groups[index]) + longint'(pass_extra[index])) / span;
  endfunction

  // Edge that took the first or last group
  function automatic longint first_group_ns();
    return longint'($floor(u_vector_source.first_time + period_ns / 2.0 + 0.001));
  endfunction

  function automatic longint last_group_ns();
    return longint'($ceil(u_vector_source.last_time + period_ns / 2.0 - 0.001));
  endfunction

  task automatic expect_quiet(input int cycles, input string when);
    bit seen = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (!seen && (vec_ready || rdb_ready || map_valid || mdl_valid)) begin
        seen = 1;
        fail($sformatf("%s: no pass should run, but vec_ready %0d rdb_ready %0d map_valid %0d mdl_valid %0d",
                       when, vec_ready, rdb_ready, map_valid, mdl_valid));
      end
    end
  endtask

  task automatic wait_random_point(input int max_cycles);
    repeat (1 + random_below(max_cycles)) @(negedge clk);
    #(period_ns * random_fraction());
  endtask

  // Runs

  task automatic test_workload();
    bit ok;
    load_case("workload", ok);
    if (ok) begin
      configure();
      run_pass(0, u_vector_source.NEVER_IDLE, 0, ok);
      if (u_vector_source.accepted == pass_groups[0]) begin
        longint rate = pass_rate_permille(0);
        $display("FIGURE vector_rate_permille %0d", rate);
        $display("FIGURE full_load_start_ns %0d", first_group_ns());
        $display("FIGURE full_load_end_ns %0d", last_group_ns());
        if (rate < 995)
          fail($sformatf("workload: vector rate %0d permille is below 995", rate));
      end
    end
  endtask

  task automatic test_preview();
    bit ok;
    load_case("preview", ok);
    if (ok) begin
      configure();
      run_pass(0, u_vector_source.EVERY_FOURTH, 0, ok);
      if (u_vector_source.accepted == pass_groups[0]) begin
        $display("FIGURE preview_start_ns %0d", first_group_ns());
        $display("FIGURE preview_end_ns %0d", last_group_ns());
      end
    end
  endtask

  task automatic test_idle();
    bit ok;
    realtime start;
    bit seen = 0;
    run_case("small", u_vector_source.NEVER_IDLE, 0, 0, 0, ok);

    // Let the ring handshake and the units wind down before the window opens.
    repeat (200) @(negedge clk);
    start = $realtime;
    while ($realtime - start < 2002.0) begin
      @(negedge clk);
      if (!seen && (vec_ready || rdb_ready || map_valid || mdl_valid || ring_out_valid)) begin
        seen = 1;
        fail($sformatf("idle: activity with no traffic (vec_ready %0d rdb_ready %0d map_valid %0d mdl_valid %0d ring_out_valid %0d)",
                       vec_ready, rdb_ready, map_valid, mdl_valid, ring_out_valid));
      end
    end
    $display("FIGURE idle_start_ns %0d", longint'($ceil(start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));
  endtask

  task automatic test_passes();
    bit ok;
    run_case("passes", u_vector_source.NEVER_IDLE, 0, 0, 0, ok);

    // Readback groups of up to eight label runs, each run's kept flag seen in the fit
    run_case("runs", u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
    $display("case runs: %0s", ok ? "matches" : "fails");
  endtask

  task automatic test_stalls();
    string names [4] = '{"fence", "holes", "rail", "chain"};
    string paused [2] = '{"small", "chain"};
    bit ok;
    foreach (names[i]) begin
      // Clean run for the rate, then the same passes under random gaps and back-pressure
      run_case(names[i], u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
      if (case_passes > 0 && u_vector_source.accepted == pass_groups[0]) begin
        longint rate = pass_rate_permille(0);
        $display("FIGURE %s_rate_permille %0d", names[i], rate);
        if (names[i] == "fence" && rate < 400)
          fail($sformatf("fence: rate %0d permille is below 400", rate));
      end
      run_case(names[i], u_vector_source.RANDOM_GAPS, 30, 35, 60, ok);
      $display("case %s under stalls: %0s", names[i], ok ? "matches" : "fails");
    end

    // Gaps leave the labeller idle between neighbouring groups of a row.
    run_case("churn", u_vector_source.RANDOM_GAPS, 40, 30, 50, ok);
    $display("case churn under stalls: %0s", ok ? "matches" : "fails");

    // After each pause of 64 cycles the pipeline has drained, so every burst's first group
    // is taken, and its closures and merges are handed over, by units that have been idle.
    // A gate that shut during the pause must be open on that edge (design review, R4).
    foreach (paused[i]) begin
      run_case(paused[i], u_vector_source.PAUSES, 0, 0, 0, ok);
      $display("case %s after pauses: %0s", paused[i], ok ? "matches" : "fails");
    end
  endtask

  task automatic test_errors();
    string names [$] = '{"exhaust", "exhaust_drop", "noise", "saturate"};
    bit ok;
    for (int width = 1; width <= 24; width++)
      names.push_back($sformatf("narrow%0d", width));
    names.push_back("bigcount");
    names.push_back("rbbad");
    names.push_back("column");
    names.push_back("churn");
    names.push_back("flags");
    foreach (names[i]) begin
      run_case(names[i], u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
      $display("case %s: %0s", names[i], ok ? "matches" : "fails");
    end
  endtask

  task automatic test_labels();
    string names [$] = '{"stair", "even_stair", "sink_speckle", "wrap_stair", "bridges",
                         "wide_merges", "shared_winner", "arch_winners", "pair_drop"};
    bit ok;
    foreach (names[i]) begin
      run_case(names[i], u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
      $display("case %s: %0s", names[i], ok ? "matches" : "fails");
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] saved [6];
    logic [47:0] packet;
    logic [47:0] answer;
    logic [7:0] unlisted [12] = '{8'h06, 8'h07, 8'h0e, 8'h0f, 8'h10, 8'h20, 8'h3f, 8'h40, 8'h7f, 8'h83, 8'hc4, 8'hff};
    logic [7:0] writable [9] = '{REG_FRAME, REG_THRESH, REG_MIN_SIZE, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d};
    logic [31:0] masks [9] = '{FRAME_MASK, THRESH_MASK, MIN_SIZE_MASK, MODEL_MASK, MODEL_MASK, MODEL_MASK,
                               MODEL_MASK, MODEL_MASK, MODEL_MASK};
    logic [31:0] written [9];
    bit ok;
    longint waited;
    u_ring.stall_percent = 30;

    // ID and read-only registers
    ring_expect(REG_ID, ID_VALUE, "ring");
    ring_write(REG_ID, 32'h0, ID_VALUE);
    ring_expect(REG_ID, ID_VALUE, "ring after a write to ID");
    ring_expect(REG_COMMAND, 32'h0, "ring");
    ring_expect(REG_STATUS, 32'h0, "ring");
    ring_write(REG_STATUS, 32'hffff_ffff, 32'h0);
    ring_expect(REG_STATUS, 32'h0, "ring after a write to STATUS");

    // Every writable register
    foreach (writable[i]) begin
      value = next_random(test_random);
      ring_write(writable[i], value, value & masks[i]);
      ring_expect(writable[i], value & masks[i], "ring");
      ring_write(writable[i], 32'hffff_ffff, masks[i]);
      ring_expect(writable[i], masks[i], "ring");
      ring_write(writable[i], 32'h0, 32'h0);
      ring_expect(writable[i], 32'h0, "ring");
      written[i] = next_random(test_random) & masks[i];
      ring_write(writable[i], written[i], written[i]);
    end

    // Unlisted addresses answer 0 and alias nothing
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], next_random(test_random), 32'h0);
      ring_expect(unlisted[i], 32'h0, "ring");
    end
    foreach (writable[i])
      ring_expect(writable[i], written[i], "ring after writes to unlisted addresses");

    // Packets for other nodes pass through unchanged
    for (int op = 0; op < 4; op++) begin
      logic [5:0] nodes [4] = '{6'd1, 6'd2, 6'd21, 6'd63};
      foreach (nodes[n]) begin
        packet = {next_random(test_random), REG_FRAME, 2'(op), nodes[n]};
        u_ring.send(packet);
        u_ring.receive(RING_TIMEOUT, answer, ok);
        if (!ok)
          fail($sformatf("ring: packet 0x%012x for node %0d was not forwarded", packet, nodes[n]));
        else if (answer != packet)
          fail($sformatf("ring: packet 0x%012x for node %0d came out as 0x%012x", packet, nodes[n], answer));
      end
    end
    foreach (writable[i])
      ring_expect(writable[i], written[i], "ring after packets for other nodes");

    // A long stall on ring_out, with a second packet queued behind the first
    u_ring.hold_out = 1;
    u_ring.send({32'h0, REG_ID, 8'h00});
    u_ring.send({32'h0, REG_FRAME, 8'h00});
    repeat (30) @(negedge ring_clk);
    if (!ring_out_valid)
      fail("ring: no answer offered while ring_out_ready was held low");
    u_ring.hold_out = 0;
    u_ring.receive(RING_TIMEOUT, answer, ok);
    if (!ok || answer != {ID_VALUE, REG_ID, 8'h80})
      fail($sformatf("ring: answer 0x%012x after a stall, expected the ID", answer));
    u_ring.receive(RING_TIMEOUT, answer, ok);
    if (!ok || answer != {written[0], REG_FRAME, 8'h80})
      fail($sformatf("ring: answer 0x%012x to the queued packet, expected FRAME 0x%08x", answer, written[0]));

    // COMMAND 0 does nothing
    ring_command(0);
    expect_quiet(300, "ring after COMMAND 0");
    ring_expect(REG_STATUS, 32'h0, "ring after COMMAND 0");

    // A command during a pass waits for the pass's trailer and model result.
    load_case("small", ok);
    if (ok) begin
      configure();
      arm_pass(0, ok);
      if (ok) begin
        map_repeats = 1;
        model_repeats = 1;
        model_hold = 1;
        start_source(0, u_vector_source.NEVER_IDLE, 0);
        ring_command(1);
        wait_command_settled("ring after the first command", value);
        ring_command(1);
        ring_access(0, REG_STATUS, 0, value, ok);
        if (ok && !value[0])
          fail("ring: STATUS bit 0 clear while a command waits for the pass");
        ring_access(1, REG_COMMAND, 2, value, ok);
        if (ok && !value[0])
          fail($sformatf("ring: a COMMAND write while one is pending answered 0x%08x, expected bit 0 set", value));
        ring_write(REG_THRESH, ~case_thresh, ~case_thresh & THRESH_MASK);
        waited = 0;
        while (map_passes_done < map_goal && waited < pass_limit(0, u_vector_source.NEVER_IDLE)) begin
          @(negedge clk);
          waited++;
        end
        repeat (200) @(negedge clk);
        if (vec_ready)
          fail("ring: vec_ready high before the first pass's model result was taken");
        ring_expect(REG_STATUS, 32'h1, "ring while the model result is held");
        ring_write(REG_THRESH, case_thresh, case_thresh & THRESH_MASK);
        start_source(0, u_vector_source.NEVER_IDLE, 0);
        model_hold = 0;
        model_goal++;
        map_goal++;
        wait_pass(0, 2 * pass_limit(0, u_vector_source.NEVER_IDLE), ok);
        abort_pass();
        wait_command_settled("ring after the waiting command", value);
        if (value != 0)
          fail($sformatf("ring: STATUS 0x%08x after both passes, expected 0", value));
        expect_quiet(300, "ring after the waiting command");
      end
    end
    u_ring.stall_percent = 0;
  endtask

  task automatic test_bist();
    bit ok;
    int waited;
    bit seen;
    load_case("small", ok);
    if (ok) begin
      configure();

      // From idle, with a vector group already offered for the pass that follows
      arm_pass(0, ok);
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      repeat (20) @(negedge clk);
      bist_en = 1'b1;
      waited = 0;
      seen = 0;
      while (!bist_done && waited < 100000) begin
        @(negedge clk);
        waited++;
        if (!seen && (vec_ready || rdb_ready || map_valid || mdl_valid)) begin
          seen = 1;
          fail("bist: a stream port is ready or an output is offered during BIST");
        end
      end
      if (!bist_done)
        fail($sformatf("bist: no bist_done after %0d cycles", waited));
      else
        $display("bist: done after %0d cycles", waited);
      repeat (100) @(negedge clk);
      if (!bist_done || bist_fail)
        fail($sformatf("bist: bist_done %0d bist_fail %0d while bist_en is held, expected 1 and 0", bist_done, bist_fail));
      if (vec_ready || rdb_ready)
        fail("bist: a stream port is ready after BIST with bist_en high");
      bist_en = 1'b0;
      repeat (10) @(negedge clk);
      if (bist_done)
        fail("bist: bist_done still high ten cycles after bist_en fell");

      // Normal pass after BIST
      ring_command(1);
      wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
      abort_pass();

      // BIST in the middle of a pass abandons it
      arm_pass(0, ok);
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      waited = 0;
      while (u_vector_source.accepted < pass_groups[0] / 3 && waited < 10000) begin
        @(negedge clk);
        waited++;
      end
      #(period_ns * random_fraction());
      bist_en = 1'b1;
      abort_pass();
      map_discard = 1;
      model_discard = 1;
      repeat (BIST_PASS_EDGES) @(posedge clk);
      @(negedge clk);
      waited = 0;
      seen = 0;
      while (!bist_done && waited < 100000) begin
        @(negedge clk);
        waited++;
        if (!seen && (vec_ready || rdb_ready)) begin
          seen = 1;
          fail("bist: a stream port is ready during BIST started in a pass");
        end
      end
      if (!bist_done || bist_fail)
        fail($sformatf("bist: in a pass, bist_done %0d bist_fail %0d after %0d cycles", bist_done, bist_fail, waited));
      bist_en = 1'b0;
      repeat (10) @(negedge clk);
      map_discard = 0;
      model_discard = 0;
      expect_quiet(200, "bist after a pass was abandoned");
      run_pass(0, u_vector_source.NEVER_IDLE, 0, ok);
      expect_quiet(100, "bist after the last pass");

      // A result held across BIST, taken in each cycle around the next pass's start
      held_result_sweep();
      expect_quiet(100, "bist after the held results");

      // BIST stopped part-way, then a pass and a whole run. Each stop point comes in two
      // neighbouring cycles, so one of them cuts a read of a read-then-write element.
      for (int stop = 0; stop < 4; stop++)
        bist_stopped(300 + 517 * (stop / 2) + stop % 2);

      // bist_en held through a core reset starts a run when the reset ends
      bist_through_reset(0);
      bist_through_reset(1200 + random_below(800));
      run_pass(0, u_vector_source.NEVER_IDLE, 0, ok);
      expect_quiet(100, "bist after a run through a core reset");
    end
  endtask

  // Run BIST to its end and expect a clean result
  task automatic bist_complete(input string when);
    int waited = 0;
    while (!bist_done && waited < 100000) begin
      @(negedge clk);
      waited++;
      if (bist_fail && !bist_done)
        fail($sformatf("%s: bist_fail high before bist_done", when));
    end
    if (!bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d bist_fail %0d after %0d cycles", when, bist_done, bist_fail, waited));
    repeat (5) @(negedge clk);
    bist_en = 1'b0;
    repeat (10) @(negedge clk);
    if (bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d bist_fail %0d ten cycles after bist_en fell", when, bist_done, bist_fail));
  endtask

  task automatic bist_stopped(input int cycles);
    string when;
    bit ok;
    when = $sformatf("bist: stopped after %0d cycles", cycles);
    bist_en = 1'b1;
    repeat (cycles) @(negedge clk);
    bist_en = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d bist_fail %0d", when, bist_done, bist_fail));

    // The memories are released, and a later run starts clean.
    run_pass(0, u_vector_source.NEVER_IDLE, 0, ok);
    bist_en = 1'b1;
    bist_complete({when, ", then a pass and a whole run"});
  endtask

  task automatic bist_through_reset(input int cycles);
    string when;
    when = $sformatf("bist: core reset %0d cycles into BIST", cycles);
    bist_en = 1'b1;
    repeat (cycles) @(negedge clk);
    #(period_ns * random_fraction());
    rst_n = 1'b0;
    #(RESET_NS);
    if (bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d bist_fail %0d in reset", when, bist_done, bist_fail));
    rst_n = 1'b1;
    bist_complete(when);
  endtask

  // Model result held across BIST

  longint model_taken_cycle = -1;
  logic [159:0] model_taken_data = '0;
  always @(posedge clk)
    if (rst_n && mdl_valid && mdl_ready) begin
      model_taken_cycle = cycle;
      model_taken_data = mdl_data;
    end

  bit start_barred = 0;
  string start_barred_when = "";
  always @(negedge clk)
    if (start_barred && rst_n && (vec_ready || rdb_ready)) begin
      start_barred = 0;
      fail($sformatf("%s: command C started before pass B's model result was taken", start_barred_when));
    end

  // Pass A is held at its model result and abandoned by BIST, then pass B is commanded. B must
  // wait until A's result has been taken, and then get its own. A's result is taken during
  // BIST, which measures B's latency from its command, or long after B's command with STATUS
  // read in between, which measures B's latency from the taking of A's result. Or it is taken
  // at an offset from the edge on which B's first ready would come had nothing been held, and
  // B's first ready edge must then keep the second latency. Offsets count rising edges of clk.
  // The sweep covers the edge that would start B, three edges before that first ready edge.
  localparam int HELD_MEASURE = 0;
  localparam int HELD_LONG = 1;
  localparam int HELD_AT_OFFSET = 2;

  task automatic held_result_across_bist(input int mode, input int offset, inout longint latency,
                                         inout longint resume, output longint taken_offset);
    string when;
    bit ok;
    int waited;
    int failures_before = failures;
    longint limit = pass_limit(0, u_vector_source.NEVER_IDLE);
    longint sent_cycle = -1;
    longint ready_cycle = -1;
    bit command_sent = 0;
    logic [159:0] held;
    case (mode)
      HELD_MEASURE: when = "bist: held result taken during BIST";
      HELD_LONG: when = "bist: held result taken long after the next command";
      default: when = $sformatf("bist: held result taken %0d cycles from the next pass's unheld first ready edge", offset);
    endcase
    taken_offset = 1000;

    // Pass A up to its model result
    arm_pass(0, ok);
    model_armed = 0;
    model_discard = 1;
    model_hold = 1;
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    ring_command(1);
    waited = 0;
    while (!mdl_valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!mdl_valid) begin
      fail($sformatf("%s: pass A offered no model result in %0d cycles", when, limit));
      recover();
      model_hold = 0;
      model_discard = 0;
      return;
    end
    held = mdl_data;
    if (held !== model_expected)
      fail($sformatf("%s: pass A result 0x%040h, expected 0x%040h", when, held, model_expected));

    // BIST abandons A with its result on offer
    repeat (random_below(8)) @(negedge clk);
    bist_en = 1'b1;
    abort_pass();
    map_discard = 1;
    model_taken_cycle = -1;
    waited = 0;
    while (!bist_done && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d bist_fail %0d after %0d cycles", when, bist_done, bist_fail, waited));
    if (mode == HELD_MEASURE) begin
      model_hold = 0;
      waited = 0;
      while (model_taken_cycle < 0 && waited < 10) begin
        @(negedge clk);
        waited++;
      end
      model_hold = 1;
      if (model_taken_cycle < 0)
        fail($sformatf("%s: A's result was not taken during BIST", when));
    end
    bist_en = 1'b0;
    repeat (10) @(negedge clk);
    map_discard = 0;
    if (mode != HELD_MEASURE && (!mdl_valid || mdl_data !== held))
      fail($sformatf("%s: after BIST mdl_valid %0d with data 0x%040h, expected A's result still offered",
                     when, mdl_valid, mdl_data));

    // Pass B, with A's result taken before, long after or near its would-be start
    arm_pass(0, ok);
    model_armed = 0;
    if (mode != HELD_MEASURE)
      model_taken_cycle = -1;
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    fork
      begin
        @(posedge ring_clk);
        sent_cycle = cycle;
        ring_command(1);
        command_sent = 1;
      end
      begin
        waited = 0;
        while (sent_cycle < 0)
          @(posedge clk);
        while (!vec_ready && waited < 3000 + (mode == HELD_LONG ? 3000 : 0)) begin
          @(posedge clk);
          waited++;
        end
        ready_cycle = vec_ready ? cycle : -2;
      end
      begin
        logic [31:0] status;
        bit status_ok;
        while (sent_cycle < 0)
          @(posedge clk);
        if (mode == HELD_LONG) begin
          while (!command_sent)
            @(posedge clk);
          ring_access(0, REG_STATUS, '0, status, status_ok);
          if (status_ok && !status[0])
            fail($sformatf("%s: STATUS 0x%08x while A's result is on offer, expected bit 0 set", when, status));
          repeat (1000) @(posedge clk);
        end else if (mode == HELD_AT_OFFSET) begin
          while (cycle < sent_cycle + latency + offset - 1)
            @(posedge clk);
        end
        if (mode != HELD_MEASURE) begin
          model_hold = 0;
          @(posedge clk);
          model_hold = 1;
          @(negedge clk);
        end
      end
    join

    if (ready_cycle < 0) begin
      fail($sformatf("%s: vec_ready of pass B never rose", when));
    end else if (mode == HELD_MEASURE) begin
      latency = ready_cycle - sent_cycle;
    end else if (model_taken_cycle < 0) begin
      fail($sformatf("%s: A's result was not taken", when));
    end else if (mode == HELD_LONG) begin
      resume = ready_cycle - model_taken_cycle;
      if (resume <= 0)
        fail($sformatf("%s: pass B's first ready edge came %0d cycles after its command, %0d cycles before A's result was taken",
                       when, ready_cycle - sent_cycle, -resume));
    end else begin
      taken_offset = model_taken_cycle - (sent_cycle + latency);
      if (ready_cycle - model_taken_cycle < resume)
        fail($sformatf("%s: pass B's first ready edge came %0d cycles after A's result was taken, expected at least %0d as with the result held long",
                       when, ready_cycle - model_taken_cycle, resume));
    end

    // B's trailer and its own result, which is held
    waited = 0;
    while ((map_passes_done < map_goal || !mdl_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (map_passes_done < map_goal)
      fail($sformatf("%s: pass B sent %0d of %0d map transfers", when, map_index, map_count));
    if (!mdl_valid)
      fail($sformatf("%s: pass B offered no model result of its own", when));
    else if (mdl_data !== model_expected)
      fail($sformatf("%s: pass B result 0x%040h, expected 0x%040h", when, mdl_data, model_expected));

    // Command C must wait for B's result
    if (failures != failures_before) begin
      reset_both_domains();
      return;
    end
    abort_pass();
    arm_pass(0, ok);
    model_armed = 0;
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    start_barred_when = when;
    start_barred = 1;
    ring_command(1);
    ring_expect(REG_STATUS, 32'h1, {when, ", command C waiting"});
    repeat (2 * latency + 100) @(negedge clk);
    start_barred = 0;
    model_hold = 0;
    waited = 0;
    while (mdl_valid && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    model_discard = 0;
    model_armed = 1;
    wait_pass(0, limit, ok);
    abort_pass();
    if (failures != failures_before)
      reset_both_domains();
  endtask

  task automatic held_result_sweep();
    localparam int FIRST = -5;
    localparam int LAST = 0;
    bit covered [FIRST:LAST];
    longint latency = 0;
    longint resume = 1;
    longint taken;
    int tries = 0;
    int runs [$];
    foreach (covered[i])
      covered[i] = 0;

    // One call site, because Verilator inlines every call of this long task
    runs = '{HELD_MEASURE, HELD_LONG};
    while (runs.size() > 0) begin
      int mode = runs.pop_front();
      int offset = 0;
      if (mode >= HELD_AT_OFFSET)
        offset = mode - HELD_AT_OFFSET + FIRST;
      held_result_across_bist(mode >= HELD_AT_OFFSET ? HELD_AT_OFFSET : mode, offset, latency, resume, taken);
      if (mode == HELD_MEASURE)
        $display("bist: pass B's first ready edge comes %0d cycles after its command when nothing is held", latency);
      if (mode == HELD_LONG)
        $display("bist: pass B's first ready edge comes %0d cycles after A's held result is taken", resume);
      if (resume < 1)
        resume = 1;
      if (mode >= HELD_AT_OFFSET && taken >= FIRST && taken <= LAST)
        covered[int'(taken)] = 1;
      if (runs.size() == 0 && tries < 3) begin
        for (int i = FIRST; i <= LAST; i++)
          if (!covered[i])
            runs.push_back(HELD_AT_OFFSET + i - FIRST);
        tries++;
      end
    end
    for (int offset = FIRST; offset <= LAST; offset++)
      if (!covered[offset])
        fail($sformatf("bist: no run took the held result %0d cycles from the next pass's unheld first ready edge", offset));
      else
        $display("bist: held result taken %0d cycles from pass B's unheld first ready edge", offset);
  endtask

  // Pass end and BIST abandonment

  // Transfers and offers by rising edge of clk, counted from the rise of bist_en
  bit edge_watch = 0;
  realtime bist_rise_time = 0;
  int watch_edge = 0;
  int stream_edges [$];
  int map_edges [$];
  int model_offer_edges [$];
  logic [159:0] model_offer_data = '0;
  int stream_run = 0;

  always @(posedge clk) begin
    bit stream_transfer;
    stream_transfer = rst_n && ((vec_valid && vec_ready) || (rdb_valid && rdb_ready));
    stream_run = stream_transfer ? stream_run + 1 : 0;
    if (edge_watch && $realtime > bist_rise_time) begin
      watch_edge++;
      if (stream_transfer)
        stream_edges.push_back(watch_edge);
      if (rst_n && map_valid && map_ready)
        map_edges.push_back(watch_edge);
      if (rst_n && mdl_valid) begin
        if (model_offer_edges.size() == 0)
          model_offer_data = mdl_data;
        model_offer_edges.push_back(watch_edge);
      end
    end
  end

  function automatic string edge_list(int edges [$]);
    string text = "";
    foreach (edges[i]) begin
      if (i == 12) begin
        text = {text, $sformatf(" and %0d more", edges.size() - 12)};
        break;
      end
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d", edges[i])};
    end
    return edges.size() == 0 ? "none" : text;
  endfunction

  // Raise bist_en a fraction of a period after a rising edge of clk
  task automatic raise_bist(input real phase);
    @(posedge clk);
    #(period_ns * phase);
    stream_edges.delete();
    map_edges.delete();
    model_offer_edges.delete();
    watch_edge = 0;
    bist_rise_time = $realtime;
    edge_watch = 1;
    bist_en = 1'b1;
  endtask

  task automatic wait_bist_done(input string when);
    int waited = 0;
    while (!bist_done && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_done || bist_fail)
      fail($sformatf("%s: bist_done %0d bist_fail %0d after %0d cycles of BIST", when, bist_done, bist_fail, waited));
  endtask

  // The next command must wait: no group taken and STATUS bit 0 set
  task automatic expect_command_waits(input int index, input int cycles, input string when, input string reason);
    logic [31:0] status;
    bit ok;
    longint first_ready = -1;
    longint start_cycle = cycle;
    repeat (cycles) begin
      @(negedge clk);
      if (first_ready < 0 && (vec_ready || rdb_ready))
        first_ready = cycle - start_cycle;
    end
    if (source_accepted(index) > 0 || first_ready >= 0)
      fail($sformatf("%s: the next pass started while %s; it took %0d of %0d groups within %0d cycles of its command",
                     when, reason, source_accepted(index), pass_groups[index], cycles));
    ring_access(0, REG_STATUS, '0, status, ok);
    if (ok && !status[0])
      fail($sformatf("%s: STATUS reads 0x%08x %0d cycles after the next command while %s, expected bit 0 set",
                     when, status, cycles, reason));
  endtask

  // Both domains reset, so that a failed case leaves nothing pending for the next one
  task automatic reset_both_domains();
    bist_en = 1'b0;
    edge_watch = 0;
    map_hold_last = 0;
    map_leftover = 0;
    map_discard = 0;
    model_discard = 0;
    set_sinks(0, 0);
    abort_pass();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_ring.flush();
    repeat (100) @(negedge clk);
  endtask

  // Each case opens by loading its frame and settling the sinks, and reports its own result
  int abandon_failures_before;
  realtime abandon_started;

  task automatic abandon_open(input string name, output bit ok);
    abandon_failures_before = failures;
    abandon_started = $realtime;
    load_case(name, ok);
    if (ok) begin
      configure();
      set_sinks(0, 0);
    end
  endtask

  task automatic abandon_report(input string item, input string what, input string name);
    bit ok = failures == abandon_failures_before;
    $display("abandon: item %s, %s (case %s): %0s, %0.1f us simulated", item, what, name,
             ok ? "matches" : "fails", ($realtime - abandon_started) / 1000.0);
    if (!ok)
      reset_both_domains();
  endtask

  // The trailer is held and the model result taken, then the next command is written.
  task automatic abandon_trailer_held();
    string name = "narrow16";
    string when = "abandon item 1";
    longint limit;
    longint waited = 0;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      limit = pass_limit(0, u_vector_source.NEVER_IDLE);
      arm_pass(0, ok);
      map_repeats = 1;
      model_repeats = 1;
      map_hold_last = 1;
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      while (!(model_passes_done >= model_goal && map_valid && map_last) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (model_passes_done < model_goal || !map_valid || !map_last || map_index != map_count - 1) begin
        fail($sformatf("%s: after %0d cycles the first pass has model result %s and %0d of %0d map transfers, trailer offered %0d",
                       when, waited, model_passes_done >= model_goal ? "taken" : "not taken",
                       map_index, map_count, map_valid && map_last));
      end else begin
        start_source(0, u_vector_source.NEVER_IDLE, 0);
        ring_command(1);
        expect_command_waits(0, 3000, when, "the first pass's trailer is on offer");
        map_hold_last = 0;
        map_goal++;
        model_goal++;
        wait_pass(0, limit, ok);
      end
      abort_pass();
      map_hold_last = 0;
    end
    abandon_report("1", "next command waits for the trailer", name);
  endtask

  // BIST with map_ready high: after the abandon only the transfer on offer may complete, and the
  // next pass's map is its own.
  task automatic abandon_map_flowing();
    string name = "passes";
    string when = "abandon item 2A";
    int target;
    int late [$];
    longint waited = 0;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      arm_pass(0, ok);
      model_armed = 0;
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      target = 80 + random_below(16);
      while (u_vector_source.accepted < target && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (u_vector_source.accepted < target) begin
        fail($sformatf("%s: only %0d of %0d groups taken before BIST", when, u_vector_source.accepted, target));
      end else begin
        raise_bist(random_fraction());
        wait_bist_done(when);
        edge_watch = 0;
        late = map_edges.find(edge_number) with (edge_number > BIST_MAP_EDGES);
        if (late.size() > 0)
          fail($sformatf("%s: %0d map transfers after bist_en rose, at edges %s; expected none after edge %0d",
                         when, map_edges.size(), edge_list(map_edges), BIST_MAP_EDGES));
        abort_pass();
        map_discard = 1;
        repeat (5) @(negedge clk);
        bist_en = 1'b0;
        repeat (10) @(negedge clk);
        map_discard = 0;
        if (failures == abandon_failures_before) begin
          run_case("small", u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
          if (!ok)
            fail($sformatf("%s: the pass after the abandon did not give its own map and result", when));
        end
      end
      abort_pass();
    end
    abandon_report("2A", "no map transfer after the abandon but the one on offer", name);
  endtask

  // BIST with map_ready low through it and the next command: the offered transfer comes first,
  // then the next pass's own group 0.
  task automatic abandon_map_held();
    string name = "passes";
    string next_name = "narrow24";
    string when = "abandon item 2B";
    int target;
    longint waited = 0;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      arm_pass(0, ok);
      model_armed = 0;
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      target = 80 + random_below(40);
      while (u_vector_source.accepted < target && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      map_hold = 1;
      repeat (8 + random_below(8)) @(negedge clk);
      if (u_vector_source.accepted < target || !map_valid) begin
        fail($sformatf("%s: %0d of %0d groups taken before BIST, map_valid %0d", when,
                       u_vector_source.accepted, target, map_valid));
      end else begin
        map_leftover_expected = map_expected[map_index][193:0];
        raise_bist(random_fraction());
        abort_pass();
        map_leftover = 1;
        wait_bist_done(when);
        edge_watch = 0;
        repeat (5) @(negedge clk);
        bist_en = 1'b0;
        repeat (10) @(negedge clk);
        if (!map_valid)
          fail($sformatf("%s: the map transfer on offer at the abandon was withdrawn during BIST", when));

        load_case(next_name, ok);
        configure();
        arm_pass(0, ok);
        start_source(0, u_vector_source.NEVER_IDLE, 0);
        ring_command(1);
        repeat (random_below(3000)) @(negedge clk);
        map_hold = 0;
        wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
        if (map_leftover)
          fail($sformatf("%s: the transfer on offer at the abandon was never taken", when));
        if (map_mismatches > 0)
          fail($sformatf("%s: the next pass's map did not begin with its own group 0 (%0d transfers differ)",
                         when, map_mismatches));
      end
      abort_pass();
      set_sinks(0, 0);
    end
    abandon_report("2B", "next pass's map begins with its own group 0", name);
  endtask

  // BIST during the solve. No result may be offered for the abandoned pass, and the
  // next pass's first result is its own. With mdl_ready low the next pass is a narrow frame.
  task automatic abandon_model(input bit held);
    string name = "small";
    string next_name = held ? "narrow8" : "small";
    string when = held ? "abandon item 3B" : "abandon item 3A";
    longint limit;
    longint waited = 0;
    int gap;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      limit = pass_limit(0, u_vector_source.NEVER_IDLE);
      arm_pass(0, ok);
      model_armed = 0;
      model_hold = held;
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      while (map_passes_done < map_goal && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      gap = 100 + random_below(500);
      repeat (gap) @(negedge clk);
      if (map_passes_done < map_goal || mdl_valid) begin
        fail($sformatf("%s: %0d cycles after the trailer, %0d of %0d map transfers taken and mdl_valid %0d, expected the solve still running",
                       when, gap, map_index, map_count, mdl_valid));
      end else begin
        raise_bist(random_fraction());
        abort_pass();
        model_discard = 1;
        wait_bist_done(when);
        repeat (4000) @(negedge clk);
        bist_en = 1'b0;
        if (!held) begin
          repeat (200) @(negedge clk);
          edge_watch = 0;
          if (model_offer_edges.size() > 0)
            fail($sformatf("%s: model result 0x%040h offered %0d edges after bist_en rose, %0d cycles after the trailer; the abandoned pass must send none",
                           when, model_offer_data, model_offer_edges[0], gap));
          model_discard = 0;
          if (failures == abandon_failures_before) begin
            run_case(next_name, u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
            if (!ok)
              fail($sformatf("%s: the pass after the abandon did not give its own map and result", when));
          end
        end else begin
          repeat (10) @(negedge clk);
          edge_watch = 0;
          load_case(next_name, ok);
          configure();
          arm_pass(0, ok);
          model_armed = 0;
          model_goal = model_passes_done;
          start_source(0, u_vector_source.NEVER_IDLE, 0);
          ring_command(1);
          waited = 0;
          while (u_vector_source.accepted < pass_groups[0] && waited < 5000) begin
            @(negedge clk);
            waited++;
          end
          model_taken_cycle = -1;
          model_hold = 0;
          waited = 0;
          while (model_taken_cycle < 0 && waited < limit) begin
            @(negedge clk);
            waited++;
          end
          if (model_taken_cycle < 0)
            fail($sformatf("%s: no model result taken in %0d cycles after the next pass's groups", when, limit));
          else if (model_taken_data !== model_expected)
            fail($sformatf("%s: the first model result taken after BIST is 0x%040h (a0 %0d, pass %0d), expected case %s's own 0x%040h (a0 %0d)",
                           when, model_taken_data, $signed(model_taken_data[23:0]), model_taken_data[145:144],
                           next_name, model_expected, $signed(model_expected[23:0])));
          wait_pass(0, limit, ok);
        end
      end
      abort_pass();
      set_sinks(0, 0);
      model_discard = 0;
    end
    abandon_report(held ? "3B" : "3A", held ? "next pass's first model result is its own"
                                            : "no model result for the abandoned pass", name);
  endtask

  // BIST abandons a pass whose model result (or trailer) is still on offer. The next
  // command waits until that transfer has been accepted.
  task automatic abandon_offer_held(input bit trailer);
    string name = "wide_merges";
    string when = trailer ? "abandon item 4B" : "abandon item 4A";
    string offered = trailer ? "the abandoned pass's trailer is on offer" : "the abandoned pass's model result is on offer";
    longint limit;
    longint waited = 0;
    logic [159:0] held;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      limit = pass_limit(0, u_vector_source.NEVER_IDLE);
      arm_pass(0, ok);
      map_repeats = 1;
      if (trailer) begin
        map_hold_last = 1;
        model_armed = 0;
        model_discard = 1;
      end else begin
        model_repeats = 1;
        model_hold = 1;
      end
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      model_taken_cycle = -1;
      ring_command(1);
      while (waited < limit && !(trailer ? map_valid && map_last : map_passes_done >= map_goal && mdl_valid)) begin
        @(negedge clk);
        waited++;
      end
      if (trailer)
        repeat (random_below(40)) @(negedge clk);
      held = mdl_data;
      if (trailer ? !(map_valid && map_last) || mdl_valid || model_taken_cycle >= 0
                  : map_passes_done < map_goal || !mdl_valid) begin
        fail($sformatf("%s: after %0d cycles map transfers %0d of %0d, trailer offered %0d, mdl_valid %0d; expected %s",
                       when, waited, map_index, map_count, map_valid && map_last, mdl_valid,
                       trailer ? "the trailer offered during the solve" : "the trailer taken and the result offered"));
      end else begin
        raise_bist(random_fraction());
        wait_bist_done(when);
        repeat (5) @(negedge clk);
        bist_en = 1'b0;
        repeat (10) @(negedge clk);
        edge_watch = 0;
        if (trailer ? !(map_valid && map_last) : !mdl_valid || mdl_data !== held)
          fail($sformatf("%s: after BIST map_valid %0d map_last %0d mdl_valid %0d; expected %s still",
                         when, map_valid, map_last, mdl_valid, offered));

        // Next command while the transfer is held
        if (trailer) begin
          model_armed = 1;
          model_discard = 0;
          model_goal = model_passes_done + 1;
        end
        start_source(0, u_vector_source.NEVER_IDLE, 0);
        ring_command(1);
        expect_command_waits(0, 3000, when, offered);
        map_hold_last = 0;
        model_hold = 0;
        map_goal++;
        if (!trailer)
          model_goal++;
        wait_pass(0, limit, ok);
      end
      abort_pass();
      set_sinks(0, 0);
      map_hold_last = 0;
      model_discard = 0;
    end
    abandon_report(trailer ? "4B" : "4A", trailer ? "next command waits for the held trailer"
                                                  : "next command waits for the held model result", name);
  endtask

  // Pass 2 abandoned late, then started again with the same readback. The restart must give
  // what the uninterrupted pass 2 gives, classified against pass 1's result.
  //   CUT_SOLVE: BIST during the solve, so only the kept flags can differ.
  //   RESULT_TAKEN: the result is on offer and is taken during BIST, so the held model can differ.
  //   TRAILER_HELD: the result is taken while the trailer is held, and BIST comes before the
  //   trailer is taken. The pass was not over, so the held model must not change.
  localparam int CUT_SOLVE = 0;
  localparam int RESULT_TAKEN = 1;
  localparam int TRAILER_HELD = 2;

  task automatic abandon_restart_pass2(input int variant);
    string name = variant == CUT_SOLVE ? "runs" : "flags";
    string item = variant == CUT_SOLVE ? "5A" : variant == RESULT_TAKEN ? "5B" : "5C";
    string when = {"abandon item ", item};
    longint limit;
    longint waited = 0;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      limit = pass_limit(1, u_vector_source.NEVER_IDLE);
      run_pass(0, u_vector_source.NEVER_IDLE, 0, ok);
      arm_pass(1, ok);
      case (variant)
        CUT_SOLVE: begin
          model_armed = 0;
          model_discard = 1;
        end
        RESULT_TAKEN: model_hold = 1;
        default: map_hold_last = 1;
      endcase
      start_source(1, u_vector_source.NEVER_IDLE, 0);
      ring_command(2);
      while (waited < limit && !(variant == TRAILER_HELD ? map_valid && map_last && model_passes_done >= model_goal
                                                         : map_passes_done >= map_goal && (variant == CUT_SOLVE || mdl_valid))) begin
        @(negedge clk);
        waited++;
      end

      if (variant == TRAILER_HELD ? !(map_valid && map_last) || model_passes_done < model_goal
                                  : map_passes_done < map_goal || mdl_valid != (variant == RESULT_TAKEN)) begin
        fail($sformatf("%s: after %0d cycles pass 2 sent %0d of %0d map transfers, trailer offered %0d, results taken %0d of %0d, mdl_valid %0d; expected %s",
                       when, waited, map_index, map_count, map_valid && map_last, model_passes_done, model_goal, mdl_valid,
                       variant == CUT_SOLVE ? "its trailer taken and its result not yet offered"
                       : variant == RESULT_TAKEN ? "its trailer taken and its result offered"
                       : "its trailer held and its result taken"));
      end else begin
        if (variant == RESULT_TAKEN && mdl_data !== model_expected)
          fail($sformatf("%s: pass 2 offered 0x%040h, expected 0x%040h", when, mdl_data, model_expected));
        if (variant != RESULT_TAKEN)
          repeat (random_below(variant == CUT_SOLVE ? 200 : 20)) @(negedge clk);
        raise_bist(random_fraction());
        if (variant != TRAILER_HELD) begin
          map_armed = 0;
          map_discard = 1;
        end

        // The offered transfer is taken during BIST and checked by its armed sink
        if (variant != CUT_SOLVE) begin
          repeat (200 + random_below(1000)) @(negedge clk);
          model_hold = 0;
          map_hold_last = 0;
        end
        wait_bist_done(when);
        repeat (5) @(negedge clk);
        bist_en = 1'b0;
        edge_watch = 0;
        if (variant == RESULT_TAKEN && model_passes_done < model_goal)
          fail($sformatf("%s: pass 2's offered result was not taken during BIST", when));
        if (variant == TRAILER_HELD && map_passes_done < map_goal)
          fail($sformatf("%s: pass 2's held trailer was not taken during BIST", when));

        // A result of the cut solve, if one comes, is dropped here and judged by the solve cases.
        if (variant == CUT_SOLVE)
          repeat (1500) @(negedge clk);
        abort_pass();
        map_discard = 0;
        model_discard = 0;
        repeat (10) @(negedge clk);

        arm_pass(1, ok);
        start_source(1, u_vector_source.NEVER_IDLE, 0);
        ring_command(2);
        wait_pass(1, limit, ok);
        if (failures != abandon_failures_before)
          fail($sformatf("%s: the restarted pass 2 differs from the uninterrupted pass 2 of case %s", when, name));
      end
      abort_pass();
      set_sinks(0, 0);
      model_discard = 0;
      map_discard = 0;
      map_hold_last = 0;
    end
    abandon_report(item, variant == CUT_SOLVE ? "restarted pass 2 keeps pass 1's kept flags"
                         : variant == RESULT_TAKEN ? "restarted pass 2 keeps pass 1's held model"
                         : "restarted pass 2 keeps pass 1's held model when its trailer was held", name);
  endtask

  // With a pass running and a command waiting, bist_en rises at a given phase between
  // two edges. The streams take a group at exactly the first BIST_PASS_EDGES edges. The
  // waiting command stays pending through BIST, then runs its own pass.
  task automatic abandon_bist_edges(input real phase);
    string name = "small";
    string when = $sformatf("abandon item 6 (bist_en %0.2f ns after an edge)", period_ns * phase);
    string problem;
    int expected_edges [$];
    logic [31:0] status;
    int target;
    int run_at_rise;
    longint waited = 0;
    bit ok;
    abandon_open(name, ok);
    if (ok) begin
      arm_pass(0, ok);
      model_armed = 0;
      model_discard = 1;
      u_readback_source.load({case_root, "/narrow8/in2.hex"}, 6, problem);
      if (problem != "")
        fail($sformatf("%s: readback file: %s", when, problem));
      ring_command(1);
      wait_command_settled(when, status);
      ring_command(1);
      ring_access(0, REG_STATUS, '0, status, ok);
      if (ok && !status[0])
        fail($sformatf("%s: STATUS 0x%08x with a command written during a pass, expected bit 0 set", when, status));

      // Both streams offered, and ready for a run of edges before the rise
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      u_readback_source.start(u_readback_source.NEVER_IDLE, 0);
      target = 16 + random_below(24);
      while (waited < 5000 && (u_vector_source.accepted < target || stream_run < 8)) begin
        @(negedge clk);
        waited++;
      end
      if (u_vector_source.accepted < target || stream_run < 8) begin
        fail($sformatf("%s: %0d groups taken and a run of %0d transfer edges before BIST, expected %0d and 8",
                       when, u_vector_source.accepted, stream_run, target));
      end else begin
        raise_bist(phase);
        run_at_rise = stream_run;
        map_armed = 0;
        map_discard = 1;
        if (pass_groups[0] - u_vector_source.accepted < BIST_PASS_EDGES + 4)
          fail($sformatf("%s: only %0d groups left at the rise", when, pass_groups[0] - u_vector_source.accepted));

        // The waiting command stays pending during BIST.
        repeat (50) @(negedge clk);
        ring_access(0, REG_STATUS, '0, status, ok);
        if (ok && !status[0])
          fail($sformatf("%s: STATUS 0x%08x during BIST with no ready risen since the abandon: the waiting command was acknowledged without its pass running",
                         when, status));
        wait_bist_done(when);
        edge_watch = 0;
        for (int edge_number = 1; edge_number <= BIST_PASS_EDGES; edge_number++)
          expected_edges.push_back(edge_number);
        if (stream_edges != expected_edges)
          fail($sformatf("%s: stream transfers at edges %s after bist_en rose, expected exactly edges 1 to %0d (ready for %0d edges before it)",
                         when, edge_list(stream_edges), BIST_PASS_EDGES, run_at_rise));

        // The waiting command runs once bist_en falls.
        abort_pass();
        map_discard = 1;
        arm_pass(0, ok);
        model_discard = 0;
        start_source(0, u_vector_source.NEVER_IDLE, 0);
        repeat (5) @(negedge clk);
        bist_en = 1'b0;
        repeat (10) @(negedge clk);
        map_discard = 0;
        wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
        if (!ok)
          fail($sformatf("%s: the command that waited through BIST did not run its pass", when));
      end
      abort_pass();
      set_sinks(0, 0);
      model_discard = 0;
      map_discard = 0;
    end
    abandon_report("6", $sformatf("stream transfers after bist_en rises %0.2f ns after an edge, and the waiting command",
                                  period_ns * phase), name);
  endtask

  // Each variant task is called from one place, because Verilator inlines every call.
  task automatic test_abandon();
    realtime started = $realtime;
    real phases [4] = '{0.02, 0.98, 0.5, 0.5};
    phases[2] = random_fraction();
    phases[3] = random_fraction();
    abandon_trailer_held();
    abandon_map_flowing();
    abandon_map_held();
    for (int held = 0; held < 2; held++)
      abandon_model(held[0]);
    for (int trailer = 0; trailer < 2; trailer++)
      abandon_offer_held(trailer[0]);
    for (int variant = CUT_SOLVE; variant <= TRAILER_HELD; variant++)
      abandon_restart_pass2(variant);

    // Phases close to either edge and two drawn at random
    foreach (phases[i])
      abandon_bist_edges(phases[i]);
    $display("abandon: %0.1f us simulated", ($realtime - started) / 1000.0);
  endtask

  // The abandon cases run in a process of their own. Verilator inlines every task call into
  // the process that makes it, and one process holding every test takes gcc far longer to
  // compile than two halves.
  event abandon_start;
  bit abandon_finished = 0;

  initial begin
    @(abandon_start);
    test_abandon();
    abandon_finished = 1;
  end

  // Core reset in one stage of a pass, then a fresh pass at once
  task automatic core_reset_in_pass(input int stage);
    string stages [4] = '{"input", "resolve", "record stream", "model result"};
    string when;
    bit ok;
    logic [31:0] status;
    int groups = pass_groups[0];
    longint limit = pass_limit(0, u_vector_source.NEVER_IDLE);
    longint waited;
    int target;
    when = $sformatf("resets: core reset during the %s", stages[stage]);
    arm_pass(0, ok);
    if (stage == 2)
      map_stall_percent = 50;
    if (stage == 3)
      model_hold = 1;
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    ring_command(1);
    target = 1 + random_below(groups - 1);
    waited = 0;
    while (waited < limit && (stage == 0 ? u_vector_source.accepted < target
                              : stage == 1 ? map_index < groups
                              : stage == 2 ? map_index < groups + 1
                              : !mdl_valid)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: the pass never reached that stage (%0d of %0d groups taken, %0d of %0d map transfers, mdl_valid %0d)",
                     when, u_vector_source.accepted, groups, map_index, pass_transfers[0], mdl_valid));
    case (stage)
      1: repeat (random_below(12)) @(negedge clk);
      2: repeat (random_below(pass_transfers[0] - groups)) @(negedge clk);
      3: repeat (1 + random_below(20)) @(negedge clk);
      default: ;
    endcase
    #(period_ns * random_fraction());
    rst_n = 1'b0;
    abort_pass();
    set_sinks(0, 0);

    // The next pass's first group is offered through the reset.
    arm_pass(0, ok);
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_command(1);
    wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
    abort_pass();
    expect_quiet(100, when);
    wait_command_settled(when, status);
    if (status != 0)
      fail($sformatf("%s: STATUS 0x%08x after the fresh pass, expected 0", when, status));
  endtask

  // Core reset at one ring-cycle offset into a command
  task automatic core_reset_at_command(input int offset);
    string when;
    bit ok;
    logic [47:0] answer;
    logic [31:0] status;
    int taken_before;
    when = $sformatf("resets: core reset %0d ring cycles into a command", offset);
    arm_pass(0, ok);
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    @(negedge ring_clk);
    u_ring.send({32'd1, REG_COMMAND, 8'h40});
    repeat (offset) @(negedge ring_clk);
    #(RING_PERIOD_NS * random_fraction());
    rst_n = 1'b0;
    taken_before = u_vector_source.accepted;
    abort_pass();
    #(RESET_NS);
    rst_n = 1'b1;

    // The command may still run, so its pass is armed again.
    arm_pass(0, ok);
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    u_ring.receive(RING_TIMEOUT, answer, ok);
    if (!ok || answer != {32'd0, REG_COMMAND, 8'h80})
      fail($sformatf("%s: COMMAND answer 0x%012x", when, answer));
    wait_command_settled(when, status);
    repeat (100) @(negedge clk);
    if (u_vector_source.accepted > 0) begin
      if (taken_before > 0)
        fail($sformatf("%s: the command ran again after the reset", when));
      if (status[1])
        fail($sformatf("%s: STATUS shows the command aborted, but it ran", when));
      wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
    end else begin
      if (!status[1] && taken_before == 0)
        fail($sformatf("%s: the command neither ran nor shows as aborted", when));
      ring_command(1);
      wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
    end
    abort_pass();
    expect_quiet(100, when);
    wait_command_settled(when, status);
    if (status != 0)
      fail($sformatf("%s: STATUS 0x%08x after a completed command, expected 0", when, status));
  endtask

  // Ring reset with a read queued through it, so the read is offered in the first cycle after it
  task automatic ring_reset_now(input string when, input bit core_too);
    logic [47:0] answer;
    bit ok;
    ring_rst_n = 1'b0;
    if (core_too) begin
      rst_n = 1'b0;
      abort_pass();
    end
    u_ring.flush();
    u_ring.send({32'd0, core_too ? REG_STATUS : REG_ID, 8'h00});
    if (core_too) begin
      arm_pass(0, ok);
      start_source(0, u_vector_source.NEVER_IDLE, 0);
    end
    #(RESET_NS);
    ring_rst_n = 1'b1;
    if (core_too)
      rst_n = 1'b1;
    u_ring.receive(RING_TIMEOUT, answer, ok);
    if (!ok)
      fail($sformatf("%s: no answer to a packet offered as the ring reset ended", when));
    else if (answer != {core_too ? 32'd0 : ID_VALUE, core_too ? REG_STATUS : REG_ID, 8'h80})
      fail($sformatf("%s: first packet after the ring reset answered 0x%012x", when, answer));
    else if (u_ring.first_accept_edge > 5)
      fail($sformatf("%s: first ring byte taken at edge %0d after the reset ended", when, u_ring.first_accept_edge));
  endtask

  task automatic ring_reset_at_command(input int offset);
    string when;
    bit ok;
    logic [31:0] status;
    int bytes_before;
    int bytes_sent;
    when = $sformatf("resets: ring reset %0d ring cycles into a command", offset);
    arm_pass(0, ok);
    start_source(0, u_vector_source.NEVER_IDLE, 0);
    @(negedge ring_clk);
    u_ring.send({32'd1, REG_COMMAND, 8'h40});
    bytes_before = u_ring.accepted_bytes;
    repeat (offset) @(negedge ring_clk);
    #(RING_PERIOD_NS * random_fraction());
    bytes_sent = u_ring.accepted_bytes - bytes_before;
    ring_reset_now(when, 0);
    wait_command_settled(when, status);
    repeat (100) @(negedge clk);

    // The command runs at most once, with the configuration that was written, and
    // never when the ring reset cut its packet short.
    if (u_vector_source.accepted > 0 && bytes_sent < 6)
      fail($sformatf("%s: the command ran after only %0d of its bytes were taken", when, bytes_sent));
    if (u_vector_source.accepted == 0)
      ring_command(1);
    wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
    abort_pass();
    expect_quiet(100, when);
    wait_command_settled(when, status);
    if (status[0])
      fail($sformatf("%s: STATUS 0x%08x after the pass", when, status));
  endtask

  task automatic test_resets();
    bit ok;
    logic [31:0] status;
    load_case("small", ok);
    if (ok) begin
      configure();
      run_pass(0, u_vector_source.NEVER_IDLE, 0, ok);

      for (int stage = 0; stage < 4; stage++)
        core_reset_in_pass(stage);

      for (int offset = 0; offset < 18; offset++)
        core_reset_at_command(offset);

      for (int offset = 0; offset < 16; offset++)
        ring_reset_at_command(offset);

      // Ring reset during a pass leaves the pass and the configuration alone.
      arm_pass(0, ok);
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      wait_random_point(pass_groups[0]);
      ring_reset_now("resets: ring reset during a pass", 0);
      wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
      abort_pass();
      check_configuration("resets: after a ring reset");
      ring_expect(REG_STATUS, 32'h0, "resets: after a ring reset during a pass");

      // Both resets together in a pass
      arm_pass(0, ok);
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      wait_random_point(pass_groups[0]);
      ring_reset_now("resets: both resets in a pass", 1);
      ring_command(1);
      wait_pass(0, pass_limit(0, u_vector_source.NEVER_IDLE), ok);
      abort_pass();
      expect_quiet(100, "resets: after both resets");
      check_configuration("resets: after both resets");
      wait_command_settled("resets: after both resets", status);
      if (status != 0)
        fail($sformatf("resets: STATUS 0x%08x after both resets and a fresh pass, expected 0", status));
    end

    // Core reset part-way along a wide row, then a pass of another width
    load_case("preview", ok);
    if (ok) begin
      int target;
      int waited = 0;
      configure();
      arm_pass(0, ok);
      start_source(0, u_vector_source.NEVER_IDLE, 0);
      ring_command(1);
      target = row_groups * (1 + random_below(8)) + 36 + random_below(24);
      while (u_vector_source.accepted < target && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (u_vector_source.accepted < target)
        fail($sformatf("resets: only %0d of %0d wide groups taken before the reset", u_vector_source.accepted, target));
      #(period_ns * random_fraction());
      rst_n = 1'b0;
      abort_pass();
      #(RESET_NS);
      rst_n = 1'b1;
      repeat (10) @(negedge clk);
      run_case("small", u_vector_source.NEVER_IDLE, 0, 0, 0, ok);
      $display("resets: pass after a core reset in a wide row: %0s", ok ? "matches" : "fails");
    end
  endtask

  // Main sequence

  initial begin
    int seed = 1;
    real watchdog_us = 3000.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    test_random ^= seed;
    map_random ^= seed * 7;
    model_random ^= seed * 13;
    u_vector_source.random_state ^= seed * 17;
    u_readback_source.random_state ^= seed * 19;
    u_ring.random_state ^= seed * 23;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    // Power-on reset of both domains. The resets fall after time 0 so that every
    // asynchronous clear sees an edge, and outputs are judged once the clears have acted.
    #(2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20.0);
    core_judging = 1;
    ring_judging = 1;
    #(80.0 + period_ns * random_fraction());
    rst_n = 1'b1;
    #(RING_PERIOD_NS * random_fraction());
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

    case (test_name)
      "workload": test_workload();
      "preview": test_preview();
      "idle": test_idle();
      "passes": test_passes();
      "stalls": test_stalls();
      "resets": test_resets();
      "ring": test_ring();
      "bist": test_bist();
      "errors": test_errors();
      "labels": test_labels();
      "abandon": begin
        -> abandon_start;
        wait (abandon_finished);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
