// Residual row memory: one fakeram7_128x64 with the BIST mux

module tw_resrow (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic [63:0] ram_rdata;

  // The macro holds its read data until the next read, so rdata needs no register here.
  fakeram7_128x64 u_ram (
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
