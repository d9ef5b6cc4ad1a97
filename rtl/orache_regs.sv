// AXI4-Lite register file on cfg_clk: configuration, commands, status and counters.
module orache_regs
  import orache_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [11:0]               axi_awaddr,
  input  logic [2:0]                axi_awprot,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [11:0]               axi_araddr,
  input  logic [2:0]                axi_arprot,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,

  output config_t                   reg_config,
  output config_t                   command_config,
  output logic                      command_request,
  output logic                      command_apply,
  output logic                      command_clear,
  input  logic                      command_ack,
  input  logic [7:0]                core_status,
  input  logic [COUNTERS-1:0][31:0] counters
);

  // REGISTER OFFSETS, AS WORD INDEXES
  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] CONTROL_WORD     = 10'h001;
  localparam logic [9:0] STATUS_WORD      = 10'h002;
  localparam logic [9:0] ENGINE_WORD      = 10'h003;
  localparam logic [9:0] VIEWPORT_X_WORD  = 10'h004;
  localparam logic [9:0] VIEWPORT_Y_WORD  = 10'h005;
  localparam logic [9:0] CLEAR_VALUE_WORD = 10'h006;
  localparam logic [9:0] COUNTER_WORD     = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h5241_5354;

  // Responses are always OKAY
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // WRITE ADDRESS AND DATA
  logic        address_held;
  logic [9:0]  held_word;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;

  logic        address_fire;
  logic        data_fire;
  logic        have_address;
  logic        have_data;
  logic        write_now;
  logic        response_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] byte_mask;

  assign address_fire  = axi_awvalid & axi_awready;
  assign data_fire     = axi_wvalid & axi_wready;
  assign have_address  = address_held | address_fire;
  assign have_data     = data_held | data_fire;
  assign write_now     = have_address & have_data;
  assign response_next = write_now | (axi_bvalid & ~axi_bready);

  assign write_word   = address_held ? held_word : axi_awaddr[11:2];
  assign write_data   = data_held ? held_data : axi_wdata;
  assign write_strobe = data_held ? held_strobe : axi_wstrb;
  assign byte_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // The handshake registers are reset one edge after the synchronizer asserts, so the
  // ports are forced low from that edge on.
  assign axi_awready = awready_reg & ~rst;
  assign axi_wready  = wready_reg & ~rst;
  assign axi_bvalid  = bvalid_reg & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      bvalid_reg   <= 1'b0;
      awready_reg  <= 1'b0;
      wready_reg   <= 1'b0;
    end else begin
      address_held <= have_address & ~write_now;
      data_held    <= have_data & ~write_now;
      bvalid_reg   <= response_next;
      awready_reg  <= ~(have_address & ~write_now) & ~response_next;
      wready_reg   <= ~(have_data & ~write_now) & ~response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_fire) begin
      held_word <= axi_awaddr[11:2];
    end
    if (data_fire) begin
      held_data   <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  // READ-WRITE REGISTERS
  logic [31:0] engine_value;
  logic [31:0] viewport_x_value;
  logic [31:0] viewport_y_value;
  logic [31:0] clear_value_value;
  logic [31:0] engine_merged;
  logic [31:0] viewport_x_merged;
  logic [31:0] viewport_y_merged;
  logic [31:0] clear_value_merged;

  assign engine_value      = {29'd0, reg_config.engine};
  assign viewport_x_value  = {4'd0, reg_config.vx1, 4'd0, reg_config.vx0};
  assign viewport_y_value  = {4'd0, reg_config.vy1, 4'd0, reg_config.vy0};
  assign clear_value_value = {16'd0, reg_config.clear_value};

  assign engine_merged      = (engine_value & ~byte_mask) | (write_data & byte_mask);
  assign viewport_x_merged  = (viewport_x_value & ~byte_mask) | (write_data & byte_mask);
  assign viewport_y_merged  = (viewport_y_value & ~byte_mask) | (write_data & byte_mask);
  assign clear_value_merged = (clear_value_value & ~byte_mask) | (write_data & byte_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_config.engine      <= 3'd0;
      reg_config.vx0         <= 12'd0;
      reg_config.vx1         <= TARGET_X_LAST;
      reg_config.vy0         <= 12'd0;
      reg_config.vy1         <= TARGET_Y_LAST;
      reg_config.clear_value <= DEPTH_FAR;
    end else if (write_now) begin
      case (write_word)
        ENGINE_WORD: begin
          reg_config.engine <= engine_merged[2:0];
        end
        VIEWPORT_X_WORD: begin
          reg_config.vx0 <= viewport_x_merged[11:0];
          reg_config.vx1 <= viewport_x_merged[27:16];
        end
        VIEWPORT_Y_WORD: begin
          reg_config.vy0 <= viewport_y_merged[11:0];
          reg_config.vy1 <= viewport_y_merged[27:16];
        end
        CLEAR_VALUE_WORD: begin
          reg_config.clear_value <= clear_value_merged[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND HANDSHAKE
  // The core shows a running command in core_status[0]. A command that was
  // taken and then shows neither running nor acknowledged was lost to a core
  // reset, so the request is dropped rather than run a second time.
  logic command_busy;
  logic command_write;
  logic command_taken;

  assign command_busy  = command_request | command_ack | core_status[0];
  assign command_write = write_now & (write_word == CONTROL_WORD) & write_strobe[0]
                       & (write_data[0] | write_data[1]);

  // The command keeps the registers as they were at the CONTROL write, so
  // writes for a later configuration cannot mix into a command in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_config.engine      <= 3'd0;
      command_config.vx0         <= 12'd0;
      command_config.vx1         <= TARGET_X_LAST;
      command_config.vy0         <= 12'd0;
      command_config.vy1         <= TARGET_Y_LAST;
      command_config.clear_value <= DEPTH_FAR;
    end else if (command_write & ~command_busy) begin
      command_config <= reg_config;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_request <= 1'b0;
      command_apply   <= 1'b0;
      command_clear   <= 1'b0;
      command_taken   <= 1'b0;
    end else if (command_write & ~command_busy) begin
      command_request <= 1'b1;
      command_apply   <= write_data[0];
      command_clear   <= write_data[1];
      command_taken   <= 1'b0;
    end else if (command_request & command_ack) begin
      command_request <= 1'b0;
    end else if (command_request & command_taken & ~core_status[0]) begin
      command_request <= 1'b0;
    end else if (command_request & core_status[0]) begin
      command_taken <= 1'b1;
    end
  end

  // READ
  // The data register follows the read address while arready is high and
  // holds from the edge that takes the address, which keeps arvalid off the
  // path into the 32 data flops.
  logic        read_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        arready_reg;
  logic        rvalid_reg;

  assign axi_arready = arready_reg & ~rst;
  assign axi_rvalid  = rvalid_reg & ~rst;
  assign read_fire   = axi_arvalid & axi_arready;
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID_WORD:          read_value = ID_VALUE;
      STATUS_WORD:      read_value = {24'd0, core_status[7:1], command_busy};
      ENGINE_WORD:      read_value = engine_value;
      VIEWPORT_X_WORD:  read_value = viewport_x_value;
      VIEWPORT_Y_WORD:  read_value = viewport_y_value;
      CLEAR_VALUE_WORD: read_value = clear_value_value;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_word == COUNTER_WORD + 10'(i)) begin
            read_value = counters[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_reg  <= 1'b0;
      arready_reg <= 1'b0;
      axi_rdata   <= 32'd0;
    end else begin
      rvalid_reg  <= read_fire | (axi_rvalid & ~axi_rready);
      arready_reg <= ~(read_fire | (axi_rvalid & ~axi_rready));
      if (arready_reg) begin
        axi_rdata <= read_value;
      end
    end
  end

endmodule
