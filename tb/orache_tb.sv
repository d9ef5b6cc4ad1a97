`timescale 1ns / 1ps

module orache_tb;
  import orache_bench_pkg::*;

  orache_bench_if bus ();
  orache_bench    bench;
  real            period_ns;
  real            high_ns;
  real            low_ns;

  // AXI INPUT COPIES
  // The bench's class sets the AXI inputs a short time after a cfg_clk edge. A copy made
  // by this module just after that time feeds the design: in gate-level runs the
  // simulator did not re-evaluate the netlist's logic after a write from the class alone.
  logic drive_axi_awvalid;
  logic [11:0] drive_axi_awaddr;
  logic [2:0] drive_axi_awprot;
  logic drive_axi_wvalid;
  logic [31:0] drive_axi_wdata;
  logic [3:0] drive_axi_wstrb;
  logic drive_axi_bready;
  logic drive_axi_arvalid;
  logic [11:0] drive_axi_araddr;
  logic [2:0] drive_axi_arprot;
  logic drive_axi_rready;

  always @(posedge bus.core_clk) begin
    #(bench == null ? 0.0 : bench.drive_skew_ns + 0.001);
    drive_axi_awvalid = bus.axi_awvalid;
    drive_axi_awaddr = bus.axi_awaddr;
    drive_axi_awprot = bus.axi_awprot;
    drive_axi_wvalid = bus.axi_wvalid;
    drive_axi_wdata = bus.axi_wdata;
    drive_axi_wstrb = bus.axi_wstrb;
    drive_axi_bready = bus.axi_bready;
    drive_axi_arvalid = bus.axi_arvalid;
    drive_axi_araddr = bus.axi_araddr;
    drive_axi_arprot = bus.axi_arprot;
    drive_axi_rready = bus.axi_rready;
  end

  orache_rast dut (
    .core_clk     (bus.core_clk),
    .cfg_clk      (bus.cfg_clk),
    .core_rst_n   (bus.core_rst_n),
    .cfg_rst_n    (bus.cfg_rst_n),
    .tri_valid    (bus.tri_valid),
    .tri_ready    (bus.tri_ready),
    .tri_data     (bus.tri_data),
    .depth_valid  (bus.depth_valid),
    .depth_ready  (bus.depth_ready),
    .depth_data   (bus.depth_data),
    .stamp0_valid (bus.stamp0_valid),
    .stamp0_ready (bus.stamp0_ready),
    .stamp0_data  (bus.stamp0_data),
    .stamp1_valid (bus.stamp1_valid),
    .stamp1_ready (bus.stamp1_ready),
    .stamp1_data  (bus.stamp1_data),
    .axi_awvalid  (drive_axi_awvalid),
    .axi_awready  (bus.axi_awready),
    .axi_awaddr   (drive_axi_awaddr),
    .axi_awprot   (drive_axi_awprot),
    .axi_wvalid   (drive_axi_wvalid),
    .axi_wready   (bus.axi_wready),
    .axi_wdata    (drive_axi_wdata),
    .axi_wstrb    (drive_axi_wstrb),
    .axi_bvalid   (bus.axi_bvalid),
    .axi_bready   (drive_axi_bready),
    .axi_bresp    (bus.axi_bresp),
    .axi_arvalid  (drive_axi_arvalid),
    .axi_arready  (bus.axi_arready),
    .axi_araddr   (drive_axi_araddr),
    .axi_arprot   (drive_axi_arprot),
    .axi_rvalid   (bus.axi_rvalid),
    .axi_rready   (drive_axi_rready),
    .axi_rdata    (bus.axi_rdata),
    .axi_rresp    (bus.axi_rresp),
    .scan_en      (bus.scan_en),
    .scan_in      (bus.scan_in),
    .scan_out     (bus.scan_out)
  );

  // CLOCKS
  // cfg_clk toggles on every rising edge of core_clk, so the rising edges line up.
  initial begin
    bus.core_clk   = 0;
    bus.cfg_clk    = 0;
    bus.core_cycle = 0;
    bus.cfg_cycle  = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      bus.core_clk = 1;
      bus.cfg_clk  = !bus.cfg_clk;
      #(high_ns);
      bus.core_clk = 0;
    end
  end

  always @(posedge bus.core_clk) bus.core_cycle <= bus.core_cycle + 1;
  always @(posedge bus.cfg_clk) bus.cfg_cycle <= bus.cfg_cycle + 1;

  // PORT DRIVERS AND MONITORS
  // Inputs change a short time after the edge, so that no simulator can let a
  // register behind a gated or buffered clock see the new value at this edge.
  always @(posedge bus.core_clk) begin
    if (bench != null) begin
      bench.core_edge();
      #(bench.drive_skew_ns);
      bus.tri_valid    = bench.next_tri_valid;
      bus.tri_data     = bench.next_tri_data;
      bus.depth_valid  = bench.next_depth_valid;
      bus.depth_data   = bench.next_depth_data;
      bus.stamp0_ready = bench.next_stamp_ready[0];
      bus.stamp1_ready = bench.next_stamp_ready[1];
    end
  end

  always @(posedge bus.cfg_clk) begin
    if (bench != null) bench.cfg_edge();
  end

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    bench = new(bus, period_ns);
    fork
      bench.watchdog();
    join_none
    bench.run();
  end

endmodule
