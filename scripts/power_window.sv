`timescale 1ns / 1ps

// Ends the workload run at a given time with its activity written as SAIF; without the
// plusargs it stays out of the run.
module power_window;
  real   until_ns;
  string file_name;

  initial begin
    if ($value$plusargs("activity_until_ns=%f", until_ns) && $value$plusargs("activity_file=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, orache_tb.dut);
      #(until_ns);
      $display("ACTIVITY UNTIL %.1f", until_ns);
      $finish;
    end
  end
endmodule
