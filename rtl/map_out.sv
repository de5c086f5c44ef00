// map_out is the map port register with a two-entry FIFO behind it. Map groups from the
// labeller and records from stats are written into the FIFO, or straight into the port
// register when the FIFO is empty and the port is free. stall_map is raised while the FIFO
// holds anything, which leaves room for one more group after the pipeline has been told to
// stop. Without pass_live nothing is taken and the FIFO is dropped, so a pass that BIST
// abandons sends only the transfer that was already on offer.

module map_out
  import tw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             pass_live,

  input  logic             map_valid_in,
  input  logic [MAP_W-1:0] map_group,
  output logic             stall_map,

  input  logic             rec_valid,
  input  logic [MAP_W-1:0] rec_data,
  input  logic             rec_last,
  output logic             rec_ready,

  output logic             map_valid,
  input  logic             map_ready,
  output logic [MAP_W-1:0] map_data,
  output logic             map_record,
  output logic             map_last,
  output logic             trailer_done
);

  typedef struct packed {
    logic [MAP_W-1:0] data;
    logic             record;
    logic             last;
  } transfer_t;

  logic [1:0] count_q;
  logic       read_pointer_q;
  logic       write_pointer_q;
  transfer_t  entry0_q;
  transfer_t  entry1_q;

  // Sources
  // A map group is taken whatever adv is, because the labeller sends it one cycle after
  // the advance that labelled it, often into a cycle where the pipeline is held. Records
  // follow the last map group, so a record is only taken in a cycle without a group push
  // and while the FIFO is empty.
  logic      map_push;
  logic      record_push;
  logic      write;
  transfer_t incoming;

  assign map_push = pass_live && map_valid_in;
  assign rec_ready = count_q == 2'd0 && !map_push;
  assign record_push = pass_live && rec_valid && rec_ready;
  assign write = map_push || record_push;

  assign incoming.data = map_push ? map_group : rec_data;
  assign incoming.record = !map_push;
  assign incoming.last = !map_push && rec_last;

  // FIFO
  logic       port_free;
  logic       pop;
  logic       bypass;
  logic       write_fifo;
  logic [1:0] count_next;

  assign port_free = !map_valid || map_ready;
  assign pop = pass_live && port_free && count_q != 2'd0;
  assign bypass = port_free && count_q == 2'd0;
  assign write_fifo = write && !bypass;
  assign count_next = count_q - {1'b0, pop} + {1'b0, write_fifo};

  always_ff @(posedge clk) begin
    if (!rst_sync_n || (!pass_live && count_q != 2'd0)) begin
      count_q <= 2'd0;
      read_pointer_q <= 1'b0;
      write_pointer_q <= 1'b0;
    end else if (write_fifo || pop) begin
      count_q <= count_next;
      read_pointer_q <= read_pointer_q ^ pop;
      write_pointer_q <= write_pointer_q ^ write_fifo;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fifo && !write_pointer_q) begin
      entry0_q <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fifo && write_pointer_q) begin
      entry1_q <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || (!pass_live && count_q != 2'd0)) begin
      stall_map <= 1'b0;
    end else if (write_fifo || pop) begin
      stall_map <= count_next != 2'd0;
    end
  end

  // Port register
  transfer_t port_next;

  always_comb begin
    if (!pop) begin
      port_next = incoming;
    end else if (read_pointer_q) begin
      port_next = entry1_q;
    end else begin
      port_next = entry0_q;
    end
  end

  // Loads only when the offer can change
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      map_valid <= 1'b0;
    end else if (port_free && (map_valid || pop || write)) begin
      map_valid <= pop || write;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || (bypass && write)) begin
      map_data <= port_next.data;
    end
  end

  // The flags are control outputs, so they leave reset known even with no transfer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      map_record <= 1'b0;
      map_last <= 1'b0;
    end else if (pop || (bypass && write)) begin
      map_record <= port_next.record;
      map_last <= port_next.last;
    end
  end

  // Trailer accepted
  // The pass ends on this pulse, because a trailer taken from stats may still wait here.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      trailer_done <= 1'b0;
    end else if (trailer_done || (map_valid && map_ready && map_last)) begin
      trailer_done <= map_valid && map_ready && map_last;
    end
  end

  // Invariants
  no_overflow : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !write_fifo || pop || count_q != 2'd2);

endmodule
