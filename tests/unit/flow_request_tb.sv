module flow_request_tb;
  import palmas_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  hdr_t hdr = '0;
  settings_t settings = '0;
  logic rejoin_valid = 1'b0;
  rejoin_req_t rejoin = '0;
  logic rejoin_ready;
  logic req_valid;
  lookup_req_t req;

  flow_request dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hdr_valid    (hdr_valid),
    .hdr          (hdr),
    .settings     (settings),
    .rejoin_valid (rejoin_valid),
    .rejoin       (rejoin),
    .rejoin_ready (rejoin_ready),
    .req_valid    (req_valid),
    .req          (req)
  );

  always #0.5 clk = !clk;

  int errors = 0;
  int frames = 0;
  int datagrams = 0;
  int refused = 0;

  function automatic logic [127:0] random_address();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // the request due in the next cycle, formed from this cycle's inputs
  function automatic lookup_req_t expected_request();
    lookup_req_t want;
    want = '0;
    if (hdr_valid) begin
      want.frame_id = hdr.frame_id;
      want.lookup = hdr.lookup;
      want.key.remote_addr = hdr.src_addr;
      want.key.local_index = hdr.local_index;
      want.key.protocol = hdr.protocol;
      want.key.local_port = hdr.dst_port;
      want.key.remote_port = hdr.src_port;
      want.local_addr = hdr.dst_addr;
    end else begin
      want.datagram = 1'b1;
      want.context_index = rejoin.context_index;
      want.lookup = 1'b1;
      want.key.remote_addr = {80'h0, 16'hFFFF, rejoin.src_addr};
      want.key.local_index = rejoin.local_index;
      want.key.protocol = rejoin.protocol;
      want.key.local_port = rejoin.dst_port;
      want.key.remote_port = rejoin.src_port;
      want.local_addr = settings.local_addr[rejoin.local_index];
    end
    return want;
  endfunction

  initial begin
    lookup_req_t want;
    logic want_valid;
    logic [FRAME_ID_BITS-1:0] frame_id;

    repeat (4) @(negedge clk);
    if (req_valid !== 1'b0) begin
      $error("request valid in reset");
      errors++;
    end
    rst_n = 1'b1;
    want_valid = 1'b0;
    frame_id = '0;

    for (int n = 0; n < CYCLES; n++) begin
      // local addresses change now and then, as SET_LOCAL writes them
      if ($urandom_range(7) == 0) begin
        settings.local_addr[$urandom_range(3)] = random_address();
      end

      hdr_valid = $urandom_range(2) == 0;
      hdr = hdr_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom, $urandom, $urandom, $urandom});
      hdr.frame_id = frame_id;
      frame_id++;
      hdr.src_addr = random_address();
      hdr.dst_addr = random_address();
      rejoin_valid = $urandom_range(1);
      rejoin = rejoin_req_t'({$urandom, $urandom, $urandom});
      rejoin.context_index = CONTEXT_INDEX_BITS'($urandom_range(REASM_CONTEXTS - 1));
      #0.1;
      if (rejoin_ready !== !hdr_valid) begin
        $error("rejoin_ready %b beside hdr_valid %b", rejoin_ready, hdr_valid);
        errors++;
      end
      refused += int'(hdr_valid && rejoin_valid);
      want = expected_request();
      want_valid = hdr_valid || rejoin_valid;

      @(negedge clk);
      if (req_valid !== want_valid) begin
        $error("cycle %0d: request valid %b, expected %b", n, req_valid, want_valid);
        errors++;
      end else if (want_valid && req !== want) begin
        $error("cycle %0d: request differs\n  got  %h\n  want %h", n, req, want);
        errors++;
      end
      frames += int'(want_valid && !want.datagram);
      datagrams += int'(want_valid && want.datagram);
      if (errors > 10) begin
        break;
      end

      // a reset now and then drops the request in its register
      if ($urandom_range(999) == 0) begin
        hdr_valid = 1'b1;
        rst_n = 1'b0;
        @(negedge clk);
        if (req_valid !== 1'b0) begin
          $error("request valid after reset");
          errors++;
        end
        rst_n = 1'b1;
      end
    end

    $display("flow_request_tb: %0d frames, %0d datagrams, %0d rejoins held back, %0d errors", frames, datagrams,
             refused, errors);
    if (errors == 0 && frames > 0 && datagrams > 0 && refused > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
