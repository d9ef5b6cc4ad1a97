// Direct-mapped combine cache that folds depth updates into the block maxima.
module orache_combine
  import orache_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        update_enable,
  input  logic        update_flush,
  input  logic        epoch,

  // DEPTH UPDATE IN
  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [63:0] depth_data,

  // DEPTH STORE
  output logic        store_req,
  output logic        store_write,
  output logic [1:0]  store_bank,
  output logic [7:0]  store_word,
  output logic [63:0] store_write_data,
  input  logic [63:0] store_read_data,

  // CONTROL
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        idle,
  output logic        update_accepted,
  output logic        update_stale,
  output logic        marker_return,
  output logic        marker_return_port,
  output logic [1:0]  marker_return_tag
);

  typedef struct packed {
    logic               valid;
    logic [3:0]         tag;
    logic [DEPTH_W-1:0] running;   // farthest depth taken since allocation
    logic [15:0]        regions;   // regions reported since allocation
    logic [DEPTH_W-1:0] stored;    // block maximum in the depth store
  } entry_t;

  logic gated_clk;

  depth_update_t update;
  logic          accept;
  logic [1:0]    accept_history;
  logic          ready_reg;

  logic                  take_valid;
  logic                  take_marker;
  logic                  take_stale;
  logic [5:0]            take_lbx;
  logic [6:0]            take_lby;
  logic [3:0]            take_region;
  logic [DEPTH_W-1:0]    take_depth;

  logic [11:0]           decode_number;
  block_location_t       decode_location;
  logic                  decode_in_range;
  logic                  decode_read;

  logic                  read_valid;
  logic [7:0]            read_index;
  logic [3:0]            read_tag;
  block_location_t       read_location;
  logic [3:0]            read_region;
  logic [DEPTH_W-1:0]    read_depth;

  logic                  match_valid;
  logic [7:0]            match_index;
  logic [3:0]            match_tag;
  block_location_t       match_location;
  logic [3:0]            match_region;
  logic [DEPTH_W-1:0]    match_depth;

  logic                  fold_valid;
  logic [3:0]            fold_tag;
  logic [7:0]            fold_index;
  block_location_t       fold_location;
  logic [3:0]            fold_region;
  logic [DEPTH_W-1:0]    fold_depth;
  entry_t                fold_entry;
  logic [63:0]           fold_word;

  logic                  fold_hit;
  logic [DEPTH_W-1:0]    fold_stored;
  logic [DEPTH_W-1:0]    fold_running;
  logic [15:0]           fold_regions;
  logic                  fold_full;
  logic                  fold_raise;
  logic [DEPTH_W-1:0]    fold_value;
  logic                  fold_store;
  logic                  fold_write;
  entry_t                fold_new_entry;
  logic [63:0]           fold_new_word;

  logic                  write_valid;
  logic                  write_store;
  logic [7:0]            write_index;
  logic [1:0]            write_bank;
  logic [7:0]            write_word;
  entry_t                write_entry;
  logic [63:0]           write_data;

  logic [7:0]            clear_index;

  logic                  cache_enable;
  logic                  cache_write;
  logic [7:0]            cache_address;
  logic [63:0]           cache_write_data;
  logic [63:0]           cache_read_data;

  // CLOCK GATE
  orache_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | clear_start | clear_busy | depth_valid | (update_enable ^ ready_reg)
                  | (|accept_history) | take_valid | read_valid | match_valid | fold_valid
                  | write_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // UPDATE PORT
  // After an accept in cycle a the port stays closed in a+1 and, unless it
  // took an update in a+2, in a+3. The cache read of the next update then
  // never falls on the cycle of this update's writes.
  assign update      = depth_update_t'(depth_data);
  assign depth_ready = ready_reg & ~rst;
  assign accept      = depth_valid & depth_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ready_reg      <= 1'b0;
      accept_history <= 2'b00;
    end else begin
      ready_reg      <= update_enable & ~accept & ~accept_history[1];
      accept_history <= {accept_history[0], accept};
    end
  end

  // STAGE 1: TAKE
  // An update is judged stale against the epoch and the clear at the edge
  // that takes it.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    take_marker        <= update.marker;
    marker_return_port <= update.port;
    marker_return_tag  <= update.tag;
    take_stale         <= (update.epoch ^ epoch) | clear_start | clear_busy | update_flush;
    take_lbx           <= update.lbx;
    take_lby           <= update.lby;
    take_region        <= update.region;
    take_depth         <= update.depth;
  end

  assign update_accepted = take_valid & ~take_marker & ~take_stale;
  assign update_stale    = take_valid & ~take_marker & take_stale;
  assign marker_return   = take_valid & take_marker;

  // STAGE 2: DECODE
  assign decode_number   = block_number(take_lbx, take_lby);
  assign decode_location = block_location(take_lbx, take_lby);
  assign decode_in_range = (take_lbx <= 6'd59) & (take_lby <= 7'd67);
  assign decode_read     = take_valid & ~take_marker & ~take_stale & decode_in_range & ~clear_start;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= decode_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_index    <= decode_number[7:0];
    read_tag      <= decode_number[11:8];
    read_location <= decode_location;
    read_region   <= take_region;
    read_depth    <= take_depth;
  end

  // STAGE 3: READ
  // The cache entry and the store word are read together, whether or not
  // the update will hit.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid & ~clear_start;
    end
  end

  always_ff @(posedge gated_clk) begin
    match_index    <= read_index;
    match_tag      <= read_tag;
    match_location <= read_location;
    match_region   <= read_region;
    match_depth    <= read_depth;
  end

  // STAGE 4: MATCH
  // An update taken two cycles after the previous one read the cache and the
  // store before that update wrote them. It takes the entry when the index
  // matches and the word when the store word matches, whatever the block.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= match_valid & ~clear_start;
    end
  end

  always_ff @(posedge gated_clk) begin
    fold_index    <= match_index;
    fold_tag      <= match_tag;
    fold_location <= match_location;
    fold_region   <= match_region;
    fold_depth    <= match_depth;
    if (write_valid && write_index == match_index) begin
      fold_entry <= write_entry;
    end else begin
      fold_entry <= entry_t'(cache_read_data[$bits(entry_t)-1:0]);
    end
    if (write_store && write_bank == match_location.bank && write_word == match_location.word) begin
      fold_word <= write_data;
    end else begin
      fold_word <= store_read_data;
    end
  end

  // STAGE 5: FOLD
  always_comb begin
    fold_hit     = fold_entry.valid & (fold_entry.tag == fold_tag);
    fold_stored  = fold_hit ? fold_entry.stored : fold_word[16*fold_location.lane +: 16];
    fold_running = fold_depth;
    fold_regions = 16'h0001 << fold_region;
    if (fold_hit) begin
      fold_regions = fold_regions | fold_entry.regions;
      if (fold_entry.running > fold_depth) begin
        fold_running = fold_entry.running;
      end
    end
    fold_full  = &fold_regions;
    fold_raise = fold_depth > fold_stored;

    // Full mask: write the running maximum and free the entry
    if (fold_full) begin
      fold_value     = fold_running;
      fold_store     = fold_running != fold_stored;
      fold_new_entry = '0;
    end else begin
      fold_value             = fold_depth;
      fold_store             = fold_raise;
      fold_new_entry.valid   = 1'b1;
      fold_new_entry.tag     = fold_tag;
      fold_new_entry.running = fold_running;
      fold_new_entry.regions = fold_regions;
      fold_new_entry.stored  = fold_raise ? fold_depth : fold_stored;
    end

    // Constant lane slices: a write at a variable offset is read differently by
    // the mutation and gate-level tools
    for (int lane = 0; lane < 4; lane++) begin
      if (fold_location.lane == 2'(lane)) begin
        fold_new_word[16*lane +: 16] = fold_value;
      end else begin
        fold_new_word[16*lane +: 16] = fold_word[16*lane +: 16];
      end
    end
  end

  assign fold_write = fold_valid & fold_store & ~clear_start;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_store <= 1'b0;
    end else begin
      write_valid <= fold_valid & ~clear_start;
      write_store <= fold_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_index <= fold_index;
    write_bank  <= fold_location.bank;
    write_word  <= fold_location.word;
    write_entry <= fold_new_entry;
    write_data  <= fold_new_word;
  end

  // STAGE 6: WRITE
  // The store port leaves flip-flops, since the depth store arbitrates the
  // evaluators on it in the same cycle. A read and a write never fall in one
  // cycle, so the address follows the read.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      store_req <= 1'b0;
    end else begin
      store_req <= decode_read | fold_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decode_read) begin
      store_bank <= decode_location.bank;
      store_word <= decode_location.word;
    end else begin
      store_bank <= fold_location.bank;
      store_word <= fold_location.word;
    end
  end

  assign store_write      = write_store;
  assign store_write_data = write_data;

  // INVALIDATION
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_busy && clear_index == 8'hff) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_start) begin
      clear_index <= 8'h00;
    end else if (clear_busy) begin
      clear_index <= clear_index + 8'h01;
    end
  end

  // CACHE MACRO
  // Reads and writes never meet: a read is two or at least four cycles after
  // the previous update's read, and that update writes three cycles after it.
  assign cache_enable     = clear_busy | read_valid | write_valid;
  assign cache_write      = clear_busy | write_valid;
  assign cache_address    = clear_busy ? clear_index : (write_valid ? write_index : read_index);
  assign cache_write_data = clear_busy ? 64'h0 : 64'(write_entry);

  orache_ram_256x64 u_ram (
    .clk        (gated_clk),
    .enable     (cache_enable),
    .write      (cache_write),
    .address    (cache_address),
    .write_data (cache_write_data),
    .read_data  (cache_read_data)
  );

  assign idle = ~(take_valid | read_valid | match_valid | fold_valid | write_valid | clear_busy);

endmodule
