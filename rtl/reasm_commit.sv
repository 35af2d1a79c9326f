module reasm_commit
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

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
  input  logic [CONTEXTS-1:0]            unsettled_behind,

  output logic                           busy,
  output logic                           settle,
  output logic                           pop,
  output logic [CONTEXTS-1:0]            target,
  output context_update_t                update,
  output logic [CONTEXTS-1:0]            closing,

  output logic                           queue_push,
  output logic [CONTEXT_BITS-1:0]        queue_index,

  output logic                           bad_event,
  output logic                           done_event
);

  // settle: each fragment in order once its verdict is in; a good one adds its sum and may
  // complete the datagram, and a bad one was taken back by the check at its verdict
  // retire: a fragment whose data is written leaves

  logic                           settle_ready;
  logic                           retire_ready;

  assign settle_ready = settle_valid && verdict[settle_index].seen;
  assign retire_ready = head_valid && head_settled && written[head_index];

  // load: the step's fragment is taken into registers first
  // prepare: a step reads its context in a cycle after which no check writes it

  logic                           loaded;
  logic                           load;
  logic                           prepare;
  logic [CONTEXT_BITS-1:0]        fragment_context;
  logic                           fragment_last;
  verdict_t                       fragment_verdict;
  logic                           good;
  logic [CONTEXTS-1:0]            owner;
  context_t                       selected;
  logic                           open;
  logic [15:0]                    sum_new;
  logic                           last_committed_new;
  logic [10:0]                    total_last;
  logic                           covered;

  logic                           apply;
  logic [CONTEXTS-1:0]            apply_target;
  logic [CONTEXT_BITS-1:0]        apply_index;
  logic                           apply_good;
  logic [15:0]                    apply_sum;
  logic                           apply_last_committed;
  logic                           apply_complete;

  // the settle pointer moves only in apply, so a step is loaded after it
  assign load = !loaded && !apply && settle_ready;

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
      fragment_context <= entry[settle_index].context_index;
      fragment_last <= entry[settle_index].last_fragment;
      fragment_verdict <= verdict[settle_index];
    end
  end

  assign good = fragment_verdict.good;
  assign prepare = loaded && (context_busy & owner) == '0 && !hold;
  assign busy = loaded || apply;

  always_comb begin
    owner = '0;
    owner[fragment_context] = 1'b1;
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
  assign last_committed_new = selected.last_committed || fragment_last;
  assign total_last = 11'((selected.total - 15'd1) >> 3);

  always_comb begin
    covered = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected.slot[s].valid && selected.slot[s].first == 11'd0 && selected.slot[s].last == total_last) begin
        covered = 1'b1;
      end
    end
  end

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
      apply_index <= fragment_context;
      apply_good <= good;
      apply_sum <= sum_new;
      apply_last_committed <= last_committed_new;
      apply_complete <= good && open && last_committed_new && covered && (unsettled_behind & owner) == '0;
    end
  end

  // apply
  logic                           complete_now;

  assign complete_now = apply && apply_complete;

  assign settle = apply;
  assign target = (apply && apply_good) ? apply_target : '0;

  always_comb begin
    update = '0;
    update.sum_we = 1'b1;
    update.sum = apply_sum;
    update.last_committed_we = 1'b1;
    update.last_committed = apply_last_committed;
    if (apply_complete) begin
      update.state_we = 1'b1;
      update.state = STATE_COMPLETE;
    end
  end

  assign pop = retire_ready;

  assign closing = complete_now ? apply_target : '0;

  assign queue_push = complete_now;
  assign queue_index = apply_index;

  assign bad_event = apply && !apply_good;
  assign done_event = complete_now;

endmodule
