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

  // resets and test

  logic core_rst_sync_n;
  logic core_rst_axil_n;
  logic cfg_rst_sync_n;
  logic fab_rst_sync_n;
  logic test_enable;

  palmas_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  palmas_reset_port u_core_axil_reset (
    .clk        (cfg_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (core_rst_axil_n)
  );

  palmas_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  palmas_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  assign test_enable = scan_en || test_mode;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // records between the units

  logic                     beat_valid;
  beat_t                    beat;
  logic                     fcs_valid;
  logic [FRAME_ID_BITS-1:0] fcs_frame_id;
  logic                     fcs_error;
  logic                     hdr_valid;
  hdr_t                     hdr;
  logic                     fend_valid;
  fend_t                    fend;
  logic                     req_valid;
  lookup_req_t              req;
  logic                     queue_almost_full;
  logic                     hash_key_free;
  logic                     res_valid;
  lookup_res_t              res;
  logic                     frag_valid;
  logic [FRAME_ID_BITS-1:0] frag_frame_id;
  logic [1:0]               frag_disposition;
  logic                     rejoin_valid;
  rejoin_req_t              rejoin;
  logic                     rejoin_ready;
  logic                     dgram_info_valid;
  datagram_info_t           dgram_info;
  logic                     dgram_done_valid;
  datagram_done_t           dgram_done;
  logic                     dsc_valid;
  logic [127:0]             dsc;
  logic                     absorb_valid;
  beat_t                    absorb_beat;
  logic                     reasm_dsc_valid;
  logic [127:0]             reasm_dsc;
  logic [15:0]              reasm_pay_length;
  logic [4:0]               reasm_pay_start;
  logic                     reasm_dsc_ready;
  logic                     reasm_line_valid;
  logic [255:0]             reasm_line;
  logic                     reasm_line_last;
  logic                     reasm_line_ready;
  logic                     ingress_hold;

  // command path and settings

  settings_t                settings;
  logic                     table_clear_busy;
  logic                     clear_valid;
  logic [7:0]               clear_bucket;
  logic                     ctx_read_valid;
  logic [7:0]               ctx_read_bucket;
  logic                     probe_hit_valid;
  logic [7:0]               probe_hit_bucket;
  logic [1:0]               probe_hit_way;
  logic                     cmd_hold;
  logic                     key_cmd_valid;
  key_command_t             key_cmd;
  logic                     key_cmd_done;
  logic                     key_cmd_rejected;
  logic [1:0]               key_cmd_reason;
  logic [127:0]             key_cmd_address;
  logic [63:0]              key_cmd_word;
  logic                     ctx_cmd_valid;
  context_command_t         ctx_cmd;
  logic                     ctx_cmd_done;
  logic [63:0]              ctx_cmd_data;
  logic                     core_req_valid;
  core_request_t            core_req;
  logic                     core_ack;
  core_response_t           core_rsp;
  logic                     core_ready;
  logic                     command_busy;

  // counter events

  logic [EVENTS-1:0]        ingress_events;
  logic [EVENTS-1:0]        csum_events;
  logic [EVENTS-1:0]        lookup_events;
  logic [EVENTS-1:0]        ctx_events;
  logic [EVENTS-1:0]        reasm_events;
  logic [EVENTS-1:0]        egress_events;
  logic [EVENTS-1:0]        events;

  assign events = ingress_events | csum_events | lookup_events | ctx_events | reasm_events
                | egress_events;

  // front end

  rx_ingress u_rx_ingress (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .mac_tdata        (mac_tdata),
    .mac_tkeep        (mac_tkeep),
    .mac_tlast        (mac_tlast),
    .mac_tuser        (mac_tuser),
    .mac_tvalid       (mac_tvalid),
    .mac_tready       (mac_tready),
    .ingress_hold     (ingress_hold),
    .table_clear_busy (table_clear_busy),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .events           (ingress_events)
  );

  rx_fcs u_rx_fcs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .fcs_valid    (fcs_valid),
    .fcs_frame_id (fcs_frame_id),
    .fcs_error    (fcs_error)
  );

  hdr_extract u_hdr_extract (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (test_enable),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .settings    (settings),
    .hdr_valid   (hdr_valid),
    .hdr         (hdr)
  );

  csum_unit u_csum_unit (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .hdr_valid    (hdr_valid),
    .hdr          (hdr),
    .fcs_valid    (fcs_valid),
    .fcs_frame_id (fcs_frame_id),
    .fcs_error    (fcs_error),
    .fend_valid   (fend_valid),
    .fend         (fend),
    .events       (csum_events)
  );

  flow_request u_flow_request (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .hdr_valid    (hdr_valid),
    .hdr          (hdr),
    .settings     (settings),
    .rejoin_valid (rejoin_valid),
    .rejoin       (rejoin),
    .rejoin_ready (rejoin_ready),
    .req_valid    (req_valid),
    .req          (req)
  );

  // lookup core

  flow_lookup u_flow_lookup (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_enable       (test_enable),
    .hash_key          (settings.hash_key),
    .hash_key_free     (hash_key_free),
    .req_valid         (req_valid),
    .req               (req),
    .queue_almost_full (queue_almost_full),
    .frag_valid        (frag_valid),
    .frag_frame_id     (frag_frame_id),
    .frag_disposition  (frag_disposition),
    .res_valid         (res_valid),
    .res               (res),
    .ctx_read_valid    (ctx_read_valid),
    .ctx_read_bucket   (ctx_read_bucket),
    .probe_hit_valid   (probe_hit_valid),
    .probe_hit_bucket  (probe_hit_bucket),
    .probe_hit_way     (probe_hit_way),
    .cmd_hold          (cmd_hold),
    .clear_valid       (clear_valid),
    .clear_bucket      (clear_bucket),
    .key_cmd_valid     (key_cmd_valid),
    .key_cmd           (key_cmd),
    .key_cmd_done      (key_cmd_done),
    .key_cmd_rejected  (key_cmd_rejected),
    .key_cmd_reason    (key_cmd_reason),
    .key_cmd_address   (key_cmd_address),
    .key_cmd_word      (key_cmd_word),
    .events            (lookup_events)
  );

  ctx_engine u_ctx_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (test_enable),
    .res_valid        (res_valid),
    .res              (res),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .fend_valid       (fend_valid),
    .fend             (fend),
    .dgram_info_valid (dgram_info_valid),
    .dgram_info       (dgram_info),
    .dgram_done_valid (dgram_done_valid),
    .dgram_done       (dgram_done),
    .settings         (settings),
    .ctx_read_valid   (ctx_read_valid),
    .ctx_read_bucket  (ctx_read_bucket),
    .probe_hit_valid  (probe_hit_valid),
    .probe_hit_bucket (probe_hit_bucket),
    .probe_hit_way    (probe_hit_way),
    .key_cmd          (key_cmd),
    .cmd_hold         (cmd_hold),
    .clear_valid      (clear_valid),
    .clear_bucket     (clear_bucket),
    .ctx_cmd_valid    (ctx_cmd_valid),
    .ctx_cmd          (ctx_cmd),
    .ctx_cmd_done     (ctx_cmd_done),
    .ctx_cmd_data     (ctx_cmd_data),
    .dsc_valid        (dsc_valid),
    .dsc              (dsc),
    .events           (ctx_events)
  );

  flow_cmd u_flow_cmd (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (test_enable),
    .cfg_rst_n        (cfg_rst_sync_n),
    .core_req_valid   (core_req_valid),
    .core_req         (core_req),
    .core_ack         (core_ack),
    .core_rsp         (core_rsp),
    .core_ready       (core_ready),
    .command_busy     (command_busy),
    .events           (events),
    .settings         (settings),
    .hash_key_free    (hash_key_free),
    .table_clear_busy (table_clear_busy),
    .clear_valid      (clear_valid),
    .clear_bucket     (clear_bucket),
    .key_cmd_valid    (key_cmd_valid),
    .key_cmd          (key_cmd),
    .key_cmd_done     (key_cmd_done),
    .key_cmd_rejected (key_cmd_rejected),
    .key_cmd_reason   (key_cmd_reason),
    .key_cmd_address  (key_cmd_address),
    .key_cmd_word     (key_cmd_word),
    .ctx_cmd_valid    (ctx_cmd_valid),
    .ctx_cmd          (ctx_cmd),
    .ctx_cmd_done     (ctx_cmd_done),
    .ctx_cmd_data     (ctx_cmd_data)
  );

  cfg_regs u_cfg_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .core_ready     (core_ready),
    .core_rst_n     (core_rst_axil_n),
    .core_busy      (command_busy),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .core_req_valid (core_req_valid),
    .core_req       (core_req),
    .core_ack       (core_ack),
    .core_rsp       (core_rsp)
  );

  // reassembly

  reasm u_reasm (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (test_enable),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .fend_valid       (fend_valid),
    .fend             (fend),
    .settings         (settings),
    .frag_valid       (frag_valid),
    .frag_frame_id    (frag_frame_id),
    .frag_disposition (frag_disposition),
    .absorb_valid     (absorb_valid),
    .absorb_beat      (absorb_beat),
    .rejoin_valid     (rejoin_valid),
    .rejoin           (rejoin),
    .rejoin_ready     (rejoin_ready),
    .dgram_info_valid (dgram_info_valid),
    .dgram_info       (dgram_info),
    .dgram_done_valid (dgram_done_valid),
    .dgram_done       (dgram_done),
    .reasm_dsc_valid  (reasm_dsc_valid),
    .reasm_dsc        (reasm_dsc),
    .reasm_pay_length (reasm_pay_length),
    .reasm_pay_start  (reasm_pay_start),
    .reasm_dsc_ready  (reasm_dsc_ready),
    .reasm_line_valid (reasm_line_valid),
    .reasm_line       (reasm_line),
    .reasm_line_last  (reasm_line_last),
    .reasm_line_ready (reasm_line_ready),
    .events           (reasm_events)
  );

  // egress

  egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_enable       (test_enable),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .res_valid         (res_valid),
    .res               (res),
    .dsc_valid         (dsc_valid),
    .dsc               (dsc),
    .reasm_dsc_valid   (reasm_dsc_valid),
    .reasm_dsc         (reasm_dsc),
    .reasm_pay_length  (reasm_pay_length),
    .reasm_pay_start   (reasm_pay_start),
    .reasm_dsc_ready   (reasm_dsc_ready),
    .reasm_line_valid  (reasm_line_valid),
    .reasm_line        (reasm_line),
    .reasm_line_last   (reasm_line_last),
    .reasm_line_ready  (reasm_line_ready),
    .absorb_valid      (absorb_valid),
    .absorb_beat       (absorb_beat),
    .queue_almost_full (queue_almost_full),
    .ingress_hold      (ingress_hold),
    .pay_tdata         (pay_tdata),
    .pay_tkeep         (pay_tkeep),
    .pay_tlast         (pay_tlast),
    .pay_tvalid        (pay_tvalid),
    .pay_tready        (pay_tready),
    .dsc_tdata         (dsc_tdata),
    .dsc_tvalid        (dsc_tvalid),
    .dsc_tready        (dsc_tready),
    .events            (egress_events)
  );

  // host read-data pass-through

  fbus_stage u_fbus_stage (
    .fab_clk  (fab_clk),
    .rst_n    (fab_rst_sync_n),
    .fbus_in  (fbus_in),
    .fbus_out (fbus_out)
  );

endmodule
