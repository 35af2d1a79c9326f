module reasm_ring
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           push_valid,
  input  fragment_t                      push_fragment,
  input  verdict_t                       push_verdict,

  input  logic                           fend_valid,
  input  fend_t                          fend,

  // buffer writes: the frame in progress and the entry whose data is written
  input  logic                           write_advance,
  input  logic                           write_done,
  input  logic [INFLIGHT_BITS-1:0]       write_done_index,

  input  logic                           settle,
  input  logic                           pop,

  output logic                           full,
  output fragment_t [INFLIGHT-1:0]       entry,
  output verdict_t [INFLIGHT-1:0]        verdict,
  output logic [INFLIGHT-1:0]            valid,
  output logic [INFLIGHT-1:0]            written,
  output logic [INFLIGHT_BITS-1:0]       head_index,
  output logic [INFLIGHT_BITS-1:0]       settle_index,
  output logic                           settle_valid,
  output logic                           write_valid,
  output fragment_t                      write_entry,
  output logic [INFLIGHT_BITS-1:0]       write_index,
  output logic                           write_bad,
  output logic [CONTEXTS-1:0]            pending,
  output logic [CONTEXTS-1:0]            unsettled_behind,
  output logic                           head_settled,
  output logic [INFLIGHT_BITS:0]         push_count,
  output logic [INFLIGHT_BITS:0]         settle_count
);

  logic [INFLIGHT_BITS:0]         head_count;
  logic [INFLIGHT_BITS:0]         tail_count;
  logic [INFLIGHT_BITS-1:0]       tail_index;
  logic [INFLIGHT_BITS-1:0]       write_pointer;
  logic [INFLIGHT_BITS:0]         count;
  logic [INFLIGHT_BITS:0]         unwritten;
  verdict_t                       fend_verdict;

  assign fend_verdict.seen = 1'b1;
  assign fend_verdict.good = !(fend.fcs_error || fend.mac_error || fend.length_error || fend.ip_csum_error);
  assign fend_verdict.sum = fend.l4_partial_sum;

  // counts one bit wider than the index order held aborts behind older fragments
  assign head_index = head_count[INFLIGHT_BITS-1:0];
  assign tail_index = tail_count[INFLIGHT_BITS-1:0];
  assign settle_index = settle_count[INFLIGHT_BITS-1:0];
  assign settle_valid = settle_count != tail_count;
  assign head_settled = head_count != settle_count;
  assign push_count = tail_count;
  assign full = count == (INFLIGHT_BITS + 1)'(INFLIGHT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head_count <= '0;
      tail_count <= '0;
      settle_count <= '0;
      write_pointer <= '0;
      count <= '0;
      unwritten <= '0;
    end else begin
      if (push_valid) begin
        valid[tail_index] <= 1'b1;
        tail_count <= tail_count + 1'b1;
      end
      if (pop) begin
        valid[head_index] <= 1'b0;
        head_count <= head_count + 1'b1;
      end
      if (settle) begin
        settle_count <= settle_count + 1'b1;
      end
      if (write_advance) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + (INFLIGHT_BITS + 1)'(push_valid) - (INFLIGHT_BITS + 1)'(pop);
      unwritten <= unwritten + (INFLIGHT_BITS + 1)'(push_valid) - (INFLIGHT_BITS + 1)'(write_advance);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT; i++) begin
      if (push_valid && tail_index == INFLIGHT_BITS'(i)) begin
        entry[i] <= push_fragment;
        verdict[i] <= push_verdict;
        written[i] <= 1'b0;
      end else begin
        if (fend_valid && valid[i] && !verdict[i].seen && fend.frame_id == entry[i].frame_id) begin
          verdict[i] <= fend_verdict;
        end
        if (write_done && write_done_index == INFLIGHT_BITS'(i)) begin
          written[i] <= 1'b1;
        end
      end
    end
  end

  assign write_valid = unwritten != '0;
  assign write_entry = entry[write_pointer];
  assign write_index = write_pointer;
  assign write_bad = verdict[write_pointer].seen && !verdict[write_pointer].good;

  // entries are settled in order, so those from the settle pointer on are the unsettled ones
  logic [INFLIGHT-1:0]            unsettled;

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      unsettled[i] = valid[i] && {1'b0, INFLIGHT_BITS'(INFLIGHT_BITS'(i) - settle_index)} < tail_count - settle_count;
    end
  end

  always_comb begin
    pending = '0;
    unsettled_behind = '0;
    for (int i = 0; i < INFLIGHT; i++) begin
      if (valid[i]) begin
        pending[entry[i].context_index] = 1'b1;
        if (unsettled[i] && settle_index != INFLIGHT_BITS'(i)) begin
          unsettled_behind[entry[i].context_index] = 1'b1;
        end
      end
    end
  end

endmodule
