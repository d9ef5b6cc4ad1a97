// Tile evaluator walking up to TRIS_PER_EVAL triangles from their roots down to quads.
module orache_eval
  import orache_pkg::*;
#(
  parameter int TRIS_PER_EVAL = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  config_t                  core_config,
  input  logic                     epoch,
  input  logic                     marker_send,
  input  logic [1:0]               marker_tag,

  // TILE QUEUE
  input  logic                     root_head_valid,
  input  root_entry_t              root_head,
  output logic                     root_pop,
  output logic                     push_valid,
  output tile_entry_t              push_entry,
  input  logic                     top_valid,
  input  tile_entry_t              top_entry,
  output logic                     top_pop,
  output logic                     top_hold,
  output logic                     busy,
  input  logic [6:0]               stack_count,

  // TRIANGLE STORE
  output logic                     load_valid,
  output logic [STORE_INDEX_W-1:0] load_index,
  input  logic                     load_ready,
  input  slopes_t                  load_data,
  output logic                     free_valid,
  output logic [STORE_INDEX_W-1:0] free_index,

  // DEPTH STORE
  output logic                     depth_req,
  output logic [1:0]               depth_bank,
  output logic [7:0]               depth_word,
  output logic [1:0]               depth_lane,
  input  logic                     depth_grant,
  input  logic [DEPTH_W-1:0]       depth_read,

  // STAMPS
  output logic                     stamp_valid,
  input  logic                     stamp_ready,
  output logic [63:0]              stamp_data,

  // STATUS
  output logic                     idle,
  output logic                     stamp_queue_empty,
  output logic                     eval_fire,
  output logic [2:0]               depth_culls
);

  localparam int          SLOT_SPACE  = 1 << SLOT_W;
  localparam logic [7:0]  STACK_LIMIT = 8'(QUEUE_STACK);

  // STACK WEIGHTS
  // Most stack entries that one evaluation of a child at this level can leave alive
  function automatic logic [7:0] reach(input logic [LEVEL_W-1:0] level);
    case (level)
      4'd2:    return 8'd1;
      4'd3:    return 8'd4;
      4'd4:    return 8'd16;
      4'd5:    return 8'd16;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  function automatic logic [TRIS_PER_EVAL-1:0] decode(input logic [SLOT_W-1:0] slot);
    logic [SLOT_SPACE-1:0] one_hot;
    one_hot = SLOT_SPACE'(1) << slot;
    return one_hot[TRIS_PER_EVAL-1:0];
  endfunction

  function automatic logic slot_bit(input logic [TRIS_PER_EVAL-1:0] bits, input logic [SLOT_W-1:0] slot);
    logic [SLOT_SPACE-1:0] padded;
    padded = SLOT_SPACE'(bits);
    return padded[slot];
  endfunction

  // CLOCK GATE
  logic eval_clk;
  logic eval_enable;

  orache_clock_gate u_gate (
    .clk         (clk),
    .enable      (eval_enable),
    .test_enable (scan_en),
    .gated_clk   (eval_clk)
  );

  // SLOT REGISTERS
  logic [TRIS_PER_EVAL-1:0]                          slot_load;
  slopes_t [TRIS_PER_EVAL-1:0]                       slot_slopes;
  logic [TRIS_PER_EVAL-1:0][15:0]                    slot_id;
  logic [TRIS_PER_EVAL-1:0][STORE_INDEX_W-1:0]       slot_store_index;

  for (genvar s = 0; s < TRIS_PER_EVAL; s++) begin : g_slot
    orache_eval_slot u_slot (
      .clk              (clk),
      .scan_en          (scan_en),
      .load             (slot_load[s]),
      .load_slopes      (load_data),
      .load_id          (root_head.id),
      .load_store_index (root_head.store_index),
      .slopes           (slot_slopes[s]),
      .id               (slot_id[s]),
      .store_index      (slot_store_index[s])
    );
  end

  // WALK STATE PER SLOT
  logic [TRIS_PER_EVAL-1:0]                          slot_busy;
  logic [TRIS_PER_EVAL-1:0]                          slot_large;     // root level 7 or more, run depth-first
  logic [TRIS_PER_EVAL-1:0][5:0]                     slot_reserve;   // fixed weight of a depth-first walk
  logic [TRIS_PER_EVAL-1:0][6:0]                     slot_items;     // stack entries, current entry and loop evaluations
  logic [7:0]                                        weight_total;

  // ROOT START
  logic                     root_started;       // slot reserved and load granted, root still at the queue head
  logic                     load_pending;       // slopes on the shared bus in this cycle
  logic [SLOT_W-1:0]        root_slot;
  logic [SLOT_W-1:0]        free_slot;
  logic                     free_found;
  logic [2:0]               root_children;
  logic [LEVEL_W-1:0]       root_child_level;
  logic                     root_large;
  logic [7:0]               root_weight;
  logic                     root_grant;

  always_comb begin
    free_slot  = '0;
    free_found = 1'b0;
    for (int s = TRIS_PER_EVAL - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot  = SLOT_W'(s);
        free_found = 1'b1;
      end
    end
  end

  assign root_children    = ones(root_head.mask);
  assign root_child_level = root_head.level - LEVEL_W'(1);
  assign root_large       = root_head.level >= LEVEL_W'(7);

  // Depth-first bound m - 1 + D(L) with D(L) = 8 + 3 * (L - 6) for L >= 6
  always_comb begin
    if (root_large) begin
      root_weight = 8'(root_children) + 8'd7 + 8'd3 * 8'(root_child_level - LEVEL_W'(6));
    end else begin
      root_weight = 8'(root_children) * reach(root_child_level);
    end
  end

  // The weight of the head root and its fit are registered one cycle after
  // the head arrives, to keep the weight sum off the load request path. The
  // sum can only fall in between, except by a grant, which blocks the next
  // request through root_started.
  logic [7:0] head_weight;
  logic       head_weight_valid;
  logic       head_fits;

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      head_weight_valid <= 1'b0;
      head_fits         <= 1'b0;
    end else begin
      head_weight_valid <= root_head_valid && !root_pop;
      head_fits         <= weight_total + root_weight <= STACK_LIMIT;
    end
  end

  always_ff @(posedge eval_clk) begin
    head_weight <= root_weight;
  end

  assign load_valid = root_head_valid && head_weight_valid && head_fits && !root_started && free_found;
  assign load_index = root_head.store_index;
  assign root_grant = load_valid && load_ready;

  always_comb begin
    for (int s = 0; s < TRIS_PER_EVAL; s++) begin
      slot_load[s] = load_pending && (root_slot == SLOT_W'(s));
    end
  end

  // CURRENT ENTRY
  logic                     current_valid;
  tile_entry_t              current;
  logic [TRIS_PER_EVAL-1:0] current_select;
  logic [3:0]               child_bit;
  logic [3:0]               mask_left;
  logic                     last_child;
  logic                     stamp_room;
  logic                     issue;
  logic                     exhausted;
  logic [3:0]               stamp_free;
  logic [2:0]               loop_quads;
  slopes_t                  issue_slopes;

  assign child_bit  = current.mask & (~current.mask + 4'd1);
  assign mask_left  = current.mask & ~child_bit;
  assign last_child = mask_left == 4'd0;

  // A quad is issued only while every quad in the loop and this one have a free stamp entry
  assign stamp_room = stamp_free > {1'b0, loop_quads};
  assign issue      = current_valid && ((current.level != LEVEL_W'(2)) || stamp_room);
  assign exhausted  = !current_valid || (issue && last_child);
  assign top_hold   = current_valid && !last_child;

  always_comb begin
    issue_slopes = '0;
    for (int s = 0; s < TRIS_PER_EVAL; s++) begin
      issue_slopes = issue_slopes | (slot_slopes[s] & {SLOPES_W{current_select[s]}});
    end
  end

  // EVALUATION PIPELINE
  logic [TRIS_PER_EVAL-1:0] loop_walks;
  logic                     result_valid;
  tile_entry_t              result;
  logic [2:0]               result_culls;

  orache_eval_pipe #(
    .TRIS_PER_EVAL (TRIS_PER_EVAL)
  ) u_pipe (
    .clk               (eval_clk),
    .rst               (rst),
    .core_config       (core_config),
    .issue             (issue),
    .issue_corners     (current.corners),
    .issue_x           (current.x),
    .issue_y           (current.y),
    .issue_level       (current.level - LEVEL_W'(1)),
    .issue_kx          (child_bit[1] || child_bit[3]),
    .issue_ky          (child_bit[2] || child_bit[3]),
    .issue_bound       (current.bound),
    .issue_bound_valid (current.bound_valid),
    .issue_slot        (current.slot),
    .issue_slopes      (issue_slopes),
    .depth_req         (depth_req),
    .depth_bank        (depth_bank),
    .depth_word        (depth_word),
    .depth_lane        (depth_lane),
    .depth_grant       (depth_grant),
    .depth_read        (depth_read),
    .loop_walks        (loop_walks),
    .loop_quads        (loop_quads),
    .result_valid      (result_valid),
    .result            (result),
    .result_culls      (result_culls)
  );

  // NEXT CURRENT ENTRY
  // Priority: a staged root, the result landing now, the stack top, then a
  // started root still at the queue head.
  // An entry of a depth-first walk waits while that walk has a child in the
  // loop that may push.
  logic                     result_push;
  logic                     result_stamp;
  logic [TRIS_PER_EVAL-1:0] issue_walks;
  logic [TRIS_PER_EVAL-1:0] walks_in_loop;
  logic [TRIS_PER_EVAL-1:0] result_walks;
  logic                     landing_ready;
  logic                     top_ready;
  logic                     take_landing;
  logic                     take_top;
  logic                     take_root;
  tile_entry_t              root_as_entry;
  logic                     staged_valid;
  corners_t                 staged_corners;
  logic [COORD_W-1:0]       staged_x;
  logic [COORD_W-1:0]       staged_y;
  logic [LEVEL_W-1:0]       staged_level;
  logic [3:0]               staged_mask;
  logic [SLOT_W-1:0]        staged_slot;

  assign result_push   = result_valid && (result.level != LEVEL_W'(1)) && (result.mask != 4'd0);
  assign result_stamp  = result_valid && (result.level == LEVEL_W'(1)) && (result.mask != 4'd0);
  // A take only follows an issue of the last child, so current_valid stands in for issue here
  assign issue_walks   = (current_valid && current.level > LEVEL_W'(2)) ? current_select : '0;
  assign walks_in_loop = loop_walks | issue_walks;
  assign result_walks  = (result_valid && result.level != LEVEL_W'(1)) ? decode(result.slot) : '0;

  assign landing_ready = result_push
                      && !(slot_bit(slot_large, result.slot) && slot_bit(walks_in_loop, result.slot));
  assign top_ready     = top_valid
                      && !(slot_bit(slot_large, top_entry.slot) && slot_bit(walks_in_loop | result_walks, top_entry.slot));

  // A staged root comes first: it starts a walk whose results land five cycles
  // later, so the loop keeps enough walks in flight to issue in every cycle. A
  // started root still at the queue head waits behind the landing and the top.
  assign take_landing = exhausted && !staged_valid && landing_ready;
  assign take_top     = exhausted && !staged_valid && !landing_ready && top_ready;
  assign take_root    = exhausted && (staged_valid || (!landing_ready && !top_ready && root_started));

  assign push_valid = result_push && !take_landing;
  assign push_entry = result;
  assign top_pop    = take_top;

  // A started root leaves the queue head for the staging register as soon as
  // that is free, so that the next root can load while this one waits.
  assign root_pop = root_started && (!staged_valid || take_root);

  always_comb begin
    root_as_entry = '0;
    if (staged_valid) begin
      root_as_entry.corners = staged_corners;
      root_as_entry.x       = staged_x;
      root_as_entry.y       = staged_y;
      root_as_entry.level   = staged_level;
      root_as_entry.mask    = staged_mask;
      root_as_entry.slot    = staged_slot;
    end else begin
      root_as_entry.corners = root_head.corners;
      root_as_entry.x       = root_head.x;
      root_as_entry.y       = root_head.y;
      root_as_entry.level   = root_head.level;
      root_as_entry.mask    = root_head.mask;
      root_as_entry.slot    = root_slot;
    end
  end

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (staged_valid && !take_root) || (root_pop && (staged_valid || !take_root));
    end
  end

  always_ff @(posedge eval_clk) begin
    if (root_pop) begin
      staged_corners <= root_head.corners;
      staged_x       <= root_head.x;
      staged_y       <= root_head.y;
      staged_level   <= root_head.level;
      staged_mask    <= root_head.mask;
      staged_slot    <= root_slot;
    end
  end

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= take_landing || take_top || take_root || !exhausted;
    end
  end

  always_ff @(posedge eval_clk) begin
    if (take_landing) begin
      current        <= result;
      current_select <= decode(result.slot);
    end else if (take_top) begin
      current        <= top_entry;
      current_select <= decode(top_entry.slot);
    end else if (take_root) begin
      current        <= root_as_entry;
      current_select <= decode(root_as_entry.slot);
    end else if (issue) begin
      current.mask   <= mask_left;
    end
  end

  // WALK ACCOUNTING
  // A walk's items are its stack entries, its current entry and its children
  // in the loop. The walk ends when its last item leaves the loop without a push.
  logic                     result_drop;
  logic                     release_walk;
  logic [6:0]               release_items;
  logic                     landing_counted;
  logic [7:0]               landing_cost;
  logic                     pop_cost;
  logic [7:0]               release_cost;

  logic [SLOT_SPACE-1:0][6:0] items_by_slot;
  logic [SLOT_SPACE-1:0][5:0] reserve_by_slot;

  assign items_by_slot   = (SLOT_SPACE * 7)'(slot_items);
  assign reserve_by_slot = (SLOT_SPACE * 6)'(slot_reserve);
  assign result_drop     = result_valid && !result_push;
  assign release_items   = items_by_slot[result.slot];
  assign release_walk  = result_drop && (release_items == 7'd1);

  // Weights of walks with a root level of 6 or less follow their items
  assign landing_counted = result_valid && (result.level != LEVEL_W'(1)) && !slot_bit(slot_large, result.slot);
  assign pop_cost        = take_top && (top_entry.level == LEVEL_W'(2)) && !slot_bit(slot_large, top_entry.slot);
  assign release_cost    = release_walk ? 8'(reserve_by_slot[result.slot]) : 8'd0;

  always_comb begin
    landing_cost = 8'd0;
    if (landing_counted) begin
      if (result.level == LEVEL_W'(2)) begin
        landing_cost = (!result_push || take_landing) ? 8'd1 : 8'd0;
      end else if (result_push) begin
        landing_cost = reach(result.level) - 8'(ones(result.mask)) * reach(result.level - LEVEL_W'(1));
      end else begin
        landing_cost = reach(result.level);
      end
    end
  end

  // Decreases are applied one cycle late, which only overstates the sum for a
  // cycle, and keeps the late take decisions off the adder.
  logic [7:0] landing_release;
  logic       pop_release;
  logic [7:0] walk_release;

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      weight_total    <= '0;
      landing_release <= '0;
      pop_release     <= 1'b0;
      walk_release    <= '0;
    end else begin
      weight_total    <= weight_total + (root_grant ? head_weight : 8'd0)
                       - landing_release - 8'(pop_release) - walk_release;
      landing_release <= landing_cost;
      pop_release     <= pop_cost;
      walk_release    <= release_cost;
    end
  end

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      slot_busy  <= '0;
      slot_items <= '0;
    end else begin
      for (int s = 0; s < TRIS_PER_EVAL; s++) begin
        if (root_grant && free_slot == SLOT_W'(s)) begin
          slot_busy[s]  <= 1'b1;
          slot_items[s] <= 7'd1;
        end else begin
          if (release_walk && result.slot == SLOT_W'(s)) begin
            slot_busy[s] <= 1'b0;
          end
          slot_items[s] <= slot_items[s] + 7'(issue && !last_child && current_select[s])
                         - 7'(result_drop && result.slot == SLOT_W'(s));
        end
      end
    end
  end

  always_ff @(posedge eval_clk) begin
    for (int s = 0; s < TRIS_PER_EVAL; s++) begin
      if (root_grant && free_slot == SLOT_W'(s)) begin
        slot_large[s]   <= root_large;
        slot_reserve[s] <= root_large ? 6'(head_weight) : 6'd0;
      end
    end
  end

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      root_started <= 1'b0;
      load_pending <= 1'b0;
      root_slot    <= '0;
    end else begin
      root_started <= root_grant || (root_started && !root_pop);
      load_pending <= root_grant;
      if (root_grant) begin
        root_slot <= free_slot;
      end
    end
  end

  // STAMP QUEUE
  logic [SLOT_SPACE-1:0][15:0] id_by_slot;
  logic [45:0]                 stamp_word;
  logic [45:0]                 marker_word;

  // A marker is written only while the queue is empty and no walk is in flight
  assign id_by_slot  = (SLOT_SPACE * 16)'(slot_id);
  assign stamp_word  = {2'b00, 1'b0, epoch, id_by_slot[result.slot], result.mask, result.y[11:1], result.x[11:1]};
  assign marker_word = {marker_tag, 1'b1, epoch, 42'd0};

  orache_stamp_queue u_stamps (
    .clk          (eval_clk),
    .rst          (rst),
    .write_valid  (result_stamp || marker_send),
    .write_data   (marker_send ? marker_word : stamp_word),
    .stamp_valid  (stamp_valid),
    .stamp_ready  (stamp_ready),
    .stamp_data   (stamp_data),
    .free_entries (stamp_free),
    .empty        (stamp_queue_empty)
  );

  // STATUS
  logic [SLOT_SPACE-1:0][STORE_INDEX_W-1:0] store_index_by_slot;

  assign store_index_by_slot = (SLOT_SPACE * STORE_INDEX_W)'(slot_store_index);

  always_ff @(posedge eval_clk) begin
    if (rst) begin
      eval_fire  <= 1'b0;
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      eval_fire  <= issue;
      free_valid <= release_walk;
      free_index <= store_index_by_slot[result.slot];
    end
  end

  assign depth_culls = result_culls;
  assign busy        = slot_busy != '0;
  assign idle        = !busy && stamp_queue_empty && (stack_count == 7'd0);
  assign eval_enable = rst || root_head_valid || busy || !stamp_queue_empty || free_valid || marker_send;

  // STACK BOUND
  // The check waits for the first synchronized reset, since a random or unknown start
  // holds any weight before it.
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

  weight_limit: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    weight_total <= STACK_LIMIT);
`endif

endmodule
