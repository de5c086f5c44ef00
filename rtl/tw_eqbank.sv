// Equivalence and statistics bank: one fakeram_256x128 with the BIST mux

module tw_eqbank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata
);

  logic [127:0] ram_rdata;

  // The macro holds its read data until the next read, so rdata needs no register here.
  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (bist_mode ? bist_ce : ce),
    .we_in  (bist_mode ? bist_we : we),
    .addr_in(bist_mode ? bist_addr : addr),
    .wd_in  (bist_mode ? bist_wdata : wdata),
    .rd_out (ram_rdata)
  );

  assign rdata = ram_rdata;
  assign bist_rdata = ram_rdata;

endmodule
