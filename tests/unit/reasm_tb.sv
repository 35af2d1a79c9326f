`timescale 1ns/1ps

module reasm_tb;

  import palmas_pkg::*;
  import reasm_pkg::*;

  localparam int N = REASM_CONTEXTS;

  logic clk = 1'b0;
  logic rst_n;
  always #0.5 clk = ~clk;

  // device under test

  logic                hdr_valid;
  hdr_t                hdr;
  logic                fend_valid;
  fend_t               fend;
  settings_t           settings;
  logic                frag_valid;
  logic [FRAME_ID_BITS-1:0] frag_frame_id;
  logic [1:0]          frag_disposition;
  logic                absorb_valid;
  beat_t               absorb_beat;
  logic                rejoin_valid;
  rejoin_req_t         rejoin;
  logic                rejoin_ready;
  logic                dgram_info_valid;
  datagram_info_t      dgram_info;
  logic                dgram_done_valid;
  datagram_done_t      dgram_done;
  logic                reasm_dsc_valid;
  logic [127:0]        reasm_dsc;
  logic [15:0]         reasm_pay_length;
  logic [4:0]          reasm_pay_start;
  logic                reasm_dsc_ready;
  logic                reasm_line_valid;
  logic [255:0]        reasm_line;
  logic                reasm_line_last;
  logic                reasm_line_ready;
  logic [EVENTS-1:0]   events;

  reasm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .fend_valid       (fend_valid),
    .fend             (fend),
    .settings         (settings),
    .frag_valid       (frag_valid),
    .frag_frame_id    (frag_frame_id),
    .frag_disposition (frag_disposition),
    .absorb_valid     (absorb_valid),
    .absorb_beat      (absorb_beat),
    .rejoin_valid     (rejoin_valid),
    .rejoin           (rejoin),
    .rejoin_ready     (rejoin_ready),
    .dgram_info_valid (dgram_info_valid),
    .dgram_info       (dgram_info),
    .dgram_done_valid (dgram_done_valid),
    .dgram_done       (dgram_done),
    .reasm_dsc_valid  (reasm_dsc_valid),
    .reasm_dsc        (reasm_dsc),
    .reasm_pay_length (reasm_pay_length),
    .reasm_pay_start  (reasm_pay_start),
    .reasm_dsc_ready  (reasm_dsc_ready),
    .reasm_line_valid (reasm_line_valid),
    .reasm_line       (reasm_line),
    .reasm_line_last  (reasm_line_last),
    .reasm_line_ready (reasm_line_ready),
    .events           (events)
  );

  int cycle = 0;
  int errors = 0;
  int ready_percent = 80;
  string test_name;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0d: %s", cycle, text);
  endtask

  // datagrams: IP payload bytes with a transport header whose checksum is right unless asked

  class datagram;
    int id;
    bit [31:0] source;
    bit [1:0] local_index;
    bit [15:0] ident;
    bit udp;
    bit csum_ok;
    bit zero_csum;
    bit [31:0] seq;
    bit syn;
    bit fin;
    int header_length;
    bit finished;
    byte unsigned data[];
  endclass

  datagram datagrams[$];

  // bytes past a datagram's end, for pieces that run beyond it
  function automatic byte unsigned datagram_byte(input datagram d, input int offset);
    return (offset < d.data.size()) ? d.data[offset] : 8'(offset * 5 + 3);
  endfunction

  function automatic bit [31:0] local_word(input bit [1:0] index);
    return 32'h0a00_0001 + 32'(index);
  endfunction

  function automatic bit [15:0] add16(input bit [15:0] a, input bit [15:0] b);
    bit [16:0] t;
    t = {1'b0, a} + {1'b0, b};
    return t[15:0] + {15'd0, t[16]};
  endfunction

  function automatic bit [15:0] sum_bytes(input byte unsigned bytes[], input int from, input int count);
    bit [15:0] s;
    s = 16'd0;
    for (int i = 0; i < count; i += 2) begin
      bit [15:0] w;
      w = {bytes[from + i], (i + 1 < count) ? bytes[from + i + 1] : 8'd0};
      s = add16(s, w);
    end
    return s;
  endfunction

  function automatic datagram make_datagram(input int id, input bit [31:0] source, input bit [1:0] local_index,
                                            input bit [15:0] ident, input bit udp, input int length,
                                            input bit csum_ok = 1'b1, input bit zero_csum = 1'b0);
    datagram d;
    bit [15:0] s;
    int field;
    d = new;
    d.id = id;
    d.source = source;
    d.local_index = local_index;
    d.ident = ident;
    d.udp = udp;
    d.csum_ok = csum_ok;
    d.zero_csum = zero_csum;
    d.seq = 32'h1000_0000 + 32'(id * 77);
    d.syn = id % 3 == 1;
    d.fin = id % 5 == 2;
    d.header_length = udp ? 8 : 20 + 4 * (id % 3);
    d.data = new[length];
    for (int i = 0; i < length; i++) begin
      d.data[i] = 8'((id * 37 + i * 13 + (i >> 8)) & 255);
    end
    d.data[0] = 8'(16'h4000 + id >> 8);
    d.data[1] = 8'(id);
    d.data[2] = 8'h1f;
    d.data[3] = 8'(id + 3);
    if (udp) begin
      d.data[4] = 8'(length >> 8);
      d.data[5] = 8'(length);
      field = 6;
    end else begin
      d.data[4] = d.seq[31:24];
      d.data[5] = d.seq[23:16];
      d.data[6] = d.seq[15:8];
      d.data[7] = d.seq[7:0];
      d.data[12] = 8'(d.header_length / 4) << 4;
      d.data[13] = {6'd0, d.syn, d.fin} | 8'h10;
      field = 16;
    end
    d.data[field] = 8'd0;
    d.data[field + 1] = 8'd0;
    s = add16(source[31:16], source[15:0]);
    s = add16(s, local_word(local_index) >> 16);
    s = add16(s, 16'(local_word(local_index)));
    s = add16(s, udp ? 16'd17 : 16'd6);
    s = add16(s, 16'(length));
    s = add16(s, sum_bytes(d.data, 0, length));
    s = ~s;
    if (udp && s == 16'd0) begin
      s = 16'hFFFF;
    end
    if (!csum_ok) begin
      s = s ^ 16'h0100;
    end
    if (zero_csum) begin
      s = 16'd0;
    end
    d.data[field] = s[15:8];
    d.data[field + 1] = s[7:0];
    datagrams.push_back(d);
    return d;
  endfunction

  // fragments and their frames

  class fragment;
    datagram d;
    int offset;
    int length;
    bit more;
    int ihl;
    bit bad;
    int frame_id;
    int hdr_time;
    int fend_time;
    int absorb_time;
    int disposition;
    // outcome taken from the reference at the disposition, after any timeout seen by then
    bit deferred;
    hdr_t h;
    fend_t f;
    byte unsigned bytes[];
  endclass

  int next_frame_id = 0;

  function automatic fragment make_fragment(input datagram d, input int offset, input int length,
                                            input bit more, input int ihl = 5, input bit bad = 1'b0);
    fragment g;
    int l4;
    int size;
    g = new;
    g.d = d;
    g.offset = offset;
    g.length = length;
    g.more = more;
    g.ihl = ihl;
    g.bad = bad;
    g.frame_id = next_frame_id;
    next_frame_id = (next_frame_id + 1) % 16;
    l4 = 14 + 4 * ihl;
    size = l4 + length;
    if (size < 60) begin
      size = 60;
    end
    size += 4;
    g.bytes = new[size];
    for (int i = 0; i < size; i++) begin
      g.bytes[i] = 8'(i * 7 + 1);
    end
    g.bytes[12] = 8'h08;
    g.bytes[13] = 8'h00;
    g.bytes[14] = {4'd4, 4'(ihl)};
    for (int i = 0; i < length; i++) begin
      // a bad fragment carries wrong data, which must never reach the host
      g.bytes[l4 + i] = datagram_byte(d, offset + i) ^ (bad ? 8'h5a : 8'h00);
    end
    g.h = '0;
    g.h.frame_id = 4'(g.frame_id);
    g.h.l3 = L3_IPV4;
    g.h.l4 = d.udp ? L4_UDP : L4_TCP;
    g.h.fragment = 1'b1;
    g.h.local_hit = 1'b1;
    g.h.local_index = d.local_index;
    g.h.src_addr = {80'd0, 16'hFFFF, d.source};
    g.h.dst_addr = {80'd0, 16'hFFFF, local_word(d.local_index)};
    g.h.protocol = d.udp ? 8'd17 : 8'd6;
    g.h.l3_offset = 8'd14;
    g.h.l4_offset = 8'(l4);
    g.h.payload_offset = (offset == 0) ? 8'(l4 + d.header_length) : 8'(l4);
    g.h.ip_end = 16'(l4 + length);
    g.h.ip_ident = d.ident;
    g.h.frag_offset = 13'(offset / 8);
    g.h.frag_more = more;
    g.f = '0;
    g.f.frame_id = 4'(g.frame_id);
    g.f.frame_length = 16'(size);
    g.f.fcs_error = bad;
    g.f.l4_partial_sum = sum_bytes(g.bytes, l4, length);
    return g;
  endfunction

  // reference of the reassembly rules

  bit          m_open[N];
  int          m_dgram[N];
  bit [50:0]   m_key[N];
  int          m_count[N];
  int          m_first[N][4];
  int          m_last[N][4];
  bit          m_last_seen[N];
  int          m_total[N];
  bit [15:0]   m_pages[N];
  bit [50:0]   m_bypass[4];
  bit          m_bypass_valid[4];
  int          m_bypass_next;
  int          m_events[EVENTS];
  int          seen_events[EVENTS];

  class delivery;
    bit [127:0] descriptor;
    bit kind1;
    datagram d;
    int start;
    int length;
  endclass

  delivery expected[$];
  delivery info_expect[$];

  function automatic bit [50:0] key_of(input datagram d);
    return {d.source, d.local_index, d.ident, d.udp};
  endfunction

  function automatic int free_pages();
    int used;
    used = 0;
    for (int c = 0; c < N; c++) begin
      if (m_open[c]) begin
        used += $countones(m_pages[c]);
      end
    end
    return 16 - used;
  endfunction

  function automatic bit [15:0] span(input int first, input int last);
    bit [15:0] s;
    s = '0;
    for (int p = first / 128; p <= last / 128 && p < 16; p++) begin
      s[p] = 1'b1;
    end
    return s;
  endfunction

  function automatic void reset_model();
    for (int c = 0; c < N; c++) begin
      m_open[c] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      m_bypass_valid[i] = 1'b0;
    end
    m_bypass_next = 0;
    expected.delete();
    info_expect.delete();
  endfunction

  // the datagram's bytes go out read-out range by read-out range, lowest first
  function automatic void model_abort(input int c, input int reason);
    datagram d;
    d = datagrams[m_dgram[c]];
    while (m_count[c] > 0) begin
      int low;
      delivery e;
      int offset;
      int length;
      bit last;
      low = 0;
      for (int r = 1; r < m_count[c]; r++) begin
        if (m_first[c][r] < m_first[c][low]) begin
          low = r;
        end
      end
      offset = m_first[c][low] * 8;
      last = m_last_seen[c] && m_last[c][low] == (m_total[c] - 1) / 8;
      if (last) begin
        length = m_total[c] - offset;
      end else begin
        length = (m_last[c][low] - m_first[c][low] + 1) * 8;
      end
      e = new;
      e.kind1 = 1'b0;
      e.d = d;
      e.start = offset;
      e.length = length;
      e.descriptor = {KIND_RANGE, 3'(reason), d.udp ? 8'd17 : 8'd6, d.local_index, d.ident, d.source,
                      16'(offset), last, 30'd0, 16'(length)};
      expected.push_back(e);
      m_first[c][low] = m_first[c][m_count[c] - 1];
      m_last[c][low] = m_last[c][m_count[c] - 1];
      m_count[c]--;
    end
    m_bypass[m_bypass_next] = m_key[c];
    m_bypass_valid[m_bypass_next] = 1'b1;
    m_bypass_next = (m_bypass_next + 1) % 4;
    m_open[c] = 1'b0;
    d.finished = 1'b1;
    m_events[EVENT_CONTEXT_ABORTED]++;
  endfunction

  function automatic void model_complete(input int c);
    delivery e;
    datagram d;
    d = datagrams[m_dgram[c]];
    e = new;
    e.kind1 = 1'b1;
    e.d = d;
    expected.push_back(e);
    info_expect.push_back(e);
    m_open[c] = 1'b0;
    d.finished = 1'b1;
    m_events[EVENT_DATAGRAM_DONE]++;
  endfunction

  function automatic void model_merge(input int c, input int first, input int last);
    int merged_first;
    int merged_last;
    merged_first = first;
    merged_last = last;
    for (int r = m_count[c] - 1; r >= 0; r--) begin
      if (m_last[c][r] + 1 == first || m_first[c][r] == last + 1) begin
        if (m_first[c][r] < merged_first) merged_first = m_first[c][r];
        if (m_last[c][r] > merged_last) merged_last = m_last[c][r];
        m_first[c][r] = m_first[c][m_count[c] - 1];
        m_last[c][r] = m_last[c][m_count[c] - 1];
        m_count[c]--;
      end
    end
    m_first[c][m_count[c]] = merged_first;
    m_last[c][m_count[c]] = merged_last;
    m_count[c]++;
  endfunction

  function automatic int model_fragment(input fragment g);
    datagram d;
    bit [50:0] key;
    int first;
    int last;
    int last_sat;
    int end_byte;
    int c;
    int reason;
    int need;
    bit adjacent;
    bit opened;
    d = g.d;
    key = key_of(d);
    if (!settings.reasm_enable) return FRAG_WHOLE;
    for (int i = 0; i < 4; i++) begin
      if (m_bypass_valid[i] && m_bypass[i] == key) return FRAG_WHOLE;
    end
    end_byte = g.offset + g.length;
    if (g.length == 0 || (g.more && g.length % 8 != 0) || end_byte > 65535
        || (g.offset == 0 && g.length < d.header_length)) begin
      return FRAG_WHOLE;
    end
    first = g.offset / 8;
    last = (end_byte - 1) / 8;
    last_sat = (last > 2047) ? 2047 : last;
    c = -1;
    for (int k = 0; k < N; k++) begin
      if (m_open[k] && m_key[k] == key) c = k;
    end
    if (c >= 0) begin
      need = $countones(span(first, last) & ~m_pages[c]);
      for (int r = 0; r < m_count[c]; r++) begin
        if (first >= m_first[c][r] && last <= m_last[c][r]) begin
          m_events[EVENT_FRAG_DUPLICATE]++;
          return FRAG_DROP;
        end
      end
      reason = 0;
      adjacent = 1'b0;
      for (int r = 0; r < m_count[c]; r++) begin
        if (first < 2048 && first <= m_last[c][r] && last_sat >= m_first[c][r]) reason = 1;
        if (m_last[c][r] + 1 == first || m_first[c][r] == last + 1) adjacent = 1'b1;
      end
      if (reason == 0 && !g.more && m_last_seen[c]) reason = 2;
      if (reason == 0 && g.more && m_last_seen[c] && end_byte > m_total[c]) reason = 2;
      if (reason == 0 && !g.more) begin
        for (int r = 0; r < m_count[c]; r++) begin
          if (m_first[c][r] > last) reason = 2;
        end
      end
      if (reason == 0 && m_count[c] == 4 && !adjacent) reason = 3;
      if (reason == 0 && last > 2047) reason = 4;
      if (reason == 0 && need > free_pages()) reason = 4;
      if (reason != 0) begin
        model_abort(c, reason);
        return FRAG_WHOLE;
      end
      opened = 1'b0;
    end else begin
      for (int k = N - 1; k >= 0; k--) begin
        if (!m_open[k]) c = k;
      end
      if (c < 0 || last > 2047 || $countones(span(first, last)) > free_pages()) begin
        return FRAG_WHOLE;
      end
      m_open[c] = 1'b1;
      m_dgram[c] = datagrams.size();
      for (int i = 0; i < datagrams.size(); i++) begin
        if (datagrams[i] == d) m_dgram[c] = i;
      end
      m_key[c] = key;
      m_count[c] = 0;
      m_last_seen[c] = 1'b0;
      m_pages[c] = '0;
      opened = 1'b1;
    end
    m_events[EVENT_FRAG_ABSORBED]++;
    if (g.bad) begin
      m_events[EVENT_FRAG_BAD]++;
      // the context and pages taken at header time are given back
      if (opened) begin
        m_open[c] = 1'b0;
      end
      return FRAG_ABSORB;
    end
    m_pages[c] |= span(first, last);
    model_merge(c, first, last);
    if (!g.more) begin
      m_last_seen[c] = 1'b1;
      m_total[c] = end_byte;
    end
    if (m_last_seen[c] && m_count[c] == 1 && m_first[c][0] == 0 && m_last[c][0] == (m_total[c] - 1) / 8) begin
      model_complete(c);
    end
    return FRAG_ABSORB;
  endfunction

  // a batch of fragments on the MAC's schedule: header record, verdict, then beats at the chain's exit

  fragment batch[$];
  fragment pending_result[$];
  fragment absorb_queue[$];
  int mac_time;

  task automatic queue_fragment(input fragment g, input int gap = 4, input int header_beat = 1);
    int beats;
    beats = (g.bytes.size() + 31) / 32;
    if (mac_time < cycle + 2) begin
      mac_time = cycle + 2;
    end
    g.hdr_time = mac_time + header_beat + 2;
    g.fend_time = mac_time + beats + 3;
    if (g.fend_time < g.hdr_time) g.fend_time = g.hdr_time;
    g.absorb_time = mac_time + 12 + $urandom_range(0, 3);
    if (!g.deferred) begin
      g.disposition = model_fragment(g);
    end
    batch.push_back(g);
    mac_time += (beats > gap) ? beats : gap;
  endtask

  // header records and verdicts in order, one a cycle at most
  always @(negedge clk) begin
    hdr_valid <= 1'b0;
    fend_valid <= 1'b0;
    foreach (batch[i]) begin
      if (batch[i].hdr_time == cycle) begin
        hdr_valid <= 1'b1;
        hdr <= batch[i].h;
        pending_result.push_back(batch[i]);
      end
      if (batch[i].fend_time == cycle) begin
        fend_valid <= 1'b1;
        fend <= batch[i].f;
      end
    end
    while (batch.size() > 0 && batch[0].hdr_time < cycle && batch[0].fend_time < cycle) begin
      void'(batch.pop_front());
    end
  end

  // dispositions, exactly three cycles after the header record
  bit follow_timeouts = 1'b0;

  always @(posedge clk) begin
    // a timeout seen by now acted before the fragment's check, so the reference takes it first
    if (rst_n && follow_timeouts && events[EVENT_CONTEXT_ABORTED]) begin
      int open_context;
      open_context = -1;
      for (int c = 0; c < N; c++) begin
        if (m_open[c]) open_context = c;
      end
      if (open_context < 0) begin
        fail("timeout of a context that the reference has closed");
      end else begin
        model_abort(open_context, REASON_TIMEOUT);
      end
    end
    if (rst_n && frag_valid) begin
      if (pending_result.size() == 0) begin
        fail("disposition without a fragment");
      end else begin
        fragment g;
        g = pending_result.pop_front();
        if (g.deferred) begin
          g.disposition = model_fragment(g);
        end
        if (frag_frame_id != 4'(g.frame_id) || frag_disposition != 2'(g.disposition)) begin
          fail($sformatf("fragment %0d of datagram %0d at %0d: disposition %0d frame %0d, expected %0d frame %0d",
                         g.offset, g.d.id, g.hdr_time, frag_disposition, frag_frame_id, g.disposition, g.frame_id));
        end
        if (cycle != g.hdr_time + 3) begin
          fail($sformatf("disposition %0d cycles after the header record", cycle - g.hdr_time));
        end
        if (g.disposition == FRAG_ABSORB) begin
          absorb_queue.push_back(g);
        end
      end
    end
  end

  // beats of absorbed frames, with gaps where the chain stalls
  int gap_percent = 0;

  initial begin
    absorb_valid = 1'b0;
    absorb_beat = '0;
    forever begin
      @(negedge clk);
      absorb_valid <= 1'b0;
      if (absorb_queue.size() > 0 && absorb_queue[0].absorb_time <= cycle && rst_n) begin
        fragment g;
        int beats;
        int k;
        g = absorb_queue.pop_front();
        beats = (g.bytes.size() + 31) / 32;
        k = 0;
        while (k < beats) begin
          if (k > 0 && $urandom_range(0, 99) < gap_percent) begin
            absorb_valid <= 1'b0;
          end else begin
            absorb_valid <= 1'b1;
            absorb_beat.frame_id <= 4'(g.frame_id);
            absorb_beat.first <= k == 0;
            absorb_beat.last <= k == beats - 1;
            absorb_beat.user <= 1'b0;
            for (int b = 0; b < 32; b++) begin
              absorb_beat.data[8*b +: 8] <= (32 * k + b < g.bytes.size()) ? g.bytes[32 * k + b] : 8'h00;
              absorb_beat.keep[b] <= 32 * k + b < g.bytes.size();
            end
            k++;
          end
          @(negedge clk);
          absorb_valid <= 1'b0;
          if (!rst_n) break;
        end
      end
    end
  end

  // lookup and context engine: rejoin taken when ready, the datagram's result a few cycles later

  class completion;
    datagram_info_t info;
    int due;
  endclass

  completion done_queue[$];

  always @(negedge clk) begin
    rejoin_ready <= $urandom_range(0, 99) < 70;
    dgram_done_valid <= 1'b0;
    if (done_queue.size() > 0 && done_queue[0].due <= cycle) begin
      completion k;
      bit strip;
      int start;
      k = done_queue.pop_front();
      strip = k.info.tcp_seq[0] || k.info.l4 == L4_UDP;
      start = strip ? int'(k.info.transport_header_length) : 0;
      dgram_done_valid <= 1'b1;
      dgram_done.context_index <= k.info.context_index;
      dgram_done.strip <= strip;
      dgram_done.start_offset <= 16'(start);
      dgram_done.length <= k.info.total_length - 16'(start);
      dgram_done.descriptor <= {KIND_DATAGRAM, strip, 2'd1, L3_IPV4, k.info.l4, 6'd0, k.info.l4_csum_error,
                                30'd0, k.info.total_length, 16'(start), k.info.tcp_seq, 16'(k.info.total_length - 16'(start))};
    end
  end

  always @(posedge clk) begin
    if (rst_n && dgram_info_valid) begin
      completion k;
      datagram d;
      bit csum_error;
      if (!rejoin_valid || !rejoin_ready) begin
        fail("datagram facts without the rejoin handshake");
      end
      k = new;
      k.info = dgram_info;
      k.due = cycle + $urandom_range(2, 9);
      done_queue.push_back(k);
      if (info_expect.size() == 0) begin
        fail("rejoin without a completed datagram");
      end else begin
        d = info_expect.pop_front().d;
        csum_error = !d.csum_ok && !(d.udp && d.zero_csum);
        if (dgram_info.l4 != (d.udp ? L4_UDP : L4_TCP) || dgram_info.l4_csum_error != csum_error
            || dgram_info.total_length != 16'(d.data.size())
            || dgram_info.transport_header_length != 8'(d.header_length)
            || dgram_info.tcp_seq != (d.udp ? 32'd0 : d.seq)
            || dgram_info.tcp_syn != (!d.udp && d.syn) || dgram_info.tcp_fin != (!d.udp && d.fin)) begin
          fail($sformatf("datagram %0d facts: l4 %0d csum %0d total %0d header %0d seq %h syn %0d fin %0d",
                         d.id, dgram_info.l4, dgram_info.l4_csum_error, dgram_info.total_length,
                         dgram_info.transport_header_length, dgram_info.tcp_seq, dgram_info.tcp_syn,
                         dgram_info.tcp_fin));
        end
        if (rejoin.src_addr != d.source || rejoin.local_index != d.local_index
            || rejoin.protocol != (d.udp ? 8'd17 : 8'd6)
            || rejoin.src_port != {d.data[0], d.data[1]} || rejoin.dst_port != {d.data[2], d.data[3]}
            || rejoin.context_index != dgram_info.context_index) begin
          fail($sformatf("datagram %0d rejoin request", d.id));
        end
      end
    end
  end

  // egress: descriptors and lines with random backpressure

  int delivered;
  bit in_payload;
  delivery current;
  byte unsigned received[$];
  int pay_length;
  int pay_start;
  int last_delivery_cycle;

  always @(negedge clk) begin
    reasm_dsc_ready <= $urandom_range(0, 99) < ready_percent;
    reasm_line_ready <= $urandom_range(0, 99) < ready_percent;
  end

  task automatic check_payload();
    int s;
    for (int i = 0; i < pay_length; i++) begin
      byte unsigned want;
      want = datagram_byte(current.d, current.start + i);
      if (received[pay_start + i] != want) begin
        fail($sformatf("delivery %0d of datagram %0d: byte %0d is %h, expected %h", delivered,
                       current.d.id, current.start + i, received[pay_start + i], want));
        break;
      end
    end
    s = (pay_start + pay_length + 31) / 32 * 32;
    if (received.size() != s) begin
      fail($sformatf("delivery %0d: %0d line bytes for %0d payload bytes from %0d", delivered,
                     received.size(), pay_length, pay_start));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && reasm_dsc_valid && reasm_dsc_ready) begin
      if (in_payload) begin
        fail("descriptor before the previous payload ended");
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected delivery %h", reasm_dsc));
        current = null;
      end else begin
        current = expected.pop_front();
        if (current.kind1) begin
          // kind 1 takes its descriptor and its payload bounds from the context engine
          if (reasm_dsc[127:124] != KIND_DATAGRAM || reasm_dsc[79:64] != 16'(current.d.data.size())) begin
            fail($sformatf("delivery %0d: descriptor %h for datagram %0d", delivered, reasm_dsc, current.d.id));
          end
          current.start = int'(reasm_dsc[63:48]);
          current.length = int'(reasm_dsc[15:0]);
        end else if (reasm_dsc != current.descriptor) begin
          fail($sformatf("delivery %0d: descriptor %h, expected %h", delivered, reasm_dsc, current.descriptor));
        end
        if (int'(reasm_pay_length) != current.length || int'(reasm_pay_start) != current.start % 32) begin
          fail($sformatf("delivery %0d: length %0d start %0d, expected %0d %0d", delivered, reasm_pay_length,
                         reasm_pay_start, current.length, current.start % 32));
        end
      end
      pay_length = int'(reasm_pay_length);
      pay_start = int'(reasm_pay_start);
      received.delete();
      in_payload = reasm_pay_length != 16'd0;
      if (!in_payload) begin
        delivered++;
      end
      last_delivery_cycle = cycle;
    end
    if (rst_n && reasm_line_valid && reasm_line_ready) begin
      if (!in_payload) begin
        fail("line outside a payload");
      end
      for (int b = 0; b < 32; b++) begin
        received.push_back(reasm_line[8*b +: 8]);
      end
      if (reasm_line_last) begin
        if (current != null) begin
          check_payload();
        end
        in_payload = 1'b0;
        delivered++;
      end
      last_delivery_cycle = cycle;
    end
  end

  // control outputs are never unknown once the reset has acted
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? reset_cycles : reset_cycles + 1;
    if (rst_n && reset_cycles > 0 && $isunknown({frag_valid, rejoin_valid, dgram_info_valid, reasm_dsc_valid,
                                                 reasm_line_valid, events})) begin
      fail("unknown control output");
    end
  end

  // events
  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < EVENTS; e++) begin
        if (events[e]) seen_events[e]++;
      end
    end
  end

  // sequencing helpers

  int tick_origin;

  // the unit's 256-cycle tick, counted from the end of its reset
  function automatic int next_tick(input int after);
    return tick_origin + (after - tick_origin + 256) / 256 * 256;
  endfunction

  task automatic start_test(input string name);
    test_name = name;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_model();
    batch.delete();
    pending_result.delete();
    absorb_queue.delete();
    done_queue.delete();
    info_expect.delete();
    in_payload = 1'b0;
    delivered = 0;
    for (int e = 0; e < EVENTS; e++) begin
      m_events[e] = 0;
      seen_events[e] = 0;
    end
    rst_n = 1'b1;
    tick_origin = cycle;
    mac_time = cycle + 2;
    repeat (2) @(negedge clk);
  endtask

  task automatic drain(input int limit = 20000);
    int start;
    start = cycle;
    while ((batch.size() > 0 || pending_result.size() > 0 || absorb_queue.size() > 0 || expected.size() > 0
            || in_payload || done_queue.size() > 0 || cycle < mac_time + 20) && cycle - start < limit) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (expected.size() > 0) begin
      fail($sformatf("%0d deliveries missing, next of datagram %0d", expected.size(), expected[0].d.id));
    end
  endtask

  task automatic end_test();
    drain();
    foreach (m_events[e]) begin
      if (m_events[e] != seen_events[e]) begin
        fail($sformatf("event %0d counted %0d times, expected %0d", e, seen_events[e], m_events[e]));
      end
    end
    $display("%s: %0d deliveries, %0d absorbed, %0d duplicates, %0d bad, %0d done, %0d aborted", test_name, delivered,
             seen_events[EVENT_FRAG_ABSORBED], seen_events[EVENT_FRAG_DUPLICATE], seen_events[EVENT_FRAG_BAD],
             seen_events[EVENT_DATAGRAM_DONE], seen_events[EVENT_CONTEXT_ABORTED]);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end
  endtask

  // send a datagram in fragments of a given size, in order or in the order given
  task automatic send_pieces(input datagram d, input int size, input int index, input int ihl, input int gap);
    int offset;
    int length;
    offset = index * size;
    length = (offset + size > d.data.size()) ? d.data.size() - offset : size;
    queue_fragment(make_fragment(d, offset, length, offset + length < d.data.size(), ihl), gap);
  endtask

  task automatic send_datagram(input datagram d, input int size, input int ihl = 5, input int gap = 4);
    for (int i = 0; i < (d.data.size() + size - 1) / size; i++) begin
      send_pieces(d, size, i, ihl, gap);
    end
  endtask

  task automatic send_order(input datagram d, input int size, input int order[$], input int ihl = 5);
    foreach (order[i]) begin
      send_pieces(d, size, order[i], ihl, 4);
    end
  endtask

  // tests

  task automatic test_in_order();
    datagram a;
    datagram b;
    datagram c;
    start_test("in_order");
    a = make_datagram(1, 32'hc0a8_0101, 2'd0, 16'h1111, 1'b0, 3000);
    b = make_datagram(2, 32'hc0a8_0102, 2'd1, 16'h2222, 1'b1, 1000);
    c = make_datagram(3, 32'hc0a8_0103, 2'd2, 16'h3333, 1'b0, 777, 1'b0);
    send_datagram(a, 1480);
    send_datagram(b, 200, 7);
    send_datagram(c, 96, 15, 2);
    end_test();
  endtask

  task automatic test_out_of_order();
    datagram a;
    datagram b;
    start_test("out_of_order");
    a = make_datagram(4, 32'hc0a8_0201, 2'd0, 16'h0404, 1'b0, 4000);
    b = make_datagram(5, 32'hc0a8_0202, 2'd3, 16'h0505, 1'b1, 1703, 1'b1, 1'b1);
    send_order(a, 1000, '{3, 1, 0, 2}, 6);
    send_order(b, 400, '{4, 2, 0, 3, 1}, 9);
    end_test();
  endtask

  task automatic test_duplicates();
    datagram a;
    start_test("duplicates");
    a = make_datagram(6, 32'hc0a8_0301, 2'd0, 16'h0606, 1'b0, 3000);
    send_order(a, 1000, '{0, 0, 2, 1});
    drain();
    end_test();
  endtask

  task automatic test_overlap();
    datagram a;
    start_test("overlap");
    a = make_datagram(7, 32'hc0a8_0401, 2'd1, 16'h0707, 1'b1, 3000);
    queue_fragment(make_fragment(a, 0, 1480, 1'b1));
    queue_fragment(make_fragment(a, 2000, 504, 1'b1, 8));
    queue_fragment(make_fragment(a, 1000, 1480, 1'b1));
    queue_fragment(make_fragment(a, 2960, 40, 1'b0));
    end_test();
  endtask

  task automatic test_same_ident();
    datagram x;
    datagram y;
    start_test("same_ident");
    x = make_datagram(8, 32'hc0a8_0501, 2'd0, 16'h0808, 1'b0, 2000);
    y = make_datagram(9, 32'hc0a8_0501, 2'd1, 16'h0808, 1'b0, 2000);
    queue_fragment(make_fragment(x, 0, 1000, 1'b1));
    queue_fragment(make_fragment(y, 1000, 1000, 1'b0));
    queue_fragment(make_fragment(x, 1000, 1000, 1'b0));
    queue_fragment(make_fragment(y, 0, 1000, 1'b1));
    end_test();
  endtask

  task automatic test_contexts_busy();
    datagram d[$];
    start_test("contexts_busy");
    for (int i = 0; i <= N; i++) begin
      d.push_back(make_datagram(20 + i, 32'hc0a8_0600 + i, 2'(i), 16'(i), i % 2 == 1, 600));
      queue_fragment(make_fragment(d[i], 0, 304, 1'b1));
    end
    drain();
    for (int i = 0; i < N; i++) begin
      queue_fragment(make_fragment(d[i], 304, 296, 1'b0));
    end
    drain();
    queue_fragment(make_fragment(d[N], 304, 296, 1'b0));
    queue_fragment(make_fragment(d[N], 0, 304, 1'b1));
    end_test();
  endtask

  task automatic test_no_page();
    datagram a;
    datagram b;
    datagram c;
    start_test("no_page");
    a = make_datagram(40, 32'hc0a8_0701, 2'd0, 16'h4040, 1'b0, 9000);
    b = make_datagram(41, 32'hc0a8_0702, 2'd0, 16'h4141, 1'b1, 9000);
    c = make_datagram(42, 32'hc0a8_0703, 2'd0, 16'h4242, 1'b0, 100);
    queue_fragment(make_fragment(a, 0, 8000, 1'b1));
    queue_fragment(make_fragment(b, 0, 8000, 1'b1));
    queue_fragment(make_fragment(c, 0, 64, 1'b1));
    queue_fragment(make_fragment(b, 8000, 152, 1'b1));
    queue_fragment(make_fragment(a, 8000, 1000, 1'b0));
    drain();
    queue_fragment(make_fragment(c, 64, 36, 1'b0));
    queue_fragment(make_fragment(c, 0, 64, 1'b1));
    end_test();
  endtask

  task automatic test_timeout();
    datagram a;
    datagram b;
    int opened;
    start_test("timeout");
    settings.reasm_timeout = 16'd3;
    a = make_datagram(50, 32'hc0a8_0801, 2'd0, 16'h5050, 1'b1, 2000);
    b = make_datagram(51, 32'hc0a8_0802, 2'd1, 16'h5151, 1'b0, 1000);
    queue_fragment(make_fragment(a, 1000, 1000, 1'b0));
    queue_fragment(make_fragment(a, 0, 400, 1'b1));
    opened = batch[0].hdr_time;
    send_datagram(b, 496);
    repeat (200) @(negedge clk);
    // the reference has no clock: the context times out now
    for (int c = 0; c < N; c++) begin
      if (m_open[c] && m_key[c] == key_of(a)) model_abort(c, REASON_TIMEOUT);
    end
    drain();
    if (last_delivery_cycle - opened < 2 * 256 || last_delivery_cycle - opened > 3 * 256 + 200) begin
      fail($sformatf("timeout read-out %0d cycles after the first fragment", last_delivery_cycle - opened));
    end
    queue_fragment(make_fragment(a, 400, 600, 1'b1));
    settings.reasm_timeout = 16'd0;
    end_test();
  endtask

  task automatic test_verdict_timeout();
    int phase;
    int in_window;
    start_test("verdict_timeout");
    settings.reasm_timeout = 16'd1;
    follow_timeouts = 1'b1;
    phase = $urandom_range(0, 63);
    in_window = 0;
    for (int spacing = 0; spacing < 300; spacing++) begin
      datagram a;
      fragment first;
      fragment last;
      int expiry;
      a = make_datagram(300 + 3 * spacing, 32'hc0a8_0f01, 2'd0, 16'h5200 + 16'(spacing), 1'b0, 1520);
      first = make_fragment(a, 0, 800, 1'b1);
      last = make_fragment(a, 800, 720, 1'b0);
      last.deferred = 1'b1;

      // the context opens just after a tick and ages out at the next one
      mac_time = next_tick(cycle + 4) + phase;
      expiry = next_tick(mac_time);
      queue_fragment(first, (first.bytes.size() + 31) / 32 + spacing);
      queue_fragment(last);
      if (expiry >= last.hdr_time && expiry <= last.fend_time) begin
        in_window++;
      end
      drain();
    end
    follow_timeouts = 1'b0;
    settings.reasm_timeout = 16'd0;
    $display("verdict_timeout: %0d of 300 spacings put the tick between the last fragment's check and verdict",
             in_window);
    if (in_window == 0) begin
      fail("no spacing put the tick between the last fragment's check and verdict");
    end
    end_test();
  endtask

  task automatic test_bypass();
    datagram a;
    datagram o[$];
    start_test("bypass");
    a = make_datagram(60, 32'hc0a8_0901, 2'd0, 16'h6060, 1'b0, 1600);
    queue_fragment(make_fragment(a, 0, 800, 1'b1));
    queue_fragment(make_fragment(a, 400, 800, 1'b1));
    queue_fragment(make_fragment(a, 800, 800, 1'b0));
    drain();
    // four more aborts push the datagram out of the list
    for (int i = 0; i < 4; i++) begin
      o.push_back(make_datagram(61 + i, 32'hc0a8_0910 + i, 2'd1, 16'h6100 + 16'(i), 1'b1, 800));
      queue_fragment(make_fragment(o[i], 0, 400, 1'b1));
      queue_fragment(make_fragment(o[i], 200, 400, 1'b1));
      queue_fragment(make_fragment(o[i], 400, 400, 1'b0));
    end
    drain();
    send_datagram(a, 800);
    end_test();
  endtask

  task automatic test_large();
    datagram a;
    start_test("large");
    a = make_datagram(70, 32'hc0a8_0a01, 2'd2, 16'h7070, 1'b1, 32000);
    send_datagram(a, 1480);
    drain(60000);
    end_test();
  endtask

  task automatic test_full_buffer();
    datagram a;
    datagram b;
    datagram c;
    datagram y;
    start_test("full_buffer");
    // every page in use, with a first fragment that needs two pages while one is free
    for (int round = 0; round < 2; round++) begin
      a = make_datagram(71 + 3 * round, 32'hc0a8_0a11, 2'd1, 16'h7200 + 16'(round), 1'b1, 16384 - 8 * round);
      y = make_datagram(72 + 3 * round, 32'hc0a8_0a12, 2'd2, 16'h7300 + 16'(round), 1'b1, 3000);
      for (int i = 0; i < 15; i++) begin
        send_pieces(a, 1024, i, 5, 4);
      end
      queue_fragment(make_fragment(y, 0, 1480, 1'b1));
      send_pieces(a, 1024, 15, 5, 4);
      drain(60000);
      // the next datagram lands in pages that the full one held
      c = make_datagram(73 + 3 * round, 32'hc0a8_0a13, 2'd3, 16'h7400 + 16'(round), 1'b0, 2048);
      send_datagram(c, 1024);
      drain();
    end
    b = make_datagram(77, 32'hc0a8_0a14, 2'd0, 16'h7800, 1'b1, 15360);
    send_datagram(b, 1024);
    end_test();
  endtask

  task automatic test_buffer_range();
    datagram a;
    datagram b;
    start_test("buffer_range");
    // a range of all 2,048 units, read out when a fragment ends past 16 KB
    a = make_datagram(78, 32'hc0a8_0a21, 2'd1, 16'h7900, 1'b1, 17408);
    for (int i = 0; i < 17; i++) begin
      send_pieces(a, 1024, i, 5, 4);
    end
    drain(60000);
    b = make_datagram(79, 32'hc0a8_0a22, 2'd2, 16'h8000, 1'b0, 2048);
    send_datagram(b, 1024);
    end_test();
  endtask

  task automatic test_reset();
    datagram a;
    start_test("reset");
    a = make_datagram(80, 32'hc0a8_0b01, 2'd0, 16'h8080, 1'b0, 3000);
    queue_fragment(make_fragment(a, 0, 1000, 1'b1));
    queue_fragment(make_fragment(a, 2000, 1000, 1'b0));
    drain();
    // the half-built context must not survive
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_model();
    rst_n = 1'b1;
    mac_time = cycle + 2;
    repeat (2) @(negedge clk);
    queue_fragment(make_fragment(a, 1000, 1000, 1'b1));
    drain();
    send_datagram(a, 1000);
    end_test();
  endtask

  task automatic test_bad();
    datagram a;
    datagram b;
    start_test("bad");
    a = make_datagram(90, 32'hc0a8_0c01, 2'd0, 16'h9090, 1'b0, 3000);
    b = make_datagram(91, 32'hc0a8_0c02, 2'd1, 16'h9191, 1'b1, 2000);
    queue_fragment(make_fragment(a, 0, 1000, 1'b1));
    queue_fragment(make_fragment(a, 1000, 1000, 1'b1, 5, 1'b1));
    queue_fragment(make_fragment(a, 2000, 1000, 1'b0, 5, 1'b1));
    queue_fragment(make_fragment(a, 1000, 1000, 1'b1));
    queue_fragment(make_fragment(a, 2000, 1000, 1'b0));
    // a bad first fragment of a new datagram leaves no context behind
    queue_fragment(make_fragment(b, 1000, 1000, 1'b0, 5, 1'b1));
    drain();
    queue_fragment(make_fragment(b, 0, 1000, 1'b1));
    queue_fragment(make_fragment(b, 1000, 1000, 1'b0));
    end_test();
  endtask

  task automatic test_bad_pages();
    datagram a;
    datagram b;
    datagram c;
    start_test("bad_pages");
    a = make_datagram(95, 32'hc0a8_0e01, 2'd0, 16'h9595, 1'b0, 9000);
    b = make_datagram(96, 32'hc0a8_0e02, 2'd1, 16'h9696, 1'b1, 9000);
    c = make_datagram(97, 32'hc0a8_0e03, 2'd2, 16'h9797, 1'b1, 200);
    queue_fragment(make_fragment(a, 0, 8000, 1'b1));
    queue_fragment(make_fragment(b, 0, 7168, 1'b1));
    // the last free page goes to a bad fragment, which gives it back
    queue_fragment(make_fragment(b, 7168, 1024, 1'b1, 5, 1'b1));
    drain();
    queue_fragment(make_fragment(c, 0, 96, 1'b1));
    queue_fragment(make_fragment(c, 96, 104, 1'b0));
    drain();
    queue_fragment(make_fragment(b, 7168, 1024, 1'b1));
    end_test();
  endtask

  task automatic test_close();
    datagram a;
    datagram b;
    datagram c;
    start_test("close");
    // frames four cycles apart whose header records come two cycles apart, as after long headers
    a = make_datagram(100, 32'hc0a8_0d01, 2'd0, 16'ha0a0, 1'b1, 96);
    b = make_datagram(101, 32'hc0a8_0d02, 2'd1, 16'ha1a1, 1'b1, 120);
    for (int i = 0; i < 12; i++) begin
      queue_fragment(make_fragment(a, 8 * i, 8, i < 11), 4, (i % 2 == 0) ? 2 : 0);
    end
    for (int i = 0; i < 5; i++) begin
      queue_fragment(make_fragment(b, 24 * i, 24, i < 4, 5 + i), 4, (i % 2 == 0) ? 2 : 0);
    end
    for (int i = 0; i < 5; i++) begin
      queue_fragment(make_fragment(a, 0, 8, 1'b1), 4, (i % 2 == 0) ? 2 : 0);
      queue_fragment(make_fragment(b, 0, 24, 1'b1), 4, (i % 2 == 0) ? 2 : 0);
    end
    drain();
    // an abort and a fragment of the same datagram two cycles later
    c = make_datagram(102, 32'hc0a8_0d03, 2'd2, 16'ha2a2, 1'b1, 64);
    queue_fragment(make_fragment(c, 0, 16, 1'b1), 4, 2);
    queue_fragment(make_fragment(c, 8, 16, 1'b1), 4, 2);
    queue_fragment(make_fragment(c, 24, 8, 1'b1), 4, 0);
    queue_fragment(make_fragment(c, 32, 32, 1'b0), 4, 2);
    end_test();
  endtask

  task automatic test_random(input int rounds);
    start_test("random");
    gap_percent = 20;
    ready_percent = 60;
    for (int r = 0; r < rounds; r++) begin
      fragment plan[$];
      for (int i = 0; i < 1 + $urandom_range(0, 3); i++) begin
        datagram x;
        int offset;
        x = make_datagram(200 + r * 4 + i, 32'hac10_0000 + 32'($urandom_range(0, 3)), 2'($urandom_range(0, 3)),
                          16'(r * 4 + i), $urandom_range(0, 1), 64 + $urandom_range(0, 3000),
                          $urandom_range(0, 3) != 0, 1'b0);
        offset = 0;
        while (offset < x.data.size()) begin
          int length;
          length = 8 * $urandom_range(4, 190);
          if (offset + length >= x.data.size()) length = x.data.size() - offset;
          plan.push_back(make_fragment(x, offset, length, offset + length < x.data.size(), $urandom_range(5, 15)));
          offset += length;
        end
      end
      plan.shuffle();
      // every datagram completes or aborts within its round
      foreach (plan[i]) begin
        fragment g;
        int pick;
        g = plan[i];
        if (g.d.finished) continue;
        pick = $urandom_range(0, 99);
        if (pick < 8) begin
          // a bad copy first, with its verdict in before the next fragment's check
          queue_fragment(make_fragment(g.d, g.offset, g.length, g.more, g.ihl, 1'b1),
                         (g.bytes.size() + 31) / 32 + 6);
        end else if (pick < 12) begin
          int offset;
          offset = g.offset + 8 * $urandom_range(1, 4);
          if (offset < g.d.data.size() - 8) begin
            queue_fragment(make_fragment(g.d, offset, 8 * $urandom_range(1, 60), 1'b1, 5), $urandom_range(4, 12));
          end
        end
        if (g.d.finished) continue;
        queue_fragment(make_fragment(g.d, g.offset, g.length, g.more, g.ihl), $urandom_range(4, 12));
        if ($urandom_range(0, 99) < 10 && !g.d.finished) begin
          queue_fragment(make_fragment(g.d, g.offset, g.length, g.more, g.ihl), $urandom_range(4, 12));
        end
      end
      drain();
    end
    end_test();
  endtask

  // watchdog
  initial begin
    #5000000;
    $display("ERROR watchdog");
    $finish;
  end

  initial begin
    string which;
    int seed;
    settings = '0;
    for (int i = 0; i < 4; i++) begin
      settings.local_addr[i] = {80'd0, 16'hFFFF, local_word(2'(i))};
    end
    settings.local_enable = 4'hF;
    settings.reasm_enable = 1'b1;
    hdr_valid = 1'b0;
    fend_valid = 1'b0;
    hdr = '0;
    fend = '0;
    dgram_done = '0;
    dgram_done_valid = 1'b0;
    rejoin_ready = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", which)) which = "all";
    if (which == "all" || which == "in_order") test_in_order();
    if (which == "all" || which == "out_of_order") test_out_of_order();
    if (which == "all" || which == "duplicates") test_duplicates();
    if (which == "all" || which == "overlap") test_overlap();
    if (which == "all" || which == "same_ident") test_same_ident();
    if (which == "all" || which == "contexts_busy") test_contexts_busy();
    if (which == "all" || which == "no_page") test_no_page();
    if (which == "all" || which == "timeout") test_timeout();
    if (which == "all" || which == "verdict_timeout") test_verdict_timeout();
    if (which == "all" || which == "bypass") test_bypass();
    if (which == "all" || which == "large") test_large();
    if (which == "all" || which == "full_buffer") test_full_buffer();
    if (which == "all" || which == "buffer_range") test_buffer_range();
    if (which == "all" || which == "reset") test_reset();
    if (which == "all" || which == "bad") test_bad();
    if (which == "all" || which == "bad_pages") test_bad_pages();
    if (which == "all" || which == "close") test_close();
    if (which == "all" || which == "random") test_random(20);
    if (errors == 0) begin
      $display("PASS all");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
