module reasm_context
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            touch,
  input  context_update_t update,
  output context_t        context_q
);

  logic gated_clk;

  palmas_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (touch | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // only the state needs a reset: opening a context writes every other field
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      context_q.state <= STATE_FREE;
    end else if (update.state_we) begin
      context_q.state <= update.state;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (update.reason_we) begin
      context_q.reason <= update.reason;
    end
    if (update.key_we) begin
      context_q.key <= update.key;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (update.slot_we[s]) begin
        context_q.slot[s] <= update.slot[s];
      end
    end
    if (update.claimed_load) begin
      context_q.claimed <= update.claimed;
    end else if (update.claimed_merge) begin
      context_q.claimed <= context_q.claimed | update.claimed;
    end
    if (update.total_we) begin
      context_q.total <= update.total;
    end
    if (update.last_claimed_we) begin
      context_q.last_claimed <= update.last_claimed;
    end
    if (update.last_committed_we) begin
      context_q.last_committed <= update.last_committed;
    end
    if (update.sum_we) begin
      context_q.sum <= update.sum;
    end
    if (update.opened_we) begin
      context_q.opened <= update.opened;
    end
  end

endmodule
