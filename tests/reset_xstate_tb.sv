`timescale 1ns / 1ps

module reset_xstate_tb;
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         tri_valid;
  logic         tri_ready;
  logic [447:0] tri_data;
  logic         depth_valid;
  logic         depth_ready;
  logic [63:0]  depth_data;
  logic         stamp0_valid;
  logic         stamp0_ready;
  logic [63:0]  stamp0_data;
  logic         stamp1_valid;
  logic         stamp1_ready;
  logic [63:0]  stamp1_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int  RESET_CYCLES   = 16;
  localparam int  CHECK_CYCLES   = 400;

  int errors;
  int cycle;

  orache_rast dut (.*);

  // CLOCKS
  // cfg_clk toggles on every rising edge of core_clk, so the rising edges line up
  initial begin
    core_clk = 0;
    cfg_clk  = 0;
    forever begin
      #(CORE_PERIOD_NS / 2);
      core_clk = 1;
      cfg_clk  = !cfg_clk;
      #(CORE_PERIOD_NS / 2);
      core_clk = 0;
    end
  end

  // IDLE INPUTS
  // Data inputs stay unknown, since no valid qualifies them
  initial begin
    tri_valid    = 0;
    tri_data     = 'x;
    depth_valid  = 0;
    depth_data   = 'x;
    stamp0_ready = 0;
    stamp1_ready = 0;
    axi_awvalid  = 0;
    axi_awaddr   = 'x;
    axi_awprot   = 'x;
    axi_wvalid   = 0;
    axi_wdata    = 'x;
    axi_wstrb    = 'x;
    axi_bready   = 0;
    axi_arvalid  = 0;
    axi_araddr   = 'x;
    axi_arprot   = 'x;
    axi_rready   = 0;
    scan_en      = 0;
    scan_in      = 'x;
  end

  // CONTROL OUTPUTS
  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(tri_ready))    names = {names, " tri_ready"};
    if ($isunknown(depth_ready))  names = {names, " depth_ready"};
    if ($isunknown(stamp0_valid)) names = {names, " stamp0_valid"};
    if ($isunknown(stamp1_valid)) names = {names, " stamp1_valid"};
    if ($isunknown(axi_awready))  names = {names, " axi_awready"};
    if ($isunknown(axi_wready))   names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid))   names = {names, " axi_bvalid"};
    if ($isunknown(axi_arready))  names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid))   names = {names, " axi_rvalid"};
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
    end
    return names;
  endfunction

  // RESETS AND CHECKS
  // Both resets are low from the start, while every register is still unknown
  initial begin
    string names;
    core_rst_n = 0;
    cfg_rst_n  = 0;
    errors     = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4);
    core_rst_n = 1;
    cfg_rst_n  = 1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      names = unknown_names();
      if (names != "") begin
        errors++;
        if (errors <= 10) $display("cycle %0d after reset: unknown control outputs:%s", cycle, names);
      end
    end

    $display("FIGURE reset_xstate_unknown_cycles %0d", errors);
    if (errors) begin
      $display("FAIL  reset x-state: control outputs unknown in %0d of %0d cycles after reset", errors, CHECK_CYCLES);
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS  reset x-state: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 100) * CORE_PERIOD_NS);
    $display("FAIL  reset x-state: watchdog");
    $error("watchdog");
    $finish;
  end
endmodule
