`timescale 1ns / 1ps

interface orache_bench_if;
  logic         core_clk;
  logic         cfg_clk;
  longint       core_cycle;
  longint       cfg_cycle;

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
endinterface
