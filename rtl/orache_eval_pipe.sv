// Evaluation pipeline from an issued child to its survivor mask or quad coverage.
module orache_eval_pipe
  import orache_pkg::*;
#(
  parameter int TRIS_PER_EVAL = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  config_t                  core_config,

  // ISSUED CHILD
  input  logic                     issue,
  input  corners_t                 issue_corners,     // parent corner values
  input  logic [COORD_W-1:0]       issue_x,           // parent origin
  input  logic [COORD_W-1:0]       issue_y,
  input  logic [LEVEL_W-1:0]       issue_level,       // child level
  input  logic                     issue_kx,
  input  logic                     issue_ky,
  input  logic [DEPTH_W-1:0]       issue_bound,
  input  logic                     issue_bound_valid,
  input  logic [SLOT_W-1:0]        issue_slot,
  input  slopes_t                  issue_slopes,

  // DEPTH STORE
  output logic                     depth_req,
  output logic [1:0]               depth_bank,
  output logic [7:0]               depth_word,
  output logic [1:0]               depth_lane,
  input  logic                     depth_grant,
  input  logic [DEPTH_W-1:0]       depth_read,

  // LOOP CONTENTS
  output logic [TRIS_PER_EVAL-1:0] loop_walks,        // walks with a child of level 2 or more in stages 1 to 3
  output logic [2:0]               loop_quads,        // quads in stages 1 to 4

  // RESULT
  output logic                     result_valid,
  output tile_entry_t              result,
  output logic [2:0]               result_culls
);

  // STAGE 0: CHILD ORIGIN AND SHIFTED SLOPES
  logic [COORD_W-1:0]        child_step;
  logic [COORD_W-1:0]        child_x;
  logic [COORD_W-1:0]        child_y;
  logic [LEVEL_W-1:0]        grid_shift;
  logic [3:0][VALUE_W-1:0]   step_a;
  logic [3:0][VALUE_W-1:0]   step_b;

  assign child_step = COORD_W'(1) << issue_level;
  // A root origin is aligned only to its child size, so this is an add
  assign child_x    = issue_x + (issue_kx ? child_step : '0);
  assign child_y    = issue_y + (issue_ky ? child_step : '0);
  assign grid_shift = issue_level - LEVEL_W'(1);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      step_a[p] = issue_slopes[64*p +: 32] << grid_shift;
      step_b[p] = issue_slopes[64*p+32 +: 32] << grid_shift;
    end
  end

  logic                      s1_valid;
  logic [3:0][VALUE_W-1:0]   s1_corners;
  logic [3:0][VALUE_W-1:0]   s1_a;
  logic [3:0][VALUE_W-1:0]   s1_b;
  logic                      s1_kx;
  logic                      s1_ky;
  logic [COORD_W-1:0]        s1_x;
  logic [COORD_W-1:0]        s1_y;
  logic [LEVEL_W-1:0]        s1_level;
  logic [DEPTH_W-1:0]        s1_bound;
  logic                      s1_bound_valid;
  logic [SLOT_W-1:0]         s1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_corners     <= issue_corners;
    s1_a           <= step_a;
    s1_b           <= step_b;
    s1_kx          <= issue_kx;
    s1_ky          <= issue_ky;
    s1_x           <= child_x;
    s1_y           <= child_y;
    s1_level       <= issue_level;
    s1_bound       <= issue_bound;
    s1_bound_valid <= issue_bound_valid;
    s1_slot        <= issue_slot;
  end

  // STAGE 1: CHILD CORNERS AND GRID STEPS
  logic [3:0][VALUE_W-1:0]   child_corners;
  logic [3:0][VALUE_W-1:0]   step_ab;     // a + b
  logic [3:0][VALUE_W-1:0]   step_2ab;    // 2a + b
  logic [3:0][VALUE_W-1:0]   step_a2b;    // a + 2b

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      child_corners[p] = s1_corners[p] + (s1_kx ? s1_a[p] << 1 : '0) + (s1_ky ? s1_b[p] << 1 : '0);
      step_ab[p]       = s1_a[p] + s1_b[p];
      step_2ab[p]      = (s1_a[p] << 1) + s1_b[p];
      step_a2b[p]      = s1_a[p] + (s1_b[p] << 1);
    end
  end

  // Quadrant columns and rows, first and last pixel
  logic [LEVEL_W-1:0]        quadrant_level;
  logic [COORD_W-1:0]        half_step;
  logic [COORD_W-1:0]        half_mask;
  logic [1:0][COORD_W-1:0]   column_start;
  logic [1:0][COORD_W-1:0]   column_end;
  logic [1:0][COORD_W-1:0]   row_start;
  logic [1:0][COORD_W-1:0]   row_end;
  logic [1:0]                column_keep;
  logic [1:0]                row_keep;
  logic [3:0]                place_keep;

  assign quadrant_level = s1_level - LEVEL_W'(1);
  assign half_step      = COORD_W'(1) << quadrant_level;
  assign half_mask      = half_step - COORD_W'(1);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      column_start[i] = s1_x | (i == 1 ? half_step : '0);
      column_end[i]   = column_start[i] | half_mask;
      row_start[i]    = s1_y | (i == 1 ? half_step : '0);
      row_end[i]      = row_start[i] | half_mask;
    end
  end

  // Viewport and ownership per column and row
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      column_keep[i] = (column_start[i] <= core_config.vx1) && (column_end[i] >= core_config.vx0);
      if (quadrant_level == LEVEL_W'(5)) begin
        column_keep[i] = column_keep[i] && (column_start[i][5] == core_config.engine[1]);
      end else if (quadrant_level < LEVEL_W'(5)) begin
        column_keep[i] = column_keep[i] && (column_start[i][5:4] == core_config.engine[1:0]);
      end
      row_keep[i] = (row_start[i] <= core_config.vy1) && (row_end[i] >= core_config.vy0);
      if (quadrant_level < LEVEL_W'(5)) begin
        row_keep[i] = row_keep[i] && (row_start[i][4] == core_config.engine[2]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      place_keep[k] = column_keep[k%2] && row_keep[k/2];
    end
  end

  // Depth read address of the one owned block
  block_location_t           child_location;
  logic                      depth_wanted;

  assign child_location = block_location(s1_x[11:6], s1_y[11:5]);
  assign depth_wanted   = (s1_level <= LEVEL_W'(5)) && !s1_bound_valid;

  logic                      s2_valid;
  logic [3:0][VALUE_W-1:0]   s2_corners;
  logic [3:0][VALUE_W-1:0]   s2_a;
  logic [3:0][VALUE_W-1:0]   s2_b;
  logic [3:0][VALUE_W-1:0]   s2_ab;
  logic [3:0][VALUE_W-1:0]   s2_2ab;
  logic [3:0][VALUE_W-1:0]   s2_a2b;
  logic [3:0]                s2_place_keep;
  logic                      s2_depth_wanted;
  block_location_t           s2_location;
  logic [COORD_W-1:0]        s2_x;
  logic [COORD_W-1:0]        s2_y;
  logic [LEVEL_W-1:0]        s2_level;
  logic [DEPTH_W-1:0]        s2_bound;
  logic                      s2_bound_valid;
  logic [SLOT_W-1:0]         s2_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid        <= 1'b0;
      s2_depth_wanted <= 1'b0;
      s2_location     <= '0;
    end else begin
      s2_valid        <= s1_valid;
      s2_depth_wanted <= s1_valid && depth_wanted;
      s2_location     <= child_location;
    end
  end

  always_ff @(posedge clk) begin
    s2_corners     <= child_corners;
    s2_a           <= s1_a;
    s2_b           <= s1_b;
    s2_ab          <= step_ab;
    s2_2ab         <= step_2ab;
    s2_a2b         <= step_a2b;
    s2_place_keep  <= place_keep;
    s2_x           <= s1_x;
    s2_y           <= s1_y;
    s2_level       <= s1_level;
    s2_bound       <= s1_bound;
    s2_bound_valid <= s1_bound_valid;
    s2_slot        <= s1_slot;
  end

  // STAGE 2: GRID AND DEPTH REQUEST
  // grid[p][i + 3*j] is the value of plane p at (x + i*h, y + j*h)
  logic [3:0][8:0][VALUE_W-1:0] grid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grid[p][0] = s2_corners[p];
      grid[p][1] = s2_corners[p] + s2_a[p];
      grid[p][2] = s2_corners[p] + (s2_a[p] << 1);
      grid[p][3] = s2_corners[p] + s2_b[p];
      grid[p][4] = s2_corners[p] + s2_ab[p];
      grid[p][5] = s2_corners[p] + s2_2ab[p];
      grid[p][6] = s2_corners[p] + (s2_b[p] << 1);
      grid[p][7] = s2_corners[p] + s2_a2b[p];
      grid[p][8] = s2_corners[p] + (s2_ab[p] << 1);
    end
  end

  assign depth_req  = s2_valid && s2_depth_wanted;
  assign depth_bank = s2_location.bank;
  assign depth_word = s2_location.word;
  assign depth_lane = s2_location.lane;

  // Only the edge signs and the upper half of depth go on
  logic                      s3_valid;
  logic [3:0][VALUE_W-1:0]   s3_corners;
  logic [2:0][8:0]           s3_outside;
  logic [8:0][DEPTH_W-1:0]   s3_depth_high;
  logic [3:0]                s3_place_keep;
  logic                      s3_granted;
  logic [COORD_W-1:0]        s3_x;
  logic [COORD_W-1:0]        s3_y;
  logic [LEVEL_W-1:0]        s3_level;
  logic [DEPTH_W-1:0]        s3_bound;
  logic                      s3_bound_valid;
  logic [SLOT_W-1:0]         s3_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid   <= 1'b0;
      s3_granted <= 1'b0;
    end else begin
      s3_valid   <= s2_valid;
      s3_granted <= depth_req && depth_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 9; g++) begin
      for (int e = 0; e < 3; e++) begin
        s3_outside[e][g] <= grid[e][g][VALUE_W-1];
      end
      s3_depth_high[g] <= grid[3][g][VALUE_W-1 -: DEPTH_W];
    end
  end

  always_ff @(posedge clk) begin
    s3_corners     <= s2_corners;
    s3_place_keep  <= s2_place_keep;
    s3_x           <= s2_x;
    s3_y           <= s2_y;
    s3_level       <= s2_level;
    s3_bound       <= s2_bound;
    s3_bound_valid <= s2_bound_valid;
    s3_slot        <= s2_slot;
  end

  // STAGE 3: QUADRANT TESTS AND SURVIVOR MASK
  logic [8:0][DEPTH_W-1:0]   grid_depth;
  logic [5:0][DEPTH_W-1:0]   pair_nearest;        // nearer of grid i + 3*j and the point below it
  logic [3:0][DEPTH_W-1:0]   quadrant_nearest;
  logic [3:0]                edge_reject;
  logic [3:0]                pixel_covered;
  logic [3:0]                depth_reject;
  logic                      bound_in_use;
  logic [DEPTH_W-1:0]        bound_value;
  logic [3:0]                survivors;
  logic [3:0]                depth_only;
  logic [3:0]                result_mask;
  logic [3:0]                culled;
  logic                      quad;

  // depth16 clamps negative plane values to zero
  always_comb begin
    for (int g = 0; g < 9; g++) begin
      grid_depth[g] = s3_depth_high[g][DEPTH_W-1] ? '0 : s3_depth_high[g];
    end
    for (int n = 0; n < 6; n++) begin
      pair_nearest[n] = (grid_depth[n] < grid_depth[n+3]) ? grid_depth[n] : grid_depth[n+3];
    end
    for (int k = 0; k < 4; k++) begin
      quadrant_nearest[k] = (pair_nearest[k%2+3*(k/2)] < pair_nearest[k%2+3*(k/2)+1])
                          ? pair_nearest[k%2+3*(k/2)] : pair_nearest[k%2+3*(k/2)+1];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      edge_reject[k] = 1'b0;
      for (int e = 0; e < 3; e++) begin
        edge_reject[k] = edge_reject[k]
                      || (s3_outside[e][k%2+3*(k/2)] && s3_outside[e][k%2+3*(k/2)+1]
                          && s3_outside[e][k%2+3*(k/2)+3] && s3_outside[e][k%2+3*(k/2)+4]);
      end
      pixel_covered[k] = s3_place_keep[k] && !s3_outside[0][k%2+3*(k/2)]
                      && !s3_outside[1][k%2+3*(k/2)] && !s3_outside[2][k%2+3*(k/2)];
    end
  end

  // The depth read arrives in this cycle, so it is compared on its own and
  // the stored bound only selects between the two results.
  assign bound_in_use = s3_bound_valid || s3_granted;
  assign bound_value  = s3_bound_valid ? s3_bound : depth_read;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      depth_reject[k] = s3_bound_valid ? (quadrant_nearest[k] > s3_bound)
                                       : (s3_granted && (quadrant_nearest[k] > depth_read));
    end
  end

  assign quad       = s3_level == LEVEL_W'(1);
  assign survivors  = s3_place_keep & ~edge_reject;
  assign depth_only = survivors & depth_reject;

  // A quad keeps its four pixels and takes the nearest of them for its depth test
  always_comb begin
    if (quad) begin
      result_mask = depth_reject[0] ? 4'b0000 : pixel_covered;
      culled      = {3'b000, depth_reject[0] && (pixel_covered != 4'b0000)};
    end else begin
      result_mask = survivors & ~depth_reject;
      culled      = depth_only;
    end
  end

  logic [3:0][VALUE_W-1:0]   s4_corners;
  logic [COORD_W-1:0]        s4_x;
  logic [COORD_W-1:0]        s4_y;
  logic [LEVEL_W-1:0]        s4_level;
  logic [3:0]                s4_mask;
  logic [DEPTH_W-1:0]        s4_bound;
  logic                      s4_bound_valid;
  logic [SLOT_W-1:0]         s4_slot;

  logic [3:0]                s4_culled;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      s4_culled    <= '0;
    end else begin
      result_valid <= s3_valid;
      s4_culled    <= s3_valid ? culled : '0;
    end
  end

  assign result_culls = 3'(s4_culled[0]) + 3'(s4_culled[1]) + 3'(s4_culled[2]) + 3'(s4_culled[3]);

  always_ff @(posedge clk) begin
    s4_corners     <= s3_corners;
    s4_x           <= s3_x;
    s4_y           <= s3_y;
    s4_level       <= s3_level;
    s4_mask        <= result_mask;
    s4_bound       <= bound_value;
    s4_bound_valid <= bound_in_use;
    s4_slot        <= s3_slot;
  end

  assign result.spare       = '0;
  assign result.slot        = s4_slot;
  assign result.bound_valid = s4_bound_valid;
  assign result.bound       = s4_bound;
  assign result.mask        = s4_mask;
  assign result.level       = s4_level;
  assign result.y           = s4_y;
  assign result.x           = s4_x;
  assign result.corners     = s4_corners;

  // LOOP CONTENTS
  always_comb begin
    loop_walks = '0;
    for (int s = 0; s < TRIS_PER_EVAL; s++) begin
      loop_walks[s] = (s1_valid && s1_level != LEVEL_W'(1) && s1_slot == SLOT_W'(s))
                   || (s2_valid && s2_level != LEVEL_W'(1) && s2_slot == SLOT_W'(s))
                   || (s3_valid && s3_level != LEVEL_W'(1) && s3_slot == SLOT_W'(s));
    end
  end

  assign loop_quads = 3'(s1_valid && s1_level == LEVEL_W'(1))
                    + 3'(s2_valid && s2_level == LEVEL_W'(1))
                    + 3'(s3_valid && s3_level == LEVEL_W'(1))
                    + 3'(result_valid && s4_level == LEVEL_W'(1));

endmodule
