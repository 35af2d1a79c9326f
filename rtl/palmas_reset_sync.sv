module palmas_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // the reset port is sampled like any other asynchronous input, so assertion reaches the
  // domain on a clock edge as release does, and every load sees one timed reset edge
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // scan controls the reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
