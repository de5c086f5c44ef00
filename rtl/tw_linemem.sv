// Line memory: 80-bit words over two fakeregfile_128x64, with write-to-read forwarding and the BIST mux

module tw_linemem (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [79:0]  rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [79:0]  wr_data,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [6:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata
);

  logic        ram_read;
  logic        ram_write;
  logic [6:0]  ram_read_addr;
  logic [6:0]  ram_write_addr;
  logic [63:0] ram0_wdata;
  logic [63:0] ram1_wdata;
  logic [63:0] ram0_rdata;
  logic [63:0] ram1_rdata;
  logic        forward;
  logic        forward_q;
  logic [79:0] forward_data_q;

  // BIST mux
  assign ram_read = bist_mode ? (bist_ce & ~bist_we) : rd_en;
  assign ram_write = bist_mode ? (bist_ce & bist_we) : wr_en;
  assign ram_read_addr = bist_mode ? bist_addr : rd_addr;
  assign ram_write_addr = bist_mode ? bist_addr : wr_addr;

  // Lanes 0 to 3 in u_ram0, lanes 4 to 7 in u_ram1, upper 24 bits unused
  assign ram0_wdata = bist_mode ? bist_wdata[63:0] : {24'd0, wr_data[39:0]};
  assign ram1_wdata = bist_mode ? bist_wdata[127:64] : {24'd0, wr_data[79:40]};

  fakeregfile_128x64 u_ram0 (
    .rclk     (clk),
    .ren_in   (ram_read),
    .raddr_in (ram_read_addr),
    .rdata_out(ram0_rdata),
    .wclk     (clk),
    .wen_in   (ram_write),
    .waddr_in (ram_write_addr),
    .wdata_in (ram0_wdata),
    .wmask_in ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram1 (
    .rclk     (clk),
    .ren_in   (ram_read),
    .raddr_in (ram_read_addr),
    .rdata_out(ram1_rdata),
    .wclk     (clk),
    .wen_in   (ram_write),
    .waddr_in (ram_write_addr),
    .wdata_in (ram1_wdata),
    .wmask_in ({64{1'b1}})
  );

  // Write-to-read forwarding
  // The macro returns the old word when one address is read and written at the same edge,
  // so we keep the written word and select it for that read.
  assign forward = ~bist_mode & rd_en & wr_en & (rd_addr == wr_addr);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      forward_q <= 1'b0;
    end else if (ram_read) begin
      forward_q <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      forward_data_q <= wr_data;
    end
  end

  assign rd_data = forward_q ? forward_data_q : {ram1_rdata[39:0], ram0_rdata[39:0]};
  assign bist_rdata = {ram1_rdata, ram0_rdata};

endmodule
