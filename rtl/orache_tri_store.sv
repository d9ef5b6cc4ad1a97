// Triangle store: slopes of the triangles in flight, their free list and the port arbitration.
module orache_tri_store
  import orache_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  output logic                          alloc_valid,
  output logic [STORE_INDEX_W-1:0]      alloc_index,
  input  logic                          write_valid,
  output logic                          write_ready,
  input  slopes_t                       write_data,

  input  logic [1:0]                    load_valid,
  input  logic [1:0][STORE_INDEX_W-1:0] load_index,
  output logic [1:0]                    load_ready,
  output slopes_t                       load_data,

  input  logic [1:0]                    free_valid,
  input  logic [1:0][STORE_INDEX_W-1:0] free_index,
  output logic                          empty
);

  logic [STORE_DEPTH-1:0] free_slots;    // one bit per index, set when free
  logic                   write_waited;
  logic                   load_turn;     // evaluator that wins when both load

  // CLOCK GATE
  logic gate_enable;
  logic store_clk;

  assign gate_enable = rst | write_valid | (load_valid != 2'b00) | (free_valid != 2'b00);

  orache_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // LOWEST FREE INDEX
  always_comb begin
    alloc_index = '0;
    for (int i = STORE_DEPTH - 1; i >= 0; i--) begin
      if (free_slots[i]) begin
        alloc_index = STORE_INDEX_W'(i);
      end
    end
  end

  assign alloc_valid = free_slots != '0;
  assign empty       = &free_slots;

  // PORT ARBITRATION
  // Loads go first. A write that waited one cycle takes the port in the
  // next, so the intake gets at least every other cycle.
  logic       write_take;
  logic [1:0] load_take;

  assign write_ready   = alloc_valid & (write_waited | (load_valid == 2'b00));
  assign write_take    = write_valid & write_ready;
  assign load_ready[0] = ~write_take & (~load_valid[1] | ~load_turn);
  assign load_ready[1] = ~write_take & (~load_valid[0] | load_turn);
  assign load_take     = load_valid & load_ready;

  always_ff @(posedge store_clk) begin
    if (rst) begin
      write_waited <= 1'b0;
      load_turn    <= 1'b0;
    end else begin
      write_waited <= write_valid & ~write_take;
      if (load_take[0]) begin
        load_turn <= 1'b1;
      end
      if (load_take[1]) begin
        load_turn <= 1'b0;
      end
    end
  end

  // FREE LIST
  always_ff @(posedge store_clk) begin
    if (rst) begin
      free_slots <= '1;
    end else begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        if (write_take && alloc_index == STORE_INDEX_W'(i)) begin
          free_slots[i] <= 1'b0;
        end
        if ((free_valid[0] && free_index[0] == STORE_INDEX_W'(i))
            || (free_valid[1] && free_index[1] == STORE_INDEX_W'(i))) begin
          free_slots[i] <= 1'b1;
        end
      end
    end
  end

  // SLOPE MEMORY
  logic [STORE_INDEX_W-1:0] address;

  assign address = write_take ? alloc_index : (load_take[1] ? load_index[1] : load_index[0]);

  orache_ram_64x256 u_ram (
    .clk        (clk),
    .enable     (write_take | (load_take != 2'b00)),
    .write      (write_take),
    .address    (address),
    .write_data (write_data),
    .read_data  (load_data)
  );

endmodule
