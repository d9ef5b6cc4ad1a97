`timescale 1ns / 1ps

package orache_bench_pkg;
  import orache_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_ENGINE       = 12'h00c;
  localparam logic [11:0] REG_VIEWPORT_X   = 12'h010;
  localparam logic [11:0] REG_VIEWPORT_Y   = 12'h014;
  localparam logic [11:0] REG_CLEAR_VALUE  = 12'h018;
  localparam logic [11:0] REG_TRI_COUNT    = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h024;
  localparam logic [11:0] REG_EVAL_COUNT   = 12'h028;
  localparam logic [11:0] REG_STAMP_COUNT  = 12'h02c;
  localparam logic [11:0] REG_CULL_COUNT   = 12'h030;
  localparam logic [11:0] REG_UPDATE_COUNT = 12'h034;
  localparam logic [11:0] REG_STALE_COUNT  = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5241_5354;

  localparam int COMMAND_BUSY = 0;
  localparam int CONFIGURED   = 1;
  localparam int IDLE         = 2;
  localparam int CLEAR_BUSY   = 3;
  localparam int EPOCH        = 4;
  localparam int CORE_RESET   = 5;
  localparam int UPDATE_READY = 6;
  localparam int MARKERS_OUT  = 7;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_BLOCKED = 2;
  localparam int READY_SPARSE  = 3;

  localparam int INIT_CYCLES = 256;

  // Depth port of the bench's depth unit
  localparam int DEPTH_FLOWING = 0;
  localparam int DEPTH_HELD    = 1;   // nothing offered until released
  localparam int DEPTH_SLOW    = 2;   // long random holds

  // CLOCK GATE WATCH
  // The clock-gate bench binds a watch into every gate cell. Cycles count core_clk
  // edges as the bench's core_cycle names them.
  bit     gates_watched;
  bit     gates_window;
  longint gate_edges[string];
  longint gate_last_open[string];
  longint gate_open_in_window[string];

  // Instance path below the design, with the escapes of a flattened reading removed
  function automatic string gate_name(string path);
    string clean;
    int    start;
    int    finish;
    clean = "";
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] != "\\" && path[k] != " ") clean = {clean, path.substr(k, k)};
    end
    start  = 0;
    finish = clean.len();
    for (int k = 0; k + 4 <= clean.len(); k++) begin
      if (clean.substr(k, k + 3) == "dut.") begin
        start = k + 4;
        break;
      end
    end
    for (int k = start; k + 6 <= clean.len(); k++) begin
      if (clean.substr(k, k + 5) == ".u_icg") begin
        finish = k;
        break;
      end
    end
    return clean.substr(start, finish - 1);
  endfunction

  function automatic void gate_record(string name, longint cycle, logic enable);
    if (!gate_edges.exists(name)) begin
      gate_edges[name]          = 0;
      gate_last_open[name]      = -1;
      gate_open_in_window[name] = 0;
    end
    gate_edges[name]++;
    if (enable !== 1'b0) begin
      gate_last_open[name] = cycle;
      if (gates_window) gate_open_in_window[name]++;
    end
  endfunction

  class orache_bench;
    virtual orache_bench_if vif;
    real             period_ns;
    real             drive_skew_ns;
    orache_model     model;
    string           test_name;
    int              seed;
    longint unsigned random_state;
    longint          watchdog_limit;
    bit              run_finished;
    bit              drain_quiet;
    longint          idle_read_cycle;  // accept cycle of the STATUS read that ended the last drain
    bit              tainted[int];     // blocks left with a partial cache entry

    bit [447:0]      tri_queue[$];
    bit              tri_pause;
    int              tri_gap_percent;
    longint          tris_taken;
    bit [63:0]       depth_queue[$];
    int              depth_era[$];     // clear period each queued update was formed in
    int              offered_era;
    int              depth_mode;
    int              depth_hold;
    bit              depth_pinned;     // a directed test owns the depth port mode
    bit              returns_withheld; // marker returns go to held_returns
    bit [63:0]       held_returns[$];
    longint          updates_taken;
    longint          last_status_cycle;
    bit              watch_tri_valid;
    bit              feeding;
    int              taken_ids[$];     // most recent triangles taken, oldest first
    longint          tri_valid_gaps;
    longint          last_update_cycle;
    int              ready_mode[2];
    int              ready_hold[2];
    bit              ready_level[2];

    bit              checks_armed;
    bit              core_port_low;
    longint          core_fall_cycle;
    longint          core_rise_cycle;
    bit              cfg_port_low;
    longint          cfg_fall_cycle;
    longint          cfg_rise_cycle;
    bit              apply_since_reset;

    bit              axi_lock;
    bit              expect_command;   // the next CONTROL write starts a command
    int              shadow_engine;
    int              shadow_viewport_x;
    int              shadow_viewport_y;
    int              shadow_clear_value;

    int              id_counter;
    int              id_offset;
    int              block_level[int];

    bit              peak_armed;
    int              stamp_history[16];
    int              history_index;
    int              window_sum;
    int              peak_window;

    // PORT DRIVES FOR THE NEXT EDGE
    bit              next_tri_valid;
    bit [447:0]      next_tri_data;
    bit              next_depth_valid;
    bit [63:0]       next_depth_data;
    bit              next_stamp_ready[2];
    longint          last_stamp_cycle[2];
    longint          last_take_cycle;
    logic            last_valid[2];
    logic            last_ready[2];
    logic [63:0]     last_data[2];

    // AXI MONITOR
    // Tasks drive the AXI inputs a little after the edge and learn of transfers from here.
    longint      aw_events;
    longint      w_events;
    longint      b_events;
    longint      ar_events;
    longint      r_events;
    longint      aw_event_cycle;
    longint      w_event_cycle;
    longint      ar_event_cycle;
    longint      aw_event_cfg;
    longint      w_event_cfg;
    longint      ar_event_cfg;
    logic        ar_event_tri_ready;   // tri_ready just before the edge that took the read
    logic [1:0]  b_event_resp;
    logic [31:0] r_event_data;
    logic [1:0]  r_event_resp;
    bit aw_held;
    bit w_held;
    bit ar_held;
    bit last_bvalid;
    bit last_bready;
    bit last_rvalid;
    bit last_rready;
    logic [31:0] last_rdata;

    // ERRORS
    function void fail(string message);
      model.error($sformatf("cycle %0d: %s", vif.core_cycle, message));
    endfunction

    // RANDOM NUMBERS
    // A generator of our own keeps the stimulus the same in every simulator.
    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // RESET WINDOWS
    // Ready and valid outputs are low from the edge at which the synchronized reset asserts, the
    // second after the port falls, so no transfer happens from the third edge to the third after it rises.
    function bit core_outputs_in_reset(longint cycle);
      if (core_fall_cycle < 0) return 0;
      if (core_port_low) return cycle >= core_fall_cycle + 3;
      return cycle >= core_fall_cycle + 3 && cycle <= core_rise_cycle + 3;
    endfunction

    function bit core_reset_window(longint cycle);
      if (core_fall_cycle < 0) return 0;
      if (core_port_low) return cycle > core_fall_cycle;
      return cycle > core_fall_cycle && cycle <= core_rise_cycle + 3;
    endfunction

    function bit cfg_outputs_in_reset(longint cycle);
      if (cfg_fall_cycle < 0) return 0;
      if (cfg_port_low) return cycle >= cfg_fall_cycle + 3;
      return cycle >= cfg_fall_cycle + 3 && cycle <= cfg_rise_cycle + 3;
    endfunction

    function bit cfg_reset_window(longint cycle);
      if (cfg_fall_cycle < 0) return 0;
      if (cfg_port_low) return cycle > cfg_fall_cycle;
      return cycle > cfg_fall_cycle && cycle <= cfg_rise_cycle + 3;
    endfunction

    // WAITING
    task core_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task cfg_cycles(int count);
      repeat (count) @(posedge vif.cfg_clk);
    endtask

    // A short time after the edge, when every register has settled
    task step_cfg();
      @(posedge vif.cfg_clk);
      #(drive_skew_ns);
    endtask

    task step_core();
      @(posedge vif.core_clk);
      #(drive_skew_ns);
    endtask

    task abort_run(string message);
      fail(message);
      $display("state at cycle %0d: %0d triangles queued, offer %b, tri_ready %b, %0d taken; %0d updates queued, depth_ready %b; stamp valid %b%b ready %b%b, modes %0d %0d; %0d and %0d stamps",
               vif.core_cycle, tri_queue.size(), vif.tri_valid, vif.tri_ready, tris_taken, depth_queue.size(),
               vif.depth_ready, vif.stamp1_valid, vif.stamp0_valid, vif.stamp1_ready, vif.stamp0_ready,
               ready_mode[0], ready_mode[1], model.stamps_seen[0], model.stamps_seen[1]);
      $display("last stamps at cycles %0d and %0d, last triangle taken at cycle %0d", last_stamp_cycle[0],
               last_stamp_cycle[1], last_take_cycle);
      finish_run();
    endtask

    // AXI MASTER
    function void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case (address)
        REG_ENGINE:      shadow_engine      = ((shadow_engine & ~mask) | (data & mask)) & 32'h7;
        REG_VIEWPORT_X:  shadow_viewport_x  = ((shadow_viewport_x & ~mask) | (data & mask)) & 32'h0fff_0fff;
        REG_VIEWPORT_Y:  shadow_viewport_y  = ((shadow_viewport_y & ~mask) | (data & mask)) & 32'h0fff_0fff;
        REG_CLEAR_VALUE: shadow_clear_value = ((shadow_clear_value & ~mask) | (data & mask)) & 32'hffff;
        default: ;
      endcase
    endfunction

    function void shadow_reset();
      shadow_engine      = 0;
      shadow_viewport_x  = 32'h0eff_0000;
      shadow_viewport_y  = 32'h086f_0000;
      shadow_clear_value = 32'h0000_ffff;
    endfunction

    function int shadow_read(logic [11:0] address);
      case (address)
        REG_ID:          return ID_VALUE;
        REG_ENGINE:      return shadow_engine;
        REG_VIEWPORT_X:  return shadow_viewport_x;
        REG_VIEWPORT_Y:  return shadow_viewport_y;
        REG_CLEAR_VALUE: return shadow_clear_value;
        default:         return 0;
      endcase
    endfunction

    function core_setup_t shadow_setup();
      return setup_from_registers(shadow_engine, shadow_viewport_x, shadow_viewport_y, shadow_clear_value);
    endfunction

    task axi_acquire();
      while (axi_lock) @(posedge vif.cfg_clk);
      axi_lock = 1;
    endtask

    // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, output longint accept_cycle);
      bit     aw_started;
      bit     w_started;
      bit     aw_done;
      bit     w_done;
      int     gap;
      int     waited;
      longint aw_start;
      longint w_start;
      longint b_start;
      axi_acquire();
      aw_started   = 0;
      w_started    = 0;
      aw_done      = 0;
      w_done       = 0;
      waited       = 0;
      gap          = range(0, 3);
      accept_cycle = -1;
      step_cfg();
      aw_start = aw_events;
      w_start  = w_events;
      b_start  = b_events;
      if (order != 2) begin
        vif.axi_awvalid = 1'b1;
        vif.axi_awaddr  = address;
        vif.axi_awprot  = 3'(range(0, 7));
        aw_started  = 1;
      end
      if (order != 1) begin
        vif.axi_wvalid = 1'b1;
        vif.axi_wdata  = data;
        vif.axi_wstrb  = strobe;
        w_started  = 1;
      end
      while (!(aw_done && w_done)) begin
        step_cfg();
        waited++;
        if (waited > 2000) abort_run($sformatf("AXI write to 0x%03h not taken", address));
        if (aw_started && !aw_done && aw_events != aw_start) begin
          aw_done      = 1;
          accept_cycle = (accept_cycle > aw_event_cycle) ? accept_cycle : aw_event_cycle;
          vif.axi_awvalid  = 1'b0;
          vif.axi_awaddr   = '0;
        end
        if (w_started && !w_done && w_events != w_start) begin
          w_done       = 1;
          accept_cycle = (accept_cycle > w_event_cycle) ? accept_cycle : w_event_cycle;
          vif.axi_wvalid   = 1'b0;
          vif.axi_wdata    = '0;
          vif.axi_wstrb    = '0;
        end
        if (!w_started && aw_done) begin
          if (gap == 0) begin
            vif.axi_wvalid = 1'b1;
            vif.axi_wdata  = data;
            vif.axi_wstrb  = strobe;
            w_started  = 1;
          end else gap--;
        end
        if (!aw_started && w_done) begin
          if (gap == 0) begin
            vif.axi_awvalid = 1'b1;
            vif.axi_awaddr  = address;
            aw_started  = 1;
          end else gap--;
        end
      end
      shadow_write(address, data, strobe);

      // A command takes effect from the accepting edge, before B arrives
      if (address == REG_CONTROL && expect_command) begin
        model.command_written(accept_cycle, data[0], data[1], shadow_setup());
        if (data[0]) apply_since_reset = 1;
        expect_command = 0;
      end
      repeat (range(0, 2)) step_cfg();
      vif.axi_bready = 1'b1;
      waited = 0;
      while (b_events == b_start) begin
        step_cfg();
        waited++;
        if (waited > 2000) abort_run($sformatf("AXI write to 0x%03h got no response", address));
      end
      vif.axi_bready = 1'b0;
      if (b_event_resp !== 2'b00) fail($sformatf("write to 0x%03h answered %b", address, b_event_resp));
      axi_lock = 0;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output longint accept_cycle);
      int     waited;
      longint ar_start;
      longint r_start;
      axi_acquire();
      waited = 0;
      step_cfg();
      ar_start    = ar_events;
      r_start     = r_events;
      vif.axi_arvalid = 1'b1;
      vif.axi_araddr  = address;
      vif.axi_arprot  = 3'(range(0, 7));
      while (ar_events == ar_start) begin
        step_cfg();
        waited++;
        if (waited > 2000) abort_run($sformatf("AXI read of 0x%03h not taken", address));
      end
      accept_cycle = ar_event_cycle;
      vif.axi_arvalid  = 1'b0;
      vif.axi_araddr   = '0;
      repeat (range(0, 2)) step_cfg();
      vif.axi_rready = 1'b1;
      waited = 0;
      while (r_events == r_start) begin
        step_cfg();
        waited++;
        if (waited > 2000) abort_run($sformatf("AXI read of 0x%03h got no data", address));
      end
      vif.axi_rready = 1'b0;
      data = r_event_data;
      if (r_event_resp !== 2'b00) fail($sformatf("read of 0x%03h answered %b", address, r_event_resp));
      axi_lock = 0;
    endtask

    task write_register(logic [11:0] address, logic [31:0] data);
      longint accept_cycle;
      axi_write(address, data, 4'hf, range(0, 2), accept_cycle);
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data);
      longint accept_cycle;
      axi_read(address, data, accept_cycle);
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, string label);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, address, data, expected));
    endtask

    task read_status(output logic [31:0] status);
      axi_read(REG_STATUS, status, last_status_cycle);
    endtask

    task wait_status(int bit_index, bit value, int limit, string label);
      logic [31:0] status;
      int          polls;
      polls = 0;
      forever begin
        read_status(status);
        if (status[bit_index] === value) break;
        polls++;
        if (polls > limit) abort_run($sformatf("%s: STATUS bit %0d stayed %b (STATUS 0x%08h)", label, bit_index, !value, status));
      end
    endtask

    // COMMANDS
    task command(bit apply, bit clear);
      longint      accept_cycle;
      logic [31:0] status;
      expect_command = 1;
      axi_write(REG_CONTROL, {30'd0, clear, apply}, 4'hf, 0, accept_cycle);
      wait_status(COMMAND_BUSY, 1'b0, 20000, "command");
      model.command_done();
      read_status(status);
      if (apply_since_reset && status[CONFIGURED] !== 1'b1) fail($sformatf("CONFIGURED low after APPLY (STATUS 0x%08h)", status));
      if (status[EPOCH] !== model.epoch) fail($sformatf("STATUS.EPOCH %b after the command, expected %b", status[EPOCH], model.epoch));
      if (status[UPDATE_READY] !== 1'b1) wait_status(UPDATE_READY, 1'b1, 2000, "update ready");
    endtask

    task configure(int engine, int viewport_x, int viewport_y, int clear_value, bit clear);
      write_register(REG_ENGINE, engine);
      write_register(REG_VIEWPORT_X, viewport_x);
      write_register(REG_VIEWPORT_Y, viewport_y);
      write_register(REG_CLEAR_VALUE, clear_value);
      command(1'b1, clear);
      $display("configured at cycle %0d: %s, epoch %0d", vif.core_cycle, setup_text(model.setup), model.epoch);
    endtask

    task configure_full(int engine);
      configure(engine, 32'h0eff_0000, 32'h086f_0000, 32'hffff, 1'b0);
    endtask

    // RESETS
    task reset_both();
      vif.core_rst_n      = 1'b0;
      vif.cfg_rst_n       = 1'b0;
      core_port_low     = 1;
      cfg_port_low      = 1;
      core_fall_cycle   = (vif.core_cycle > 0) ? vif.core_cycle - 1 : 0;
      cfg_fall_cycle    = (vif.cfg_cycle > 0) ? vif.cfg_cycle - 1 : 0;
      apply_since_reset = 0;
      core_cycles(12);
      step_cfg();
      vif.core_rst_n      = 1'b1;
      vif.cfg_rst_n       = 1'b1;
      core_port_low   = 0;
      cfg_port_low    = 0;
      core_rise_cycle = vif.core_cycle - 1;
      cfg_rise_cycle  = vif.cfg_cycle - 1;
      model.core_reset(core_rise_cycle);
      shadow_reset();
      core_cycles(4);
      checks_armed = 1;
      wait_status(UPDATE_READY, 1'b1, 1000, "initialization");
      wait_updates_taken(2000);
      core_cycles(4);
    endtask

    task pulse_core_reset(int cycles);
      step_core();
      vif.core_rst_n        = 1'b0;
      core_port_low     = 1;
      core_fall_cycle   = vif.core_cycle - 1;
      apply_since_reset = 0;
      model.core_reset(core_fall_cycle);
      depth_unit_reset_check();
      repeat (cycles) step_core();
      vif.core_rst_n      = 1'b1;
      core_port_low   = 0;
      core_rise_cycle = vif.core_cycle - 1;
      $display("core reset from cycle %0d to %0d", core_fall_cycle, core_rise_cycle);
    endtask

    // A tag-0 marker still held when a second core reset ends would end the update wait
    // early, so the bench's depth unit is reset with the engine in that case only.
    function void depth_unit_reset_check();
      bit old_tag0;
      old_tag0 = 0;
      foreach (depth_queue[i]) if (depth_queue[i][34] && depth_queue[i][36:35] == 0) old_tag0 = 1;
      foreach (held_returns[i]) if (held_returns[i][36:35] == 0) old_tag0 = 1;
      if (old_tag0) begin
        $display("cycle %0d: depth unit reset with the engine, %0d words dropped", vif.core_cycle, depth_queue.size());
        depth_queue.delete();
        depth_era.delete();
        held_returns.delete();
      end
    endfunction

    // TRIANGLE BUILDING
    function longint floor_div(longint value, longint divisor);
      if (value >= 0) return value / divisor;
      return -((-value + divisor - 1) / divisor);
    endfunction

    function bit fits32(longint a, longint b, longint c);
      for (int corner = 0; corner < 4; corner++) begin
        longint value;
        value = a * ((corner & 1) ? 4096 : 0) + b * ((corner & 2) ? 4096 : 0) + c;
        if (value > 64'sh7fff_ffff || value < -64'sh8000_0000) return 0;
      end
      return 1;
    endfunction

    function int next_id();
      id_counter++;
      return (id_counter * 40503 + id_offset) & 16'hffff;
    endfunction

    // A nudge for three collinear vertices, and a small right angle when that is not enough
    function void spread_vertices(ref longint x[3], ref longint y[3], input int scale);
      if ((x[1] - x[0]) * (y[2] - y[0]) == (x[2] - x[0]) * (y[1] - y[0])) x[2] = x[2] + scale;
      if ((x[1] - x[0]) * (y[2] - y[0]) == (x[2] - x[0]) * (y[1] - y[0])) y[2] = y[2] + scale;
      if ((x[1] - x[0]) * (y[2] - y[0]) == (x[2] - x[0]) * (y[1] - y[0])) begin
        x[1] = x[0] + scale;
        y[1] = y[0];
        x[2] = x[0];
        y[2] = y[0] + scale;
      end
    endfunction

    // Vertices are in units of 1/scale pixel; the depth plane is per pixel
    function bit [447:0] build_triangle(longint ax, longint ay, longint bx, longint by, longint cx,
                                                  longint cy, int scale, longint za, longint zb, longint zc,
                                                  int pad);
      longint     vx[3];
      longint     vy[3];
      longint     area;
      longint     swap;
      longint     a[3];
      longint     b[3];
      longint     c[3];
      longint     box[4];
      bit [447:0] word;
      vx[0] = ax;
      vy[0] = ay;
      vx[1] = bx;
      vy[1] = by;
      vx[2] = cx;
      vy[2] = cy;
      area  = (vx[1] - vx[0]) * (vy[2] - vy[0]) - (vx[2] - vx[0]) * (vy[1] - vy[0]);
      if (area < 0) begin
        swap  = vx[1];
        vx[1] = vx[2];
        vx[2] = swap;
        swap  = vy[1];
        vy[1] = vy[2];
        vy[2] = swap;
      end
      if (area == 0) fail("bench built a triangle without area");
      for (int i = 0; i < 3; i++) begin
        int j;
        j    = (i + 1) % 3;
        a[i] = -(vy[j] - vy[i]) * scale;
        b[i] = (vx[j] - vx[i]) * scale;
        c[i] = (vy[j] - vy[i]) * vx[i] - (vx[j] - vx[i]) * vy[i];
        if (!fits32(a[i], b[i], c[i])) fail($sformatf("bench built edge %0d outside 32 bits", i));
      end
      box[0] = floor_div((vx[0] < vx[1]) ? ((vx[0] < vx[2]) ? vx[0] : vx[2]) : ((vx[1] < vx[2]) ? vx[1] : vx[2]), scale) - pad;
      box[1] = floor_div((vy[0] < vy[1]) ? ((vy[0] < vy[2]) ? vy[0] : vy[2]) : ((vy[1] < vy[2]) ? vy[1] : vy[2]), scale) - pad;
      box[2] = floor_div((vx[0] > vx[1]) ? ((vx[0] > vx[2]) ? vx[0] : vx[2]) : ((vx[1] > vx[2]) ? vx[1] : vx[2]), scale) + pad;
      box[3] = floor_div((vy[0] > vy[1]) ? ((vy[0] > vy[2]) ? vy[0] : vy[2]) : ((vy[1] > vy[2]) ? vy[1] : vy[2]), scale) + pad;
      for (int k = 0; k < 4; k++) begin
        if (box[k] < 0) box[k] = 0;
        if (box[k] > 4095) box[k] = 4095;
      end
      if (!depth_fits_window(za, zb, zc, int'(box[0]), int'(box[1]), int'(box[2]), int'(box[3])))
        fail("bench built a depth plane outside 32 bits over its depth window");
      word = '0;
      for (int i = 0; i < 3; i++) begin
        word[96*i +: 32]      = a[i][31:0];
        word[96*i + 32 +: 32] = b[i][31:0];
        word[96*i + 64 +: 32] = c[i][31:0];
      end
      word[319:288] = za[31:0];
      word[351:320] = zb[31:0];
      word[383:352] = zc[31:0];
      word[395:384] = box[0][11:0];
      word[407:396] = box[1][11:0];
      word[419:408] = box[2][11:0];
      word[431:420] = box[3][11:0];
      word[447:432] = 16'(next_id());
      return word;
    endfunction

    // Depth plane through depth16 value `depth` at (x, y), with slopes in z units per pixel
    function bit [447:0] triangle_at_depth(longint ax, longint ay, longint bx, longint by, longint cx,
                                                     longint cy, int scale, int depth, int center_x, int center_y,
                                                     longint slope_x, longint slope_y, int pad);
      longint zc;
      zc = (longint'(depth) <<< 16) + 32768 - slope_x * center_x - slope_y * center_y;
      return build_triangle(ax, ay, bx, by, cx, cy, scale, slope_x, slope_y, zc, pad);
    endfunction

    function int block_origin_x(int engine, int lbx);
      return 16 * (4 * lbx + (engine & 3));
    endfunction

    function int block_origin_y(int engine, int lby);
      return 16 * (2 * lby + ((engine >> 2) & 1));
    endfunction

    function int last_local_row(int engine);
      return ((engine >> 2) & 1) ? 66 : 67;
    endfunction

    // About 64 pixels inside one owned block
    function bit [447:0] small_triangle(int engine, int lbx, int lby, int depth);
      int     width;
      int     height;
      int     ox;
      int     oy;
      int     corner;
      longint x[4];
      longint y[4];
      width  = range(8, 13);
      height = range(8, 13);
      ox     = block_origin_x(engine, lbx) + range(0, 15 - width);
      oy     = block_origin_y(engine, lby) + range(0, 15 - height);
      x[0]   = 16 * ox + range(0, 6);
      y[0]   = 16 * oy + range(0, 6);
      x[1]   = 16 * (ox + width) - range(0, 6);
      y[1]   = 16 * oy + range(0, 6);
      x[2]   = 16 * ox + range(0, 6);
      y[2]   = 16 * (oy + height) - range(0, 6);
      x[3]   = 16 * (ox + width) - range(0, 6);
      y[3]   = 16 * (oy + height) - range(0, 6);
      corner = range(0, 3);
      return triangle_at_depth(x[corner], y[corner], x[corner ^ 1], y[corner ^ 1], x[corner ^ 2], y[corner ^ 2], 16,
                               depth, ox + width / 2, oy + height / 2, range(-2048, 2048), range(-2048, 2048), 0);
    endfunction

    // Near a block corner, so that it may touch up to four blocks of different engines
    function bit [447:0] straddling_triangle(int depth);
      int     center_x;
      int     center_y;
      int     size;
      longint x[3];
      longint y[3];
      center_x = 16 * range(1, 239) + range(-3, 3);
      center_y = 16 * range(1, 134) + range(-3, 3);
      size     = range(2, 40);
      for (int k = 0; k < 3; k++) begin
        x[k] = 16 * center_x + range(-16 * size, 16 * size);
        y[k] = 16 * center_y + range(-16 * size, 16 * size);
        if (x[k] < 0) x[k] = 0;
        if (y[k] < 0) y[k] = 0;
      end
      spread_vertices(x, y, 16);
      return triangle_at_depth(x[0], y[0], x[1], y[1], x[2], y[2], 16, depth, center_x, center_y,
                               range(-4096, 4096), range(-4096, 4096), range(0, 1) * range(0, 3));
    endfunction

    // Anywhere on the target, sides up to `size` pixels
    function bit [447:0] sized_triangle(int low, int high, int depth);
      int     size;
      int     ox;
      int     oy;
      int     scale;
      longint x[3];
      longint y[3];
      size  = range(low, high);
      scale = (size <= 300) ? 16 : 1;
      ox    = range(0, 3839 - size);
      oy    = range(0, 2159 - ((size < 2159) ? size : 2158));
      for (int k = 0; k < 3; k++) begin
        x[k] = scale * ox + range(0, scale * size);
        y[k] = scale * oy + range(0, scale * size);
      end
      // Make it a broad triangle most of the time
      if (chance(70)) begin
        x[0] = scale * ox + range(0, scale * size / 4);
        y[0] = scale * oy + range(0, scale * size / 4);
        x[1] = scale * (ox + size) - range(0, scale * size / 4);
        y[1] = scale * oy + range(0, scale * size / 2);
        x[2] = scale * ox + range(0, scale * size / 2);
        y[2] = scale * (oy + size) - range(0, scale * size / 4);
      end
      spread_vertices(x, y, scale);
      return triangle_at_depth(x[0], y[0], x[1], y[1], x[2], y[2], scale, depth, ox + size / 2, oy + size / 2,
                               range(-512, 512), range(-512, 512), 0);
    endfunction

    // A thin strip across the target
    function bit [447:0] sliver_triangle(int depth);
      longint x[3];
      longint y[3];
      x[0] = 4 * range(0, 200);
      y[0] = 4 * range(0, 200);
      x[1] = 4 * range(3600, 3839);
      y[1] = 4 * range(1900, 2159);
      x[2] = x[1] + range(2, 12);
      y[2] = y[1] - range(2, 12);
      if (chance(50)) begin
        x[0] = 4 * 3839 - x[0];
        x[1] = 4 * 3839 - x[1];
        x[2] = 4 * 3839 - x[2];
      end
      return triangle_at_depth(x[0], y[0], x[1], y[1], x[2], y[2], 4, depth, 1900, 1000, 0, range(-64, 64), 0);
    endfunction

    // Whole target; the depth plane rises from one target corner, so only that corner is near
    function bit [447:0] full_target_triangle(int corner_depth, longint slope);
      int     corner;
      longint za;
      longint zb;
      longint zc;
      corner = range(0, 3);
      za     = (corner & 1) ? -slope : slope;
      zb     = (corner & 2) ? -slope : slope;
      zc     = longint'(corner_depth) <<< 16;
      if (corner & 1) zc = zc + slope * 3839;
      if (corner & 2) zc = zc + slope * 2159;
      return build_triangle(0, 0, 8200, 0, 0, 8200, 1, za, zb, zc, 0);
    endfunction

    // Large box, half of it covered
    function bit [447:0] near_full_triangle(int corner_depth, longint slope);
      int x0;
      int y0;
      int x1;
      int y1;
      x0 = range(0, 60);
      y0 = range(0, 60);
      x1 = range(3700, 3839);
      y1 = range(2000, 2159);
      return build_triangle(x0, y0, x1, y0, x0, y1, 1, slope, slope, (longint'(corner_depth) <<< 16) - slope * (x0 + y0), 0);
    endfunction

    // Box outside the viewport or inverted, so the intake drops it
    function bit [447:0] empty_box_triangle();
      bit [447:0] word;
      word = sized_triangle(4, 20, 16'h1000);
      if (chance(50)) begin
        word[395:384] = 12'd200;
        word[419:408] = 12'd100;
      end else begin
        word[407:396] = 12'd2500;
        word[431:420] = 12'd2600;
      end
      return word;
    endfunction

    // Steep depth plane that keeps only the window rule, with zc given modulo 2^32
    function bit [447:0] steep_triangle(int depth);
      int         size;
      int         ox;
      int         oy;
      longint     x[3];
      longint     y[3];
      longint     za;
      longint     zb;
      longint     zc;
      bit [447:0] word;
      size = range(2, 48);
      ox   = range(0, 3839 - size);
      oy   = range(0, 2159 - size);
      for (int k = 0; k < 3; k++) begin
        x[k] = 16 * ox + range(0, 16 * size);
        y[k] = 16 * oy + range(0, 16 * size);
      end
      spread_vertices(x, y, 16);
      word = build_triangle(x[0], y[0], x[1], y[1], x[2], y[2], 16, 0, 0, 0, 0);
      za   = chance(50) ? range(16'h0100, 16'h8000) * 64'sd256 : -range(16'h0100, 16'h8000) * 64'sd256;
      zb   = range(-32768, 32768) * 64'sd256;
      steep_depth(word, depth, ox + size / 2, oy + size / 2, za, zb);
      return word;
    endfunction

    // Depth plane through `depth` at (x, y), halved until it fits the word's depth window
    function void steep_depth(ref bit [447:0] word, input int depth, input int x, input int y, input longint za,
                              input longint zb);
      longint zc;
      forever begin
        zc = (longint'(depth) <<< 16) + 32768 - za * x - zb * y;
        if (depth_fits_window(za, zb, zc, int'(word[395:384]), int'(word[407:396]), int'(word[419:408]),
                              int'(word[431:420]))) break;
        za = za / 2;
        zb = zb / 2;
      end
      word[319:288] = za[31:0];
      word[351:320] = zb[31:0];
      word[383:352] = zc[31:0];
    endfunction

    // Box a few pixels short of the coverage; the root children still decide what is sent
    function bit [447:0] short_box_triangle(int depth);
      bit [447:0] word;
      int         box[4];
      word   = sized_triangle(6, 70, depth);
      box[0] = int'(word[395:384]) + range(0, 4);
      box[1] = int'(word[407:396]) + range(0, 4);
      box[2] = int'(word[419:408]) - range(0, 4);
      box[3] = int'(word[431:420]) - range(0, 4);
      if (box[0] <= box[2]) begin
        word[395:384] = 12'(box[0]);
        word[419:408] = 12'(box[2]);
      end
      if (box[1] <= box[3]) begin
        word[407:396] = 12'(box[1]);
        word[431:420] = 12'(box[3]);
      end
      return word;
    endfunction

    // Plane values that break the 32-bit rule, in a small box
    function bit [447:0] wild_triangle();
      bit [447:0] word;
      int         x0;
      int         y0;
      for (int k = 0; k < 12; k++) word[32*k +: 32] = random32();
      x0 = range(0, 3800);
      y0 = range(0, 2120);
      word[395:384] = 12'(x0);
      word[407:396] = 12'(y0);
      word[419:408] = 12'(x0 + range(0, 30));
      word[431:420] = 12'(y0 + range(0, 30));
      word[447:432] = 16'(next_id());
      return word;
    endfunction

    // DEPTH UPDATES
    function bit [63:0] update_word(int lbx, int lby, int region, int depth, bit epoch);
      bit [63:0] word;
      word        = '0;
      word[5:0]   = 6'(lbx);
      word[12:6]  = 7'(lby);
      word[16:13] = 4'(region);
      word[32:17] = 16'(depth);
      word[33]    = epoch;
      return word;
    endfunction

    function void push_update(int lbx, int lby, int region, int depth, bit epoch);
      depth_queue.push_back(update_word(lbx, lby, region, depth, epoch));
      depth_era.push_back(model.era.number);
    endfunction

    // The depth unit returns a marker behind every update it queued before it
    function void return_marker(int port, bit [63:0] marker);
      bit [63:0] word;
      word        = '0;
      word[34]    = 1'b1;
      word[36:35] = marker[45:44];
      word[37]    = port[0];
      if (returns_withheld) begin
        held_returns.push_back(word);
      end else begin
        depth_queue.push_back(word);
        depth_era.push_back(NO_ERA);
      end
    endfunction

    function void release_returns();
      returns_withheld = 0;
      foreach (held_returns[i]) begin
        depth_queue.push_back(held_returns[i]);
        depth_era.push_back(NO_ERA);
      end
      held_returns.delete();
    endfunction

    function void set_depth_mode(int mode);
      depth_mode = mode;
      depth_hold = 0;
    endfunction

    // Updates for the regions a triangle's box touches, each a little nearer than the last
    function void updates_for_triangle(bit [447:0] word, int limit, int step);
      int engine;
      int regions_x[$];
      int regions_y[$];
      engine = model.setup.engine;
      for (int y = int'(word[407:396]) & ~3; y <= int'(word[431:420]); y += 4) begin
        for (int x = int'(word[395:384]) & ~3; x <= int'(word[419:408]); x += 4) begin
          if (!owned(engine, x, y) || x > 3839 || y > 2159) continue;
          regions_x.push_back(x);
          regions_y.push_back(y);
        end
      end

      // A random few of the touched regions, so that every region of a block gets reported
      for (int count = 0; count < limit && regions_x.size() > 0 && depth_queue.size() <= 48; count++) begin
        int pick;
        int x;
        int y;
        int key;
        pick = range(0, regions_x.size() - 1);
        x    = regions_x[pick];
        y    = regions_y[pick];
        regions_x.delete(pick);
        regions_y.delete(pick);
        key  = block_key(x >> 6, y >> 5);
        if (!block_level.exists(key)) block_level[key] = range(16'h6800, 16'h7fff);
        if (block_level[key] > 16'h1000) block_level[key] = block_level[key] - range(0, step);
        push_update(x >> 6, y >> 5, ((x >> 2) & 3) + 4 * ((y >> 2) & 3), block_level[key], model.epoch);
      end
    endfunction

    // Sixteen regions of one block
    function void fill_block(int lbx, int lby, int depth, bit epoch);
      for (int region = 0; region < 16; region++) push_update(lbx, lby, region, depth, epoch);
    endfunction

    // Two triangles over one owned block at one depth
    function void cover_block(int engine, int lbx, int lby, int depth);
      int x;
      int y;
      x = block_origin_x(engine, lbx);
      y = block_origin_y(engine, lby);
      tri_queue.push_back(triangle_at_depth(x, y, x + 15, y, x, y + 15, 1, depth, x, y, 0, 0, 0));
      tri_queue.push_back(triangle_at_depth(x + 15, y + 1, x + 15, y + 15, x + 1, y + 15, 1, depth, x, y, 0, 0, 0));
    endfunction

    // TRAFFIC
    task wait_queue_taken(int limit);
      int waited;
      waited = 0;
      while (tri_queue.size() > 0 || vif.tri_valid) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > limit) abort_run($sformatf("%0d triangles not taken after %0d cycles", tri_queue.size(), limit));
      end
    endtask

    task wait_updates_taken(int limit);
      int waited;
      waited = 0;
      if (depth_mode == DEPTH_HELD) abort_run("bench waits for updates while it holds its depth port");
      if (!depth_pinned) set_depth_mode(DEPTH_FLOWING);
      while (depth_queue.size() > 0 || vif.depth_valid) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > limit) abort_run($sformatf("%0d updates not taken after %0d cycles", depth_queue.size(), limit));
      end
    endtask

    // A random mix; kind weights are given in percent
    function bit [447:0] mixed_triangle(int small_weight, int straddle_weight, int medium_weight,
                                                  int large_weight, int odd_weight, int depth_low, int depth_high);
      int pick;
      int engine;
      int depth;
      engine = model.setup.engine;
      depth  = range(depth_low, depth_high);
      pick   = range(0, small_weight + straddle_weight + medium_weight + large_weight + odd_weight - 1);
      if (pick < small_weight) return small_triangle(engine, range(0, 59), range(0, last_local_row(engine)), depth);
      pick -= small_weight;
      if (pick < straddle_weight) return straddling_triangle(depth);
      pick -= straddle_weight;
      if (pick < medium_weight) return sized_triangle(20, 120, depth);
      pick -= medium_weight;
      if (pick < large_weight) return sized_triangle(120, 400, depth);
      case (range(0, 4))
        0:       return empty_box_triangle();
        1:       return wild_triangle();
        2:       return steep_triangle(depth);
        3:       return short_box_triangle(depth);
        default: return sized_triangle(1, 4, depth);
      endcase
    endfunction

    task traffic(int count, int small_weight, int straddle_weight, int medium_weight, int large_weight,
                           int odd_weight, int update_limit);
      tri_pause = 0;
      for (int n = 0; n < count; n++) begin
        bit [447:0] word;
        while (tri_queue.size() >= 8) @(posedge vif.core_clk);
        word = mixed_triangle(small_weight, straddle_weight, medium_weight, large_weight, odd_weight, 16'h0400, 16'h6800);
        tri_queue.push_back(word);
        updates_for_triangle(word, update_limit, 16'h0080);
      end
    endtask

    task stop_triangles();
      int waited;
      tri_pause = 1;
      waited = 0;
      @(posedge vif.core_clk);
      while (vif.tri_valid) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > 100000) abort_run("a triangle offer was never taken");
      end
    endtask

    // Stop offering, let every walk finish and check every triangle taken so far
    // With the depth port pinned by a directed test, held updates and markers stay held.
    task drain(string label);
      int          quiet;
      int          waited;
      longint      idle_cycle;
      logic [31:0] status;
      wait_queue_taken(100000);
      stop_triangles();
      if (!depth_pinned) wait_updates_taken(20000);
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      core_cycles(4);
      wait_status(IDLE, 1'b1, 50000, {label, " drain"});
      idle_cycle      = last_status_cycle;
      idle_read_cycle = idle_cycle;
      quiet  = 0;
      waited = 0;
      while (quiet < 40) begin
        @(posedge vif.core_clk);
        waited++;
        if (vif.stamp0_valid === 1'b1 || vif.stamp1_valid === 1'b1) quiet = 0;
        else quiet++;
        if (waited > 20000) abort_run({label, ": stamps kept coming after IDLE"});
      end

      // IDLE shows a state two or more cycles old, so a transfer after that is a fault
      for (int p = 0; p < 2; p++) begin
        if (last_stamp_cycle[p] >= idle_cycle - 1)
          fail($sformatf("%s: STATUS read 1 in IDLE at cycle %0d, but port %0d transferred a stamp or marker at cycle %0d",
                         label, idle_cycle, p, last_stamp_cycle[p]));
      end
      if (!depth_pinned) begin
        wait_updates_taken(20000);
        core_cycles(8);
        read_status(status);
        if (status[MARKERS_OUT] !== 1'b0)
          fail($sformatf("%s: STATUS 0x%08h shows MARKERS_OUT after every marker has returned", label, status));
        for (int p = 0; p < 2; p++) begin
          if (model.markers_expected[p].size() > 0)
            fail($sformatf("%s: %0d markers due on port %0d never left it (next tag %0d)", label,
                           model.markers_expected[p].size(), p, model.markers_expected[p][0].tag));
          if (model.marker_out[p])
            fail($sformatf("%s: the return of marker tag %0d of port %0d was never taken on the update port", label,
                           model.marker_out_tag[p], p));
        end
      end
      model.checkpoint(vif.core_cycle);
      if (!drain_quiet) $display("%s: drained at cycle %0d, %0d triangles taken, %0d stamps, %0d must-send quads checked, %0d errors",
               label, vif.core_cycle, tris_taken, model.stamps_seen[0] + model.stamps_seen[1], model.must_send_quads,
               model.errors);
    endtask

    task check_counters(string label, bit updates_exact);
      logic [31:0] value;
      read_register(REG_TRI_COUNT, value);
      if (value !== 32'(model.tri_count)) fail($sformatf("%s: TRI_COUNT %0d, expected %0d", label, value, model.tri_count));
      read_register(REG_DROP_COUNT, value);
      if (value !== 32'(model.drop_count)) fail($sformatf("%s: DROP_COUNT %0d, expected %0d", label, value, model.drop_count));
      read_register(REG_STAMP_COUNT, value);
      if (value !== 32'(model.stamp_count)) fail($sformatf("%s: STAMP_COUNT %0d, expected %0d", label, value, model.stamp_count));
      read_register(REG_EVAL_COUNT, value);
      if (model.stamp_count > 0 && (value == 0 || value < model.stamp_count))
        fail($sformatf("%s: EVAL_COUNT %0d with %0d stamps sent", label, value, model.stamp_count));
      if (updates_exact && model.update_counts_exact) begin
        read_register(REG_UPDATE_COUNT, value);
        if (value !== 32'(model.update_count)) fail($sformatf("%s: UPDATE_COUNT %0d, expected %0d", label, value, model.update_count));
        read_register(REG_STALE_COUNT, value);
        if (value !== 32'(model.stale_count)) fail($sformatf("%s: STALE_COUNT %0d, expected %0d", label, value, model.stale_count));
      end
      read_register(REG_CULL_COUNT, value);
      $display("%s: counters checked, %0d triangles, %0d dropped, %0d stamps, %0d updates, %0d stale, %0d culls",
               label, model.tri_count, model.drop_count, model.stamp_count, model.update_count, model.stale_count, value);
    endtask

    // A steady stream goes to the evaluator with fewer roots queued, so both ports carry stamps
    function void check_port_share(string label);
      longint total;
      total = model.stamps_seen[0] + model.stamps_seen[1];
      if (total < 400) return;
      for (int p = 0; p < 2; p++) begin
        if (8 * model.stamps_seen[p] < total)
          fail($sformatf("%s: stamp port %0d carried %0d of %0d stamps under a steady stream", label, p,
                         model.stamps_seen[p], total));
      end
    endfunction

    function int random_engine();
      return range(0, 7);
    endfunction

    // CLOCK GATES IN IDLE
    // The gates of the triangle path are closed by the IDLE read that ended the drain,
    // those of the update path within 16 cycles of the last update taken.
    task check_gates(string label, int window);
      string  expected[$];
      longint limit;
      longint latest_triangle;
      longint latest_update;
      if (!gates_watched) begin
        $display("%s: clock gates not checked, this bench has no watch in the gate cells", label);
        return;
      end
      expected = {"u_intake.u_clock_gate", "u_tri_store.u_clock_gate", "u_queue0.u_gate", "u_queue1.u_gate",
                  "u_eval0.u_gate", "u_eval1.u_gate", "u_depth_store.u_clock_gate", "u_combine.u_clock_gate"};
      for (int e = 0; e < 2; e++)
        for (int s = 0; s < 6; s++) expected.push_back($sformatf("u_eval%0d.g_slot[%0d].u_slot.u_gate", e, s));
      foreach (expected[i]) begin
        if (!gate_edges.exists(expected[i]) || gate_edges[expected[i]] == 0)
          fail($sformatf("%s: no watch reports from clock gate %s", label, expected[i]));
      end
      latest_triangle = -1;
      latest_update   = -1;
      foreach (gate_edges[name]) begin
        bit update_path;
        update_path = name == "u_combine.u_clock_gate" || name == "u_depth_store.u_clock_gate";
        limit = update_path ? ((last_update_cycle + 16 > idle_read_cycle - 1) ? last_update_cycle + 16 : idle_read_cycle - 1)
                            : idle_read_cycle - 1;
        if (gate_open_in_window[name] > 0)
          fail($sformatf("%s: clock gate %s open in %0d of %0d idle cycles", label, name, gate_open_in_window[name], window));
        if (gate_last_open[name] > limit)
          fail($sformatf("%s: clock gate %s open at cycle %0d, after cycle %0d (IDLE read at cycle %0d, last update at cycle %0d)",
                         label, name, gate_last_open[name], limit, idle_read_cycle, last_update_cycle));
        if (update_path && gate_last_open[name] > latest_update) latest_update = gate_last_open[name];
        if (!update_path && gate_last_open[name] > latest_triangle) latest_triangle = gate_last_open[name];
      end
      $display("%s: %0d clock gates watched over %0d idle cycles; triangle path last open at cycle %0d (IDLE read at %0d), update path at cycle %0d (last update at %0d)",
               label, gate_edges.size(), window, latest_triangle, idle_read_cycle, latest_update, last_update_cycle);
    endtask

    // TEST: WORKLOAD
    task test_workload();
      int          engine;
      int          working_lbx[48];
      int          working_lby[48];
      int          warm_up;
      int          window;
      int          total;
      logic [31:0] eval_start;
      logic [31:0] eval_end;
      longint      cycle_start;
      longint      cycle_end;
      real         load_start_ns;
      real         load_end_ns;
      real         idle_start_ns;
      real         idle_end_ns;
      longint      taken_start;
      real         rate;
      engine  = random_engine();
      warm_up = 150;
      window  = 900;
      total   = warm_up + window + 100;
      configure_full(engine);
      tri_pause = 0;
      for (int k = 0; k < 48; k++) begin
        working_lbx[k] = range(0, 59);
        working_lby[k] = range(0, last_local_row(engine));
      end
      fork
        begin
          for (int n = 0; n < total; n++) begin
            bit [447:0] word;
            int         k;
            while (tri_queue.size() >= 8) @(posedge vif.core_clk);
            k    = range(0, 47);
            word = small_triangle(engine, working_lbx[k], working_lby[k], range(16'h0800, 16'h7400));
            tri_queue.push_back(word);
            updates_for_triangle(word, 4, 16'h0060);
          end
        end
        begin
          while (tris_taken < warm_up) @(posedge vif.core_clk);
          axi_read(REG_EVAL_COUNT, eval_start, cycle_start);
          load_start_ns = $realtime;
          taken_start   = tris_taken;
          while (tris_taken < warm_up + window) @(posedge vif.core_clk);
          axi_read(REG_EVAL_COUNT, eval_end, cycle_end);
          load_end_ns = $realtime;
        end
      join
      rate = real'(eval_end - eval_start) / real'(cycle_end - cycle_start);
      $display("workload window: cycles %0d to %0d (%0d cycles), %0d evaluations, %0d triangles taken, engine %0d",
               cycle_start, cycle_end, cycle_end - cycle_start, eval_end - eval_start, tris_taken - taken_start, engine);
      $display("FIGURE tile_evaluations_per_cycle %.3f", rate);
      drain("workload");
      check_port_share("workload");
      check_counters("workload", 1);

      // Idle with clocks running
      core_cycles(50);
      idle_start_ns = $realtime;
      gates_window  = 1;
      core_cycles(2000);
      gates_window  = 0;
      idle_end_ns   = $realtime;
      check_gates("workload idle", 2000);
      $display("FIGURE load_start_ns %.1f", load_start_ns);
      $display("FIGURE load_end_ns %.1f", load_end_ns);
      $display("FIGURE idle_start_ns %.1f", idle_start_ns);
      $display("FIGURE idle_end_ns %.1f", idle_end_ns);
    endtask

    // TEST: PEAK STAMPS
    task test_peak();
      int engine;
      engine = random_engine();
      configure_full(engine);
      peak_armed = 1;
      tri_pause  = 0;
      for (int n = 0; n < 40; n++) begin
        while (tri_queue.size() >= 4) @(posedge vif.core_clk);
        tri_queue.push_back(sized_triangle(60, 200, range(16'h0400, 16'h6000)));
      end
      drain("peak");
      check_port_share("peak");
      peak_armed = 0;
      $display("peak: %0d stamps in the busiest 16 cycles", peak_window);
      $display("FIGURE peak_stamps_per_cycle %.3f", real'(peak_window) / 16.0);
      check_counters("peak", 1);
    endtask

    // TEST: OWNERSHIP
    task test_ownership();
      int engines[6];
      engines[0] = 1;
      engines[1] = 2;
      engines[2] = 5;
      engines[3] = 7;
      engines[4] = 0;
      engines[5] = 4;
      for (int k = 0; k < 6; k++) begin
        int engine;
        engine = engines[k];
        case (k)
          2:       configure(engine, 32'h0bb8_0005, 32'h07d1_0003, 32'hffff, 1'b0);   // 5..3000, 3..2001
          3:       configure(engine, 32'h0fff_0000, 32'h0fff_0000, 32'hffff, 1'b0);   // clamped on apply
          5:       configure(engine, 32'h0e00_0101, 32'h0800_0007, 32'hffff, 1'b1);
          default: configure_full(engine);
        endcase
        tri_pause = 0;

        // Design review case: engine 1 owns the right half of this box only
        tri_queue.push_back(build_triangle(10, 2, 22, 2, 10, 12, 1, 0, 0, 32'h1000_0000, 0));
        if (k == 3) begin
          for (int n = 0; n < 20; n++) begin
            int x;
            int y;
            x = range(3800, 3835);
            y = range(2120, 2155);
            tri_queue.push_back(build_triangle(16 * x, 16 * y, 16 * (x + range(8, 60)), 16 * y + range(0, 50),
                                               16 * x + range(0, 50), 16 * (y + range(8, 60)), 16, 0, 0,
                                               32'h2000_0000, 0));
          end
        end
        for (int n = 0; n < 120; n++) begin
          while (tri_queue.size() >= 8) @(posedge vif.core_clk);
          if (n % 10 == 9) tri_queue.push_back(sized_triangle(40, 130, range(16'h0400, 16'h6000)));
          else tri_queue.push_back(straddling_triangle(range(16'h0400, 16'h6000)));
        end
        drain($sformatf("ownership engine %0d", engine));
      end
      check_counters("ownership", 1);
    endtask

    // TEST: CLEAR
    task test_clear();
      int          engine;
      int          lbx;
      int          lby;
      bit          old_epoch;
      logic [31:0] status;
      logic [31:0] stale_before;
      logic [31:0] stale_after;
      longint      updates_before;
      longint      accept_cycle;

      // Design review case B: old-epoch updates after a clear must not lower the block
      engine = 3;
      configure_full(engine);
      lbx = range(0, 59);
      lby = range(0, last_local_row(engine));
      tri_pause = 0;
      cover_block(engine, lbx, lby, 16'h2000);
      drain("clear directed, near triangle");
      fill_block(lbx, lby, 16'h2000, model.epoch);
      wait_updates_taken(1000);
      core_cycles(30);
      tri_pause = 0;
      cover_block(engine, lbx, lby, 16'h3000);
      drain("clear directed, hidden triangle");
      old_epoch = model.epoch;
      command(1'b0, 1'b1);
      if (model.epoch == old_epoch) fail("epoch did not change at the clear");
      read_register(REG_STALE_COUNT, stale_before);
      fill_block(lbx, lby, 16'h2000, old_epoch);
      wait_updates_taken(1000);
      core_cycles(30);
      read_register(REG_STALE_COUNT, stale_after);
      if (stale_after - stale_before != 16)
        fail($sformatf("STALE_COUNT rose by %0d for 16 old-epoch updates", stale_after - stale_before));
      tri_pause = 0;
      cover_block(engine, lbx, lby, 16'h4000);
      drain("clear directed, middle triangle");

      // Clear in mid-traffic, stamps held back so that walks are in flight
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      traffic(150, 40, 30, 20, 5, 5, 6);
      ready_mode[0] = READY_BLOCKED;
      ready_mode[1] = READY_BLOCKED;
      tri_queue.push_back(sized_triangle(300, 400, 16'h2000));
      for (int n = 0; n < 8; n++) tri_queue.push_back(mixed_triangle(50, 30, 20, 0, 0, 16'h0400, 16'h6800));
      core_cycles(200);

      // The offer may stay pending; it is taken before the command or after it
      tri_pause = 1;
      for (int n = 0; n < 40; n++) begin
        int l;
        l = range(0, 59);
        push_update(l, range(0, last_local_row(engine)), range(0, 15), range(16'h3000, 16'h7000), model.epoch);
      end
      old_epoch      = model.epoch;
      updates_before = updates_taken;
      expect_command = 1;
      axi_write(REG_CONTROL, 32'h2, 4'hf, 0, accept_cycle);
      fork
        begin
          core_cycles(300);
          ready_mode[0] = READY_RANDOM;
          ready_mode[1] = READY_SPARSE;
        end
        wait_status(COMMAND_BUSY, 1'b0, 40000, "mid-traffic clear");
      join
      model.command_done();
      if (model.epoch == old_epoch) fail("epoch did not change at the mid-traffic clear");
      if (updates_taken - updates_before < 20)
        fail($sformatf("only %0d of 40 updates taken while the clear waited", updates_taken - updates_before));
      read_status(status);
      if (status[EPOCH] !== model.epoch || status[CLEAR_BUSY] !== 1'b0 || status[COMMAND_BUSY] !== 1'b0)
        fail($sformatf("STATUS 0x%08h after the mid-traffic clear, epoch should be %0d", status, model.epoch));
      traffic(150, 40, 30, 20, 5, 5, 6);
      drain("clear mid-traffic");
      check_counters("clear", 0);
    endtask

    // TEST: RESETS
    task test_resets();
      logic [31:0] data;
      longint      accept_cycle;
      int          waited;
      longint      ar_start;
      longint      r_start;

      // Register file reset alone while triangles flow at engine 5
      configure(5, 32'h0e00_0010, 32'h0860_0008, 32'hffff, 1'b0);
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_ALWAYS;
      fork
        traffic(250, 40, 40, 15, 0, 5, 6);
        begin
          core_cycles(600);
          axi_acquire();
          step_cfg();
          vif.cfg_rst_n      = 1'b0;
          cfg_port_low   = 1;
          cfg_fall_cycle = vif.cfg_cycle - 1;
          shadow_reset();
          repeat (8) step_cfg();

          // Release and offer a read in the same cycle
          vif.cfg_rst_n      = 1'b1;
          cfg_port_low   = 0;
          cfg_rise_cycle = vif.cfg_cycle - 1;
          ar_start       = ar_events;
          r_start        = r_events;
          vif.axi_arvalid    = 1'b1;
          vif.axi_araddr     = REG_ID;
          waited         = 0;
          while (ar_events == ar_start) begin
            step_cfg();
            waited++;
            if (waited > 20) abort_run("read offered after the cfg reset was not taken");
          end
          vif.axi_arvalid = 1'b0;
          vif.axi_rready  = 1'b1;
          while (r_events == r_start) begin
            step_cfg();
            if (waited++ > 40) abort_run("read after the cfg reset got no data");
          end
          vif.axi_rready = 1'b0;
          axi_lock   = 0;
          if (r_event_data !== ID_VALUE) fail($sformatf("first read after the cfg reset returned 0x%08h", r_event_data));
          if (ar_event_cfg - cfg_rise_cycle < 2)
            fail($sformatf("read taken at cfg cycle %0d, before the synchronizer released the register file (port rose after cfg cycle %0d)",
                           ar_event_cfg, cfg_rise_cycle));
          $display("cfg reset from cfg cycle %0d to %0d, read offered in the first cycle taken %0d cfg edges after the release",
                   cfg_fall_cycle, cfg_rise_cycle, ar_event_cfg - cfg_rise_cycle);
          expect_register(REG_ENGINE, 0, "engine after cfg reset");
          expect_register(REG_VIEWPORT_X, 32'h0eff_0000, "viewport after cfg reset");
          read_status(data);
          if (data[CONFIGURED] !== 1'b1 || data[COMMAND_BUSY] !== 1'b0)
            fail($sformatf("STATUS 0x%08h after the cfg reset", data));
        end
      join
      drain("cfg reset");
      check_counters("cfg reset", 1);

      // Core reset during a running APPLY, held up by blocked stamp ports, loses the command
      ready_mode[0] = READY_BLOCKED;
      ready_mode[1] = READY_BLOCKED;
      tri_pause = 0;
      for (int n = 0; n < 8; n++) tri_queue.push_back(small_triangle(5, range(0, 59), range(0, 66), 16'h3000));
      core_cycles(300);
      tri_pause = 1;
      expect_command = 1;
      axi_write(REG_CONTROL, 32'h1, 4'hf, 0, accept_cycle);
      read_status(data);
      if (data[COMMAND_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%08h: APPLY with stamps blocked not busy", data));
      pulse_core_reset(16);
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      tri_queue.delete();
      wait_status(UPDATE_READY, 1'b1, 2000, "initialization after the lost command");
      read_status(data);
      if (data[COMMAND_BUSY] !== 1'b0 || data[CONFIGURED] !== 1'b0)
        fail($sformatf("STATUS 0x%08h after a core reset during a command, expected the command lost", data));
      core_cycles(20);
      if (vif.tri_valid === 1'b1) fail("bench left a triangle offered");
      configure(5, 32'h0e00_0010, 32'h0860_0008, 32'hffff, 1'b0);

      // Core reset alone while the AXI side keeps working; a command written during it runs afterwards
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_RANDOM;
      traffic(60, 30, 30, 30, 10, 0, 6);
      core_cycles(100);
      fork
        begin
          step_core();
          vif.core_rst_n        = 1'b0;
          core_port_low     = 1;
          core_fall_cycle   = vif.core_cycle - 1;
          apply_since_reset = 0;
          model.core_reset(core_fall_cycle);
          depth_unit_reset_check();
          $display("core reset falls after cycle %0d", core_fall_cycle);
        end
        begin
          tri_pause = 0;
          for (int n = 0; n < 30; n++) tri_queue.push_back(small_triangle(6, range(0, 59), range(0, 66), 16'h3000));
        end
      join
      core_cycles(12);
      expect_register(REG_ID, ID_VALUE, "ID during core reset");
      read_status(data);
      if (data[CORE_RESET] !== 1'b1) fail($sformatf("STATUS 0x%08h lacks CORE_RESET during the core reset", data));
      expect_register(REG_TRI_COUNT, 0, "TRI_COUNT during core reset");
      expect_register(REG_STAMP_COUNT, 0, "STAMP_COUNT during core reset");
      expect_register(REG_EVAL_COUNT, 0, "EVAL_COUNT during core reset");
      expect_register(REG_UPDATE_COUNT, 0, "UPDATE_COUNT during core reset");
      write_register(REG_ENGINE, 6);
      write_register(REG_VIEWPORT_X, 32'h0eff_0000);
      write_register(REG_VIEWPORT_Y, 32'h086f_0000);
      write_register(REG_CLEAR_VALUE, 32'hffff);
      expect_command = 1;
      axi_write(REG_CONTROL, 32'h1, 4'hf, 0, accept_cycle);
      expect_register(REG_ENGINE, 6, "engine written during core reset");
      for (int n = 0; n < 8; n++) push_update(range(0, 59), range(0, 66), range(0, 15), 16'h5000, 1'b0);
      core_cycles(4);

      // Release; a triangle and an update are already offered in the first cycle
      step_core();
      vif.core_rst_n      = 1'b1;
      core_port_low   = 0;
      core_rise_cycle = vif.core_cycle - 1;
      $display("core reset released at cycle %0d", core_rise_cycle);
      if (!vif.tri_valid || !vif.depth_valid) fail("bench did not offer a triangle and an update at the core reset release");
      wait_status(COMMAND_BUSY, 1'b0, 20000, "command written during core reset");
      model.command_done();
      read_status(data);
      if (data[CONFIGURED] !== 1'b1) fail($sformatf("STATUS 0x%08h: command written during the core reset did not run", data));
      if (model.setup.engine != 6) fail("bench model did not take engine 6");
      traffic(100, 40, 30, 20, 5, 5, 6);
      drain("core reset");
      check_counters("core reset", 1);
    endtask

    // TEST: BACKPRESSURE
    task hold_ports(int mode0, int mode1, int cycles);
      ready_mode[0] = mode0;
      ready_mode[1] = mode1;
      core_cycles(cycles);
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
    endtask

    task test_backpressure();
      configure_full(random_engine());
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      traffic(120, 50, 30, 18, 2, 0, 6);

      // One port held for a long time while triangles keep coming
      fork
        traffic(60, 50, 30, 18, 2, 0, 6);
        hold_ports(READY_BLOCKED, READY_ALWAYS, 1500);
      join
      fork
        traffic(60, 50, 30, 18, 2, 0, 6);
        hold_ports(READY_SPARSE, READY_BLOCKED, 1500);
      join
      fork
        traffic(60, 50, 30, 18, 2, 0, 6);
        hold_ports(READY_BLOCKED, READY_BLOCKED, 800);
      join
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      traffic(80, 40, 30, 20, 5, 5, 6);
      drain("backpressure");
      check_counters("backpressure", 1);
    endtask

    // TEST: WORD HAZARD
    // The four blocks of one store word are (lbx & ~1, lby & ~1) and their neighbours.
    task test_word_hazard();
      int engine;
      engine = random_engine();
      configure_full(engine);
      for (int round = 0; round < 10; round++) begin
        int group_x;
        int group_y;
        int low;
        int high;
        int middle;
        int order;
        int lbx[4];
        int lby[4];
        int alias_lbx;
        int alias_lby;
        group_x = 2 * range(0, 29);
        group_y = 2 * range(0, ((engine >> 2) & 1) ? 32 : 33);
        if (round == 0) begin
          group_x = 58;
          group_y = ((engine >> 2) & 1) ? 64 : 66;
        end
        for (int k = 0; k < 4; k++) begin
          lbx[k] = group_x + (k & 1);
          lby[k] = group_y + (k >> 1);
        end
        low    = range(16'h1000, 16'h2000);
        high   = range(16'h5000, 16'h7000);
        middle = (low + high) / 2;
        order  = round % 3;

        // Lower all four blocks
        for (int region = 0; region < 16; region++)
          for (int k = 0; k < 4; k++) push_update(lbx[k], lby[k], region, low, model.epoch);
        wait_updates_taken(2000);
        core_cycles(30);

        // Raise them back to back, full fills or single regions
        case (order)
          0: begin
            for (int region = 0; region < 16; region++)
              for (int k = 0; k < 4; k++) push_update(lbx[k], lby[k], region, high, model.epoch);
          end
          1: begin
            for (int k = 0; k < 4; k++) fill_block(lbx[k], lby[k], high, model.epoch);
          end
          default: begin
            for (int k = 0; k < 4; k++) push_update(lbx[k], lby[k], range(0, 15), high, model.epoch);
          end
        endcase

        // A block on the same cache index in between
        alias_lbx = (lbx[0] + 16 <= 59) ? lbx[0] + 16 : lbx[0] - 44;
        alias_lby = (lbx[0] + 16 <= 59) ? lby[0] + 4 : lby[0] + 5;
        if (alias_lby <= last_local_row(engine)) begin
          push_update(alias_lbx, alias_lby, 0, low, model.epoch);
          push_update(lbx[1], lby[1], 5, high, model.epoch);
          push_update(alias_lbx, alias_lby, 1, low, model.epoch);
        end
        wait_updates_taken(2000);
        core_cycles(30);

        // Quads between the old and the raised maxima must come out
        tri_pause = 0;
        for (int k = 0; k < 4; k++) cover_block(engine, lbx[k], lby[k], middle);
        tri_queue.push_back(small_triangle(engine, lbx[0], lby[0], high - 16'h0100));
        drain($sformatf("word hazard round %0d, group (%0d,%0d)", round, group_x, group_y));
      end
      check_counters("word hazard", 1);
    endtask

    // TEST: STRESS
    task test_stress();
      int engine;
      engine = random_engine();
      model.quad_budget = 20000;

      // Rows cut to 384 keep the root at level 12 while the walks stay short
      configure(engine, 32'h0eff_0000, 32'h017f_0000, 32'h0600, 1'b1);
      tri_pause = 0;
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_RANDOM;
      for (int n = 0; n < 3; n++) begin
        tri_queue.push_back(full_target_triangle(16'h0500, 64'sd131072));
        tri_queue.push_back(sliver_triangle(range(16'h0100, 16'h0500)));
        tri_queue.push_back(near_full_triangle(16'h0500, 64'sd131072));
        for (int k = 0; k < 12; k++) tri_queue.push_back(mixed_triangle(50, 30, 20, 0, 0, 16'h0200, 16'h0900));
        while (tri_queue.size() > 8) @(posedge vif.core_clk);
      end
      drain("stress, short viewport");

      // One walk over the whole target beside small ones
      configure(engine, 32'h0eff_0000, 32'h086f_0000, 32'h0600, 1'b0);
      tri_pause = 0;
      tri_queue.push_back(full_target_triangle(16'h0500, 64'sd131072));
      for (int k = 0; k < 12; k++) tri_queue.push_back(mixed_triangle(50, 30, 20, 0, 0, 16'h0200, 16'h0900));
      tri_queue.push_back(sliver_triangle(16'h0300));
      drain("stress, full viewport");
      if (model.partial_triangles > 0) $display("stress: must-send sampled on %0d triangles", model.partial_triangles);
      check_counters("stress", 1);
    endtask

    // TEST: LARGE SLOTS
    // Covers the children of a level-L root at (ox, oy); the box crosses the middle
    // in x, and in y too for all four children
    function bit [447:0] square_walk_triangle(int level, int ox, int oy, bit four, int depth);
      bit [447:0] word;
      int         side;
      int         x0;
      int         y0;
      side = range((1 << (level - 1)) + 1, 1 << level);
      x0   = ox + (1 << level) - range(1, side - 1);
      y0   = four ? oy + (1 << level) - range(1, side - 1) : oy + range(0, (1 << level) - side);
      word = build_triangle(ox - 8, oy - 8, ox + (5 << level), oy - 8, ox - 8, oy + (5 << level), 1, 0, 0,
                            longint'(depth) <<< 16, 0);
      word[395:384] = 12'(x0);
      word[407:396] = 12'(y0);
      word[419:408] = 12'(x0 + side - 1);
      word[431:420] = 12'(y0 + side - 1);
      return word;
    endfunction

    function bit [447:0] large_walk_triangle(int level, bit four);
      int ox;
      int oy;
      ox = range(0, (3840 >> (level + 1)) - 1) << (level + 1);
      oy = range(0, (2160 >> (level + 1)) - 1) << (level + 1);
      if (chance(50) && ox + (3 << level) <= 3840) ox += 1 << level;
      if (chance(50) && oy + (3 << level) <= 2160) oy += 1 << level;
      return square_walk_triangle(level, ox, oy, four, range(16'h0400, 16'h7000));
    endfunction

    // Box inside one owned tile of side 2^level, root child mask of one bit
    function bit [447:0] tiny_walk_triangle(int engine, int level);
      int ox;
      int oy;
      int side;
      ox   = block_origin_x(engine, range(0, 59)) + (range(0, (16 >> level) - 1) << level);
      oy   = block_origin_y(engine, range(0, last_local_row(engine))) + (range(0, (16 >> level) - 1) << level);
      side = 1 << level;
      return triangle_at_depth(16 * ox, 16 * oy, 16 * (ox + side) - 1, 16 * oy, 16 * ox, 16 * (oy + side) - 1, 16,
                               range(16'h0400, 16'h7000), ox, oy, range(-256, 256), range(-256, 256), 0);
    endfunction

    // Pairs of large walks, one for each evaluator, each pair started while the walks
    // before it are still deep, then small roots that queue behind them
    task large_walk_pairs(int pairs, int level, bit four, int gap, int engine);
      for (int n = 0; n < pairs; n++) begin
        tri_queue.push_back(large_walk_triangle(level, four));
        tri_queue.push_back(large_walk_triangle(level, four));
        wait_queue_taken(1000);
        core_cycles(gap);
      end
      for (int n = 0; n < 12; n++)
        tri_queue.push_back(small_triangle(engine, range(0, 59), range(0, last_local_row(engine)), range(16'h0400, 16'h7000)));
    endtask

    // Depth-first walks fill the stack weight of each evaluator. A large walk uses far
    // more than its weight if its entries are taken while its children are in the loop,
    // and the stack then overflows. Block maxima stay at 0xFFFF, so every quad is sent.
    task test_large_slots();
      int engine;
      engine = random_engine();
      configure_full(engine);
      tri_pause = 0;

      // Slots 0 to 3: level-7 walks of four children, weight 14 each
      large_walk_pairs(4, 7, 1, 40, engine);
      drain("large slots, low slots");

      // Slots 0 and 1: small walks kept under the large ones; slots 2 to 5: level-7 walks of two children
      tri_pause = 0;
      for (int n = 0; n < 4; n++) tri_queue.push_back(tiny_walk_triangle(engine, 3));
      large_walk_pairs(4, 7, 0, 40, engine);
      drain("large slots, high slots");
      check_counters("large slots", 1);
    endtask

    // TEST: CULLING
    // Each walk runs alone, at least 10 cycles after the last update, so that the block
    // maxima filled in full and the evaluation count are exact.
    task lone_walk(bit [447:0] word, bit no_depth_test, string label);
      logic [31:0]    eval_before;
      logic [31:0]    cull_before;
      logic [31:0]    eval_after;
      logic [31:0]    cull_after;
      triangle_record record;
      longint         expected;
      int             behind;
      read_register(REG_EVAL_COUNT, eval_before);
      read_register(REG_CULL_COUNT, cull_before);
      model.lone_walks = 1;
      tri_pause        = 0;
      tri_queue.push_back(word);
      drain_quiet      = 1;
      drain(label);
      drain_quiet      = 0;
      model.lone_walks = 0;
      read_register(REG_EVAL_COUNT, eval_after);
      read_register(REG_CULL_COUNT, cull_after);
      record = model.triangles[int'(word[447:432])];
      if (no_depth_test) begin
        expected = record.evaluations();
        model.checked_evaluations += expected;
        if (eval_after - eval_before != 32'(expected))
          fail($sformatf("%s: EVAL_COUNT grew by %0d, the traversal evaluates %0d child tiles for %s (root level %0d, mask %b)",
                         label, eval_after - eval_before, expected, record.text(), record.root_level(), record.root_mask()));
        if (cull_after != cull_before)
          fail($sformatf("%s: CULL_COUNT grew by %0d with every block maximum above 0x7fff", label, cull_after - cull_before));
      end else begin
        behind = model.behind_count(record);
        model.behind_quads += behind;
        if (behind > 0 && cull_after == cull_before)
          fail($sformatf("%s: %0d covered quads lie behind their block maxima and CULL_COUNT did not grow", label, behind));
      end
    endtask

    // Depth plane with the given slopes through `depth` at (x, y), halved until it fits the depth window
    function void depth_plane(int depth, int x, int y, longint slope_x, longint slope_y, bit [447:0] word,
                              output longint za, output longint zb, output longint zc);
      forever begin
        zc = (longint'(depth) <<< 16) + range(0, 65535) - slope_x * x - slope_y * y;
        if (depth_fits_window(slope_x, slope_y, zc, int'(word[395:384]), int'(word[407:396]), int'(word[419:408]),
                              int'(word[431:420]))) break;
        slope_x = slope_x / 2;
        slope_y = slope_y / 2;
      end
      za = slope_x;
      zb = slope_y;
    endfunction

    function longint random_slope();
      longint magnitude;
      case (range(0, 5))
        0:       magnitude = 0;
        1:       magnitude = range(1, 4096);
        2, 3:    magnitude = range(4096, 65536);
        4:       magnitude = range(65536, 200000);
        default: magnitude = range(200000, 8388608);
      endcase
      return chance(50) ? -magnitude : magnitude;
    endfunction

    // Small and medium triangles with steep depth planes, so that quad depths spread over the bound
    function bit [447:0] culling_triangle(int engine);
      int         size;
      int         ox;
      int         oy;
      int         scale;
      longint     x[3];
      longint     y[3];
      longint     za;
      longint     zb;
      longint     zc;
      bit [447:0] word;
      scale = 16;
      case (range(0, 3))
        0: begin
          size = range(3, 15);
          ox   = block_origin_x(engine, range(0, 59)) + range(0, 15 - size);
          oy   = block_origin_y(engine, range(0, last_local_row(engine))) + range(0, 15 - size);
        end
        1: begin
          size = range(16, 90);
          ox   = range(0, 3839 - size);
          oy   = range(0, 2159 - size);
        end
        2: begin
          size = range(2, 40);
          ox   = 16 * range(1, 239) - range(0, size);
          oy   = 16 * range(1, 134) - range(0, size);
        end
        default: begin
          size = 16;
          ox   = block_origin_x(engine, range(0, 59));
          oy   = block_origin_y(engine, range(0, last_local_row(engine)));
        end
      endcase
      if (size == 16) begin
        // Whole block
        x[0] = 16 * ox - 8;
        y[0] = 16 * oy - 8;
        x[1] = 16 * (ox + 40);
        y[1] = 16 * oy - 8;
        x[2] = 16 * ox - 8;
        y[2] = 16 * (oy + 40);
      end else begin
        for (int k = 0; k < 3; k++) begin
          x[k] = scale * ox + range(0, scale * size);
          y[k] = scale * oy + range(0, scale * size);
        end
        spread_vertices(x, y, scale);
      end
      word = build_triangle(x[0], y[0], x[1], y[1], x[2], y[2], scale, 0, 0, 0, 0);
      depth_plane(range(16'h0800, 16'h3000), ox + size / 2, oy + size / 2, random_slope(), random_slope(), word, za,
                  zb, zc);
      word[319:288] = za[31:0];
      word[351:320] = zb[31:0];
      word[383:352] = zc[31:0];
      return word;
    endfunction

    // Sixteen region updates with largest depth `depth`, in random order
    function void fill_block_mixed(int lbx, int lby, int depth);
      int order[16];
      int top;
      for (int k = 0; k < 16; k++) order[k] = k;
      for (int k = 15; k > 0; k--) begin
        int pick;
        int swap;
        pick        = range(0, k);
        swap        = order[k];
        order[k]    = order[pick];
        order[pick] = swap;
      end
      top = range(0, 15);
      for (int k = 0; k < 16; k++) begin
        int region_depth;
        region_depth = (k == top || chance(30)) ? depth : depth - range(0, 16'h0200);
        if (region_depth < 0) region_depth = 0;
        push_update(lbx, lby, order[k], region_depth, model.epoch);
      end
      model.exact_max[block_key(lbx, lby)] = depth;
    endfunction

    // Lower each owned block that a triangle covers to a depth taken from its own quads
    task boundary_round(int engine, int number);
      bit [447:0]     word;
      triangle_record record;
      int             nearest[int][$];
      int             blocks;
      int             tries;
      tries = 0;
      forever begin
        word   = culling_triangle(engine);
        record = new(word, model.setup, model.epoch, model.era, vif.core_cycle);
        nearest.delete();
        if (!record.intake_drop && record.exact) begin
          for (int qy = record.y0 >> 1; qy <= record.y1 >> 1; qy++) begin
            for (int qx = record.x0 >> 1; qx <= record.x1 >> 1; qx++) begin
              if (record.quad_coverage(qx, qy) == 0) continue;
              nearest[block_key(qx >> 5, qy >> 4)].push_back(record.quad_nearest(qx, qy));
            end
          end
        end
        blocks = nearest.num();
        tries++;
        if (blocks > 0 && blocks <= 8) begin
          bit clean;
          clean = 1;
          foreach (nearest[key]) if (tainted.exists(key)) clean = 0;
          if (clean) break;
        end
        if (tries > 200) begin
          fail("bench found no triangle for a boundary round");
          return;
        end
      end

      foreach (nearest[key]) begin
        int values[$];
        int depth;
        values = nearest[key];
        values.sort();
        case (range(0, 9))
          0, 1, 2: depth = values[0];
          3, 4:    depth = values[range(0, values.size() - 1)];
          5:       depth = values[values.size() - 1];
          6, 7:    depth = values[0] - range(1, 3);
          default: depth = values[range(0, values.size() - 1)] + range(-2, 2);
        endcase
        if (depth < 0) depth = 0;
        fill_block_mixed(key % 64, key / 64, depth);
      end
      wait_updates_taken(4000);
      core_cycles(16);
      lone_walk(word, 0, $sformatf("boundary round %0d", number));
    endtask

    // A small raise after a lowering, behind a partial cache entry
    task raise_round(int engine, int number);
      int         lbx;
      int         lby;
      int         key;
      int         low;
      int         raised;
      int         first;
      int         second;
      int         x;
      int         y;
      longint     za;
      longint     zb;
      longint     zc;
      bit [447:0] word;
      do begin
        lbx = range(0, 59);
        lby = range(0, last_local_row(engine));
        key = block_key(lbx, lby);
      end while (tainted.exists(key) || model.exact_max.exists(key));
      tainted[key] = 1;
      low    = range(16'h0800, 16'h5000);
      raised = low + range(1, 32);
      fill_block(lbx, lby, low, model.epoch);
      wait_updates_taken(1000);
      core_cycles(16);
      first  = range(0, 15);
      second = (first + range(1, 15)) % 16;
      if (chance(75)) push_update(lbx, lby, first, low - range(0, 64), model.epoch);
      push_update(lbx, lby, second, raised, model.epoch);
      wait_updates_taken(1000);
      core_cycles(16);
      x = block_origin_x(engine, lbx);
      y = block_origin_y(engine, lby);
      if (chance(70)) begin
        za = 0;
        zb = 0;
        zc = (longint'(raised) <<< 16) + range(0, 65535);
      end else begin
        za = range(0, 2048);
        zb = range(0, 2048);
        zc = (longint'(raised) <<< 16) - za * x - zb * y;
      end
      word = build_triangle(16 * x - 8, 16 * y - 8, 16 * (x + 40), 16 * y - 8, 16 * x - 8, 16 * (y + 40), 16, za, zb, zc, 0);
      lone_walk(word, 0, $sformatf("raise round %0d, block (%0d,%0d) from 0x%04h to 0x%04h", number, lbx, lby, low, raised));
    endtask

    task test_culling();
      int engine;
      watchdog_limit = 300000;

      // No depth test: block maxima at the clear value, EVAL_COUNT follows the traversal
      engine = random_engine();
      configure_full(engine);
      for (int n = 0; n < 120; n++) begin
        bit [447:0] word;
        case (range(0, 9))
          0, 1, 2: word = small_triangle(engine, range(0, 59), range(0, last_local_row(engine)), range(16'h0400, 16'h7000));
          3, 4, 5: word = straddling_triangle(range(16'h0400, 16'h7000));
          6:       word = sized_triangle(20, 120, range(16'h0400, 16'h7000));
          7:       word = sized_triangle(1, 4, range(16'h0400, 16'h7000));
          8:       word = culling_triangle(engine);
          default: word = chance(80) ? sized_triangle(120, 300, range(16'h0400, 16'h7000)) : empty_box_triangle();
        endcase
        lone_walk(word, 1, $sformatf("evaluation walk %0d", n));
      end
      $display("culling: %0d evaluations checked on lone walks at engine %0d", model.checked_evaluations, engine);

      // Cut viewport, another engine, a far clear value
      engine = random_engine();
      configure(engine, {4'd0, 12'(range(1800, 4095)), 4'd0, 12'(range(0, 300))},
                {4'd0, 12'(range(1000, 4095)), 4'd0, 12'(range(0, 200))}, range(16'h8000, 16'hffff), 1'b1);
      for (int n = 0; n < 60; n++) begin
        bit [447:0] word;
        case (range(0, 3))
          0:       word = small_triangle(engine, range(0, 59), range(0, last_local_row(engine)), range(16'h0400, 16'h7000));
          1:       word = straddling_triangle(range(16'h0400, 16'h7000));
          2:       word = culling_triangle(engine);
          default: word = sized_triangle(20, 200, range(16'h0400, 16'h7000));
        endcase
        lone_walk(word, 1, $sformatf("evaluation walk %0d, cut viewport", n));
      end
      $display("culling: %0d evaluations checked on lone walks", model.checked_evaluations);

      // Blocks lowered to depths on and around their quads
      engine = random_engine();
      configure_full(engine);
      for (int n = 0; n < 240; n++) begin
        if (n % 5 == 4) raise_round(engine, n);
        else boundary_round(engine, n);
      end
      $display("culling: %0d quads checked to be left out, %0d must-send quads", model.behind_quads, model.must_send_quads);
      check_counters("culling", 1);
    endtask

    // TEST: REGISTERS
    task test_registers();
      logic [31:0] data;
      logic [31:0] read_data;
      longint      read_cycle;
      longint      write_cycle;
      int          unmapped[6];
      int          taken_before;
      bit          old_epoch;
      logic [31:0] status;
      longint      aw_start;
      longint      w_start;
      longint      ar_start;
      longint      b_start;
      longint      r_start;
      int          waited;
      logic [11:0] config_address[4];
      logic [31:0] config_mask[4];

      // Reset values
      expect_register(REG_ID, ID_VALUE, "reset");
      expect_register(REG_CONTROL, 0, "reset");
      expect_register(REG_STATUS, 32'h44, "reset");
      expect_register(REG_ENGINE, 0, "reset");
      expect_register(REG_VIEWPORT_X, 32'h0eff_0000, "reset");
      expect_register(REG_VIEWPORT_Y, 32'h086f_0000, "reset");
      expect_register(REG_CLEAR_VALUE, 32'h0000_ffff, "reset");
      for (int address = 'h20; address <= 'h38; address += 4) expect_register(12'(address), 0, "reset counter");
      unmapped[0] = 'h01c;
      unmapped[1] = 'h03c;
      unmapped[2] = 'h040;
      unmapped[3] = 'h100;
      unmapped[4] = 'h800;
      unmapped[5] = 'hffc;
      foreach (unmapped[k]) expect_register(12'(unmapped[k]), 0, "unmapped");

      // Strobes, field widths and write orders
      for (int order = 0; order < 3; order++) begin
        axi_write(REG_VIEWPORT_X, 32'h0abc_0123 + order, 4'b0011, order, write_cycle);
        expect_register(REG_VIEWPORT_X, shadow_read(REG_VIEWPORT_X), "low half strobe");
        axi_write(REG_VIEWPORT_X, 32'h0abc_0000, 4'b1100, order, write_cycle);
        expect_register(REG_VIEWPORT_X, 32'h0abc_0123 + order, "high half strobe");
        axi_write(REG_ENGINE, 32'hffff_fff0 | order, 4'b0001, order, write_cycle);
        expect_register(REG_ENGINE, order, "engine strobe");
        axi_write(REG_ENGINE, 32'hffff_ffff, 4'b1110, order, write_cycle);
        expect_register(REG_ENGINE, order, "engine upper strobes");
        axi_write(REG_CLEAR_VALUE, 32'hdead_0000 | (32'h1234 << order), 4'b1111, order, write_cycle);
        expect_register(REG_CLEAR_VALUE, 32'h1234 << order, "clear value width");
        axi_write(REG_VIEWPORT_X, 32'hffff_ffff, 4'b1111, order, write_cycle);
        expect_register(REG_VIEWPORT_X, 32'h0fff_0fff, "viewport width");
        axi_write(REG_VIEWPORT_Y, 32'hffff_ffff, 4'b1111, order, write_cycle);
        expect_register(REG_VIEWPORT_Y, 32'h0fff_0fff, "viewport width");
        axi_write(REG_CLEAR_VALUE, 32'h0000_5a5a, 4'b0010, order, write_cycle);
        expect_register(REG_CLEAR_VALUE, shadow_read(REG_CLEAR_VALUE), "clear value strobe");
      end

      // Every bit of each configuration register set alone and cleared alone: a field
      // bit that is lost or moved on the way in or out reads back wrong
      config_address[0] = REG_ENGINE;
      config_address[1] = REG_VIEWPORT_X;
      config_address[2] = REG_VIEWPORT_Y;
      config_address[3] = REG_CLEAR_VALUE;
      config_mask[0]    = 32'h0000_0007;
      config_mask[1]    = 32'h0fff_0fff;
      config_mask[2]    = 32'h0fff_0fff;
      config_mask[3]    = 32'h0000_ffff;
      for (int r = 0; r < 4; r++) begin
        for (int b = 0; b < 32; b++) begin
          write_register(config_address[r], 32'd1 << b);
          expect_register(config_address[r], (32'd1 << b) & config_mask[r], $sformatf("bit %0d set alone", b));
          write_register(config_address[r], ~(32'd1 << b));
          expect_register(config_address[r], ~(32'd1 << b) & config_mask[r], $sformatf("bit %0d cleared alone", b));
        end
      end

      // Read-only and unmapped addresses ignore writes
      write_register(REG_ID, 32'h0);
      write_register(REG_STATUS, 32'hffff_ffff);
      write_register(REG_TRI_COUNT, 32'h1234);
      write_register(REG_STALE_COUNT, 32'h1234);
      write_register(12'h01c, 32'hffff_ffff);
      write_register(12'h040, 32'hffff_ffff);
      expect_register(REG_ID, ID_VALUE, "ID after write");
      expect_register(REG_STATUS, 32'h44, "STATUS after write");
      expect_register(REG_TRI_COUNT, 0, "TRI_COUNT after write");
      expect_register(REG_STALE_COUNT, 0, "STALE_COUNT after write");
      expect_register(12'h01c, 0, "unmapped after write");
      expect_register(12'h040, 0, "unmapped after write");
      expect_register(REG_ENGINE, shadow_read(REG_ENGINE), "engine after other writes");

      // A read and a write of one register at one edge
      write_register(REG_CLEAR_VALUE, 32'h1234);
      axi_acquire();
      step_cfg();
      aw_start    = aw_events;
      w_start     = w_events;
      ar_start    = ar_events;
      b_start     = b_events;
      r_start     = r_events;
      vif.axi_awvalid = 1'b1;
      vif.axi_awaddr  = REG_CLEAR_VALUE;
      vif.axi_wvalid  = 1'b1;
      vif.axi_wdata   = 32'h5678;
      vif.axi_wstrb   = 4'hf;
      vif.axi_arvalid = 1'b1;
      vif.axi_araddr  = REG_CLEAR_VALUE;
      waited      = 0;
      while (vif.axi_awvalid || vif.axi_wvalid || vif.axi_arvalid) begin
        step_cfg();
        if (waited++ > 100) abort_run("read and write at one edge not taken");
        if (aw_events != aw_start) vif.axi_awvalid = 1'b0;
        if (w_events != w_start) vif.axi_wvalid = 1'b0;
        if (ar_events != ar_start) vif.axi_arvalid = 1'b0;
      end
      write_cycle = aw_event_cfg;
      read_cycle  = ar_event_cfg;
      vif.axi_bready  = 1'b1;
      vif.axi_rready  = 1'b1;
      while (b_events == b_start || r_events == r_start) begin
        step_cfg();
        if (waited++ > 200) abort_run("read and write at one edge not answered");
        if (b_events != b_start) vif.axi_bready = 1'b0;
        if (r_events != r_start) vif.axi_rready = 1'b0;
      end
      vif.axi_bready = 1'b0;
      vif.axi_rready = 1'b0;
      read_data  = r_event_data;
      axi_lock   = 0;
      shadow_write(REG_CLEAR_VALUE, 32'h5678, 4'hf);
      if (read_cycle != write_cycle) fail($sformatf("read and write offered together were taken at cfg cycles %0d and %0d", read_cycle, write_cycle));
      else if (read_data !== 32'h1234) fail($sformatf("read at the edge of a write returned 0x%08h, expected the old 0x00001234", read_data));
      expect_register(REG_CLEAR_VALUE, 32'h5678, "after read and write at one edge");

      // Triangles and updates for the counters; stamps held back to fill the engine
      configure(3, 32'h0eff_0000, 32'h086f_0000, 32'hffff, 1'b0);
      ready_mode[0] = READY_BLOCKED;
      ready_mode[1] = READY_BLOCKED;
      tri_pause = 0;
      taken_before = tris_taken;
      for (int n = 0; n < 90; n++) tri_queue.push_back(small_triangle(3, range(0, 59), range(0, 67), range(16'h1000, 16'h6000)));
      core_cycles(1500);
      $display("registers: %0d triangles taken with both stamp ports blocked", tris_taken - taken_before);

      // CONTROL while busy is ignored
      tri_pause = 1;
      old_epoch = model.epoch;
      expect_command = 1;
      axi_write(REG_CONTROL, 32'h1, 4'hf, 0, write_cycle);
      read_status(status);
      if (status[COMMAND_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%08h: APPLY with stamps blocked not busy", status));
      axi_write(REG_CONTROL, 32'h2, 4'hf, 0, write_cycle);
      read_status(status);
      if (status[COMMAND_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%08h: APPLY finished while stamps are blocked", status));
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;
      wait_status(COMMAND_BUSY, 1'b0, 40000, "APPLY while busy");
      model.command_done();
      read_status(status);
      if (status[EPOCH] !== old_epoch) fail("CLEAR written while busy was not ignored: the epoch changed");
      tri_pause = 0;
      wait_queue_taken(40000);
      for (int n = 0; n < 40; n++) push_update(range(0, 59), range(0, 67), range(0, 15), range(16'h6000, 16'h7fff), model.epoch);
      for (int n = 0; n < 7; n++) push_update(range(0, 59), range(0, 67), range(0, 15), 16'h1000, !model.epoch);
      for (int n = 0; n < 6; n++) tri_queue.push_back(empty_box_triangle());
      traffic(60, 40, 30, 20, 0, 0, 4);
      drain("registers");
      if (!model.update_counts_exact) fail("registers: bench sent updates whose count is not defined");
      check_counters("registers", 1);
    endtask

    // DIRECTED COMMAND STEPS
    task start_command(bit apply, bit clear, output longint accept_cycle);
      expect_command = 1;
      axi_write(REG_CONTROL, {30'd0, clear, apply}, 4'hf, 0, accept_cycle);
    endtask

    task end_command(string label);
      logic [31:0] status;
      wait_status(COMMAND_BUSY, 1'b0, 20000, label);
      model.command_done();
      read_status(status);
      if (status[EPOCH] !== model.epoch) fail($sformatf("%s: STATUS.EPOCH %b after the command, expected %b", label, status[EPOCH], model.epoch));
      if (status[UPDATE_READY] !== 1'b1) wait_status(UPDATE_READY, 1'b1, 2000, {label, ", update ready"});
    endtask

    task write_setup(int engine, int viewport_x, int viewport_y, int clear_value);
      write_register(REG_ENGINE, engine);
      write_register(REG_VIEWPORT_X, viewport_x);
      write_register(REG_VIEWPORT_Y, viewport_y);
      write_register(REG_CLEAR_VALUE, clear_value);
    endtask

    // The bench's depth unit keeps every update and marker return until released
    function void hold_depth();
      depth_pinned = 1;
      set_depth_mode(DEPTH_HELD);
    endfunction

    function void release_depth();
      set_depth_mode(DEPTH_FLOWING);
      depth_pinned = 0;
    endfunction

    task wait_markers_seen(string label);
      int waited;
      waited = 0;
      while (model.markers_expected[0].size() > 0 || model.markers_expected[1].size() > 0) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > 5000)
          abort_run($sformatf("%s: markers due on ports 0 and 1 (%0d and %0d) not sent within 5000 cycles", label,
                              model.markers_expected[0].size(), model.markers_expected[1].size()));
      end
    endtask

    task expect_status(int bit_index, bit value, string label);
      logic [31:0] status;
      read_status(status);
      if (status[bit_index] !== value)
        fail($sformatf("%s: STATUS bit %0d is %b, expected %b (STATUS 0x%08h)", label, bit_index, status[bit_index], value, status));
    endtask

    // One triangle over a whole owned block and a little beyond
    function bit [447:0] block_triangle(int engine, int lbx, int lby, int depth);
      int x;
      int y;
      x = block_origin_x(engine, lbx);
      y = block_origin_y(engine, lby);
      return build_triangle(16 * x - 8, 16 * y - 8, 16 * (x + 40), 16 * y - 8, 16 * x - 8, 16 * (y + 40), 16, 0, 0,
                            (longint'(depth) <<< 16) + 16'h8000, 0);
    endfunction

    // TEST: DEPTH WINDOW
    // Steep planes break the old rule over 0 to 4096 and keep the window rule; each block the
    // triangle covers is filled just above its covered depths, so a wrapped corner culls.
    task window_round(int engine, int number, ref bit used[int], ref int old_rule_broken);
      bit [447:0]     word;
      triangle_record record;
      int             farthest[int];
      int             tries;
      int             size;
      int             ox;
      int             oy;
      longint         x[3];
      longint         y[3];
      longint         za;
      longint         zb;
      tries = 0;
      forever begin
        bit clean;
        size = range(3, 40);
        ox   = range(model.setup.vx0, model.setup.vx1 - size);
        oy   = range(model.setup.vy0, model.setup.vy1 - size);
        if (chance(25)) ox = model.setup.vx1 - size + range(-3, 3);
        if (chance(25)) oy = model.setup.vy1 - size + range(-3, 3);
        if (ox < 0) ox = 0;
        if (oy < 0) oy = 0;
        for (int k = 0; k < 3; k++) begin
          x[k] = 16 * ox + range(0, 16 * size);
          y[k] = 16 * oy + range(0, 16 * size);
        end
        if (chance(50)) begin
          x[0] = 16 * ox;
          y[0] = 16 * oy;
          x[1] = 16 * (ox + size);
          y[1] = 16 * oy + range(0, 16 * size / 3);
          x[2] = 16 * ox + range(0, 16 * size / 3);
          y[2] = 16 * (oy + size);
        end
        spread_vertices(x, y, 16);
        word = build_triangle(x[0], y[0], x[1], y[1], x[2], y[2], 16, 0, 0, 0, 0);
        za   = (chance(50) ? 1 : -1) * (chance(50) ? 64'sh0080_0000 : range(16'h0010, 16'h0080) * 64'sh1_0000);
        zb   = (chance(50) ? 1 : -1) * range(0, 16'h0080) * 64'sh1_0000;
        if (chance(30)) zb = (chance(50) ? 1 : -1) * 64'sh0080_0000;
        steep_depth(word, 16'h3000, ox + size / 2, oy + size / 2, za, zb);
        record = new(word, model.setup, model.epoch, model.era, vif.core_cycle);
        farthest.delete();
        if (!record.intake_drop && record.exact) begin
          for (int qy = record.area_y0 >> 1; qy <= record.area_y1 >> 1; qy++) begin
            for (int qx = record.area_x0 >> 1; qx <= record.area_x1 >> 1; qx++) begin
              int key;
              if (record.quad_coverage(qx, qy) == 0) continue;
              key = block_key(qx >> 5, qy >> 4);
              if (!farthest.exists(key)) farthest[key] = 0;
              farthest[key] = max_int(farthest[key], record.quad_nearest(qx, qy));
            end
          end
        end
        clean = farthest.num() > 0;
        foreach (farthest[key]) if (used.exists(key) || farthest[key] < 16'h0800 || farthest[key] > 16'h6000) clean = 0;
        tries++;
        if (clean) break;
        if (tries > 300) begin
          fail("bench found no triangle for a depth window round");
          return;
        end
      end
      if (!fits32(record.a[3], record.b[3], longint'(record.c[3]))) old_rule_broken++;

      // Block maxima a little above the farthest covered quad of each block
      foreach (farthest[key]) begin
        int level;
        level = farthest[key] + range(0, 16'h0020);
        used[key] = 1;
        fill_block(key % 64, key / 64, level, model.epoch);
        model.exact_max[key] = level;
      end
      wait_updates_taken(4000);
      core_cycles(16);
      lone_walk(word, 0, $sformatf("depth window round %0d, za 0x%08h zb 0x%08h zc 0x%08h", number, record.a[3],
                                   record.b[3], record.c[3]));
    endtask

    task test_depth_window();
      bit          used[int];
      int          old_rule_broken;
      int          engine;
      bit [447:0]  word;
      old_rule_broken = 0;

      // Design review case, flat form: engine 1, box x 21..23 y 0..15 at 0x1000, block maximum 0x6000
      configure_full(1);
      fill_block(0, 0, 16'h6000, model.epoch);
      wait_updates_taken(1000);
      core_cycles(16);
      tri_pause = 0;
      word = build_triangle(21, 0, 23, 0, 21, 15, 1, 0, 0, 32'h1000_0000, 0);
      tri_queue.push_back(word);
      word = build_triangle(23, 0, 23, 15, 21, 15, 1, 0, 0, 32'h1000_0000, 0);
      tri_queue.push_back(word);
      drain("depth window, review case");
      used[block_key(0, 0)] = 1;

      // Full viewport, then a viewport that cuts boxes
      engine = random_engine();
      configure_full(engine);
      for (int n = 0; n < 40; n++) window_round(engine, n, used, old_rule_broken);
      engine = (engine + range(1, 7)) % 8;
      used.delete();
      configure(engine, {4'd0, 12'(range(1800, 3000)), 4'd0, 12'(range(1, 300))},
                {4'd0, 12'(range(1000, 2000)), 4'd0, 12'(range(1, 200))}, 16'hffff, 1'b0);
      for (int n = 40; n < 80; n++) window_round(engine, n, used, old_rule_broken);
      $display("depth window: %0d of 80 depth planes break the rule over 0 to 4096, %0d must-send quads", old_rule_broken,
               model.must_send_quads);
      if (old_rule_broken < 40) fail($sformatf("only %0d of 80 depth planes leave 32 bits over 0 to 4096", old_rule_broken));
      check_counters("depth window", 1);
    endtask

    // TEST: MARKERS
    task test_marker();
      int          engine;
      int          lbx;
      int          lby;
      longint      accept_cycle;
      logic [31:0] status;
      logic [31:0] stale_before;
      logic [31:0] stale_after;
      bit          old_epoch;

      // (a) Updates of the first clear period held across CLEAR, a short pass and CLEAR
      engine = random_engine();
      configure_full(engine);
      lbx = range(0, 59);
      lby = range(0, last_local_row(engine));
      expect_status(MARKERS_OUT, 1'b0, "marker (a), before");
      hold_depth();
      tri_pause = 0;
      cover_block(engine, lbx, lby, 16'h1000);
      drain("marker (a), near triangle");
      fill_block(lbx, lby, 16'h1000, model.epoch);
      command(1'b0, 1'b1);
      wait_markers_seen("marker (a), first clear");
      core_cycles(8);
      expect_status(MARKERS_OUT, 1'b1, "marker (a), first clear's markers held");
      tri_pause = 0;
      for (int n = 0; n < 6; n++)
        tri_queue.push_back(small_triangle(engine, (lbx + 1 + n) % 60, range(0, last_local_row(engine)), 16'h4000));
      drain("marker (a), short pass");
      old_epoch = model.epoch;
      start_command(1'b0, 1'b1, accept_cycle);
      core_cycles(2000);
      read_status(status);
      if (status[COMMAND_BUSY] !== 1'b1) begin
        fail($sformatf("marker (a): the second CLEAR finished (STATUS 0x%08h) while the first clear's markers were held in the depth unit",
                       status));
        model.command_done();
      end else begin
        if (status[EPOCH] !== old_epoch || status[CLEAR_BUSY] !== 1'b1 || status[MARKERS_OUT] !== 1'b1)
          fail($sformatf("marker (a): STATUS 0x%08h while the second CLEAR waits, expected epoch %0d, CLEAR_BUSY and MARKERS_OUT",
                         status, old_epoch));
      end
      release_depth();
      if (model.command_pending) end_command("marker (a), second clear");
      wait_updates_taken(2000);
      core_cycles(30);
      tri_pause = 0;
      cover_block(engine, lbx, lby, 16'h3000);
      drain("marker (a), far triangle");
      check_counters("marker (a)", 1);

      // (b) The same across a core reset; the depth unit keeps its updates
      lbx = range(0, 59);
      lby = range(0, 66);
      hold_depth();
      tri_pause = 0;
      cover_block(engine, lbx, lby, 16'h1000);
      drain("marker (b), near triangle");
      fill_block(lbx, lby, 16'h1000, model.epoch);
      core_cycles(range(0, 40));
      pulse_core_reset(range(4, 30));
      wait_status(UPDATE_READY, 1'b1, 2000, "marker (b), initialization");
      wait_markers_seen("marker (b), initialization");
      configure_full(0);
      expect_status(MARKERS_OUT, 1'b1, "marker (b), tag-0 markers held");
      read_register(REG_STALE_COUNT, stale_before);
      release_depth();
      wait_updates_taken(2000);
      core_cycles(30);
      read_register(REG_STALE_COUNT, stale_after);
      if (stale_after - stale_before != 16)
        fail($sformatf("marker (b): STALE_COUNT rose by %0d for the 16 updates held across the core reset", stale_after - stale_before));
      tri_pause = 0;
      cover_block(0, lbx, lby, 16'h3000);
      drain("marker (b), far triangle");
      check_counters("marker (b)", 1);

      // (c) Tags 1, 2, 3, 1, 2; returns of a wrong tag are ignored
      engine = random_engine();
      configure_full(engine);
      for (int k = 0; k < 5; k++) begin
        returns_withheld = (k == 1 || k == 3);
        command(1'b0, 1'b1);
        wait_markers_seen($sformatf("marker (c) clear %0d", k));
        if (returns_withheld) begin
          core_cycles(8);
          expect_status(MARKERS_OUT, 1'b1, $sformatf("marker (c) clear %0d, returns withheld", k));
          for (int p = 0; p < 2; p++) begin
            bit [63:0] wrong;
            wrong        = '0;
            wrong[34]    = 1'b1;
            wrong[36:35] = 2'(model.marker_out_tag[p] + 1 + (k & 2));
            wrong[37]    = p[0];
            depth_queue.push_back(wrong);
            depth_era.push_back(NO_ERA);
          end
          wait_updates_taken(1000);
          core_cycles(12);
          expect_status(MARKERS_OUT, 1'b1, $sformatf("marker (c) clear %0d, returns of a wrong tag", k));
          release_returns();
          wait_updates_taken(1000);
        end
        tri_pause = 0;
        traffic(20, 40, 30, 20, 0, 10, 4);
        drain($sformatf("marker (c) clear %0d", k));
      end
      $display("marker: %0d marker words checked, %0d returns taken", model.markers_checked, model.returns_taken);
      check_counters("marker (c)", 1);
    endtask

    // TEST: ENGINE CHANGE
    task test_engine_change();
      bit [447:0]  word;
      bit          old_epoch;
      int          lbx;
      int          lby;
      longint      accept_cycle;
      logic [31:0] status;

      // Design review case: engine 0's updates for block (0,0) arrive after the APPLY to engine 1
      configure_full(0);
      hold_depth();
      tri_pause = 0;
      cover_block(0, 0, 0, 16'h1000);
      drain("engine change, engine 0 near triangle");
      fill_block(0, 0, 16'h1000, model.epoch);
      old_epoch = model.epoch;
      configure(1, 32'h0eff_0000, 32'h086f_0000, 16'h2000, 1'b0);
      if (model.epoch == old_epoch) fail("engine change: bench model did not flip the epoch");
      release_depth();
      wait_updates_taken(2000);
      core_cycles(30);
      lone_walk(block_triangle(1, 0, 0, 16'h3000), 1, "engine change, far triangle alone");
      tri_pause = 0;
      cover_block(1, 0, 0, 16'h3000);
      drain("engine change, far triangles");
      check_counters("engine change, APPLY alone", 1);

      // APPLY and CLEAR with an engine change: one flip, the clear value written
      old_epoch = model.epoch;
      configure(2, 32'h0eff_0000, 32'h086f_0000, 16'h2000, 1'b1);
      if (model.epoch == old_epoch) fail("engine change with CLEAR: bench model did not flip the epoch");
      lbx = range(0, 59);
      lby = range(0, 67);
      tri_pause = 0;
      cover_block(2, lbx, lby, 16'h1800);
      drain("engine change with CLEAR, near triangles");
      core_cycles(20);

      // A lone walk behind the clear value reads that value as its bound
      model.exact_max[block_key(lbx, lby)] = 16'h2000;
      lone_walk(block_triangle(2, lbx, lby, 16'h3000), 0, "engine change with CLEAR, triangle behind the clear value");
      model.exact_max.delete();
      check_counters("engine change, APPLY and CLEAR", 1);

      // The clear of an engine change waits for the markers of the previous clear
      returns_withheld = 1;
      command(1'b0, 1'b1);
      wait_markers_seen("engine change, clear before");
      old_epoch = model.epoch;
      write_setup(3, 32'h0eff_0000, 32'h086f_0000, 16'h3000);
      start_command(1'b1, 1'b0, accept_cycle);
      core_cycles(2000);
      read_status(status);
      if (status[COMMAND_BUSY] !== 1'b1 || status[EPOCH] !== old_epoch)
        fail($sformatf("engine change: STATUS 0x%08h, the APPLY's clear went ahead while the previous markers were held",
                       status));
      release_returns();
      end_command("engine change behind held markers");
      lone_walk(block_triangle(3, range(0, 59), range(0, 66), 16'h3800), 1, "engine change behind held markers, far triangle");
      check_counters("engine change behind held markers", 1);
    endtask

    // TEST: VIEWPORT EDGES AND SHORT BOXES
    function bit [447:0] edge_triangle();
      int         side;
      int         px;
      int         py;
      int         size;
      longint     x[3];
      longint     y[3];
      bit [447:0] word;
      side = range(0, 3);
      px   = range(model.setup.vx0, model.setup.vx1);
      py   = range(model.setup.vy0, model.setup.vy1);
      case (side)
        0:       px = model.setup.vx0;
        1:       px = model.setup.vx1;
        2:       py = model.setup.vy0;
        default: py = model.setup.vy1;
      endcase
      size = range(2, 40);
      for (int k = 0; k < 3; k++) begin
        x[k] = 16 * px + range(-16 * size, 16 * size);
        y[k] = 16 * py + range(-16 * size, 16 * size);
        if (x[k] < 0) x[k] = 0;
        if (y[k] < 0) y[k] = 0;
      end
      spread_vertices(x, y, 16);
      word = triangle_at_depth(x[0], y[0], x[1], y[1], x[2], y[2], 16, range(16'h0400, 16'h7000), px, py,
                               range(-2048, 2048), range(-2048, 2048), 0);
      return word;
    endfunction

    task test_viewport_edge();
      int         engine;
      bit [447:0] word;
      int         vx0;
      int         vx1;
      int         vy0;
      int         vy1;
      longint     outside_stamps;

      // Design review case: last column 100, triangle over x 96 to 110
      configure(2, 32'h0064_0000, 32'h086f_0000, 16'hffff, 1'b0);
      tri_pause = 0;
      tri_queue.push_back(build_triangle(96, 2, 110, 2, 96, 13, 1, 0, 0, 32'h1000_0000, 0));
      tri_queue.push_back(build_triangle(110, 2, 110, 13, 96, 13, 1, 0, 0, 32'h1000_0000, 0));
      tri_queue.push_back(build_triangle(96, 34, 110, 34, 96, 45, 1, 0, 0, 32'h1000_0000, 0));
      drain("viewport edge, review case");

      // Odd and even first and last columns and rows
      for (int round = 0; round < 16; round++) begin
        engine = random_engine();
        vx0 = 2 * range(1, 600) + (round & 1);
        vx1 = 2 * range(vx0 / 2 + 8, 1919) + ((round >> 1) & 1);
        vy0 = 2 * range(1, 300) + ((round >> 2) & 1);
        vy1 = 2 * range(vy0 / 2 + 8, 1079) + ((round >> 3) & 1);
        configure(engine, {4'd0, 12'(vx1), 4'd0, 12'(vx0)}, {4'd0, 12'(vy1), 4'd0, 12'(vy0)}, 16'hffff, 1'b0);
        tri_pause = 0;
        for (int n = 0; n < 40; n++) begin
          while (tri_queue.size() >= 8) @(posedge vif.core_clk);
          word = edge_triangle();
          if (chance(30)) begin
            int box[4];
            box[0] = int'(word[395:384]) + range(0, 5);
            box[1] = int'(word[407:396]) + range(0, 5);
            box[2] = int'(word[419:408]) - range(0, 5);
            box[3] = int'(word[431:420]) - range(0, 5);
            if (box[0] <= box[2]) begin
              word[395:384] = 12'(box[0]);
              word[419:408] = 12'(box[2]);
            end
            if (box[1] <= box[3]) begin
              word[407:396] = 12'(box[1]);
              word[431:420] = 12'(box[3]);
            end
          end
          tri_queue.push_back(word);
        end
        drain($sformatf("viewport edge round %0d, x %0d..%0d y %0d..%0d", round, vx0, vx1, vy0, vy1));
      end

      // Boxes shorter than the coverage under the full viewport
      configure_full(random_engine());
      tri_pause = 0;
      for (int n = 0; n < 200; n++) begin
        while (tri_queue.size() >= 8) @(posedge vif.core_clk);
        tri_queue.push_back(short_box_triangle(range(16'h0400, 16'h7000)));
      end
      drain("viewport edge, short boxes");

      // Count the covered pixels outside the box that were sent
      outside_stamps = 0;
      foreach (model.triangles[id]) begin
        triangle_record record;
        record = model.triangles[id];
        foreach (record.received[key]) begin
          int qx;
          int qy;
          qx = key % 2048;
          qy = key / 2048;
          for (int k = 0; k < 4; k++) begin
            int px;
            int py;
            px = 2 * qx + (k & 1);
            py = 2 * qy + (k >> 1);
            if (record.received[key][k] && (px < record.x0 || px > record.x1 || py < record.y0 || py > record.y1))
              outside_stamps++;
          end
        end
      end
      $display("viewport edge: %0d covered pixels outside their boxes sent", outside_stamps);
      if (outside_stamps == 0) fail("viewport edge: no triangle had covered pixels outside its box in a visited root child");
      check_counters("viewport edge", 1);
    endtask

    // TEST: VIEWPORTS IN THE UPPER COORDINATE RANGE
    // The other viewport runs keep the first column below 1,202 and the first row below
    // 602, so the top bit of VX0 and VY0 never reaches the intake or the evaluators.
    // Here each round's viewport starts at or beyond column 2,048, and in four rounds also
    // at or beyond row 2,048, with triangles over all four edges; a stamp outside the
    // viewport or a missing one fails.
    task test_viewport_far();
      int         engine;
      int         vx0;
      int         vx1;
      int         vy0;
      int         vy1;
      int         left_cut;
      int         top_cut;

      for (int round = 0; round < 8; round++) begin
        engine = random_engine();
        // Round 0 starts at exactly 2,048 in x; rounds 4 to 7 also start at or beyond
        // 2,048 in y, up to 2,140 so that eight rows stay below the last row 2,159
        vx0 = (round == 0) ? 2048 : range(2048, 3800);
        vx1 = range(vx0 + 8, 3839);
        if (round < 4) begin
          vy0 = range(0, 2000);
        end else begin
          vy0 = (round == 4) ? 2048 : range(2048, 2140);
        end
        vy1 = range(vy0 + 8, 2159);
        configure(engine, {4'd0, 12'(vx1), 4'd0, 12'(vx0)}, {4'd0, 12'(vy1), 4'd0, 12'(vy0)}, 16'hffff, 1'b0);
        tri_pause = 0;
        for (int n = 0; n < 40; n++) begin
          while (tri_queue.size() >= 8) @(posedge vif.core_clk);
          tri_queue.push_back(edge_triangle());
        end
        drain($sformatf("far viewport round %0d, x %0d..%0d y %0d..%0d", round, vx0, vx1, vy0, vy1));
      end

      // Count the triangles with covered, owned pixels inside their box but before the
      // first column or the first row: only the viewport holds those pixels back
      left_cut = 0;
      top_cut  = 0;
      foreach (model.triangles[id]) begin
        triangle_record record;
        bit             left;
        bit             top;
        record = model.triangles[id];
        if (record.setup.vx0 < 2048) continue;
        left = 0;
        top  = 0;
        for (int y = record.sent_y0; y <= record.sent_y1 && y <= 2159; y++) begin
          for (int x = record.sent_x0; x <= record.sent_x1 && x <= 3839; x++) begin
            if (record.plane(0, x, y) >= 0 && record.plane(1, x, y) >= 0 && record.plane(2, x, y) >= 0
                && owned(record.setup.engine, x, y)) begin
              if (x < record.setup.vx0 && y >= record.setup.vy0 && y <= record.setup.vy1) left = 1;
              if (y < record.setup.vy0 && x >= record.setup.vx0 && x <= record.setup.vx1) top = 1;
            end
          end
        end
        left_cut += int'(left);
        top_cut  += int'(top);
      end
      $display("far viewport: %0d triangles covered pixels before the first column, %0d before the first row",
               left_cut, top_cut);
      if (left_cut == 0) fail("far viewport: no triangle covered a pixel before the first column");
      if (top_cut == 0) fail("far viewport: no triangle covered a pixel before the first row");
      check_counters("far viewport", 1);
    endtask

    // TEST: STAMP ORDER AND IDLE
    task idle_after_release(int port, string label);
      logic [31:0] status;
      int          polls;
      longint      idle_cycle;
      polls = 0;
      ready_mode[port] = READY_ALWAYS;
      forever begin
        read_status(status);
        if (status[IDLE] === 1'b1) break;
        polls++;
        if (polls > 2000) abort_run($sformatf("%s: IDLE stayed low after the port was released", label));
      end
      idle_cycle = last_status_cycle;
      core_cycles(40);
      for (int p = 0; p < 2; p++) begin
        if (last_stamp_cycle[p] >= idle_cycle - 1)
          fail($sformatf("%s: IDLE read 1 at cycle %0d, port %0d transferred at cycle %0d", label, idle_cycle, p,
                         last_stamp_cycle[p]));
      end
      $display("%s: IDLE read 1 at cycle %0d, last transfers at cycles %0d and %0d", label, idle_cycle,
               last_stamp_cycle[0], last_stamp_cycle[1]);
    endtask

    task test_order_idle();
      int          engine;
      int          port;
      logic [31:0] status;
      logic        pending;
      engine = random_engine();
      configure_full(engine);
      for (int round = 0; round < 6; round++) begin
        int x;
        int y;
        port = round % 2;

        // A walk that has ended with its few stamps still in the queue of port 0
        ready_mode[0] = READY_BLOCKED;
        ready_mode[1] = READY_ALWAYS;
        x = block_origin_x(engine, range(0, 59)) + range(0, 11);
        y = block_origin_y(engine, range(0, last_local_row(engine))) + range(0, 11);
        tri_pause = 0;
        tri_queue.push_back(build_triangle(16 * x, 16 * y, 16 * (x + 4), 16 * y, 16 * x, 16 * (y + 4), 16, 0, 0,
                                           32'h2000_8000, 0));
        wait_queue_taken(2000);
        stop_triangles();
        core_cycles(200);
        if (vif.stamp0_valid !== 1'b1) fail($sformatf("order and idle round %0d: the small walk left no stamp waiting on port 0", round));
        for (int k = 0; k < 3; k++) begin
          read_status(status);
          if (status[IDLE] !== 1'b0)
            fail($sformatf("order and idle round %0d: IDLE read 1 at cycle %0d with the stamps of an ended walk waiting on port 0",
                           round, last_status_cycle));
          core_cycles(range(10, 100));
        end
        idle_after_release(0, $sformatf("order and idle round %0d, small walk", round));

        // Stamps waiting on a port held not-ready
        ready_mode[port]     = READY_BLOCKED;
        ready_mode[1 - port] = READY_ALWAYS;
        tri_pause = 0;
        for (int n = 0; n < 10; n++) tri_queue.push_back(small_triangle(engine, range(0, 59), range(0, last_local_row(engine)), 16'h3000));
        wait_queue_taken(20000);
        stop_triangles();
        core_cycles(800);
        pending = (port == 0) ? vif.stamp0_valid : vif.stamp1_valid;
        if (pending !== 1'b1) fail($sformatf("order and idle round %0d: no stamp waits on port %0d, the round tests nothing", round, port));
        for (int k = 0; k < 4; k++) begin
          read_status(status);
          if (status[IDLE] !== 1'b0)
            fail($sformatf("order and idle round %0d: IDLE read 1 at cycle %0d with stamps waiting on port %0d", round,
                           last_status_cycle, port));
          core_cycles(range(10, 200));
        end
        idle_after_release(port, $sformatf("order and idle round %0d", round));

        // A marker waiting on a port held not-ready
        ready_mode[port] = READY_BLOCKED;
        command(1'b0, 1'b1);
        core_cycles(20);
        read_status(status);
        if (status[IDLE] !== 1'b0 || status[MARKERS_OUT] !== 1'b1)
          fail($sformatf("order and idle round %0d: STATUS 0x%08h with a marker waiting on port %0d, expected IDLE low and MARKERS_OUT",
                         round, status, port));
        idle_after_release(port, $sformatf("order and idle round %0d, marker", round));
        drain($sformatf("order and idle round %0d", round));
      end
      check_counters("order and idle", 1);
    endtask

    // TEST: EVALUATION UNDER A HELD STAMP PORT
    // Eight one-quad walks fill the stamp queue of port 0 and end. A walk whose root is
    // one 8x8 tile then evaluates that tile and its 4x4 quadrants, and stops at their quads.
    function bit [447:0] quad_triangle(int x, int y);
      return triangle_at_depth(16 * x, 16 * y, 16 * (x + 2) - 1, 16 * y, 16 * x, 16 * (y + 2) - 1, 16, 16'h3000,
                               x, y, 0, 0, 0);
    endfunction

    function bit [447:0] corner_tile_triangle(int x, int y);
      longint cx[3];
      longint cy[3];
      int     corner;
      corner = range(0, 3);
      for (int v = 0; v < 3; v++) begin
        int k;
        k     = (v == 0) ? corner : corner ^ v;
        cx[v] = (k & 1) ? 16 * (x + 8) - 1 : 16 * x;
        cy[v] = (k & 2) ? 16 * (y + 8) - 1 : 16 * y;
      end
      return triangle_at_depth(cx[0], cy[0], cx[1], cy[1], cx[2], cy[2], 16, 16'h3000, x + 4, y + 4, 0, 0, 0);
    endfunction

    task test_stamp_hold();
      int          engine;
      int          ids[$];
      logic [31:0] eval_start;
      logic [31:0] eval_now;
      longint      expected;
      longint      above_quads;
      int          x;
      int          y;
      bit [447:0]  word;
      engine = random_engine();
      configure_full(engine);
      for (int round = 0; round < 3; round++) begin
        string label;
        label = $sformatf("stamp hold round %0d", round);
        ready_mode[0] = READY_BLOCKED;
        ready_mode[1] = READY_ALWAYS;
        ids.delete();
        read_register(REG_EVAL_COUNT, eval_start);

        // One walk at a time, so that each root goes to evaluator 0 on the tie
        x = block_origin_x(engine, range(0, 59));
        y = block_origin_y(engine, range(0, last_local_row(engine)));
        tri_pause = 0;
        for (int n = 0; n < 8; n++) begin
          word = quad_triangle(x + 2 * (n % 4) + 8 * (n / 4), y + 2 * range(0, 7));
          ids.push_back(int'(word[447:432]));
          tri_queue.push_back(word);
          wait_queue_taken(2000);
          core_cycles(30);
        end
        core_cycles(100);
        expected = 0;
        foreach (ids[i]) expected += model.triangles[ids[i]].evaluations();
        read_register(REG_EVAL_COUNT, eval_now);
        if (vif.stamp0_valid !== 1'b1) fail($sformatf("%s: no stamp waits on port 0, the round tests nothing", label));
        if (eval_now - eval_start != 32'(expected))
          fail($sformatf("%s: EVAL_COUNT grew by %0d for eight one-quad walks with room in the stamp queue, expected %0d",
                         label, eval_now - eval_start, expected));

        // The stamp queue is full now
        x = block_origin_x(engine, range(0, 59)) + 8 * range(0, 1);
        y = block_origin_y(engine, range(0, last_local_row(engine))) + 8 * range(0, 1);
        word = corner_tile_triangle(x, y);
        ids.push_back(int'(word[447:432]));
        tri_queue.push_back(word);
        wait_queue_taken(2000);
        stop_triangles();
        core_cycles(300);
        above_quads = model.triangles[ids[8]].evaluations(2);
        read_register(REG_EVAL_COUNT, eval_now);
        if (eval_now - eval_start != 32'(expected + above_quads))
          fail($sformatf("%s: EVAL_COUNT grew by %0d with the stamp queue of port 0 full, expected %0d: %0d for the one-quad walks and %0d tiles above quad level of %s",
                         label, eval_now - eval_start, expected + above_quads, expected, above_quads,
                         model.triangles[ids[8]].text()));
        if (vif.stamp0_valid !== 1'b1 || vif.stamp1_valid === 1'b1)
          fail($sformatf("%s: stamp valids %b%b with only port 0 holding stamps", label, vif.stamp1_valid, vif.stamp0_valid));

        // Release, and every walk finishes on port 0
        ready_mode[0] = READY_ALWAYS;
        drain(label);
        expected += model.triangles[ids[8]].evaluations();
        read_register(REG_EVAL_COUNT, eval_now);
        if (eval_now - eval_start != 32'(expected))
          fail($sformatf("%s: EVAL_COUNT grew by %0d over the round, the traversal evaluates %0d child tiles", label,
                         eval_now - eval_start, expected));
        foreach (ids[i]) begin
          if (model.triangles[ids[i]].port != 0)
            fail($sformatf("%s: %s left on port %0d, expected port 0", label, model.triangles[ids[i]].text(),
                           model.triangles[ids[i]].port));
        end
        $display("%s: %0d evaluations of one-quad walks, then %0d above quad level with the stamp queue full, %0d in all",
                 label, expected - model.triangles[ids[8]].evaluations(), above_quads, expected);
      end
      check_counters("stamp hold", 1);
    endtask

    // TEST: COMMAND END AFTER A CFG RESET
    // A CLEAR is held in its drain by a stamp on port 0 while the register file is reset,
    // so that only the core shows the command. STATUS is read at every other cfg_clk edge
    // while the port is released. Over the four rounds the release moves by one core_clk
    // cycle and the reads by one cfg_clk cycle, so that some read falls on each core_clk
    // edge around the end of the command.
    task test_command_end();
      int          engine;
      int          release_parity;
      int          read_phase;
      longint      accept_cycle;
      longint      r_start;
      logic [31:0] status;
      int          polls;
      int          clear_reads;
      int          busy_with_ready_low;
      longint      first_clear;
      longint      first_ready;
      engine = random_engine();
      configure_full(engine);
      for (int round = 0; round < 4; round++) begin
        string label;
        label          = $sformatf("command end round %0d", round);
        release_parity = round % 2;
        read_phase     = round / 2;

        // A one-quad walk leaves its stamp waiting on port 0
        ready_mode[0] = READY_BLOCKED;
        ready_mode[1] = READY_ALWAYS;
        tri_pause = 0;
        tri_queue.push_back(quad_triangle(block_origin_x(engine, range(0, 59)) + 2 * range(0, 7),
                                          block_origin_y(engine, range(0, last_local_row(engine))) + 2 * range(0, 7)));
        wait_queue_taken(2000);
        stop_triangles();
        core_cycles(60);
        if (vif.stamp0_valid !== 1'b1) fail($sformatf("%s: no stamp waits on port 0, the round tests nothing", label));
        start_command(1'b0, 1'b1, accept_cycle);
        core_cycles(20);
        expect_status(COMMAND_BUSY, 1'b1, {label, ", CLEAR held in its drain"});

        // Register file reset while the core holds the command
        axi_acquire();
        step_cfg();
        vif.cfg_rst_n  = 1'b0;
        cfg_port_low   = 1;
        cfg_fall_cycle = vif.cfg_cycle - 1;
        shadow_reset();
        repeat (6) step_cfg();
        vif.cfg_rst_n  = 1'b1;
        cfg_port_low   = 0;
        cfg_rise_cycle = vif.cfg_cycle - 1;
        repeat (4) step_cfg();
        while (vif.cfg_cycle % 2 != read_phase) step_cfg();

        // Back-to-back STATUS reads across the end of the command
        vif.axi_arvalid     = 1'b1;
        vif.axi_araddr      = REG_STATUS;
        vif.axi_rready      = 1'b1;
        r_start             = r_events;
        polls               = 0;
        clear_reads         = 0;
        busy_with_ready_low = 0;
        first_clear         = -1;
        first_ready         = -1;
        fork
          begin
            core_cycles(40);
            while (vif.core_cycle % 2 != release_parity) @(posedge vif.core_clk);
            ready_mode[0] = READY_ALWAYS;
          end
          while (clear_reads < 3) begin
            step_cfg();
            if (r_events == r_start) continue;
            r_start = r_events;
            polls++;
            status = r_event_data;
            if (ar_event_tri_ready === 1'b1 && first_ready < 0) first_ready = ar_event_cycle;
            if (status[COMMAND_BUSY] === 1'b1 && ar_event_tri_ready !== 1'b1) busy_with_ready_low++;
            if (status[COMMAND_BUSY] === 1'b0) begin
              clear_reads++;
              if (first_clear < 0) first_clear = ar_event_cycle;
              if (ar_event_tri_ready !== 1'b1)
                fail($sformatf("%s: STATUS read at cycle %0d shows COMMAND_BUSY clear while tri_ready is still low from the CLEAR",
                               label, ar_event_cycle));
            end
            if (polls > 2000) abort_run($sformatf("%s: COMMAND_BUSY stayed set after the port was released", label));
          end
        join
        vif.axi_arvalid = 1'b0;
        vif.axi_araddr  = '0;
        vif.axi_rready  = 1'b0;
        axi_lock        = 0;
        model.command_done();
        if (busy_with_ready_low == 0)
          fail($sformatf("%s: no STATUS read fell inside the command, the round tests nothing", label));
        $display("%s: CLEAR with the register file reset, release at core parity %0d, reads at cfg parity %0d: tri_ready first seen high by the read at cycle %0d, COMMAND_BUSY first clear at cycle %0d",
                 label, release_parity, read_phase, first_ready, first_clear);
        drain(label);
      end
      check_counters("command end", 1);
    endtask

    // TEST: APPLY UNDER CONTINUOUS TRAFFIC
    task feed();
      while (feeding) begin
        while (tri_queue.size() < 8) begin
          if (chance(70)) tri_queue.push_back(small_triangle(model.setup.engine, range(0, 59),
                                                             range(0, last_local_row(model.setup.engine)),
                                                             range(16'h0800, 16'h7000)));
          else tri_queue.push_back(straddling_triangle(range(16'h0800, 16'h7000)));
        end
        @(posedge vif.core_clk);
      end
    endtask

    // Walks in flight: at most one per store index plus the intake, each at most one
    // evaluation per cycle plus the loop latency at each level
    function longint apply_bound(longint accept_cycle);
      longint bound;
      int     counted;
      bound   = 200;
      counted = 0;
      for (int k = taken_ids.size() - 1; k >= 0 && counted < 72; k--) begin
        triangle_record record;
        record = model.triangles[taken_ids[k]];
        if (record.take_cycle > accept_cycle + 2) continue;
        bound += record.evaluations() + 5 * (record.level + 1);
        counted++;
      end
      return bound;
    endfunction

    task test_apply_traffic();
      int          engine;
      longint      accept_cycle;
      longint      second_cycle;
      longint      bound;
      longint      taken_before;
      logic [31:0] status;
      int          polls;
      int          first_x;
      int          second_x;
      int          second_y;
      engine   = random_engine();
      first_x  = {4'd0, 12'd1999, 4'd0, 12'd0};
      second_x = {4'd0, 12'd3839, 4'd0, 12'd1000};
      second_y = {4'd0, 12'd1500, 4'd0, 12'd100};
      configure_full(engine);
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;

      // APPLY written during the initialization after a core reset, registers rewritten at once
      feeding   = 1;
      tri_pause = 0;
      fork
        feed();
      join_none
      core_cycles(100);
      pulse_core_reset(8);
      tri_queue.delete();
      core_cycles(4);
      watch_tri_valid = 1;
      tri_valid_gaps  = 0;
      write_setup(engine, first_x, 32'h086f_0000, 16'hffff);
      start_command(1'b1, 1'b0, accept_cycle);
      write_setup(engine ^ 3, second_x, second_y, 16'h1000);
      read_status(status);
      if (status[UPDATE_READY] !== 1'b0)
        fail($sformatf("apply after core reset: the initialization ended before the second write (STATUS 0x%08h), the test shows nothing",
                       status));
      end_command("apply after core reset");
      if (model.setup.vx1 != 1999 || model.setup.engine != engine) fail("apply after core reset: bench model did not take the first configuration");
      taken_before = tris_taken;
      while (tris_taken < taken_before + 300) @(posedge vif.core_clk);
      watch_tri_valid = 0;
      if (tri_valid_gaps != 0) fail($sformatf("apply after core reset: bench left tri_valid low in %0d cycles", tri_valid_gaps));
      feeding = 0;
      core_cycles(2);
      drain("apply after core reset");
      check_counters("apply after core reset", 1);

      // APPLY under a running stream
      configure_full(engine);
      feeding      = 1;
      tri_pause    = 0;
      taken_before = tris_taken;
      fork
        feed();
      join_none
      while (tris_taken < taken_before + 200) @(posedge vif.core_clk);
      watch_tri_valid = 1;
      tri_valid_gaps  = 0;

      // APPLY with the first viewport, the next configuration written at once
      write_register(REG_VIEWPORT_X, first_x);
      taken_before = tris_taken;
      start_command(1'b1, 1'b0, accept_cycle);
      axi_write(REG_VIEWPORT_X, second_x, 4'hf, 0, second_cycle);
      write_register(REG_ENGINE, engine ^ 5);
      read_status(status);
      write_register(REG_VIEWPORT_Y, second_y);
      write_register(REG_CLEAR_VALUE, 16'h1000);
      if (status[COMMAND_BUSY] !== 1'b1)
        fail($sformatf("apply under traffic: the APPLY finished before the second configuration was written (STATUS 0x%08h), the test shows nothing",
                       status));
      polls = 0;
      while (status[COMMAND_BUSY] === 1'b1) begin
        read_status(status);
        if (++polls > 5000) break;
      end
      bound = apply_bound(accept_cycle);
      $display("apply under traffic: CONTROL taken at cycle %0d, second VIEWPORT_X at cycle %0d, COMMAND_BUSY read low at cycle %0d (%0d cycles, bound %0d), %0d triangles taken from the CONTROL write on",
               accept_cycle, second_cycle, last_status_cycle, last_status_cycle - accept_cycle, bound, tris_taken - taken_before);
      if (status[COMMAND_BUSY] !== 1'b0 || last_status_cycle - accept_cycle > bound)
        abort_run($sformatf("apply under traffic: COMMAND_BUSY still set %0d cycles after the CONTROL write, bound %0d",
                            last_status_cycle - accept_cycle, bound));
      model.command_done();
      if (model.setup.vx1 != 1999) fail("apply under traffic: bench model did not take the first viewport");
      taken_before = tris_taken;
      while (tris_taken < taken_before + 300) @(posedge vif.core_clk);

      // The second APPLY brings in the second configuration
      command(1'b1, 1'b0);
      if (model.setup.vx0 != 1000 || model.setup.engine != (engine ^ 5)) fail("apply under traffic: bench model did not take the second configuration");
      taken_before = tris_taken;
      while (tris_taken < taken_before + 300) @(posedge vif.core_clk);
      watch_tri_valid = 0;
      if (tri_valid_gaps != 0) fail($sformatf("apply under traffic: bench left tri_valid low in %0d cycles", tri_valid_gaps));
      feeding = 0;
      core_cycles(2);
      drain("apply under traffic");
      check_counters("apply under traffic", 1);
    endtask

    // TEST: RANDOM MIX
    task test_random();
      int engine;
      engine = random_engine();
      configure_full(engine);
      for (int segment = 0; segment < 10; segment++) begin
        int pick;
        pick = range(0, 9);
        ready_mode[0] = (range(0, 2) == 2) ? READY_SPARSE : range(0, 1);
        ready_mode[1] = (range(0, 2) == 2) ? READY_SPARSE : range(0, 1);
        tri_gap_percent = chance(30) ? range(10, 60) : 0;
        set_depth_mode((segment % 3 == 1) ? DEPTH_SLOW : DEPTH_FLOWING);
        $display("random segment %0d: kind %0d at cycle %0d, depth port %0s", segment, pick, vif.core_cycle,
                 (depth_mode == DEPTH_SLOW) ? "slow" : "flowing");
        case (pick)
          0, 1, 2: traffic(range(40, 100), 40, 25, 20, 2, 10, 6);
          3: begin
            drain("random, before apply");
            configure(random_engine(), {4'd0, 12'(range(1800, 4095)), 4'd0, 12'(range(0, 300))},
                      {4'd0, 12'(range(1000, 4095)), 4'd0, 12'(range(0, 200))}, range(16'h4000, 16'hffff), chance(30));
            traffic(60, 40, 30, 20, 5, 5, 6);
          end
          4: begin
            traffic(60, 40, 30, 20, 5, 5, 6);
            stop_triangles();
            command(1'b0, 1'b1);
            traffic(40, 40, 30, 20, 5, 5, 6);
          end
          5: begin
            drain("random, before word updates");
            for (int n = 0; n < 24; n++) push_update(2 * range(0, 29) + range(0, 1), range(0, 66), range(0, 15),
                                                     range(16'h0800, 16'h7fff), model.epoch);
            traffic(60, 60, 20, 20, 0, 0, 6);
          end
          6: begin
            traffic(30, 20, 20, 20, 40, 0, 4);
          end
          7: begin
            fork
              traffic(80, 40, 30, 20, 5, 5, 6);
              begin
                core_cycles(range(50, 400));
                axi_acquire();
                step_cfg();
                vif.cfg_rst_n      = 1'b0;
                cfg_port_low   = 1;
                cfg_fall_cycle = vif.cfg_cycle - 1;
                shadow_reset();
                repeat (range(3, 10)) step_cfg();
                vif.cfg_rst_n      = 1'b1;
                cfg_port_low   = 0;
                cfg_rise_cycle = vif.cfg_cycle - 1;
                axi_lock       = 0;
                expect_register(REG_ID, ID_VALUE, "ID after cfg reset");
              end
            join
          end
          8: begin
            traffic(40, 40, 30, 20, 5, 5, 6);
            core_cycles(range(0, 200));
            pulse_core_reset(range(4, 40));
            tri_queue.delete();
            wait_status(UPDATE_READY, 1'b1, 2000, "random core reset");
            configure(random_engine(), 32'h0eff_0000, 32'h086f_0000, 32'hffff, 1'b0);
            traffic(40, 40, 30, 20, 5, 5, 6);
          end
          default: begin
            ready_mode[0] = READY_BLOCKED;
            ready_mode[1] = READY_BLOCKED;
            tri_pause = 0;
            for (int n = 0; n < 8; n++) tri_queue.push_back(mixed_triangle(60, 20, 20, 0, 0, 16'h0400, 16'h6800));
            core_cycles(range(100, 600));
            ready_mode[0] = READY_RANDOM;
            ready_mode[1] = READY_ALWAYS;
          end
        endcase
      end
      tri_gap_percent = 0;
      drain("random");
      check_counters("random", 0);
    endtask

    // TEST: CLEAR ALONE
    // A flat triangle over one whole owned block, box on the block
    function bit [447:0] flat_block_triangle(int engine, int lbx, int lby, int depth);
      bit [447:0] word;
      int         x;
      int         y;
      x    = block_origin_x(engine, lbx);
      y    = block_origin_y(engine, lby);
      word = build_triangle(x, y, x + 30, y, x, y + 30, 1, 0, 0, longint'(depth) <<< 16, 0);
      word[395:384] = 12'(x);
      word[407:396] = 12'(y);
      word[419:408] = 12'(x + 15);
      word[431:420] = 12'(y + 15);
      return word;
    endfunction

    // Every quad of the block lies in front of its maximum, so all 64 are sent and nothing is culled
    task block_in_front(int engine, int lbx, int lby, int depth, string label);
      bit [447:0]     word;
      triangle_record record;
      logic [31:0]    stamps_before;
      logic [31:0]    culls_before;
      logic [31:0]    stamps_after;
      logic [31:0]    culls_after;
      read_register(REG_STAMP_COUNT, stamps_before);
      read_register(REG_CULL_COUNT, culls_before);
      word      = flat_block_triangle(engine, lbx, lby, depth);
      tri_pause = 0;
      tri_queue.push_back(word);
      drain(label);
      read_register(REG_STAMP_COUNT, stamps_after);
      read_register(REG_CULL_COUNT, culls_after);
      record = model.triangles[int'(word[447:432])];
      $display("%s: %0d of 64 quads sent, STAMP_COUNT rose by %0d, CULL_COUNT by %0d", label, record.stamp_count,
               stamps_after - stamps_before, culls_after - culls_before);
      if (record.stamp_count != 64 || stamps_after - stamps_before != 64)
        fail($sformatf("%s: %0d quads sent and STAMP_COUNT rose by %0d, expected all 64 quads of block (%0d,%0d) in front of the clear value",
                       label, record.stamp_count, stamps_after - stamps_before, lbx, lby));
      if (culls_after != culls_before)
        fail($sformatf("%s: CULL_COUNT rose by %0d for a triangle in front of every block maximum", label,
                       culls_after - culls_before));
    endtask

    task test_clear_alone();
      longint accept_cycle;

      // APPLY and CLEAR at engine 0 write the copied clear value
      write_register(REG_CLEAR_VALUE, 32'h1000);
      command(1'b1, 1'b1);
      core_cycles(20);
      model.exact_max[block_key(5, 5)] = 16'h1000;
      lone_walk(flat_block_triangle(0, 5, 5, 16'h2000), 0, "clear alone, behind the clear of APPLY and CLEAR");
      model.exact_max.delete();

      // CLEAR alone writes its own copy, not the value of the last APPLY
      write_register(REG_CLEAR_VALUE, 32'h7000);
      command(1'b0, 1'b1);
      core_cycles(20);
      block_in_front(0, 5, 5, 16'h2000, "clear alone at 0x7000");
      check_counters("clear alone", 1);

      // A register write while the CLEAR runs is left for a later command
      write_register(REG_CLEAR_VALUE, 32'h5000);
      start_command(1'b0, 1'b1, accept_cycle);
      write_register(REG_CLEAR_VALUE, 32'h0800);
      expect_status(COMMAND_BUSY, 1'b1, "clear alone, register written during it");
      end_command("clear alone, register written during it");
      core_cycles(20);
      block_in_front(0, 7, 3, 16'h4000, "clear alone at 0x5000, 0x0800 written during it");

      // The clear of an engine change writes 0xFFFF whatever CLEAR_VALUE holds
      configure(1, 32'h0eff_0000, 32'h086f_0000, 32'h0800, 1'b0);
      core_cycles(20);
      lone_walk(block_triangle(1, 5, 5, 16'h7800), 1, "clear alone, engine change at CLEAR_VALUE 0x0800");

      // With CLEAR in the same write it is one clear at the copied value
      configure(2, 32'h0eff_0000, 32'h086f_0000, 32'h3000, 1'b1);
      core_cycles(20);
      model.exact_max[block_key(5, 5)] = 16'h3000;
      lone_walk(flat_block_triangle(2, 5, 5, 16'h3800), 0, "clear alone, engine change with CLEAR at 0x3000");
      model.exact_max.delete();
      block_in_front(2, 5, 5, 16'h2800, "clear alone, engine change with CLEAR, in front");
      check_counters("clear alone, engine changes", 1);
    endtask

    // TEST: RESET CLEAR VALUE
    // The command copy of CLEAR_VALUE outlives a core reset, but the initialization clear after
    // the reset must still write 0xFFFF, so an APPLY without a clear finds every block maximum far.
    task test_reset_clear_value();
      logic [31:0] data;

      // Clear at 0x1000 from the copy of APPLY and CLEAR
      write_register(REG_CLEAR_VALUE, 32'h1000);
      command(1'b1, 1'b1);
      core_cycles(20);
      model.exact_max[block_key(5, 5)] = 16'h1000;
      lone_walk(flat_block_triangle(0, 5, 5, 16'h2000), 0, "reset clear value, behind the clear at 0x1000");
      model.exact_max.delete();

      // Core reset alone, the register file keeps 0x1000
      pulse_core_reset(16);
      wait_status(UPDATE_READY, 1'b1, 2000, "reset clear value, initialization");
      wait_updates_taken(2000);
      read_status(data);
      if (data[CONFIGURED] !== 1'b0 || data[COMMAND_BUSY] !== 1'b0)
        fail($sformatf("reset clear value: STATUS 0x%08h after the core reset", data));
      expect_register(REG_CLEAR_VALUE, 32'h1000, "reset clear value, CLEAR_VALUE after the core reset");

      // APPLY at the same engine runs no clear
      command(1'b1, 1'b0);
      core_cycles(20);
      block_in_front(0, 5, 5, 16'h2000, "reset clear value, APPLY after the core reset");
      check_counters("reset clear value", 1);
    endtask

    // TEST: CORE RESET EDGE
    // core_rst_n falls while triangles, updates and stamps are offered without a gap. From the
    // third edge after the fall no port may transfer, and stamp data reads zero.
    task test_core_reset_edge();
      for (int round = 0; round < 4; round++) begin
        string  label;
        int     engine;
        int     waited;
        logic   ready_at_sync[4];
        longint first_closed;
        label  = $sformatf("core reset edge, round %0d", round);
        engine = round + 3;
        configure_full(engine);
        ready_mode[0] = READY_ALWAYS;
        ready_mode[1] = READY_ALWAYS;
        tri_pause     = 0;

        // Every port busy, then the depth port in either phase of its every-other-cycle pace
        waited = 0;
        do begin
          while (tri_queue.size() < 4) tri_queue.push_back(mixed_triangle(40, 20, 40, 0, 0, 16'h0400, 16'h3000));
          while (depth_queue.size() < 4)
            push_update(range(0, 59), range(0, last_local_row(engine)), range(0, 15), range(16'h4000, 16'h7000), model.epoch);
          step_core();
          waited++;
          if (waited > 5000) abort_run($sformatf("%s: the ports were never all busy", label));
        end while (waited < 200 || !(vif.tri_valid === 1'b1 && vif.tri_ready === 1'b1 && vif.depth_valid === 1'b1 &&
                                     vif.stamp0_valid === 1'b1 && vif.stamp1_valid === 1'b1));
        repeat (round % 2) step_core();

        step_core();
        vif.core_rst_n    = 1'b0;
        core_port_low     = 1;
        core_fall_cycle   = vif.core_cycle - 1;
        apply_since_reset = 0;
        model.core_reset(core_fall_cycle);
        depth_unit_reset_check();
        repeat (2) step_core();
        ready_at_sync = '{vif.tri_ready, vif.depth_ready, vif.stamp0_valid, vif.stamp1_valid};
        repeat (range(8, 20)) step_core();

        // Transfers seen from the third edge on
        first_closed = core_fall_cycle + 3;
        $display("%s: port fell after cycle %0d; after the synchronizer's edge tri_ready %b depth_ready %b stamp valids %b%b; last transfers: triangle %0d, update %0d, stamps %0d and %0d",
                 label, core_fall_cycle, ready_at_sync[0], ready_at_sync[1], ready_at_sync[3], ready_at_sync[2],
                 last_take_cycle, last_update_cycle, last_stamp_cycle[0], last_stamp_cycle[1]);
        if (last_take_cycle >= first_closed)
          fail($sformatf("%s: triangle taken at cycle %0d, the core reset port fell after cycle %0d", label,
                         last_take_cycle, core_fall_cycle));
        if (last_update_cycle >= first_closed)
          fail($sformatf("%s: update taken at cycle %0d, the core reset port fell after cycle %0d", label,
                         last_update_cycle, core_fall_cycle));
        for (int p = 0; p < 2; p++) begin
          if (last_stamp_cycle[p] >= first_closed)
            fail($sformatf("%s: port %0d transferred a stamp or marker at cycle %0d, the core reset port fell after cycle %0d",
                           label, p, last_stamp_cycle[p], core_fall_cycle));
        end

        // The offers stay; the triangle is taken after the next APPLY
        step_core();
        vif.core_rst_n  = 1'b1;
        core_port_low   = 0;
        core_rise_cycle = vif.core_cycle - 1;
        tri_queue.delete();
        wait_status(UPDATE_READY, 1'b1, 2000, {label, ", initialization"});
      end
      configure_full(1);
      traffic(40, 40, 30, 20, 5, 5, 6);
      drain("core reset edge");
      check_counters("core reset edge", 1);
    endtask

    // TEST: CFG RESET EDGE
    // An AXI master that cfg_rst_n does not reset offers from just after the synchronizer's edge
    // and keeps offering across the reset. Kinds: 0 W, 1 AW, 2 AR, 3 B, 4 R.
    task test_cfg_reset_edge();
      for (int kind = 0; kind < 5; kind++) begin
        string  label;
        string  names[5];
        longint events_before[5];
        longint events_during[5];
        logic   ready_at_sync[5];
        int     waited;
        names = '{"W", "AW", "AR", "B", "R"};
        label = $sformatf("cfg reset edge, %s offered", names[kind]);
        axi_acquire();
        step_cfg();

        // A response waiting with its ready low
        if (kind == 3) begin
          vif.axi_awvalid = 1'b1;
          vif.axi_awaddr  = REG_ENGINE;
          vif.axi_wvalid  = 1'b1;
          vif.axi_wdata   = 32'h5;
          vif.axi_wstrb   = 4'hf;
          waited = 0;
          while (vif.axi_bvalid !== 1'b1) begin
            step_cfg();
            if (aw_event_cfg == vif.cfg_cycle - 1) vif.axi_awvalid = 1'b0;
            if (w_event_cfg == vif.cfg_cycle - 1) vif.axi_wvalid = 1'b0;
            if (waited++ > 20) abort_run({label, ": no write response"});
          end
          vif.axi_awvalid = 1'b0;
          vif.axi_wvalid  = 1'b0;
        end
        if (kind == 4) begin
          vif.axi_arvalid = 1'b1;
          vif.axi_araddr  = REG_ID;
          waited = 0;
          while (vif.axi_rvalid !== 1'b1) begin
            step_cfg();
            if (ar_event_cfg == vif.cfg_cycle - 1) vif.axi_arvalid = 1'b0;
            if (waited++ > 20) abort_run({label, ": no read data"});
          end
          vif.axi_arvalid = 1'b0;
        end
        repeat (2) step_cfg();

        step_cfg();
        vif.cfg_rst_n  = 1'b0;
        cfg_port_low   = 1;
        cfg_fall_cycle = vif.cfg_cycle - 1;
        shadow_reset();
        repeat (2) step_cfg();
        ready_at_sync = '{vif.axi_wready, vif.axi_awready, vif.axi_arready, vif.axi_bvalid, vif.axi_rvalid};
        events_before = '{w_events, aw_events, ar_events, b_events, r_events};
        case (kind)
          0: begin
            vif.axi_wvalid = 1'b1;
            vif.axi_wdata  = 32'h3;
            vif.axi_wstrb  = 4'hf;
          end
          1: begin
            vif.axi_awvalid = 1'b1;
            vif.axi_awaddr  = REG_ENGINE;
          end
          2: begin
            vif.axi_arvalid = 1'b1;
            vif.axi_araddr  = REG_ID;
          end
          3: vif.axi_bready = 1'b1;
          default: vif.axi_rready = 1'b1;
        endcase
        repeat (range(6, 12)) step_cfg();
        events_during = '{w_events, aw_events, ar_events, b_events, r_events};
        $display("%s: port fell after cfg cycle %0d; after the synchronizer's edge %s ready or valid %b; transfers in the reset: W %0d AW %0d AR %0d B %0d R %0d",
                 label, cfg_fall_cycle, names[kind], ready_at_sync[kind], events_during[0] - events_before[0],
                 events_during[1] - events_before[1], events_during[2] - events_before[2],
                 events_during[3] - events_before[3], events_during[4] - events_before[4]);
        for (int k = 0; k < 5; k++) begin
          if (events_during[k] != events_before[k])
            fail($sformatf("%s: %0d %s transfers from cfg cycle %0d on, the cfg reset port fell after cfg cycle %0d", label,
                           events_during[k] - events_before[k], names[k], cfg_fall_cycle + 3, cfg_fall_cycle));
        end

        // The request offered across the reset is taken at the fourth edge after the port rises
        vif.cfg_rst_n  = 1'b1;
        cfg_port_low   = 0;
        cfg_rise_cycle = vif.cfg_cycle - 1;
        vif.axi_bready = 1'b0;
        vif.axi_rready = 1'b0;
        if (kind < 3) begin
          waited = 0;
          while ((kind == 0 ? w_events : kind == 1 ? aw_events : ar_events) == events_during[kind]) begin
            step_cfg();
            if (waited++ > 20) abort_run({label, ": request not taken after the cfg reset"});
          end
          if ((kind == 0 ? w_event_cfg : kind == 1 ? aw_event_cfg : ar_event_cfg) != cfg_rise_cycle + 4)
            fail($sformatf("%s: taken at cfg cycle %0d, port rose after cfg cycle %0d", label,
                           kind == 0 ? w_event_cfg : kind == 1 ? aw_event_cfg : ar_event_cfg, cfg_rise_cycle));
          vif.axi_wvalid  = 1'b0;
          vif.axi_awvalid = 1'b0;
          vif.axi_arvalid = 1'b0;
          if (kind == 0) begin
            vif.axi_awvalid = 1'b1;
            vif.axi_awaddr  = REG_ENGINE;
          end
          if (kind == 1) begin
            vif.axi_wvalid = 1'b1;
            vif.axi_wdata  = 32'h3;
            vif.axi_wstrb  = 4'hf;
          end
          waited = 0;
          while (kind < 2 ? (aw_events == events_during[1] || w_events == events_during[0]) : 0) begin
            step_cfg();
            if (aw_events != events_during[1]) vif.axi_awvalid = 1'b0;
            if (w_events != events_during[0]) vif.axi_wvalid = 1'b0;
            if (waited++ > 20) abort_run({label, ": the rest of the write not taken"});
          end
          vif.axi_awvalid = 1'b0;
          vif.axi_wvalid  = 1'b0;
          if (kind < 2) vif.axi_bready = 1'b1;
          else vif.axi_rready = 1'b1;
          waited = 0;
          while ((kind < 2 ? b_events == events_during[3] : r_events == events_during[4])) begin
            step_cfg();
            if (waited++ > 20) abort_run({label, ": no response after the cfg reset"});
          end
          vif.axi_bready = 1'b0;
          vif.axi_rready = 1'b0;
          if (kind < 2) shadow_write(REG_ENGINE, 32'h3, 4'hf);
          else if (r_event_data !== ID_VALUE) fail($sformatf("%s: read returned 0x%08h", label, r_event_data));
        end
        repeat (4) step_cfg();
        axi_lock = 0;
        expect_register(REG_ENGINE, kind < 2 ? 3 : 0, label);
        expect_register(REG_CLEAR_VALUE, 32'hffff, label);
      end
      configure_full(2);
      traffic(20, 40, 30, 20, 0, 10, 4);
      drain("cfg reset edge");
      check_counters("cfg reset edge", 1);
    endtask

    // RUN CONTROL
    task finish_run();
      if (run_finished) return;
      run_finished = 1;
      $display("run %s seed %0d: %0d cycles, %0d triangles taken, %0d stamps on port 0, %0d on port 1, %0d updates, %0d must-send quads checked on %0d triangles",
               test_name, seed, vif.core_cycle, tris_taken, model.stamps_seen[0], model.stamps_seen[1], updates_taken,
               model.must_send_quads, model.checked_triangles);
      $display("FIGURE cycles %0d", vif.core_cycle);
      if (model.errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", model.errors);
      $finish;
    endtask

    // CORE CLOCK EDGE
    // Called at every core_clk edge with the values from before the edge. The
    // module applies the next_* drives with non-blocking assignments.
    function void core_edge();
      longint cycle;
      bit     taken;
      logic   valid[2];
      logic   ready[2];
      logic [63:0] data[2];
      int     count;
      cycle = vif.core_cycle;

      // Triangle port
      taken = (vif.tri_valid === 1'b1) && (vif.tri_ready === 1'b1);
      if (watch_tri_valid && vif.tri_valid !== 1'b1) tri_valid_gaps++;
      if (checks_armed && $isunknown(vif.tri_ready)) fail("tri_ready is unknown");
      if (checks_armed && core_outputs_in_reset(cycle) && vif.tri_ready === 1'b1)
        fail($sformatf("tri_ready high at cycle %0d during the core reset", cycle));
      if (taken) begin
        if (core_outputs_in_reset(cycle))
          fail($sformatf("triangle taken at cycle %0d during the core reset", cycle));
        else if (!apply_since_reset && !core_reset_window(cycle))
          fail($sformatf("triangle taken at cycle %0d before any APPLY after the core reset", cycle));
        model.triangle_taken(vif.tri_data, cycle);
        taken_ids.push_back(int'(vif.tri_data[447:432]));
        if (taken_ids.size() > 128) void'(taken_ids.pop_front());
        tris_taken++;
        last_take_cycle = cycle;
      end
      next_tri_valid = vif.tri_valid;
      next_tri_data  = vif.tri_data;
      if (!vif.tri_valid || taken) begin
        if (!tri_pause && tri_queue.size() > 0 && !chance(tri_gap_percent)) begin
          next_tri_valid = 1'b1;
          next_tri_data  = tri_queue.pop_front();
        end else begin
          next_tri_valid = 1'b0;
          next_tri_data  = '0;
        end
      end

      // Depth update port
      taken = (vif.depth_valid === 1'b1) && (vif.depth_ready === 1'b1);
      if (checks_armed && $isunknown(vif.depth_ready)) fail("depth_ready is unknown");
      if (checks_armed && core_outputs_in_reset(cycle) && vif.depth_ready === 1'b1)
        fail($sformatf("depth_ready high at cycle %0d during the core reset", cycle));
      if (taken) begin
        if (core_outputs_in_reset(cycle))
          fail($sformatf("update taken at cycle %0d during the core reset", cycle));
        else if (!core_port_low && core_rise_cycle >= 0 && cycle < core_rise_cycle + INIT_CYCLES)
          fail($sformatf("update taken at cycle %0d, within the initialization after the core reset released at cycle %0d",
                         cycle, core_rise_cycle));
        if (last_update_cycle == cycle - 1)
          fail($sformatf("updates taken in consecutive cycles %0d and %0d", cycle - 1, cycle));
        model.update_taken(vif.depth_data, cycle, offered_era);
        if (vif.depth_data[34] !== 1'b1) updates_taken++;
        last_update_cycle = cycle;
      end

      // Holds of the bench's depth unit; an offer already made stays until taken
      if (depth_mode == DEPTH_SLOW) begin
        if (depth_hold == 0) depth_hold = chance(2) ? range(200, 3000) : 0;
        else depth_hold--;
      end
      next_depth_valid = vif.depth_valid;
      next_depth_data  = vif.depth_data;
      if (!vif.depth_valid || taken) begin
        if (depth_queue.size() > 0 && depth_mode != DEPTH_HELD && depth_hold == 0) begin
          next_depth_valid = 1'b1;
          next_depth_data  = depth_queue.pop_front();
          offered_era      = depth_era.pop_front();
        end else begin
          next_depth_valid = 1'b0;
          next_depth_data  = '0;
        end
      end

      // Stamp ports
      valid[0] = vif.stamp0_valid;
      ready[0] = vif.stamp0_ready;
      data[0]  = vif.stamp0_data;
      valid[1] = vif.stamp1_valid;
      ready[1] = vif.stamp1_ready;
      data[1]  = vif.stamp1_data;
      count    = 0;
      for (int p = 0; p < 2; p++) begin
        if (checks_armed) begin
          if ($isunknown(valid[p])) fail($sformatf("stamp%0d_valid is unknown at cycle %0d", p, cycle));
          if (valid[p] === 1'b1 && ready[p] === 1'b1) begin
            if (data[p][43] === 1'b1) begin
              if (!core_outputs_in_reset(cycle)) return_marker(p, data[p]);
            end else begin
              count++;
            end
            last_stamp_cycle[p] = cycle;
            model.stamp_received(p, data[p], cycle);
          end
          if (core_outputs_in_reset(cycle) && valid[p] === 1'b1)
            fail($sformatf("stamp%0d_valid high at cycle %0d during the core reset", p, cycle));
          if (valid[p] === 1'b0 && data[p] !== 64'd0)
            fail($sformatf("stamp%0d_data %h not zero while valid is low at cycle %0d", p, data[p], cycle));
          if (!core_reset_window(cycle)) begin
            if (last_valid[p] === 1'b1 && last_ready[p] !== 1'b1 && (valid[p] !== 1'b1 || data[p] !== last_data[p]))
              fail($sformatf("stamp%0d valid or data changed before the transfer at cycle %0d (was %h, now valid %b data %h)",
                             p, cycle, last_data[p], valid[p], data[p]));
          end
        end
        last_valid[p] = valid[p];
        last_ready[p] = ready[p];
        last_data[p]  = data[p];
      end

      // Sliding window of 16 cycles for the peak figure
      if (peak_armed) begin
        window_sum                   = window_sum + count - stamp_history[history_index];
        stamp_history[history_index] = count;
        history_index                = (history_index + 1) % 16;
        if (window_sum > peak_window) peak_window = window_sum;
      end

      // Ready patterns
      for (int p = 0; p < 2; p++) begin
        case (ready_mode[p])
          READY_ALWAYS:  ready_level[p] = 1;
          READY_BLOCKED: ready_level[p] = 0;
          READY_SPARSE:  ready_level[p] = chance(25);
          default: begin
            if (ready_hold[p] <= 0) begin
              ready_level[p] = !ready_level[p];
              ready_hold[p]  = chance(25) ? range(40, 300) : range(1, 6);
            end
            ready_hold[p]--;
          end
        endcase
        next_stamp_ready[p] = ready_level[p];
      end
    endfunction

    // CFG CLOCK EDGE
    function void cfg_edge();
      longint cycle;
      cycle = vif.cfg_cycle;
      if (vif.axi_awvalid === 1'b1 && vif.axi_awready === 1'b1) begin
        aw_events++;
        aw_event_cycle = vif.core_cycle;
        aw_event_cfg   = cycle;
      end
      if (vif.axi_wvalid === 1'b1 && vif.axi_wready === 1'b1) begin
        w_events++;
        w_event_cycle = vif.core_cycle;
        w_event_cfg   = cycle;
      end
      if (vif.axi_bvalid === 1'b1 && vif.axi_bready === 1'b1) begin
        b_events++;
        b_event_resp = vif.axi_bresp;
      end
      if (vif.axi_arvalid === 1'b1 && vif.axi_arready === 1'b1) begin
        ar_events++;
        ar_event_cycle     = vif.core_cycle;
        ar_event_cfg       = cycle;
        ar_event_tri_ready = vif.tri_ready;
      end
      if (vif.axi_rvalid === 1'b1 && vif.axi_rready === 1'b1) begin
        r_events++;
        r_event_data = vif.axi_rdata;
        r_event_resp = vif.axi_rresp;
      end
      if (checks_armed) begin
        if ($isunknown({vif.axi_awready, vif.axi_wready, vif.axi_bvalid, vif.axi_arready, vif.axi_rvalid}))
          fail($sformatf("AXI ready or valid unknown at cfg cycle %0d", cycle));
        if (cfg_outputs_in_reset(cycle) &&
            (vif.axi_awready || vif.axi_wready || vif.axi_bvalid || vif.axi_arready || vif.axi_rvalid))
          fail($sformatf("AXI ready or valid high at cfg cycle %0d during the cfg reset", cycle));
      end
      if (cfg_reset_window(cycle)) begin
        aw_held     = 0;
        w_held      = 0;
        ar_held     = 0;
        last_bvalid = 0;
        last_rvalid = 0;
      end else if (checks_armed) begin
        if (aw_held && vif.axi_awready === 1'b1) fail($sformatf("axi_awready high at cfg cycle %0d before B was taken", cycle));
        if (w_held && vif.axi_wready === 1'b1) fail($sformatf("axi_wready high at cfg cycle %0d before B was taken", cycle));
        if (ar_held && vif.axi_arready === 1'b1) fail($sformatf("axi_arready high at cfg cycle %0d before R was taken", cycle));
        if (vif.axi_bvalid === 1'b1 && !(aw_held && w_held)) fail($sformatf("axi_bvalid at cfg cycle %0d without AW and W", cycle));
        if (vif.axi_rvalid === 1'b1 && !ar_held) fail($sformatf("axi_rvalid at cfg cycle %0d without AR", cycle));
        if (last_bvalid && !last_bready && vif.axi_bvalid !== 1'b1) fail($sformatf("axi_bvalid dropped at cfg cycle %0d", cycle));
        if (last_rvalid && !last_rready && (vif.axi_rvalid !== 1'b1 || vif.axi_rdata !== last_rdata))
          fail($sformatf("axi_rvalid or rdata changed before R was taken at cfg cycle %0d", cycle));
        if (vif.axi_bvalid === 1'b1 && vif.axi_bready === 1'b1) begin
          aw_held = 0;
          w_held  = 0;
        end
        if (vif.axi_rvalid === 1'b1 && vif.axi_rready === 1'b1) ar_held = 0;
        if (vif.axi_awvalid === 1'b1 && vif.axi_awready === 1'b1) aw_held = 1;
        if (vif.axi_wvalid === 1'b1 && vif.axi_wready === 1'b1) w_held = 1;
        if (vif.axi_arvalid === 1'b1 && vif.axi_arready === 1'b1) ar_held = 1;
        last_bvalid = (vif.axi_bvalid === 1'b1);
        last_bready = (vif.axi_bready === 1'b1);
        last_rvalid = (vif.axi_rvalid === 1'b1);
        last_rready = (vif.axi_rready === 1'b1);
        last_rdata  = vif.axi_rdata;
      end
    endfunction

    function new(virtual orache_bench_if vif, real period_ns);
      this.vif       = vif;
      this.period_ns = period_ns;
      drive_skew_ns  = $itor($rtoi(period_ns * 200.0)) / 1000.0;
      model             = new();
      vif.tri_valid         = 0;
      vif.tri_data          = '0;
      vif.depth_valid       = 0;
      vif.depth_data        = '0;
      vif.stamp0_ready      = 0;
      vif.stamp1_ready      = 0;
      vif.axi_awvalid       = 0;
      vif.axi_awaddr        = '0;
      vif.axi_awprot        = '0;
      vif.axi_wvalid        = 0;
      vif.axi_wdata         = '0;
      vif.axi_wstrb         = '0;
      vif.axi_bready        = 0;
      vif.axi_arvalid       = 0;
      vif.axi_araddr        = '0;
      vif.axi_arprot        = '0;
      vif.axi_rready        = 0;
      vif.scan_en           = 0;
      vif.scan_in           = '0;
      vif.core_rst_n        = 0;
      vif.cfg_rst_n         = 0;
      tri_pause         = 1;
      tri_gap_percent   = 0;
      tris_taken        = 0;
      updates_taken     = 0;
      offered_era       = NO_ERA;
      depth_mode        = DEPTH_FLOWING;
      depth_hold        = 0;
      depth_pinned      = 0;
      returns_withheld  = 0;
      last_status_cycle = 0;
      watch_tri_valid   = 0;
      feeding           = 0;
      tri_valid_gaps    = 0;
      last_update_cycle = -10;
      checks_armed      = 0;
      core_port_low     = 1;
      cfg_port_low      = 1;
      core_fall_cycle   = -1;
      core_rise_cycle   = -1;
      cfg_fall_cycle    = -1;
      cfg_rise_cycle    = -1;
      apply_since_reset = 0;
      axi_lock          = 0;
      expect_command    = 0;
      id_counter        = 0;
      peak_armed        = 0;
      history_index     = 0;
      window_sum        = 0;
      peak_window       = 0;
      aw_events         = 0;
      w_events          = 0;
      b_events          = 0;
      ar_events         = 0;
      r_events          = 0;
      aw_event_cycle    = 0;
      w_event_cycle     = 0;
      ar_event_cycle    = 0;
      aw_event_cfg      = 0;
      w_event_cfg       = 0;
      ar_event_cfg      = 0;
      ar_event_tri_ready = 0;
      b_event_resp      = 0;
      r_event_data      = 0;
      r_event_resp      = 0;
      aw_held           = 0;
      w_held            = 0;
      ar_held           = 0;
      last_bvalid       = 0;
      last_bready       = 0;
      last_rvalid       = 0;
      last_rready       = 0;
      last_rdata        = '0;
      for (int k = 0; k < 16; k++) stamp_history[k] = 0;
      for (int p = 0; p < 2; p++) begin
        ready_mode[p]  = READY_ALWAYS;
        ready_hold[p]  = 0;
        ready_level[p] = 1;
        last_valid[p]  = 0;
        last_ready[p]  = 0;
        last_data[p]   = '0;
      end
      shadow_reset();
      for (int p = 0; p < 2; p++) next_stamp_ready[p] = 1;
      last_stamp_cycle[0] = 0;
      last_stamp_cycle[1] = 0;
      last_take_cycle     = 0;
      next_tri_valid   = 0;
      next_tri_data    = '0;
      next_depth_valid = 0;
      next_depth_data  = '0;
      watchdog_limit   = 150000;
      run_finished     = 0;
      drain_quiet      = 0;
    endfunction

    task watchdog();
      forever begin
        core_cycles(1000);
        if (vif.core_cycle > watchdog_limit) abort_run($sformatf("watchdog: run still going at cycle %0d", vif.core_cycle));
        if (model.errors > 200) abort_run("too many errors");
      end
    endtask

    task run();
      string parts[$];
      int    start;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
      for (int k = 0; k < test_name.len(); k++) random_state = (random_state ^ longint'(test_name[k])) * 64'h0000_0100_0000_01b3;
      if (random_state == 0) random_state = 1;
      id_offset = range(0, 65535);
      $display("run %s seed %0d, core_clk period %.3f ns", test_name, seed, period_ns);

      // A run may name several tests, separated by commas, each from a fresh reset
      parts = {};
      start = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          parts.push_back(test_name.substr(start, k - 1));
          start = k + 1;
        end
      end
      foreach (parts[i]) begin
        string part;
        part = parts[i];
        reset_both();
        case (part)
          "workload":     test_workload();
          "peak":         test_peak();
          "ownership":    test_ownership();
          "clear":        test_clear();
          "resets":       test_resets();
          "backpressure": test_backpressure();
          "word_hazard":  test_word_hazard();
          "stress":       test_stress();
          "registers":    test_registers();
          "culling":      test_culling();
          "random":       test_random();
          "depth_window": test_depth_window();
          "marker":       test_marker();
          "engine_change": test_engine_change();
          "viewport_edge": test_viewport_edge();
          "viewport_far": test_viewport_far();
          "order_idle":   test_order_idle();
          "apply_traffic": test_apply_traffic();
          "large_slots":  test_large_slots();
          "stamp_hold":   test_stamp_hold();
          "command_end":  test_command_end();
          "reset_clear_value": test_reset_clear_value();
          "clear_alone":  test_clear_alone();
          "core_reset_edge": test_core_reset_edge();
          "cfg_reset_edge": test_cfg_reset_edge();
          default:        fail($sformatf("unknown test %s", part));
        endcase
      end
      finish_run();
    endtask
  endclass

endpackage
