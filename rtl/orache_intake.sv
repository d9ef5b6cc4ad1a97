// Triangle intake: box clamp, root tile choice, root corner values and the store write.
module orache_intake
  import orache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  config_t                  core_config,
  input  logic                     intake_enable,

  input  logic                     tri_valid,
  output logic                     tri_ready,
  input  logic [TRI_W-1:0]         tri_data,

  input  logic                     alloc_valid,
  input  logic [STORE_INDEX_W-1:0] alloc_index,
  output logic                     store_write_valid,
  input  logic                     store_write_ready,
  output slopes_t                  store_write_data,

  output logic [1:0]               root_valid,
  input  logic [1:0]               root_ready,
  output root_entry_t              root_entry,
  input  logic [1:0][6:0]          root_count,

  output logic                     intake_idle,
  output logic                     tri_accepted,
  output logic                     tri_dropped
);

  // PIPELINE STATE
  logic                     port_valid;
  triangle_t                port_tri;
  logic                     skid_valid;
  triangle_t                skid_tri;

  logic                     plan_valid;
  logic                     plan_written;         // slopes already in the store
  logic [STORE_INDEX_W-1:0] plan_index;
  slopes_t                  plan_slopes;
  corners_t                 plan_offset;          // the c coefficients
  logic [15:0]              plan_id;
  logic [COORD_W-1:0]       plan_x;
  logic [COORD_W-1:0]       plan_y;
  logic [3:0][COORD_W-1:0]  product_x_copy;       // one copy per plane for the multipliers
  logic [3:0][COORD_W-1:0]  product_y_copy;
  logic [COORD_W-1:0]       plan_x_last;
  logic [COORD_W-1:0]       plan_y_last;
  logic [COORD_W-1:0]       plan_low_mask;
  logic                     plan_empty;           // clamped box holds no pixel

  logic                     product_valid;
  logic [STORE_INDEX_W-1:0] product_index;
  logic [15:0]              product_id;
  logic [COORD_W-1:0]       product_x;
  logic [COORD_W-1:0]       product_y;
  logic [LEVEL_W-1:0]       product_level;
  logic [3:0]               product_mask;
  corners_t                 product_x_part;       // c + a * x per plane
  corners_t                 product_y_part;       // b * y per plane

  logic                     out_valid;
  logic                     out_unit;
  root_entry_t              out_entry;

  // FLOW CONTROL
  logic accept;
  logic write_pending;
  logic write_fire;
  logic out_fire;
  logic out_blocked;
  logic hold;
  logic advance;
  logic skid_valid_next;
  logic root_room;
  logic ready_reg;

  assign tri_ready     = ready_reg & ~rst;
  assign accept        = tri_valid & tri_ready;
  assign write_pending = plan_valid & keep & ~plan_written;
  assign write_fire    = write_pending & store_write_ready;
  assign out_fire      = out_valid & (out_unit ? root_ready[1] : root_ready[0]);
  assign out_blocked   = out_valid & ~out_fire;

  // One hold for the whole pipeline; the skid register takes the triangle
  // that the registered tri_ready lets in during a hold. It follows the port
  // while empty, so that tri_valid does not reach its 448 enables.
  assign hold    = (write_pending & ~store_write_ready) | out_blocked;
  assign advance = ~hold;

  assign skid_valid_next = hold & (skid_valid | (port_valid & accept));
  assign root_room       = (root_count[0] < 7'(QUEUE_ROOTS)) | (root_count[1] < 7'(QUEUE_ROOTS));

  // CLOCK GATE
  logic gate_enable;
  logic intake_clk;

  assign gate_enable = rst | accept | port_valid | skid_valid | plan_valid | product_valid | out_valid;

  orache_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  // PORT HANDSHAKE AND EVENTS
  logic keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg   <= 1'b0;
      tri_dropped <= 1'b0;
    end else begin
      ready_reg   <= intake_enable & alloc_valid & root_room & ~skid_valid_next;
      tri_dropped <= advance & plan_valid & ~keep;
    end
  end

  assign tri_accepted = accept;

  // STAGE 0: PORT REGISTER AND SKID
  always_ff @(posedge intake_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= advance ? (skid_valid | accept) : (port_valid | accept);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge intake_clk) begin
    if (advance | ~port_valid) begin
      port_tri <= skid_valid ? skid_tri : triangle_t'(tri_data);
    end
    if (~skid_valid) begin
      skid_tri <= triangle_t'(tri_data);
    end
  end

  // LOCAL CONFIGURATION COPY
  // The copy reloads at every intake clock. The core changes its copy only
  // while the intake is empty, and the gate runs at the edge that takes the
  // next triangle, so the copy is current before stage 1 uses it.
  logic [2:0]         engine;
  logic [COORD_W-1:0] viewport_x0;
  logic [COORD_W-1:0] viewport_x1;
  logic [COORD_W-1:0] viewport_y0;
  logic [COORD_W-1:0] viewport_y1;

  always_ff @(posedge intake_clk) begin
    engine      <= core_config.engine;
    viewport_x0 <= core_config.vx0;
    viewport_x1 <= core_config.vx1;
    viewport_y0 <= core_config.vy0;
    viewport_y1 <= core_config.vy1;
  end

  // STAGE 1: BOX CLAMP
  logic [COORD_W-1:0] x_first;
  logic [COORD_W-1:0] x_last;
  logic [COORD_W-1:0] y_first;
  logic [COORD_W-1:0] y_last;
  logic               box_empty;

  assign x_first   = (port_tri.x0 > viewport_x0) ? port_tri.x0 : viewport_x0;
  assign x_last    = (port_tri.x1 < viewport_x1) ? port_tri.x1 : viewport_x1;
  assign y_first   = (port_tri.y0 > viewport_y0) ? port_tri.y0 : viewport_y0;
  assign y_last    = (port_tri.y1 < viewport_y1) ? port_tri.y1 : viewport_y1;
  assign box_empty = (x_first > x_last) | (y_first > y_last);

  // STAGE 1: ROOT SIZE AND ORIGIN
  logic [COORD_W-1:0] span;
  logic [COORD_W-1:0] low_mask;       // 2^L - 1

  assign span = (x_last - x_first) | (y_last - y_first);

  always_comb begin
    low_mask[COORD_W-1] = span[COORD_W-1];
    for (int i = COORD_W - 2; i >= 1; i--) begin
      low_mask[i] = span[i] | low_mask[i+1];
    end
    low_mask[0] = 1'b1;
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge intake_clk) begin
    if (rst) begin
      plan_valid   <= 1'b0;
      plan_written <= 1'b0;
    end else if (advance) begin
      plan_valid   <= port_valid;
      plan_written <= 1'b0;
    end else if (write_fire) begin
      plan_written <= 1'b1;
    end
  end

  always_ff @(posedge intake_clk) begin
    if (advance) begin
      plan_slopes.e0a <= port_tri.e0a;
      plan_slopes.e0b <= port_tri.e0b;
      plan_slopes.e1a <= port_tri.e1a;
      plan_slopes.e1b <= port_tri.e1b;
      plan_slopes.e2a <= port_tri.e2a;
      plan_slopes.e2b <= port_tri.e2b;
      plan_slopes.za  <= port_tri.za;
      plan_slopes.zb  <= port_tri.zb;
      plan_offset.e0  <= port_tri.e0c;
      plan_offset.e1  <= port_tri.e1c;
      plan_offset.e2  <= port_tri.e2c;
      plan_offset.z   <= port_tri.zc;
      plan_id         <= port_tri.id;
      plan_x          <= x_first & ~low_mask;
      plan_y          <= y_first & ~low_mask;
      product_x_copy  <= {4{x_first & ~low_mask}};
      product_y_copy  <= {4{y_first & ~low_mask}};
      plan_x_last     <= x_last;
      plan_y_last     <= y_last;
      plan_low_mask   <= low_mask;
      plan_empty      <= box_empty;
    end
    if (write_fire) begin
      plan_index <= alloc_index;
    end
  end

  // STAGE 2: ROOT LEVEL
  logic [LEVEL_W-1:0] root_level;     // L + 1
  logic [COORD_W:0]   step;           // 2^L

  always_comb begin
    root_level = 4'd2;
    for (int i = 1; i < COORD_W; i++) begin
      if (plan_low_mask[i]) begin
        root_level = 4'(i + 2);
      end
    end
  end

  assign step = {plan_low_mask, 1'b1} & ~{1'b0, plan_low_mask};

  // STAGE 2: CHILD MASK
  logic [1:0][COORD_W-1:0] child_x;
  logic [1:0][COORD_W-1:0] child_y;
  logic [1:0]              column_meets;
  logic [1:0]              row_meets;
  logic                    small_root;     // L <= 4, children are blocks or smaller
  logic                    block_pair;     // L == 5
  logic [3:0]              mask;

  assign child_x[0] = plan_x;
  assign child_x[1] = COORD_W'({1'b0, plan_x} + step);
  assign child_y[0] = plan_y;
  assign child_y[1] = COORD_W'({1'b0, plan_y} + step);

  assign column_meets[0] = 1'b1;
  assign column_meets[1] = (plan_x_last & ~plan_low_mask) != plan_x;
  assign row_meets[0]    = 1'b1;
  assign row_meets[1]    = (plan_y_last & ~plan_low_mask) != plan_y;

  assign small_root = ~plan_low_mask[4];
  assign block_pair = plan_low_mask[4] & ~plan_low_mask[5];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mask[k] = column_meets[k % 2] & row_meets[k / 2];
      if (small_root) begin
        mask[k] = mask[k]
                & (child_x[k % 2][5:4] == engine[1:0])
                & (child_y[k / 2][4] == engine[2]);
      end
      if (block_pair) begin
        mask[k] = mask[k] & (child_x[k % 2][5] == engine[1]);
      end
    end
  end

  assign keep = ~plan_empty & (mask != 4'd0);

  // STAGE 2: STORE WRITE
  assign store_write_valid = write_pending;
  assign store_write_data  = plan_slopes;

  // STAGE 2: PRODUCTS
  logic [3:0][31:0] slope_a;
  logic [3:0][31:0] slope_b;
  logic [3:0][31:0] offset;
  logic [3:0][31:0] x_part;
  logic [3:0][31:0] y_part;

  assign slope_a = {plan_slopes.za, plan_slopes.e2a, plan_slopes.e1a, plan_slopes.e0a};
  assign slope_b = {plan_slopes.zb, plan_slopes.e2b, plan_slopes.e1b, plan_slopes.e0b};
  assign offset  = {plan_offset.z, plan_offset.e2, plan_offset.e1, plan_offset.e0};

  for (genvar p = 0; p < 4; p++) begin : g_plane
    orache_intake_multiplier u_x_product (
      .clk          (intake_clk),
      .enable       (advance),
      .multiplicand (slope_a[p]),
      .coordinate   (product_x_copy[p]),
      .addend       (offset[p]),
      .result       (x_part[p])
    );

    orache_intake_multiplier u_y_product (
      .clk          (intake_clk),
      .enable       (advance),
      .multiplicand (slope_b[p]),
      .coordinate   (product_y_copy[p]),
      .addend       (32'd0),
      .result       (y_part[p])
    );
  end

  assign product_x_part = x_part;
  assign product_y_part = y_part;

  always_ff @(posedge intake_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= plan_valid & keep;
    end
  end

  always_ff @(posedge intake_clk) begin
    if (advance) begin
      product_index <= plan_written ? plan_index : alloc_index;
      product_id    <= plan_id;
      product_x     <= plan_x;
      product_y     <= plan_y;
      product_level <= root_level;
      product_mask  <= mask;
    end
  end

  // STAGE 3: CORNER SUMS AND QUEUE CHOICE
  logic [6:0] queued0;
  logic [6:0] queued1;

  assign queued0 = root_count[0] + {6'd0, out_fire & ~out_unit};
  assign queued1 = root_count[1] + {6'd0, out_fire & out_unit};

  always_ff @(posedge intake_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= product_valid;
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge intake_clk) begin
    if (advance) begin
      out_unit                <= queued1 < queued0;
      out_entry.spare         <= '0;
      out_entry.store_index   <= product_index;
      out_entry.id            <= product_id;
      out_entry.mask          <= product_mask;
      out_entry.level         <= product_level;
      out_entry.y             <= product_y;
      out_entry.x             <= product_x;
      out_entry.corners.e0    <= product_x_part.e0 + product_y_part.e0;
      out_entry.corners.e1    <= product_x_part.e1 + product_y_part.e1;
      out_entry.corners.e2    <= product_x_part.e2 + product_y_part.e2;
      out_entry.corners.z     <= product_x_part.z + product_y_part.z;
    end
  end

  assign root_valid[0] = out_valid & ~out_unit;
  assign root_valid[1] = out_valid & out_unit;
  assign root_entry    = out_entry;

  // IDLE
  assign intake_idle = ~(port_valid | skid_valid | plan_valid | product_valid | out_valid)
                     & (root_count[0] == 7'd0)
                     & (root_count[1] == 7'd0);

endmodule
