// Registered 32x12 multiply-add for the root corner values, modulo 2^32.
module orache_intake_multiplier (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] multiplicand,
  input  logic [11:0] coordinate,    // unsigned pixel coordinate
  input  logic [31:0] addend,
  output logic [31:0] result
);

  logic [31:0] sum;

  assign sum = 32'(multiplicand * {20'd0, coordinate}) + addend;

  always_ff @(posedge clk) begin
    if (enable) begin
      result <= sum;
    end
  end

endmodule
