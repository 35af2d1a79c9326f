module fbus_stage (
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic [287:0] fbus_in,
  output logic [287:0] fbus_out
);

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      fbus_out <= '0;
    end else begin
      fbus_out <= fbus_in;
    end
  end

endmodule
