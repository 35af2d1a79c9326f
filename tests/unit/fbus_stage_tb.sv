`timescale 1ps / 1ps

// unit testbench of the pass-through stage with its reset synchronizer, judged by the edges of the reset port
module fbus_stage_tb;

  logic fab_clk = 1'b0;
  logic fab_rst_in_n = 1'b1;
  logic fab_rst_n;
  logic [287:0] fbus_in = '0;
  logic [287:0] fbus_out;
  int errors = 0;
  int checked_zero = 0;
  int checked_data = 0;
  int first_words = 0;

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

  // expected output after each rising edge
  // Zero from the third edge with the port low up to the second with it high; the third edge with the port
  // high takes the first word. A low or high run of one or two edges may be missed, so after one either zero
  // or the word is allowed until a run of three decides.
  typedef enum int {EXPECT_WORD, EXPECT_ZERO, EXPECT_EITHER} expect_t;

  // from power-up the synchronizer holds anything until the port has been high for three edges
  int low_edges = 0;
  int high_edges = 0;
  int low_run = 0;
  bit first_word = 1'b0;
  expect_t expected = EXPECT_EITHER;
  logic [287:0] word_at_edge = '0;

  always @(posedge fab_clk) begin
    if (fab_rst_in_n) begin
      if (low_edges > 0) low_run = low_edges;
      low_edges = 0;
      high_edges++;
    end else begin
      low_edges++;
      high_edges = 0;
    end
    first_word = 1'b0;
    if (low_edges >= 3) begin
      expected = EXPECT_ZERO;
    end else if (low_edges > 0) begin
      expected = expected == EXPECT_WORD ? EXPECT_WORD : EXPECT_EITHER;
    end else if (high_edges <= 2 && low_run >= 3) begin
      expected = EXPECT_ZERO;
    end else if (high_edges <= 2) begin
      expected = EXPECT_EITHER;
    end else begin
      first_word = high_edges == 3 && low_run >= 3;
      expected = EXPECT_WORD;
    end
    word_at_edge = fbus_in;
  end

  // inputs change at the falling edge, outputs are read just before it
  task automatic run(input int cycles);
    repeat (cycles) begin
      @(negedge fab_clk);
      case (expected)
        EXPECT_ZERO: begin
          checked_zero++;
          if (fbus_out !== '0) begin
            errors++;
            $display("BENCH FAIL fbus_out %h, expected zero (%0d low, %0d high edges)", fbus_out, low_edges, high_edges);
          end
        end
        EXPECT_WORD: begin
          checked_data++;
          if (first_word) first_words++;
          if (fbus_out !== word_at_edge) begin
            errors++;
            $display("BENCH FAIL fbus_out %h, expected %h (%0d low, %0d high edges)", fbus_out, word_at_edge,
                     low_edges, high_edges);
          end
        end
        default: begin
          if (fbus_out !== '0 && fbus_out !== word_at_edge) begin
            errors++;
            $display("BENCH FAIL fbus_out %h after a short pulse, expected zero or %h", fbus_out, word_at_edge);
          end
        end
      endcase
      fbus_in = random_word();
    end
  endtask

  task automatic reset_pulse(input int low_cycles, input int after);
    fab_rst_in_n = 1'b0;
    run(low_cycles);
    fab_rst_in_n = 1'b1;
    run(after);
  endtask

  initial begin
    #1;
    fbus_in = random_word();
    run(20);

    // resets of every length from three edges, with the bus running and words in the first cycles after
    for (int length = 3; length <= 8; length++) begin
      reset_pulse(length, 40);
    end

    // pulses too short to be sure of, then a full reset right after one
    reset_pulse(1, 10);
    reset_pulse(2, 10);
    reset_pulse(2, 1);
    reset_pulse(5, 30);

    // a reset that ends and starts again before the first word
    reset_pulse(4, 2);
    reset_pulse(4, 30);

    if (first_words < 8 || checked_zero == 0) begin
      errors++;
      $display("BENCH FAIL coverage: %0d first words after a reset, %0d zero cycles", first_words, checked_zero);
    end
    $display("BENCH INFO %0d words, %0d zero cycles, %0d first words after a reset", checked_data, checked_zero,
             first_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
