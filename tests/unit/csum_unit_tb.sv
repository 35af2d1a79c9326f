module csum_unit_tb;
  import palmas_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_BYTES = 1 << 20;
  localparam int FEND_BITS = $bits(fend_t);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beat_valid = 1'b0;
  beat_t beat;
  settings_t settings;
  logic hdr_valid;
  hdr_t hdr;
  logic fcs_valid;
  logic [FRAME_ID_BITS-1:0] fcs_frame_id;
  logic fcs_error;
  logic fend_valid;
  fend_t fend;
  logic [EVENTS-1:0] events;

  rx_fcs fcs (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .fcs_valid    (fcs_valid),
    .fcs_frame_id (fcs_frame_id),
    .fcs_error    (fcs_error)
  );

  hdr_extract extract (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .settings    (settings),
    .hdr_valid   (hdr_valid),
    .hdr         (hdr)
  );

  csum_unit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .hdr_valid    (hdr_valid),
    .hdr          (hdr),
    .fcs_valid    (fcs_valid),
    .fcs_frame_id (fcs_frame_id),
    .fcs_error    (fcs_error),
    .fend_valid   (fend_valid),
    .fend         (fend),
    .events       (events)
  );

  always #0.5 clk = !clk;

  logic [7:0] stream [MAX_BYTES];
  logic [87:0] fend_expected [MAX_FRAMES];
  logic [128:0] local_value [8];
  int frames;
  int stream_bytes;
  int errors = 0;
  int cycle = 0;
  int last_beat_cycle[$];
  int headers = 0;
  int ends = 0;
  int event_count [EVENTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // one end record a frame, three cycles after its last beat is on the beat bus, after its header
  always @(posedge clk) begin
    if (hdr_valid) begin
      headers++;
    end
    for (int e = 0; e < EVENTS; e++) begin
      event_count[e] += int'(events[e]);
    end
    if (fend_valid) begin
      logic [FEND_BITS-1:0] want;
      logic [FEND_BITS-1:0] mask;
      want = fend_expected[ends][44 +: FEND_BITS];
      mask = fend_expected[ends][0 +: FEND_BITS];
      if (last_beat_cycle.size() == 0) begin
        $error("frame %0d: end record with no frame", ends);
        errors++;
      end else if (cycle != last_beat_cycle.pop_front() + 3) begin
        $error("frame %0d: end record late or early", ends);
        errors++;
      end
      if (headers <= ends) begin
        $error("frame %0d: end record ahead of its header record", ends);
        errors++;
      end
      if (((fend ^ want) & mask) != '0) begin
        $error("frame %0d: end record differs\n  got  %h\n  want %h\n  mask %h", ends, fend, want, mask);
        errors++;
      end
      ends++;
    end
  end

  task automatic send(input int index, input int at, input int length, input logic user, input int gap_percent);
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
      beat.user = user && (b == beats - 1);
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
      if (b == beats - 1) begin
        last_beat_cycle.push_back(cycle);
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
    int want_events [EVENTS];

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
    $readmemh({folder, "/fend.hex"}, fend_expected, 0, frames - 1);
    $readmemh({folder, "/local.hex"}, local_value);
    foreach (event_count[e]) begin
      event_count[e] = 0;
      want_events[e] = 0;
    end
    for (int f = 0; f < frames; f++) begin
      fend_t record;
      record = fend_expected[f][44 +: FEND_BITS];
      want_events[EVENT_FCS_ERROR] += int'(record.fcs_error);
      want_events[EVENT_MAC_ERROR] += int'(record.mac_error);
      want_events[EVENT_LENGTH_ERROR] += int'(record.length_error);
      want_events[EVENT_IP_CSUM_ERROR] += int'(record.ip_csum_error);
      want_events[EVENT_L4_CSUM_ERROR] += int'(record.l4_csum_error);
    end

    // stimulus changes on the falling edge, clear of the gated clock's rising edge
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
      while (cycle - last_start < 4 || $urandom_range(99) < gap_percent) begin
        beat_valid = 1'b0;
        @(negedge clk);
      end
      last_start = cycle;
      send(f, at + 3, length, stream[at + 2][0], gap_percent);
      at += 3 + length;
    end

    repeat (10) @(negedge clk);
    if (ends != frames || headers != frames) begin
      $error("%0d end and %0d header records for %0d frames", ends, headers, frames);
      errors++;
    end
    foreach (event_count[e]) begin
      if (event_count[e] != want_events[e]) begin
        $error("event %0d counted %0d times, expected %0d", e, event_count[e], want_events[e]);
        errors++;
      end
    end
    $display("csum_unit_tb: %0d frames, gap %0d%%, %0d errors", frames, gap_percent, errors);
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
