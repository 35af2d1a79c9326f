module egress_lines (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         line_valid,
  input  logic [255:0] line,
  input  logic         line_last,
  output logic         line_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head,
  output logic         head_last,
  output logic         next_valid,
  output logic [255:0] next
);

  // three lines: the aligner needs two at once, and the ready is a register
  logic [256:0] entry [3];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   write_slot;
  logic         push;

  assign push = line_valid && line_ready;
  assign write_slot = count - {1'b0, pop};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // the head sits in entry 0 and a pop shifts the others down
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic         entry_clk;
    logic         load;
    logic [256:0] value;

    assign load = push && write_slot == 2'(i);

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || pop || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load ? {line_last, line} : entry[(i + 1) % 3];
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      line_ready <= 1'b0;
    end else begin
      count <= count_next;
      line_ready <= count_next != 2'd3;
    end
  end

  assign head_valid = count != 2'd0;
  assign {head_last, head} = entry[0];
  assign next_valid = count[1];
  assign next = entry[1][255:0];

endmodule
