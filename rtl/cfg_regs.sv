module cfg_regs
  import palmas_pkg::*;
(
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           core_ready,

  // AXI4-Lite slave
  input  logic [11:0]    axil_awaddr,
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  output logic [1:0]     axil_bresp,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  input  logic [11:0]    axil_araddr,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,
  output logic           axil_rvalid,
  input  logic           axil_rready,

  // core-bound transfers, to flow_cmd
  output logic           core_req_valid,
  output core_request_t  core_req,
  input  logic           core_ack,
  input  core_response_t core_rsp
);

endmodule
