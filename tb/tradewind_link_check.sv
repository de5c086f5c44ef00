// Valid/ready rules of one link, sampled at the receiving clock
module tradewind_link_check #(
  parameter string NAME = "link",
  parameter int WIDTH = 8
) (
  input logic clk,
  input logic active,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data
);

  // Offer held until taken
  assert property (@(posedge clk) disable iff (!active) valid && !ready |=> valid)
    else $error("%s: valid fell before the transfer", NAME);

  assert property (@(posedge clk) disable iff (!active) valid && !ready |=> $stable(data))
    else $error("%s: data changed while valid was waiting for ready", NAME);

  // Known handshake
  assert property (@(posedge clk) disable iff (!active) !$isunknown({valid, ready}))
    else $error("%s: valid or ready unknown", NAME);

  assert property (@(posedge clk) disable iff (!active) valid |-> !$isunknown(data))
    else $error("%s: data unknown while valid", NAME);

endmodule
