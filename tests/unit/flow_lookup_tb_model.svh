// reference table, records of the other units and output checks

typedef struct {
  bit lookup;
  bit fragment;
  bit [1:0] disposition;
  flow_key_t key;
  bit [7:0] bucket_established;
  bit [1:0] l3;
  bit [1:0] l4;
  bit vlan;
  bit [31:0] seq;
  bit syn;
  bit fin;
  bit [7:0] payload_offset;
  bit [15:0] ip_end;
  bit [15:0] frame_length;
  bit [4:0] error;
  int header_lead;
  int fend_delay;
} frame_t;

typedef struct {
  bit [CONTEXT_INDEX_BITS-1:0] context_index;
  flow_key_t key;
  bit [7:0] bucket_established;
  bit [1:0] l4;
  bit l4_csum_error;
  bit [31:0] seq;
  bit syn;
  bit fin;
  bit [15:0] total_length;
  bit [7:0] header_length;
} datagram_t;

typedef struct {
  bit [127:0] descriptor;
  longint last;
  bit timed;
} expected_descriptor_t;

// table model
bit [127:0] table_address [256][4];
bit [63:0] table_key [256][4];
bit [63:0] table_context [256][4];
bit [7:0] miss_queue_model = '0;

// reasm gives a fragment's disposition exactly three cycles after its header
// record, so dispositions come at most one per cycle and in frame order
localparam longint DISPOSITION_DELAY = 3;

// records due in a later cycle
hdr_t hdr_at [longint];
lookup_req_t req_at [longint];
fend_t fend_at [longint];
bit [5:0] frag_at [longint];
datagram_info_t info_at [longint];

lookup_res_t expected_result [$];
expected_descriptor_t expected_descriptor [$];
datagram_done_t expected_done [$];
bit exact = 1'b1;
bit timed = 1'b0;
int latency_count [32];
int next_frame_id = 0;
int count_l4_error = 0;
int count_hit [3] = '{0, 0, 0};
int latency_max = 0;
int results_seen = 0;
int descriptors_seen = 0;
int dones_seen = 0;
longint last_result_cycle = 0;
int result_gap_max = 0;
int result_gap_min = 1000;

// drive each record in its cycle, as the other units' registers would
always @(posedge core_clk) begin
  longint now;
  now = cycle + 1;
  hdr_valid <= hdr_at.exists(now);
  if (hdr_at.exists(now)) begin
    hdr <= hdr_at[now];
    hdr_at.delete(now);
  end
  req_valid <= req_at.exists(now);
  if (req_at.exists(now)) begin
    req <= req_at[now];
    req_at.delete(now);
  end
  fend_valid <= fend_at.exists(now);
  if (fend_at.exists(now)) begin
    fend <= fend_at[now];
    fend_at.delete(now);
  end
  frag_valid <= frag_at.exists(now);
  if (frag_at.exists(now)) begin
    frag_frame_id <= frag_at[now][5:2];
    frag_disposition <= frag_at[now][1:0];
    frag_at.delete(now);
  end
  dgram_info_valid <= info_at.exists(now);
  if (info_at.exists(now)) begin
    dgram_info <= info_at[now];
    info_at.delete(now);
  end
end

// hash key in use, and the destination addresses that move an established
// string to each bucket

bit [319:0] hash_key_model = '0;
bit bucket_reachable [256];
bit [127:0] bucket_offset [256];

