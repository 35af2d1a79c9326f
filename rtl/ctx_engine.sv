module ctx_engine
  import palmas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // lookup results
  input  logic                res_valid,
  input  lookup_res_t         res,

  // frame facts
  input  logic                hdr_valid,
  input  hdr_t                hdr,
  input  logic                fend_valid,
  input  fend_t               fend,

  // reassembled datagrams
  input  logic                dgram_info_valid,
  input  datagram_info_t      dgram_info,
  output logic                dgram_done_valid,
  output datagram_done_t      dgram_done,

  input  settings_t           settings,

  // context reads and established hits, from flow_lookup
  input  logic                ctx_read_valid,
  input  logic [7:0]          ctx_read_bucket,
  input  logic                probe_hit_valid,
  input  logic [7:0]          probe_hit_bucket,
  input  logic [1:0]          probe_hit_way,

  // hazard of the waiting key command
  input  key_command_t        key_cmd,
  output logic                cmd_hold,

  // table clear sweep
  input  logic                clear_valid,
  input  logic [7:0]          clear_bucket,

  // context commands from flow_cmd
  input  logic                ctx_cmd_valid,
  input  context_command_t    ctx_cmd,
  output logic                ctx_cmd_done,
  output logic [63:0]         ctx_cmd_data,

  // frame descriptors, in order, to egress
  output logic                dsc_valid,
  output logic [127:0]        dsc,

  output logic [EVENTS-1:0]   events
);

  localparam int HEADER_DEPTH = 4;
  localparam int VERDICT_DEPTH = 8;
  localparam int DATAGRAM_DEPTH = 4;
  localparam int RESULT_DEPTH = 4;
  localparam int ENTRY_DEPTH = 4;

  typedef struct packed {
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [1:0] l3;
    logic [1:0] l4;
    logic vlan;
    logic fragment;
    logic [31:0] tcp_seq;
    logic syn;
    logic fin;
    logic [15:0] payload_length;
    logic [16:0] ip_end_fcs;
    logic [8:0] payload_offset_fcs;
  } header_entry_t;

  typedef struct packed {
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [1:0] l3;
    logic [1:0] l4;
    logic vlan;
    logic fragment;
    logic fcs_error;
    logic mac_error;
    logic length_error;
    logic ip_csum_error;
    logic l4_csum_error;
    logic good;
    logic [31:0] tcp_seq;
    logic fin;
    logic [15:0] payload_length;
    logic [16:0] advance;
    logic [15:0] length_stripped;
    logic [15:0] length_whole;
  } verdict_t;

  typedef struct packed {
    logic [CONTEXT_INDEX_BITS-1:0] context_index;
    logic [1:0] l4;
    logic l4_csum_error;
    logic [31:0] tcp_seq;
    logic fin;
    logic [15:0] payload_length;
    logic [16:0] advance;
    logic [15:0] total_length;
    logic [7:0] header_length;
  } datagram_entry_t;

  typedef struct packed {
    lookup_res_t result;
    logic [7:0] queue;
  } result_entry_t;

  typedef struct packed {
    logic [7:0] bucket;
    logic [1:0] way;
    context_word_t word;
  } context_entry_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_WAIT,
    COMMAND_DATA,
    COMMAND_OP,
    COMMAND_WRITE
  } command_state_t;

  // header facts, paired with the end record by order

  header_entry_t header_in;
  header_entry_t header_head;
  logic [2:0] header_count;
  logic fend_pending;
  fend_t fend_held;

  assign header_in.frame_id = hdr.frame_id;
  assign header_in.l3 = hdr.l3;
  assign header_in.l4 = hdr.l4;
  assign header_in.vlan = hdr.vlan;
  assign header_in.fragment = hdr.fragment;
  assign header_in.tcp_seq = (hdr.l4 == L4_TCP && !hdr.fragment) ? hdr.tcp_seq : '0;
  assign header_in.syn = hdr.l4 == L4_TCP && hdr.tcp_syn;
  assign header_in.fin = hdr.l4 == L4_TCP && hdr.tcp_fin;
  assign header_in.payload_length = hdr.ip_end - 16'(hdr.payload_offset);
  assign header_in.ip_end_fcs = 17'(hdr.ip_end) + 17'd4;
  assign header_in.payload_offset_fcs = 9'(hdr.payload_offset) + 9'd4;

  ctx_engine_fifo #(
    .WIDTH ($bits(header_entry_t)),
    .DEPTH (HEADER_DEPTH)
  ) u_header_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (hdr_valid),
    .push_data   (header_in),
    .pop         (fend_pending),
    .head        (header_head),
    .count       (header_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fend_pending <= 1'b0;
    end else begin
      fend_pending <= fend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fend_valid) begin
      fend_held <= fend;
    end
  end

  // frame verdict

  verdict_t verdict_in;
  verdict_t verdict_head;
  logic [3:0] verdict_count;
  logic verdict_pop;

  assign verdict_in.frame_id = header_head.frame_id;
  assign verdict_in.l3 = header_head.l3;
  assign verdict_in.l4 = header_head.l4;
  assign verdict_in.vlan = header_head.vlan;
  assign verdict_in.fragment = header_head.fragment;
  assign verdict_in.fcs_error = fend_held.fcs_error;
  assign verdict_in.mac_error = fend_held.mac_error;
  assign verdict_in.length_error = fend_held.length_error;
  assign verdict_in.ip_csum_error = fend_held.ip_csum_error;
  assign verdict_in.l4_csum_error = fend_held.l4_csum_error;
  assign verdict_in.good = !(fend_held.fcs_error || fend_held.mac_error || fend_held.length_error
                             || fend_held.ip_csum_error || fend_held.l4_csum_error);
  assign verdict_in.tcp_seq = header_head.tcp_seq;
  assign verdict_in.fin = header_head.fin;
  assign verdict_in.payload_length = header_head.payload_length;
  assign verdict_in.advance = (header_head.l4 == L4_TCP)
                            ? 17'(header_head.payload_length) + 17'(header_head.syn)
                              + 17'(header_head.fin)
                            : 17'd1;
  assign verdict_in.length_whole = (fend_held.frame_length > 16'd4)
                                 ? fend_held.frame_length - 16'd4
                                 : '0;

  // a frame cut short ends its stripped payload at the byte before the FCS
  always_comb begin
    if (header_head.ip_end_fcs <= 17'(fend_held.frame_length)) begin
      verdict_in.length_stripped = header_head.payload_length;
    end else if (fend_held.frame_length > 16'(header_head.payload_offset_fcs)) begin
      verdict_in.length_stripped = fend_held.frame_length - 16'(header_head.payload_offset_fcs);
    end else begin
      verdict_in.length_stripped = '0;
    end
  end

  ctx_engine_fifo #(
    .WIDTH ($bits(verdict_t)),
    .DEPTH (VERDICT_DEPTH)
  ) u_verdict_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (fend_pending),
    .push_data   (verdict_in),
    .pop         (verdict_pop),
    .head        (verdict_head),
    .count       (verdict_count)
  );

  // datagram facts, two stages ahead of the fifo

  logic datagram_stage;
  datagram_info_t datagram_held;
  logic [15:0] datagram_payload_length;
  datagram_entry_t datagram_in;
  datagram_entry_t datagram_head;
  logic [2:0] datagram_count;
  logic datagram_pop;
  logic datagram_tcp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datagram_stage <= 1'b0;
    end else begin
      datagram_stage <= dgram_info_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dgram_info_valid) begin
      datagram_held <= dgram_info;
      datagram_payload_length <= dgram_info.total_length - 16'(dgram_info.transport_header_length);
    end
  end

  assign datagram_tcp = datagram_held.l4 == L4_TCP;
  assign datagram_in.context_index = datagram_held.context_index;
  assign datagram_in.l4 = datagram_held.l4;
  assign datagram_in.l4_csum_error = datagram_held.l4_csum_error;
  assign datagram_in.tcp_seq = datagram_tcp ? datagram_held.tcp_seq : '0;
  assign datagram_in.fin = datagram_tcp && datagram_held.tcp_fin;
  assign datagram_in.payload_length = datagram_payload_length;
  assign datagram_in.advance = datagram_tcp
                             ? 17'(datagram_payload_length) + 17'(datagram_held.tcp_syn)
                               + 17'(datagram_held.tcp_fin)
                             : 17'd1;
  assign datagram_in.total_length = datagram_held.total_length;
  assign datagram_in.header_length = datagram_held.transport_header_length;

  ctx_engine_fifo #(
    .WIDTH ($bits(datagram_entry_t)),
    .DEPTH (DATAGRAM_DEPTH)
  ) u_datagram_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (datagram_stage),
    .push_data   (datagram_in),
    .pop         (datagram_pop),
    .head        (datagram_head),
    .count       (datagram_count)
  );

  // context banks

  logic [3:0] bank_ce;
  logic bank_we;
  logic [7:0] bank_addr;
  context_word_t bank_wdata;
  context_word_t bank_rdata [4];

  for (genvar w = 0; w < 4; w++) begin : g_bank
    palmas_sram_256x64 u_context (
      .clk   (clk),
      .ce    (bank_ce[w]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[w])
    );
  end

  // pending write
  // updates and commands leave their new word here until the bank is free;
  // every waiting copy of the same entry takes the word while it waits

  logic write_valid;
  logic [7:0] write_bucket;
  logic [1:0] write_way;
  context_word_t write_word;
  logic write_issue;
  logic write_room;

  assign write_issue = write_valid && !clear_valid && !ctx_read_valid;
  assign write_room = !write_valid || write_issue;

  function automatic logic same_entry(input logic [7:0] bucket, input logic [1:0] way,
                                         input logic valid, input logic [7:0] entry_bucket,
                                         input logic [1:0] entry_way);
    same_entry = valid && bucket == entry_bucket && way == entry_way;
  endfunction

  // a read sees neither the write in the bank register nor the pending one
  function automatic context_word_t forward(input logic [7:0] bucket, input logic [1:0] way,
                                            input context_word_t read_word,
                                            input logic [3:0] written, input logic written_we,
                                            input logic [7:0] written_bucket,
                                            input context_word_t written_word,
                                            input logic pending, input logic [7:0] pending_bucket,
                                            input logic [1:0] pending_way,
                                            input context_word_t pending_word);
    forward = read_word;
    if (written_we && written[way] && written_bucket == bucket) begin
      forward = written_word;
    end
    if (pending && pending_bucket == bucket && pending_way == way) begin
      forward = pending_word;
    end
  endfunction

  // established hits between probe and update

  context_entry_t entry [ENTRY_DEPTH];
  context_entry_t entry_snooped [ENTRY_DEPTH];
  context_entry_t entry_in;
  logic [2:0] entry_count;
  logic entry_pop;

  assign entry_in.bucket = probe_hit_bucket;
  assign entry_in.way = probe_hit_way;
  assign entry_in.word = forward(probe_hit_bucket, probe_hit_way, bank_rdata[probe_hit_way],
                                 bank_ce, bank_we, bank_addr, bank_wdata,
                                 write_valid, write_bucket, write_way, write_word);

  always_comb begin
    for (int i = 0; i < ENTRY_DEPTH; i++) begin
      entry_snooped[i] = entry[i];
      if (same_entry(write_bucket, write_way, write_valid, entry[i].bucket, entry[i].way)) begin
        entry_snooped[i].word = write_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_DEPTH; i++) begin
      if (entry_pop) begin
        if (probe_hit_valid && 3'(i + 1) == entry_count) begin
          entry[i] <= entry_in;
        end else if (i < ENTRY_DEPTH - 1) begin
          entry[i] <= entry_snooped[(i + 1) % ENTRY_DEPTH];
        end
      end else if (probe_hit_valid && 3'(i) == entry_count) begin
        entry[i] <= entry_in;
      end else begin
        entry[i] <= entry_snooped[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + 3'(probe_hit_valid) - 3'(entry_pop);
    end
  end

  // results waiting for their verdict

  result_entry_t result_in;
  result_entry_t result_head;
  logic [2:0] result_count;
  logic result_push;
  logic result_pop;

  // a listening hit's context was read at its bucket one cycle before its result
  assign result_in.result = res;
  assign result_in.queue = bank_rdata[res.way].queue;

  ctx_engine_fifo #(
    .WIDTH ($bits(result_entry_t)),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (result_push),
    .push_data   (result_in),
    .pop         (result_pop),
    .head        (result_head),
    .count       (result_count)
  );

  // update and descriptor stage

  result_entry_t current;
  logic current_valid;
  logic current_established;
  logic current_datagram;
  logic facts_ready;
  logic result_go;
  logic good;
  logic tcp;
  logic [31:0] tcp_seq;
  logic fin;
  logic [15:0] payload_length;
  logic [16:0] advance;
  context_word_t old_word;
  context_word_t new_word;
  logic sequence_right;
  logic credit_enough;
  logic accepted;
  logic [1:0] status;
  logic [7:0] queue;
  logic [15:0] length;
  logic delivered;
  logic [127:0] descriptor;

  assign current = (result_count == 3'd0) ? result_in : result_head;
  assign current_valid = result_count != 3'd0 || res_valid;
  assign current_established = current.result.hit == HIT_ESTABLISHED;
  assign current_datagram = current.result.datagram;
  assign facts_ready = current_datagram ? datagram_count != 3'd0 : verdict_count != 4'd0;

  // hazard: an update never reads a word whose earlier update is still pending
  assign result_go = current_valid && facts_ready
                  && (!current_established
                      || (entry_count != 3'd0 && write_room
                          && !same_entry(write_bucket, write_way, write_valid,
                                            entry[0].bucket, entry[0].way)));

  assign result_push = res_valid && !(result_go && result_count == 3'd0);
  assign result_pop = result_go && result_count != 3'd0;
  assign verdict_pop = result_go && !current_datagram;
  assign datagram_pop = result_go && current_datagram;
  assign entry_pop = result_go && current_established;

  assign good = current_datagram ? !datagram_head.l4_csum_error : verdict_head.good;
  assign tcp = current_datagram ? datagram_head.l4 == L4_TCP : verdict_head.l4 == L4_TCP;
  assign tcp_seq = current_datagram ? datagram_head.tcp_seq : verdict_head.tcp_seq;
  assign fin = current_datagram ? datagram_head.fin : verdict_head.fin;
  assign payload_length = current_datagram ? datagram_head.payload_length
                                           : verdict_head.payload_length;
  assign advance = current_datagram ? datagram_head.advance : verdict_head.advance;

  // check
  assign old_word = entry[0].word;
  assign sequence_right = !tcp || old_word.no_seq || tcp_seq == old_word.rcv_next;
  assign credit_enough = 20'(payload_length) <= old_word.credit;
  assign accepted = good && sequence_right && credit_enough;

  always_comb begin
    if (!good) begin
      status = STATUS_ERROR;
    end else if (!sequence_right) begin
      status = STATUS_SEQUENCE;
    end else if (!credit_enough) begin
      status = STATUS_CREDIT;
    end else begin
      status = STATUS_ACCEPTED;
    end
  end

  always_comb begin
    new_word = old_word;
    new_word.rcv_next = old_word.rcv_next + 32'(advance);
    new_word.credit = old_word.credit - 20'(payload_length);
    new_word.fin_seen = old_word.fin_seen || fin;
  end

  // descriptor of a frame or a datagram
  always_comb begin
    if (current_established) begin
      queue = old_word.queue;
    end else if (current.result.hit == HIT_LISTENING) begin
      queue = current.queue;
    end else begin
      queue = settings.miss_queue;
    end
  end

  always_comb begin
    if (current_datagram) begin
      length = current_established ? payload_length : datagram_head.total_length;
    end else begin
      length = current_established ? verdict_head.length_stripped : verdict_head.length_whole;
    end
  end

  always_comb begin
    descriptor = '0;
    descriptor[127:124] = current_datagram ? KIND_DATAGRAM : KIND_FRAME;
    descriptor[123] = current_established;
    descriptor[122:121] = current.result.hit;
    descriptor[120:119] = current_datagram ? L3_IPV4 : verdict_head.l3;
    descriptor[118:117] = current_datagram ? datagram_head.l4 : verdict_head.l4;
    descriptor[116] = !current_datagram && verdict_head.vlan;
    descriptor[115] = !current_datagram && verdict_head.fcs_error;
    descriptor[114] = !current_datagram && verdict_head.mac_error;
    descriptor[113] = !current_datagram && verdict_head.length_error;
    descriptor[112] = !current_datagram && verdict_head.ip_csum_error;
    descriptor[111] = current_datagram ? datagram_head.l4_csum_error : verdict_head.l4_csum_error;
    descriptor[110] = !current_datagram && verdict_head.fragment;
    descriptor[109:108] = current_established ? status : STATUS_ERROR;
    descriptor[107:100] = queue;
    descriptor[99:80] = current.result.flow_tag;
    descriptor[79:48] = current.result.hash;
    descriptor[47:16] = tcp_seq;
    descriptor[15:0] = length;
  end

  assign delivered = current.result.frag_disposition != FRAG_ABSORB
                  && current.result.frag_disposition != FRAG_DROP;

  // csum_unit counts the frames on the same event, in the cycle of their fend_t,
  // so a datagram's count waits for a cycle without one
  logic datagram_l4_error;
  logic frame_l4_error;

  assign frame_l4_error = fend_valid && fend.l4_csum_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
      dgram_done_valid <= 1'b0;
      datagram_l4_error <= 1'b0;
    end else begin
      dsc_valid <= result_go && !current_datagram && delivered;
      dgram_done_valid <= result_go && current_datagram;
      datagram_l4_error <= (datagram_l4_error && frame_l4_error)
                        || (result_go && current_datagram && datagram_head.l4_csum_error);
    end
  end

  always_comb begin
    events = '0;
    events[EVENT_L4_CSUM_ERROR] = datagram_l4_error && !frame_l4_error;
  end

  // a frame's descriptor and a datagram's answer never leave in one cycle, so they share
  // the descriptor register
  logic [CONTEXT_INDEX_BITS-1:0] done_context;
  logic done_strip;
  logic [15:0] done_start;
  logic [15:0] done_length;

  always_ff @(posedge clk) begin
    if (result_go) begin
      dsc <= descriptor;
      done_context <= current.result.context_index;
      done_strip <= current_established;
      done_start <= current_established ? 16'(datagram_head.header_length) : '0;
      done_length <= length;
    end
  end

  assign dgram_done.context_index = done_context;
  assign dgram_done.descriptor = dsc;
  assign dgram_done.strip = done_strip;
  assign dgram_done.start_offset = done_start;
  assign dgram_done.length = done_length;

  // context commands

  command_state_t command_state;
  logic command_read_issue;
  logic command_go;
  logic command_merge;
  logic write_held;
  context_word_t command_word;
  context_word_t command_snooped;
  context_word_t command_new_word;
  logic [20:0] credit_sum;

  assign command_read_issue = command_state == COMMAND_READ && ctx_cmd_valid && !clear_valid
                           && !ctx_read_valid && !write_valid;
  assign command_go = command_state == COMMAND_OP && ctx_cmd_valid && !result_go && write_room
                   && !same_entry(write_bucket, write_way, write_valid, ctx_cmd.bucket,
                                     ctx_cmd.way);

  // a credit return adds its credit to a waiting write of its entry, because at line
  // rate that entry has an update pending in every cycle without a result. A write
  // that has waited a cycle is also in the command's own copy, which the add reads.
  assign command_merge = command_state == COMMAND_OP && ctx_cmd_valid
                      && ctx_cmd.op == CONTEXT_CREDIT && write_held && !write_issue
                      && same_entry(write_bucket, write_way, write_valid, ctx_cmd.bucket,
                                    ctx_cmd.way);
  assign credit_sum = 21'(command_word.credit) + 21'(ctx_cmd.data[19:0]);

  always_comb begin
    command_new_word = command_word;
    command_new_word.credit = credit_sum[20] ? '1 : credit_sum[19:0];
    if (ctx_cmd.op == CONTEXT_WRITE) begin
      command_new_word = ctx_cmd.data;
    end
  end

  always_comb begin
    command_snooped = command_word;
    if (same_entry(write_bucket, write_way, write_valid, ctx_cmd.bucket, ctx_cmd.way)) begin
      command_snooped = write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      ctx_cmd_done <= 1'b0;
    end else begin
      ctx_cmd_done <= 1'b0;
      if (!ctx_cmd_valid) begin
        command_state <= COMMAND_IDLE;
      end else begin
        case (command_state)
          COMMAND_IDLE: begin
            if (!ctx_cmd_done) begin
              command_state <= (ctx_cmd.op == CONTEXT_WRITE) ? COMMAND_OP : COMMAND_READ;
            end
          end
          COMMAND_READ: begin
            if (command_read_issue) begin
              command_state <= COMMAND_WAIT;
            end
          end
          COMMAND_WAIT: begin
            command_state <= COMMAND_DATA;
          end
          COMMAND_DATA: begin
            if (ctx_cmd.op == CONTEXT_READ) begin
              command_state <= COMMAND_IDLE;
              ctx_cmd_done <= 1'b1;
            end else begin
              command_state <= COMMAND_OP;
            end
          end
          COMMAND_OP: begin
            if (command_go || command_merge) begin
              command_state <= COMMAND_WRITE;
            end
          end
          default: begin
            if (write_issue) begin
              command_state <= COMMAND_IDLE;
              ctx_cmd_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == COMMAND_DATA) begin
      command_word <= forward(ctx_cmd.bucket, ctx_cmd.way, bank_rdata[ctx_cmd.way],
                              bank_ce, bank_we, bank_addr, bank_wdata,
                              write_valid, write_bucket, write_way, write_word);
    end else if (command_state == COMMAND_OP) begin
      command_word <= command_snooped;
    end
  end

  assign ctx_cmd_data = command_word;

  // pending write register

  logic write_from_update;
  logic write_load_update;

  // every established update loads the word, accepted or not, to keep the credit
  // check off its select, and only write_valid waits for the check
  assign write_load_update = result_go && current_established;
  assign write_from_update = write_load_update && accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_held <= 1'b0;
    end else begin
      write_held <= write_valid && !write_issue;
      if (write_from_update || command_go) begin
        write_valid <= 1'b1;
      end else if (write_issue) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load_update) begin
      write_bucket <= entry[0].bucket;
      write_way <= entry[0].way;
      write_word <= new_word;
    end else if (command_go || command_merge) begin
      write_bucket <= ctx_cmd.bucket;
      write_way <= ctx_cmd.way;
      write_word <= command_new_word;
    end
  end

  // bank access: clear, probe read, pending write, command read

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= '0;
      bank_we <= 1'b0;
      if (clear_valid) begin
        bank_ce <= '1;
        bank_we <= 1'b1;
      end else if (ctx_read_valid) begin
        bank_ce <= '1;
      end else if (write_valid) begin
        bank_ce[write_way] <= 1'b1;
        bank_we <= 1'b1;
      end else if (command_read_issue) begin
        bank_ce[ctx_cmd.way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      bank_addr <= clear_bucket;
      bank_wdata <= '0;
    end else if (ctx_read_valid) begin
      bank_addr <= ctx_read_bucket;
    end else if (write_valid) begin
      bank_addr <= write_bucket;
      bank_wdata <= write_word;
    end else begin
      bank_addr <= ctx_cmd.bucket;
    end
  end

  // hold for the key command: an entry between probe and update

  logic hold;

  always_comb begin
    hold = same_entry(write_bucket, write_way, write_valid, key_cmd.bucket, key_cmd.way)
        || same_entry(probe_hit_bucket, probe_hit_way, probe_hit_valid, key_cmd.bucket,
                         key_cmd.way);
    for (int i = 0; i < ENTRY_DEPTH; i++) begin
      if (same_entry(entry[i].bucket, entry[i].way, 3'(i) < entry_count, key_cmd.bucket,
                        key_cmd.way)) begin
        hold = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_hold <= 1'b0;
    end else begin
      cmd_hold <= hold;
    end
  end

  // records of one frame meet in order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fend_pending && header_count == 3'd0));
      assert (!(fend_pending && header_head.frame_id != fend_held.frame_id));
      assert (!(result_go && !current_datagram
                && verdict_head.frame_id != current.result.frame_id));
      assert (!(result_go && current_datagram
                && datagram_head.context_index != current.result.context_index));
      assert (!(result_go && current_established
                && (entry[0].bucket != current.result.bucket
                    || entry[0].way != current.result.way)));
      assert (!(probe_hit_valid && !entry_pop && entry_count == 3'(ENTRY_DEPTH)));
      assert (!(datagram_l4_error && frame_l4_error && result_go && current_datagram
                && datagram_head.l4_csum_error));
      assert (!(entry_pop && same_entry(write_bucket, write_way, write_valid, entry[0].bucket,
                                        entry[0].way)));
      assert (!(command_merge && (write_from_update || command_word != write_word)));
    end
  end

endmodule
