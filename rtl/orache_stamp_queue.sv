// Eight-entry stamp output queue whose head register drives the port.
module orache_stamp_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic [45:0] write_data,
  output logic        stamp_valid,
  input  logic        stamp_ready,
  output logic [63:0] stamp_data,
  output logic [3:0]  free_entries,
  output logic        empty
);

  localparam int BUFFERED = 7;                 // behind the port register

  // The port register reads zero while the queue is empty
  logic [45:0]                head;
  logic [BUFFERED-1:0][45:0]  buffer;
  logic [2:0]                 write_pointer;
  logic [2:0]                 read_pointer;
  logic [2:0]                 buffered;
  logic                       pop;
  logic                       head_free;
  logic                       write_head;
  logic                       write_buffer;
  logic                       read_buffer;
  logic [7:0][45:0]           buffer_by_pointer;
  logic                       head_valid;

  // The head is reset one edge after the synchronizer asserts, so the port is forced
  // empty from that edge on.
  assign stamp_valid = head_valid && !rst;
  assign stamp_data  = rst ? 64'd0 : {18'b0, head};

  assign buffer_by_pointer = (8 * 46)'(buffer);
  assign pop          = stamp_valid && stamp_ready;
  assign head_free    = !head_valid || pop;
  assign read_buffer  = head_free && (buffered != 3'd0);
  assign write_head   = write_valid && head_free && (buffered == 3'd0);
  assign write_buffer = write_valid && !write_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      head          <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered      <= '0;
    end else begin
      head_valid  <= !head_free || read_buffer || write_head;
      if (read_buffer) begin
        head <= buffer_by_pointer[read_pointer];
      end else if (write_head) begin
        head <= write_data;
      end else if (pop) begin
        head <= '0;
      end
      if (write_buffer) begin
        write_pointer <= (write_pointer == 3'(BUFFERED - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (read_buffer) begin
        read_pointer <= (read_pointer == 3'(BUFFERED - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      buffered <= buffered + 3'(write_buffer) - 3'(read_buffer);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERED; i++) begin
      if (write_buffer && write_pointer == 3'(i)) begin
        buffer[i] <= write_data;
      end
    end
  end

  assign free_entries = 4'(BUFFERED) - 4'(buffered) + 4'(!head_valid);
  assign empty        = !head_valid;

endmodule
