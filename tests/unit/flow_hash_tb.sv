`timescale 1ps / 1ps

module flow_hash_tb;
  import palmas_pkg::*;

  localparam int HALF = 435;
  localparam int ANSWER_LIMIT = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  `include "flow_hash_ref.svh"

  // clocks: cfg_clk is core_clk divided by two with rising edges aligned

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #HALF;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF;
      clk = 1'b0;
      #HALF;
      clk = 1'b1;
      #HALF;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // core reset through its synchronizer; the cfg domain stays out of reset

  logic core_rst_in_n = 1'b0;
  logic rst_n;
  logic cfg_rst_n = 1'b1;
  logic test_enable = 1'b0;

  palmas_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // nets named as the ports; ctx_engine's side is tied off

  logic hdr_valid = 1'b0;
  hdr_t hdr = '0;
  settings_t settings;
  logic rejoin_valid = 1'b0;
  rejoin_req_t rejoin = '0;
  logic rejoin_ready;
  logic req_valid;
  lookup_req_t req;
  logic hash_key_free;
  logic queue_almost_full;
  logic frag_valid = 1'b0;
  logic [FRAME_ID_BITS-1:0] frag_frame_id = '0;
  logic [1:0] frag_disposition = '0;
  logic res_valid;
  lookup_res_t res;
  logic ctx_read_valid;
  logic [7:0] ctx_read_bucket;
  logic probe_hit_valid;
  logic [7:0] probe_hit_bucket;
  logic [1:0] probe_hit_way;
  logic cmd_hold = 1'b0;
  logic clear_valid;
  logic [7:0] clear_bucket;
  logic key_cmd_valid;
  key_command_t key_cmd;
  logic key_cmd_done;
  logic key_cmd_rejected;
  logic [1:0] key_cmd_reason;
  logic [127:0] key_cmd_address;
  logic [63:0] key_cmd_word;
  logic [EVENTS-1:0] events;
  logic core_req_valid = 1'b0;
  core_request_t core_req = '0;
  logic core_ack;
  core_response_t core_rsp;
  logic core_ready;
  logic table_clear_busy;
  logic ctx_cmd_valid;
  context_command_t ctx_cmd;
  logic ctx_cmd_done = 1'b0;
  logic [63:0] ctx_cmd_data = '0;

  // implicit connections, so that a port added to a unit in a patched copy
  // of the RTL still finds its net here
  flow_request u_flow_request (.*);

  flow_lookup u_flow_lookup (
    .hash_key (settings.hash_key),
    .*
  );

  flow_cmd u_flow_cmd (.*);

  // key macro pins in the probe cycles

  logic [3:0] probe_read;
  logic [7:0] probe_address [4];
  logic [7:0] probe_word_address [4];

  for (genvar w = 0; w < 4; w++) begin : g_probe
    assign probe_read[w] = u_flow_lookup.g_way[w].u_key_addr.ce && u_flow_lookup.g_way[w].u_key_word.ce
                        && !u_flow_lookup.g_way[w].u_key_addr.we;
    assign probe_address[w] = u_flow_lookup.g_way[w].u_key_addr.addr;
    assign probe_word_address[w] = u_flow_lookup.g_way[w].u_key_word.addr;
  end

  // failure accounting

  string run_name = "gaps";
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("FAIL hash %s: %0d errors", run_name, errors);
      $finish;
    end
  endfunction

  initial begin
    #(4 * HALF * 200000);
    fail("watchdog");
    $display("FAIL hash %s: watchdog", run_name);
    $finish;
  end

  // reference records

  typedef struct {
    bit datagram;
    bit [FRAME_ID_BITS-1:0] frame_id;
    bit [CONTEXT_INDEX_BITS-1:0] context_index;
    bit lookup;
    bit [127:0] source;
    bit [127:0] destination;
    bit [127:0] destination_new;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [7:0] protocol;
    bit [1:0] local_index;
    longint taken;
    longint started;
    bit [7:0] start_established;
    bit [7:0] start_listening;
    bit [7:0] probe_established;
    bit [7:0] probe_listening;
  } request_t;

  // a key may be in use from its command's rise until the next key's acknowledge
  typedef struct {
    bit [319:0] key;
    longint first_use;
    longint last_use;
  } key_span_t;

  typedef struct {
    longint rise;
    bit [1:0] index;
  } local_write_t;

  request_t waiting [$];
  request_t in_slot [$];
  key_span_t key_log [$];
  local_write_t local_writes [$];
  bit [127:0] local_model [4];
  bit local_pending = 1'b0;
  bit [1:0] local_pending_index;
  bit [127:0] local_pending_value;

  // counts
  int requests_checked = 0;
  int frames_checked = 0;
  int datagrams_checked = 0;
  int lookups_checked = 0;
  int key_straddled = 0;
  int after_key_ack = 0;
  int local_straddled = 0;
  int key_commands = 0;
  int key_waited = 0;
  int answer_max = 0;
  int queue_max = 0;
  int key_write_phase [5];
  int frame_gaps [8];
  int starts_direct = 0;
  int starts_queued = 0;
  longint last_frame = -100;
  longint last_key_ack = -100;

  // command in flight, as cfg_regs holds it
  longint command_raised = 0;
  bit command_answered = 1'b1;
  bit [3:0] command_opcode;
  bit [1:0] command_way;
  bit [319:0] command_data;
  int cfg_parity = 0;

  function automatic bit [319:0] key_of(input bit [319:0] data);
    bit [319:0] key;
    for (int i = 0; i < 10; i++) begin
      key[319 - 32 * i -: 32] = data[32 * i +: 32];
    end
    return key;
  endfunction

  function automatic bit [319:0] data_of(input bit [319:0] key);
    bit [319:0] data;
    for (int i = 0; i < 10; i++) begin
      data[32 * i +: 32] = key[319 - 32 * i -: 32];
    end
    return data;
  endfunction

  function automatic bit [127:0] random_address();
    if ($urandom_range(1) == 0) begin
      return {80'h0, 16'hFFFF, 32'($urandom)};
    end
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [319:0] random_key();
    bit [319:0] key;
    for (int i = 0; i < 10; i++) begin
      key[32 * i +: 32] = $urandom;
    end
    return key;
  endfunction

  // reference check against the model's vectors

  task automatic check_reference();
    string folder;
    int fd;
    int count;
    bit [319:0] key;
    bit [287:0] text;
    bit [31:0] expected;
    if (!$value$plusargs("vectors=%s", folder)) begin
      fail("no +vectors folder");
      return;
    end
    fd = $fopen({folder, "/vectors.txt"}, "r");
    if (fd == 0) begin
      fail({"no vectors in ", folder});
      return;
    end
    count = 0;
    while ($fscanf(fd, "%h %h %h", key, text, expected) == 3) begin
      if (toeplitz(text, key) !== expected) begin
        fail($sformatf("reference gives %h for %h with key %h, the model %h", toeplitz(text, key), text,
                       key, expected));
      end
      count++;
    end
    $fclose(fd);
    if (count < 600) begin
      fail($sformatf("only %0d vectors read", count));
    end
    $display("reference agrees with the model on %0d vectors", count);
  endtask

  // monitor, in the middle of each cycle

  bit reset_done = 1'b0;
  bit rst_seen = 1'b0;
  longint reset_release = 0;
  bit ready_seen = 1'b0;
  int reset_hits [5];
  int reset_hits_queued = 0;

  function automatic void check_result(input request_t r);
    bit [7:0] got_established;
    bit [7:0] got_listening;
    bit found;
    int keys;
    string options;
    got_established = r.lookup ? r.probe_established : r.start_established;
    got_listening = r.lookup ? r.probe_listening : r.start_listening;
    if (res.datagram !== r.datagram || res.frame_id !== r.frame_id || res.context_index !== r.context_index) begin
      fail($sformatf("result %0d/%0d/%0d out of order, expected %0d/%0d/%0d", res.datagram, res.frame_id,
                     res.context_index, r.datagram, r.frame_id, r.context_index));
      return;
    end
    if (cycle != r.started + 4) begin
      fail($sformatf("result %0d cycles after its slot start", cycle - r.started));
    end
    if (r.lookup && (r.start_established != r.probe_established || r.start_listening != r.probe_listening)) begin
      fail($sformatf("buckets %h %h at the start, %h %h at the probes", r.start_established, r.start_listening,
                     r.probe_established, r.probe_listening));
    end

    // all three values from one key that was in use between the request and its result
    found = 1'b0;
    keys = 0;
    options = "";
    foreach (key_log[k]) begin
      if (key_log[k].first_use <= cycle && key_log[k].last_use >= r.taken) begin
        keys++;
        for (int d = 0; d < 2; d++) begin
          bit [127:0] destination;
          bit [31:0] established;
          bit [7:0] listening;
          bit [31:0] hash;
          destination = d ? r.destination_new : r.destination;
          established = toeplitz(established_text(r.source, destination, r.source_port, r.destination_port),
                                 key_log[k].key);
          listening = 8'(toeplitz(listening_text(r.protocol, r.local_index, r.destination_port), key_log[k].key));
          hash = r.lookup ? established : '0;
          if (got_established == established[7:0] && got_listening == listening && res.hash === hash) begin
            found = 1'b1;
          end
          options = {options, $sformatf("\n  key %0d from %0d: %h %h %h", k, key_log[k].first_use, established[7:0],
                                        listening, hash)};
        end
      end
    end
    if (!found) begin
      string kind;
      kind = r.datagram ? "datagram" : "frame";
      fail($sformatf("%s %0d taken in %0d, slot %0d: buckets %h %h and hash %h are of no single key%s", kind,
                     r.datagram ? r.context_index : r.frame_id, r.taken, r.started, got_established,
                     got_listening, res.hash, options));
    end
    if (keys > 1) begin
      key_straddled++;
    end
    foreach (local_writes[w]) begin
      if (local_writes[w].index == r.local_index && local_writes[w].rise >= r.taken
          && local_writes[w].rise < r.started) begin
        local_straddled++;
        break;
      end
    end
    requests_checked++;
    frames_checked += int'(!r.datagram);
    datagrams_checked += int'(r.datagram);
    lookups_checked += int'(r.lookup);
  endfunction

  // registers start random, so nothing is checked before the first reset
  always @(negedge clk) begin
    if (!rst_n) begin
      // state that the reset meets, for the coverage of the resets run
      if (rst_seen) begin
        if (u_flow_lookup.slot_start) begin
          reset_hits[4]++;
        end
        if (u_flow_lookup.slot_active) begin
          reset_hits[u_flow_lookup.slot_phase]++;
        end
        if (u_flow_lookup.queue_count >= 3'd2) begin
          reset_hits_queued++;
        end
      end
      rst_seen = 1'b0;
      ready_seen = 1'b0;
      waiting.delete();
      in_slot.delete();
      key_log.delete();
      key_log.push_back('{key: '0, first_use: cycle, last_use: NEVER});
      local_model = '{default: '0};
      local_pending = 1'b0;
      local_writes.delete();
      reset_done = 1'b1;
    end else if (reset_done) begin
      if (!rst_seen) begin
        reset_release = cycle;
      end
      rst_seen = 1'b1;

      // clear sweep
      if (core_ready && !ready_seen) begin
        ready_seen = 1'b1;
        if (cycle - reset_release < CLEAR_CYCLES) begin
          fail($sformatf("core ready %0d cycles after reset", cycle - reset_release));
        end
      end

      // slot phase of each key write
      if (u_flow_cmd.key_write) begin
        if (u_flow_lookup.slot_start) begin
          key_write_phase[4]++;
        end else if (u_flow_lookup.slot_active) begin
          key_write_phase[u_flow_lookup.slot_phase]++;
        end
      end

      // results
      if (res_valid) begin
        if (in_slot.size() == 0) begin
          fail("result without request");
        end else begin
          check_result(in_slot.pop_front());
        end
      end

      // inputs taken in this cycle
      if (rejoin_ready !== !hdr_valid) begin
        fail("rejoin_ready is not the inverse of hdr_valid");
      end
      if (hdr_valid || rejoin_valid) begin
        request_t r;
        r.taken = cycle;
        r.started = -1;
        if (hdr_valid) begin
          r.datagram = 1'b0;
          r.frame_id = hdr.frame_id;
          r.context_index = '0;
          r.lookup = hdr.lookup;
          r.source = hdr.src_addr;
          r.destination = hdr.dst_addr;
          r.destination_new = hdr.dst_addr;
          r.source_port = hdr.src_port;
          r.destination_port = hdr.dst_port;
          r.protocol = hdr.protocol;
          r.local_index = hdr.local_index;
        end else begin
          r.datagram = 1'b1;
          r.frame_id = '0;
          r.context_index = rejoin.context_index;
          r.lookup = 1'b1;
          r.source = {80'h0, 16'hFFFF, rejoin.src_addr};
          r.destination = local_model[rejoin.local_index];
          r.destination_new = (local_pending && local_pending_index == rejoin.local_index)
                            ? local_pending_value : r.destination;
          r.source_port = rejoin.src_port;
          r.destination_port = rejoin.dst_port;
          r.protocol = rejoin.protocol;
          r.local_index = rejoin.local_index;
        end
        if (cycle - last_key_ack <= 4) begin
          after_key_ack++;
        end
        if (hdr_valid) begin
          frame_gaps[(cycle - last_frame < 7) ? int'(cycle - last_frame) : 7]++;
          last_frame = cycle;
        end
        waiting.push_back(r);
      end

      // the queue never overflows
      if (req_valid && u_flow_lookup.queue_count == 3'd4) begin
        fail("request queue overflow");
      end
      if (int'(u_flow_lookup.queue_count) > queue_max) begin
        queue_max = int'(u_flow_lookup.queue_count);
      end

      // slot start: the next request in order, and both buckets from the hash
      if (u_flow_lookup.slot_start) begin
        if (waiting.size() == 0) begin
          fail("slot without request");
        end else begin
          request_t r;
          r = waiting.pop_front();
          r.started = cycle;
          if (u_flow_lookup.queue_count == 3'd0) begin
            starts_direct++;
          end else begin
            starts_queued++;
          end
          r.start_established = u_flow_lookup.u_hash.bucket_established;
          r.start_listening = u_flow_lookup.u_hash.bucket_listening;
          in_slot.push_back(r);
        end
      end

      // probes: every key macro read at the bucket, established first
      if (in_slot.size() != 0 && in_slot[in_slot.size() - 1].lookup) begin
        int last;
        last = in_slot.size() - 1;
        if (cycle == in_slot[last].started + 1 || cycle == in_slot[last].started + 2) begin
          if (probe_read != 4'hF) begin
            fail("key macros not read in a probe cycle");
          end
          for (int w = 1; w < 4; w++) begin
            if (probe_address[w] != probe_address[0] || probe_word_address[w] != probe_address[0]) begin
              fail("key macros read at different buckets");
            end
          end
          if (probe_word_address[0] != probe_address[0]) begin
            fail("key macros read at different buckets");
          end
          if (cycle == in_slot[last].started + 1) begin
            in_slot[last].probe_established = probe_address[0];
          end else begin
            in_slot[last].probe_listening = probe_address[0];
          end
        end
      end

      // command answer
      if (core_req_valid && core_ack && !command_answered) begin
        int answer;
        command_answered = 1'b1;
        // cfg edges from the rise to the one that takes the acknowledge
        answer = int'(cycle - command_raised) / 2 + 1;
        if (command_opcode == CMD_SET_KEY) begin
          key_commands++;
          if (answer > answer_max) begin
            answer_max = answer;
          end
          if (answer > ANSWER_LIMIT) begin
            fail($sformatf("SET_KEY answered after %0d cfg cycles", answer));
          end
          if (cycle - command_raised > 2) begin
            key_waited++;
          end
          if (settings.hash_key !== key_of(command_data)) begin
            fail("SET_KEY acknowledged before its key is in effect");
          end
          if (key_log.size() >= 2) begin
            key_log[key_log.size() - 2].last_use = cycle - 1;
          end
          last_key_ack = cycle;
        end
        if (command_opcode == CMD_SET_LOCAL) begin
          if (settings.local_addr[command_way] !== command_data[127:0]) begin
            fail("SET_LOCAL acknowledged before its address is in effect");
          end
          local_model[command_way] = command_data[127:0];
          local_pending = 1'b0;
        end
      end
    end
  end

  // core side of cfg_regs: the request rises at a cfg edge once the previous
  // acknowledge has fallen, and falls at the cfg edge that takes the acknowledge

  task automatic core_command(input bit [3:0] opcode, input bit [1:0] way, input bit [319:0] data,
                              input longint at = -1);
    if (at < 0) begin
      do begin
        @(posedge clk);
        #1;
      end while (cycle % 2 != cfg_parity || core_ack || !core_ready);
    end else begin
      while (cycle < at) begin
        @(posedge clk);
        #1;
      end
      if (cycle != at || at % 2 != cfg_parity || core_ack || !core_ready) begin
        fail($sformatf("command cannot rise in cycle %0d", at));
      end
    end
    core_req = '0;
    core_req.command = 1'b1;
    core_req.opcode = opcode;
    core_req.way = way;
    core_req.data = data;
    core_req_valid = 1'b1;
    command_raised = cycle;
    command_answered = 1'b0;
    command_opcode = opcode;
    command_way = way;
    command_data = data;
    if (opcode == CMD_SET_KEY) begin
      key_log.push_back('{key: key_of(data), first_use: cycle, last_use: NEVER});
    end
    if (opcode == CMD_SET_LOCAL) begin
      local_pending = 1'b1;
      local_pending_index = way;
      local_pending_value = data[127:0];
      local_writes.push_back('{rise: cycle, index: way});
    end
    do begin
      @(posedge clk);
      #1;
    end while (!(command_answered && cycle % 2 == cfg_parity) && core_ready);
    core_req_valid = 1'b0;
    if (!command_answered) begin
      fail("command lost");
    end
  endtask

  bit key_turn = 1'b0;
  bit [319:0] key_pair [2];

  task automatic set_key(input bit [319:0] key, input longint at = -1);
    core_command(CMD_SET_KEY, 2'd0, data_of(key), at);
  endtask

  task automatic set_local(input bit [1:0] index, input bit [127:0] address, input longint at = -1);
    core_command(CMD_SET_LOCAL, index, {191'd0, 1'b1, address}, at);
  endtask

  task automatic setup_settings();
    for (int i = 0; i < 4; i++) begin
      set_local(2'(i), random_address());
    end
    set_key(random_key());
  endtask

  // traffic: header records and rejoins, as the header extractor and reassembly
  // give them

  int next_frame_id = 0;

  function automatic hdr_t make_frame(input bit local_hit, input int index);
    logic [$bits(hdr_t)-1:0] bits;
    hdr_t value;
    for (int i = 0; i < $bits(hdr_t); i += 32) begin
      bits[i +: 32] = $urandom;
    end
    value = hdr_t'(bits);
    value.frame_id = FRAME_ID_BITS'(next_frame_id);
    next_frame_id++;
    value.lookup = $urandom_range(3) != 0;
    value.local_index = (index >= 0 && $urandom_range(3) != 0) ? 2'(index) : 2'($urandom_range(3));
    value.src_addr = random_address();
    value.dst_addr = local_hit ? local_model[value.local_index] : random_address();
    case ($urandom_range(3))
      0: value.protocol = 8'd17;
      1: value.protocol = 8'($urandom);
      default: value.protocol = 8'd6;
    endcase
    return value;
  endfunction

  function automatic rejoin_req_t make_rejoin(input int index);
    rejoin_req_t value;
    value.context_index = CONTEXT_INDEX_BITS'($urandom_range(REASM_CONTEXTS - 1));
    value.src_addr = $urandom;
    value.local_index = (index >= 0 && $urandom_range(3) != 0) ? 2'(index) : 2'($urandom_range(3));
    value.protocol = ($urandom_range(1) == 0) ? 8'd6 : 8'd17;
    value.src_port = 16'($urandom);
    value.dst_port = 16'($urandom);
    return value;
  endfunction

  // nothing is offered in a cycle after one with queue_almost_full high, as the
  // ingress sees the flag a cycle late; requests already taken still enter the
  // queue, which then holds up to four. gap 0 picks each gap from 1 to 6, and
  // with burst set, 2 to burst frames come gap apart with rejoins between them
  // before the queue drains for a while.
  task automatic traffic(input longint start, input int cycles, input int gap, input int rejoin_percent,
                         input int local_percent, input int index = -1, input int burst = 0);
    longint next_frame;
    bit full_before;
    bit held;
    rejoin_req_t held_rejoin;
    int burst_left;
    bit in_burst;
    while (cycle < start) begin
      @(posedge clk);
      #1;
    end
    next_frame = cycle;
    full_before = queue_almost_full;
    held = 1'b0;
    burst_left = (burst > 0) ? $urandom_range(2, burst) : 0;
    in_burst = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      bit allowed;
      allowed = !full_before && core_ready && rst_n;
      full_before = queue_almost_full;
      hdr_valid = 1'b0;
      rejoin_valid = 1'b0;
      if (allowed) begin
        if (cycle >= next_frame) begin
          hdr_valid = 1'b1;
          hdr = make_frame($urandom_range(99) < local_percent, index);
          next_frame = cycle + longint'((gap > 0) ? gap : $urandom_range(1, 6));
          if (burst > 0) begin
            burst_left--;
            in_burst = burst_left != 0;
            if (burst_left == 0) begin
              burst_left = $urandom_range(2, burst);
              next_frame += longint'($urandom_range(4, 20));
            end
          end
        end
        if (!held && (burst == 0 || in_burst) && $urandom_range(99) < rejoin_percent) begin
          held = 1'b1;
          held_rejoin = make_rejoin(index);
        end
        if (held) begin
          rejoin_valid = 1'b1;
          rejoin = held_rejoin;
          held = hdr_valid;
        end
      end
      @(posedge clk);
      #1;
    end
    hdr_valid = 1'b0;
    rejoin_valid = 1'b0;
  endtask

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8 && waited < 400) begin
      @(posedge clk);
      #1;
      waited++;
      if (waiting.size() + in_slot.size() == 0 && !req_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waiting.size() + in_slot.size() != 0) begin
      fail($sformatf("%0d requests without result", waiting.size() + in_slot.size()));
    end
  endtask

  // a cycle from now whose parity puts start + offset on a cfg edge
  function automatic longint aligned_start(input int offset);
    longint start;
    start = cycle + 4;
    if ((start + longint'(offset)) % 2 != longint'(cfg_parity)) begin
      start++;
    end
    return start;
  endfunction

  task automatic pulse_reset(input longint at);
    while (cycle < at) begin
      @(posedge clk);
      #1;
    end
    core_rst_in_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    core_rst_in_n = 1'b1;
  endtask

  task automatic wait_ready();
    do begin
      @(posedge clk);
      #1;
    end while (!core_ready);
  endtask

  // run 1: header records 1, 2, 3 and 4 cycles apart, rejoins in the free cycles

  task automatic run_gaps();
    int first_request;
    setup_settings();
    for (int gap = 0; gap <= 4; gap++) begin
      set_key(random_key());
      first_request = requests_checked;
      traffic(cycle + 1, 4000, gap, 50, 50, -1, (gap == 0) ? 0 : 4);
      drain();
      if (gap == 0) begin
        $display("gaps of 1 to 6: %0d requests", requests_checked - first_request);
      end else begin
        $display("gap %0d: %0d requests", gap, requests_checked - first_request);
      end
    end
    for (int gap = 1; gap <= 4; gap++) begin
      if (frame_gaps[gap] < 50) begin
        fail($sformatf("only %0d header records %0d cycles after the previous one", frame_gaps[gap], gap));
      end
    end
    if (starts_direct == 0 || starts_queued == 0) begin
      fail($sformatf("slots started from an empty queue %0d times, from the queue %0d", starts_direct,
                     starts_queued));
    end
  endtask

  // run 2: key writes at every cycle offset from a request stream

  task automatic run_key();
    longint start;
    key_pair[0] = random_key();
    key_pair[1] = random_key();
    for (int i = 0; i < 4; i++) begin
      set_local(2'(i), random_address());
    end
    set_key(key_pair[0]);
    for (int rate = 1; rate <= 4; rate += 3) begin
      for (int offset = 0; offset < 16; offset++) begin
        start = aligned_start(offset);
        fork
          traffic(start, 60, rate, (rate == 1) ? 40 : 0, 50);
          begin
            key_turn = !key_turn;
            set_key(key_pair[key_turn], start + longint'(offset));
            key_turn = !key_turn;
            set_key(key_pair[key_turn]);
            key_turn = !key_turn;
            set_key(key_pair[key_turn]);
          end
        join
        drain();
      end
    end

    // key writes back to back under every gap
    for (int gap = 0; gap <= 4; gap++) begin
      bit stream_done;
      stream_done = 1'b0;
      fork
        begin
          traffic(cycle + 1, 1500, gap, (gap == 4) ? 0 : 40, 50);
          stream_done = 1'b1;
        end
        while (!stream_done) begin
          key_turn = !key_turn;
          set_key(key_pair[key_turn]);
          repeat ($urandom_range(0, 6)) @(posedge clk);
        end
      join
      drain();
    end
    if (key_straddled == 0 || after_key_ack == 0 || key_waited == 0) begin
      fail($sformatf("key writes met %0d requests, %0d requests right after an acknowledge, %0d writes waited",
                     key_straddled, after_key_ack, key_waited));
    end
  endtask

  // run 3: core reset in every phase of a slot, and SET_LOCAL while requests wait

  task automatic run_resets();
    longint start;
    setup_settings();
    for (int trial = 0; trial < 24; trial++) begin
      start = cycle + 2;
      fork
        traffic(start, 30, 1 + trial % 3, 30, 100);
        pulse_reset(start + 4 + longint'(trial / 3));
      join
      wait_ready();

      // the first cycle after the clear, with the key still zero, then new settings
      traffic(cycle, 1, 1, 0, 0);
      drain();
      setup_settings();
      traffic(cycle + 1, 40, 1 + trial % 4, 30, 100);
      drain();
    end
    for (int p = 0; p < 5; p++) begin
      if (reset_hits[p] == 0) begin
        fail($sformatf("no reset met %s", (p == 4) ? "a slot start" : $sformatf("phase %0d", p)));
      end
    end
    if (reset_hits_queued == 0) begin
      fail("no reset met queued requests");
    end
    $display("resets met slot start %0d, phases 0 to 3 %0d %0d %0d %0d, two or more queued %0d", reset_hits[4],
             reset_hits[0], reset_hits[1], reset_hits[2], reset_hits[3], reset_hits_queued);

    // a local address rewritten while requests of its index wait in the queue
    for (int trial = 0; trial < 32; trial++) begin
      int index;
      index = trial % 4;
      start = cycle + 2;
      fork
        traffic(start, 16, 1 + (trial / 4) % 2, 40, 100, index);
        set_local(2'(index), random_address(), start + 2 + longint'((trial / 8) * 2 + (start % 2 != cfg_parity)));
      join
      drain();
    end
    if (local_straddled == 0) begin
      fail("no SET_LOCAL fell between a request and its slot");
    end
    $display("%0d requests had their local address rewritten before their slot", local_straddled);
  endtask

  initial begin
    void'($value$plusargs("test=%s", run_name));
    check_reference();
    for (int p = 0; p < 5; p++) begin
      reset_hits[p] = 0;
      key_write_phase[p] = 0;
    end
    for (int g = 0; g < 8; g++) begin
      frame_gaps[g] = 0;
    end
    @(posedge cfg_clk);
    #1;
    cfg_parity = int'(cycle % 2);
    repeat (4) @(posedge clk);
    #1;
    core_rst_in_n = 1'b1;
    wait_ready();
    case (run_name)
      "gaps": run_gaps();
      "key": run_key();
      "resets": run_resets();
      default: fail({"unknown run ", run_name});
    endcase
    drain();
    $display("%0d requests (%0d frames, %0d datagrams, %0d looked up), queue held up to %0d", requests_checked,
             frames_checked, datagrams_checked, lookups_checked, queue_max);
    $display("%0d SET_KEY, %0d waited for the hash, %0d requests met a key write, %0d came right after one",
             key_commands, key_waited, key_straddled, after_key_ack);
    $display("key writes in slot start %0d, phases 0 to 3 %0d %0d %0d %0d", key_write_phase[4],
             key_write_phase[0], key_write_phase[1], key_write_phase[2], key_write_phase[3]);
    $display("header records 1 to 6 cycles apart: %0d %0d %0d %0d %0d %0d", frame_gaps[1], frame_gaps[2],
             frame_gaps[3], frame_gaps[4], frame_gaps[5], frame_gaps[6]);
    $display("slots started from an empty queue %0d, from the queue %0d", starts_direct, starts_queued);
    $display("FIGURE set_key_answer_cfg_cycles %0d", answer_max);
    if (requests_checked == 0) begin
      fail("no request checked");
    end
    if (errors == 0) begin
      $display("PASS hash %s", run_name);
    end else begin
      $display("FAIL hash %s: %0d errors", run_name, errors);
    end
    $finish;
  end

endmodule
