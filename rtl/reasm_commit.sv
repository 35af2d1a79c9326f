module reasm_commit
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           quiet,
  input  logic                           hold,
  input  logic                           head_ready,
  input  fragment_t                      head,
  input  verdict_t                       head_verdict,
  input  context_t [CONTEXTS-1:0]        contexts,
  input  logic [CONTEXTS-1:0]            pending_behind,

  output logic                           busy,
  output logic                           pop,
  output logic [CONTEXTS-1:0]            target,
  output context_update_t                update,
  output logic [CONTEXTS-1:0]            closing,
  output logic [CONTEXTS-1:0]            aborting,

  output logic                           queue_push,
  output logic [CONTEXT_BITS-1:0]        queue_index,
  output logic                           bypass_insert,
  output datagram_key_t                  bypass_key,

  output logic                           bad_event,
  output logic                           done_event,
  output logic                           abort_event
);

  // prepare: a commit reads its context in a cycle after which no check can write it

  logic                           prepare;
  logic [CONTEXTS-1:0]            owner;
  context_t                       selected;
  logic                           open;
  logic [15:0]                    sum_new;
  logic                           last_committed_new;
  logic [10:0]                    total_last;
  logic                           covered;
  logic [SLOTS-1:0]               holder;
  logic [SLOTS-1:0]               spare;
  range_t                         holder_range;
  logic                           keep_left;
  logic                           keep_right;
  range_t                         left_piece;
  range_t                         right_piece;
  logic                           others_held;

  logic                           apply;
  logic [CONTEXTS-1:0]            apply_target;
  logic                           apply_good;
  logic [15:0]                    apply_sum;
  logic                           apply_last_committed;
  logic                           apply_complete;
  logic                           apply_last_clear;
  logic [SLOTS-1:0]               apply_first_slot;
  range_t                         apply_first_range;
  logic [SLOTS-1:0]               apply_second_slot;
  range_t                         apply_second_range;
  logic                           apply_release;
  logic                           apply_abort;
  logic [CONTEXT_BITS-1:0]        apply_index;

  assign prepare = head_ready && quiet && !hold && !apply;
  assign busy = prepare || apply;

  always_comb begin
    owner = '0;
    owner[head.context_index] = 1'b1;
  end

  always_comb begin
    selected = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (owner[c]) begin
        selected = selected | contexts[c];
      end
    end
  end

  assign open = selected.state == STATE_OPEN;

  // a good fragment: its sum, and the datagram complete once one range spans it all
  assign sum_new = ones_add(selected.sum, head_verdict.sum);
  assign last_committed_new = selected.last_committed || head.last_fragment;
  assign total_last = 11'((selected.total - 15'd1) >> 3);

  always_comb begin
    covered = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected.slot[s].valid && selected.slot[s].first == 11'd0 && selected.slot[s].last == total_last) begin
        covered = 1'b1;
      end
    end
  end

  // a bad fragment: its units leave the range that holds them, which may split in two
  always_comb begin
    holder = '0;
    holder_range = '0;
    others_held = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected.slot[s].valid && selected.slot[s].first <= head.first && head.last <= selected.slot[s].last) begin
        holder[s] = 1'b1;
        holder_range = selected.slot[s];
      end else if (selected.slot[s].valid) begin
        others_held = 1'b1;
      end
    end
  end

  always_comb begin
    spare = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!selected.slot[s].valid) begin
        spare = '0;
        spare[s] = 1'b1;
      end
    end
  end

  assign keep_left = holder_range.first < head.first;
  assign keep_right = head.last < holder_range.last;
  assign left_piece = {1'b1, holder_range.first, head.first - 11'd1};
  assign right_piece = {1'b1, head.last + 11'd1, holder_range.last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      apply_target <= owner;
      apply_index <= head.context_index;
      apply_good <= head_verdict.good;
      apply_sum <= sum_new;
      apply_last_committed <= last_committed_new;
      apply_complete <= head_verdict.good && open && last_committed_new && covered
                        && !pending_behind[head.context_index];
      apply_last_clear <= !head_verdict.good && head.last_fragment;
      apply_first_slot <= holder;
      if (keep_left) begin
        apply_first_range <= left_piece;
      end else if (keep_right) begin
        apply_first_range <= right_piece;
      end else begin
        apply_first_range <= '0;
      end
      apply_second_slot <= (keep_left && keep_right) ? spare : '0;
      apply_second_range <= right_piece;
      apply_release <= !head_verdict.good && open && !others_held && !keep_left && !keep_right
                       && !pending_behind[head.context_index];
      apply_abort <= !head_verdict.good && open && keep_left && keep_right && spare == '0;
    end
  end

  // apply
  assign pop = apply;
  assign target = apply ? apply_target : '0;

  always_comb begin
    update = '0;
    if (apply_good) begin
      update.sum_we = 1'b1;
      update.sum = apply_sum;
      update.last_committed_we = 1'b1;
      update.last_committed = apply_last_committed;
      update.state_we = apply_complete;
      update.state = STATE_COMPLETE;
    end else begin
      update.slot_we = apply_first_slot | apply_second_slot;
      for (int s = 0; s < SLOTS; s++) begin
        update.slot[s] = apply_first_slot[s] ? apply_first_range : apply_second_range;
      end
      update.last_claimed_we = apply_last_clear;
      if (apply_release) begin
        update.state_we = 1'b1;
        update.state = STATE_RELEASE;
      end
      if (apply_abort) begin
        update.state_we = 1'b1;
        update.state = STATE_ABORT;
        update.reason_we = 1'b1;
        update.reason = REASON_FIFTH_RANGE;
      end
    end
  end

  assign closing = (apply && ((apply_good && apply_complete) || (!apply_good && apply_release))) ? apply_target : '0;
  assign aborting = (apply && !apply_good && apply_abort) ? apply_target : '0;

  assign queue_push = apply && ((apply_good && apply_complete) || (!apply_good && apply_abort));
  assign queue_index = apply_index;

  always_comb begin
    bypass_key = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (apply_target[c]) begin
        bypass_key = bypass_key | contexts[c].key;
      end
    end
  end

  assign bypass_insert = apply && !apply_good && apply_abort;

  assign bad_event = apply && !apply_good;
  assign done_event = apply && apply_good && apply_complete;
  assign abort_event = bypass_insert;

endmodule
