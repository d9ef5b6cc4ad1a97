// Core control: configuration copy, epoch, commands, initialization and event counters.
module orache_core_ctrl
  import orache_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  config_t                   reg_config,
  input  logic                      command_request,
  input  logic                      command_apply,
  input  logic                      command_clear,
  output logic                      command_ack,
  output logic [7:0]                core_status,
  output logic [COUNTERS-1:0][31:0] counters,

  output config_t                   core_config,
  output logic                      epoch,
  output logic                      intake_enable,
  output logic                      update_enable,
  output logic                      clear_start,
  output logic                      clear_far,
  input  logic                      clear_busy,
  input  logic                      combine_clear_busy,

  input  logic                      intake_idle,
  input  logic                      store_empty,
  input  logic [1:0]                eval_idle,
  input  logic [1:0]                stamp_queue_empty,

  output logic                      marker_send,
  output logic [1:0]                marker_tag,
  output logic                      update_flush,
  input  logic                      marker_return,
  input  logic                      marker_return_port,
  input  logic [1:0]                marker_return_tag,

  input  logic                      tri_accepted,
  input  logic                      tri_dropped,
  input  logic [1:0]                eval_fire,
  input  logic [1:0][2:0]           depth_culls,
  input  logic [1:0]                stamp_fire,
  input  logic                      update_accepted,
  input  logic                      update_stale
);

  typedef enum logic [2:0] {
    INIT_START,      // clear pulse after a core reset
    INIT_WAIT,
    READY,
    TAKEN,           // one cycle for the last triangle let in to reach the intake
    APPLY_DRAIN,
    CLEAR_DRAIN,
    CLEAR_WAIT,
    DONE             // acknowledge raised, waiting for the request to fall
  } state_t;

  state_t  state;
  config_t pending_config;
  logic    pending_apply;
  logic    pending_clear;       // clear asked by the command
  logic    configured;
  logic    initialized;

  // DRAIN CONDITIONS
  logic no_triangles;
  logic clear_settled;
  logic markers_back;
  logic [1:0] markers_out;

  assign no_triangles  = intake_idle & eval_idle[0] & eval_idle[1] & store_empty;
  assign clear_settled = ~clear_start & ~clear_busy & ~combine_clear_busy;
  assign markers_back  = markers_out == 2'b00;

  // VIEWPORT CLAMP
  config_t clamped_config;

  always_comb begin
    clamped_config     = reg_config;
    clamped_config.vx1 = (reg_config.vx1 > TARGET_X_LAST) ? TARGET_X_LAST : reg_config.vx1;
    clamped_config.vy1 = (reg_config.vy1 > TARGET_Y_LAST) ? TARGET_Y_LAST : reg_config.vy1;
  end

  // COMMAND SEQUENCE
  // The copy of the register values is taken with the command, so a register
  // file reset during the drain cannot reach the core.
  always_ff @(posedge clk) begin
    if (rst) begin
      state                      <= INIT_START;
      core_config.engine         <= 3'd0;
      core_config.vx0            <= 12'd0;
      core_config.vx1            <= TARGET_X_LAST;
      core_config.vy0            <= 12'd0;
      core_config.vy1            <= TARGET_Y_LAST;
      core_config.clear_value    <= DEPTH_FAR;
      pending_apply              <= 1'b0;
      pending_clear              <= 1'b0;
      configured                 <= 1'b0;
      initialized                <= 1'b0;
      epoch                      <= 1'b0;
      clear_start                <= 1'b0;
      clear_far                  <= 1'b0;
      marker_send                <= 1'b0;
      marker_tag                 <= 2'd0;
      command_ack                <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      marker_send <= 1'b0;
      case (state)
        INIT_START: begin
          clear_start <= 1'b1;
          marker_send <= 1'b1;
          state       <= INIT_WAIT;
        end

        INIT_WAIT: begin
          if (clear_settled) begin
            initialized <= 1'b1;
            state       <= READY;
          end
        end

        READY: begin
          if (command_request & ~command_ack) begin
            pending_config <= clamped_config;
            pending_apply  <= command_apply;
            pending_clear  <= command_clear;
            state          <= TAKEN;
          end
        end

        // A clear without APPLY writes the clear value of its own copy, and
        // leaves the rest of the configuration as it is.
        TAKEN: begin
          if (~pending_apply) begin
            core_config.clear_value <= pending_config.clear_value;
          end
          state <= pending_apply ? APPLY_DRAIN : CLEAR_DRAIN;
        end

        // An engine change moves every block address to another block, whose
        // depth is unknown here, so its clear writes the far value.
        APPLY_DRAIN: begin
          if (no_triangles) begin
            core_config <= pending_config;
            configured  <= 1'b1;
            clear_far   <= (pending_config.engine != core_config.engine) & ~pending_clear;
            if ((pending_config.engine != core_config.engine) | pending_clear) begin
              state <= CLEAR_DRAIN;
            end else begin
              command_ack <= 1'b1;
              state       <= DONE;
            end
          end
        end

        // The flip waits for the previous flip's markers, so no update formed
        // two epochs back can still come in when the bit returns to its value.
        CLEAR_DRAIN: begin
          if (no_triangles & stamp_queue_empty[0] & stamp_queue_empty[1] & markers_back) begin
            epoch       <= ~epoch;
            clear_start <= 1'b1;
            marker_send <= 1'b1;
            marker_tag  <= (marker_tag == 2'd3) ? 2'd1 : marker_tag + 2'd1;
            state       <= CLEAR_WAIT;
          end
        end

        CLEAR_WAIT: begin
          if (clear_settled) begin
            pending_clear <= 1'b0;
            clear_far     <= 1'b0;
            command_ack   <= 1'b1;
            state         <= DONE;
          end
        end

        DONE: begin
          if (~command_request) begin
            command_ack <= 1'b0;
            state       <= READY;
          end
        end

        default: begin
          state <= INIT_START;
        end
      endcase
    end
  end

  assign intake_enable = configured & ((state == READY) | (state == DONE));
  assign update_enable = initialized;

  // MARKERS
  // One marker per stamp port is out after each send. After a core reset every
  // update is dropped until both tag-0 markers are back, since the depth unit
  // may still hold updates of either epoch from before the reset.
  logic       return_match;
  logic [1:0] markers_left;

  assign return_match = marker_return & (marker_return_tag == marker_tag) & markers_out[marker_return_port];
  assign markers_left = markers_out & ~(return_match ? (2'b01 << marker_return_port) : 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      markers_out  <= 2'b00;
      update_flush <= 1'b1;
    end else begin
      markers_out <= marker_send ? 2'b11 : markers_left;
      if (return_match & (markers_left == 2'b00)) begin
        update_flush <= 1'b0;
      end
    end
  end

  // STATUS
  logic command_running;
  logic clear_running;
  logic idle_seen;

  assign command_running = (state == TAKEN) | (state == APPLY_DRAIN) | (state == CLEAR_DRAIN) | (state == CLEAR_WAIT);
  assign clear_running   = (state == INIT_START) | (state == INIT_WAIT) | (state == CLEAR_DRAIN) | (state == CLEAR_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= no_triangles;
    end
  end

  assign core_status[0] = command_running;
  assign core_status[1] = configured;
  assign core_status[2] = idle_seen;
  assign core_status[3] = clear_running;
  assign core_status[4] = epoch;
  assign core_status[5] = rst;
  assign core_status[6] = initialized;
  assign core_status[7] = ~markers_back;

  // EVENT COUNTERS
  // Every event is registered before it is added. The stamp and triangle
  // handshakes come from ports at the far edges of the block, and adding them
  // in the same cycle missed timing after placement.
  logic [COUNTERS-1:0][3:0] event_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count[0] <= 4'(tri_accepted);
      event_count[1] <= 4'(tri_dropped);
      event_count[2] <= 4'(eval_fire[0]) + 4'(eval_fire[1]);
      event_count[3] <= 4'(stamp_fire[0]) + 4'(stamp_fire[1]);
      event_count[4] <= 4'(depth_culls[0]) + 4'(depth_culls[1]);
      event_count[5] <= 4'(update_accepted);
      event_count[6] <= 4'(update_stale);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] <= counters[i] + 32'(event_count[i]);
      end
    end
  end

endmodule
