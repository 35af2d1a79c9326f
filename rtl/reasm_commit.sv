module reasm_commit
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           header_busy,
  input  logic [CONTEXTS-1:0]            context_busy,
  input  logic                           hold,

  input  fragment_t [INFLIGHT-1:0]       entry,
  input  verdict_t [INFLIGHT-1:0]        verdict,
  input  logic [INFLIGHT-1:0]            written,
  input  logic [INFLIGHT_BITS-1:0]       head_index,
  input  logic                           head_valid,
  input  logic                           head_settled,
  input  logic [INFLIGHT_BITS-1:0]       settle_index,
  input  logic                           settle_valid,
  input  context_t [CONTEXTS-1:0]        contexts,
  input  logic [CONTEXTS-1:0]            pending_behind,
  input  logic [CONTEXTS-1:0]            unsettled_behind,

  output logic                           busy,
  output logic                           settle,
  output logic                           pop,
  output logic [CONTEXTS-1:0]            target,
  output context_update_t                update,
  output logic [CONTEXTS-1:0]            closing,
  output logic [CONTEXTS-1:0]            aborting,

  output logic                           queue_push,
  output logic [CONTEXT_BITS-1:0]        queue_index,
  output logic                           bypass_insert,
  output datagram_key_t                  bypass_key,

  // pages that a bad fragment took and no range still uses
  output logic                           give_back,
  output logic [CONTEXT_BITS-1:0]        give_back_context,
  output logic [PAGES-1:0]               give_back_pages,

  output logic                           bad_event,
  output logic                           done_event,
  output logic                           abort_event
);

  // settle: each fragment in order once its verdict is in; a good one adds its sum and may
  // complete the datagram, a bad one gives its range back at once
  // retire: a fragment whose data is written leaves; a bad one may leave its context empty

  logic                           settle_ready;
  logic                           retire_ready;
  logic                           retire_bad;

  assign settle_ready = settle_valid && verdict[settle_index].seen;
  assign retire_ready = head_valid && head_settled && written[head_index];
  assign retire_bad = retire_ready && !verdict[head_index].good;

  // load: the step's fragment is taken into registers first
  // prepare: a step reads its context in a cycle after which no check writes it, and a
  // range given back must not change under a check that has already read it

  logic                           loaded;
  logic                           load;
  logic                           prepare;
  logic                           settling;
  fragment_t                      fragment;
  verdict_t                       fragment_verdict;
  logic                           good;
  logic [CONTEXTS-1:0]            owner;
  context_t                       selected;
  logic                           open;
  logic [15:0]                    sum_new;
  logic                           last_committed_new;
  logic [10:0]                    total_last;
  logic                           covered;
  logic                           held;
  logic [SLOTS-1:0]               holder;
  logic [SLOTS-1:0]               spare;
  range_t                         holder_range;
  logic                           keep_left;
  logic                           keep_right;
  range_t                         left_piece;
  range_t                         right_piece;
  logic [PAGES-1:0]               used_pages;

  logic                           apply;
  logic                           apply_settle;
  logic [CONTEXTS-1:0]            apply_target;
  logic [CONTEXT_BITS-1:0]        apply_index;
  logic                           apply_good;
  logic [15:0]                    apply_sum;
  logic                           apply_last_committed;
  logic                           apply_complete;
  logic                           apply_release;
  logic                           apply_last_clear;
  logic [SLOTS-1:0]               apply_first_slot;
  range_t                         apply_first_range;
  logic [SLOTS-1:0]               apply_second_slot;
  range_t                         apply_second_range;
  logic                           apply_abort;
  logic [PAGES-1:0]               apply_unused;
  logic [PAGES-1:0]               apply_claimed;

  // the settle pointer and the head move only in apply, so a step is loaded after it
  assign load = !loaded && !apply && (settle_ready || retire_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (prepare) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      settling <= settle_ready;
      fragment <= entry[settle_ready ? settle_index : head_index];
      fragment_verdict <= verdict[settle_ready ? settle_index : head_index];
    end
  end

  assign good = fragment_verdict.good;
  assign prepare = loaded && (context_busy & owner) == '0 && !(settling && !good && header_busy) && !hold;
  assign busy = loaded || apply;

  always_comb begin
    owner = '0;
    owner[fragment.context_index] = 1'b1;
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
  assign sum_new = ones_add(selected.sum, fragment_verdict.sum);
  assign last_committed_new = selected.last_committed || fragment.last_fragment;
  assign total_last = 11'((selected.total - 15'd1) >> 3);

  always_comb begin
    covered = 1'b0;
    held = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected.slot[s].valid && selected.slot[s].first == 11'd0 && selected.slot[s].last == total_last) begin
        covered = 1'b1;
      end
      if (selected.slot[s].valid) begin
        held = 1'b1;
      end
    end
  end

  // the bad fragment's units leave the range that holds them, which may split in two
  always_comb begin
    holder = '0;
    holder_range = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected.slot[s].valid && selected.slot[s].first <= fragment.first && fragment.last <= selected.slot[s].last) begin
        holder[s] = 1'b1;
        holder_range = selected.slot[s];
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

  always_comb begin
    used_pages = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected.slot[s].valid) begin
        used_pages = used_pages | page_span(selected.slot[s].first[10:7], selected.slot[s].last[10:7]);
      end
    end
  end

  assign keep_left = holder_range.first < fragment.first;
  assign keep_right = fragment.last < holder_range.last;
  assign left_piece = {1'b1, holder_range.first, fragment.first - 11'd1};
  assign right_piece = {1'b1, fragment.last + 11'd1, holder_range.last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      apply_settle <= settling;
      apply_target <= owner;
      apply_index <= fragment.context_index;
      apply_good <= good;
      apply_sum <= sum_new;
      apply_last_committed <= last_committed_new;
      apply_complete <= good && open && last_committed_new && covered && (unsettled_behind & owner) == '0;
      apply_release <= open && !held && (pending_behind & owner) == '0;
      apply_last_clear <= fragment.last_fragment;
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
      apply_abort <= open && keep_left && keep_right && spare == '0;
      apply_unused <= page_span(fragment.first[10:7], fragment.last[10:7]) & ~used_pages & selected.claimed;
      apply_claimed <= selected.claimed & ~(page_span(fragment.first[10:7], fragment.last[10:7]) & ~used_pages);
    end
  end

  // apply
  logic                           take_back;
  logic                           complete_now;
  logic                           release_now;
  logic                           abort_now;

  assign take_back = apply && apply_settle && !apply_good;
  assign complete_now = apply && apply_settle && apply_good && apply_complete;
  assign release_now = apply && !apply_settle && apply_release;
  assign abort_now = take_back && apply_abort;

  assign settle = apply && apply_settle;
  assign target = apply ? apply_target : '0;

  always_comb begin
    update = '0;
    if (apply_settle && apply_good) begin
      update.sum_we = 1'b1;
      update.sum = apply_sum;
      update.last_committed_we = 1'b1;
      update.last_committed = apply_last_committed;
      if (apply_complete) begin
        update.state_we = 1'b1;
        update.state = STATE_COMPLETE;
      end
    end
    if (apply_settle && !apply_good) begin
      update.slot_we = apply_first_slot | apply_second_slot;
      for (int s = 0; s < SLOTS; s++) begin
        update.slot[s] = apply_first_slot[s] ? apply_first_range : apply_second_range;
      end
      update.last_claimed_we = apply_last_clear;
      if (apply_abort) begin
        update.state_we = 1'b1;
        update.state = STATE_ABORT;
        update.reason_we = 1'b1;
        update.reason = REASON_FIFTH_RANGE;
      end
    end
    if (!apply_settle && apply_release) begin
      update.state_we = 1'b1;
      update.state = STATE_RELEASE;
    end
    if (!apply_settle && !apply_release) begin
      update.claimed_load = 1'b1;
      update.claimed = apply_claimed;
    end
  end

  // a good fragment leaves as soon as its data is written; a bad one after its context check
  assign pop = (apply && !apply_settle) || (retire_ready && !retire_bad && !(apply && !apply_settle));

  assign closing = (complete_now || release_now) ? apply_target : '0;
  assign aborting = abort_now ? apply_target : '0;

  assign queue_push = complete_now || abort_now;
  assign queue_index = apply_index;

  always_comb begin
    bypass_key = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (apply_target[c]) begin
        bypass_key = bypass_key | contexts[c].key;
      end
    end
  end

  assign bypass_insert = abort_now;

  // a context left empty gives back all its pages through the release instead
  assign give_back = apply && !apply_settle && !apply_release && apply_unused != '0;
  assign give_back_context = apply_index;
  assign give_back_pages = apply_unused;

  assign bad_event = take_back;
  assign done_event = complete_now;
  assign abort_event = abort_now;

endmodule
