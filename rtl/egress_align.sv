module egress_align (
  input  logic [255:0] current,
  input  logic [255:0] following,
  input  logic [31:0]  take_current,
  input  logic [4:0]   shift,
  output logic [255:0] aligned
);

  logic [255:0] merged;
  logic [255:0] stage [6];

  // byte i comes from the current beat where i >= shift, else from the following one
  always_comb begin
    for (int i = 0; i < 32; i++)
      merged[8*i +: 8] = take_current[i] ? current[8*i +: 8] : following[8*i +: 8];
  end

  // rotate right by shift bytes, so that byte shift lands in byte 0
  assign stage[0] = merged;
  for (genvar b = 0; b < 5; b++) begin : g_rotate
    localparam int BITS = 8 << b;
    assign stage[b+1] = shift[b] ? {stage[b][BITS-1:0], stage[b][255:BITS]} : stage[b];
  end
  assign aligned = stage[5];

endmodule
