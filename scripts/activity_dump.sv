// Top-level testbench with its activity recorded from time zero to a given time

module activity_dump;

  tradewind_tb bench ();

  // The run ends at that time, because only the activity up to it is needed
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_to_ns=%f", to_ns) && $value$plusargs("dump_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns);
      $dumpflush;
      $display("activity_dump: 0 to %0.0f ns written to %0s", to_ns, file);
      $finish;
    end
  end

endmodule
