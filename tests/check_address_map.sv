// Holds the depth-store address map to one lane per block and 255 words per bank.
module check_address_map;

  import orache_pkg::*;

  int unsigned owner [4][256][4];
  int failures;
  int highest_word;
  block_location_t location;
  bit faulty_map;

  initial begin
    faulty_map = $test$plusargs("faulty_map");
    failures = 0;
    highest_word = 0;
    foreach (owner[bank, word, lane]) begin
      owner[bank][word][lane] = 0;
    end

    for (int lby = 0; lby < 68; lby++) begin
      for (int lbx = 0; lbx < 60; lbx++) begin
        location = block_location(6'(lbx), 7'(lby));

        // Four blocks of a row per word on a power-of-two row stride, the first plan's map
        if (faulty_map) begin
          location.lane = 2'(lbx);
          location.bank = 2'(lby);
          location.word = 8'(((lby >> 2) << 4) + (lbx >> 2));
        end

        if (owner[location.bank][location.word][location.lane] != 0) begin
          $display("collision: block (%0d,%0d) on bank %0d word %0d lane %0d", lbx, lby, location.bank, location.word, location.lane);
          failures++;
        end
        owner[location.bank][location.word][location.lane] = 1 + lby * 60 + lbx;
        if (location.word > highest_word) begin
          highest_word = location.word;
        end
      end
    end

    if (highest_word > BANK_WORDS - 1) begin
      $display("word %0d is beyond the %0d words of a bank", highest_word, BANK_WORDS);
      failures++;
    end

    $display("blocks 4080, highest word %0d, failures %0d", highest_word, failures);
    if (failures == 0) begin
      $display("ADDRESS MAP PASS");
    end else begin
      $display("ADDRESS MAP FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
