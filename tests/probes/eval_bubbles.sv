// Throughput probe: bound into each evaluator, it counts the cycles in which the
// evaluator had a walk in flight and issued no evaluation, by the state that
// left it without an entry. Run by `make probe-throughput` on the workload run.
module eval_bubbles #(parameter int TRIS_PER_EVAL = 6) (
  input logic                     eval_clk,
  input logic                     rst,
  input logic                     issue,
  input logic                     current_valid,
  input logic                     busy,
  input logic                     top_valid,
  input logic                     top_ready,
  input logic [TRIS_PER_EVAL-1:0] loop_walks,
  input logic                     root_head_valid,
  input logic                     head_fits,
  input logic                     free_found,
  input logic                     staged_valid,
  input logic                     root_started
);
  longint busy_cycles = 0, issued = 0, stamp_wait = 0, top_blocked = 0;
  longint loop_only = 0, root_no_room = 0, root_no_slot = 0, root_on_way = 0, other = 0;

  always @(posedge eval_clk) begin
    if (!rst && busy) begin
      busy_cycles++;
      if (issue)                                    issued++;
      else if (current_valid)                       stamp_wait++;
      else if (top_valid && !top_ready)             top_blocked++;
      else if (root_head_valid && !head_fits)       root_no_room++;
      else if (root_head_valid && !free_found)      root_no_slot++;
      else if (root_head_valid || staged_valid || root_started) root_on_way++;
      else if (loop_walks != '0)                    loop_only++;
      else                                          other++;
    end
  end

  final $display("PROBE %m: %0d cycles with a walk, %0d issued, idle: %0d stamp queue, %0d stack top held, %0d root without stack room, %0d root without slot, %0d root on its way, %0d only results in the loop, %0d other",
                 busy_cycles, issued, stamp_wait, top_blocked, root_no_room, root_no_slot, root_on_way, loop_only, other);
endmodule

bind orache_eval eval_bubbles #(.TRIS_PER_EVAL(TRIS_PER_EVAL)) u_bubbles (.*);
