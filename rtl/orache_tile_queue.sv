// Tile queue of one evaluator: root FIFO and traversal stack in three register files.
module orache_tile_queue
  import orache_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ROOTS FROM THE INTAKE
  input  logic        root_valid,
  output logic        root_ready,
  input  root_entry_t root_entry,
  output logic [6:0]  root_count,

  // ROOT HEAD
  output logic        root_head_valid,
  output root_entry_t root_head,
  input  logic        root_pop,

  // STACK
  input  logic        push_valid,
  input  tile_entry_t push_entry,
  output logic        top_valid,
  output tile_entry_t top_entry,
  input  logic        top_pop,
  input  logic        top_hold,           // no pop in this cycle, read port free for the root FIFO
  input  logic        eval_busy,
  output logic [6:0]  stack_count
);

  // CLOCK GATE
  logic queue_clk;
  logic queue_enable;

  orache_clock_gate u_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // REGISTER FILES
  logic               read_enable;
  logic [5:0]         read_address;
  logic [ENTRY_W-1:0] read_data;
  logic               write_enable;
  logic [5:0]         write_address;
  logic [ENTRY_W-1:0] write_data;

  for (genvar i = 0; i < ENTRY_W / 64; i++) begin : g_regfile
    orache_regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*i +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*i +: 64])
    );
  end

  // STACK
  // The top entry lives in a register, or in the read data right after a pop.
  // Every cycle that may pop reads the word below the top, so the next top is
  // there one cycle later and pops can follow each other.
  tile_entry_t top_register;
  logic        top_from_ram;
  tile_entry_t top_current;
  logic        stack_below;
  logic        stack_read;
  logic        stack_write;
  logic [5:0]  below_address;
  logic [5:0]  free_address;

  assign top_current   = top_from_ram ? tile_entry_t'(read_data) : top_register;
  assign top_valid     = stack_count != 7'd0;
  assign top_entry     = top_current;
  assign stack_below   = stack_count > 7'd1;
  assign stack_read    = stack_below && !top_hold;
  assign stack_write   = push_valid && !top_pop && top_valid;
  assign below_address = 6'(QUEUE_ROOTS - 2) + stack_count[5:0];
  assign free_address  = 6'(QUEUE_ROOTS - 1) + stack_count[5:0];

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      stack_count  <= '0;
      top_from_ram <= 1'b0;
    end else begin
      if (push_valid && !top_pop) begin
        stack_count <= stack_count + 7'd1;
      end else if (top_pop && !push_valid) begin
        stack_count <= stack_count - 7'd1;
      end
      top_from_ram <= top_pop && !push_valid && stack_below;
    end
  end

  always_ff @(posedge queue_clk) begin
    top_register <= push_valid ? push_entry : top_current;
  end

  // ROOT FIFO
  // A root that meets a stack push waits in its own register, so root_ready
  // depends on registers only.
  root_entry_t head_register;
  logic        head_valid;
  logic        refill_pending;
  root_entry_t waiting_register;
  logic        waiting_valid;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  stored_roots;
  logic        accept;
  logic        candidate_valid;
  root_entry_t candidate;
  logic        head_free;
  logic        direct_to_head;
  logic        root_write;
  logic        refill;

  assign root_count      = 7'(head_valid) + 7'(refill_pending) + 7'(stored_roots) + 7'(waiting_valid);
  assign root_ready      = !rst && !waiting_valid && (root_count <= 7'(QUEUE_ROOTS));
  assign accept          = root_valid && root_ready;
  assign candidate_valid = waiting_valid || accept;
  assign candidate       = waiting_valid ? waiting_register : root_entry;
  assign head_free       = !head_valid || root_pop;
  assign direct_to_head  = candidate_valid && head_free && !refill_pending && (stored_roots == 4'd0);
  assign root_write      = candidate_valid && !direct_to_head && !push_valid
                        && (stored_roots != 4'(QUEUE_ROOTS));
  assign refill          = head_free && !refill_pending && (stored_roots != 4'd0) && !stack_read;

  assign root_head_valid = head_valid;
  assign root_head       = head_register;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      head_valid     <= 1'b0;
      refill_pending <= 1'b0;
      waiting_valid  <= 1'b0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      stored_roots   <= '0;
    end else begin
      head_valid     <= refill_pending || direct_to_head || (head_valid && !root_pop);
      refill_pending <= refill;
      waiting_valid  <= candidate_valid && !direct_to_head && !root_write;
      write_pointer  <= write_pointer + 3'(root_write);
      read_pointer   <= read_pointer + 3'(refill);
      stored_roots   <= stored_roots + 4'(root_write) - 4'(refill);
    end
  end

  always_ff @(posedge queue_clk) begin
    if (refill_pending) begin
      head_register <= root_entry_t'(read_data);
    end else if (direct_to_head) begin
      head_register <= candidate;
    end
    if (accept) begin
      waiting_register <= root_entry;
    end
  end

  // PORT SHARING
  // Stack reads and pushes come first, and a refill or root write takes a free
  // port. The write side selects on push_valid alone, which keeps the late
  // top_pop off the write data.
  assign read_enable   = stack_read || refill;
  assign read_address  = stack_read ? below_address : {3'b000, read_pointer};
  assign write_enable  = stack_write || root_write;
  assign write_address = push_valid ? free_address : {3'b000, write_pointer};
  assign write_data    = push_valid ? ENTRY_W'(top_current) : ENTRY_W'(candidate);

  assign queue_enable = rst || root_valid || eval_busy || head_valid || refill_pending || waiting_valid
                     || (stored_roots != 4'd0) || top_valid || top_from_ram;

  // STACK BOUND
  // The checks wait for the first synchronized reset, since a random or unknown start
  // holds any count before it.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  stack_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(push_valid && !top_pop && stack_count == 7'(QUEUE_STACK)));

  stack_underflow: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(top_pop && !top_valid));

  pop_while_held: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(top_pop && top_hold));
`endif

endmodule
