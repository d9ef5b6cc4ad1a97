`timescale 1ns / 1ps

module orache_gate_tb;
  orache_tb harness ();

  initial orache_bench_pkg::gates_watched = 1;
endmodule

// Bound into the kit's clock gate cell, which keeps its name in the RTL and in the
// flattened reading of the design, where the wrapper modules are gone.
module orache_gate_watch (
  input logic clk,
  input logic enable
);
  import orache_bench_pkg::*;

  string  name;
  longint edges;

  initial begin
    name  = gate_name($sformatf("%m"));
    edges = 0;
  end

  always @(posedge clk) begin
    edges++;
    gate_record(name, edges - 1, enable);
  end
endmodule

bind ICGx1_ASAP7_75t_L orache_gate_watch gate_watch (.clk(CLK), .enable(ENA));
