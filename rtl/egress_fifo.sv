module egress_fifo
  import palmas_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] readable [2 ** PTR];
  logic [PTR-1:0]   rd_ptr;
  logic [PTR-1:0]   wr_ptr;

  function automatic logic [PTR-1:0] step(input logic [PTR-1:0] ptr);
    return ptr == PTR'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  // each entry is clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && wr_ptr == PTR'(i)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign mem[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        wr_ptr <= step(wr_ptr);
      if (pop)
        rd_ptr <= step(rd_ptr);
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // pointer codes past the last entry read an entry too
  for (genvar i = 0; i < 2 ** PTR; i++) begin : g_read
    assign readable[i] = mem[entry_of(i, DEPTH)];
  end

  assign head = readable[rd_ptr];

endmodule
