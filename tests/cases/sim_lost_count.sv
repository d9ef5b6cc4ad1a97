// Bad input of scripts/bench_life.sh: a class task that counts in nested loops and reads
// the count only after them. The simulator's dead-assignment pass drops the increments, so
// the output differs when that pass is off, and the comparison must fail.
module t;
  class counter;
    int member;
    function void bump();
      member++;
    endfunction
    task run();
      int count;
      count  = 0;
      member = 0;
      for (int r = 0; r < 4; r++) begin
        for (int n = 0; n < 10; n++) begin
          count++;
          bump();
        end
      end
      $display("count %0d member %0d", count, member);
    endtask
  endclass
  initial begin
    static counter c = new();
    c.run();
    $finish;
  end
endmodule
