// Block maxima in four banks, with the evaluator read crossbar and the clear sequencer.
module orache_depth_store
  import orache_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // EVALUATOR READS
  input  logic [1:0]              eval_req,
  input  logic [1:0][1:0]         eval_bank,
  input  logic [1:0][7:0]         eval_word,
  input  logic [1:0][1:0]         eval_lane,
  output logic [1:0]              eval_grant,
  output logic [1:0][DEPTH_W-1:0] eval_read,

  // COMBINE CACHE
  input  logic                    combine_req,
  input  logic                    combine_write,
  input  logic [1:0]              combine_bank,
  input  logic [7:0]              combine_word,
  input  logic [63:0]             combine_write_data,
  output logic [63:0]             combine_read_data,

  // CLEAR
  input  logic                    clear_start,
  input  logic [DEPTH_W-1:0]      clear_value,
  output logic                    clear_busy
);

  logic gated_clk;

  logic [7:0]         clear_word;
  logic [DEPTH_W-1:0] clear_fill;

  logic       favour;                        // evaluator that wins the next tie
  logic [1:0] combine_on_eval_bank;
  logic [1:0] eval_open;
  logic       eval_same_bank;

  logic [1:0][3:0]  eval_on_bank;
  logic [3:0]       combine_on_bank;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  logic [1:0][1:0]  read_bank;
  logic [1:0][1:0]  read_lane;
  logic [1:0][63:0] read_word_data;
  logic [1:0]       combine_read_bank;

  // CLOCK GATE
  orache_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | clear_start | clear_busy | combine_req | eval_req[0] | eval_req[1]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CLEAR SEQUENCER
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_busy && clear_word == 8'hff) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_start) begin
      clear_word <= 8'h00;
      clear_fill <= clear_value;
    end else if (clear_busy) begin
      clear_word <= clear_word + 8'h01;
    end
  end

  // ARBITRATION
  // The clear takes every bank, the combine cache takes its own bank, and
  // the evaluators share what is left, alternating on a tie.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      combine_on_eval_bank[e] = combine_req & (combine_bank == eval_bank[e]);
      eval_open[e] = eval_req[e] & ~clear_busy & ~combine_on_eval_bank[e];
    end
    eval_same_bank = eval_bank[0] == eval_bank[1];
    eval_grant[0] = eval_open[0] & ~(eval_open[1] & eval_same_bank & favour);
    eval_grant[1] = eval_open[1] & ~(eval_open[0] & eval_same_bank & ~favour);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      favour <= 1'b0;
    end else if (eval_open[0] & eval_open[1] & eval_same_bank) begin
      favour <= ~favour;
    end
  end

  // BANKS
  // The address takes evaluator 0's word whenever it asks for the bank and
  // does not lose a tie. The clear and the combine cache override it, so
  // the select does not wait for the grant.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eval_on_bank[0][b] = eval_req[0] & (eval_bank[0] == 2'(b));
      eval_on_bank[1][b] = eval_req[1] & (eval_bank[1] == 2'(b));
      combine_on_bank[b] = combine_req & (combine_bank == 2'(b));
      bank_enable[b]     = clear_busy | combine_on_bank[b] | eval_on_bank[0][b] | eval_on_bank[1][b];
      bank_write[b]      = clear_busy | (combine_on_bank[b] & combine_write);
      bank_write_data[b] = clear_busy ? {4{clear_fill}} : combine_write_data;
      if (clear_busy) begin
        bank_address[b] = clear_word;
      end else if (combine_on_bank[b]) begin
        bank_address[b] = combine_word;
      end else if (eval_on_bank[0][b] && !(eval_on_bank[1][b] && favour)) begin
        bank_address[b] = eval_word[0];
      end else begin
        bank_address[b] = eval_word[1];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    orache_ram_256x64 u_ram (
      .clk        (gated_clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // READ CROSSBAR
  // Only the selects are registered, so the path from the macro output to
  // the evaluator's compare is one bank multiplexer and one lane multiplexer.
  always_ff @(posedge gated_clk) begin
    read_bank         <= eval_bank;
    read_lane         <= eval_lane;
    combine_read_bank <= combine_bank;
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_word_data[e] = bank_read_data[read_bank[e]];
      eval_read[e] = read_word_data[e][16*read_lane[e] +: 16];
    end
    combine_read_data = bank_read_data[combine_read_bank];
  end

endmodule
