module palmas_toe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case file capacities
  localparam int EVENT_LIMIT = 32768;
  localparam int RECORD_LIMIT = 32768;
  localparam int DELIVERY_LIMIT = 8192;

  // limits in core cycles
  localparam int STALL_LIMIT = 20000;
  localparam int RUN_LIMIT = 1000000;
  localparam int QUIET_CYCLES = 128;
  localparam int MISSING_LIMIT = 8192;
  localparam int CLEAR_CYCLES = 256;
  localparam int POLL_LIMIT = 2000;

  // interface figures, in core cycles
  localparam int START_SPACING = 4;
  localparam int LATENCY_LIMIT = 12;

  // write response of READ, CREDIT and the settings commands, in cfg cycles
  localparam int COMMAND_LIMIT = 32;

  // event operations
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_EARLY = 8'h0A;
  localparam logic [7:0] OP_FBUS = 8'h0B;
  localparam logic [7:0] OP_EITHER = 8'h0C;
  localparam logic [7:0] OP_END = 8'hFF;

  // delivery record types
  localparam logic [3:0] RECORD_DESCRIPTOR = 4'd1;
  localparam logic [3:0] RECORD_BEAT = 4'd2;
  localparam logic [3:0] RECORD_LAST = 4'd3;
  localparam logic [3:0] RECORD_END = 4'd15;

  localparam int FRAME_QUEUE = 0;
  localparam int REASM_QUEUE = 1;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [255:0] mac_tdata = '0;
  logic [31:0] mac_tkeep = '0;
  logic mac_tlast = 1'b0;
  logic mac_tuser = 1'b0;
  logic mac_tvalid = 1'b0;
  logic mac_tready;

  logic [255:0] pay_tdata;
  logic [31:0] pay_tkeep;
  logic pay_tlast;
  logic pay_tvalid;
  logic pay_tready;

  logic [127:0] dsc_tdata;
  logic dsc_tvalid;
  logic dsc_tready;

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;

  logic [287:0] fbus_in = '0;
  logic [287:0] fbus_out;

  palmas_toe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mac_tdata    (mac_tdata),
    .mac_tkeep    (mac_tkeep),
    .mac_tlast    (mac_tlast),
    .mac_tuser    (mac_tuser),
    .mac_tvalid   (mac_tvalid),
    .mac_tready   (mac_tready),
    .pay_tdata    (pay_tdata),
    .pay_tkeep    (pay_tkeep),
    .pay_tlast    (pay_tlast),
    .pay_tvalid   (pay_tvalid),
    .pay_tready   (pay_tready),
    .dsc_tdata    (dsc_tdata),
    .dsc_tvalid   (dsc_tvalid),
    .dsc_tready   (dsc_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .fbus_in      (fbus_in),
    .fbus_out     (fbus_out)
  );

  // run settings
  string test_name = "";
  real core_period = 0.8695;
  int unsigned seed = 1;
  bit measure_figures = 1'b0;
  bit trace = 1'b0;

  // time keeping
  logic core_strobe = 1'b0;
  logic fab_strobe = 1'b0;
  int core_cycle = 0;
  real core_fall_time = -1.0;
  int progress_cycle = 0;

  // case files
  logic [351:0] events [EVENT_LIMIT];
  logic [291:0] frame_records [RECORD_LIMIT];
  logic [291:0] reasm_records [RECORD_LIMIT];
  int event_count = 0;
  bit cases_loaded = 1'b0;

  // expected deliveries, indexed by queue
  int delivery_count [2] = '{0, 0};
  int delivery_record [2][DELIVERY_LIMIT];
  int delivery_beats [2][DELIVERY_LIMIT];
  int next_delivery [2] = '{0, 0};

  // frame deliveries that open a pair of alternatives, by the EITHER event that pairs them
  int pair_group [DELIVERY_LIMIT];
  bit pair_switched [int];

  // payloads owed by descriptors already taken, oldest first
  int owner_queue [$];
  int owner_number [$];
  int owner_beat = 0;
  logic [288:0] early_beats [$];

  // cuts by a core reset without delivery counts
  bit resync [2] = '{1'b0, 1'b0};
  int resync_bound [2] = '{0, 0};

  // tallies
  int deliveries_received = 0;
  int deliveries_by_queue [2] = '{0, 0};
  int deliveries_dropped = 0;
  int payloads_checked = 0;
  int payload_beats_checked = 0;
  int transfers_checked = 0;
  int transfers_cut = 0;
  int bounded_commands = 0;
  int command_response_max = 0;
  int beats_abandoned = 0;

  // mac side
  int frames_started = 0;
  bit mac_in_frame = 1'b0;
  int frame_end_cycles [$];
  int descriptor_latency = 0;
  int quiet_cycles = 0;

  // throughput window, opened by the mac thread at MARK 1 and closed at MARK 2
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  int window_frames = 0;
  int window_first_start = 0;
  int window_last_start = 0;

  // reset tracking by domain (0 core, 1 cfg, 2 fab), counted at the domain's rising edges
  localparam int STATE_UNKNOWN = 0;
  localparam int STATE_RESET = 1;
  localparam int STATE_RUN = 2;
  localparam int STATE_PULSE = 3;
  int low_edges [3] = '{0, 0, 0};
  int high_edges [3] = '{0, 0, 0};
  int low_run [3] = '{0, 0, 0};
  int logic_state [3] = '{STATE_UNKNOWN, STATE_UNKNOWN, STATE_UNKNOWN};
  real reset_release_time = 0.0;

  // thread coordination
  int mac_index = 0;
  int control_index = 0;
  int mac_arrived = -1;
  int barrier_released = -1;
  bit mac_finished = 1'b0;
  bit mac_reset_pending = 1'b0;
  bit mac_need_ready = 1'b1;
  bit mac_mid_frame = 1'b0;
  bit mac_skip = 1'b0;
  bit early_requested = 1'b0;
  int cut_transfer = -1;

  // host readiness
  bit pay_random = 1'b0;
  bit dsc_random = 1'b0;
  int stall_percent = 0;
  int pay_hold_cycles = 0;
  logic pay_ready_q = 1'b1;
  logic dsc_ready_q = 1'b1;
  int unsigned ready_state = 32'h1;
  int unsigned response_state = 32'h2;
  int unsigned fbus_state = 32'h3;
  bit fbus_traffic = 1'b0;
  logic [287:0] fbus_expected = '0;

  // register responses held across a stall
  bit write_response_stalled = 1'b0;
  bit read_response_stalled = 1'b0;
  logic [1:0] stalled_bresp = '0;
  logic [33:0] stalled_read = '0;

  assign pay_tready = pay_ready_q & core_rst_n;
  assign dsc_tready = dsc_ready_q & core_rst_n;

  // axi4-lite request and result
  bit axi_request = 1'b0;
  bit axi_busy = 1'b0;
  logic axi_active = 1'b0;
  int axi_event = 0;
  bit axi_write = 1'b0;
  bit axi_poll = 1'b0;
  logic [11:0] axi_address = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strobe = '0;
  logic [1:0] axi_expected_response = '0;
  logic [31:0] axi_mask = '0;
  logic [31:0] axi_result_data = '0;
  logic [1:0] axi_result_response = '0;
  bit axi_aborted = 1'b0;
  bit axi_early = 1'b0;
  bit axi_taken = 1'b0;

  // masked payload for the stability check
  logic [255:0] pay_kept_data;
  bit payload_stalled = 1'b0;
  bit descriptor_stalled = 1'b0;
  logic [288:0] stalled_payload = '0;
  logic [127:0] stalled_descriptor = '0;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pay_kept_data[8*i +: 8] = pay_tkeep[i] ? pay_tdata[8*i +: 8] : 8'h00;
    end
  end

  // reporting

  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    $display("BENCH FAIL: run %s, core cycle %0d, time %0t", test_name, core_cycle, $realtime);
    $fatal(1, "testbench check failed");
  endfunction

  function automatic string queue_name(int queue);
    if (queue == FRAME_QUEUE) return "frame";
    return "reassembly";
  endfunction

  function automatic logic [63:0] field(logic [127:0] value, int msb, int lsb);
    return 64'((value >> lsb) & ((128'd1 << (msb - lsb + 1)) - 128'd1));
  endfunction

  function automatic string describe(logic [127:0] d);
    if (d[127:124] == 4'd2) begin
      return $sformatf("kind 2 reason %0d protocol %0d local_index %0d ident 0x%04h source 0x%08h offset %0d zero 0x%0h length %0d",
                       d[123:121], d[120:113], d[112:111], d[110:95], d[94:63], d[62:47], d[46:16], d[15:0]);
    end
    return {$sformatf("kind %0d stripped %0d hit %0d l3 %0d l4 %0d vlan %0d ", d[127:124], d[123], d[122:121],
                      d[120:119], d[118:117], d[116]),
            $sformatf("fcs_error %0d mac_error %0d length_error %0d ip_csum_error %0d l4_csum_error %0d fragment %0d ",
                      d[115], d[114], d[113], d[112], d[111], d[110]),
            $sformatf("status %0d queue %0d flow_tag 0x%05h hash 0x%08h sequence 0x%08h length %0d",
                      d[109:108], d[107:100], d[99:80], d[79:48], d[47:16], d[15:0])};
  endfunction

  function automatic string differences(logic [127:0] want, logic [127:0] got);
    string names [$];
    int msbs [$];
    int lsbs [$];
    string text = "";
    if (want[127:124] == 4'd2) begin
      names = '{"kind", "reason", "protocol", "local_index", "ident", "source", "offset", "zero", "length"};
      msbs = '{127, 123, 120, 112, 110, 94, 62, 46, 15};
      lsbs = '{124, 121, 113, 111, 95, 63, 47, 16, 0};
    end else begin
      names = '{"kind", "stripped", "hit", "l3", "l4", "vlan", "fcs_error", "mac_error", "length_error",
                "ip_csum_error", "l4_csum_error", "fragment", "status", "queue", "flow_tag", "hash", "sequence", "length"};
      msbs = '{127, 123, 122, 120, 118, 116, 115, 114, 113, 112, 111, 110, 109, 107, 99, 79, 47, 15};
      lsbs = '{124, 123, 121, 119, 117, 116, 115, 114, 113, 112, 111, 110, 108, 100, 80, 48, 16, 0};
    end
    foreach (names[i]) begin
      if (field(want, msbs[i], lsbs[i]) !== field(got, msbs[i], lsbs[i])) begin
        text = {text, $sformatf(" %s expected 0x%0h received 0x%0h", names[i],
                                field(want, msbs[i], lsbs[i]), field(got, msbs[i], lsbs[i]))};
      end
    end
    if (text == "") return " (no field differs)";
    return text;
  endfunction

  function automatic string register_name(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == 12'h000) return "ID";
    if (word == 12'h004) return "PARAMS";
    if (word == 12'h008) return "STATUS";
    if (word == 12'h010) return "CMD";
    if (word == 12'h014) return "CMD_RESULT";
    if (word >= 12'h020 && word <= 12'h044) return $sformatf("DATA%0d", (word - 12'h020) / 4);
    if (word >= 12'h060 && word <= 12'h07C) return $sformatf("RESULT%0d", (word - 12'h060) / 4);
    if (word >= 12'h100 && word <= 12'h13C) return $sformatf("counter 0x%03h", word);
    return $sformatf("unmapped 0x%03h", address);
  endfunction

  function automatic bit core_bound(logic [11:0] address, bit write);
    return address >= 12'h100 || (write && {address[11:2], 2'b00} == 12'h010);
  endfunction

  // commands that never wait for packets: READ, CREDIT, SET_LOCAL, SET_KEY, SET_CONFIG
  function automatic bit bounded_command(logic [11:0] address, bit write, logic [31:0] data);
    return write && {address[11:2], 2'b00} == 12'h010 && data[3:0] inside {[4'd3:4'd7]};
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      4'd3: return "READ";
      4'd4: return "CREDIT";
      4'd5: return "SET_LOCAL";
      4'd6: return "SET_KEY";
      4'd7: return "SET_CONFIG";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // xorshift, advanced by plain assignment where a value is used. Verilator's coverage build
  // stalled every run with random ready while the state went through an inout argument
  // inside a short-circuit expression.
  function automatic int unsigned shuffled(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // case files

  function automatic logic [291:0] expected_record(int queue, int index);
    return queue == FRAME_QUEUE ? frame_records[index] : reasm_records[index];
  endfunction

  function automatic logic [127:0] expected_descriptor(int queue, int index);
    logic [291:0] record = expected_record(queue, delivery_record[queue][index]);
    return record[127:0];
  endfunction

  function automatic void require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endfunction

  function automatic void index_deliveries(int queue, string path);
    int count = 0;
    bit payload_open = 1'b0;
    bit payload_closed = 1'b0;
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      logic [291:0] record = expected_record(queue, i);
      logic [3:0] kind = record[291:288];
      if (kind === RECORD_END) begin
        if (payload_open && !payload_closed) fail($sformatf("%s: payload of delivery %0d has no last beat", path, count - 1));
        delivery_count[queue] = count;
        return;
      end
      if (kind === RECORD_DESCRIPTOR) begin
        if (payload_open && !payload_closed) fail($sformatf("%s: payload of delivery %0d has no last beat", path, count - 1));
        if (count == DELIVERY_LIMIT) fail($sformatf("%s: more than %0d deliveries", path, DELIVERY_LIMIT));
        delivery_record[queue][count] = i;
        delivery_beats[queue][count] = 0;
        count++;
        payload_open = 1'b0;
        payload_closed = 1'b0;
      end else if (kind === RECORD_BEAT || kind === RECORD_LAST) begin
        if (count == 0 || payload_closed) fail($sformatf("%s: record %0d is a payload beat outside a payload", path, i));
        delivery_beats[queue][count - 1]++;
        payload_open = 1'b1;
        payload_closed = kind === RECORD_LAST;
      end else begin
        fail($sformatf("%s: record %0d has type %0h", path, i, kind));
      end
    end
    fail($sformatf("%s: no end record within %0d records", path, RECORD_LIMIT));
  endfunction

  task automatic load_cases();
    string folder = {"tests/cases/", test_name, "/"};
    string events_path = {folder, "events.hex"};
    string frame_path = {folder, "frame_out.hex"};
    string reasm_path = {folder, "reasm_out.hex"};

    require_file(events_path);
    require_file(frame_path);
    require_file(reasm_path);
    $readmemh(events_path, events);
    $readmemh(frame_path, frame_records);
    $readmemh(reasm_path, reasm_records);

    event_count = -1;
    for (int i = 0; i < EVENT_LIMIT && event_count < 0; i++) begin
      logic [7:0] op = events[i][351:344];
      if (op === OP_END) begin
        event_count = i;
      end else if (!(op inside {OP_BEAT, OP_WRITE, OP_READ, OP_DRAIN, OP_RESET, OP_WAIT, OP_READY,
                                OP_POLL, OP_MARK, OP_EARLY, OP_FBUS, OP_EITHER})) begin
        fail($sformatf("%s: event %0d has operation %0h", events_path, i, op));
      end
    end
    if (event_count < 0) fail($sformatf("%s: no end event within %0d events", events_path, EVENT_LIMIT));

    foreach (pair_group[i]) pair_group[i] = -1;
    for (int i = 0; i < event_count; i++) begin
      if (events[i][351:344] == OP_EITHER) begin
        for (int pair = 0; pair < int'(events[i][343:328]); pair++) begin
          int first = int'(events[i][319:288]) + 2 * pair;
          if (first + 1 >= DELIVERY_LIMIT) fail($sformatf("%s: event %0d pairs deliveries past the limit", events_path, i));
          pair_group[first] = i;
        end
      end
    end

    index_deliveries(FRAME_QUEUE, frame_path);
    index_deliveries(REASM_QUEUE, reasm_path);
    $display("run %s: %0d events, %0d frame deliveries, %0d reassembly deliveries expected",
             test_name, event_count, delivery_count[FRAME_QUEUE], delivery_count[REASM_QUEUE]);
    cases_loaded = 1'b1;
  endtask

  // delivery checking

  function automatic string pending_summary();
    string text = "";
    for (int queue = 0; queue < 2; queue++) begin
      if (next_delivery[queue] < delivery_count[queue]) begin
        text = {text, $sformatf(" next %s delivery %0d of %0d: %s;", queue_name(queue), next_delivery[queue],
                                delivery_count[queue], describe(expected_descriptor(queue, next_delivery[queue])))};
      end else begin
        text = {text, $sformatf(" %s deliveries all received;", queue_name(queue))};
      end
    end
    text = {text, $sformatf(" payloads owed %0d, payload beats without descriptor %0d, mac event %0d, control event %0d",
                            owner_queue.size(), early_beats.size(), mac_index, control_index)};
    return text;
  endfunction

  function automatic bit all_received();
    return next_delivery[FRAME_QUEUE] == delivery_count[FRAME_QUEUE]
        && next_delivery[REASM_QUEUE] == delivery_count[REASM_QUEUE]
        && owner_queue.size() == 0
        && early_beats.size() == 0;
  endfunction

  function automatic bit received_up_to(int frame_target, int reasm_target);
    if (next_delivery[FRAME_QUEUE] < frame_target || next_delivery[REASM_QUEUE] < reasm_target) return 1'b0;
    foreach (owner_queue[i]) begin
      int queue = owner_queue[i] / DELIVERY_LIMIT;
      int index = owner_queue[i] % DELIVERY_LIMIT;
      if (index < (queue == FRAME_QUEUE ? frame_target : reasm_target)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic void match_payload();
    while (owner_queue.size() > 0 && early_beats.size() > 0) begin
      logic [288:0] got = early_beats.pop_front();
      int queue = owner_queue[0] / DELIVERY_LIMIT;
      int index = owner_queue[0] % DELIVERY_LIMIT;
      int beats = delivery_beats[queue][index];
      logic [291:0] want = expected_record(queue, delivery_record[queue][index] + 1 + owner_beat);
      logic want_last = want[291:288] == RECORD_LAST;
      logic [255:0] mask = keep_mask(want[287:256]);

      if (got[288] !== want_last || got[287:256] !== want[287:256] || ((got[255:0] ^ want[255:0]) & mask) !== '0) begin
        string text = $sformatf("payload mismatch in %s delivery %0d (delivery %0d received), beat %0d of %0d:",
                                queue_name(queue), index, owner_number[0], owner_beat, beats);
        text = {text, $sformatf(" tlast expected %0d received %0d, tkeep expected 0x%08h received 0x%08h",
                                want_last, got[288], want[287:256], got[287:256])};
        for (int i = 0; i < 32; i++) begin
          if (want[256 + i] && got[8*i +: 8] !== want[8*i +: 8]) begin
            text = {text, $sformatf(", first differing byte %0d (payload byte %0d) expected 0x%02h received 0x%02h",
                                    i, 32 * owner_beat + i, want[8*i +: 8], got[8*i +: 8])};
            break;
          end
        end
        text = {text, "; descriptor ", describe(expected_descriptor(queue, index))};
        fail(text);
      end

      payload_beats_checked++;
      owner_beat++;
      if (want_last) begin
        void'(owner_queue.pop_front());
        void'(owner_number.pop_front());
        owner_beat = 0;
        payloads_checked++;
      end
    end
  endfunction

  function automatic void take_descriptor(logic [127:0] data, int edge_cycle);
    int queue = -1;
    int index;
    int chosen = 0;

    for (int q = 0; q < 2 && queue < 0; q++) begin
      if (next_delivery[q] < delivery_count[q] && expected_descriptor(q, next_delivery[q]) === data) queue = q;
    end

    // once the second of a pair is taken, the later pairs of its event may give only their second
    if (queue < 0 && pair_group[next_delivery[FRAME_QUEUE]] >= 0
        && expected_descriptor(FRAME_QUEUE, next_delivery[FRAME_QUEUE] + 1) === data) begin
      queue = FRAME_QUEUE;
      chosen = 1;
      pair_switched[pair_group[next_delivery[FRAME_QUEUE]]] = 1'b1;
    end
    if (queue == FRAME_QUEUE && chosen == 0 && pair_group[next_delivery[FRAME_QUEUE]] >= 0
        && pair_switched.exists(pair_group[next_delivery[FRAME_QUEUE]])) begin
      fail($sformatf("frame delivery %0d: the first of its pair after a second one of event %0d: %s",
                     next_delivery[FRAME_QUEUE], pair_group[next_delivery[FRAME_QUEUE]], describe(data)));
    end

    // after a cut without counts, the first delivery of a queue may skip its lost predecessors
    for (int q = 0; q < 2 && queue < 0; q++) begin
      if (resync[q]) begin
        for (int j = next_delivery[q] + 1; j < delivery_count[q] && j <= next_delivery[q] + resync_bound[q]; j++) begin
          if (expected_descriptor(q, j) === data) begin
            $display("%s queue: %0d deliveries cut by the reset", queue_name(q), j - next_delivery[q]);
            deliveries_dropped += j - next_delivery[q];
            next_delivery[q] = j;
            queue = q;
            break;
          end
        end
      end
    end

    if (queue < 0) begin
      string text = $sformatf("descriptor %0d received matches neither queue: %s;", deliveries_received, describe(data));
      for (int q = 0; q < 2; q++) begin
        if (next_delivery[q] < delivery_count[q]) begin
          text = {text, $sformatf(" %s delivery %0d expected %s, differs in%s;", queue_name(q), next_delivery[q],
                                  describe(expected_descriptor(q, next_delivery[q])),
                                  differences(expected_descriptor(q, next_delivery[q]), data))};
        end else begin
          text = {text, $sformatf(" no %s delivery left;", queue_name(q))};
        end
      end
      fail(text);
    end

    resync[queue] = 1'b0;
    index = next_delivery[queue] + chosen;
    if (trace) $display("cycle %0d: %s delivery %0d: %s", edge_cycle, queue_name(queue), index, describe(data));
    next_delivery[queue]++;
    if (queue == FRAME_QUEUE && pair_group[index - chosen] >= 0) next_delivery[queue]++;
    deliveries_by_queue[queue]++;
    if (delivery_beats[queue][index] > 0) begin
      owner_queue.push_back(queue * DELIVERY_LIMIT + index);
      owner_number.push_back(deliveries_received);
    end
    deliveries_received++;

    if (measure_figures && queue == FRAME_QUEUE && frame_end_cycles.size() > 0) begin
      int latency = edge_cycle - frame_end_cycles.pop_front();
      if (latency > descriptor_latency) descriptor_latency = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("frame delivery %0d: descriptor %0d cycles after the last beat, more than %0d",
                       index, latency, LATENCY_LIMIT));
      end
    end

    match_payload();
  endfunction

  function automatic void take_payload_beat(logic last, logic [31:0] keep, logic [255:0] data);
    if ($isunknown({last, keep})) fail($sformatf("unknown pay_tlast %b or pay_tkeep %h", last, keep));
    if (keep == '0 || (keep & (keep + 32'd1)) != '0) fail($sformatf("pay_tkeep 0x%08h is not contiguous from byte 0", keep));
    if (!last && keep != '1) fail($sformatf("pay_tkeep 0x%08h on a beat that is not the last", keep));
    early_beats.push_back({last, keep, data});
    match_payload();
  endfunction

  function automatic void cut_deliveries(bit counted, logic [31:0] counts);
    if (early_beats.size() > 0 || owner_queue.size() > 0) begin
      $display("reset: %0d payloads owed and %0d payload beats without descriptor discarded",
               owner_queue.size(), early_beats.size());
    end
    early_beats.delete();
    owner_queue.delete();
    owner_number.delete();
    owner_beat = 0;

    if (counted) begin
      for (int queue = 0; queue < 2; queue++) begin
        int target = queue == FRAME_QUEUE ? int'(counts[15:0]) : int'(counts[31:16]);
        if (target > delivery_count[queue]) fail($sformatf("reset counts %0d %s deliveries, the file has %0d",
                                                           target, queue_name(queue), delivery_count[queue]));
        if (next_delivery[queue] < target) begin
          $display("%s queue: %0d deliveries cut by the reset", queue_name(queue), target - next_delivery[queue]);
          deliveries_dropped += target - next_delivery[queue];
          next_delivery[queue] = target;
        end
      end
    end else begin
      // each frame gives at most one frame delivery and releases at most four reassembly deliveries
      resync[FRAME_QUEUE] = 1'b1;
      resync_bound[FRAME_QUEUE] = frames_started - next_delivery[FRAME_QUEUE];
      resync[REASM_QUEUE] = 1'b1;
      resync_bound[REASM_QUEUE] = 4 * frames_started - next_delivery[REASM_QUEUE];
    end
  endfunction

  function automatic void close_cuts();
    for (int queue = 0; queue < 2; queue++) begin
      if (resync[queue] && delivery_count[queue] - next_delivery[queue] <= resync_bound[queue]) begin
        $display("%s queue: %0d deliveries cut by the reset", queue_name(queue), delivery_count[queue] - next_delivery[queue]);
        deliveries_dropped += delivery_count[queue] - next_delivery[queue];
        next_delivery[queue] = delivery_count[queue];
        resync[queue] = 1'b0;
      end
    end
  endfunction

  // clocks

  // the bench drives on falling edges and samples on a strobe a quarter period before each rising edge, so
  // nothing that it does shares a time step with the design's rising edges, where simulators order events
  // differently
  initial begin : clocks
    int period_ps;
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_period = period_ps / 1000.0;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    #((low_ps / 2) * 1ps);
    forever begin
      core_strobe = 1'b1;
      #((low_ps - low_ps / 2) * 1ps);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_strobe = 1'b0;
      core_cycle = core_cycle + 1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
      core_fall_time = $realtime;
      #((low_ps / 2) * 1ps);
    end
  end

  // the fabric clock runs on its own phase
  initial begin : fabric_clock
    #0.25;
    forever begin
      fab_clk = 1'b1;
      fab_strobe = 1'b0;
      #0.5;
      fab_clk = 1'b0;
      #0.25;
      fab_strobe = 1'b1;
      #0.25;
    end
  end

  task automatic core_drive_point();
    @(negedge core_clk);
  endtask

  task automatic cfg_drive_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic cfg_sample_point();
    do @(posedge core_strobe); while (cfg_clk !== 1'b0);
  endtask

  // reset windows

  // the logic enters reset at the third rising edge with the port low and leaves it at the third with the port
  // high. A shorter pulse may be missed, so the logic counts as unknown until the port has been high for three edges.
  function automatic void count_reset_edge(int domain, logic port_n);
    if (port_n === 1'b1) begin
      if (low_edges[domain] > 0) low_run[domain] = low_edges[domain];
      high_edges[domain]++;
      low_edges[domain] = 0;
    end else begin
      low_edges[domain]++;
      high_edges[domain] = 0;
    end
    if (low_edges[domain] >= 3 || (high_edges[domain] >= 1 && high_edges[domain] <= 2 && low_run[domain] >= 3)) begin
      logic_state[domain] = STATE_RESET;
    end else if (high_edges[domain] >= 1 && high_edges[domain] <= 2) begin
      if (logic_state[domain] != STATE_UNKNOWN) logic_state[domain] = STATE_PULSE;
    end else if (high_edges[domain] == 3 && logic_state[domain] != STATE_UNKNOWN) begin
      logic_state[domain] = STATE_RUN;
    end
  endfunction

  // a port's ready is low in every cycle that ends in an edge at which the reset acts, from the third edge
  // with the port low to the second with it high, while its valids and state are reset after those edges
  function automatic bit reset_at_next_edge(int domain, logic port_n);
    if (port_n !== 1'b1) return low_edges[domain] >= 2;
    if (low_edges[domain] > 0) return low_edges[domain] >= 3;
    return high_edges[domain] <= 1 && low_run[domain] >= 3;
  endfunction

  // the table clear writes at the 256 edges after the core leaves reset
  function automatic bit clear_at_next_edge();
    int next_high;
    int run;
    if (core_rst_n !== 1'b1 || logic_state[0] == STATE_UNKNOWN) return 1'b0;
    next_high = low_edges[0] > 0 ? 1 : high_edges[0] + 1;
    run = low_edges[0] > 0 ? low_edges[0] : low_run[0];
    return run >= 3 && next_high >= 3 && next_high <= 2 + CLEAR_CYCLES;
  endfunction

  function automatic bit core_blocked();
    return reset_at_next_edge(0, core_rst_n) || clear_at_next_edge();
  endfunction

  always @(posedge core_clk) begin : core_reset_edges
    count_reset_edge(0, core_rst_n);
  end

  always @(posedge cfg_clk) begin : cfg_reset_edges
    count_reset_edge(1, cfg_rst_n);
  end

  always @(posedge fab_clk) begin : fab_reset_edges
    count_reset_edge(2, fab_rst_n);
  end

  // core side monitor
  always @(posedge core_strobe) begin : core_monitor
    int edge_cycle;
    bit mac_accept;

    edge_cycle = core_cycle + 1;

    if (reset_at_next_edge(0, core_rst_n) && mac_tready !== 1'b0) begin
      fail($sformatf("mac_tready %b before an edge at which the core is in reset", mac_tready));
    end
    if (logic_state[0] == STATE_RESET && {pay_tvalid, dsc_tvalid} !== 2'b00) begin
      fail($sformatf("pay_tvalid %b dsc_tvalid %b while the core is in reset", pay_tvalid, dsc_tvalid));
    end
    if (clear_at_next_edge() && mac_tready !== 1'b0) begin
      fail($sformatf("mac_tready %b during the table clear, %0d cycles after the core reset", mac_tready,
                     high_edges[0] - 1));
    end
    if ((logic_state[0] == STATE_RESET || logic_state[0] == STATE_RUN) && $isunknown({mac_tready, pay_tvalid, dsc_tvalid})) begin
      fail($sformatf("unknown output: mac_tready %b pay_tvalid %b dsc_tvalid %b", mac_tready, pay_tvalid, dsc_tvalid));
    end

    // stream rules, which a cycle ending in an edge at which the reset acts may break
    if (logic_state[0] == STATE_RUN && !reset_at_next_edge(0, core_rst_n)) begin
      if (payload_stalled && (pay_tvalid !== 1'b1 || {pay_tkeep, pay_tlast, pay_kept_data} !== stalled_payload)) begin
        fail("payload stream changed while pay_tvalid was high and pay_tready low");
      end
      if (descriptor_stalled && (dsc_tvalid !== 1'b1 || dsc_tdata !== stalled_descriptor)) begin
        fail("descriptor stream changed while dsc_tvalid was high and dsc_tready low");
      end
    end
    payload_stalled = pay_tvalid === 1'b1 && pay_tready !== 1'b1;
    descriptor_stalled = dsc_tvalid === 1'b1 && dsc_tready !== 1'b1;
    stalled_payload = {pay_tkeep, pay_tlast, pay_kept_data};
    stalled_descriptor = dsc_tdata;

    // outputs
    if (dsc_tvalid === 1'b1 && dsc_tready === 1'b1) begin
      take_descriptor(dsc_tdata, edge_cycle);
      progress_cycle = core_cycle;
    end
    if (pay_tvalid === 1'b1 && pay_tready === 1'b1) begin
      take_payload_beat(pay_tlast, pay_tkeep, pay_tdata);
      progress_cycle = core_cycle;
    end

    // frames accepted
    mac_accept = mac_tvalid === 1'b1 && mac_tready === 1'b1;
    if (core_rst_n !== 1'b1) mac_in_frame = 1'b0;
    if (mac_accept) begin
      progress_cycle = core_cycle;
      if (!mac_in_frame) begin
        frames_started++;
        if (window_open) begin
          if (window_frames > 0 && edge_cycle - window_last_start > START_SPACING) begin
            fail($sformatf("frame %0d started %0d cycles after the one before it in the back-to-back section",
                           frames_started, edge_cycle - window_last_start));
          end
          if (window_frames == 0) window_first_start = edge_cycle;
          window_last_start = edge_cycle;
          window_frames++;
        end
      end
      mac_in_frame = !mac_tlast;
      if (mac_tlast && measure_figures) frame_end_cycles.push_back(edge_cycle);
      if (mac_tlast && trace) $display("cycle %0d: frame %0d last beat taken (mac event %0d)", edge_cycle, frames_started, mac_index);
    end

    if (pay_tvalid === 1'b1 || dsc_tvalid === 1'b1 || mac_accept) quiet_cycles = 0;
    else quiet_cycles++;

    // watchdogs
    if (core_cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d core cycles;%s", STALL_LIMIT, pending_summary()));
    end
    if (core_cycle > RUN_LIMIT) fail($sformatf("watchdog: run longer than %0d core cycles;%s", RUN_LIMIT, pending_summary()));
  end

  // register side monitor, once a cfg cycle
  always @(posedge core_strobe) begin : cfg_monitor
    logic [4:0] handshakes;
    if (cfg_clk === 1'b0) begin
      handshakes = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};
      if (reset_at_next_edge(1, cfg_rst_n) && handshakes[4:2] !== 3'b000) begin
        fail($sformatf("awready wready arready %b before an edge at which the cfg logic is in reset", handshakes[4:2]));
      end
      if (logic_state[1] == STATE_RESET && handshakes[1:0] !== 2'b00) begin
        fail($sformatf("bvalid rvalid %b while the cfg logic is in reset", handshakes[1:0]));
      end
      if ((logic_state[1] == STATE_RESET || logic_state[1] == STATE_RUN) && $isunknown(handshakes)) begin
        fail($sformatf("unknown output: awready wready arready bvalid rvalid %b", handshakes));
      end

      // the master drops its transfer as soon as the port is low
      if (logic_state[1] == STATE_RUN && low_edges[1] == 0 && cfg_rst_n === 1'b1 && !axi_active && (axil_bvalid === 1'b1 || axil_rvalid === 1'b1)) begin
        fail($sformatf("response without a transfer: bvalid %b rvalid %b", axil_bvalid, axil_rvalid));
      end

      // a response waits unchanged until it is taken
      if (logic_state[1] == STATE_RUN && write_response_stalled && (axil_bvalid !== 1'b1 || axil_bresp !== stalled_bresp)) begin
        fail("write response changed while axil_bvalid was high and axil_bready low");
      end
      if (logic_state[1] == STATE_RUN && read_response_stalled && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== stalled_read)) begin
        fail("read response changed while axil_rvalid was high and axil_rready low");
      end
      write_response_stalled = axil_bvalid === 1'b1 && !axil_bready;
      read_response_stalled = axil_rvalid === 1'b1 && !axil_rready;
      stalled_bresp = axil_bresp;
      stalled_read = {axil_rresp, axil_rdata};
    end
  end

  // fabric pass-through
  always @(posedge fab_strobe) begin : fbus_monitor
    if (logic_state[2] == STATE_RESET) begin
      if (fbus_out !== '0) fail($sformatf("fbus_out 0x%0h not zero while the fab logic is in reset", fbus_out));
    end else if (logic_state[2] == STATE_RUN) begin
      if (fbus_out !== fbus_expected) begin
        fail($sformatf("fbus_out 0x%0h, expected fbus_in of the previous edge 0x%0h", fbus_out, fbus_expected));
      end
    end else if (logic_state[2] == STATE_PULSE && fbus_out !== '0 && fbus_out !== fbus_expected) begin
      fail($sformatf("fbus_out 0x%0h after a short fab reset, expected zero or 0x%0h", fbus_out, fbus_expected));
    end
    fbus_expected = fbus_in;
  end

  // drivers

  always @(negedge fab_clk) begin : fbus_driver
    if (fbus_traffic) begin
      for (int i = 0; i < 9; i++) begin
        fbus_state = shuffled(fbus_state);
        fbus_in[32*i +: 32] = fbus_state;
      end
    end else begin
      fbus_in = '0;
    end
  end

  always @(negedge core_clk) begin : host_ready
    pay_ready_q = 1'b1;
    dsc_ready_q = 1'b1;
    if (pay_random) begin
      ready_state = shuffled(ready_state);
      pay_ready_q = ready_state % 100 >= stall_percent;
    end
    if (dsc_random) begin
      ready_state = shuffled(ready_state);
      dsc_ready_q = ready_state % 100 >= stall_percent;
    end
    if (pay_hold_cycles > 0) begin
      pay_ready_q = 1'b0;
      pay_hold_cycles--;
    end
  end

  function automatic bit response_ready(bit stalls);
    if (!stalls) return 1'b1;
    response_state = shuffled(response_state);
    return response_state % 100 >= stall_percent;
  endfunction

  // axi4-lite master, one transfer at a time

  task automatic run_transfer();
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_seen = 1'b0;
    bit aborted = 1'b0;
    bit stalls = pay_random || dsc_random;
    logic [31:0] got_data = '0;
    logic [1:0] got_response = '0;
    string what = $sformatf("event %0d: read %s", axi_event, register_name(axi_address));
    bit bounded = bounded_command(axi_address, axi_write, axi_data);
    int cfg_edges = 0;
    int taken_edge = -1;
    bit response_open = 1'b1;
    bit core_reset_between = 1'b0;

    if (axi_write) what = $sformatf("event %0d: write %s", axi_event, register_name(axi_address));
    if (bounded) what = {what, " (", opcode_name(axi_data[3:0]), ")"};
    if (axi_write) begin
      axil_awaddr = axi_address;
      axil_awvalid = 1'b1;
      axil_wdata = axi_data;
      axil_wstrb = axi_strobe;
      axil_wvalid = 1'b1;
      axil_bready = response_ready(stalls);
    end else begin
      axil_araddr = axi_address;
      axil_arvalid = 1'b1;
      axil_rready = response_ready(stalls);
    end
    axi_active = 1'b1;
    if (trace) $display("cycle %0d: %s: issued, data 0x%08h", core_cycle, what, axi_data);
    if (axi_early && $realtime - reset_release_time > 2.0 * core_period + 0.001) begin
      fail($sformatf("%s: issued %0.3f ns after the reset ended, not in the first cfg cycle", what,
                     $realtime - reset_release_time));
    end

    while (!response_seen && !aborted) begin
      bit in_reset;
      bit response_now;
      bit address_now;
      bit data_now;
      logic [1:0] response_sampled;
      logic [31:0] data_sampled;

      cfg_sample_point();
      cfg_edges++;
      in_reset = cfg_rst_n !== 1'b1;

      // the response of a bounded command, counted from the edge that took the write to the
      // first edge with axil_bvalid high, unless a core reset comes between them
      if (bounded && taken_edge >= 0 && response_open && !in_reset) begin
        if (core_rst_n !== 1'b1 || logic_state[0] != STATE_RUN) core_reset_between = 1'b1;
        if (axil_bvalid === 1'b1) begin
          response_open = 1'b0;
          if (!core_reset_between) begin
            bounded_commands++;
            if (cfg_edges - taken_edge > command_response_max) command_response_max = cfg_edges - taken_edge;
            if (trace) $display("cycle %0d: %s: response %0d cfg cycles after the write was taken", core_cycle, what,
                                cfg_edges - taken_edge);
          end
        end else if (!core_reset_between && cfg_edges - taken_edge > COMMAND_LIMIT) begin
          fail($sformatf("%s: no write response %0d cfg cycles after the write was taken, limit %0d", what,
                         cfg_edges - taken_edge, COMMAND_LIMIT));
        end
      end
      if (axi_write) begin
        response_now = axil_bvalid === 1'b1 && axil_bready;
        address_now = axil_awvalid && axil_awready === 1'b1;
        data_now = axil_wvalid && axil_wready === 1'b1;
        response_sampled = axil_bresp;
        data_sampled = '0;
      end else begin
        response_now = axil_rvalid === 1'b1 && axil_rready;
        address_now = axil_arvalid && axil_arready === 1'b1;
        data_now = 1'b0;
        response_sampled = axil_rresp;
        data_sampled = axil_rdata;
      end
      if (!in_reset) begin
        if (response_now) begin
          if (!(address_done && (data_done || !axi_write))) fail({what, ": response before the request was taken"});
          response_seen = 1'b1;
          got_response = response_sampled;
          got_data = data_sampled;
        end
        if (address_now && core_bound(axi_address, axi_write) && core_blocked()) begin
          fail({what, ": taken while the core is in reset or clearing"});
        end
        if (trace && address_now) $display("cycle %0d: %s: address taken", core_cycle + 1, what);
        if (trace && response_now) $display("cycle %0d: %s: response %0d data 0x%08h", core_cycle + 1, what,
                                            response_sampled, data_sampled);
      end

      // the edge has taken them
      cfg_drive_point();
      if (in_reset) begin
        aborted = 1'b1;
      end else begin
        if (address_now) begin
          address_done = 1'b1;
          axil_awvalid = 1'b0;
          axil_arvalid = 1'b0;
        end
        if (data_now) begin
          data_done = 1'b1;
          axil_wvalid = 1'b0;
        end
        axi_taken = address_done && (data_done || !axi_write);
        if (axi_taken && taken_edge < 0) taken_edge = cfg_edges;
        if (!response_seen) begin
          if (axi_write) axil_bready = response_ready(stalls);
          else axil_rready = response_ready(stalls);
        end
      end
    end

    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_active = 1'b0;

    if (aborted) begin
      if (trace) $display("cycle %0d: %s: ended by the cfg reset", core_cycle, what);
      transfers_cut++;
    end else if (!axi_poll) begin
      if (got_response !== axi_expected_response) begin
        fail($sformatf("%s: response %0d, expected %0d", what, got_response, axi_expected_response));
      end
      if (!axi_write && ((got_data ^ axi_data) & axi_mask) !== '0) begin
        fail($sformatf("%s: data 0x%08h, expected 0x%08h under mask 0x%08h", what, got_data, axi_data, axi_mask));
      end
      transfers_checked++;
    end
    axi_aborted = aborted;
    axi_result_data = got_data;
    axi_result_response = got_response;
    progress_cycle = core_cycle;
    axi_busy = 1'b0;
  endtask

  initial begin : axi_master
    forever begin
      wait (axi_request);
      axi_request = 1'b0;
      cfg_drive_point();
      run_transfer();
    end
  end

  task automatic start_transfer(int index, bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                logic [1:0] response, logic [31:0] mask, bit poll);
    wait (!axi_busy);
    axi_early = early_requested;
    early_requested = 1'b0;
    axi_event = index;
    axi_write = write;
    axi_address = address;
    axi_data = data;
    axi_strobe = strobe;
    axi_expected_response = response;
    axi_mask = mask;
    axi_poll = poll;
    axi_taken = 1'b0;
    axi_busy = 1'b1;
    axi_request = 1'b1;
  endtask

  task automatic poll(int index, logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      start_transfer(index, 1'b0, address, '0, '0, '0, '0, 1'b1);
      wait (!axi_busy);
      if (!axi_aborted && (axi_result_data & mask) === value) return;
    end
    fail($sformatf("event %0d: %s never read 0x%08h under mask 0x%08h, last 0x%08h", index, register_name(address),
                   value, mask, axi_result_data));
  endtask

  // mac driver

  task automatic send_beat(int idle, logic [7:0] flags, logic [31:0] keep, logic [255:0] data);
    bit taken;
    if ($realtime != core_fall_time) core_drive_point();
    if (mac_need_ready) begin
      do begin
        @(posedge core_strobe);
        taken = core_rst_n === 1'b1 && mac_tready === 1'b1;
        core_drive_point();
      end while (!taken);
      mac_need_ready = 1'b0;
    end
    repeat (idle) core_drive_point();
    mac_tdata = data;
    mac_tkeep = keep;
    mac_tlast = flags[0];
    mac_tuser = flags[1];
    mac_tvalid = 1'b1;
    do begin
      @(posedge core_strobe);
      taken = mac_tready === 1'b1;
      core_drive_point();
    end while (!taken);
    mac_tvalid = 1'b0;
    mac_mid_frame = !flags[0];
  endtask

  initial begin : mac_driver
    wait (cases_loaded);
    for (int index = 0; index <= event_count; index++) begin
      automatic logic [351:0] event_word = events[index];
      automatic logic [7:0] op = event_word[351:344];
      mac_index = index;
      if (op == OP_BEAT) begin
        if (mac_skip) begin
          beats_abandoned++;
          if (event_word[320]) mac_skip = 1'b0;
        end else begin
          send_beat(int'(event_word[343:328]), event_word[327:320], event_word[287:256], event_word[255:0]);
        end
      end else if (op == OP_DRAIN || op == OP_RESET) begin
        mac_arrived = index;
        wait (barrier_released == index);
        if (mac_reset_pending) begin
          mac_reset_pending = 1'b0;
          mac_need_ready = 1'b1;
          if (mac_mid_frame) begin
            mac_skip = 1'b1;
            mac_mid_frame = 1'b0;
          end
        end
      end else if (op == OP_MARK) begin
        // every beat before the mark has been taken, so the window holds whole frames
        if (event_word[343:328] == 16'd1 && measure_figures) window_open = 1'b1;
        if (event_word[343:328] == 16'd2 && window_open) begin
          window_open = 1'b0;
          window_closed = 1'b1;
        end
      end else if (op == OP_END) begin
        mac_arrived = index;
        mac_finished = 1'b1;
      end
    end
  end

  // control thread

  // a transfer right before a reset, with at most a WAIT between them, is the one that it cuts
  function automatic int reset_behind(int index);
    int next = index + 1;
    if (next < event_count && events[next][351:344] == OP_WAIT) next++;
    if (next < event_count && events[next][351:344] == OP_RESET) return next;
    return -1;
  endfunction

  // both threads at the reset, and for a core reset that cuts nothing, the counted deliveries received
  task automatic reset_ready(int index);
    logic [7:0] domain = events[index][327:320];
    logic [31:0] c = events[index][319:288];
    logic [31:0] d = events[index][287:256];
    wait (mac_arrived == index);
    if (domain == 8'd0 && c[1:0] == 2'b10) begin
      while (!received_up_to(int'(d[15:0]), int'(d[31:16]))) @(posedge core_clk);
    end
  endtask

  task automatic hold_reset(int domain, int cycles, logic [31:0] c, logic [31:0] d, int index);
    int held = cycles > 0 ? cycles : 1;

    // the reset catches the transfer in progress once its request is taken, before its response
    if (axi_busy) wait (axi_taken || !axi_busy);
    if (trace && cut_transfer >= 0) begin
      $display("cycle %0d: event %0d: reset behind event %0d, its response %s", core_cycle, index, cut_transfer,
               axi_busy ? "outstanding" : "given");
    end
    cut_transfer = -1;

    if (domain == 0 && c[15:8] != 8'd0) begin
      // asserted a set part of the period after a rising edge
      if (c[15:8] > 8'd99) fail($sformatf("event %0d: reset %0d hundredths of a period after the edge", index, c[15:8]));
      @(posedge core_clk);
      #(core_period * real'(c[15:8]) / 100.0);
      core_rst_n = 1'b0;
      mac_reset_pending = 1'b1;
    end else if (domain == 0) begin
      if ($realtime != core_fall_time) core_drive_point();
      core_rst_n = 1'b0;
      mac_reset_pending = 1'b1;
    end else if (domain == 1) begin
      if ($realtime != core_fall_time || cfg_clk !== 1'b0) cfg_drive_point();
      cfg_rst_n = 1'b0;
    end else if (domain == 2) begin
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
    end else begin
      fail($sformatf("event %0d: reset of unknown domain %0d", index, domain));
    end
    if (trace) $display("cycle %0d: event %0d: reset of domain %0d asserted", core_cycle, index, domain);
    if (c[0]) cut_deliveries(c[1], d);
    barrier_released = index;

    repeat (held) begin
      if (domain == 0) core_drive_point();
      else if (domain == 1) cfg_drive_point();
      else @(negedge fab_clk);
      progress_cycle = core_cycle;
    end
    if (domain == 0) core_rst_n = 1'b1;
    else if (domain == 1) cfg_rst_n = 1'b1;
    else fab_rst_n = 1'b1;
    reset_release_time = $realtime;
    if (trace) $display("cycle %0d: event %0d: reset of domain %0d released", core_cycle, index, domain);
  endtask

  task automatic drain(int index, int extra, logic [31:0] c, logic [31:0] d);
    wait (!axi_busy);
    wait (mac_arrived == index);
    if (c[1]) begin
      while (!received_up_to(int'(d[15:0]), int'(d[31:16]))) @(posedge core_clk);
    end else begin
      do @(posedge core_clk); while (!(all_received() || quiet_cycles >= QUIET_CYCLES));
    end
    repeat (extra) begin
      @(posedge core_clk);
      progress_cycle = core_cycle;
    end
    if (trace) $display("cycle %0d: event %0d: drain done", core_cycle, index);
    barrier_released = index;
  endtask

  task automatic finish_run();
    wait (mac_finished);
    wait (!axi_busy);
    while (!all_received()) begin
      @(posedge core_clk);
      if (quiet_cycles >= QUIET_CYCLES) close_cuts();
      if (quiet_cycles >= MISSING_LIMIT && !all_received()) begin
        fail($sformatf("outputs missing, nothing sent for %0d core cycles;%s", MISSING_LIMIT, pending_summary()));
      end
    end

    // anything after this is extra
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (early_beats.size() > 0) fail($sformatf("%0d payload beats arrived without a descriptor", early_beats.size()));
    if (!all_received()) fail($sformatf("outputs after the last expected delivery;%s", pending_summary()));

    $display("deliveries checked: %0d frame, %0d reassembly, %0d cut by resets",
             deliveries_by_queue[FRAME_QUEUE], deliveries_by_queue[REASM_QUEUE], deliveries_dropped);
    $display("payloads checked: %0d packets, %0d beats", payloads_checked, payload_beats_checked);
    $display("register transfers checked: %0d, %0d ended by a cfg reset", transfers_checked, transfers_cut);
    $display("READ, CREDIT and settings commands: %0d, write response at most %0d cfg cycles after the write",
             bounded_commands, command_response_max);
    $display("frames started at the mac: %0d, beats abandoned at resets: %0d", frames_started, beats_abandoned);
    if (measure_figures) begin
      if (!window_closed || window_frames < 2) begin
        fail($sformatf("the figures need MARK 1 and MARK 2 around at least two frames, found %0d", window_frames));
      end
      $display("frames between MARK 1 and MARK 2: %0d", window_frames);
      $display("FIGURE cycles_per_packet %0.2f", real'(window_last_start - window_first_start) / real'(window_frames - 1));
      $display("FIGURE descriptor_latency %0d", descriptor_latency);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // power-on resets, each released on its own clock
  int power_on_released = 0;

  initial begin : power_on_core
    repeat (8) core_drive_point();
    core_rst_n = 1'b1;
    power_on_released++;
  end

  initial begin : power_on_cfg
    repeat (4) cfg_drive_point();
    cfg_rst_n = 1'b1;
    power_on_released++;
  end

  initial begin : power_on_fab
    repeat (8) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    power_on_released++;
  end

  initial begin : control
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    measure_figures = test_name == "sustained";
    trace = $test$plusargs("trace");
    ready_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    response_state = 32'h7F4A7C15 ^ (seed * 32'hC2B2AE35);
    fbus_state = 32'h165667B1 ^ (seed * 32'h27D4EB2F);
    if (ready_state == 0) ready_state = 1;
    if (response_state == 0) response_state = 1;
    if (fbus_state == 0) fbus_state = 1;
    load_cases();

    wait (power_on_released == 3);
    reset_release_time = $realtime;
    progress_cycle = core_cycle;

    for (int index = 0; index <= event_count; index++) begin
      automatic logic [351:0] event_word = events[index];
      automatic logic [7:0] op = event_word[351:344];
      automatic logic [15:0] a = event_word[343:328];
      automatic logic [7:0] b = event_word[327:320];
      automatic logic [31:0] c = event_word[319:288];
      automatic logic [31:0] d = event_word[287:256];
      control_index = index;
      case (op)
        OP_WRITE, OP_READ: begin
          automatic int reset_index = reset_behind(index);
          if (reset_index >= 0) begin
            reset_ready(reset_index);
            cut_transfer = index;
          end
          if (op == OP_WRITE) start_transfer(index, 1'b1, a[11:0], c, b[3:0], d[1:0], '1, 1'b0);
          else start_transfer(index, 1'b0, a[11:0], c, 4'h0, b[1:0], d, 1'b0);
        end
        OP_DRAIN: drain(index, int'(a), c, d);
        OP_RESET: begin
          reset_ready(index);
          hold_reset(int'(b), int'(a), c, d, index);
        end
        OP_WAIT: begin
          repeat (int'(a)) begin
            @(posedge core_clk);
            progress_cycle = core_cycle;
          end
        end
        OP_READY: begin
          if (b[2]) begin
            pay_hold_cycles = int'(a);
          end else begin
            pay_random = b[0];
            dsc_random = b[1];
            stall_percent = int'(c[7:0]);
          end
        end
        OP_POLL: poll(index, a[11:0], c, d);
        OP_MARK: $display("MARK %0d at core cycle %0d", a, core_cycle);
        OP_EARLY: early_requested = 1'b1;
        OP_FBUS: fbus_traffic = b[0];
        OP_END: finish_run();
        default: ;
      endcase
    end
  end

endmodule
