// Chip enable monitors bound into every SRAM model

module sram_enable_monitor (
  input logic enable
);

  // Every change is printed with its time, so a window can be judged afterwards
  always @(enable) begin
    $display("SRAM_ENABLE %m %0d %b", longint'($realtime * 1000.0), enable);
  end

  initial begin
    #0 $display("SRAM_ENABLE %m %0d %b", longint'($realtime * 1000.0), enable);
  end

endmodule

bind fakeram_256x128 sram_enable_monitor u_chip_enable (.enable(ce_in));
bind fakeram7_128x64 sram_enable_monitor u_chip_enable (.enable(ce_in));
bind fakeregfile_128x64 sram_enable_monitor u_read_enable (.enable(ren_in));
bind fakeregfile_128x64 sram_enable_monitor u_write_enable (.enable(wen_in));
