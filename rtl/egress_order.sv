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
  logic [PTR:0]     wr_next;
  logic [PTR:0]     reasm_slot;
  logic [PTR:0]     dsc_ptr;
  logic [PTR:0]     pay_ptr;

  // a frame and a reassembly delivery in one cycle: the frame goes first
  assign reasm_slot = wr_ptr + {{PTR{1'b0}}, push_frame};
  assign wr_next = reasm_slot + {{PTR{1'b0}}, push_reasm};

  // kind of an entry as it will stand after this cycle's writes
  function automatic logic peek(input logic [PTR:0] slot);
    if (push_frame && slot == wr_ptr)
      return 1'b0;
    else if (push_reasm && slot == reasm_slot)
      return 1'b1;
    else
      return kind[slot[PTR-1:0]];
  endfunction

  always_ff @(posedge clk) begin
    if (push_frame)
      kind[wr_ptr[PTR-1:0]] <= 1'b0;
    if (push_reasm)
      kind[reasm_slot[PTR-1:0]] <= 1'b1;
  end

  // the heads are registers, so the late pops only pick between two ready answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      dsc_ptr <= '0;
      pay_ptr <= '0;
      dsc_valid <= 1'b0;
      dsc_reasm <= 1'b0;
      pay_valid <= 1'b0;
      pay_reasm <= 1'b0;
    end else begin
      wr_ptr <= wr_next;
      if (pop_dsc) begin
        dsc_ptr <= dsc_ptr + 1'b1;
        dsc_valid <= dsc_ptr + 1'b1 != wr_next;
        dsc_reasm <= peek(dsc_ptr + 1'b1);
      end else begin
        dsc_valid <= dsc_ptr != wr_next;
        dsc_reasm <= peek(dsc_ptr);
      end
      if (pop_pay) begin
        pay_ptr <= pay_ptr + 1'b1;
        pay_valid <= pay_ptr + 1'b1 != wr_next;
        pay_reasm <= peek(pay_ptr + 1'b1);
      end else begin
        pay_valid <= pay_ptr != wr_next;
        pay_reasm <= peek(pay_ptr);
      end
    end
  end

endmodule
