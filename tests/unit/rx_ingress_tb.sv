module rx_ingress_tb;
  import palmas_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] mac_tdata = '0;
  logic [31:0] mac_tkeep = '0;
  logic mac_tlast = 1'b0;
  logic mac_tuser = 1'b0;
  logic mac_tvalid = 1'b0;
  logic mac_tready;
  logic ingress_hold = 1'b0;
  logic table_clear_busy = 1'b0;
  logic beat_valid;
  beat_t beat;
  logic [EVENTS-1:0] events;

  rx_ingress dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .mac_tuser        (mac_tuser),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .ingress_hold     (ingress_hold),
    .table_clear_busy (table_clear_busy),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .events           (events)
  );

  always #0.5 clk = !clk;

  // reference: ready unless held, clearing, or a frame start would come within four cycles of the last
  int cycle = 0;
  int errors = 0;
  int frames_accepted = 0;
  int frame_events = 0;
  int beats_accepted = 0;
  int last_start = -100;
  int start_gaps[$];
  logic in_frame = 1'b0;
  logic ready_expected = 1'b0;
  logic [FRAME_ID_BITS-1:0] frame_number = '0;
  logic accepted_last_cycle = 1'b0;
  beat_t accepted_beat;

  always @(posedge clk) begin
    logic accept;
    logic starting;
    logic in_frame_next;
    cycle <= cycle + 1;
    accept = mac_tvalid && mac_tready;
    starting = accept && !in_frame;

    if (mac_tready !== (ready_expected && rst_n)) begin
      $error("cycle %0d: mac_tready %b, expected %b", cycle, mac_tready, ready_expected && rst_n);
      errors++;
    end

    // the beat register shows last cycle's accepted beat
    if (beat_valid !== accepted_last_cycle) begin
      $error("cycle %0d: beat_valid %b, expected %b", cycle, beat_valid, accepted_last_cycle);
      errors++;
    end else if (beat_valid && beat !== accepted_beat) begin
      $error("cycle %0d: beat differs\n  got  %h\n  want %h", cycle, beat, accepted_beat);
      errors++;
    end
    if (events[EVENT_FRAME] !== (beat_valid && beat.last) || (events & ~(EVENTS'(1) << EVENT_FRAME)) != '0) begin
      $error("cycle %0d: events %h", cycle, events);
      errors++;
    end
    frame_events += int'(events[EVENT_FRAME]);

    if (starting) begin
      if (cycle - last_start < 4) begin
        $error("cycle %0d: frame start %0d cycles after the last", cycle, cycle - last_start);
        errors++;
      end
      start_gaps.push_back(cycle - last_start);
      last_start = cycle;
    end
    accepted_last_cycle <= accept && rst_n;
    if (accept) begin
      accepted_beat.data <= mac_tdata;
      accepted_beat.keep <= mac_tkeep;
      accepted_beat.last <= mac_tlast;
      accepted_beat.user <= mac_tuser;
      accepted_beat.first <= !in_frame;
      accepted_beat.frame_id <= frame_number;
      beats_accepted++;
      if (mac_tlast) begin
        frame_number <= frame_number + 1'b1;
        frames_accepted++;
      end
    end

    in_frame_next = accept ? !mac_tlast : in_frame;
    in_frame <= in_frame_next;
    ready_expected <= rst_n && !ingress_hold && !table_clear_busy
                      && (in_frame_next || (cycle + 1 - last_start >= 4));
    if (!rst_n) begin
      in_frame <= 1'b0;
      ready_expected <= 1'b0;
      frame_number <= '0;
      last_start = -100;
    end
  end

  // the mac: frames of 1 to 200 bytes, valid with gaps, each beat held until it is taken
  int hold_percent;
  int gap_percent;

  task automatic run_frames(input int count, input int fixed_length = 0);
    for (int f = 0; f < count; f++) begin
      int length;
      int beats;
      logic taken;
      length = (fixed_length > 0) ? fixed_length : $urandom_range(200, 1);
      beats = (length + 31) / 32;
      for (int b = 0; b < beats; b++) begin
        while ($urandom_range(99) < gap_percent) begin
          mac_tvalid = 1'b0;
          mac_tdata = {8{$urandom}};
          change_holds();
          @(negedge clk);
        end
        mac_tvalid = 1'b1;
        mac_tdata = {8{$urandom}};
        mac_tlast = (b == beats - 1);
        mac_tuser = (b == beats - 1) && ($urandom_range(7) == 0);
        for (int i = 0; i < 32; i++) begin
          mac_tkeep[i] = 32 * b + i < length;
        end
        do begin
          change_holds();
          taken = mac_tready;
          @(negedge clk);
        end while (!taken);
      end
      mac_tvalid = 1'b0;
    end
  endtask

  // hold and clear requests change at random, also while a beat waits
  task automatic change_holds();
    ingress_hold = $urandom_range(99) < hold_percent;
    table_clear_busy = $urandom_range(199) < hold_percent;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    // the mac is busy already while the block leaves reset
    mac_tvalid = 1'b1;
    mac_tkeep = '1;
    repeat (3) @(negedge clk);
    if (mac_tready !== 1'b0) begin
      $error("mac_tready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    mac_tvalid = 1'b0;

    // minimum frames back to back take one start every four cycles
    hold_percent = 0;
    gap_percent = 0;
    run_frames(4, 64);
    start_gaps.delete();
    run_frames(40, 64);
    foreach (start_gaps[i]) begin
      if (start_gaps[i] != 4) begin
        $error("64-byte frames started %0d cycles apart", start_gaps[i]);
        errors++;
      end
    end
    run_frames(300);
    hold_percent = 10;
    gap_percent = 20;
    run_frames(300);
    hold_percent = 40;
    gap_percent = 0;
    run_frames(200);

    // a reset in the middle of a frame: the next beat taken is a first beat
    mac_tvalid = 1'b1;
    mac_tlast = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    if (mac_tready !== 1'b0) begin
      $error("mac_tready high after the reset asserted");
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    hold_percent = 0;
    gap_percent = 10;
    run_frames(50);

    repeat (6) @(negedge clk);
    if (frame_events != frames_accepted) begin
      $error("%0d frame events for %0d frames", frame_events, frames_accepted);
      errors++;
    end
    $display("rx_ingress_tb: %0d frames, %0d beats, %0d errors", frames_accepted, beats_accepted, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #(CYCLES * 1ns);
    $error("watchdog");
    $finish;
  end

endmodule
