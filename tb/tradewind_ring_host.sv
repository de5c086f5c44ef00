// Register ring host: sends bytes on ring_in and collects what comes back on ring_out
module tradewind_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic [7:0] ring_out_data
);

  logic [7:0] send_queue [$];
  logic [7:0] receive_queue [$];

  // Back-pressure on ring_out, set by the test
  int stall_percent = 0;
  bit hold_out = 0;
  int unsigned random_state = 32'h2545_f491;

  // Packet framing as the node should see it
  int in_position = 0;
  logic [7:0] in_header = '0;
  int out_position = 0;
  logic [7:0] out_header = '0;
  bit answer_owed = 0;

  // Latency of the first byte after a ring reset
  int edges_since_release = 0;
  int first_accept_edge = -1;

  int accepted_bytes = 0;
  string violations [$];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void violation(string message);
    violations.push_back(message);
  endfunction

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;

  // Everything is driven and sampled at the falling edge, so a transfer seen here
  // happens at the next rising edge.
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      in_position = 0;
      out_position = 0;
      answer_owed = 0;
      first_accept_edge = -1;
    end

    // One packet at a time
    if (ring_rst_n && answer_owed && ring_in_ready)
      violation($sformatf("ring_in_ready high at %0.1f ns while the answer to header 0x%02x had not left",
                          $realtime, in_header));

    // ring_in
    if (send_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_queue[0];
    end else begin
      ring_in_valid = 1'b0;
    end
    if (ring_in_valid && ring_in_ready && ring_rst_n) begin
      if (first_accept_edge < 0)
        first_accept_edge = edges_since_release + 1;
      if (in_position == 0)
        in_header = ring_in_data;
      if (in_position == 5 && in_header[5:0] == 6'd0)
        answer_owed = 1;
      in_position = (in_position + 1) % 6;
      accepted_bytes++;
      void'(send_queue.pop_front());
    end

    // ring_out
    ring_out_ready = !hold_out && (stall_percent == 0 || next_random() % 100 >= stall_percent);
    if (ring_out_valid && ring_out_ready && ring_rst_n) begin
      receive_queue.push_back(ring_out_data);
      if (out_position == 0)
        out_header = ring_out_data;
      if (out_position == 5 && out_header == 8'h80)
        answer_owed = 0;
      out_position = (out_position + 1) % 6;
    end
  end

  // Packet bytes go out header first: bits 7:0 header, 15:8 address, 47:16 data
  task automatic send(input logic [47:0] packet);
    for (int i = 0; i < 6; i++)
      send_queue.push_back(packet[8*i +: 8]);
  endtask

  task automatic wait_sent(input int max_cycles, output bit ok);
    int cycles = 0;
    while (send_queue.size() > 0 && cycles < max_cycles) begin
      @(negedge ring_clk);
      cycles++;
    end
    ok = send_queue.size() == 0;
  endtask

  task automatic receive(input int max_cycles, output logic [47:0] packet, output bit ok);
    int cycles = 0;
    packet = '0;
    while (receive_queue.size() < 6 && cycles < max_cycles) begin
      @(negedge ring_clk);
      cycles++;
    end
    ok = receive_queue.size() >= 6;
    if (ok)
      for (int i = 0; i < 6; i++)
        packet[8*i +: 8] = receive_queue.pop_front();
  endtask

  function automatic void flush();
    send_queue.delete();
    receive_queue.delete();
  endfunction

  function automatic int pending_bytes();
    return send_queue.size() + receive_queue.size();
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
  end

endmodule
