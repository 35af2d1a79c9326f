`timescale 1ns/1ps

module egress_tb;
  import palmas_pkg::*;

  localparam int KIND_WHOLE = 0;
  localparam int KIND_STRIP = 1;
  localparam int KIND_ABSORB = 2;
  localparam int KIND_DROP = 3;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // dut ports
  logic               beat_valid;
  beat_t              beat;
  logic               hdr_valid;
  hdr_t               hdr;
  logic               res_valid;
  lookup_res_t        res;
  logic               dsc_valid;
  logic [127:0]       dsc;
  logic               reasm_dsc_valid;
  logic [127:0]       reasm_dsc;
  logic [15:0]        reasm_pay_length;
  logic [4:0]         reasm_pay_start;
  logic               reasm_dsc_ready;
  logic               reasm_line_valid;
  logic [255:0]       reasm_line;
  logic               reasm_line_last;
  logic               reasm_line_ready;
  logic               absorb_valid;
  beat_t              absorb_beat;
  logic               queue_almost_full;
  logic               ingress_hold;
  logic [255:0]       pay_tdata;
  logic [31:0]        pay_tkeep;
  logic               pay_tlast;
  logic               pay_tvalid;
  logic               pay_tready;
  logic [127:0]       dsc_tdata;
  logic               dsc_tvalid;
  logic               dsc_tready;
  logic [EVENTS-1:0]  events;

  egress dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .res_valid         (res_valid),
    .res               (res),
    .dsc_valid         (dsc_valid),
    .dsc               (dsc),
    .reasm_dsc_valid   (reasm_dsc_valid),
    .reasm_dsc         (reasm_dsc),
    .reasm_pay_length  (reasm_pay_length),
    .reasm_pay_start   (reasm_pay_start),
    .reasm_dsc_ready   (reasm_dsc_ready),
    .reasm_line_valid  (reasm_line_valid),
    .reasm_line        (reasm_line),
    .reasm_line_last   (reasm_line_last),
    .reasm_line_ready  (reasm_line_ready),
    .absorb_valid      (absorb_valid),
    .absorb_beat       (absorb_beat),
    .queue_almost_full (queue_almost_full),
    .ingress_hold      (ingress_hold),
    .pay_tdata         (pay_tdata),
    .pay_tkeep         (pay_tkeep),
    .pay_tlast         (pay_tlast),
    .pay_tvalid        (pay_tvalid),
    .pay_tready        (pay_tready),
    .dsc_tdata         (dsc_tdata),
    .dsc_tvalid        (dsc_tvalid),
    .dsc_tready        (dsc_tready),
    .events            (events)
  );

  // stimulus records

  class frame_c;
    int id;
    int kind;
    int length;
    int offset;
    int ip_end;
    int header_beat;
    bit fragment;
    logic [1:0] hit;
    logic [1:0] disposition;
    byte unsigned bytes[];
    logic [127:0] descriptor;
    int hdr_delay;
    int res_delay;
    int dsc_delay;
    int gap_after;
    bit user;
  endclass

  class delivery_c;
    bit reasm;
    int frame_id;
    logic [127:0] descriptor;
    byte unsigned payload[$];
    int dsc_in_cycle;
  endclass

  class reasm_c;
    int start;
    int length;
    logic [127:0] descriptor;
    byte unsigned line_bytes[];
    int offer_cycle;
  endclass

  class pending_c;
    int due;
    frame_c frame;
  endclass

  // settings of the run
  string test_name;
  int seed;
  int pay_ready_pct;
  int dsc_ready_pct;
  int line_valid_pct;
  int mac_gap_pct;
  int almost_full_pct;
  int late_pct;
  int coincide_pct;
  int coincidences;
  bit [31:0] shifts_seen;
  bit [31:0] starts_seen;
  bit [4:0] tails_seen;

  // generated traffic
  frame_c frames[$];
  reasm_c reasms[$];

  // expected outputs, in order
  delivery_c exp_dsc[$];
  delivery_c exp_pay[$];
  beat_t exp_absorb[$];

  // scheduling of the upstream records
  pending_c hdr_queue[$];
  pending_c res_queue[$];
  pending_c dsc_queue[$];
  int datagram_results;

  int cycle;
  int errors;
  int frames_sent;
  int deliveries_done;
  int payloads_done;
  int absorbed_done;
  int stall_cycles;
  int most_open;
  int dsc_events;
  int pay_events;
  int reset_cycle;
  int reset_edges;
  int reset_left;
  int hold_cycles;
  int worst_dsc_path;
  int pay_packets;
  int dsc_count;

  // mac side
  int mac_frame;
  int mac_beat;
  int last_start_cycle;
  int gap_left;
  logic mac_valid;
  logic mac_ready;
  logic hold_seen;
  logic accepted;
  beat_t mac_beat_data;
  int accepted_frame;
  int accepted_index;

  // reassembly side
  int reasm_next;
  int reasm_line_index;
  reasm_c reasm_lines[$];
  int reasm_offered;

  bit reasm_dsc_ready_taken;
  bit reasm_line_taken;

  // payload assembly
  byte unsigned pay_bytes[$];

  function automatic int payload_of(frame_c f, ref byte unsigned q[$]);
    int start;
    int stop;
    q.delete();
    if (f.kind == KIND_STRIP) begin
      start = f.offset;
      stop = f.ip_end < f.length - 4 ? f.ip_end : f.length - 4;
    end else begin
      start = 0;
      stop = f.length - 4;
    end
    for (int i = start; i < stop; i++)
      q.push_back(f.bytes[i]);
    return q.size();
  endfunction

  function automatic frame_c make_frame(int kind, int length, int offset, int ip_end);
    frame_c f = new();
    byte unsigned q[$];
    f.id = frames.size();
    f.kind = kind;
    f.length = length;
    f.offset = offset;
    f.ip_end = ip_end;
    f.bytes = new[length];
    for (int i = 0; i < length; i++)
      f.bytes[i] = 8'($urandom);
    f.fragment = 1'b0;
    f.hit = HIT_NONE;
    f.disposition = FRAG_NONE;
    case (kind)
      KIND_STRIP: f.hit = HIT_ESTABLISHED;
      KIND_ABSORB: begin
        f.fragment = 1'b1;
        f.disposition = FRAG_ABSORB;
      end
      KIND_DROP: begin
        f.fragment = 1'b1;
        f.disposition = FRAG_DROP;
      end
      default: begin
        case ($urandom_range(3))
          0: f.hit = HIT_LISTENING;
          1: begin
            f.fragment = 1'b1;
            f.disposition = FRAG_WHOLE;
          end
          2: begin
            // a fragment is never stripped, whatever the hit says
            f.fragment = 1'b1;
            f.hit = HIT_ESTABLISHED;
            f.disposition = FRAG_WHOLE;
          end
          default: f.hit = HIT_NONE;
        endcase
      end
    endcase
    f.header_beat = kind == KIND_STRIP ? (offset > 0 ? (offset - 1) / 32 : 0) : 0;
    if (f.header_beat > (length - 1) / 32)
      f.header_beat = (length - 1) / 32;
    f.descriptor = {$urandom, $urandom, $urandom, $urandom};
    f.descriptor[15:0] = 16'(payload_of(f, q));
    f.hdr_delay = 1;
    f.res_delay = 4 + $urandom_range(1);
    f.dsc_delay = 8;
    f.gap_after = 0;
    f.user = 1'($urandom);
    return f;
  endfunction

  function automatic void add_frame(frame_c f);
    frames.push_back(f);
  endfunction

  function automatic void expect_absorb(frame_c f);
    begin
      for (int b = 0; b * 32 < f.length; b++) begin
        beat_t x;
        x.data = '0;
        x.keep = '0;
        for (int i = 0; i < 32 && b * 32 + i < f.length; i++) begin
          x.data[8*i +: 8] = f.bytes[b*32+i];
          x.keep[i] = 1'b1;
        end
        x.first = b == 0;
        x.last = (b + 1) * 32 >= f.length;
        x.user = x.last ? f.user : 1'b0;
        x.frame_id = 4'(f.id);
        exp_absorb.push_back(x);
      end
    end
  endfunction

  function automatic reasm_c make_reasm(int start, int length);
    reasm_c r = new();
    int lines;
    r.start = start;
    r.length = length;
    lines = length == 0 ? 0 : (start + length + 31) / 32;
    r.line_bytes = new[lines * 32];
    for (int i = 0; i < lines * 32; i++)
      r.line_bytes[i] = 8'($urandom);
    r.descriptor = {4'(1 + $urandom_range(1)), 28'($urandom), $urandom, $urandom, $urandom};
    r.descriptor[15:0] = 16'(length);
    r.offer_cycle = 0;
    return r;
  endfunction

  // scenario building

  task automatic build_offsets();
    for (int pass = 0; pass < 3; pass++) begin
      for (int s = 0; s < 32; s++) begin
        int offset = 32 * (1 + pass) + s;
        int length = offset + $urandom_range(300) + 8;
        int ip_end = offset + $urandom_range(length - 4 - offset);
        add_frame(make_frame(KIND_STRIP, length, offset, ip_end));
      end
      for (int tail = 1; tail <= 32; tail++)
        add_frame(make_frame(KIND_WHOLE, 32 * (1 + pass + $urandom_range(3)) + tail, 0, 0));
    end
  endtask

  task automatic build_fcs();
    // last beats of 1 to 4 bytes leave the frame check sequence across two beats
    for (int tail = 1; tail <= 6; tail++) begin
      for (int beats = 1; beats <= 4; beats++)
        add_frame(make_frame(KIND_WHOLE, 32 * beats + tail, 0, 0));
    end
    for (int length = 1; length <= 8; length++)
      add_frame(make_frame(KIND_WHOLE, length, 0, 0));
    // truncated stripped frames: the frame ends before the IP payload does
    for (int s = 26; s < 32; s++) begin
      for (int tail = 1; tail <= 5; tail++) begin
        for (int beats = 2; beats <= 5; beats++) begin
          int length = 32 * beats + tail;
          int offset = 32 + s;
          if (offset < length)
            add_frame(make_frame(KIND_STRIP, length, offset, length + $urandom_range(40)));
        end
      end
    end
  endtask

  task automatic build_random(int count, int max_length);
    for (int n = 0; n < count; n++) begin
      int kind = $urandom_range(99) < 40 ? KIND_STRIP : $urandom_range(99) < 70 ? KIND_WHOLE
               : $urandom_range(1) == 0 ? KIND_ABSORB : KIND_DROP;
      int length = $urandom_range(99) < 30 ? 60 + $urandom_range(10) : 1 + $urandom_range(max_length - 1);
      int offset = 0;
      int ip_end = 0;
      frame_c f;
      if (kind == KIND_STRIP) begin
        if (length < 44)
          length = 44 + $urandom_range(40);
        offset = 34 + $urandom_range(length - 34 > 150 ? 150 : length - 34);
        ip_end = offset + $urandom_range(length + 8 - offset);
      end
      f = make_frame(kind, length, offset, ip_end);
      if ($urandom_range(99) < late_pct)
        f.res_delay = 10 + $urandom_range(40);
      if ($urandom_range(99) < 10)
        f.gap_after = $urandom_range(12);
      add_frame(f);
    end
  endtask

  task automatic build_reasm(int count);
    for (int n = 0; n < count; n++) begin
      int length;
      case ($urandom_range(5))
        0: length = 0;
        1: length = 1 + $urandom_range(31);
        2: length = 32 * $urandom_range(1, 4) - $urandom_range(1);
        default: length = $urandom_range(600);
      endcase
      reasms.push_back(make_reasm(n % 32, length == 0 && n < 32 ? 32 : length));
    end
  endtask

  task automatic build_linerate();
    // 64-byte TCP frames of one flow, one every four cycles
    for (int n = 0; n < 200; n++)
      add_frame(make_frame(KIND_STRIP, 64, 54, 54 + $urandom_range(6)));
    // 1,518-byte frames back to back, stripped and whole
    for (int n = 0; n < 12; n++)
      add_frame(make_frame(n % 3 == 2 ? KIND_WHOLE : KIND_STRIP, 1518, 54, 1514));
  endtask

  // checks on the outputs

  task automatic check_dsc();
    delivery_c d;
    if (exp_dsc.size() == 0) begin
      $display("ERROR cycle %0d: descriptor %h with none expected", cycle, dsc_tdata);
      errors++;
      return;
    end
    d = exp_dsc.pop_front();
    if (dsc_tdata !== d.descriptor) begin
      $display("ERROR cycle %0d: descriptor %h, expected %h (%s %0d)", cycle, dsc_tdata,
               d.descriptor, d.reasm ? "reasm" : "frame", d.frame_id);
      errors++;
    end
    dsc_count++;
  endtask

  task automatic check_pay();
    int n = 0;
    bit seen_gap = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (pay_tkeep[i]) begin
        if (seen_gap) begin
          $display("ERROR cycle %0d: tkeep %h not contiguous", cycle, pay_tkeep);
          errors++;
        end
        pay_bytes.push_back(pay_tdata[8*i +: 8]);
        n++;
      end else begin
        seen_gap = 1'b1;
      end
    end
    if (!pay_tlast && n != 32) begin
      $display("ERROR cycle %0d: beat of %0d bytes before the last", cycle, n);
      errors++;
    end
    if (n == 0) begin
      $display("ERROR cycle %0d: empty payload beat", cycle);
      errors++;
    end
    if (pay_tlast) begin
      delivery_c d;
      pay_packets++;
      if (exp_pay.size() == 0) begin
        $display("ERROR cycle %0d: payload packet with none expected", cycle);
        errors++;
      end else begin
        d = exp_pay.pop_front();
        if (d.payload.size() != pay_bytes.size()) begin
          $display("ERROR cycle %0d: payload of %0d bytes, expected %0d (%s %0d)", cycle,
                   pay_bytes.size(), d.payload.size(), d.reasm ? "reasm" : "frame", d.frame_id);
          errors++;
        end else begin
          for (int i = 0; i < pay_bytes.size(); i++) begin
            if (pay_bytes[i] != d.payload[i]) begin
              $display("ERROR cycle %0d: payload byte %0d is %h, expected %h (%s %0d)", cycle, i,
                       pay_bytes[i], d.payload[i], d.reasm ? "reasm" : "frame", d.frame_id);
              errors++;
              break;
            end
          end
        end
      end
      pay_bytes.delete();
    end
  endtask

  task automatic check_absorb();
    beat_t x;
    if (exp_absorb.size() == 0) begin
      $display("ERROR cycle %0d: absorbed beat with none expected", cycle);
      errors++;
      return;
    end
    x = exp_absorb.pop_front();
    if (absorb_beat.keep !== x.keep || absorb_beat.first !== x.first || absorb_beat.last !== x.last
        || absorb_beat.frame_id !== x.frame_id || (absorb_beat.last && absorb_beat.user !== x.user)) begin
      $display("ERROR cycle %0d: absorbed beat framing differs", cycle);
      errors++;
    end
    for (int i = 0; i < 32; i++) begin
      if (x.keep[i] && absorb_beat.data[8*i +: 8] !== x.data[8*i +: 8]) begin
        $display("ERROR cycle %0d: absorbed byte %0d differs", cycle, i);
        errors++;
        break;
      end
    end
    absorbed_done++;
  endtask

  // expected order: a frame's delivery enters when its result does, ahead of a reassembly
  // delivery taken in the same cycle
  function automatic void expect_frame(frame_c f);
    delivery_c d = new();
    byte unsigned q[$];
    d.reasm = 1'b0;
    d.frame_id = f.id;
    d.descriptor = f.descriptor;
    void'(payload_of(f, q));
    d.payload = q;
    exp_dsc.push_back(d);
    if (q.size() != 0)
      exp_pay.push_back(d);
  endfunction

  function automatic void expect_reasm(reasm_c r);
    delivery_c d = new();
    d.reasm = 1'b1;
    d.frame_id = -1;
    d.descriptor = r.descriptor;
    for (int i = 0; i < r.length; i++)
      d.payload.push_back(r.line_bytes[r.start + i]);
    exp_dsc.push_back(d);
    if (r.length != 0)
      exp_pay.push_back(d);
  endfunction

  // per-cycle sampling, at the falling edge where everything is settled

  int dsc_in_cycles[$];
  logic dsc_tvalid_prev;

  task automatic sample();
    bit head_is_frame;
    if (!rst_n) begin
      if (pay_tvalid || dsc_tvalid) begin
        $display("ERROR cycle %0d: an output stream is valid in reset", cycle);
        errors++;
      end
      if (reset_edges > 0 && (absorb_valid || reasm_dsc_ready || reasm_line_ready)) begin
        $display("ERROR cycle %0d: an output is valid or ready in reset", cycle);
        errors++;
      end
      reset_edges++;
      return;
    end
    reset_edges = 0;
    // under a four-state simulator: no handshake or event is unknown once out of reset
    if ($isunknown({pay_tvalid, dsc_tvalid, absorb_valid, reasm_dsc_ready, reasm_line_ready,
                    ingress_hold, events})) begin
      $display("ERROR cycle %0d: a control output is unknown", cycle);
      errors++;
    end
    if (pay_tvalid && $isunknown({pay_tkeep, pay_tlast})) begin
      $display("ERROR cycle %0d: tkeep or tlast unknown on a valid beat", cycle);
      errors++;
    end
    hold_seen = ingress_hold;
    accepted = mac_valid && mac_ready;
    if (ingress_hold)
      hold_cycles++;
    if (!dut.advance)
      stall_cycles++;
    if (dut.frames_open > most_open)
      most_open = dut.frames_open;

    if (res_valid && !res.datagram && res.frag_disposition == FRAG_ABSORB)
      expect_absorb(res_queue[0].frame);
    if (res_valid && !res.datagram && res.frag_disposition != FRAG_ABSORB
        && res.frag_disposition != FRAG_DROP) begin
      frame_c f = res_queue[0].frame;
      byte unsigned q[$];
      expect_frame(f);
      if (reasm_dsc_valid && reasm_dsc_ready)
        coincidences++;
      if (f.kind == KIND_STRIP && payload_of(f, q) != 0)
        shifts_seen[f.offset % 32] = 1'b1;
      if (f.kind == KIND_WHOLE && f.length > 32 && (f.length - 1) % 32 < 4)
        tails_seen[(f.length - 1) % 32 + 1] = 1'b1;
    end
    if (reasm_dsc_valid && reasm_dsc_ready) begin
      if (reasm_pay_length != 0)
        starts_seen[reasm_pay_start] = 1'b1;
      expect_reasm(reasms[reasm_offered]);
      reasm_lines.push_back(reasms[reasm_offered]);
      reasm_offered++;
    end

    if (dsc_valid)
      dsc_in_cycles.push_back(cycle);
    head_is_frame = 1'b0;
    if (exp_dsc.size() != 0)
      head_is_frame = !exp_dsc[0].reasm;
    if (dsc_tvalid && !dsc_tvalid_prev && dsc_in_cycles.size() != 0 && head_is_frame) begin
      int path = cycle - dsc_in_cycles[0];
      if (path > worst_dsc_path)
        worst_dsc_path = path;
    end
    if (dsc_tvalid && dsc_tready) begin
      if (head_is_frame)
        void'(dsc_in_cycles.pop_front());
      check_dsc();
    end
    dsc_tvalid_prev = dsc_tvalid && !dsc_tready;
    if (pay_tvalid && pay_tready)
      check_pay();
    dsc_events += events[EVENT_DESCRIPTOR];
    pay_events += events[EVENT_PAYLOAD];
    if ((events & ~(EVENTS'(1) << EVENT_DESCRIPTOR | EVENTS'(1) << EVENT_PAYLOAD)) != '0) begin
      $display("ERROR cycle %0d: egress raised an event it does not own", cycle);
      errors++;
    end
    if (absorb_valid)
      check_absorb();
    if (reasm_line_valid && reasm_line_ready) begin
      reasm_line_index++;
      if (reasm_line_index * 32 >= reasm_lines[0].line_bytes.size()) begin
        void'(reasm_lines.pop_front());
        reasm_line_index = 0;
      end
    end

    if (hdr_valid)
      void'(hdr_queue.pop_front());
    if (res_valid && !res.datagram)
      void'(res_queue.pop_front());
    if (res_valid && res.datagram)
      datagram_results--;
    if (dsc_valid)
      void'(dsc_queue.pop_front());

    // buffers never pass their sizes
    if (dut.entry_count > 4 || dut.hdr_count > 16 || dut.res_count > 16
        || dut.frame_dsc_count > 8 || dut.pay_reserved > 3) begin
      $display("ERROR cycle %0d: a buffer overflows", cycle);
      errors++;
    end
  endtask

  // guarded reads: the simulator evaluates both sides of && on class handles
  function automatic bit due_now(pending_c p);
    return p != null && p.due <= cycle;
  endfunction

  function automatic bit lines_waiting();
    if (reasm_lines.size() == 0)
      return 1'b0;
    return reasm_lines[0].line_bytes.size() != 0;
  endfunction

  // a core reset loses everything inside; the mac restarts at a frame boundary
  task automatic flush_for_reset();
    exp_dsc.delete();
    exp_pay.delete();
    exp_absorb.delete();
    pay_bytes.delete();
    hdr_queue.delete();
    res_queue.delete();
    dsc_queue.delete();
    dsc_in_cycles.delete();
    reasm_lines.delete();
    reasm_line_index = 0;
    if (mac_beat != 0) begin
      mac_beat = 0;
      mac_frame++;
    end
    mac_valid = 1'b0;
    accepted = 1'b0;
    hold_seen = 1'b1;
    dsc_tvalid_prev = 1'b0;
  endtask

  // per-cycle driving, just after the rising edge

  task automatic drive();
    if (test_name == "reset" && cycle == reset_cycle) begin
      rst_n = 1'b0;
      reset_left = 6;
      flush_for_reset();
    end
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n = 1'b1;
      beat_valid = 1'b0;
      hdr_valid = 1'b0;
      res_valid = 1'b0;
      dsc_valid = 1'b0;
      reasm_dsc_valid = 1'b0;
      reasm_line_valid = 1'b0;
      mac_ready = 1'b0;
      return;
    end
    // ingress register, with its registered ready
    beat_valid = accepted;
    if (accepted) begin
      frame_c f = frames[accepted_frame];
      beat = mac_beat_data;
      if (accepted_index == f.header_beat) begin
        pending_c p = new();
        p.frame = f;
        p.due = cycle + f.hdr_delay;
        hdr_queue.push_back(p);
      end
      if (mac_beat_data.last && f.kind != KIND_ABSORB && f.kind != KIND_DROP) begin
        pending_c p = new();
        p.frame = f;
        p.due = cycle + f.dsc_delay;
        dsc_queue.push_back(p);
      end
    end
    mac_ready = !hold_seen;
    if (accepted) begin
      if (mac_beat_data.first)
        last_start_cycle = cycle - 1;
      if (mac_beat_data.last) begin
        gap_left = frames[mac_frame - 1].gap_after;
      end
    end

    // mac presents the next beat
    if (!(mac_valid && !accepted)) begin
      mac_valid = 1'b0;
      if (mac_beat != 0 || (mac_frame < frames.size() && gap_left == 0
                            && cycle - last_start_cycle >= 4)) begin
        if (mac_beat != 0 && $urandom_range(99) < mac_gap_pct) begin
          mac_valid = 1'b0;
        end else begin
          frame_c f = frames[mac_frame];
          mac_valid = 1'b1;
          mac_beat_data = '0;
          for (int i = 0; i < 32 && mac_beat * 32 + i < f.length; i++) begin
            mac_beat_data.data[8*i +: 8] = f.bytes[mac_beat*32+i];
            mac_beat_data.keep[i] = 1'b1;
          end
          mac_beat_data.first = mac_beat == 0;
          mac_beat_data.last = (mac_beat + 1) * 32 >= f.length;
          mac_beat_data.user = mac_beat_data.last ? f.user : 1'b0;
          mac_beat_data.frame_id = 4'(f.id);
          accepted_frame = mac_frame;
          accepted_index = mac_beat;
          if (mac_beat_data.last) begin
            mac_beat = 0;
            mac_frame++;
          end else begin
            mac_beat++;
          end
        end
      end else if (gap_left > 0) begin
        gap_left--;
      end
    end

    // header records, in order, one a cycle
    hdr_valid = 1'b0;
    hdr = '0;
    if (hdr_queue.size() != 0 && due_now(hdr_queue[0])) begin
      frame_c f = hdr_queue[0].frame;
      pending_c p = new();
      hdr_valid = 1'b1;
      hdr.frame_id = 4'(f.id);
      hdr.fragment = f.fragment;
      hdr.payload_offset = 8'(f.offset);
      hdr.ip_end = 16'(f.ip_end);
      hdr.l3 = 2'($urandom);
      hdr.src_addr = {$urandom, $urandom, $urandom, $urandom};
      p.frame = f;
      p.due = cycle + f.res_delay;
      if (res_queue.size() != 0)
        if (res_queue[res_queue.size()-1].due > p.due)
          p.due = res_queue[res_queue.size()-1].due;
      res_queue.push_back(p);
    end

    // lookup results, in order, with datagram results between them
    res_valid = 1'b0;
    res = '0;
    if (res_queue.size() != 0 && due_now(res_queue[0])) begin
      frame_c f = res_queue[0].frame;
      res_valid = 1'b1;
      res.datagram = 1'b0;
      res.frame_id = 4'(f.id);
      res.hit = f.hit;
      res.frag_disposition = f.disposition;
      res.hash = $urandom;
    end else if ($urandom_range(99) < 3) begin
      res_valid = 1'b1;
      res.datagram = 1'b1;
      res.hit = 2'($urandom);
      res.frag_disposition = 2'($urandom);
      datagram_results++;
    end

    // frame descriptors, in order, never before the result
    dsc_valid = 1'b0;
    dsc = '0;
    if (dsc_queue.size() != 0 && due_now(dsc_queue[0])) begin
      bit resolved = 1'b1;
      foreach (res_queue[i])
        if (res_queue[i].frame == dsc_queue[0].frame)
          resolved = 1'b0;
      if (resolved) begin
        dsc_valid = 1'b1;
        dsc = dsc_queue[0].frame.descriptor;
      end
    end

    // reassembly deliveries
    if (!(reasm_dsc_valid && !reasm_dsc_ready_taken)) begin
      reasm_dsc_valid = 1'b0;
      if (reasm_offered < reasms.size() && (reasms[reasm_offered].offer_cycle <= cycle
          || (res_valid && !res.datagram && reasm_dsc_ready && $urandom_range(99) < coincide_pct))) begin
        reasm_c r = reasms[reasm_offered];
        reasm_dsc_valid = 1'b1;
        reasm_dsc = r.descriptor;
        reasm_pay_length = 16'(r.length);
        reasm_pay_start = 5'(r.start);
      end
    end
    if (!(reasm_line_valid && !reasm_line_taken)) begin
      reasm_line_valid = 1'b0;
      if (lines_waiting() && $urandom_range(99) < line_valid_pct) begin
        reasm_c r = reasm_lines[0];
        reasm_line_valid = 1'b1;
        for (int i = 0; i < 32; i++)
          reasm_line[8*i +: 8] = r.line_bytes[reasm_line_index*32+i];
        reasm_line_last = (reasm_line_index + 1) * 32 >= r.line_bytes.size();
      end
    end
    if (reasm_lines.size() != 0)
      if (reasm_lines[0].line_bytes.size() == 0)
        void'(reasm_lines.pop_front());

    pay_tready = $urandom_range(99) < pay_ready_pct;
    dsc_tready = $urandom_range(99) < dsc_ready_pct;
    queue_almost_full = $urandom_range(99) < almost_full_pct;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pay_ready_pct = 100;
    dsc_ready_pct = 100;
    line_valid_pct = 100;
    mac_gap_pct = 0;
    almost_full_pct = 0;
    late_pct = 0;
    coincide_pct = 0;
    reset_cycle = -1;
    reset_left = 0;
    reset_edges = 0;

    case (test_name)
      "offsets": build_offsets();
      "fcs": build_fcs();
      "absorb": build_random(300, 200);
      "reasm": begin
        build_random(200, 300);
        build_reasm(80);
        line_valid_pct = 70;
        coincide_pct = 50;
      end
      "backpressure": begin
        pay_ready_pct = 60;
        dsc_ready_pct = 40;
        line_valid_pct = 80;
        almost_full_pct = 5;
        build_random(400, 400);
        build_reasm(40);
      end
      "latency": begin
        for (int n = 0; n < 40; n++) begin
          frame_c f;
          f = make_frame(KIND_STRIP, 64, 54, 54 + $urandom_range(6));
          f.gap_after = 20 + $urandom_range(3);
          add_frame(f);
        end
      end
      "late": begin
        late_pct = 40;
        build_random(200, 300);
      end
      "linerate": build_linerate();
      "reset": begin
        pay_ready_pct = 80;
        dsc_ready_pct = 80;
        line_valid_pct = 80;
        build_random(300, 300);
        build_reasm(20);
        reset_cycle = 300 + $urandom_range(600);
      end
      "gaps": begin
        mac_gap_pct = 20;
        build_random(200, 300);
        build_reasm(20);
      end
      default: begin
        pay_ready_pct = 50 + $urandom_range(50);
        dsc_ready_pct = 50 + $urandom_range(50);
        line_valid_pct = 50 + $urandom_range(50);
        mac_gap_pct = $urandom_range(10);
        late_pct = $urandom_range(20);
        almost_full_pct = $urandom_range(5);
        build_random(400, 600);
        build_reasm(40);
      end
    endcase
    foreach (reasms[i])
      reasms[i].offer_cycle = $urandom_range(frames.size() * 12);
    reasms.sort() with (item.offer_cycle);

    // reset
    rst_n = 1'b0;
    beat_valid = 1'b0;
    beat = '0;
    hdr_valid = 1'b0;
    hdr = '0;
    res_valid = 1'b0;
    res = '0;
    dsc_valid = 1'b0;
    dsc = '0;
    reasm_dsc_valid = 1'b0;
    reasm_dsc = '0;
    reasm_pay_length = '0;
    reasm_pay_start = '0;
    reasm_line_valid = 1'b0;
    reasm_line = '0;
    reasm_line_last = 1'b0;
    queue_almost_full = 1'b0;
    pay_tready = 1'b0;
    dsc_tready = 1'b0;
    mac_valid = 1'b0;
    mac_ready = 1'b0;
    accepted = 1'b0;
    hold_seen = 1'b1;
    mac_frame = 0;
    mac_beat = 0;
    last_start_cycle = -10;
    gap_left = 0;
    reasm_offered = 0;
    reasm_line_index = 0;
    dsc_tvalid_prev = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    stall_cycles = 0;
    hold_cycles = 0;

    cycle = 0;
    forever begin
      @(negedge clk);
      reasm_dsc_ready_taken = reasm_dsc_ready;
      reasm_line_taken = reasm_line_ready;
      sample();
      @(posedge clk);
      #0.1;
      cycle++;
      drive();
      if (mac_frame == frames.size() && mac_beat == 0 && !mac_valid && exp_dsc.size() == 0
          && exp_pay.size() == 0 && exp_absorb.size() == 0 && reasm_offered == reasms.size()
          && hdr_queue.size() == 0 && res_queue.size() == 0 && dsc_queue.size() == 0
          && !beat_valid)
        break;
      if (cycle > 200000) begin
        $display("ERROR watchdog: %0d descriptors and %0d payloads outstanding", exp_dsc.size(),
                 exp_pay.size());
        errors++;
        break;
      end
    end
    repeat (20) begin
      @(negedge clk);
      dsc_events += events[EVENT_DESCRIPTOR];
      pay_events += events[EVENT_PAYLOAD];
    end

    $display("test %s: %0d frames, %0d reassembly deliveries, %0d descriptors, %0d payload packets, %0d absorbed beats",
             test_name, frames.size(), reasms.size(), dsc_count, pay_packets, absorbed_done);
    $display("test %s: %0d cycles, %0d stall cycles, %0d hold cycles, descriptor path %0d cycles, %0d frames open at most",
             test_name, cycle, stall_cycles, hold_cycles, worst_dsc_path, most_open);
    $display("test %s: stripped offsets mod 32 %b, reassembly starts %b, short last beats %b, %0d frame and reassembly deliveries in one cycle",
             test_name, shifts_seen, starts_seen, tails_seen[4:1], coincidences);
    if (test_name == "offsets" && shifts_seen != '1) begin
      $display("ERROR not every stripped offset was delivered");
      errors++;
    end
    if (test_name == "fcs" && tails_seen[4:1] != '1) begin
      $display("ERROR not every short last beat was delivered");
      errors++;
    end
    if (test_name == "reasm" && (starts_seen != '1 || coincidences == 0)) begin
      $display("ERROR reassembly starts or same-cycle order not covered");
      errors++;
    end
    if (test_name != "reset" && (dsc_events != dsc_count || pay_events != pay_packets)) begin
      $display("ERROR %0d descriptor and %0d payload events for %0d descriptors and %0d payload packets",
               dsc_events, pay_events, dsc_count, pay_packets);
      errors++;
    end
    if (test_name == "latency" && worst_dsc_path > 2) begin
      $display("ERROR descriptor path of %0d cycles", worst_dsc_path);
      errors++;
    end
    if (test_name == "linerate" && (stall_cycles != 0 || hold_cycles != 0)) begin
      $display("ERROR line rate run stalled %0d and held %0d cycles", stall_cycles, hold_cycles);
      errors++;
    end
    if (test_name == "late" && stall_cycles == 0) begin
      $display("ERROR late decisions never stalled the chain");
      errors++;
    end
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
