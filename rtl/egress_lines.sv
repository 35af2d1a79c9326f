module egress_lines (
  input  logic         clk,
  input  logic         rst_n,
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
  logic [255:0] data [3];
  logic [2:0]   last;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   write_slot;
  logic         push;

  assign push = line_valid && line_ready;
  assign write_slot = count - {1'b0, pop};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && write_slot == 2'(i)) begin
        data[i] <= line;
        last[i] <= line_last;
      end else if (pop && i < 2) begin
        data[i] <= data[i+1];
        last[i] <= last[i+1];
      end
    end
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
  assign head = data[0];
  assign head_last = last[0];
  assign next_valid = count[1];
  assign next = data[1];

endmodule
