module egress_port
  import palmas_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+2)-1:0] stored,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready
);

  localparam int PTR = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int STORED = $clog2(DEPTH + 2);

  logic [WIDTH-1:0]       mem [DEPTH];
  logic [WIDTH-1:0]       readable [2 ** PTR];
  logic [PTR-1:0]         rd_ptr;
  logic [PTR-1:0]         wr_ptr;
  logic [COUNT-1:0]       mem_count;
  logic                   mem_empty;
  logic                   port_free;
  logic                   from_mem;
  logic                   to_mem;
  logic                   held;

  // the ready input only steers enables, never the data select
  assign mem_empty = mem_count == '0;
  assign port_free = !out_valid || out_ready;
  assign from_mem = port_free && !mem_empty;
  assign to_mem = push && !(port_free && mem_empty);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((to_mem && wr_ptr == PTR'(i)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign mem[i] = entry;
  end

  // pointer codes past the last entry read an entry too
  for (genvar i = 0; i < 2 ** PTR; i++) begin : g_read
    assign readable[i] = mem[entry_of(i, DEPTH)];
  end

  always_ff @(posedge clk) begin
    if (port_free && (push || !mem_empty))
      out_data <= mem_empty ? push_data : readable[rd_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      rd_ptr <= '0;
      wr_ptr <= '0;
      mem_count <= '0;
    end else begin
      if (port_free)
        held <= push || !mem_empty;
      if (from_mem)
        rd_ptr <= rd_ptr == PTR'(DEPTH - 1) ? '0 : rd_ptr + 1'b1;
      if (to_mem)
        wr_ptr <= wr_ptr == PTR'(DEPTH - 1) ? '0 : wr_ptr + 1'b1;
      if (to_mem && !from_mem)
        mem_count <= mem_count + 1'b1;
      else if (from_mem && !to_mem)
        mem_count <= mem_count - 1'b1;
    end
  end

  // the valid falls as soon as the reset asserts, not at the next edge
  assign out_valid = held && rst_n;

  assign stored = STORED'(mem_count) + STORED'(held);

endmodule
