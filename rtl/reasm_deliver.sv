module reasm_deliver
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           queue_push,
  input  logic [CONTEXT_BITS-1:0]        queue_index,

  // aborts found at header time wait until the fragments checked before them are settled
  input  logic                           hold_push,
  input  logic [CONTEXT_BITS-1:0]        hold_index,
  input  logic [INFLIGHT_BITS:0]         push_count,
  input  logic [INFLIGHT_BITS:0]         settle_count,
  output logic                           hold_release,

  input  context_t [CONTEXTS-1:0]        contexts,
  input  logic [CONTEXTS-1:0]            pending,
  input  logic [3:0][31:0]               local_addr,

  // completed datagrams to lookup and back
  output logic                           rejoin_valid,
  output rejoin_req_t                    rejoin,
  input  logic                           rejoin_ready,
  output logic                           dgram_info_valid,
  output datagram_info_t                 dgram_info,
  input  logic                           dgram_done_valid,
  input  datagram_done_t                 dgram_done,

  // deliveries to egress
  output logic                           dsc_valid,
  output logic [127:0]                   dsc,
  output logic [15:0]                    pay_length,
  output logic [4:0]                     pay_start,
  input  logic                           dsc_ready,

  // buffer reads
  output logic                           read_start,
  output logic                           read_fact,
  output logic [CONTEXT_BITS-1:0]        read_context,
  output logic [8:0]                     read_first,
  output logic [8:0]                     read_last,
  input  logic                           read_done,
  input  logic [255:0]                   read_line,

  output logic [CONTEXTS-1:0]            target,
  output context_update_t                update
);

  // held aborts, one at most for each context

  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] held;
  logic [CONTEXTS-1:0][INFLIGHT_BITS:0] held_mark;
  logic [QUEUE_BITS-1:0]          held_head;
  logic [QUEUE_BITS-1:0]          held_tail;
  logic [QUEUE_BITS:0]            held_count;
  logic [2**QUEUE_BITS-1:0][CONTEXT_BITS-1:0] held_read;
  logic [2**QUEUE_BITS-1:0][INFLIGHT_BITS:0] held_mark_read;

  // with a context count that is not a power of two, pointer codes past the last entry read an entry too
  for (genvar i = 0; i < 2 ** QUEUE_BITS; i++) begin : g_held_read
    assign held_read[i] = held[entry_of(i, CONTEXTS)];
    assign held_mark_read[i] = held_mark[entry_of(i, CONTEXTS)];
  end

  assign hold_release = held_count != '0 && held_mark_read[held_head] == settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_head <= '0;
      held_tail <= '0;
      held_count <= '0;
    end else begin
      if (hold_push) begin
        held_tail <= (held_tail == QUEUE_BITS'(CONTEXTS - 1)) ? '0 : held_tail + 1'b1;
      end
      if (hold_release) begin
        held_head <= (held_head == QUEUE_BITS'(CONTEXTS - 1)) ? '0 : held_head + 1'b1;
      end
      held_count <= held_count + (QUEUE_BITS + 1)'(hold_push) - (QUEUE_BITS + 1)'(hold_release);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_push) begin
      held[held_tail] <= hold_index;
      held_mark[held_tail] <= push_count;
    end
  end

  // contexts in the order they completed or aborted

  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] queue;
  logic [QUEUE_BITS-1:0]          queue_head;
  logic [QUEUE_BITS-1:0]          queue_tail;
  logic [QUEUE_BITS:0]            queue_count;
  logic                           queue_pop;
  logic                           queue_in;
  logic [CONTEXT_BITS-1:0]        queue_in_index;
  logic [2**QUEUE_BITS-1:0][CONTEXT_BITS-1:0] queue_read;

  for (genvar i = 0; i < 2 ** QUEUE_BITS; i++) begin : g_queue_read
    assign queue_read[i] = queue[entry_of(i, CONTEXTS)];
  end

  assign queue_in = hold_release || queue_push;
  assign queue_in_index = hold_release ? held_read[held_head] : queue_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_in) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(CONTEXTS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(CONTEXTS - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_in) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_in) begin
      queue[queue_tail] <= queue_in_index;
    end
  end

  typedef enum logic [3:0] {
    DELIVER_IDLE,
    DELIVER_FACT,
    DELIVER_FACT_WAIT,
    DELIVER_SUM,
    DELIVER_REJOIN,
    DELIVER_DONE_WAIT,
    DELIVER_DESCRIPTOR,
    DELIVER_LINES,
    DELIVER_FINISH,
    DELIVER_DRAIN,
    DELIVER_PICK,
    DELIVER_BUILD,
    DELIVER_RANGE
  } deliver_state_t;

  deliver_state_t                 state;
  logic                           aborted;
  logic [CONTEXT_BITS-1:0]        current;
  logic [CONTEXTS-1:0]            current_onehot;
  context_t                       selected;
  logic [2:0]                     term;
  logic [15:0]                    sum;
  logic [15:0]                    term_value;
  logic                           csum_error;
  logic [SLOTS-1:0]               pick;
  range_t                         picked;
  logic [SLOTS-1:0]               chosen;
  logic [15:0]                    range_offset;
  logic [15:0]                    range_length;
  logic [10:0]                    total_last;
  logic                           range_last;
  logic [15:0]                    payload_end;
  logic [15:0]                    pay_start_offset;

  assign queue_pop = state == DELIVER_IDLE && queue_count != '0;

  always_comb begin
    current_onehot = '0;
    current_onehot[current] = 1'b1;
  end

  always_comb begin
    selected = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (current_onehot[c]) begin
        selected = selected | contexts[c];
      end
    end
  end

  // first line of the datagram: ports, sequence, flags, header length, UDP checksum field
  logic [15:0]                    source_port;
  logic [15:0]                    destination_port;
  logic [31:0]                    sequence_number;
  logic [3:0]                     data_offset;
  logic [7:0]                     flags;
  logic [15:0]                    udp_checksum;

  assign source_port = {read_line[7:0], read_line[15:8]};
  assign destination_port = {read_line[23:16], read_line[31:24]};
  assign sequence_number = {read_line[39:32], read_line[47:40], read_line[55:48], read_line[63:56]};
  assign udp_checksum = {read_line[55:48], read_line[63:56]};
  assign data_offset = read_line[103:100];
  assign flags = read_line[111:104];

  // transport sum with the pseudo-header, one term a cycle, each term registered before it is added
  logic [15:0]                    sum_term;
  logic [31:0]                    local_word;

  assign local_word = local_addr[selected.key.local_index];

  always_comb begin
    case (term)
      3'd0: sum_term = selected.key.source[31:16];
      3'd1: sum_term = selected.key.source[15:0];
      3'd2: sum_term = local_word[31:16];
      3'd3: sum_term = local_word[15:0];
      3'd4: sum_term = selected.key.udp ? 16'd17 : 16'd6;
      default: sum_term = {1'b0, selected.total};
    endcase
  end

  // the lowest held range goes first
  always_comb begin
    pick = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick[s] = selected.slot[s].valid;
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && selected.slot[t].valid && selected.slot[t].first < selected.slot[s].first) begin
          pick[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chosen[s]) begin
        picked = picked | selected.slot[s];
      end
    end
  end

  assign total_last = 11'((selected.total - 15'd1) >> 3);
  assign range_offset = {2'b00, picked.first, 3'b000};

  // only the range holding the last fragment ends in the total's unit, since no range goes past it
  assign range_last = selected.last_committed && picked.last == total_last;

  always_comb begin
    if (range_last) begin
      range_length = {1'b0, selected.total} - range_offset;
    end else begin
      range_length = {1'b0, {1'b0, picked.last} - {1'b0, picked.first} + 12'd1, 3'b000};
    end
  end

  assign payload_end = pay_start_offset + pay_length - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DELIVER_IDLE;
    end else begin
      case (state)
        DELIVER_IDLE: begin
          if (queue_count != '0) begin
            state <= DELIVER_DRAIN;
          end
        end
        // the context's fragments must have their data written
        DELIVER_DRAIN: begin
          if ((pending & current_onehot) == '0) begin
            state <= (selected.state == STATE_COMPLETE) ? DELIVER_FACT : DELIVER_PICK;
          end
        end
        DELIVER_FACT: begin
          state <= DELIVER_FACT_WAIT;
        end
        DELIVER_FACT_WAIT: begin
          if (read_done) begin
            state <= DELIVER_SUM;
          end
        end
        DELIVER_SUM: begin
          if (term == 3'd6) begin
            state <= DELIVER_REJOIN;
          end
        end
        DELIVER_REJOIN: begin
          if (rejoin_ready) begin
            state <= DELIVER_DONE_WAIT;
          end
        end
        DELIVER_DONE_WAIT: begin
          if (dgram_done_valid) begin
            state <= DELIVER_DESCRIPTOR;
          end
        end
        DELIVER_PICK: begin
          if (pick == '0) begin
            state <= DELIVER_FINISH;
          end else begin
            state <= DELIVER_BUILD;
          end
        end
        DELIVER_BUILD: begin
          state <= DELIVER_DESCRIPTOR;
        end
        DELIVER_DESCRIPTOR: begin
          if (dsc_ready) begin
            if (pay_length == 16'd0) begin
              state <= aborted ? DELIVER_RANGE : DELIVER_FINISH;
            end else begin
              state <= DELIVER_LINES;
            end
          end
        end
        DELIVER_LINES: begin
          if (read_done) begin
            state <= aborted ? DELIVER_RANGE : DELIVER_FINISH;
          end
        end
        DELIVER_RANGE: begin
          state <= DELIVER_PICK;
        end
        DELIVER_FINISH: begin
          state <= DELIVER_IDLE;
        end
        default: begin
          state <= DELIVER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current <= queue_read[queue_head];
    end
    if (state == DELIVER_DRAIN) begin
      aborted <= selected.state != STATE_COMPLETE;
    end
    if (state == DELIVER_FACT_WAIT) begin
      term <= '0;
      term_value <= '0;
      sum <= selected.sum;
    end else if (state == DELIVER_SUM) begin
      term <= term + 3'd1;
      term_value <= sum_term;
      sum <= ones_add(sum, term_value);
    end
    if (state == DELIVER_DONE_WAIT && dgram_done_valid) begin
      dsc <= dgram_done.descriptor;
      pay_length <= dgram_done.length;
      pay_start_offset <= dgram_done.start_offset;
    end
    if (state == DELIVER_PICK) begin
      chosen <= pick;
    end
    if (state == DELIVER_BUILD) begin
      dsc <= {KIND_RANGE, selected.reason, selected.key.udp ? 8'd17 : 8'd6, selected.key.local_index,
              selected.key.ident, selected.key.source, range_offset, range_last, 30'd0, range_length};
      pay_length <= range_length;
      pay_start_offset <= range_offset;
    end
  end

  // no checksum when a UDP datagram carries zero in its checksum field
  assign csum_error = sum != 16'hFFFF && !(selected.key.udp && udp_checksum == 16'd0);

  assign rejoin_valid = state == DELIVER_REJOIN;
  assign rejoin.context_index = current;
  assign rejoin.src_addr = selected.key.source;
  assign rejoin.local_index = selected.key.local_index;
  assign rejoin.protocol = selected.key.udp ? 8'd17 : 8'd6;
  assign rejoin.src_port = source_port;
  assign rejoin.dst_port = destination_port;

  assign dgram_info_valid = rejoin_valid && rejoin_ready;
  assign dgram_info.context_index = current;
  assign dgram_info.l4 = selected.key.udp ? L4_UDP : L4_TCP;
  assign dgram_info.l4_csum_error = csum_error;
  assign dgram_info.tcp_seq = selected.key.udp ? 32'd0 : sequence_number;
  assign dgram_info.tcp_syn = !selected.key.udp && flags[1];
  assign dgram_info.tcp_fin = !selected.key.udp && flags[0];
  assign dgram_info.total_length = {1'b0, selected.total};
  assign dgram_info.transport_header_length = selected.key.udp ? 8'd8 : {2'b00, data_offset, 2'b00};

  assign dsc_valid = state == DELIVER_DESCRIPTOR;
  assign pay_start = pay_start_offset[4:0];

  assign read_start = (state == DELIVER_FACT) || (state == DELIVER_DESCRIPTOR && dsc_ready && pay_length != 16'd0);
  assign read_fact = state == DELIVER_FACT;
  assign read_context = current;
  assign read_first = (state == DELIVER_FACT) ? 9'd0 : pay_start_offset[13:5];
  assign read_last = (state == DELIVER_FACT) ? 9'd0 : payload_end[13:5];

  // a delivered range leaves the context; a finished context gives back its pages
  assign target = (state == DELIVER_RANGE || state == DELIVER_FINISH) ? current_onehot : '0;

  always_comb begin
    update = '0;
    if (state == DELIVER_RANGE) begin
      update.slot_we = chosen;
    end
    if (state == DELIVER_FINISH) begin
      update.state_we = 1'b1;
      update.state = STATE_RELEASE;
    end
  end

endmodule
