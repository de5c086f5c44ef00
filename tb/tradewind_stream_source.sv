// West stream source: offers the groups of one input file in order
module tradewind_stream_source #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  longint           cycle,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data,
  output logic             last
);

  localparam int DEPTH = 131072;

  // Bit WIDTH+3 marks a word that the file did not fill.
  logic [WIDTH+3:0] groups [DEPTH];
  int count = 0;

  // Offer pattern, set by the test
  localparam int NEVER_IDLE = 0;
  localparam int EVERY_FOURTH = 1;
  localparam int RANDOM_GAPS = 2;
  localparam int PAUSES = 3;
  int mode = NEVER_IDLE;
  int gap_percent = 0;
  int unsigned random_state = 32'h6b8b_4567;

  bit running = 0;
  bit offering = 0;
  int next_group = 0;
  int accepted = 0;
  longint next_offer_cycle = 0;

  // Cycle and time of the falling edge before the first and last transfer
  longint first_cycle = 0;
  longint last_cycle = 0;
  realtime first_time = 0;
  realtime last_time = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    if (!running) begin
      valid = 1'b0;
      offering = 0;
    end else begin
      if (!offering) begin
        bit offer;
        case (mode)
          EVERY_FOURTH: offer = cycle >= next_offer_cycle;
          RANDOM_GAPS: offer = next_random() % 100 >= gap_percent;
          // Bursts of up to eight groups, each after 64 cycles with no offer
          PAUSES: offer = cycle % 72 >= 64;
          default: offer = 1;
        endcase
        if (offer && next_group < count) begin
          offering = 1;
          valid = 1'b1;
          data = groups[next_group][WIDTH-1:0];
          last = next_group == count - 1;
          next_offer_cycle = cycle + 4;
        end else begin
          valid = 1'b0;
        end
      end
      if (offering && ready) begin
        if (accepted == 0) begin
          first_cycle = cycle;
          first_time = $realtime;
        end
        last_cycle = cycle;
        last_time = $realtime;
        accepted++;
        next_group++;
        offering = 0;
      end
    end
  end

  // Returns an empty string when the file held exactly the expected groups.
  task automatic load(input string path, input int expected, output string problem);
    problem = "";
    if (expected < 1 || expected >= DEPTH) begin
      problem = $sformatf("%0d groups is outside 1 to %0d", expected, DEPTH - 1);
    end else begin
      for (int i = 0; i <= expected; i++)
        groups[i] = {1'b1, {(WIDTH + 3){1'b0}}};
      $readmemh(path, groups);
      for (int i = expected - 1; i >= 0; i--)
        if (groups[i][WIDTH+3:WIDTH] != 0)
          problem = $sformatf("line %0d is missing or wider than %0d bits", i, WIDTH);
      if (groups[expected][WIDTH+3] == 1'b0)
        problem = $sformatf("more than %0d lines", expected);
    end
    count = problem == "" ? expected : 0;
  endtask

  function automatic void start(input int pattern, input int percent);
    mode = pattern;
    gap_percent = percent;
    next_group = 0;
    accepted = 0;
    offering = 0;
    next_offer_cycle = 0;
    running = 1;
  endfunction

  function automatic void stop();
    running = 0;
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

endmodule
