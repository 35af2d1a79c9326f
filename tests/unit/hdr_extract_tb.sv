module hdr_extract_tb;
  import palmas_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_BYTES = 1 << 20;
  localparam int HDR_BITS = $bits(hdr_t);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beat_valid = 1'b0;
  beat_t beat;
  settings_t settings;
  logic hdr_valid;
  hdr_t hdr;

  hdr_extract dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .settings    (settings),
    .hdr_valid   (hdr_valid),
    .hdr         (hdr)
  );

  always #0.5 clk = !clk;

  logic [7:0] stream [MAX_BYTES];
  logic [831:0] hdr_expected [MAX_FRAMES];
  logic [3:0] decision [MAX_FRAMES];
  logic [128:0] local_value [8];
  int frames;
  int stream_bytes;
  int errors = 0;
  int cycle = 0;
  int decision_cycle[$];
  int emitted = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // header records against the reference, one a frame, the cycle after the deciding beat
  always @(posedge clk) begin
    if (hdr_valid) begin
      logic [HDR_BITS-1:0] want;
      logic [HDR_BITS-1:0] mask;
      int due;
      want = hdr_expected[emitted][416 +: HDR_BITS];
      mask = hdr_expected[emitted][0 +: HDR_BITS];
      if (decision_cycle.size() == 0) begin
        $error("frame %0d: header record before its deciding beat", emitted);
        errors++;
      end else begin
        due = decision_cycle.pop_front() + 1;
        if (cycle != due) begin
          $error("frame %0d: header record in cycle %0d, expected %0d", emitted, cycle, due);
          errors++;
        end
      end
      if (((hdr ^ want) & mask) != '0) begin
        $error("frame %0d: header record differs\n  got  %h\n  want %h\n  mask %h", emitted, hdr, want, mask);
        errors++;
      end
      emitted++;
    end
  end

  task automatic send(input int index, input int at, input int length, input int gap_percent);
    int beats;
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      if (b > 0) begin
        while ($urandom_range(99) < gap_percent) begin
          beat_valid = 1'b0;
          @(negedge clk);
        end
      end
      beat_valid = 1'b1;
      beat.first = (b == 0);
      beat.last = (b == beats - 1);
      beat.user = 1'b0;
      beat.frame_id = FRAME_ID_BITS'(index);
      for (int i = 0; i < 32; i++) begin
        if (32 * b + i < length) begin
          beat.data[8*i +: 8] = stream[at + 32 * b + i];
          beat.keep[i] = 1'b1;
        end else begin
          beat.data[8*i +: 8] = 8'($urandom);
          beat.keep[i] = 1'b0;
        end
      end
      if (b == int'(decision[index])) begin
        decision_cycle.push_back(cycle);
      end
      @(negedge clk);
    end
    beat_valid = 1'b0;
  endtask

  initial begin
    string folder;
    int gap_percent;
    int at;
    int length;
    int local_set;
    int last_start;
    int fd;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rtl_front/vectors";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    fd = $fopen({folder, "/count.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    void'($fscanf(fd, "%d %d", frames, stream_bytes));
    $fclose(fd);
    $readmemh({folder, "/frames.hex"}, stream, 0, stream_bytes - 1);
    $readmemh({folder, "/hdr.hex"}, hdr_expected, 0, frames - 1);
    $readmemh({folder, "/decision.hex"}, decision, 0, frames - 1);
    $readmemh({folder, "/local.hex"}, local_value);

    beat = '0;
    settings = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    at = 0;
    last_start = -100;
    for (int f = 0; f < frames; f++) begin
      length = {24'b0, stream[at], stream[at + 1]};
      local_set = int'(stream[at + 2][1]);
      for (int r = 0; r < 4; r++) begin
        settings.local_addr[r] = local_value[4 * local_set + r][127:0];
        settings.local_enable[r] = local_value[4 * local_set + r][128];
      end
      // frame starts at least four cycles apart, as the ingress keeps them
      while (cycle - last_start < 4 || $urandom_range(99) < gap_percent) begin
        beat_valid = 1'b0;
        @(negedge clk);
      end
      last_start = cycle;
      send(f, at + 3, length, gap_percent);
      at += 3 + length;
    end

    repeat (10) @(negedge clk);
    if (emitted != frames) begin
      $error("%0d header records for %0d frames", emitted, frames);
      errors++;
    end
    $display("hdr_extract_tb: %0d frames, gap %0d%%, %0d errors", frames, gap_percent, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
