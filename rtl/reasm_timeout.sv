module reasm_timeout
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [15:0]                    timeout,
  input  context_t [CONTEXTS-1:0]        contexts,

  output logic [15:0]                    now,
  output logic                           request,
  output logic [CONTEXTS-1:0]            request_target
);

  logic [7:0]                     prescaler;
  logic [CONTEXTS-1:0]            probe;
  context_t                       probed;
  logic [15:0]                    age;
  logic                           expired;
  logic                           candidate;
  logic [CONTEXTS-1:0]            candidate_target;
  logic                           candidate_open;

  // ticks of 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      now <= '0;
    end else begin
      prescaler <= prescaler + 8'd1;
      if (prescaler == 8'hFF) begin
        now <= 16'(fast_sum({1'b0, now}, 17'd1));
      end
    end
  end

  // one context probed a cycle, in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe <= CONTEXTS'(1);
    end else begin
      probe <= {probe[CONTEXTS-2:0], probe[CONTEXTS-1]};
    end
  end

  always_comb begin
    probed = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (probe[c]) begin
        probed = probed | contexts[c];
      end
    end
  end

  assign age = now - probed.opened;
  assign expired = probed.state == STATE_OPEN && timeout != 16'd0 && age >= timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= expired;
    end
  end

  always_ff @(posedge clk) begin
    candidate_target <= probe;
  end

  always_comb begin
    candidate_open = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (candidate_target[c] && contexts[c].state == STATE_OPEN) begin
        candidate_open = 1'b1;
      end
    end
  end

  assign request = candidate && candidate_open;
  assign request_target = candidate_target;

endmodule
