module rx_fcs_tb;
  import palmas_pkg::*;

  localparam int FRAMES = 600;
  localparam int MAX_BYTES = 320;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beat_valid = 1'b0;
  beat_t beat;
  logic fcs_valid;
  logic [FRAME_ID_BITS-1:0] fcs_frame_id;
  logic fcs_error;

  rx_fcs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .fcs_valid    (fcs_valid),
    .fcs_frame_id (fcs_frame_id),
    .fcs_error    (fcs_error)
  );

  always #1 clk = !clk;

  // bitwise reference, independent of the matrix form in the design
  function automatic logic [31:0] crc32(input byte unsigned data[], input int length);
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < length; i++) begin
      state = state ^ 32'(data[i]);
      for (int b = 0; b < 8; b++) begin
        state = state[0] ? (state >> 1) ^ 32'hEDB88320 : state >> 1;
      end
    end
    return ~state;
  endfunction

  int errors = 0;
  int checked = 0;
  int bad_sent = 0;
  int cycle = 0;
  int last_cycle[$];
  logic expected_error[$];
  logic [FRAME_ID_BITS-1:0] expected_id[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (beat_valid && beat.last) begin
      last_cycle.push_back(cycle);
    end
    if (fcs_valid) begin
      int sent;
      logic want;
      logic [FRAME_ID_BITS-1:0] want_id;
      if (last_cycle.size() == 0) begin
        $error("fcs result with no frame");
        errors++;
      end else begin
        sent = last_cycle.pop_front();
        want = expected_error.pop_front();
        want_id = expected_id.pop_front();
        if (cycle - sent != 2) begin
          $error("fcs result %0d cycles after the last beat", cycle - sent);
          errors++;
        end
        if (fcs_error !== want || fcs_frame_id !== want_id) begin
          $error("frame %0d: fcs_error %b, expected %b", want_id, fcs_error, want);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic send_frame(input byte unsigned frame[], input int length, input logic [FRAME_ID_BITS-1:0] id,
                            input int gap_percent);
    int beats;
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        beat_valid <= 1'b0;
        beat.data <= {8{$urandom}};
        @(posedge clk);
      end
      beat_valid <= 1'b1;
      beat.first <= (b == 0);
      beat.last <= (b == beats - 1);
      beat.user <= 1'b0;
      beat.frame_id <= id;
      for (int i = 0; i < 32; i++) begin
        // bytes outside keep carry noise, which the check must ignore
        if (32 * b + i < length) begin
          beat.data[8*i +: 8] <= frame[32 * b + i];
          beat.keep[i] <= 1'b1;
        end else begin
          beat.data[8*i +: 8] <= 8'($urandom);
          beat.keep[i] <= 1'b0;
        end
      end
      @(posedge clk);
    end
    beat_valid <= 1'b0;
  endtask

  initial begin
    byte unsigned check_string[];
    byte unsigned frame[];
    logic [31:0] value;
    int length;
    int gap;
    logic corrupt;

    // reference against the standard check value
    check_string = new[9];
    foreach (check_string[i]) begin
      check_string[i] = 8'h31 + 8'(i);
    end
    if (crc32(check_string, 9) !== 32'hCBF43926) begin
      $error("reference crc32 gives %h for the check string", crc32(check_string, 9));
      errors++;
    end

    beat = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      // every length from 1 to 96 bytes, then random ones
      length = (f < 96) ? f + 1 : $urandom_range(MAX_BYTES, 5);
      frame = new[length];
      foreach (frame[i]) begin
        frame[i] = 8'($urandom);
      end
      if (length > 4) begin
        value = crc32(frame, length - 4);
        for (int i = 0; i < 4; i++) begin
          frame[length - 4 + i] = value[8*i +: 8];
        end
      end
      corrupt = (length <= 4) || ($urandom_range(3) == 0);
      if (corrupt && length > 4) begin
        frame[$urandom_range(length - 1)] ^= 8'(1 << $urandom_range(7));
      end
      bad_sent += int'(corrupt);
      expected_error.push_back(corrupt);
      expected_id.push_back(FRAME_ID_BITS'(f));
      // back to back in the first half, with gaps in the second
      gap = (f < FRAMES / 2) ? 0 : 30;
      send_frame(frame, length, FRAME_ID_BITS'(f), gap);
    end

    repeat (8) @(posedge clk);
    if (checked != FRAMES) begin
      $error("%0d results for %0d frames", checked, FRAMES);
      errors++;
    end
    $display("rx_fcs_tb: %0d frames, %0d with a bad fcs, %0d errors", checked, bad_sent, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
