module flow_hash_tb;
  import palmas_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  hdr_t hdr;
  settings_t settings;
  logic rejoin_valid = 1'b0;
  rejoin_req_t rejoin;
  logic rejoin_ready;
  logic req_valid;
  lookup_req_t req;

  flow_hash dut (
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

  logic [319:0] keys [2];
  logic [127:0] local_value [4];
  int errors = 0;
  int checked = 0;

  task automatic expect_request(input logic datagram, input logic [FRAME_ID_BITS-1:0] frame_id,
                                input logic [CONTEXT_INDEX_BITS-1:0] context_index, input logic lookup,
                                input logic [127:0] source, input logic [1:0] local_index,
                                input logic [7:0] protocol, input logic [15:0] source_port,
                                input logic [15:0] destination_port, input logic [31:0] hash_value,
                                input logic [7:0] bucket_listening);
    lookup_req_t want;
    want.datagram = datagram;
    want.frame_id = frame_id;
    want.context_index = context_index;
    want.lookup = lookup;
    want.key.remote_addr = source;
    want.key.local_index = local_index;
    want.key.protocol = protocol;
    want.key.local_port = destination_port;
    want.key.remote_port = source_port;
    want.hash = hash_value;
    want.bucket_established = bucket_listening;
    if (!req_valid) begin
      $error("request %0d missing", checked);
      errors++;
    end else begin
      // the established bucket is the low byte of the hash, also when the hash is not reported
      want.bucket_established = req.bucket_established;
      want.bucket_listening = bucket_listening;
      if (req != want || (lookup && req.bucket_established != hash_value[7:0])) begin
        $error("request %0d differs\n  got  %h\n  want %h", checked, req, want);
        errors++;
      end
    end
    checked++;
  endtask

  initial begin
    string folder;
    int fd;
    int kind;
    int key_set;
    logic [127:0] source;
    logic [127:0] destination;
    int source_port;
    int destination_port;
    int protocol;
    int local_index;
    int lookup;
    int context_index;
    logic [31:0] hash_value;
    int bucket;
    int requests;
    logic [FRAME_ID_BITS-1:0] frame_id;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rtl_front/hash_vectors";
    end
    $readmemh({folder, "/hash_keys.hex"}, keys);
    $readmemh({folder, "/hash_local.hex"}, local_value);
    fd = $fopen({folder, "/hash.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end

    hdr = '0;
    rejoin = '0;
    settings = '0;
    for (int r = 0; r < 4; r++) begin
      settings.local_addr[r] = local_value[r];
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    requests = 0;
    while ($fscanf(fd, "%d %h %h %h %h %h %h %h %h %h %h %h", kind, key_set, source, destination, source_port,
                   destination_port, protocol, local_index, lookup, context_index, hash_value, bucket) == 12) begin
      settings.hash_key = keys[key_set];
      frame_id = FRAME_ID_BITS'($urandom);
      if (kind == 0) begin
        // a frame, with a datagram waiting beside it now and then that must not be taken
        hdr_valid = 1'b1;
        hdr = hdr_t'($urandom);
        hdr.frame_id = frame_id;
        hdr.src_addr = source;
        hdr.dst_addr = destination;
        hdr.src_port = 16'(source_port);
        hdr.dst_port = 16'(destination_port);
        hdr.protocol = 8'(protocol);
        hdr.local_index = 2'(local_index);
        hdr.lookup = lookup[0];
        rejoin_valid = $urandom_range(1);
        rejoin = rejoin_req_t'({$urandom, $urandom, $urandom});
        #0.1;
        if (rejoin_ready) begin
          $error("rejoin taken beside a header record");
          errors++;
        end
      end else begin
        hdr_valid = 1'b0;
        hdr = hdr_t'({$urandom, $urandom});
        rejoin_valid = 1'b1;
        rejoin.context_index = CONTEXT_INDEX_BITS'(context_index);
        rejoin.src_addr = source[31:0];
        rejoin.local_index = 2'(local_index);
        rejoin.protocol = 8'(protocol);
        rejoin.src_port = 16'(source_port);
        rejoin.dst_port = 16'(destination_port);
        #0.1;
        if (!rejoin_ready) begin
          $error("rejoin refused without a header record");
          errors++;
        end
      end
      @(negedge clk);
      hdr_valid = 1'b0;
      rejoin_valid = 1'b0;
      expect_request(kind == 1, (kind == 1) ? '0 : frame_id, CONTEXT_INDEX_BITS'(context_index), lookup[0], source,
                     2'(local_index), 8'(protocol), 16'(source_port), 16'(destination_port), hash_value,
                     8'(bucket));
      requests++;
      // an idle cycle now and then
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        if (req_valid) begin
          $error("request without input");
          errors++;
        end
      end
    end
    $fclose(fd);

    $display("flow_hash_tb: %0d requests, %0d errors", requests, errors);
    if (errors == 0 && requests > 0) begin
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
