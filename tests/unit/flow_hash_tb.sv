`timescale 1ps / 1ps

module flow_hash_tb;
  import palmas_pkg::*;

  localparam int HALF = 435;
  localparam int ANSWER_LIMIT = 32;
  localparam int KEY_EFFECT = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_CMD = 12'h010;
  localparam bit [11:0] REG_CMD_RESULT = 12'h014;
  localparam bit [11:0] REG_DATA = 12'h020;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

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

  // resets through their synchronizers, as at the top level

  logic core_rst_in_n = 1'b0;
  logic cfg_rst_in_n = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic test_enable = 1'b0;

  palmas_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  palmas_reset_sync u_cfg_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_rst_n)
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
  logic core_req_valid;
  core_request_t core_req;
  logic core_ack;
  core_response_t core_rsp;
  logic core_ready;
  logic table_clear_busy;
  logic ctx_cmd_valid;
  context_command_t ctx_cmd;
  logic ctx_cmd_done = 1'b0;
  logic [63:0] ctx_cmd_data = '0;

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b1;

  // implicit connections, so that a port added to a unit in a patched copy
  // of the RTL still finds its net here
  flow_request u_flow_request (.*);

  flow_lookup u_flow_lookup (
    .hash_key (settings.hash_key),
    .*
  );

  flow_cmd u_flow_cmd (.*);

  cfg_regs u_cfg_regs (.*);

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

  // a key may be in use from the cycle its SET_KEY reaches the core until
  // KEY_EFFECT cycles after the next one does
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
  int key_arrivals [6];
  int key_writes [6];
  int frame_gaps [8];
  int starts_direct = 0;
  int starts_queued = 0;
  longint last_frame = -100;
  longint last_key_ack = -100;

  // the command that the core holds, and the SET_KEY waiting at the AXI4-Lite slave
  longint command_started = 0;
  bit [3:0] command_opcode;
  bit [1:0] command_way;
  bit [319:0] command_data;
  bit core_ack_before = 1'b0;
  longint key_due = NEVER;
  bit [319:0] key_expected;
  bit key_in_slave = 1'b0;
  bit key_started = 1'b0;
  bit key_answered = 1'b0;
  bit write_in_slave = 1'b0;
  int cfg_parity = 0;

  function automatic bit [319:0] key_of(input bit [319:0] data);
    bit [319:0] key;
    for (int i = 0; i < 10; i++) begin
      key[319 - 32 * i -: 32] = data[32 * i +: 32];
    end
    return key;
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

  // where the slots stand: phases 0 to 3, between slots, or a slot starting from rest
  function automatic int slot_place();
    if (u_flow_lookup.slot_active) begin
      return int'(u_flow_lookup.slot_phase);
    end
    return u_flow_lookup.slot_start ? 5 : 4;
  endfunction

  // how far the SET_KEY at the slave has got
  localparam int STAGE_NOT_TAKEN = 0;
  localparam int STAGE_WAITING = 1;
  localparam int STAGE_WRITTEN = 2;
  localparam int STAGE_ANSWERED = 3;
  localparam int STAGE_NONE = 4;

  function automatic int key_stage();
    if (!key_in_slave) begin
      return STAGE_NONE;
    end
    if (!key_started) begin
      return STAGE_NOT_TAKEN;
    end
    if (u_flow_cmd.host_state == u_flow_cmd.HOST_HASH_KEY) begin
      return STAGE_WAITING;
    end
    return key_answered ? STAGE_ANSWERED : STAGE_WRITTEN;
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
  bit cfg_rst_seen = 1'b0;
  longint reset_release = 0;
  longint ready_cycle = 0;
  bit ready_seen = 1'b0;
  int reset_hits [5];
  int reset_hits_queued = 0;
  int core_reset_stages [5];
  int cfg_reset_stages [5];
  int core_reset_stage = STAGE_NONE;
  int cfg_reset_stage = STAGE_NONE;
  int arrival_queue = 0;
  int slots_started = 0;
  bit remove_open = 1'b0;
  bit override_seen = 1'b0;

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
    // the slave takes the core's answer at the next cfg edge
    if (core_req_valid && core_ack && (cycle + 1) % 2 == longint'(cfg_parity) && key_started) begin
      key_answered = 1'b1;
    end

    if (reset_done && cfg_rst_n && axil_bvalid && !write_in_slave) begin
      fail("write response without a write");
    end

    // what a cfg reset meets, as flow_cmd sees it
    if (!cfg_rst_n && cfg_rst_seen) begin
      cfg_reset_stage = key_stage();
      cfg_reset_stages[cfg_reset_stage]++;
    end
    cfg_rst_seen = cfg_rst_n;

    if (!rst_n) begin
      // state that the reset meets, for the coverage of the resets runs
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
        core_reset_stage = key_stage();
        core_reset_stages[core_reset_stage]++;
      end
      rst_seen = 1'b0;
      ready_seen = 1'b0;
      waiting.delete();
      in_slot.delete();
      key_log.delete();
      key_log.push_back('{key: '0, first_use: cycle, last_use: NEVER});
      key_due = NEVER;
      local_model = '{default: '0};
      local_pending = 1'b0;
      local_writes.delete();
      reset_done = 1'b1;
    end else if (reset_done) begin
      if (!rst_seen) begin
        reset_release = cycle;
      end
      rst_seen = 1'b1;

      // clear sweep, after which every setting is zero
      if (core_ready && !ready_seen) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
        if (cycle - reset_release < CLEAR_CYCLES) begin
          fail($sformatf("core ready %0d cycles after reset", cycle - reset_release));
        end
        if (settings.hash_key !== '0) begin
          fail("hash key not zero after a core reset");
        end
      end

      // a command reaches the core; SET_KEY puts its key in use
      if (u_flow_cmd.start && core_req.command) begin
        command_started = cycle;
        command_opcode = core_req.opcode;
        command_way = core_req.way;
        command_data = core_req.data;
        if (core_req.opcode == CMD_SET_KEY) begin
          key_arrivals[slot_place()]++;
          arrival_queue = int'(u_flow_lookup.queue_count);
          key_started = 1'b1;
          key_expected = key_of(core_req.data);
          key_due = cycle + KEY_EFFECT + 1;
          if (key_log[key_log.size() - 1].last_use == NEVER) begin
            key_log[key_log.size() - 1].last_use = cycle + KEY_EFFECT;
          end
          key_log.push_back('{key: key_expected, first_use: cycle, last_use: NEVER});
          while (key_log.size() > 2 && key_log[0].last_use < cycle - 2000) begin
            void'(key_log.pop_front());
          end
        end
        if (core_req.opcode == CMD_SET_LOCAL) begin
          local_pending = 1'b1;
          local_pending_index = core_req.way;
          local_pending_value = core_req.data[127:0];
          local_writes.push_back('{rise: cycle, index: core_req.way});
        end
        if (core_req.opcode == CMD_REMOVE) begin
          slots_started = 0;
          remove_open = 1'b1;
        end
      end
      if (key_due == cycle) begin
        key_due = NEVER;
        if (settings.hash_key !== key_expected) begin
          fail($sformatf("SET_KEY of cycle %0d not written within %0d cycles of reaching the core", command_started,
                         KEY_EFFECT));
        end
      end
      if (u_flow_cmd.key_write) begin
        key_writes[slot_place()]++;
      end

      // slots that pass a waiting REMOVE, and the override
      if (u_flow_lookup.slot_start && remove_open) begin
        slots_started++;
      end
      if (u_flow_lookup.probe_block) begin
        override_seen = 1'b1;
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

      // the core's answer
      if (core_ack && !core_ack_before) begin
        remove_open = 1'b0;
        if (command_opcode == CMD_SET_KEY) begin
          key_commands++;
          if (cycle - command_started > 2) begin
            key_waited++;
          end
          if (settings.hash_key !== key_of(command_data)) begin
            fail("SET_KEY acknowledged before its key is in effect");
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
    core_ack_before = core_ack;
  end

  // AXI4-Lite master: inputs change just after a cfg edge, and a ready or valid
  // seen then is taken at the next one

  task automatic cfg_step();
    do begin
      @(posedge clk);
      #1;
    end while (cycle % 2 != longint'(cfg_parity));
  endtask

  // until both channels are taken, or a cfg reset ends the transfer
  task automatic offer_write(input bit [11:0] address, input bit [31:0] value, output longint taken, output bit lost);
    int waited;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    lost = 1'b0;
    waited = 0;
    while (axil_awvalid || axil_wvalid) begin
      bit address_taken;
      bit data_taken;
      if (!cfg_rst_n || waited > 4000) begin
        if (cfg_rst_n) begin
          fail($sformatf("write to %h not taken", address));
        end
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        lost = 1'b1;
        break;
      end
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      cfg_step();
      waited++;
      if (address_taken) begin
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
      end
    end
    taken = cycle;
    write_in_slave = !lost;
  endtask

  // answered is the first cfg edge with axil_bvalid high; bready may be held off
  task automatic await_write_response(input int ready_delay, output bit [1:0] response, output longint answered,
                                      output bit lost);
    int waited;
    int held;
    waited = 0;
    held = 0;
    answered = NEVER;
    lost = 1'b0;
    axil_bready = ready_delay == 0;
    forever begin
      bit seen;
      bit [1:0] value;
      if (!cfg_rst_n || waited > 4000) begin
        if (cfg_rst_n) begin
          fail("no write response");
        end
        lost = 1'b1;
        break;
      end
      if (axil_bvalid && answered == NEVER) begin
        answered = cycle + 2;
      end
      if (axil_bvalid && !axil_bready) begin
        held++;
        axil_bready = held > ready_delay;
      end
      seen = axil_bvalid && axil_bready;
      value = axil_bresp;
      cfg_step();
      waited++;
      if (seen) begin
        response = value;
        break;
      end
    end
    axil_bready = 1'b1;
    write_in_slave = 1'b0;
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] value);
    longint taken;
    longint answered;
    bit [1:0] response;
    bit lost;
    offer_write(address, value, taken, lost);
    if (!lost) begin
      await_write_response(0, response, answered, lost);
    end
    if (lost || response != OKAY) begin
      fail($sformatf("write to %h %s", address, lost ? "lost" : "answered SLVERR"));
    end
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] value);
    int waited;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    while (axil_arvalid) begin
      bit taken;
      taken = axil_arready;
      cfg_step();
      waited++;
      if (taken) begin
        axil_arvalid = 1'b0;
      end
      if (waited > 4000) begin
        fail($sformatf("read of %h not taken", address));
        axil_arvalid = 1'b0;
      end
    end
    waited = 0;
    forever begin
      bit seen;
      seen = axil_rvalid;
      value = axil_rdata;
      if (seen && axil_rresp != OKAY) begin
        fail($sformatf("read of %h answered SLVERR", address));
      end
      cfg_step();
      waited++;
      if (seen || waited > 4000) begin
        break;
      end
    end
  endtask

  // commands: data registers first, then the write to CMD

  typedef struct {
    bit [3:0] opcode;
    longint taken;
    longint answered;
    bit [1:0] response;
    bit lost;
  } command_t;

  task automatic load_key(input bit [319:0] key);
    for (int i = 0; i < 10; i++) begin
      write_register(REG_DATA + 12'(4 * i), key[319 - 32 * i -: 32]);
    end
  endtask

  task automatic load_local(input bit [127:0] address);
    for (int i = 0; i < 4; i++) begin
      write_register(REG_DATA + 12'(4 * i), address[32 * i +: 32]);
    end
    write_register(REG_DATA + 12'd16, 32'd1);
  endtask

  // the write to CMD is offered from cycle at on
  task automatic offer_command(inout command_t command, input bit [1:0] way, input bit [7:0] bucket,
                               input longint at = -1);
    while (cycle < at) begin
      @(posedge clk);
      #1;
    end
    offer_write(REG_CMD, {16'd0, bucket, 2'd0, way, command.opcode}, command.taken, command.lost);
    if (command.opcode == CMD_SET_KEY) begin
      key_in_slave = !command.lost;
      key_started = 1'b0;
      key_answered = 1'b0;
    end
  endtask

  task automatic finish_command(inout command_t command, input int ready_delay = 0);
    int answer;
    command.answered = NEVER;
    if (!command.lost) begin
      await_write_response(ready_delay, command.response, command.answered, command.lost);
    end
    // a transfer lost to a cfg reset stays in the record until the next SET_KEY
    if (command.opcode == CMD_SET_KEY && !command.lost) begin
      key_in_slave = 1'b0;
    end
    if (command.answered == NEVER || command.opcode == CMD_REMOVE) begin
      return;
    end
    answer = int'(command.answered - command.taken) / 2;
    if (command.opcode == CMD_SET_KEY && answer > answer_max) begin
      answer_max = answer;
    end
    if (answer > ANSWER_LIMIT) begin
      fail($sformatf("command %0d answered after %0d cfg cycles", command.opcode, answer));
    end
  endtask

  task automatic run_command(input bit [3:0] opcode, input bit [1:0] way = 2'd0, input longint at = -1);
    command_t command;
    command.opcode = opcode;
    offer_command(command, way, 8'd0, at);
    finish_command(command);
    if (command.lost || command.response != OKAY) begin
      fail($sformatf("command %0d %s", opcode, command.lost ? "lost" : "answered SLVERR"));
    end
  endtask

  task automatic set_key(input bit [319:0] key);
    load_key(key);
    run_command(CMD_SET_KEY);
  endtask

  task automatic set_local(input bit [1:0] index, input bit [127:0] address);
    load_local(address);
    run_command(CMD_SET_LOCAL, index);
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

  function automatic hdr_t make_frame(input bit local_hit, input int index, input int bucket);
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

    // a remote address and port that put the frame in the bucket under the key in effect
    if (bucket >= 0) begin
      int tries;
      value.lookup = 1'b1;
      tries = 0;
      while (8'(toeplitz(established_text(value.src_addr, value.dst_addr, value.src_port, value.dst_port),
                         settings.hash_key)) != 8'(bucket)) begin
        value.src_addr = random_address();
        value.src_port = 16'($urandom);
        tries++;
        if (tries == 100000) begin
          fail($sformatf("no remote address found for bucket %0d", bucket));
          break;
        end
      end
    end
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
                         input int local_percent, input int index = -1, input int burst = 0,
                         input int bucket = -1);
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
          hdr = make_frame($urandom_range(99) < local_percent, index, bucket);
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

  // every request answered, and the key in effect the last one that reached the core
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
    if (rst_n && settings.hash_key !== key_log[key_log.size() - 1].key) begin
      fail("hash key is not that of the last SET_KEY taken by the core");
    end
  endtask

  // the first cfg edge from cycle on
  function automatic longint cfg_edge(input longint from);
    return (from % 2 == longint'(cfg_parity)) ? from : from + 1;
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

  task automatic pulse_cfg_reset();
    cfg_rst_in_n = 1'b0;
    repeat (4) cfg_step();
    cfg_rst_in_n = 1'b1;
  endtask

  task automatic wait_ready();
    do begin
      @(posedge clk);
      #1;
    end while (!core_ready);
  endtask

  function automatic void print_stages(input string reset, input int stages [5]);
    $display("%s resets met a SET_KEY not yet taken by the core %0d, waiting %0d, written %0d, answered %0d, none %0d",
             reset, stages[STAGE_NOT_TAKEN], stages[STAGE_WAITING], stages[STAGE_WRITTEN], stages[STAGE_ANSWERED],
             stages[STAGE_NONE]);
  endfunction

  // run gaps: header records 1, 2, 3 and 4 cycles apart, rejoins in the free cycles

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

  // run key: the write to CMD at a fixed point of each round, the traffic 0 to 7 cycles
  // later against cfg_clk, so that SET_KEY reaches the core in every phase of a slot

  task automatic run_key();
    int rates [5] = '{1, 2, 4, 6, 7};
    setup_settings();
    foreach (rates[r]) begin
      for (int shift = 0; shift < 8; shift++) begin
        longint base;
        load_key(random_key());
        base = cfg_edge(cycle + 4);
        fork
          traffic(base + longint'(shift), 160, rates[r], (rates[r] == 1) ? 40 : (rates[r] < 6) ? 10 : 0, 50);
          begin
            run_command(CMD_SET_KEY, 2'd0, base + 12);
            set_key(random_key());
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
          set_key(random_key());
          repeat ($urandom_range(0, 6)) @(posedge clk);
        end
      join
      drain();
    end
    if (key_straddled == 0 || after_key_ack == 0 || key_waited == 0) begin
      fail($sformatf("key writes met %0d requests, %0d requests right after an acknowledge, %0d writes waited",
                     key_straddled, after_key_ack, key_waited));
    end
    for (int p = 0; p < 6; p++) begin
      if (key_arrivals[p] == 0) begin
        fail($sformatf("no SET_KEY reached the core %s", (p == 4) ? "between slots"
                       : (p == 5) ? "at a slot start from rest" : $sformatf("in phase %0d", p)));
      end
    end
  endtask

  // run resets: core reset in every phase of a slot, and SET_LOCAL while requests wait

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

    // a local address rewritten while requests of its index wait in the queue; the
    // write to CMD reaches the core 8 cycles after it is offered
    for (int trial = 0; trial < 32; trial++) begin
      int index;
      index = trial % 4;
      load_local(random_address());
      start = cycle + 8;
      fork
        traffic(start, 16, 1 + (trial / 4) % 2, 40, 100, index);
        run_command(CMD_SET_LOCAL, 2'(index), start - 6 + longint'((trial / 8) * 2 + trial % 2));
      join
      drain();
    end
    if (local_straddled == 0) begin
      fail("no SET_LOCAL fell between a request and its slot");
    end
    $display("%0d requests had their local address rewritten before their slot", local_straddled);
  endtask

  // run key_core_reset: a core reset while SET_KEY waits. The interface manual gives
  // the outcome: the write to CMD is answered SLVERR when the reset reaches the core
  // before the core has answered it, and CMD_RESULT then reads 0; a command answered
  // first gets OKAY and CMD_RESULT reads 1. Either way the key is zero after the
  // reset, the first requests after the clear are hashed with it, and a SET_KEY
  // offered during the clear is taken once STATUS bit 0 is set and works.

  task automatic run_key_core_reset();
    int answers [2] = '{0, 0};
    longint ready_take_max = 0;
    for (int trial = 0; trial < 64; trial++) begin
      longint base;
      command_t command;
      bit [31:0] value;
      setup_settings();
      load_key(random_key());
      base = cfg_edge(cycle + 4);
      command.opcode = CMD_SET_KEY;
      fork
        traffic(base + longint'(trial / 8), 60, 1, 30, 50);
        begin
          offer_command(command, 2'd0, 8'd0, base + 12);
          fork
            finish_command(command);
            pulse_reset(command.taken + 2 + longint'(trial % 8));
          join
        end
      join
      if (command.lost) begin
        fail("SET_KEY caught by a core reset got no response");
      end else if (core_reset_stage == STAGE_NONE || core_reset_stage == STAGE_ANSWERED) begin
        if (command.response != OKAY) begin
          fail("SET_KEY answered by the core before its reset got SLVERR");
        end
      end else if (command.response != SLVERR) begin
        fail($sformatf("SET_KEY caught by a core reset (stage %0d) got OKAY", core_reset_stage));
      end
      answers[command.response == SLVERR]++;
      read_register(REG_CMD_RESULT, value);
      if (value != ((command.response == OKAY) ? 32'd1 : 32'd0)) begin
        fail($sformatf("CMD_RESULT reads %h after a SET_KEY answered %0d", value, command.response));
      end

      // requests from the first cycle after the clear, and the next SET_KEY offered in
      // the clear
      load_key(random_key());
      command.opcode = CMD_SET_KEY;
      fork
        begin
          wait_ready();
          traffic(cycle, 40, 1, 30, 50);
        end
        begin
          offer_command(command, 2'd0, 8'd0);
          finish_command(command);
        end
      join
      if (command.lost || command.response != OKAY) begin
        fail("SET_KEY after a core reset failed");
      end
      if (command.taken <= ready_cycle || command.taken > ready_cycle + 4) begin
        fail($sformatf("SET_KEY offered in the clear taken %0d cycles after core_ready", command.taken - ready_cycle));
      end
      ready_take_max = (command.taken - ready_cycle > ready_take_max) ? command.taken - ready_cycle : ready_take_max;
      read_register(REG_STATUS, value);
      if (value[0] != 1'b1) begin
        fail("STATUS bit 0 clear after the clear");
      end
      drain();
    end
    print_stages("core", core_reset_stages);
    $display("SET_KEY answers under core resets: OKAY %0d, SLVERR %0d; the next one taken at most %0d cycles after core_ready",
             answers[0], answers[1], ready_take_max);
    if (core_reset_stages[STAGE_WAITING] < 4 || core_reset_stages[STAGE_NOT_TAKEN] == 0 || answers[0] == 0) begin
      fail("core resets missed a waiting SET_KEY, one not yet taken or one answered");
    end
  endtask

  // run key_cfg_reset: a cfg reset while SET_KEY waits. From the interface manual: the
  // write to CMD ends without a response, and DATA and CMD_RESULT read 0. A SET_KEY
  // that the core had taken still writes its key, whole and at most KEY_EFFECT cycles
  // after it reached the core; one not yet taken is dropped and the key stays. The
  // slave takes a write in the first cfg cycle after the reset, and the next SET_KEY
  // works.

  task automatic run_key_cfg_reset();
    int outcomes [2] = '{0, 0};
    setup_settings();
    for (int trial = 0; trial < 48; trial++) begin
      longint base;
      longint taken;
      command_t command;
      bit [319:0] old_key;
      bit [31:0] value;
      bit [1:0] response;
      longint answered;
      longint released;
      bit lost;
      old_key = settings.hash_key;
      load_key(random_key());
      base = cfg_edge(cycle + 4);
      command.opcode = CMD_SET_KEY;
      fork
        traffic(base + longint'(trial / 6), 80, 1, 30, 50);
        begin
          offer_command(command, 2'd0, 8'd0, base + 12);
          fork
            finish_command(command);
            begin
              repeat (trial % 6) cfg_step();
              pulse_cfg_reset();

              // a write offered in the first cycle after the reset
              while (!cfg_rst_n) begin
                cfg_step();
              end
              released = cycle;
              offer_write(REG_DATA, 32'h0, taken, lost);
              if (!lost) begin
                await_write_response(0, response, answered, lost);
              end
              if (lost || taken != released + 2) begin
                fail($sformatf("write offered in the first cycle after a cfg reset taken %0d cycles later",
                               taken - released));
              end
            end
          join
        end
      join
      if (cfg_reset_stage != STAGE_NONE && cfg_reset_stage != STAGE_ANSWERED && !command.lost) begin
        fail($sformatf("SET_KEY answered after a cfg reset (stage %0d)", cfg_reset_stage));
      end
      if (cfg_reset_stage == STAGE_NOT_TAKEN && settings.hash_key !== old_key) begin
        fail("SET_KEY dropped by a cfg reset changed the key");
      end
      outcomes[cfg_reset_stage == STAGE_NOT_TAKEN]++;

      // cfg registers cleared, then the next SET_KEY
      read_register(REG_CMD_RESULT, value);
      if (value != 32'd0) begin
        fail($sformatf("CMD_RESULT reads %h after a cfg reset", value));
      end
      read_register(REG_DATA + 12'd4, value);
      if (value != 32'd0) begin
        fail($sformatf("DATA1 reads %h after a cfg reset", value));
      end
      fork
        traffic(cycle + 1, 40, 1, 30, 50);
        set_key(random_key());
      join
      drain();
    end
    print_stages("cfg", cfg_reset_stages);
    $display("SET_KEY under cfg resets: carried out %0d, dropped %0d", outcomes[0], outcomes[1]);
    if (cfg_reset_stages[STAGE_WAITING] < 4 || cfg_reset_stages[STAGE_NOT_TAKEN] == 0) begin
      fail("cfg resets missed a waiting SET_KEY or one not yet taken");
    end
  endtask

  // run key_override: a REMOVE waits while every slot holds its bucket, until it has let
  // 32 slots pass and takes the next one; the command path takes one command at a
  // time, so the SET_KEY offered meanwhile is taken after the REMOVE's answer and
  // reaches the core as slots restart from a full queue

  task automatic run_key_override();
    int queued = 0;
    int slots_max = 0;
    setup_settings();
    for (int trial = 0; trial < 16; trial++) begin
      longint start;
      command_t remove;
      command_t key;
      int bucket;
      bucket = $urandom_range(255);
      load_key(random_key());
      override_seen = 1'b0;
      start = cfg_edge(cycle + 4) + longint'(trial % 8);
      remove.opcode = CMD_REMOVE;
      key.opcode = CMD_SET_KEY;
      fork
        traffic(start, 400, 1, 0, 50, -1, 0, bucket);
        begin
          offer_command(remove, 2'($urandom_range(3)), 8'(bucket), start + 12);
          fork
            finish_command(remove, trial / 8);
            offer_command(key, 2'd0, 8'd0);
          join
          finish_command(key);
        end
      join
      drain();
      if (remove.lost || remove.response != OKAY || key.lost || key.response != OKAY) begin
        fail("REMOVE or SET_KEY around the override failed");
      end
      if (!override_seen || slots_started < 32) begin
        fail($sformatf("REMOVE answered after %0d slots, without the override", slots_started));
      end
      if (key.taken != remove.answered + longint'(2 + 2 * (trial / 8))) begin
        fail("SET_KEY not taken right after the REMOVE's answer");
      end
      slots_max = (slots_started > slots_max) ? slots_started : slots_max;
      queued += int'(arrival_queue != 0);
    end
    $display("REMOVE let up to %0d slots pass; %0d of 16 SET_KEY reached the core with requests queued", slots_max,
             queued);
    if (queued == 0) begin
      fail("no SET_KEY reached the core with requests queued after the override");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", run_name));
    check_reference();
    for (int p = 0; p < 5; p++) begin
      reset_hits[p] = 0;
      core_reset_stages[p] = 0;
      cfg_reset_stages[p] = 0;
    end
    for (int p = 0; p < 6; p++) begin
      key_arrivals[p] = 0;
      key_writes[p] = 0;
    end
    for (int g = 0; g < 8; g++) begin
      frame_gaps[g] = 0;
    end
    @(posedge cfg_clk);
    #1;
    cfg_parity = int'(cycle % 2);
    repeat (8) @(posedge clk);
    #1;
    core_rst_in_n = 1'b1;
    cfg_rst_in_n = 1'b1;
    wait_ready();
    case (run_name)
      "gaps": run_gaps();
      "key": run_key();
      "resets": run_resets();
      "key_core_reset": run_key_core_reset();
      "key_cfg_reset": run_key_cfg_reset();
      "key_override": run_key_override();
      default: fail({"unknown run ", run_name});
    endcase
    drain();
    $display("%0d requests (%0d frames, %0d datagrams, %0d looked up), queue held up to %0d", requests_checked,
             frames_checked, datagrams_checked, lookups_checked, queue_max);
    $display("%0d SET_KEY answered by the core, %0d waited for the hash, %0d requests met a key write, %0d came right after one",
             key_commands, key_waited, key_straddled, after_key_ack);
    $display("SET_KEY reached the core in phases 0 to 3 %0d %0d %0d %0d, between slots %0d, at a start from rest %0d",
             key_arrivals[0], key_arrivals[1], key_arrivals[2], key_arrivals[3], key_arrivals[4], key_arrivals[5]);
    $display("key written in phases 0 to 3 %0d %0d %0d %0d, between slots %0d, at a start from rest %0d",
             key_writes[0], key_writes[1], key_writes[2], key_writes[3], key_writes[4], key_writes[5]);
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
