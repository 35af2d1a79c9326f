`timescale 1ps / 1ps

// unit testbench of the pass-through stage: one fab_clk cycle, zero in reset
module fbus_stage_tb;

  logic fab_clk = 1'b0;
  logic fab_rst_in_n = 1'b1;
  logic fab_rst_n;
  logic [287:0] fbus_in = '0;
  logic [287:0] fbus_out;
  logic [287:0] previous;
  int errors = 0;

  always #500 fab_clk = !fab_clk;

  palmas_reset_sync u_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (fab_rst_n)
  );

  fbus_stage dut (
    .fab_clk  (fab_clk),
    .rst_n    (fab_rst_n),
    .fbus_in  (fbus_in),
    .fbus_out (fbus_out)
  );

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  // a word driven at one falling edge must be out after the next rising edge
  task automatic run(input int cycles);
    repeat (cycles) begin
      @(negedge fab_clk);
      if (fab_rst_n && fbus_out !== previous) begin
        errors++;
        $display("BENCH FAIL fbus_out %h, expected %h", fbus_out, previous);
      end
      if (!fab_rst_n && fbus_out !== '0) begin
        errors++;
        $display("BENCH FAIL fbus_out %h in reset", fbus_out);
      end
      fbus_in = random_word();
      previous = fab_rst_n ? fbus_in : '0;
    end
  endtask

  initial begin
    #1;
    fab_rst_in_n = 1'b0;
    fbus_in = random_word();
    previous = '0;
    run(5);
    fab_rst_in_n = 1'b1;
    run(200);

    // a reset in the middle of traffic, and data in the first cycle after it
    fab_rst_in_n = 1'b0;
    run(5);
    fab_rst_in_n = 1'b1;
    run(50);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
