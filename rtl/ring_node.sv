// Node 0 of the register ring. We take in one six-byte packet at a time and either send it
// on unchanged or execute the register access and send the response in its place. A write
// to COMMAND copies the configuration into a shadow set and raises cmd_req until the core's
// acknowledge has been seen, so later ring writes never reach a command in flight. The node
// runs on its own root gate, which opens for reset, a captured ring_in_valid, an offer on
// either port, a packet in progress and each step of the command handshake.

module ring_node
  import tw_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,

  // Register ring
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [7:0] ring_out_data,

  // Command to the core, {seed model, pass_cfg_t} on cmd_cfg
  output logic cmd_req,
  output logic [$bits(model_t)+$bits(pass_cfg_t)-1:0] cmd_cfg,
  input  logic cmd_ack,
  input  logic cmd_aborted
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [5:0] NODE_ID = 6'd0;
  localparam logic [31:0] ID_VALUE = 32'h5457_0001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAME = 8'h03;
  localparam logic [7:0] ADDR_THRESH = 8'h04;
  localparam logic [7:0] ADDR_MIN_SIZE = 8'h05;
  localparam logic [7:0] ADDR_MODEL_A0 = 8'h08;
  localparam logic [7:0] ADDR_MODEL_A5 = 8'h0D;

  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    ANSWER,
    SEND
  } packet_state_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_ARM,
    COMMAND_REQUEST,
    COMMAND_ACKED,
    COMMAND_RELEASE
  } command_state_t;

  // Ring reset
  logic rst_sync_n;
  logic in_reset;

  tw_reset_sync u_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .rst_sync_n(rst_sync_n)
  );

  assign in_reset = !rst_sync_n;

  // Always-on valid capture
  // Only this flop and the synchronizers see every ring edge. ring_in_ready is low while
  // the root gate is closed, so a byte offered to an idle node wakes it through this flop
  // and is taken on the second edge after the one that captured it.
  logic in_valid_seen;

  always_ff @(posedge ring_clk) begin
    in_valid_seen <= ring_in_valid;
  end

  // Clock gates
  logic root_en;
  logic packet_en;
  logic register_en;
  logic root_clk;
  logic packet_clk;
  logic register_clk;

  tw_clock_gate u_cg_root (
    .clk    (ring_clk),
    .en     (root_en),
    .test_en(test_mode),
    .gclk   (root_clk)
  );

  tw_clock_gate u_cg_packet (
    .clk    (root_clk),
    .en     (packet_en),
    .test_en(test_mode),
    .gclk   (packet_clk)
  );

  tw_clock_gate u_cg_register (
    .clk    (root_clk),
    .en     (register_en),
    .test_en(test_mode),
    .gclk   (register_clk)
  );

  // Acknowledge crossing
  // Both are levels from core flops. The core holds cmd_aborted from the edge that raises
  // cmd_ack until cmd_ack falls, and we read it one ring cycle after ack_sync rises, so the
  // two synchronizers can never disagree at the moment it is used.
  logic ack_sync;
  logic aborted_sync;

  tw_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(rst_sync_n),
    .d    (cmd_ack),
    .q    (ack_sync)
  );

  tw_sync #(.RESET_VALUE(1'b0)) u_aborted_sync (
    .clk  (ring_clk),
    .rst_n(rst_sync_n),
    .d    (cmd_aborted),
    .q    (aborted_sync)
  );

  // Port handshakes
  packet_state_t state;
  packet_state_t state_next;
  logic [2:0] receive_count;
  logic [2:0] receive_count_next;
  logic [2:0] send_count;
  logic [7:0] in_byte;
  logic in_byte_valid;
  logic [47:0] packet;

  logic accept_in;
  logic accept_out;
  logic last_out;
  logic packet_step;
  logic ready_next;

  assign accept_in = ring_in_valid & ring_in_ready;
  assign accept_out = ring_out_valid & ring_out_ready;
  assign last_out = accept_out && send_count == 3'd5;

  // Packet fields
  logic [7:0] header;
  logic [7:0] address;
  logic [25:0] write_data;
  logic for_this_node;
  logic write_access;

  assign header = packet[7:0];
  assign address = packet[15:8];
  assign write_data = packet[41:16];
  assign for_this_node = header[5:0] == NODE_ID && !header[7];
  assign write_access = state == EXECUTE && for_this_node && header[7:6] == OP_WRITE;

  // Packet sequence
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE: begin
        if (in_byte_valid && receive_count == 3'd6) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (for_this_node) begin
          state_next = ANSWER;
        end else begin
          state_next = SEND;
        end
      end
      ANSWER: begin
        state_next = SEND;
      end
      SEND: begin
        if (last_out) begin
          state_next = RECEIVE;
        end
      end
      default: begin
        state_next = RECEIVE;
      end
    endcase
  end

  assign receive_count_next = last_out ? 3'd0 : receive_count + {2'd0, accept_in};

  // The sequence registers change only on a transfer, on the byte after one, and in the
  // two states that always move on.
  assign packet_step = accept_in || in_byte_valid || accept_out || state == EXECUTE || state == ANSWER;

  always_ff @(posedge packet_clk) begin
    if (!rst_sync_n) begin
      state <= RECEIVE;
      receive_count <= 3'd0;
      send_count <= 3'd0;
      in_byte_valid <= 1'b0;
    end else if (packet_step) begin
      state <= state_next;
      receive_count <= receive_count_next;
      in_byte_valid <= accept_in;
      send_count <= last_out ? 3'd0 : send_count + {2'd0, accept_out};
    end
  end

  // Port flops, cleared as soon as reset asserts
  // Between packets ready waits for a valid, so it is never high while the gate is closed.
  assign ready_next = state_next == RECEIVE && receive_count_next != 3'd6
      && (receive_count_next != 3'd0 || ring_in_valid);

  always_ff @(posedge packet_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= ready_next;
    end
  end

  always_ff @(posedge packet_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state_next == SEND;
    end
  end

  always_ff @(posedge packet_clk) begin
    if (accept_in) begin
      in_byte <= ring_in_data;
    end
  end

  // Configuration registers
  logic [9:0] width_m1;
  logic [9:0] height_m1;
  logic [RES_W-1:0] weak_thr;
  logic [RES_W-1:0] strong_thr;
  logic [CONF_W-1:0] conf_min;
  logic [COUNT_W-1:0] min_size;
  logic [5:0][PARAM_W-1:0] seed;

  always_ff @(posedge register_clk) begin
    if (write_access && address == ADDR_FRAME) begin
      width_m1 <= write_data[9:0];
      height_m1 <= write_data[25:16];
    end
  end

  always_ff @(posedge register_clk) begin
    if (write_access && address == ADDR_THRESH) begin
      weak_thr <= write_data[7:0];
      strong_thr <= write_data[15:8];
      conf_min <= write_data[23:16];
    end
  end

  always_ff @(posedge register_clk) begin
    if (write_access && address == ADDR_MIN_SIZE) begin
      min_size <= write_data[COUNT_W-1:0];
    end
  end

  for (genvar param = 0; param < 6; param++) begin : g_seed
    always_ff @(posedge register_clk) begin
      if (write_access && address == ADDR_MODEL_A0 + 8'(param)) begin
        seed[param] <= write_data[PARAM_W-1:0];
      end
    end
  end

  // Command handshake
  command_state_t command_state;
  command_state_t command_next;
  logic command_pending;
  logic command_write;
  logic command_take;
  logic command_refused;
  logic last_aborted;
  logic command_step;

  assign command_pending = command_state != COMMAND_IDLE || ack_sync;
  assign command_write = write_access && address == ADDR_COMMAND;
  assign command_take = command_write && write_data[1:0] != 2'd0 && !command_pending;

  always_comb begin
    command_next = command_state;
    case (command_state)
      COMMAND_IDLE: begin
        if (command_take) begin
          command_next = COMMAND_ARM;
        end
      end
      COMMAND_ARM: begin
        command_next = COMMAND_REQUEST;
      end
      COMMAND_REQUEST: begin
        if (ack_sync) begin
          command_next = COMMAND_ACKED;
        end
      end
      COMMAND_ACKED: begin
        command_next = COMMAND_RELEASE;
      end
      COMMAND_RELEASE: begin
        if (!ack_sync) begin
          command_next = COMMAND_IDLE;
        end
      end
      default: begin
        command_next = COMMAND_IDLE;
      end
    endcase
  end

  // cmd_req and last_aborted follow the state, so all three load only when it moves
  assign command_step = command_next != command_state;

  always_ff @(posedge register_clk) begin
    if (!rst_sync_n) begin
      command_state <= COMMAND_IDLE;
      cmd_req <= 1'b0;
      last_aborted <= 1'b0;
    end else if (command_step) begin
      command_state <= command_next;
      cmd_req <= command_next == COMMAND_REQUEST || command_next == COMMAND_ACKED;
      last_aborted <= command_state == COMMAND_ACKED ? aborted_sync : last_aborted;
    end
  end

  // Configuration crossing
  // cmd_cfg is not synchronized. It is loaded a ring cycle before req rises and held until
  // the acknowledge has been seen, and the core samples it only while its synchronized
  // req is high.
  pass_cfg_t shadow_cfg;
  logic [5:0][PARAM_W-1:0] shadow_seed;

  always_ff @(posedge register_clk) begin
    if (command_take) begin
      shadow_cfg.pass <= write_data[1:0];
      shadow_cfg.width_m1 <= width_m1;
      shadow_cfg.height_m1 <= height_m1;
      shadow_cfg.weak_thr <= weak_thr;
      shadow_cfg.strong_thr <= strong_thr;
      shadow_cfg.conf_min <= conf_min;
      shadow_cfg.min_size <= min_size;
      shadow_seed <= seed;
    end
  end

  assign cmd_cfg = {shadow_seed, shadow_cfg};

  // Register read
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {30'd0, last_aborted, cmd_req || ack_sync};

  always_ff @(posedge register_clk) begin
    if (state == EXECUTE) begin
      command_refused <= command_write && command_pending;
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_COMMAND: read_data = command_refused ? status : 32'd0;
      ADDR_STATUS: read_data = status;
      ADDR_FRAME: read_data = {6'd0, height_m1, 6'd0, width_m1};
      ADDR_THRESH: read_data = {8'd0, conf_min, strong_thr, weak_thr};
      ADDR_MIN_SIZE: read_data = {11'd0, min_size};
      default: begin
        if (address >= ADDR_MODEL_A0 && address <= ADDR_MODEL_A5) begin
          read_data = {8'd0, seed[address[2:0]]};
        end
      end
    endcase
  end

  // Packet buffer
  // Bytes enter at the top and leave from the bottom, so ring_out_data comes straight from
  // a flop.
  always_ff @(posedge packet_clk) begin
    if (in_byte_valid) begin
      packet <= {in_byte, packet[47:8]};
    end else if (state == ANSWER) begin
      packet <= {read_data, address, OP_RESPONSE, NODE_ID};
    end else if (accept_out) begin
      packet <= {8'd0, packet[47:8]};
    end
  end

  assign ring_out_data = packet[7:0];

  // Gate enables
  // The packet unit runs while a byte is offered or on offer and until a packet is over.
  // The register unit takes ring writes, which happen only in EXECUTE, and the steps of the
  // command handshake, which wait on ack_sync from the always-on synchronizer.
  assign packet_en = in_reset || in_valid_seen || ring_in_ready || ring_out_valid
      || state != RECEIVE || receive_count != 3'd0 || in_byte_valid;
  assign register_en = in_reset || state == EXECUTE || command_step;
  assign root_en = packet_en || register_en;

  // Invariants
  request_held_until_ack : assert property (@(posedge ring_clk) disable iff (!rst_sync_n)
    command_state != COMMAND_ACKED || cmd_req);
  one_packet_at_a_time : assert property (@(posedge ring_clk) disable iff (!rst_sync_n)
    !(ring_in_ready && ring_out_valid));
  packet_step_complete : assert property (@(posedge ring_clk) disable iff (!rst_sync_n)
    packet_step || (state_next == state && receive_count_next == receive_count && !accept_in
      && !in_byte_valid && !accept_out));

endmodule
