module egress_order #(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push_frame,
  input  logic push_reasm,
  input  logic pop_dsc,
  input  logic pop_pay,
  output logic dsc_valid,
  output logic dsc_reasm,
  output logic pay_valid,
  output logic pay_reasm
);

  localparam int PTR = $clog2(DEPTH);

  // one bit an entry: 0 frame delivery, 1 reassembly delivery
  logic [DEPTH-1:0] kind;
  logic [PTR:0]     wr_ptr;
  logic [PTR:0]     dsc_ptr;
  logic [PTR:0]     pay_ptr;
  logic [PTR-1:0]   reasm_slot;

  // a frame and a reassembly delivery in one cycle: the frame goes first
  assign reasm_slot = wr_ptr[PTR-1:0] + {{(PTR-1){1'b0}}, push_frame};

  always_ff @(posedge clk) begin
    if (push_frame)
      kind[wr_ptr[PTR-1:0]] <= 1'b0;
    if (push_reasm)
      kind[reasm_slot] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      dsc_ptr <= '0;
      pay_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + {{PTR{1'b0}}, push_frame} + {{PTR{1'b0}}, push_reasm};
      if (pop_dsc)
        dsc_ptr <= dsc_ptr + 1'b1;
      if (pop_pay)
        pay_ptr <= pay_ptr + 1'b1;
    end
  end

  assign dsc_valid = dsc_ptr != wr_ptr;
  assign dsc_reasm = kind[dsc_ptr[PTR-1:0]];
  assign pay_valid = pay_ptr != wr_ptr;
  assign pay_reasm = kind[pay_ptr[PTR-1:0]];

endmodule
