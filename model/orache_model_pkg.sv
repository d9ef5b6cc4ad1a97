`timescale 1ns / 1ps

package orache_model_pkg;

  localparam int     FLOW_WINDOW   = 10;        // core_clk cycles before an update counts as settled
  localparam int     NO_DEPTH      = 'h10000;
  localparam int     RESET_LATENCY = 3;         // synchronizer plus the output register
  localparam longint NEVER         = 64'h7fff_ffff_ffff_ffff;
  localparam int     NO_ERA        = -1;        // update word carries no clear period

  // CORE CONFIGURATION COPY
  typedef struct {
    int engine;
    int vx0;
    int vx1;
    int vy0;
    int vy1;
    int clear_value;
  } core_setup_t;

  typedef struct {
    longint cycle;
    int     region;
    int     depth;
  } update_record_t;

  typedef struct {
    int tag;
    bit epoch;
  } marker_t;

  function automatic core_setup_t reset_setup();
    core_setup_t setup;
    setup.engine      = 0;
    setup.vx0         = 0;
    setup.vx1         = 3839;
    setup.vy0         = 0;
    setup.vy1         = 2159;
    setup.clear_value = 'hffff;
    return setup;
  endfunction

  // The last column and row are clamped when the copy is loaded
  function automatic core_setup_t setup_from_registers(int engine, int viewport_x, int viewport_y,
                                                        int clear_value);
    core_setup_t setup;
    setup.engine      = engine & 7;
    setup.vx0         = viewport_x & 'hfff;
    setup.vx1         = (viewport_x >> 16) & 'hfff;
    setup.vy0         = viewport_y & 'hfff;
    setup.vy1         = (viewport_y >> 16) & 'hfff;
    setup.clear_value = clear_value & 'hffff;
    if (setup.vx1 > 3839) setup.vx1 = 3839;
    if (setup.vy1 > 2159) setup.vy1 = 2159;
    return setup;
  endfunction

  function automatic string setup_text(core_setup_t setup);
    return $sformatf("engine %0d viewport x %0d..%0d y %0d..%0d clear 0x%04h", setup.engine,
                     setup.vx0, setup.vx1, setup.vy0, setup.vy1, setup.clear_value);
  endfunction

  // PIXEL RULES
  function automatic int depth16(int z);
    if (z < 0) return 0;
    return (z >> 16) & 'hffff;
  endfunction

  function automatic bit owned(int engine, int x, int y);
    return (((x >> 4) & 3) == (engine & 3)) && (((y >> 4) & 1) == ((engine >> 2) & 1));
  endfunction

  function automatic bit in_viewport(core_setup_t setup, int x, int y);
    return x >= setup.vx0 && x <= setup.vx1 && y >= setup.vy0 && y <= setup.vy1;
  endfunction

  function automatic int block_key(int lbx, int lby);
    return lby * 64 + lbx;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // A plane fits 32 bits over a rectangle when some c' = c mod 2^32 keeps all four
  // corners in range; the value at the first corner then is the wrapped one.
  function automatic bit plane_fits(longint a, longint b, longint c, int x0, int y0, int x1, int y1);
    longint first;
    first = longint'(int'(a * x0 + b * y0 + c));
    for (int corner = 0; corner < 4; corner++) begin
      longint value;
      value = first + a * ((corner & 1) ? (x1 - x0) : 0) + b * ((corner & 2) ? (y1 - y0) : 0);
      if (value > 64'sh7fff_ffff || value < -64'sh8000_0000) return 0;
    end
    return 1;
  endfunction

  // Depth window of a box as sent: 4 sides around its first corner, inside 0 to 4096
  function automatic void depth_window(int x0, int y0, int x1, int y1, output int wx0, output int wy0,
                                       output int wx1, output int wy1);
    int side;
    side = max_int(x1 - x0 + 1, y1 - y0 + 1);
    if (side < 1) side = 1;
    wx0 = max_int(x0 - 4 * side, 0);
    wy0 = max_int(y0 - 4 * side, 0);
    wx1 = min_int(x0 + 4 * side, 4096);
    wy1 = min_int(y0 + 4 * side, 4096);
  endfunction

  function automatic bit depth_fits_window(longint za, longint zb, longint zc, int x0, int y0, int x1, int y1);
    int wx0;
    int wy0;
    int wx1;
    int wy1;
    depth_window(x0, y0, x1, y1, wx0, wy0, wx1, wy1);
    return plane_fits(za, zb, zc, wx0, wy0, wx1, wy1);
  endfunction

  // UPDATE HISTORY OF ONE CLEAR PERIOD
  class block_history;
    update_record_t updates[$];
  endclass

  class era_record;
    int           clear_value;
    int           number;
    block_history blocks[int];

    function new(int clear_value, int number);
      this.clear_value = clear_value;
      this.number      = number;
    endfunction

    function void add(int key, longint cycle, int region, int depth);
      update_record_t record;
      if (!blocks.exists(key)) blocks[key] = new();
      record.cycle  = cycle;
      record.region = region;
      record.depth  = depth;
      blocks[key].updates.push_back(record);
    endfunction

    function int newest(int key, int region);
      int value;
      value = clear_value;
      if (blocks.exists(key)) begin
        block_history history;
        history = blocks[key];
        foreach (history.updates[i]) begin
          if (history.updates[i].region == region) value = history.updates[i].depth;
        end
      end
      return value;
    endfunction

    // Flow(B, t): largest over regions of the settled value and the recent updates
    function int flow_at(int key, longint t);
      int settled[16];
      int recent[16];
      int flow;
      for (int r = 0; r < 16; r++) begin
        settled[r] = clear_value;
        recent[r]  = NO_DEPTH;
      end
      if (blocks.exists(key)) begin
        block_history history;
        history = blocks[key];
        foreach (history.updates[i]) begin
          update_record_t record;
          record = history.updates[i];
          if (record.cycle > t) break;
          if (t - record.cycle >= FLOW_WINDOW) settled[record.region] = record.depth;
          else recent[record.region] = min_int(recent[record.region], record.depth);
        end
      end
      flow = 0;
      for (int r = 0; r < 16; r++) flow = max_int(flow, min_int(settled[r], recent[r]));
      return flow;
    endfunction

    // Smallest Flow over [start, finish]; Flow only changes at t_update and t_update + window
    function int min_flow(int key, longint start, longint finish);
      int           result;
      block_history history;
      result = flow_at(key, start);
      if (!blocks.exists(key)) return result;
      history = blocks[key];
      foreach (history.updates[i]) begin
        longint change;
        change = history.updates[i].cycle;
        if (change > start && change <= finish) result = min_int(result, flow_at(key, change));
        change = change + FLOW_WINDOW;
        if (change > start && change <= finish) result = min_int(result, flow_at(key, change));
      end
      return result;
    endfunction
  endclass

  // ONE TRIANGLE AS SENT
  class triangle_record;
    int          id;
    int          a[4];      // planes 0 to 2 are the edges, plane 3 the depth
    int          b[4];
    int          c[4];
    int          x0;        // box after clamping to the viewport
    int          y0;
    int          x1;
    int          y1;
    int          sent_x0;   // box as sent
    int          sent_y0;
    int          sent_x1;
    int          sent_y1;
    int          level;     // root level
    bit [3:0]    mask;      // root children the walk visits
    int          area_x0;   // root children clipped to the viewport
    int          area_y0;
    int          area_x1;
    int          area_y1;
    bit          dropped;
    bit          intake_drop;   // empty box, or no root child holds an owned block
    bit          exact;     // edges fit 32 bits over the target and depth over its window
    core_setup_t setup;
    bit          epoch;
    era_record   era;
    longint      take_cycle;
    longint      last_stamp_cycle;
    longint      abort_cycle;
    bit          aborted;
    bit          checked;
    int          port;
    int          stamp_count;
    bit [3:0]    received[int];
    bit          lone;      // walked with no other triangle in flight and no recent update

    function new(bit [447:0] word, core_setup_t setup, bit epoch, era_record era, longint cycle);
      for (int p = 0; p < 4; p++) begin
        a[p] = int'(word[96*p +: 32]);
        b[p] = int'(word[96*p + 32 +: 32]);
        c[p] = int'(word[96*p + 64 +: 32]);
      end
      id               = int'(word[447:432]);
      sent_x0          = int'(word[395:384]);
      sent_y0          = int'(word[407:396]);
      sent_x1          = int'(word[419:408]);
      sent_y1          = int'(word[431:420]);
      x0               = max_int(sent_x0, setup.vx0);
      y0               = max_int(sent_y0, setup.vy0);
      x1               = min_int(sent_x1, setup.vx1);
      y1               = min_int(sent_y1, setup.vy1);
      dropped          = (x0 > x1) || (y0 > y1);
      this.setup       = setup;
      set_walk_area();
      this.epoch       = epoch;
      this.era         = era;
      take_cycle       = cycle;
      last_stamp_cycle = -1;
      abort_cycle      = NEVER;
      aborted          = 0;
      checked          = 0;
      port             = -1;
      stamp_count      = 0;
      lone             = 0;
      exact            = 1;
      for (int p = 0; p < 3; p++) begin
        for (int corner = 0; corner < 4; corner++) begin
          longint value;
          value = longint'(a[p]) * ((corner & 1) ? 4096 : 0) + longint'(b[p]) * ((corner & 2) ? 4096 : 0)
                + longint'(c[p]);
          if (value > 64'sh7fff_ffff || value < -64'sh8000_0000) exact = 0;
        end
      end
      if (!depth_fits_window(a[3], b[3], c[3], sent_x0, sent_y0, sent_x1, sent_y1)) exact = 0;
    endfunction

    // Root level, the children the walk visits and the pixels they span inside the viewport
    function void set_walk_area();
      int root;
      int origin_x;
      int origin_y;
      root        = dropped ? 1 : root_level();
      level       = root;
      mask        = dropped ? 4'b0000 : root_mask();
      intake_drop = dropped || mask == 0;
      origin_x    = x0 & ~((1 << root) - 1);
      origin_y    = y0 & ~((1 << root) - 1);
      area_x0     = max_int(origin_x, setup.vx0);
      area_y0     = max_int(origin_y, setup.vy0);
      area_x1     = min_int(origin_x + (2 << root) - 1, setup.vx1);
      area_y1     = min_int(origin_y + (2 << root) - 1, setup.vy1);
    endfunction

    // A pixel in a root child that the walk visits; the box itself clips nothing
    function bit in_walk(int x, int y);
      int origin_x;
      int origin_y;
      int k;
      if (intake_drop) return 0;
      origin_x = x0 & ~((1 << level) - 1);
      origin_y = y0 & ~((1 << level) - 1);
      if (x < origin_x || y < origin_y || x >= origin_x + (2 << level) || y >= origin_y + (2 << level)) return 0;
      k = ((x - origin_x) >> level) + 2 * ((y - origin_y) >> level);
      return mask[k];
    endfunction

    // Root level and child mask of the intake
    function int root_level();
      int size_level;
      int side;
      side  = max_int(x1 - x0 + 1, y1 - y0 + 1);
      size_level = 1;
      while ((1 << size_level) < side) size_level++;
      return size_level;
    endfunction

    function bit [3:0] root_mask();
      bit [3:0] children;
      int       root;
      int       origin_x;
      int       origin_y;
      int       engine;
      engine   = setup.engine;
      root     = root_level();
      origin_x = x0 & ~((1 << root) - 1);
      origin_y = y0 & ~((1 << root) - 1);
      children = '0;
      for (int k = 0; k < 4; k++) begin
        int child_x;
        int child_y;
        child_x = origin_x + (k & 1) * (1 << root);
        child_y = origin_y + (k >> 1) * (1 << root);
        if (child_x > x1 || child_y > y1) continue;
        if (root >= 6) children[k] = 1;
        if (root == 5 && ((child_x >> 5) & 1) == ((engine >> 1) & 1)) children[k] = 1;
        if (root <= 4 && owned(engine, child_x, child_y)) children[k] = 1;
      end
      return children;
    endfunction

    function bit root_mask_nonempty();
      return root_mask() != 0;
    endfunction

    // TRAVERSAL WITHOUT DEPTH TEST
    // A quadrant of level q at (x, y) with side h, tested on its corner grid points
    function bit quadrant_kept(int q, int x, int y, int h);
      int engine;
      engine = setup.engine;
      for (int p = 0; p < 3; p++) begin
        if (plane(p, x, y) < 0 && plane(p, x + h, y) < 0 && plane(p, x, y + h) < 0 && plane(p, x + h, y + h) < 0)
          return 0;
      end
      if (x > setup.vx1 || x + h - 1 < setup.vx0 || y > setup.vy1 || y + h - 1 < setup.vy0) return 0;
      if (q == 5 && ((x >> 5) & 1) != ((engine >> 1) & 1)) return 0;
      if (q <= 4 && !owned(engine, x, y)) return 0;
      return 1;
    endfunction

    // Evaluations of one child of level c at (x, y) and of everything pushed below it,
    // counting children of level `lowest` and up
    function longint child_evaluations(int c, int x, int y, int lowest);
      longint count;
      int     h;
      count = (c >= lowest) ? 1 : 0;
      if (c == 1) return count;
      h = 1 << (c - 1);
      for (int k = 0; k < 4; k++) begin
        int qx0;
        int qy0;
        qx0 = x + (k & 1) * h;
        qy0 = y + (k >> 1) * h;
        if (quadrant_kept(c - 1, qx0, qy0, h)) count += child_evaluations(c - 1, qx0, qy0, lowest);
      end
      return count;
    endfunction

    // Child tiles evaluated for the whole walk when the depth test rejects nothing
    function longint evaluations(int lowest = 1);
      longint count;
      if (intake_drop) return 0;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if (mask[k])
          count += child_evaluations(level, (x0 & ~((1 << level) - 1)) + (k & 1) * (1 << level),
                                     (y0 & ~((1 << level) - 1)) + (k >> 1) * (1 << level), lowest);
      end
      return count;
    endfunction

    function int plane(int p, int x, int y);
      return a[p] * x + b[p] * y + c[p];
    endfunction

    function longint plane_exact(int p, int x, int y);
      return longint'(a[p]) * x + longint'(b[p]) * y + longint'(c[p]);
    endfunction

    function bit covered(int x, int y);
      if (plane(0, x, y) < 0 || plane(1, x, y) < 0 || plane(2, x, y) < 0) return 0;
      if (!in_viewport(setup, x, y)) return 0;
      if (!in_walk(x, y)) return 0;
      return owned(setup.engine, x, y);
    endfunction

    // Inside the depth window the wrapped value is the true depth
    function int depth_at(int x, int y);
      return plane(3, x, y);
    endfunction

    function bit [3:0] quad_coverage(int qx, int qy);
      bit [3:0] coverage;
      for (int k = 0; k < 4; k++) coverage[k] = covered(2 * qx + (k & 1), 2 * qy + (k >> 1));
      return coverage;
    endfunction

    function int quad_nearest(int qx, int qy);
      int nearest;
      nearest = NO_DEPTH;
      for (int k = 0; k < 4; k++) nearest = min_int(nearest, depth16(depth_at(2 * qx + (k & 1), 2 * qy + (k >> 1))));
      return nearest;
    endfunction

    function string text();
      string suffix;
      suffix = "";
      if (dropped) suffix = " (dropped)";
      return $sformatf("triangle id 0x%04h taken at cycle %0d, box x %0d..%0d y %0d..%0d%s", id, take_cycle,
                       x0, x1, y0, y1, suffix);
    endfunction
  endclass

  // SCOREBOARD
  class orache_model;
    core_setup_t    setup;
    bit             epoch;
    era_record      era;
    int             era_count;

    bit             command_pending;
    longint         command_switch_cycle;
    core_setup_t    command_setup;
    int             command_flips;
    int             command_clear_value;   // depth the command's clear writes

    // MARKERS
    marker_t        markers_expected[2][$];   // formed by the engine, not yet seen on the port
    int             next_tag;
    bit             marker_out[2];            // seen on the stamp port, not yet returned
    int             marker_out_tag[2];
    bit             marker_seen[2];           // a marker has left this port since the reset
    bit             port_epoch[2];            // epoch of that marker
    bit             reset_wait;               // updates dropped until both tag-0 markers return
    bit             reset_returned[2];
    longint         markers_checked;
    longint         returns_taken;

    longint         reset_cycle;
    triangle_record triangles[int];
    triangle_record open_triangles[$];

    longint         tri_count;
    longint         drop_count;
    longint         stamp_count;
    longint         update_count;
    longint         stale_count;
    bit             update_counts_exact;

    int             errors;
    int             error_limit;
    longint         must_send_quads;
    longint         checked_triangles;
    int             partial_triangles;
    int             quad_budget;     // candidate quads examined per triangle
    longint         stamps_seen[2];

    // Block maxima known exactly: all 16 regions reported since the block entered the cache
    int             exact_max[int];
    bit             lone_walks;      // the bench offers one triangle at a time with no update in flight
    longint         behind_quads;    // quads checked to be left out
    longint         checked_evaluations;

    function new();
      error_limit = 30;
      quad_budget = 40000;
      era_count   = 0;
      reset_cycle = -100;
      core_reset(-100);
      stamps_seen[0] = 0;
      stamps_seen[1] = 0;
      lone_walks     = 0;
      markers_checked = 0;
      returns_taken   = 0;
      behind_quads   = 0;
      checked_evaluations = 0;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR at %0.3f ns, %s", $realtime, message);
      if (errors == error_limit) $display("ERROR further messages suppressed");
    endfunction

    function void core_reset(longint cycle);
      foreach (open_triangles[i]) begin
        open_triangles[i].aborted     = 1;
        open_triangles[i].abort_cycle = cycle;
      end
      open_triangles.delete();
      setup               = reset_setup();
      epoch               = 0;
      era_count++;
      era                 = new(setup.clear_value, era_count);
      command_pending     = 0;
      reset_cycle         = cycle;
      tri_count           = 0;
      drop_count          = 0;
      stamp_count         = 0;
      update_count        = 0;
      stale_count         = 0;
      update_counts_exact = 1;
      exact_max.delete();
      next_tag            = 1;
      reset_wait          = 1;
      for (int p = 0; p < 2; p++) begin
        marker_t first;
        first.tag   = 0;
        first.epoch = 0;
        markers_expected[p].delete();
        markers_expected[p].push_back(first);
        marker_out[p]     = 0;
        marker_out_tag[p] = 0;
        marker_seen[p]    = 0;
        port_epoch[p]     = 0;
        reset_returned[p] = 0;
      end
    endfunction

    // COMMANDS
    // An engine change clears at 0xFFFF; with CLEAR in the same write it is one clear at the clear value.
    // A CLEAR without APPLY still writes the clear value copied at its own CONTROL write.
    function void command_written(longint cycle, bit apply, bit clear, core_setup_t registers);
      if (command_pending) apply_command();
      command_pending      = 1;
      command_switch_cycle = cycle + 2;
      command_setup        = apply ? registers : setup;
      command_flips        = (clear || (apply && registers.engine != setup.engine)) ? 1 : 0;
      command_clear_value  = clear ? registers.clear_value : 'hffff;
      if (command_flips > 0) begin
        for (int p = 0; p < 2; p++) begin
          marker_t marker;
          marker.tag   = next_tag;
          marker.epoch = !epoch;
          markers_expected[p].push_back(marker);
        end
        next_tag = (next_tag == 3) ? 1 : next_tag + 1;
      end
    endfunction

    function void apply_command();
      setup = command_setup;
      if (command_flips > 0) begin
        epoch = !epoch;
        exact_max.delete();
        era_count++;
        era = new(command_clear_value, era_count);
      end
      command_pending = 0;
    endfunction

    function void command_done();
      if (command_pending) apply_command();
    endfunction

    function bit clear_expected();
      return command_pending && command_flips > 0;
    endfunction

    // TRIANGLE TAKEN
    function void triangle_taken(bit [447:0] word, longint cycle);
      triangle_record record;
      if (command_pending && cycle > command_switch_cycle) apply_command();
      record = new(word, setup, epoch, era, cycle);
      record.lone = lone_walks;
      if (triangles.exists(record.id) && !triangles[record.id].aborted && !triangles[record.id].checked)
        error($sformatf("bench reused ID 0x%04h while it was in flight", record.id));
      triangles[record.id] = record;
      if (cycle <= reset_cycle + RESET_LATENCY) begin
        record.aborted     = 1;
        record.abort_cycle = reset_cycle;
        return;
      end
      tri_count++;
      if (record.intake_drop) drop_count++;
      open_triangles.push_back(record);
    endfunction

    // MARKER RETURNED ON THE UPDATE PORT
    function void marker_returned(bit [63:0] word, longint cycle);
      int port;
      int tag;
      port = int'(word[37]);
      tag  = int'(word[36:35]);
      returns_taken++;
      if (cycle <= reset_cycle + RESET_LATENCY) return;
      if (reset_wait && tag == 0) begin
        reset_returned[port] = 1;
        if (reset_returned[0] && reset_returned[1]) reset_wait = 0;
      end
      if (marker_out[port] && marker_out_tag[port] == tag) marker_out[port] = 0;
    endfunction

    // UPDATE TAKEN
    // `formed_era` is the clear period the bench formed the update in, or NO_ERA
    function void update_taken(bit [63:0] word, longint cycle, int formed_era = NO_ERA);
      int lbx;
      int lby;
      int region;
      int depth;
      bit update_epoch;
      int key;
      lbx          = int'(word[5:0]);
      lby          = int'(word[12:6]);
      region       = int'(word[16:13]);
      depth        = int'(word[32:17]);
      update_epoch = word[33];
      key          = block_key(lbx, lby);
      if (word[34]) begin
        marker_returned(word, cycle);
        return;
      end
      if (cycle <= reset_cycle + RESET_LATENCY) return;
      if (reset_wait) begin
        stale_count++;
        return;
      end
      if (lbx > 59 || lby > 67) begin
        update_counts_exact = 0;
        return;
      end
      if (update_epoch != epoch) begin
        stale_count++;
        return;
      end

      // Around a clear an update may be folded or dropped, so keep only its lowering effect
      if (clear_expected()) begin
        update_counts_exact = 0;
        era.add(key, cycle, region, min_int(depth, era.newest(key, region)));
        return;
      end
      update_count++;

      // With markers returned in order, no update of an older clear period can match the epoch
      if (formed_era != NO_ERA && formed_era != era.number) begin
        error($sformatf("cycle %0d: update of block (%0d,%0d) region %0d depth 0x%04h formed in clear period %0d taken as current in period %0d: the epoch returned to %0d before the markers came back",
                        cycle, lbx, lby, region, depth, formed_era, era.number, epoch));
        return;
      end
      era.add(key, cycle, region, depth);
    endfunction

    // STAMP RECEIVED
    function void stamp_received(int port, bit [63:0] word, longint cycle);
      int             qx;
      int             qy;
      bit [3:0]       coverage;
      int             id;
      bit             stamp_epoch;
      int             key;
      triangle_record record;
      bit [3:0]       expected;
      string          where;
      qx          = int'(word[10:0]);
      qy          = int'(word[21:11]);
      coverage    = word[25:22];
      id          = int'(word[41:26]);
      stamp_epoch = word[42];
      key         = qy * 2048 + qx;
      where       = $sformatf("stamp port %0d cycle %0d quad (%0d,%0d) pixel (%0d,%0d) coverage %b id 0x%04h epoch %0d",
                              port, cycle, qx, qy, 2 * qx, 2 * qy, coverage, id, stamp_epoch);
      if (word[43]) begin
        marker_received(port, word, cycle);
        return;
      end
      stamps_seen[port]++;
      if (cycle > reset_cycle + RESET_LATENCY) stamp_count++;

      if (word[63:44] != 0) error($sformatf("%s: upper bits 0x%05h not zero", where, word[63:44]));
      if (marker_seen[port] && stamp_epoch != port_epoch[port] && cycle > reset_cycle + RESET_LATENCY)
        error($sformatf("%s: the last marker on this port had epoch %0d", where, port_epoch[port]));
      if (!triangles.exists(id)) begin
        error($sformatf("%s: no triangle with this ID was taken", where));
        return;
      end
      record = triangles[id];
      if (record.aborted && cycle > record.abort_cycle + RESET_LATENCY) begin
        error($sformatf("%s: triangle was dropped by the core reset at cycle %0d", where, record.abort_cycle));
        return;
      end
      if (record.intake_drop)
        error($sformatf("%s: the intake drops %s, so it has no stamps", where, record.text()));
      if (stamp_epoch != record.epoch)
        error($sformatf("%s: epoch should be %0d (%s)", where, record.epoch, record.text()));
      if (record.port < 0) record.port = port;
      else if (record.port != port)
        error($sformatf("%s: earlier stamps of this triangle left on port %0d", where, record.port));
      if (record.received.exists(key))
        error($sformatf("%s: quad already sent for %s", where, record.text()));
      if (!owned(record.setup.engine, 2 * qx, 2 * qy))
        error($sformatf("%s: block (%0d,%0d) not owned by engine %0d", where, qx >> 3, qy >> 3,
                        record.setup.engine));
      if (coverage == 0) error($sformatf("%s: empty coverage", where));
      for (int k = 0; k < 4; k++) begin
        if (coverage[k] && !in_viewport(record.setup, 2 * qx + (k & 1), 2 * qy + (k >> 1)))
          error($sformatf("%s: pixel %0d outside the viewport (%s)", where, k, setup_text(record.setup)));
      end
      if (record.exact) begin
        expected = record.quad_coverage(qx, qy);
        if (expected != coverage)
          error($sformatf("%s: expected coverage %b for %s", where, expected, record.text()));
      end
      if (record.lone && record.exact) begin
        int block;
        block = block_key(qx >> 5, qy >> 4);
        if (exact_max.exists(block) && record.quad_nearest(qx, qy) > exact_max[block])
          error($sformatf("%s: nearest depth 0x%04h is behind the known block maximum 0x%04h, for %s",
                          where, record.quad_nearest(qx, qy), exact_max[block], record.text()));
      end
      record.received[key] = coverage;
      record.last_stamp_cycle = cycle;
      record.stamp_count++;
    endfunction

    // MARKER ON A STAMP PORT
    function void marker_received(int port, bit [63:0] word, longint cycle);
      marker_t expected;
      string   where;
      where = $sformatf("stamp port %0d cycle %0d marker word 0x%016h", port, cycle, word);
      if (cycle <= reset_cycle + RESET_LATENCY) return;
      markers_checked++;
      if (word[63:46] != 0 || word[41:0] != 0) error($sformatf("%s: bits other than epoch, marker and tag set", where));
      if (markers_expected[port].size() == 0) begin
        error($sformatf("%s: no marker due on this port (one per port at each epoch flip and initialization)", where));
      end else begin
        expected = markers_expected[port].pop_front();
        if (int'(word[45:44]) != expected.tag || word[42] != expected.epoch)
          error($sformatf("%s: tag %0d epoch %0d, expected tag %0d epoch %0d", where, word[45:44], word[42],
                          expected.tag, expected.epoch));
      end
      if (marker_out[port]) error($sformatf("%s: the previous marker on this port has not returned", where));
      marker_seen[port]    = 1;
      port_epoch[port]     = word[42];
      marker_out[port]     = 1;
      marker_out_tag[port] = int'(word[45:44]);
    endfunction

    // MUST-SEND CHECK
    // Every triangle taken before the drain point has finished by then, so the
    // window of its walk lies inside [take, finish].
    function void checkpoint(longint finish);
      triangle_record waiting[$];
      foreach (open_triangles[i]) begin
        if (open_triangles[i].take_cycle < finish) begin
          check_triangle(open_triangles[i], finish);
          open_triangles[i].checked = 1;
          checked_triangles++;
        end else begin
          waiting.push_back(open_triangles[i]);
        end
      end
      open_triangles = waiting;
    endfunction

    function void check_triangle(triangle_record record, longint finish);
      int engine;
      int examined;
      int missing;
      if (record.intake_drop || !record.exact) return;
      engine   = record.setup.engine;
      examined = 0;
      missing  = 0;
      for (int by = record.area_y0 >> 4; by <= record.area_y1 >> 4; by++) begin
        if ((by & 1) != ((engine >> 2) & 1)) continue;
        for (int bx = record.area_x0 >> 4; bx <= record.area_x1 >> 4; bx++) begin
          int     px0;
          int     px1;
          int     py0;
          int     py1;
          bit     outside;
          int     z_min;
          int     threshold;
          if ((bx & 3) != (engine & 3)) continue;
          px0 = max_int(bx * 16, record.area_x0 & ~1);
          px1 = min_int(bx * 16 + 15, record.area_x1 | 1);
          py0 = max_int(by * 16, record.area_y0 & ~1);
          py1 = min_int(by * 16 + 15, record.area_y1 | 1);

          // Planes are linear, so the corners bound the block
          outside = 0;
          for (int p = 0; p < 3; p++) begin
            if (record.plane_exact(p, px0, py0) < 0 && record.plane_exact(p, px1, py0) < 0 &&
                record.plane_exact(p, px0, py1) < 0 && record.plane_exact(p, px1, py1) < 0) outside = 1;
          end
          if (outside) continue;
          z_min = min_int(min_int(record.depth_at(px0, py0), record.depth_at(px1, py0)),
                          min_int(record.depth_at(px0, py1), record.depth_at(px1, py1)));
          threshold = record.era.min_flow(block_key(bx >> 2, by >> 1), record.take_cycle, finish);
          if (depth16(z_min) > threshold) continue;

          if (examined >= quad_budget) begin
            partial_triangles++;
            return;
          end
          for (int qy = py0 >> 1; qy <= py1 >> 1; qy++) begin
            for (int qx = px0 >> 1; qx <= px1 >> 1; qx++) begin
              bit [3:0] coverage;
              int       nearest;
              examined++;
              coverage = record.quad_coverage(qx, qy);
              if (coverage == 0) continue;
              nearest = record.quad_nearest(qx, qy);
              if (nearest > threshold) continue;
              must_send_quads++;
              if (!record.received.exists(qy * 2048 + qx)) begin
                missing++;
                if (missing <= 4)
                  error($sformatf("missing quad (%0d,%0d) pixel (%0d,%0d) coverage %b nearest 0x%04h, block (%0d,%0d) Flow bound 0x%04h over cycles %0d..%0d, %s, %0d stamps received, last at cycle %0d",
                                  qx, qy, 2 * qx, 2 * qy, coverage, nearest, bx, by, threshold,
                                  record.take_cycle, finish, record.text(), record.stamp_count,
                                  record.last_stamp_cycle));
              end
            end
          end
        end
      end
      if (missing > 4) error($sformatf("%0d quads missing in all for %s", missing, record.text()));
    endfunction

    // Covered quads in blocks of known maximum that lie behind it
    function int behind_count(triangle_record record);
      int count;
      count = 0;
      if (!record.exact || record.intake_drop) return 0;
      for (int qy = record.area_y0 >> 1; qy <= record.area_y1 >> 1; qy++) begin
        for (int qx = record.area_x0 >> 1; qx <= record.area_x1 >> 1; qx++) begin
          int block;
          block = block_key(qx >> 5, qy >> 4);
          if (!exact_max.exists(block)) continue;
          if (record.quad_coverage(qx, qy) == 0) continue;
          if (record.quad_nearest(qx, qy) > exact_max[block]) count++;
        end
      end
      return count;
    endfunction

    // QUADS OF ONE TRIANGLE, FOR GENERATORS AND SUMMARIES
    function int covered_quads(triangle_record record);
      int count;
      count = 0;
      if (record.intake_drop) return 0;
      for (int qy = record.area_y0 >> 1; qy <= record.area_y1 >> 1; qy++)
        for (int qx = record.area_x0 >> 1; qx <= record.area_x1 >> 1; qx++)
          if (record.quad_coverage(qx, qy) != 0) count++;
      return count;
    endfunction
  endclass

endpackage
