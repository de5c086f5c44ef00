// Model result port register
module mdl_out
  import tw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  pass_cfg_t                  cfg,
  input  logic                       pass_start,
  input  logic                       pass_live,

  // Result and pass status
  input  model_t                     result,
  input  logic                       singular,
  input  logic                       result_valid,
  input  logic                       stats_done,
  input  logic [LABEL_W-1:0]         kept_count,
  input  logic                       alt_overflow,
  input  logic                       sink_used,
  input  logic                       rb_mismatch,

  // Model result port
  output logic                       mdl_valid,
  input  logic                       mdl_ready,
  output logic [MDL_W-1:0]           mdl_data,

  output logic                       mdl_done
);

  // Gather
  // stats_done is a single-cycle pulse, so kept_count is held from it. Once BIST is seen
  // nothing is sent, although the abandoned pass's solve may still end.
  logic stats_seen;
  logic sent;
  logic [LABEL_W-1:0] kept_held;
  logic send;

  assign send = pass_live && result_valid && stats_seen && !sent && !mdl_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || pass_start) begin
      stats_seen <= 1'b0;
      sent <= 1'b0;
    end else begin
      if (stats_done) begin
        stats_seen <= 1'b1;
      end
      if (send) begin
        sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stats_done) begin
      kept_held <= kept_count;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (send) begin
      mdl_data <= {kept_held, rb_mismatch, sink_used, alt_overflow, singular, cfg.pass, result};
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mdl_valid <= 1'b0;
    end else if (send) begin
      mdl_valid <= 1'b1;
    end else if (mdl_valid && mdl_ready) begin
      mdl_valid <= 1'b0;
    end
  end

  // A result left on offer by a pass that BIST abandoned is still delivered, and the next
  // pass waits for it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mdl_done <= 1'b0;
    end else if (mdl_done || (mdl_valid && mdl_ready)) begin
      mdl_done <= mdl_valid && mdl_ready;
    end
  end

endmodule
