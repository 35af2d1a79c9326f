module egress
  import palmas_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // frame beats and their records
  input  logic               beat_valid,
  input  beat_t              beat,
  input  logic               hdr_valid,
  input  hdr_t               hdr,
  input  logic               res_valid,
  input  lookup_res_t        res,
  input  logic               dsc_valid,
  input  logic [127:0]       dsc,

  // reassembly deliveries
  input  logic               reasm_dsc_valid,
  input  logic [127:0]       reasm_dsc,
  input  logic [15:0]        reasm_pay_length,
  input  logic [4:0]         reasm_pay_start,
  output logic               reasm_dsc_ready,
  input  logic               reasm_line_valid,
  input  logic [255:0]       reasm_line,
  input  logic               reasm_line_last,
  output logic               reasm_line_ready,

  // absorbed fragments to reassembly
  output logic               absorb_valid,
  output beat_t              absorb_beat,

  // ingress flow control
  input  logic               queue_almost_full,
  output logic               ingress_hold,

  // payload stream
  output logic [255:0]       pay_tdata,
  output logic [31:0]        pay_tkeep,
  output logic               pay_tlast,
  output logic               pay_tvalid,
  input  logic               pay_tready,

  // descriptor stream
  output logic [127:0]       dsc_tdata,
  output logic               dsc_tvalid,
  input  logic               dsc_tready,

  output logic [EVENTS-1:0]  events
);

  // sizes
  localparam int CHAIN_DEPTH = 12;
  localparam int JOIN = CHAIN_DEPTH - 2;
  localparam int EXIT = CHAIN_DEPTH - 1;
  localparam int ENTRY_DEPTH = 4;
  localparam int ENTRY_HOLD = ENTRY_DEPTH - 2;
  localparam int RECORD_DEPTH = 16;
  localparam int FRAME_DSC_DEPTH = 6;
  localparam int OPEN_HOLD = FRAME_DSC_DEPTH - 1;
  localparam int REASM_DEPTH = 2;
  localparam int ORDER_DEPTH = 32;
  localparam int PAY_DEPTH = 2;
  localparam int DSC_DEPTH = 1;

  // a beat as the chain carries it, with its byte count instead of the keep
  typedef struct packed {
    logic                     first;
    logic                     last;
    logic                     user;
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [5:0]               count;
    logic [255:0]             data;
  } slot_t;

  // how the frame at the chain's join is delivered
  typedef struct packed {
    logic        deliver;
    logic        absorb;
    logic        strip;
    logic [4:0]  shift;
    logic [31:0] take_current;
    logic [2:0]  skip;
    logic [15:0] length;
  } plan_t;

  // what the exit needs of its beat
  typedef struct packed {
    logic        deliver;
    logic        absorb;
    logic        window;
    logic [5:0]  ip_room;
    logic [5:0]  fcs_room;
    logic [4:0]  shift;
    logic [31:0] take_current;
  } exit_t;

  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] n;
    n = '0;
    for (int i = 0; i < 32; i++)
      n = n + {5'd0, keep[i]};
    return n;
  endfunction

  function automatic logic [31:0] count_keep(input logic [5:0] n);
    logic [31:0] keep;
    for (int i = 0; i < 32; i++)
      keep[i] = 6'(i) < n;
    return keep;
  endfunction

  function automatic logic [31:0] shift_mask(input logic [4:0] shift);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++)
      mask[i] = 5'(i) >= shift;
    return mask;
  endfunction

  // room of a window, clipped to 0..33 where 33 means more than a beat
  function automatic logic [5:0] clip_room(input logic signed [7:0] room);
    if (room <= 8'sd0)
      return 6'd0;
    else if (room > 8'sd32)
      return 6'd33;
    else
      return room[5:0];
  endfunction

  logic                     advance;
  logic                     entry_pop;
  logic [$clog2(ENTRY_DEPTH):0] entry_count;
  slot_t                    entry_head;
  slot_t                    entry_slot;
  logic                     entry_in_frame;

  slot_t                    stage [CHAIN_DEPTH];
  logic [CHAIN_DEPTH-1:0]   stage_valid;
  logic [CHAIN_DEPTH-1:0]   stage_clk;

  // entry buffer

  always_comb begin
    entry_slot.first = beat.first;
    entry_slot.last = beat.last;
    entry_slot.user = beat.user;
    entry_slot.frame_id = beat.frame_id;
    entry_slot.count = keep_count(beat.keep);
    entry_slot.data = beat.data;
  end

  assign entry_pop = advance && entry_count != '0;

  egress_fifo #(
    .WIDTH ($bits(slot_t)),
    .DEPTH (ENTRY_DEPTH)
  ) u_entry (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (beat_valid),
    .push_data   (entry_slot),
    .pop         (entry_pop),
    .head        (entry_head),
    .count       (entry_count)
  );

  // the chain takes no bubble inside a frame, so a beat's successors sit right behind it
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_in_frame <= 1'b0;
    else if (entry_pop)
      entry_in_frame <= !entry_head.last;
  end

  // decision chain

  for (genvar i = 0; i < CHAIN_DEPTH; i++) begin : g_stage
    slot_t slot;
    logic  valid;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[i])
    );

    if (i == 0) begin : g_first
      always_ff @(posedge stage_clk[i]) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= entry_count != '0;
        slot <= entry_head;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[i]) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= stage_valid[i-1];
        slot <= stage[i-1];
      end
    end

    assign stage[i] = slot;
    assign stage_valid[i] = valid;
  end

  // records of each frame

  logic                          hdr_push;
  logic [15:0]                   hdr_length;
  logic [24:0]                   hdr_entry;
  logic [24:0]                   hdr_head;
  logic [$clog2(RECORD_DEPTH):0] hdr_count;
  logic                          res_frame;
  logic                          res_deliver;
  logic                          res_absorb;
  logic [2:0]                    res_entry;
  logic [2:0]                    res_head;
  logic [$clog2(RECORD_DEPTH):0] res_count;
  logic                          record_pop;

  // the transport payload length by the IP header is taken here, off the plan's path
  assign hdr_push = hdr_valid;
  assign hdr_length = hdr.ip_end > {8'd0, hdr.payload_offset} ? hdr.ip_end - {8'd0, hdr.payload_offset} : 16'd0;
  assign hdr_entry = {hdr.fragment, hdr.payload_offset, hdr_length};

  // results of reassembled datagrams belong to reasm's deliveries
  assign res_frame = res_valid && !res.datagram;
  assign res_absorb = res.frag_disposition == FRAG_ABSORB;
  assign res_deliver = !res_absorb && res.frag_disposition != FRAG_DROP;
  assign res_entry = {res_deliver, res_absorb, res.hit == HIT_ESTABLISHED};

  egress_fifo #(
    .WIDTH (25),
    .DEPTH (RECORD_DEPTH)
  ) u_hdr (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (hdr_push),
    .push_data   (hdr_entry),
    .pop         (record_pop),
    .head        (hdr_head),
    .count       (hdr_count)
  );

  egress_fifo #(
    .WIDTH (3),
    .DEPTH (RECORD_DEPTH)
  ) u_res (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (res_frame),
    .push_data   (res_entry),
    .pop         (record_pop),
    .head        (res_head),
    .count       (res_count)
  );

  // plan of the next frame to reach the join

  logic        plan_valid;
  plan_t       plan;
  plan_t       plan_new;
  logic        plan_take;
  logic        plan_clk;
  logic        head_fragment;
  logic [7:0]  head_offset;
  logic [15:0] head_length;

  assign {head_fragment, head_offset, head_length} = hdr_head;
  assign record_pop = (!plan_valid || plan_take) && hdr_count != '0 && res_count != '0;

  always_comb begin
    plan_new.deliver = res_head[2];
    plan_new.absorb = res_head[1];
    plan_new.strip = res_head[2] && res_head[0] && !head_fragment;
    if (plan_new.strip) begin
      plan_new.shift = head_offset[4:0];
      plan_new.skip = head_offset[7:5];
      plan_new.length = head_length;
    end else begin
      plan_new.shift = 5'd0;
      plan_new.skip = 3'd0;
      plan_new.length = 16'd0;
    end
    plan_new.take_current = shift_mask(plan_new.shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      plan_valid <= 1'b0;
    else if (record_pop)
      plan_valid <= 1'b1;
    else if (plan_take)
      plan_valid <= 1'b0;
  end

  palmas_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (record_pop || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan <= plan_new;
  end

  // join: each beat gets its window of payload bytes

  plan_t             frame;
  plan_t             current;
  exit_t             exit_ctl;
  exit_t             join_ctl;
  logic              join_window;
  logic signed [7:0] fcs_next;
  logic signed [7:0] fcs_start;
  logic signed [7:0] fcs_room_next;
  logic              fcs_far;

  assign current = stage[JOIN].first ? plan : frame;
  assign join_window = current.skip == 3'd0;

  // where the frame check sequence starts, from the start of the beat entering the join
  always_comb begin
    if (stage[JOIN-1].last)
      fcs_next = signed'({2'b00, stage[JOIN-1].count}) - 8'sd4;
    else if (stage[JOIN-2].last)
      fcs_next = signed'({2'b00, stage[JOIN-2].count}) + 8'sd28;
    else
      fcs_next = signed'({2'b00, stage[JOIN-3].count}) + 8'sd60;
  end

  // a beat that is not a frame's first shares the shift of the beat at the join, so its
  // room is taken a stage early; a first beat takes its own plan's shift at the join
  always_ff @(posedge stage_clk[JOIN]) begin
    fcs_far <= !(stage[JOIN-1].last || stage[JOIN-2].last || stage[JOIN-3].last);
    fcs_start <= fcs_next;
    fcs_room_next <= fcs_next - signed'({3'b000, current.shift});
  end

  always_comb begin
    join_ctl.deliver = current.deliver;
    join_ctl.absorb = current.absorb;
    join_ctl.window = join_window;
    if (!current.strip || current.length > 16'd32)
      join_ctl.ip_room = 6'd33;
    else
      join_ctl.ip_room = current.length[5:0];
    if (fcs_far)
      join_ctl.fcs_room = 6'd33;
    else if (stage[JOIN].first)
      join_ctl.fcs_room = clip_room(fcs_start - signed'({3'b000, plan.shift}));
    else
      join_ctl.fcs_room = clip_room(fcs_room_next);
    join_ctl.shift = current.shift;
    join_ctl.take_current = current.take_current;
  end

  assign plan_take = advance && stage_valid[JOIN] && stage[JOIN].first;

  always_ff @(posedge stage_clk[EXIT]) begin
    exit_ctl <= join_ctl;
    if (stage_valid[JOIN]) begin
      frame <= current;
      if (join_window)
        frame.length <= current.length > 16'd32 ? current.length - 16'd32 : 16'd0;
      else
        frame.skip <= current.skip - 3'd1;
    end
  end

  // exit

  logic [5:0]  frame_room;
  logic        frame_emit;
  logic        frame_wait;
  logic        frame_done;
  logic        absorb_here;
  logic        absorb_take;
  logic        join_wait;
  logic        entry_wait;
  logic        pay_room;
  logic        order_pay_valid;
  logic        order_pay_reasm;
  logic        order_dsc_valid;
  logic        order_dsc_reasm;

  assign frame_room = exit_ctl.ip_room < exit_ctl.fcs_room ? exit_ctl.ip_room : exit_ctl.fcs_room;
  assign frame_emit = advance && stage_valid[EXIT] && exit_ctl.deliver && exit_ctl.window
                   && frame_room != 6'd0;
  assign frame_done = advance && stage_valid[EXIT] && exit_ctl.deliver && stage[EXIT].last;
  assign absorb_here = stage_valid[EXIT] && exit_ctl.absorb;
  assign absorb_take = advance && absorb_here;

  // stall causes: no plan for a new frame, no room or no turn for a delivery, a gap inside a frame
  assign join_wait = stage_valid[JOIN] && stage[JOIN].first && !plan_valid;
  assign frame_wait = stage_valid[EXIT] && exit_ctl.deliver
                   && (!pay_room || !order_pay_valid || order_pay_reasm);
  assign entry_wait = entry_in_frame && entry_count == '0;
  assign advance = !(join_wait || frame_wait || entry_wait);

  // reassembly deliveries

  logic                         reasm_take;
  logic [$clog2(REASM_DEPTH):0] reasm_dsc_count;
  logic [127:0]                 reasm_dsc_head;
  logic [$clog2(REASM_DEPTH):0] reasm_pay_count;
  logic [20:0]                  reasm_pay_head;
  logic                         reasm_pay_pop;
  logic                         dsc_move_frame;
  logic                         dsc_move_reasm;

  assign reasm_take = reasm_dsc_valid && reasm_dsc_ready;

  egress_fifo #(
    .WIDTH (128),
    .DEPTH (REASM_DEPTH)
  ) u_reasm_dsc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (reasm_take),
    .push_data   (reasm_dsc),
    .pop         (dsc_move_reasm),
    .head        (reasm_dsc_head),
    .count       (reasm_dsc_count)
  );

  egress_fifo #(
    .WIDTH (21),
    .DEPTH (REASM_DEPTH)
  ) u_reasm_pay (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (reasm_take),
    .push_data   ({reasm_pay_start, reasm_pay_length}),
    .pop         (reasm_pay_pop),
    .head        (reasm_pay_head),
    .count       (reasm_pay_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      reasm_dsc_ready <= 1'b0;
    else
      reasm_dsc_ready <= reasm_dsc_count + {1'b0, reasm_take} - {1'b0, dsc_move_reasm} < 2'(REASM_DEPTH)
                      && reasm_pay_count + {1'b0, reasm_take} - {1'b0, reasm_pay_pop} < 2'(REASM_DEPTH);
  end

  // reassembly payload: the lines of the delivery at the payload turn

  logic         line_pop;
  logic         line_head_valid;
  logic [255:0] line_head;
  logic         line_head_last;
  logic         line_next_valid;
  logic [255:0] line_next;
  logic         line_flush;
  logic         reasm_open;
  logic [4:0]   line_shift;
  logic [31:0]  line_take_current;
  logic [15:0]  line_length;
  logic         line_turn;
  logic         line_emit;
  logic         line_end;
  logic         line_empty;

  assign line_turn = order_pay_valid && order_pay_reasm && reasm_open && !line_flush;
  assign line_empty = line_turn && line_length == 16'd0;
  assign line_emit = line_turn && line_length != 16'd0 && line_head_valid
                  && (line_next_valid || line_head_last) && pay_room && !absorb_here;
  assign line_end = line_length <= 16'd32;
  assign line_pop = line_emit || (line_flush && line_head_valid);
  assign reasm_pay_pop = !reasm_open && reasm_pay_count != '0;

  egress_lines u_lines (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .line_valid  (reasm_line_valid),
    .line        (reasm_line),
    .line_last   (reasm_line_last),
    .line_ready  (reasm_line_ready),
    .pop         (line_pop),
    .head_valid  (line_head_valid),
    .head        (line_head),
    .head_last   (line_head_last),
    .next_valid  (line_next_valid),
    .next        (line_next)
  );

  // lines past the end of a delivery are dropped up to its last line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reasm_open <= 1'b0;
      line_flush <= 1'b0;
    end else begin
      if (reasm_pay_pop)
        reasm_open <= 1'b1;
      else if (line_empty || (line_emit && line_end))
        reasm_open <= 1'b0;
      if (line_emit && line_end && !line_head_last)
        line_flush <= 1'b1;
      else if (line_flush && line_head_valid && line_head_last)
        line_flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reasm_pay_pop) begin
      line_shift <= reasm_pay_head[20:16];
      line_take_current <= shift_mask(reasm_pay_head[20:16]);
      line_length <= reasm_pay_head[15:0];
    end else if (line_emit) begin
      line_length <= line_end ? 16'd0 : line_length - 16'd32;
    end
  end

  // aligner and output register, shared by payload beats and absorbed beats

  logic         use_lines;
  logic [255:0] aligned;
  logic [5:0]   emit_bytes;
  logic         emit_last;
  logic         out_load;
  logic         out_clk;
  logic         pay_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic         out_first;
  logic         out_user;
  logic [FRAME_ID_BITS-1:0] out_frame_id;
  logic [1:0]   pay_reserved;
  logic         pay_take;

  assign use_lines = order_pay_reasm && !absorb_here;

  egress_align u_align (
    .current      (use_lines ? line_head : stage[EXIT].data),
    .following    (use_lines ? line_next : stage[JOIN].data),
    .take_current (use_lines ? line_take_current : exit_ctl.take_current),
    .shift        (use_lines ? line_shift : exit_ctl.shift),
    .aligned      (aligned)
  );

  always_comb begin
    if (absorb_here) begin
      emit_bytes = stage[EXIT].count;
      emit_last = stage[EXIT].last;
    end else if (order_pay_reasm) begin
      emit_bytes = line_end ? line_length[5:0] : 6'd32;
      emit_last = line_end;
    end else begin
      emit_bytes = frame_room[5] ? 6'd32 : frame_room;
      emit_last = frame_room != 6'd33;
    end
  end

  assign out_load = frame_emit || line_emit || absorb_take;

  palmas_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= aligned;
    out_keep <= count_keep(emit_bytes);
    out_last <= emit_last;
    out_first <= stage[EXIT].first;
    out_user <= stage[EXIT].user;
    out_frame_id <= stage[EXIT].frame_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      absorb_valid <= 1'b0;
    end else begin
      pay_valid <= frame_emit || line_emit;
      absorb_valid <= absorb_take;
    end
  end

  always_comb begin
    absorb_beat.data = out_data;
    absorb_beat.keep = out_keep;
    absorb_beat.first = out_first;
    absorb_beat.last = out_last;
    absorb_beat.user = out_user;
    absorb_beat.frame_id = out_frame_id;
  end

  // beats held or on their way to the port, counted against the port buffer
  assign pay_take = pay_tvalid && pay_tready;
  assign pay_room = pay_reserved < 2'(PAY_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pay_reserved <= '0;
    else
      pay_reserved <= pay_reserved + {1'b0, frame_emit || line_emit} - {1'b0, pay_take};
  end

  egress_port #(
    .WIDTH (289),
    .DEPTH (PAY_DEPTH)
  ) u_pay (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (pay_valid),
    .push_data   ({out_last, out_keep, out_data}),
    .stored      (),
    .out_valid   (pay_tvalid),
    .out_data    ({pay_tlast, pay_tkeep, pay_tdata}),
    .out_ready   (pay_tready)
  );

  // delivery order

  egress_order #(
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_frame (res_frame && res_deliver),
    .push_reasm (reasm_take),
    .pop_dsc    (dsc_move_frame || dsc_move_reasm),
    .pop_pay    (frame_done || line_empty || (line_emit && line_end)),
    .dsc_valid  (order_dsc_valid),
    .dsc_reasm  (order_dsc_reasm),
    .pay_valid  (order_pay_valid),
    .pay_reasm  (order_pay_reasm)
  );

  // descriptors

  logic [$clog2(FRAME_DSC_DEPTH):0] frame_dsc_count;
  logic [127:0]                     frame_dsc_head;
  logic [$clog2(DSC_DEPTH+2)-1:0]   dsc_stored;
  logic                             dsc_room;

  egress_fifo #(
    .WIDTH (128),
    .DEPTH (FRAME_DSC_DEPTH)
  ) u_frame_dsc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (dsc_valid),
    .push_data   (dsc),
    .pop         (dsc_move_frame),
    .head        (frame_dsc_head),
    .count       (frame_dsc_count)
  );

  assign dsc_room = dsc_stored <= 2'(DSC_DEPTH);
  assign dsc_move_frame = order_dsc_valid && !order_dsc_reasm && frame_dsc_count != '0 && dsc_room;
  assign dsc_move_reasm = order_dsc_valid && order_dsc_reasm && reasm_dsc_count != '0 && dsc_room;

  egress_port #(
    .WIDTH (128),
    .DEPTH (DSC_DEPTH)
  ) u_dsc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (dsc_move_frame || dsc_move_reasm),
    .push_data   (order_dsc_reasm ? reasm_dsc_head : frame_dsc_head),
    .stored      (dsc_stored),
    .out_valid   (dsc_tvalid),
    .out_data    (dsc_tdata),
    .out_ready   (dsc_tready)
  );

  // ingress hold

  logic [4:0] frames_open;
  logic [4:0] frames_open_next;
  logic [$clog2(ENTRY_DEPTH):0] entry_count_next;
  logic       hold;

  // frames between their first beat here and their descriptor's move, against the descriptor buffer
  assign frames_open_next = frames_open + {4'd0, beat_valid && beat.first}
                          - {4'd0, res_frame && !res_deliver} - {4'd0, dsc_move_frame};
  assign entry_count_next = entry_count + {2'd0, beat_valid} - {2'd0, entry_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_open <= '0;
      hold <= 1'b0;
    end else begin
      frames_open <= frames_open_next;
      hold <= entry_count_next >= 3'(ENTRY_HOLD) || frames_open_next >= 5'(OPEN_HOLD);
    end
  end

  assign ingress_hold = hold || queue_almost_full;

  // events, only those counted here

  logic descriptor_sent;
  logic payload_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_sent <= 1'b0;
      payload_sent <= 1'b0;
    end else begin
      descriptor_sent <= dsc_tvalid && dsc_tready;
      payload_sent <= pay_tvalid && pay_tready && pay_tlast;
    end
  end

  always_comb begin
    events = '0;
    events[EVENT_DESCRIPTOR] = descriptor_sent;
    events[EVENT_PAYLOAD] = payload_sent;
  end

endmodule
