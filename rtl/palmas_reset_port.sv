module palmas_reset_port (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_port_n
);

  logic stage1_rise_n;
  logic stage2_fall_n;
  logic stage1_fall_n;
  logic stage2_rise_n;

  // a reset port of a domain clocked at twice this clock's rate, seen by a port on this clock: one
  // two-flop synchronizer starts on each edge, so that between them they sample the reset port at every
  // edge of the faster clock and fall after its second edge with the port low, as the domain's own does
  always_ff @(posedge clk) begin
    stage1_rise_n <= rst_in_n;
    stage2_rise_n <= stage1_fall_n;
  end

  always_ff @(negedge clk) begin
    stage1_fall_n <= rst_in_n;
    stage2_fall_n <= stage1_rise_n;
  end

  // scan controls the reset directly in test mode
  assign rst_port_n = test_mode ? rst_in_n : stage2_rise_n && stage2_fall_n;

endmodule
