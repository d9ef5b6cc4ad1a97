// Slopes, ID and store index of one walk, clocked only in the cycle the slot loads.
module orache_eval_slot
  import orache_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     load,
  input  slopes_t                  load_slopes,
  input  logic [15:0]              load_id,
  input  logic [STORE_INDEX_W-1:0] load_store_index,
  output slopes_t                  slopes,
  output logic [15:0]              id,
  output logic [STORE_INDEX_W-1:0] store_index
);

  logic slot_clk;

  orache_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slopes      <= load_slopes;
    id          <= load_id;
    store_index <= load_store_index;
  end

endmodule
