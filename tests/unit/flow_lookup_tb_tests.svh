// test sequences, chosen by +test=NAME

// the RSS verification key; each key below is placed in its listening bucket
// by its local port, and each request in its established bucket by its local address
localparam bit [319:0] BENCH_HASH_KEY =
  320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;

longint last_request = 0;
longint last_beat = 0;
longint stream_last = 0;
int datagrams_offered = 0;

// sends a frame when ingress would take it: frame starts four cycles apart,
// requests in order, nothing while the lookup queue is almost full
task automatic offer_frame(input frame_t frame, input int gap = 4);
  longint header;
  forever begin
    @(negedge core_clk);
    header = cycle + 1;
    if (!queue_almost_full && header > stream_last
        && header + longint'(frame.header_lead) >= stream_last + longint'(gap)
        && header + 3 > last_request) begin
      break;
    end
  end
  stream_last = send_frame(frame);
  last_request = header + 3;
endtask

// a datagram waits for the done record of the one before, as reassembly holds
// only one between rejoin and done
task automatic offer_datagram(input datagram_t datagram);
  int delay;
  @(negedge core_clk);
  while (dones_seen < datagrams_offered) begin
    @(negedge core_clk);
  end
  delay = int'(last_request - cycle);
  if (delay < 1) begin
    delay = 1;
  end
  while (req_at.exists(cycle + 1 + longint'(delay))) begin
    delay++;
  end
  send_datagram(datagram, delay);
  datagrams_offered++;
  last_request = cycle + 1 + longint'(delay);
endtask

function automatic datagram_t make_datagram(input flow_key_t key, input bit [7:0] bucket_established,
                                            input bit [7:0] bucket_listening, input bit [31:0] seq,
                                            input bit [15:0] payload, input bit [CONTEXT_INDEX_BITS-1:0] index);
  datagram_t datagram;
  if (listening_bucket(key) != bucket_listening) begin
    fail($sformatf("key in listening bucket %0d, not %0d", listening_bucket(key), bucket_listening));
  end
  datagram = '{default: 0};
  datagram.context_index = index;
  datagram.key = key;
  datagram.bucket_established = bucket_established;
  datagram.l4 = (key.protocol == 8'd17) ? L4_UDP : L4_TCP;
  datagram.seq = seq;
  datagram.header_length = (key.protocol == 8'd17) ? 8'd8 : 8'd20;
  datagram.total_length = 16'(datagram.header_length) + payload;
  return datagram;
endfunction

// lookup, update and descriptor of every kind of frame

flow_key_t established_key [4];
flow_key_t listening_key [4];

task automatic test_lookup();
  frame_t frame;
  flow_key_t key;
  flow_key_t both;
  flow_key_t udp;
  flow_key_t loose;
  flow_key_t tight;
  bit [31:0] next_seq [4];
  bit [31:0] seq_both;
  bit [31:0] seq_tight;
  bit [31:0] seq_udp;

  wait_ready();
  set_hash_key(BENCH_HASH_KEY);
  set_config(1'b0, 8'h5A, 16'd0);

  // one established entry in every way of bucket 17, one listener in every way of bucket 33
  for (int w = 0; w < 4; w++) begin
    established_key[w] = in_listening_bucket(make_key(100 + w, 2'd1, 8'd6), 8'd99);
    install(8'd17, 2'(w), established_key[w], 1'b0, 20'h1000 + 20'(w),
            make_context(32'(1000 * w), 20'd5000, 8'(16 + w), 1'b0));
    next_seq[w] = 32'(1000 * w);
    listening_key[w] = in_listening_bucket(make_key(200 + w, 2'(w), (w % 2 == 0) ? 8'd6 : 8'd17), 8'd33);
    install(8'd33, 2'(w), listening_key[w], 1'b1, 20'h2000 + 20'(w),
            make_context(32'd0, 20'd0, 8'(40 + w), 1'b0));
  end

  // a flow that is both established and listening; a UDP flow; a flow without sequence check
  both = in_listening_bucket(make_key(300, 2'd3, 8'd6), 8'd60);
  install(8'd50, 2'd2, both, 1'b0, 20'h3000, make_context(32'h7000_0000, 20'd100, 8'd77, 1'b0));
  install(8'd60, 2'd1, both, 1'b1, 20'h3001, make_context(32'd0, 20'd0, 8'd78, 1'b0));
  seq_both = 32'h7000_0000;
  udp = in_listening_bucket(make_key(301, 2'd0, 8'd17), 8'd99);
  install(8'd70, 2'd0, udp, 1'b0, 20'h3002, make_context(32'd5, 20'd3000, 8'd79, 1'b0));
  seq_udp = 32'd5;
  loose = in_listening_bucket(make_key(302, 2'd0, 8'd6), 8'd99);
  install(8'd71, 2'd3, loose, 1'b0, 20'h3003, make_context(32'd9, 20'd900, 8'd80, 1'b1));
  tight = in_listening_bucket(make_key(303, 2'd1, 8'd6), 8'd99);
  install(8'd72, 2'd1, tight, 1'b0, 20'h3004, make_context(32'd1, 20'd30, 8'd81, 1'b0));
  seq_tight = 32'd1;

  // established hit in every way, frames starting in every phase
  timed = 1'b1;
  for (int w = 0; w < 4; w++) begin
    frame = tcp_frame(established_key[w], 8'd17, 8'd99, next_seq[w], 16'd10);
    offer_frame(frame, 4 + w);
    next_seq[w] += 10;
  end

  // listening hit in every way, SYNs from new remote ports
  for (int w = 0; w < 4; w++) begin
    key = listening_key[w];
    key.remote_port = 16'd50000 + 16'(w);
    key.remote_addr[7:0] = 8'(w + 5);
    frame = tcp_frame(key, 8'd18, 8'd33, 32'h1234, 16'd0);
    frame.syn = 1'b1;
    offer_frame(frame, 4 + (w % 2));
  end

  // established wins over listening
  frame = tcp_frame(both, 8'd50, 8'd60, seq_both, 16'd10);
  offer_frame(frame);
  seq_both += 10;

  // misses and frames without lookup
  frame = tcp_frame(in_listening_bucket(make_key(400, 2'd1, 8'd6), 8'd33), 8'd17, 8'd33, 32'd0, 16'd5);
  offer_frame(frame);
  frame = other_frame(60);
  offer_frame(frame);
  frame = other_frame(200);
  frame.vlan = 1'b1;
  offer_frame(frame);

  // every update outcome
  frame = tcp_frame(established_key[0], 8'd17, 8'd99, next_seq[0] + 32'd1, 16'd10);
  offer_frame(frame);
  frame = tcp_frame(tight, 8'd72, 8'd99, seq_tight, 16'd31);
  offer_frame(frame);
  frame = tcp_frame(tight, 8'd72, 8'd99, seq_tight, 16'd30);
  frame.fin = 1'b1;
  offer_frame(frame);
  seq_tight += 31;
  frame = tcp_frame(established_key[1], 8'd17, 8'd99, next_seq[1], 16'd10);
  frame.error = 5'b10000;
  offer_frame(frame);
  frame = tcp_frame(established_key[1], 8'd17, 8'd99, next_seq[1], 16'd10);
  frame.error = 5'b00001;
  offer_frame(frame);
  frame = tcp_frame(established_key[1], 8'd17, 8'd99, next_seq[1], 16'd10);
  frame.syn = 1'b1;
  offer_frame(frame);
  next_seq[1] += 11;
  frame = tcp_frame(udp, 8'd70, 8'd99, 32'd0, 16'd200);
  offer_frame(frame);
  frame = tcp_frame(loose, 8'd71, 8'd99, 32'hFFFF_0000, 16'd100);
  offer_frame(frame);

  // a frame cut before its IP end, and one cut inside its transport header
  frame = tcp_frame(established_key[2], 8'd17, 8'd99, next_seq[2], 16'd100);
  frame.frame_length = 16'd120;
  frame.error = 5'b00100;
  offer_frame(frame);
  frame = tcp_frame(established_key[2], 8'd17, 8'd99, next_seq[2], 16'd100);
  frame.frame_length = 16'd50;
  frame.error = 5'b00100;
  offer_frame(frame);
  frame = other_frame(4);
  offer_frame(frame);

  // a long frame, whose update waits for its end record
  frame = tcp_frame(established_key[3], 8'd17, 8'd99, next_seq[3], 16'd1400);
  offer_frame(frame);
  next_seq[3] += 1400;
  frame = tcp_frame(established_key[3], 8'd17, 8'd99, next_seq[3], 16'd10);
  offer_frame(frame);
  next_seq[3] += 10;

  timed = 1'b0;

  // fragments delivered whole, absorbed and dropped
  for (int d = 1; d <= 3; d++) begin
    frame = other_frame(100);
    frame.l3 = L3_IPV4;
    frame.l4 = L4_UDP;
    frame.fragment = 1'b1;
    frame.disposition = 2'(d);
    offer_frame(frame);
  end

  // datagrams: established with update, listening, miss, checksum error
  offer_datagram(make_datagram(established_key[0], 8'd17, 8'd99, next_seq[0], 16'd1000, 3'd2));
  next_seq[0] += 1000;
  key = listening_key[1];
  key.remote_port = 16'd61000;
  offer_datagram(make_datagram(key, 8'd5, 8'd33, 32'd0, 16'd500, 3'd3));
  frame = tcp_frame(established_key[0], 8'd17, 8'd99, next_seq[0], 16'd10);
  offer_frame(frame);
  next_seq[0] += 10;
  offer_datagram(make_datagram(in_listening_bucket(make_key(500, 2'd2, 8'd17), 8'd7), 8'd6, 8'd7, 32'd0,
                               16'd300, 3'd4));
  begin
    datagram_t datagram;
    datagram = make_datagram(udp, 8'd70, 8'd99, 32'd0, 16'd64, 3'd5);
    datagram.l4_csum_error = 1'b1;
    offer_datagram(datagram);
    datagram = make_datagram(established_key[1], 8'd17, 8'd99, next_seq[1], 16'd64, 3'd6);
    datagram.fin = 1'b1;
    offer_datagram(datagram);
    next_seq[1] += 65;
  end

  // a random mix at line rate
  for (int i = 0; i < 400; i++) begin
    int pick;
    int way;
    pick = $urandom_range(0, 9);
    way = $urandom_range(0, 3);
    case (pick)
      0, 1, 2, 3: begin
        bit [15:0] payload;
        payload = 16'($urandom_range(0, 3) == 0 ? $urandom_range(0, 1500) : $urandom_range(0, 10));
        frame = tcp_frame(established_key[way], 8'd17, 8'd99,
                          ($urandom_range(0, 9) == 0) ? 32'd7 : next_seq[way], payload);
        frame.error = ($urandom_range(0, 7) == 0) ? 5'(1 << $urandom_range(0, 4)) : 5'd0;
        frame.fin = $urandom_range(0, 15) == 0;
        frame.fend_delay = $urandom_range(1, 4);
        if (frame.seq == next_seq[way] && frame.error == 0) begin
          next_seq[way] += 32'(payload) + 32'(frame.fin);
        end
        offer_frame(frame, 4 + ($urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : 0));
      end
      4: begin
        key = listening_key[way];
        key.remote_port = 16'($urandom);
        frame = tcp_frame(key, 8'($urandom_range(100, 255)), 8'd33, $urandom, 16'd0);
        frame.syn = 1'b1;
        offer_frame(frame);
      end
      5: begin
        bit [7:0] listening;
        listening = 8'($urandom);
        frame = tcp_frame(in_listening_bucket(make_key($urandom_range(600, 900), 2'(way), 8'd6), listening),
                          8'($urandom), listening, $urandom, 16'($urandom_range(0, 100)));
        offer_frame(frame);
      end
      6: begin
        frame = other_frame($urandom_range(60, 1518));
        frame.fend_delay = $urandom_range(1, 4);
        offer_frame(frame);
      end
      7: begin
        frame = other_frame($urandom_range(60, 200));
        frame.l3 = L3_IPV4;
        frame.fragment = 1'b1;
        frame.disposition = 2'($urandom_range(1, 3));
        offer_frame(frame);
      end
      8: begin
        frame = tcp_frame(udp, 8'd70, 8'd99, 32'd0, 16'($urandom_range(0, 20)));
        offer_frame(frame);
      end
      default: begin
        if ($urandom_range(0, 3) == 0) begin
          offer_datagram(make_datagram(established_key[way], 8'd17, 8'd99, next_seq[way],
                                       16'd100, CONTEXT_INDEX_BITS'(way)));
          next_seq[way] += 100;
        end else begin
          frame = tcp_frame(both, 8'd50, 8'd60, seq_both, 16'd1);
          offer_frame(frame);
          seq_both += 1;
        end
      end
    endcase
  end
  drain();

  // datagram and frame checksum errors counted in the same cycles
  for (int offset = -2; offset <= 3; offset++) begin
    datagram_t datagram;
    datagram = make_datagram(udp, 8'd70, 8'd99, 32'd0, 16'd64, 3'd1);
    datagram.l4_csum_error = 1'b1;
    offer_datagram(datagram);
    wait_cycles(2 + offset);
    frame = tcp_frame(in_listening_bucket(make_key(800, 2'd1, 8'd6), 8'd211), 8'd210, 8'd211, 32'd0, 16'd10);
    frame.error = 5'b00001;
    offer_frame(frame);
    drain();
  end

  // minimum frames at line rate and with gaps, without contention
  timed = 1'b1;
  for (int i = 0; i < 200; i++) begin
    int way;
    way = $urandom_range(0, 3);
    case ($urandom_range(0, 3))
      0: begin
        key = listening_key[way];
        key.remote_port = 16'($urandom);
        frame = tcp_frame(key, 8'd200, 8'd33, 32'd0, 16'd0);
      end
      1: frame = tcp_frame(in_listening_bucket(make_key(700 + i, 2'd1, 8'd6), 8'd202), 8'd201, 8'd202, 32'd0,
                           16'd10);
      default: begin
        frame = tcp_frame(established_key[way], 8'd17, 8'd99, next_seq[way], 16'd10);
        next_seq[way] += 10;
      end
    endcase
    offer_frame(frame, 4 + (($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 6)));
  end
  drain();
  timed = 1'b0;
  for (int i = 0; i < 32; i++) begin
    if (latency_count[i] != 0) begin
      $display("latency %0d: %0d descriptors", i, latency_count[i]);
    end
  end
  for (int w = 0; w < 4; w++) begin
    check_entry(8'd17, 2'(w));
  end
  check_register(REG_COUNTERS + 12'h14, 32'(count_l4_error));
  check_register(REG_COUNTERS + 12'h18, 32'(count_hit[HIT_ESTABLISHED]));
  check_register(REG_COUNTERS + 12'h1C, 32'(count_hit[HIT_LISTENING]));
  check_register(REG_COUNTERS + 12'h20, 32'(count_hit[HIT_NONE]));
  check_entry(8'd70, 2'd0);
  check_entry(8'd72, 2'd1);
  $display("FIGURE descriptor_latency %0d", latency_max);
  if (latency_max > LATENCY_LIMIT) begin
    fail($sformatf("descriptor latency %0d over %0d", latency_max, LATENCY_LIMIT));
  end
endtask

// commands, rejects, settings and counters

task automatic test_commands();
  flow_key_t key;
  flow_key_t other;
  frame_t frame;
  bit [31:0] value;
  bit [319:0] hash_key;
  int count [EVENTS];

  wait_ready();
  set_hash_key(BENCH_HASH_KEY);
  key = in_listening_bucket(make_key(1, 2'd2, 8'd6), 8'd6);
  other = make_key(2, 2'd2, 8'd6);
  install(8'd5, 2'd1, key, 1'b0, 20'h11, make_context(32'd100, 20'd1000, 8'd3, 1'b0));

  // way in use, duplicate of either type, and the other type of the same key
  install(8'd5, 2'd1, other, 1'b0, 20'h12, make_context(32'd0, 20'd0, 8'd0, 1'b0), 2'd1);
  install(8'd5, 2'd3, key, 1'b0, 20'h13, make_context(32'd0, 20'd0, 8'd0, 1'b0), 2'd2);
  install(8'd5, 2'd0, key, 1'b1, 20'h14, make_context(32'd0, 20'd0, 8'd9, 1'b0));
  other = key;
  other.remote_port = 16'd1;
  install(8'd5, 2'd2, other, 1'b1, 20'h15, make_context(32'd0, 20'd0, 8'd0, 1'b0), 2'd2);
  other = make_key(2, 2'd2, 8'd6);
  install(8'd5, 2'd2, other, 1'b0, 20'h16, make_context(32'd0, 20'd0, 8'd0, 1'b0));
  install(8'd5, 2'd3, make_key(3, 2'd2, 8'd17), 1'b0, 20'h17,
          make_context(32'd0, 20'd0, 8'd0, 1'b0));
  for (int w = 0; w < 4; w++) begin
    check_entry(8'd5, 2'(w));
  end

  // unknown opcodes
  command(4'd0, 2'd0, 8'd0, 4'b1111);
  command(4'd9, 2'd1, 8'd2, 4'b1111);
  check_register(REG_CMD, 32'h0000_0219);

  // credit, saturating
  credit(8'd5, 2'd1, 20'd5);
  check_entry(8'd5, 2'd1);
  credit(8'd5, 2'd1, 20'hFFFF0);
  check_entry(8'd5, 2'd1);

  // remove keeps the other fields, and frames then miss
  frame = tcp_frame(key, 8'd5, 8'd6, 32'd100, 16'd10);
  offer_frame(frame);
  drain();
  remove(8'd5, 2'd1);
  check_entry(8'd5, 2'd1);
  frame = tcp_frame(key, 8'd5, 8'd6, 32'd110, 16'd10);
  offer_frame(frame);
  drain();
  install(8'd5, 2'd1, key, 1'b0, 20'h18, make_context(32'd110, 20'd1000, 8'd3, 1'b0));
  frame = tcp_frame(key, 8'd5, 8'd6, 32'd110, 16'd10);
  offer_frame(frame);
  drain();

  // settings
  hash_key = {32'hA1A2A3A4, 32'hB1B2B3B4, 32'hC1C2C3C4, 32'hD1D2D3D4, 32'h1112_1314,
              32'h0102_0305, 32'h0506_0708, 32'h090A_0B0C, 32'h0D0E_0F10, 32'h1112_1314};
  set_data(hash_key);
  command(CMD_SET_LOCAL, 2'd2, 8'd0);
  if (settings.local_addr[2] !== hash_key[127:0] || settings.local_enable !== 4'b0100) begin
    fail("local address 2");
  end
  command(CMD_SET_KEY, 2'd0, 8'd0);
  for (int i = 0; i < 10; i++) begin
    if (settings.hash_key[319 - 32 * i -: 32] !== hash_key[32 * i +: 32]) begin
      fail($sformatf("hash key word %0d", i));
    end
  end
  write_register(REG_DATA + 12'd16, 32'd0);
  command(CMD_SET_LOCAL, 2'd1, 8'd0);
  if (settings.local_enable !== 4'b0100 || settings.local_addr[1] !== settings.local_addr[2]) begin
    fail("local address 1");
  end
  set_config(1'b1, 8'hC3, 16'hBEEF);
  if (settings.reasm_enable !== 1'b1 || settings.miss_queue !== 8'hC3
      || settings.reasm_timeout !== 16'hBEEF) begin
    fail("configuration");
  end

  // counters: the lookup core's own events and pulses from the other units
  for (int i = 0; i < EVENTS; i++) begin
    read_register(REG_COUNTERS + 12'(4 * i), value);
    count[i] = int'(value);
  end
  if (count[EVENT_HIT_ESTABLISHED] != 2 || count[EVENT_MISS] != 1) begin
    fail($sformatf("lookup counters %0d %0d", count[EVENT_HIT_ESTABLISHED], count[EVENT_MISS]));
  end
  for (int i = 0; i < EVENTS; i++) begin
    repeat (i + 1) begin
      @(negedge core_clk);
      other_events[i] = 1'b1;
      @(negedge core_clk);
      other_events[i] = 1'b0;
    end
  end
  for (int i = 0; i < EVENTS; i++) begin
    check_register(REG_COUNTERS + 12'(4 * i), 32'(count[i] + i + 1));
  end
  write_register(REG_COUNTERS + 12'h3C, 32'd0);
  check_register(REG_COUNTERS + 12'h3C, 32'(count[15] + 16));
  check_register(12'h140, 32'd0, SLVERR);
  write_register(12'h140, 32'd0, SLVERR);
endtask

// one flow at line rate while credit returns arrive

task automatic test_credit();
  flow_key_t key;
  frame_t frame;
  bit [31:0] seq;
  bit done_stream;

  wait_ready();
  set_hash_key(BENCH_HASH_KEY);
  key = in_listening_bucket(make_key(7, 2'd0, 8'd6), 8'd8);
  install(8'd9, 2'd2, key, 1'b0, 20'h77, make_context(32'd0, 20'd200000, 8'd1, 1'b0));
  seq = 0;
  done_stream = 1'b0;
  fork
    begin
      for (int i = 0; i < 600; i++) begin
        frame = tcp_frame(key, 8'd9, 8'd8, seq, 16'd10);
        offer_frame(frame);
        seq += 10;
      end
      done_stream = 1'b1;
    end
    begin
      wait_cycles(60);
      while (!done_stream) begin
        credit(8'd9, 2'd2, 20'(100 + $urandom_range(0, 50)));
        response_delay = $urandom_range(0, 2);
      end
      response_delay = 0;
    end
  join
  drain();
  check_entry(8'd9, 2'd2);
  $display("FIGURE cycles_per_result %0d", result_gap_max);
  if (result_gap_max != 4 || result_gap_min != 4) begin
    fail($sformatf("results %0d to %0d cycles apart at line rate", result_gap_min,
                   result_gap_max));
  end

  // a long frame waits for its end record while a datagram of its entry is
  // probed around its update and a credit return arrives
  for (int offset = -3; offset <= 3; offset++) begin
    frame = tcp_frame(key, 8'd9, 8'd8, seq, 16'd1200);
    offer_frame(frame);
    seq += 1200;
    fork
      begin
        wait_cycles(frame.header_lead + 2 + offset);
        offer_datagram(make_datagram(key, 8'd9, 8'd8, seq, 16'd100, CONTEXT_INDEX_BITS'(offset + 3)));
        seq += 100;
      end
      credit(8'd9, 2'd2, 20'd7);
    join
    drain();
  end
  check_entry(8'd9, 2'd2);
endtask

// a remove that meets a flow at line rate waits 32 slots, then stops probes

task automatic test_override();
  flow_key_t key;
  frame_t frame;
  bit [31:0] seq;
  bit done_stream;
  longint removed;
  longint last_hit;
  int hits;
  int misses;
  int slots;
  bit blocked;
  bit [127:0] address;
  bit [63:0] word;
  bit [63:0] entry_context;

  wait_ready();
  set_hash_key(BENCH_HASH_KEY);
  key = in_listening_bucket(make_key(8, 2'd1, 8'd6), 8'd45);
  install(8'd44, 2'd3, key, 1'b0, 20'h88, make_context(32'd0, 20'd200000, 8'd2, 1'b0));
  exact = 1'b0;
  seq = 0;
  done_stream = 1'b0;
  hits = 0;
  misses = 0;
  removed = 0;
  last_hit = 0;
  fork
    begin
      for (int i = 0; i < 200; i++) begin
        frame = tcp_frame(key, 8'd44, 8'd45, seq, 16'd10);
        offer_frame(frame);
        seq += 10;
      end
      done_stream = 1'b1;
    end
    begin
      wait_cycles(200);
      command(CMD_REMOVE, 2'd3, 8'd44);
      removed = cycle;
    end
    begin
      slots = 0;
      blocked = 1'b0;
      while (!done_stream) begin
        @(negedge core_clk);
        if (dut_lookup.command_state == 2'd3 && dut_lookup.slot_start) begin
          slots++;
        end
        if (dut_lookup.probe_block && !blocked) begin
          blocked = 1'b1;
          if (slots != 32) begin
            fail($sformatf("probes blocked after %0d slots", slots));
          end
        end
      end
    end
    begin
      while (!done_stream || expected_result.size() != 0) begin
        @(negedge core_clk);
        if (res_valid) begin
          void'(expected_result.pop_front());
          if (res.hit == HIT_ESTABLISHED) begin
            hits++;
            if (misses != 0) begin
              fail("hit after the remove");
            end
          end else begin
            misses++;
          end
        end
        if (dsc_valid && dsc[122:121] == HIT_ESTABLISHED) begin
          last_hit = cycle;
        end
      end
    end
  join
  drain();
  expected_descriptor.delete();
  if (!blocked || removed == 0 || hits == 0 || misses == 0 || hits + misses != 200) begin
    fail($sformatf("override: blocked %0d, hits %0d, misses %0d", blocked, hits, misses));
  end
  if (last_hit >= removed) begin
    fail("remove answered before the last update of its entry");
  end
  read_entry(8'd44, 2'd3, address, word, entry_context);
  if (entry_context[63:32] != 32'(10 * hits) || word[63] != 1'b0) begin
    fail($sformatf("entry_context after override %h, hits %0d", entry_context, hits));
  end
  exact = 1'b1;
endtask

// table clear after reset, and core-bound transfers held off meanwhile

function automatic bit entry_cleared(input int b);
  return dut_lookup.g_way[0].u_key_addr.u_macro.mem[b] == '0
      && dut_lookup.g_way[1].u_key_addr.u_macro.mem[b] == '0
      && dut_lookup.g_way[2].u_key_addr.u_macro.mem[b] == '0
      && dut_lookup.g_way[3].u_key_addr.u_macro.mem[b] == '0
      && dut_lookup.g_way[0].u_key_word.u_macro.mem[b] == '0
      && dut_lookup.g_way[1].u_key_word.u_macro.mem[b] == '0
      && dut_lookup.g_way[2].u_key_word.u_macro.mem[b] == '0
      && dut_lookup.g_way[3].u_key_word.u_macro.mem[b] == '0
      && dut_context.g_bank[0].u_context.u_macro.mem[b] == '0
      && dut_context.g_bank[1].u_context.u_macro.mem[b] == '0
      && dut_context.g_bank[2].u_context.u_macro.mem[b] == '0
      && dut_context.g_bank[3].u_context.u_macro.mem[b] == '0;
endfunction

task automatic test_clear();
  longint busy_start;
  longint busy_end;
  bit [1:0] resp;

  // every macro starts with garbage and is zero after the sweep
  while (!core_rst_n) begin
    @(negedge core_clk);
  end
  busy_start = cycle;
  fork
    begin
      put_write(REG_CMD, {16'd0, 8'd0, 8'h07}, 4'hF);
      if (!core_ready) begin
        fail("core-bound write accepted while clearing");
      end
      take_write_response(resp);
      if (resp != OKAY) begin
        fail("command after clear");
      end
    end
    begin
      bit [31:0] data;
      wait_cycles(10);
      put_read(REG_ID);
      take_read_response(data, resp);
      if (data != 32'h544F_4531 || resp != OKAY) begin
        fail("ID read while clearing");
      end
      put_read(REG_STATUS);
      take_read_response(data, resp);
      if (data != 32'd0 || core_ready) begin
        fail("STATUS read while clearing");
      end
    end
  join
  busy_end = cycle;
  if (busy_end - busy_start < 256) begin
    fail($sformatf("clear lasted %0d cycles", busy_end - busy_start));
  end
  for (int b = 0; b < 256; b++) begin
    if (!entry_cleared(b)) begin
      fail($sformatf("bucket %0d not cleared", b));
    end
  end
  check_register(REG_STATUS, 32'd1);
endtask

// AXI4-Lite handshakes and register map

task automatic test_axi();
  bit [1:0] write_resp;
  bit [1:0] read_resp;
  bit [31:0] data;
  bit write_first;

  wait_ready();
  check_register(REG_ID, 32'h544F_4531);
  check_register(REG_PARAMS, {16'h00FF, 8'd4, 8'(REASM_CONTEXTS)});
  check_register(REG_STATUS, 32'd1);

  // strobes on command data, read-only and unmapped addresses
  write_register(REG_DATA + 12'd12, 32'hFFFF_FFFF);
  write_register(REG_DATA + 12'd12, 32'h1234_5678, OKAY, 4'b0101);
  check_register(REG_DATA + 12'd12, 32'hFF34_FF78);
  write_register(REG_ID, 32'd0);
  write_register(REG_RESULT + 12'd4, 32'd5);
  write_register(REG_CMD_RESULT, 32'd5);
  write_register(REG_STATUS, 32'd5);
  check_register(REG_ID, 32'h544F_4531);
  check_register(REG_RESULT + 12'd4, 32'd0);
  check_register(12'h00C, 32'd0, SLVERR);
  check_register(12'h01C, 32'd0, SLVERR);
  check_register(12'h048, 32'd0, SLVERR);
  check_register(12'h080, 32'd0, SLVERR);
  check_register(12'h0FC, 32'd0, SLVERR);
  check_register(12'hFFC, 32'd0, SLVERR);
  write_register(12'h00C, 32'd0, SLVERR);
  write_register(12'h05C, 32'd0, SLVERR);
  write_register(12'h0FC, 32'd0, SLVERR);
  write_register(12'h7F0, 32'd0, SLVERR);
  write_register(REG_CMD + 12'd3, 32'h0000_0007);
  check_register(REG_CMD, 32'h0000_0007);
  check_register(REG_CMD_RESULT, 32'h1);

  // a write and a read waiting together: the write goes first
  for (int trial = 0; trial < 4; trial++) begin
    bus_lock();
    response_delay = trial;
    @(negedge cfg_clk);
    axil_awaddr = REG_DATA + 12'd20;
    axil_wdata = 32'hCAFE_0000 + 32'(trial);
    axil_wstrb = 4'hF;
    axil_araddr = REG_DATA + 12'd20;
    axil_arvalid = 1'b1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    write_first = 1'b0;
    fork
      begin
        finish_write();
        take_write_response(write_resp);
        write_first = 1'b1;
      end
      begin
        finish_read();
        take_read_response(data, read_resp);
        if (!write_first || data != 32'hCAFE_0000 + 32'(trial)) begin
          fail($sformatf("read overtook the write: %h", data));
        end
      end
    join
    response_delay = 0;
    bus_unlock();
  end

  // a write address without its data lets a read go first
  bus_lock();
  @(negedge cfg_clk);
  axil_awaddr = REG_DATA;
  axil_awvalid = 1'b1;
  axil_wdata = 32'h0BAD_F00D;
  axil_wstrb = 4'hF;
  axil_araddr = REG_DATA + 12'd20;
  axil_arvalid = 1'b1;
  fork
    finish_write();
    finish_read();
  join
  take_read_response(data, read_resp);
  if (data != 32'hCAFE_0003) begin
    fail("read behind half a write");
  end
  @(negedge cfg_clk);
  axil_wvalid = 1'b1;
  finish_write();
  take_write_response(write_resp);
  bus_unlock();
  check_register(REG_DATA, 32'h0BAD_F00D);
endtask

// each reset alone in the middle of a command, and the first access after it

task automatic hold_entry(input bit [7:0] bucket, input bit [1:0] way, input flow_key_t key);
  frame_t frame;
  // a long frame keeps its entry between probe and update for a while
  frame = tcp_frame(key, bucket, 8'd1, 32'd0, 16'd10);
  frame.header_lead = 150;
  offer_frame(frame);
endtask

task automatic test_resets();
  flow_key_t key;
  bit [1:0] resp;
  bit [31:0] data;
  bit [127:0] address;
  bit [63:0] word;
  bit [63:0] entry_context;
  frame_t frame;
  longint released;

  wait_ready();
  set_hash_key(BENCH_HASH_KEY);
  key = in_listening_bucket(make_key(9, 2'd0, 8'd6), 8'd1);
  install(8'd12, 2'd0, key, 1'b0, 20'h99, make_context(32'd0, 20'd5000, 8'd4, 1'b0));
  write_register(REG_DATA + 12'd36, 32'h5555_AAAA);

  // core reset while a remove waits for its entry: SLVERR, cfg registers kept
  exact = 1'b0;
  hold_entry(8'd12, 2'd0, key);
  wait_cycles(20);
  fork
    begin
      bus_lock();
      put_write(REG_CMD, {16'd0, 8'd12, 8'h02}, 4'hF);
      take_write_response(resp);
      bus_unlock();
      if (resp != SLVERR) begin
        fail("command caught by a core reset answered OKAY");
      end
    end
    begin
      wait_cycles(40);
      if (!dut_cmd.key_cmd_valid) begin
        fail("remove did not wait for its entry");
      end
      reset_core();
    end
  join
  hdr_at.delete();
  req_at.delete();
  fend_at.delete();
  frag_at.delete();
  expected_result.delete();
  expected_descriptor.delete();
  stream_last = 0;
  last_request = 0;
  check_register(REG_CMD_RESULT, 32'd0);
  check_register(REG_DATA + 12'd36, 32'h5555_AAAA);

  // a core-bound access offered in the first cycle after the core reset waits for ready
  @(negedge core_clk);
  core_rst_in_n = 1'b0;
  wait_cycles(3);
  fork
    begin
      @(posedge core_clk);
      #(HALF / 2);
      core_rst_in_n = 1'b1;
      released = cycle;
    end
    begin
      bus_lock();
      put_read(REG_COUNTERS);
      if (!core_ready) begin
        fail("counter read accepted before ready");
      end
      take_read_response(data, resp);
      bus_unlock();
      if (resp != OKAY || data != 32'd0) begin
        fail("counter read after core reset");
      end
    end
  join
  exact = 1'b1;
  wait_ready();
  set_hash_key(BENCH_HASH_KEY);
  install(8'd12, 2'd0, key, 1'b0, 20'h99, make_context(32'd0, 20'd5000, 8'd4, 1'b0));

  // cfg reset while a remove waits: no answer, the taken command still runs
  exact = 1'b0;
  hold_entry(8'd12, 2'd0, key);
  wait_cycles(20);
  bus_lock();
  put_write(REG_CMD, {16'd0, 8'd12, 8'h02}, 4'hF);
  wait_cycles(20);
  reset_cfg();
  axil_awvalid = 1'b0;
  axil_wvalid = 1'b0;
  bus_unlock();

  // the first cfg cycle after the reset takes a transfer
  while (!cfg_rst_n) begin
    @(negedge cfg_clk);
  end
  axil_araddr = REG_DATA + 12'd36;
  axil_arvalid = 1'b1;
  if (!axil_arready) begin
    fail("read not taken in the first cycle after cfg reset");
  end
  finish_read();
  bus_lock();
  take_read_response(data, resp);
  bus_unlock();
  if (data != 32'd0 || resp != OKAY) begin
    fail("cfg registers not cleared by cfg reset");
  end
  if (axil_bvalid) begin
    fail("write answered across a cfg reset");
  end

  // the next command is answered for itself, after the taken one
  set_config(1'b0, 8'h21, 16'd0);
  if (settings.miss_queue != 8'h21) begin
    fail("command after cfg reset");
  end
  drain();
  expected_result.delete();
  expected_descriptor.delete();
  exact = 1'b1;
  read_entry(8'd12, 2'd0, address, word, entry_context);
  if (word[63] != 1'b0) begin
    fail("taken remove lost by cfg reset");
  end
  table_key[12][0][63] = 1'b0;

  // a cfg reset with a read answer waiting, and the packet path meanwhile
  install(8'd12, 2'd1, key, 1'b0, 20'h98, make_context(32'd0, 20'd5000, 8'd4, 1'b0));
  fork
    begin
      for (int i = 0; i < 40; i++) begin
        frame = tcp_frame(key, 8'd12, 8'd1, 32'(10 * i), 16'd10);
        offer_frame(frame);
      end
    end
    begin
      bus_lock();
      put_read(REG_ID);
      wait_cycles(10);
      reset_cfg();
      if (axil_rvalid) begin
        fail("read answer kept across a cfg reset");
      end
      bus_unlock();
      check_register(REG_ID, 32'h544F_4531);
    end
  join
  drain();
  check_entry(8'd12, 2'd1);
endtask

initial begin
  void'($value$plusargs("test=%s", test_name));
  #(HALF * 7);
  cfg_rst_in_n = 1'b1;
  #(HALF * 4);
  core_rst_in_n = 1'b1;
  case (test_name)
    "lookup": test_lookup();
    "commands": test_commands();
    "credit": test_credit();
    "override": test_override();
    "clear": test_clear();
    "axi": test_axi();
    "resets": test_resets();
    default: fail({"unknown test ", test_name});
  endcase
  wait_cycles(20);
  if (errors == 0) begin
    $display("%0d results, %0d descriptors, %0d datagrams", results_seen, descriptors_seen,
             dones_seen);
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d errors", errors);
  end
  $finish;
end
