// toeplitz hash of the interface manual: string bit i, counted from the first
// bit sent, adds key bits i to i + 31; key bit 0 is hash_key[319]
function automatic logic [31:0] toeplitz(input logic [287:0] text, input logic [319:0] key);
  logic [31:0] result;
  result = '0;
  for (int i = 0; i < 288; i++) begin
    if (text[287 - i]) begin
      result ^= key[319 - i -: 32];
    end
  end
  return result;
endfunction

function automatic logic [287:0] established_text(input logic [127:0] source, input logic [127:0] destination,
                                                  input logic [15:0] source_port,
                                                  input logic [15:0] destination_port);
  return {source, destination, source_port, destination_port};
endfunction

function automatic logic [287:0] listening_text(input logic [7:0] protocol, input logic [1:0] local_index,
                                                input logic [15:0] local_port);
  return {246'h0, protocol, local_index, 16'h0, local_port};
endfunction