// the established bucket is linear in the destination address, so the span of
// the destination bits' columns gives an address for every bucket
function automatic void solve_buckets();
  for (int b = 0; b < 256; b++) begin
    bucket_reachable[b] = b == 0;
    bucket_offset[b] = '0;
  end
  for (int j = 0; j < 128; j++) begin
    bit [7:0] column;
    column = 8'(toeplitz(established_text('0, 128'd1 << j, '0, '0), hash_key_model));
    for (int b = 0; b < 256; b++) begin
      if (bucket_reachable[b] && !bucket_reachable[b ^ int'(column)]) begin
        bucket_reachable[b ^ int'(column)] = 1'b1;
        bucket_offset[b ^ int'(column)] = bucket_offset[b] ^ (128'd1 << j);
      end
    end
  end
endfunction

function automatic bit [31:0] established_hash(input flow_key_t key, input bit [127:0] destination);
  return toeplitz(established_text(key.remote_addr, destination, key.remote_port, key.local_port),
                  hash_key_model);
endfunction

function automatic bit [7:0] listening_bucket(input flow_key_t key);
  return 8'(toeplitz(listening_text(key.protocol, key.local_index, key.local_port), hash_key_model));
endfunction

// a local address that puts the key's established probe in the given bucket
function automatic bit [127:0] destination_for(input flow_key_t key, input bit [7:0] bucket);
  bit [127:0] base;
  bit [31:0] hash;
  bit [7:0] need;
  base = {key.remote_port, key.local_port, key.remote_addr[95:0]};
  hash = established_hash(key, base);
  need = bucket ^ hash[7:0];
  if (!bucket_reachable[need]) begin
    fail($sformatf("no local address gives established bucket %0d", bucket));
  end
  return base ^ bucket_offset[need];
endfunction

// the key with its local port moved until its listening probe reads the given bucket
function automatic flow_key_t in_listening_bucket(input flow_key_t key, input bit [7:0] bucket);
  for (int n = 0; n < 65536; n++) begin
    if (listening_bucket(key) == bucket) begin
      return key;
    end
    key.local_port++;
  end
  fail($sformatf("no local port gives listening bucket %0d", bucket));
  return key;
endfunction

// model of the lookup and the update

function automatic void model_lookup(input flow_key_t key, input bit [7:0] bucket_established,
                                     input bit [7:0] bucket_listening, output bit [1:0] hit,
                                     output bit [1:0] way, output bit [7:0] bucket);
  key_word_t word;
  hit = HIT_NONE;
  way = 0;
  bucket = bucket_listening;
  for (int w = 3; w >= 0; w--) begin
    word = table_key[bucket_listening][w];
    if (word.valid && word.listening && word.local_index == key.local_index
        && word.protocol == key.protocol && word.local_port == key.local_port) begin
      hit = HIT_LISTENING;
      way = 2'(w);
      bucket = bucket_listening;
    end
  end
  for (int w = 3; w >= 0; w--) begin
    word = table_key[bucket_established][w];
    if (word.valid && !word.listening && word.local_index == key.local_index
        && word.protocol == key.protocol && word.local_port == key.local_port
        && word.remote_port == key.remote_port
        && table_address[bucket_established][w] == key.remote_addr) begin
      hit = HIT_ESTABLISHED;
      way = 2'(w);
      bucket = bucket_established;
    end
  end
endfunction

function automatic bit [1:0] model_update(input bit [7:0] bucket, input bit [1:0] way,
                                          input bit good, input bit tcp, input bit [31:0] seq,
                                          input bit [15:0] length, input bit syn, input bit fin);
  context_word_t word;
  word = table_context[bucket][way];
  if (!good) begin
    return STATUS_ERROR;
  end
  if (tcp && !word.no_seq && seq != word.rcv_next) begin
    return STATUS_SEQUENCE;
  end
  if (20'(length) > word.credit) begin
    return STATUS_CREDIT;
  end
  word.rcv_next = word.rcv_next + (tcp ? 32'(length) + 32'(syn) + 32'(fin) : 32'd1);
  word.credit = word.credit - 20'(length);
  word.fin_seen = word.fin_seen | (tcp & fin);
  table_context[bucket][way] = word;
  return STATUS_ACCEPTED;
endfunction

function automatic bit [7:0] model_queue(input bit [1:0] hit, input bit [1:0] way,
                                         input bit [7:0] bucket);
  context_word_t word;
  if (hit == HIT_NONE) begin
    return miss_queue_model;
  end
  word = table_context[bucket][way];
  return word.queue;
endfunction

function automatic bit [19:0] model_tag(input bit [1:0] hit, input bit [1:0] way,
                                        input bit [7:0] bucket);
  key_word_t word;
  if (hit == HIT_NONE) begin
    return '0;
  end
  word = table_key[bucket][way];
  return word.flow_tag;
endfunction

// schedules a frame whose header beat is in the next cycle; returns its last beat
function automatic longint send_frame(input frame_t frame);
  longint header;
  longint last;
  longint fend_cycle;
  hdr_t header_record;
  lookup_req_t request;
  fend_t end_record;
  lookup_res_t result;
  bit [1:0] status;
  bit [15:0] whole;
  bit [15:0] stripped;
  bit [15:0] cut;
  bit [127:0] descriptor;
  bit [FRAME_ID_BITS-1:0] frame_id;
  bit good;
  bit [127:0] destination;
  bit [7:0] bucket_listening;
  bit [31:0] hash;

  frame_id = FRAME_ID_BITS'(next_frame_id);
  next_frame_id++;
  header = cycle + 1;
  last = header + longint'(frame.header_lead);

  header_record = '0;
  header_record.frame_id = frame_id;
  header_record.l3 = frame.l3;
  header_record.l4 = frame.l4;
  header_record.vlan = frame.vlan;
  header_record.fragment = frame.fragment;
  header_record.lookup = frame.lookup;
  destination = frame.lookup ? destination_for(frame.key, frame.bucket_established) : '0;
  bucket_listening = listening_bucket(frame.key);
  hash = established_hash(frame.key, destination);
  if (frame.lookup && hash[7:0] != frame.bucket_established) begin
    fail("established bucket not reached");
  end
  header_record.src_addr = frame.key.remote_addr;
  header_record.dst_addr = destination;
  header_record.protocol = frame.key.protocol;
  header_record.src_port = frame.key.remote_port;
  header_record.dst_port = frame.key.local_port;
  header_record.local_index = frame.key.local_index;
  header_record.tcp_seq = frame.seq;
  header_record.tcp_syn = frame.syn;
  header_record.tcp_fin = frame.fin;
  header_record.payload_offset = frame.payload_offset;
  header_record.ip_end = frame.ip_end;
  if (hdr_at.exists(header + 2)) begin
    fail("two headers in one cycle");
  end
  hdr_at[header + 2] = header_record;

  request = '0;
  request.frame_id = frame_id;
  request.lookup = frame.lookup;
  request.key = frame.key;
  request.local_addr = destination;
  if (req_at.exists(header + 3)) begin
    fail("two requests in one cycle");
  end
  req_at[header + 3] = request;

  if (frame.fragment) begin
    if (frag_at.exists(header + 2 + DISPOSITION_DELAY)) begin
      fail("two dispositions in one cycle");
    end else begin
      frag_at[header + 2 + DISPOSITION_DELAY] = {frame_id, frame.disposition};
    end
  end

  end_record = '0;
  end_record.frame_id = frame_id;
  end_record.frame_length = frame.frame_length;
  {end_record.fcs_error, end_record.mac_error, end_record.length_error,
   end_record.ip_csum_error, end_record.l4_csum_error} = frame.error;
  // the header record never comes after the end record
  fend_cycle = last + longint'(frame.fend_delay);
  if (fend_cycle < header + 2) begin
    fend_cycle = header + 2;
  end
  if (fend_at.exists(fend_cycle)) begin
    fail("two end records in one cycle");
  end
  fend_at[fend_cycle] = end_record;

  result = '0;
  result.frame_id = frame_id;
  result.frag_disposition = frame.fragment ? frame.disposition : FRAG_NONE;
  if (frame.lookup) begin
    model_lookup(frame.key, frame.bucket_established, bucket_listening, result.hit,
                 result.way, result.bucket);
    result.hash = hash;
    result.flow_tag = model_tag(result.hit, result.way, result.bucket);
  end
  expected_result.push_back(result);

  count_l4_error += int'(frame.error[0]);
  if (frame.lookup) begin
    count_hit[result.hit]++;
  end
  good = frame.error == '0;
  status = STATUS_ERROR;
  if (result.hit == HIT_ESTABLISHED) begin
    status = model_update(result.bucket, result.way, good, frame.l4 == L4_TCP, frame.seq,
                          frame.ip_end - 16'(frame.payload_offset), frame.syn, frame.fin);
  end
  whole = (frame.frame_length > 4) ? frame.frame_length - 16'd4 : '0;
  cut = (frame.ip_end < whole) ? frame.ip_end : whole;
  stripped = (cut > 16'(frame.payload_offset)) ? cut - 16'(frame.payload_offset) : '0;
  descriptor = '0;
  descriptor[127:124] = KIND_FRAME;
  descriptor[123] = result.hit == HIT_ESTABLISHED;
  descriptor[122:121] = result.hit;
  descriptor[120:119] = frame.l3;
  descriptor[118:117] = frame.l4;
  descriptor[116] = frame.vlan;
  descriptor[115:111] = frame.error;
  descriptor[110] = frame.fragment;
  descriptor[109:108] = status;
  descriptor[107:100] = model_queue(result.hit, result.way, result.bucket);
  descriptor[99:80] = result.flow_tag;
  descriptor[79:48] = result.hash;
  descriptor[47:16] = (frame.l4 == L4_TCP) ? frame.seq : '0;
  descriptor[15:0] = (result.hit == HIT_ESTABLISHED) ? stripped : whole;
  if (!(frame.fragment && (frame.disposition == FRAG_ABSORB || frame.disposition == FRAG_DROP))) begin
    expected_descriptor.push_back('{descriptor: descriptor, last: last, timed: timed});
  end
  return last;
endfunction

// schedules a completed datagram: its facts now, its request after delay cycles
function automatic void send_datagram(input datagram_t datagram, input int delay);
  datagram_info_t info;
  lookup_req_t request;
  lookup_res_t result;
  datagram_done_t done;
  bit [1:0] status;
  bit [15:0] payload;
  bit tcp;
  bit [127:0] descriptor;
  bit [127:0] destination;
  bit [7:0] bucket_listening;
  bit [31:0] hash;

  destination = destination_for(datagram.key, datagram.bucket_established);
  bucket_listening = listening_bucket(datagram.key);
  hash = established_hash(datagram.key, destination);
  if (hash[7:0] != datagram.bucket_established) begin
    fail("established bucket not reached");
  end

  info = '0;
  info.context_index = datagram.context_index;
  info.l4 = datagram.l4;
  info.l4_csum_error = datagram.l4_csum_error;
  info.tcp_seq = datagram.seq;
  info.tcp_syn = datagram.syn;
  info.tcp_fin = datagram.fin;
  info.total_length = datagram.total_length;
  info.transport_header_length = datagram.header_length;
  info_at[cycle + 1] = info;

  request = '0;
  request.datagram = 1'b1;
  request.context_index = datagram.context_index;
  request.lookup = 1'b1;
  request.key = datagram.key;
  request.local_addr = destination;
  if (req_at.exists(cycle + 1 + longint'(delay))) begin
    fail("two requests in one cycle");
  end
  req_at[cycle + 1 + longint'(delay)] = request;

  result = '0;
  result.datagram = 1'b1;
  result.context_index = datagram.context_index;
  model_lookup(datagram.key, datagram.bucket_established, bucket_listening,
               result.hit, result.way, result.bucket);
  result.hash = hash;
  result.flow_tag = model_tag(result.hit, result.way, result.bucket);
  expected_result.push_back(result);

  count_l4_error += int'(datagram.l4_csum_error);
  count_hit[result.hit]++;
  tcp = datagram.l4 == L4_TCP;
  payload = datagram.total_length - 16'(datagram.header_length);
  status = STATUS_ERROR;
  if (result.hit == HIT_ESTABLISHED) begin
    status = model_update(result.bucket, result.way, !datagram.l4_csum_error, tcp, datagram.seq,
                          payload, datagram.syn, datagram.fin);
  end
  descriptor = '0;
  descriptor[127:124] = KIND_DATAGRAM;
  descriptor[123] = result.hit == HIT_ESTABLISHED;
  descriptor[122:121] = result.hit;
  descriptor[120:119] = L3_IPV4;
  descriptor[118:117] = datagram.l4;
  descriptor[111] = datagram.l4_csum_error;
  descriptor[109:108] = status;
  descriptor[107:100] = model_queue(result.hit, result.way, result.bucket);
  descriptor[99:80] = result.flow_tag;
  descriptor[79:48] = result.hash;
  descriptor[47:16] = tcp ? datagram.seq : '0;
  descriptor[15:0] = (result.hit == HIT_ESTABLISHED) ? payload : datagram.total_length;
  done = '0;
  done.context_index = datagram.context_index;
  done.descriptor = descriptor;
  done.strip = result.hit == HIT_ESTABLISHED;
  done.start_offset = done.strip ? 16'(datagram.header_length) : '0;
  done.length = descriptor[15:0];
  expected_done.push_back(done);
endfunction

// output checks, in the middle of each cycle; registers start random, so
// nothing is checked before the synchronized reset has been low once

bit reset_applied = 1'b0;

always @(negedge core_clk) begin
  if (!core_rst_n) begin
    reset_applied = 1'b1;
  end
  if (reset_applied && core_rst_n && res_valid) begin
    results_seen++;
    if (last_result_cycle != 0) begin
      if (int'(cycle - last_result_cycle) > result_gap_max) begin
        result_gap_max = int'(cycle - last_result_cycle);
      end
      if (int'(cycle - last_result_cycle) < result_gap_min) begin
        result_gap_min = int'(cycle - last_result_cycle);
      end
    end
    last_result_cycle = cycle;
    if (exact) begin
      if (expected_result.size() == 0) begin
        fail("result without request");
      end else begin
        lookup_res_t want;
        want = expected_result.pop_front();
        if (res !== want) begin
          fail($sformatf("result %p, expected %p", res, want));
        end
      end
    end
  end
  if (reset_applied && core_rst_n && dsc_valid) begin
    descriptors_seen++;
    if (exact) begin
      if (expected_descriptor.size() == 0) begin
        fail("descriptor without frame");
      end else begin
        expected_descriptor_t want;
        want = expected_descriptor.pop_front();
        if (dsc !== want.descriptor) begin
          fail($sformatf("descriptor %h, expected %h", dsc, want.descriptor));
        end
        if (want.timed) begin
          latency_count[int'(cycle - want.last)]++;
          if (int'(cycle - want.last) > latency_max) begin
            latency_max = int'(cycle - want.last);
          end
        end
      end
    end
  end
  if (reset_applied && core_rst_n && dgram_done_valid) begin
    dones_seen++;
    if (exact) begin
      if (expected_done.size() == 0) begin
        fail("datagram done without datagram");
      end else begin
        datagram_done_t want;
        want = expected_done.pop_front();
        if (dgram_done !== want) begin
          fail($sformatf("datagram done %p, expected %p", dgram_done, want));
        end
      end
    end
  end
end

// frame builders

function automatic flow_key_t make_key(input int flow, input bit [1:0] local_index,
                                       input bit [7:0] protocol);
  flow_key_t key;
  key.remote_addr = {96'h0000_0000_0000_0000_0000_ffff, 8'd10, 8'd1, 8'(flow >> 8), 8'(flow)};
  key.local_index = local_index;
  key.protocol = protocol;
  key.local_port = 16'd80 + 16'(flow % 7);
  key.remote_port = 16'd40000 + 16'(flow);
  return key;
endfunction

// the listening bucket follows from the key, which the test has placed there
function automatic frame_t tcp_frame(input flow_key_t key, input bit [7:0] bucket_established,
                                     input bit [7:0] bucket_listening, input bit [31:0] seq,
                                     input bit [15:0] payload);
  frame_t frame;
  if (listening_bucket(key) != bucket_listening) begin
    fail($sformatf("key in listening bucket %0d, not %0d", listening_bucket(key), bucket_listening));
  end
  frame = '{default: 0};
  frame.lookup = 1'b1;
  frame.key = key;
  frame.bucket_established = bucket_established;
  frame.l3 = L3_IPV4;
  frame.l4 = (key.protocol == 8'd17) ? L4_UDP : L4_TCP;
  frame.seq = seq;
  frame.payload_offset = (frame.l4 == L4_TCP) ? 8'd54 : 8'd42;
  frame.ip_end = 16'(frame.payload_offset) + payload;
  frame.frame_length = (frame.ip_end + 16'd4 < 16'd64) ? 16'd64 : frame.ip_end + 16'd4;
  frame.fend_delay = 4;
  frame.header_lead = int'((frame.frame_length - 1) / 32) - int'((frame.payload_offset - 1) / 32);
  return frame;
endfunction

function automatic frame_t other_frame(input int length);
  frame_t frame;
  frame = '{default: 0};
  frame.frame_length = 16'(length);
  frame.fend_delay = 3;
  frame.header_lead = (length - 1) / 32;
  return frame;
endfunction

function automatic key_word_t make_word(input flow_key_t key, input bit listening,
                                        input bit [19:0] tag);
  key_word_t word;
  word.valid = 1'b1;
  word.listening = listening;
  word.local_index = key.local_index;
  word.protocol = key.protocol;
  word.local_port = key.local_port;
  word.remote_port = listening ? 16'd0 : key.remote_port;
  word.flow_tag = tag;
  return word;
endfunction

function automatic context_word_t make_context(input bit [31:0] rcv_next, input bit [19:0] credit,
                                               input bit [7:0] queue, input bit no_seq);
  context_word_t word;
  word = '0;
  word.rcv_next = rcv_next;
  word.credit = credit;
  word.queue = queue;
  word.no_seq = no_seq;
  return word;
endfunction

// waits until every scheduled record has been driven and every output seen
task automatic drain();
  int quiet;
  quiet = 0;
  while (quiet < 40) begin
    @(negedge core_clk);
    if (hdr_at.size() + req_at.size() + fend_at.size() + frag_at.size() + info_at.size() == 0
        && (!exact || expected_result.size() + expected_descriptor.size()
                      + expected_done.size() == 0)) begin
      quiet++;
    end else begin
      quiet = 0;
    end
  end
  if (exact && (expected_result.size() != 0 || expected_descriptor.size() != 0
                || expected_done.size() != 0)) begin
    fail("outputs missing");
  end
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(negedge core_clk);
endtask
