module palmas_toe (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // mac receive stream
  input  logic [255:0] mac_tdata,
  input  logic [31:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_tuser,
  input  logic         mac_tvalid,
  output logic         mac_tready,

  // payload stream
  output logic [255:0] pay_tdata,
  output logic [31:0]  pay_tkeep,
  output logic         pay_tlast,
  output logic         pay_tvalid,
  input  logic         pay_tready,

  // descriptor stream
  output logic [127:0] dsc_tdata,
  output logic         dsc_tvalid,
  input  logic         dsc_tready,

  // registers
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // host read-data pass-through
  input  logic [287:0] fbus_in,
  output logic [287:0] fbus_out
);

  import palmas_pkg::*;

endmodule
