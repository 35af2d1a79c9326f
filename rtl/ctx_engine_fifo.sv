module ctx_engine_fifo
  import palmas_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // the head is a register of its own, so a pop only reloads it and moves a
  // pointer; the other entries wait in place
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] store [STORE];
  logic [WIDTH-1:0] readable [2 ** POINTER_BITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic store_write;
  logic store_read;
  logic head_clk;

  assign store_read = pop && count > COUNT_BITS'(1);
  assign store_write = push && count != '0 && !(pop && count == COUNT_BITS'(1));

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  palmas_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push || pop || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  // pointer codes past the last entry read an entry too
  for (genvar i = 0; i < 2 ** POINTER_BITS; i++) begin : g_read
    assign readable[i] = store[entry_of(i, STORE)];
  end

  always_ff @(posedge head_clk) begin
    if (store_read) begin
      head <= readable[read_pointer];
    end else if (pop || count == '0) begin
      head <= push_data;
    end
  end

  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic store_clk;
    logic [WIDTH-1:0] value;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store_write && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      value <= push_data;
    end

    assign store[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (store_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (store_read) begin
        read_pointer <= next_pointer(read_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == '0));
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
