module flow_request
  import palmas_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hdr_valid,
  input  hdr_t        hdr,
  input  settings_t   settings,

  // completed datagrams from reassembly, taken in cycles without a header record
  input  logic        rejoin_valid,
  input  rejoin_req_t rejoin,
  output logic        rejoin_ready,

  output logic        req_valid,
  output lookup_req_t req
);

  logic         datagram;
  logic [127:0] source;
  logic [127:0] destination;
  logic  [15:0] source_port;
  logic  [15:0] destination_port;
  logic   [7:0] protocol;
  logic   [1:0] local_index;
  logic         lookup;

  assign rejoin_ready = !hdr_valid;
  assign datagram = !hdr_valid;

  // a datagram's destination is its local address register
  always_comb begin
    if (hdr_valid) begin
      source = hdr.src_addr;
      destination = hdr.dst_addr;
      source_port = hdr.src_port;
      destination_port = hdr.dst_port;
      protocol = hdr.protocol;
      local_index = hdr.local_index;
      lookup = hdr.lookup;
    end else begin
      source = {80'h0, 16'hFFFF, rejoin.src_addr};
      destination = settings.local_addr[rejoin.local_index];
      source_port = rejoin.src_port;
      destination_port = rejoin.dst_port;
      protocol = rejoin.protocol;
      local_index = rejoin.local_index;
      lookup = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= hdr_valid || rejoin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid || rejoin_valid) begin
      req.datagram <= datagram;
      req.frame_id <= datagram ? '0 : hdr.frame_id;
      req.context_index <= datagram ? rejoin.context_index : '0;
      req.lookup <= lookup;
      req.key.remote_addr <= source;
      req.key.local_index <= local_index;
      req.key.protocol <= protocol;
      req.key.local_port <= destination_port;
      req.key.remote_port <= source_port;
      req.local_addr <= destination;
    end
  end

endmodule
