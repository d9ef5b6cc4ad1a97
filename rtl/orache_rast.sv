// Hierarchical-Z recursive tile rasterizer of one raster engine.
module orache_rast
  import orache_pkg::*;
#(
  parameter int TRIS_PER_EVAL = 6
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // TRIANGLE IN
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [447:0] tri_data,

  // DEPTH UPDATE IN
  input  logic         depth_valid,
  output logic         depth_ready,
  input  logic [63:0]  depth_data,

  // STAMP OUT
  output logic         stamp0_valid,
  input  logic         stamp0_ready,
  output logic [63:0]  stamp0_data,
  output logic         stamp1_valid,
  input  logic         stamp1_ready,
  output logic [63:0]  stamp1_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst;
  logic cfg_rst;

  orache_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  orache_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // REGISTER FILE TO CORE
  config_t                   reg_config;
  config_t                   command_config;
  logic                      command_request;
  logic                      command_apply;
  logic                      command_clear;
  logic                      command_ack;
  logic [7:0]                core_status;
  logic [COUNTERS-1:0][31:0] counters;

  orache_regs u_regs (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .reg_config      (reg_config),
    .command_config  (command_config),
    .command_request (command_request),
    .command_apply   (command_apply),
    .command_clear   (command_clear),
    .command_ack     (command_ack),
    .core_status     (core_status),
    .counters        (counters)
  );

  // CORE CONTROL
  config_t     core_config;
  logic        epoch;
  logic        intake_enable;
  logic        update_enable;
  logic        clear_start;
  logic        clear_far;
  logic        clear_busy;
  logic        marker_send;
  logic [1:0]  marker_tag;
  logic        update_flush;
  logic        marker_return;
  logic        marker_return_port;
  logic [1:0]  marker_return_tag;
  logic        intake_idle;
  logic        store_empty;
  logic [1:0]  eval_idle;
  logic [1:0]  stamp_queue_empty;
  logic        combine_idle;
  logic        combine_clear_busy;
  logic        tri_accepted;
  logic        tri_dropped;
  logic [1:0]  eval_fire;
  logic [1:0][2:0] depth_culls;
  logic        update_accepted;
  logic        update_stale;

  orache_core_ctrl u_core_ctrl (
    .clk                (core_clk),
    .rst                (core_rst),
    .reg_config         (command_config),
    .command_request    (command_request),
    .command_apply      (command_apply),
    .command_clear      (command_clear),
    .command_ack        (command_ack),
    .core_status        (core_status),
    .counters           (counters),
    .core_config        (core_config),
    .epoch              (epoch),
    .intake_enable      (intake_enable),
    .update_enable      (update_enable),
    .clear_start        (clear_start),
    .clear_far          (clear_far),
    .clear_busy         (clear_busy),
    .combine_clear_busy (combine_clear_busy),
    .intake_idle        (intake_idle),
    .store_empty        (store_empty),
    .eval_idle          (eval_idle),
    .stamp_queue_empty  (stamp_queue_empty),
    .marker_send        (marker_send),
    .marker_tag         (marker_tag),
    .update_flush       (update_flush),
    .marker_return      (marker_return),
    .marker_return_port (marker_return_port),
    .marker_return_tag  (marker_return_tag),
    .tri_accepted       (tri_accepted),
    .tri_dropped        (tri_dropped),
    .eval_fire          (eval_fire),
    .depth_culls        (depth_culls),
    .stamp_fire         ({stamp1_valid & stamp1_ready & ~stamp1_data[43], stamp0_valid & stamp0_ready & ~stamp0_data[43]}),
    .update_accepted    (update_accepted),
    .update_stale       (update_stale)
  );

  // TRIANGLE INTAKE AND STORE
  logic                     alloc_valid;
  logic [STORE_INDEX_W-1:0] alloc_index;
  logic                     store_write_valid;
  logic                     store_write_ready;
  slopes_t                  store_write_data;
  logic [1:0]               root_valid;
  logic [1:0]               root_ready;
  root_entry_t              root_entry;
  logic [1:0][6:0]          root_count;
  logic [1:0]               load_valid;
  logic [1:0][STORE_INDEX_W-1:0] load_index;
  logic [1:0]               load_ready;
  slopes_t                  load_data;
  logic [1:0]               free_valid;
  logic [1:0][STORE_INDEX_W-1:0] free_index;

  orache_intake u_intake (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .core_config       (core_config),
    .intake_enable     (intake_enable),
    .tri_valid         (tri_valid),
    .tri_ready         (tri_ready),
    .tri_data          (tri_data),
    .alloc_valid       (alloc_valid),
    .alloc_index       (alloc_index),
    .store_write_valid (store_write_valid),
    .store_write_ready (store_write_ready),
    .store_write_data  (store_write_data),
    .root_valid        (root_valid),
    .root_ready        (root_ready),
    .root_entry        (root_entry),
    .root_count        (root_count),
    .intake_idle       (intake_idle),
    .tri_accepted      (tri_accepted),
    .tri_dropped       (tri_dropped)
  );

  orache_tri_store u_tri_store (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .write_valid (store_write_valid),
    .write_ready (store_write_ready),
    .write_data  (store_write_data),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .empty       (store_empty)
  );

  // DEPTH STORE AND COMBINE CACHE
  logic [1:0]      depth_req;
  logic [1:0][1:0] depth_bank;
  logic [1:0][7:0] depth_word;
  logic [1:0][1:0] depth_lane;
  logic [1:0]      depth_grant;
  logic [1:0][DEPTH_W-1:0] depth_read;
  logic            combine_req;
  logic            combine_write;
  logic [1:0]      combine_bank;
  logic [7:0]      combine_word;
  logic [63:0]     combine_write_data;
  logic [63:0]     combine_read_data;

  orache_depth_store u_depth_store (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .eval_req           (depth_req),
    .eval_bank          (depth_bank),
    .eval_word          (depth_word),
    .eval_lane          (depth_lane),
    .eval_grant         (depth_grant),
    .eval_read          (depth_read),
    .combine_req        (combine_req),
    .combine_write      (combine_write),
    .combine_bank       (combine_bank),
    .combine_word       (combine_word),
    .combine_write_data (combine_write_data),
    .combine_read_data  (combine_read_data),
    .clear_start        (clear_start),
    .clear_value        (clear_far ? DEPTH_FAR : core_config.clear_value),
    .clear_busy         (clear_busy)
  );

  orache_combine u_combine (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .update_enable      (update_enable),
    .update_flush       (update_flush),
    .epoch              (epoch),
    .depth_valid        (depth_valid),
    .depth_ready        (depth_ready),
    .depth_data         (depth_data),
    .store_req          (combine_req),
    .store_write        (combine_write),
    .store_bank         (combine_bank),
    .store_word         (combine_word),
    .store_write_data   (combine_write_data),
    .store_read_data    (combine_read_data),
    .clear_start        (clear_start),
    .clear_busy         (combine_clear_busy),
    .idle               (combine_idle),
    .update_accepted    (update_accepted),
    .update_stale       (update_stale),
    .marker_return      (marker_return),
    .marker_return_port (marker_return_port),
    .marker_return_tag  (marker_return_tag)
  );

  // EVALUATORS AND TILE QUEUES
  logic [1:0]              root_head_valid;
  root_entry_t [1:0]       root_head;
  logic [1:0]              root_pop;
  logic [1:0]              push_valid;
  tile_entry_t [1:0]       push_entry;
  logic [1:0]              top_valid;
  tile_entry_t [1:0]       top_entry;
  logic [1:0]              top_pop;
  logic [1:0]              top_hold;
  logic [1:0]              eval_busy;
  logic [1:0][6:0]         stack_count;
  logic [1:0]              stamp_valid;
  logic [1:0]              stamp_ready;
  logic [1:0][63:0]        stamp_data;

  orache_tile_queue u_queue0 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .root_valid      (root_valid[0]),
    .root_ready      (root_ready[0]),
    .root_entry      (root_entry),
    .root_count      (root_count[0]),
    .root_head_valid (root_head_valid[0]),
    .root_head       (root_head[0]),
    .root_pop        (root_pop[0]),
    .push_valid      (push_valid[0]),
    .push_entry      (push_entry[0]),
    .top_valid       (top_valid[0]),
    .top_entry       (top_entry[0]),
    .top_pop         (top_pop[0]),
    .top_hold        (top_hold[0]),
    .eval_busy       (eval_busy[0]),
    .stack_count     (stack_count[0])
  );

  orache_eval #(
    .TRIS_PER_EVAL (TRIS_PER_EVAL)
  ) u_eval0 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .core_config       (core_config),
    .epoch             (epoch),
    .marker_send       (marker_send),
    .marker_tag        (marker_tag),
    .root_head_valid   (root_head_valid[0]),
    .root_head         (root_head[0]),
    .root_pop          (root_pop[0]),
    .push_valid        (push_valid[0]),
    .push_entry        (push_entry[0]),
    .top_valid         (top_valid[0]),
    .top_entry         (top_entry[0]),
    .top_pop           (top_pop[0]),
    .top_hold          (top_hold[0]),
    .busy              (eval_busy[0]),
    .stack_count       (stack_count[0]),
    .load_valid        (load_valid[0]),
    .load_index        (load_index[0]),
    .load_ready        (load_ready[0]),
    .load_data         (load_data),
    .free_valid        (free_valid[0]),
    .free_index        (free_index[0]),
    .depth_req         (depth_req[0]),
    .depth_bank        (depth_bank[0]),
    .depth_word        (depth_word[0]),
    .depth_lane        (depth_lane[0]),
    .depth_grant       (depth_grant[0]),
    .depth_read        (depth_read[0]),
    .stamp_valid       (stamp_valid[0]),
    .stamp_ready       (stamp_ready[0]),
    .stamp_data        (stamp_data[0]),
    .idle              (eval_idle[0]),
    .stamp_queue_empty (stamp_queue_empty[0]),
    .eval_fire         (eval_fire[0]),
    .depth_culls       (depth_culls[0])
  );

  orache_tile_queue u_queue1 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .root_valid      (root_valid[1]),
    .root_ready      (root_ready[1]),
    .root_entry      (root_entry),
    .root_count      (root_count[1]),
    .root_head_valid (root_head_valid[1]),
    .root_head       (root_head[1]),
    .root_pop        (root_pop[1]),
    .push_valid      (push_valid[1]),
    .push_entry      (push_entry[1]),
    .top_valid       (top_valid[1]),
    .top_entry       (top_entry[1]),
    .top_pop         (top_pop[1]),
    .top_hold        (top_hold[1]),
    .eval_busy       (eval_busy[1]),
    .stack_count     (stack_count[1])
  );

  orache_eval #(
    .TRIS_PER_EVAL (TRIS_PER_EVAL)
  ) u_eval1 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .core_config       (core_config),
    .epoch             (epoch),
    .marker_send       (marker_send),
    .marker_tag        (marker_tag),
    .root_head_valid   (root_head_valid[1]),
    .root_head         (root_head[1]),
    .root_pop          (root_pop[1]),
    .push_valid        (push_valid[1]),
    .push_entry        (push_entry[1]),
    .top_valid         (top_valid[1]),
    .top_entry         (top_entry[1]),
    .top_pop           (top_pop[1]),
    .top_hold          (top_hold[1]),
    .busy              (eval_busy[1]),
    .stack_count       (stack_count[1]),
    .load_valid        (load_valid[1]),
    .load_index        (load_index[1]),
    .load_ready        (load_ready[1]),
    .load_data         (load_data),
    .free_valid        (free_valid[1]),
    .free_index        (free_index[1]),
    .depth_req         (depth_req[1]),
    .depth_bank        (depth_bank[1]),
    .depth_word        (depth_word[1]),
    .depth_lane        (depth_lane[1]),
    .depth_grant       (depth_grant[1]),
    .depth_read        (depth_read[1]),
    .stamp_valid       (stamp_valid[1]),
    .stamp_ready       (stamp_ready[1]),
    .stamp_data        (stamp_data[1]),
    .idle              (eval_idle[1]),
    .stamp_queue_empty (stamp_queue_empty[1]),
    .eval_fire         (eval_fire[1]),
    .depth_culls       (depth_culls[1])
  );

  // STAMP PORTS
  assign stamp0_valid   = stamp_valid[0];
  assign stamp0_data    = stamp_data[0];
  assign stamp_ready[0] = stamp0_ready;
  assign stamp1_valid   = stamp_valid[1];
  assign stamp1_data    = stamp_data[1];
  assign stamp_ready[1] = stamp1_ready;

endmodule
