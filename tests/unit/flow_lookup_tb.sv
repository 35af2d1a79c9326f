`timescale 1ps / 1ps

// unit testbench of the lookup core: cfg_regs, flow_cmd, flow_lookup and
// ctx_engine, with the records of the other units driven from a model
module flow_lookup_tb;
  import palmas_pkg::*;

  localparam int HALF = 435;
  localparam int LATENCY_LIMIT = 9;

  // clocks: cfg_clk is core_clk divided by two with rising edges aligned

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #HALF;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF;
      core_clk = 1'b0;
      #HALF;
      core_clk = 1'b1;
      #HALF;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // resets

  logic core_rst_in_n = 1'b1;
  logic cfg_rst_in_n = 1'b1;

  // both resets are asserted at power-up
  initial begin
    #1;
    core_rst_in_n = 1'b0;
    cfg_rst_in_n = 1'b0;
  end
  logic core_rst_n;
  logic cfg_rst_n;

  palmas_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  palmas_reset_sync u_cfg_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_rst_n)
  );

  // hold each synchronizer's flops low until its port has been sampled low at
  // two edges, because they start random and rst_n could otherwise read high
  // before the port's low value has passed them, so that the core's assertions
  // would judge random state
  initial begin
    force u_core_sync.stage1_n = 1'b0;
    force u_core_sync.stage2_n = 1'b0;
    force u_cfg_sync.stage1_n = 1'b0;
    force u_cfg_sync.stage2_n = 1'b0;
    fork
      begin
        int low_edges = 0;
        while (low_edges < 2) begin
          @(posedge core_clk);
          low_edges = core_rst_in_n ? 0 : low_edges + 1;
        end
        #1;
        release u_core_sync.stage1_n;
        release u_core_sync.stage2_n;
      end
      begin
        int low_edges = 0;
        while (low_edges < 2) begin
          @(posedge cfg_clk);
          low_edges = cfg_rst_in_n ? 0 : low_edges + 1;
        end
        #1;
        release u_cfg_sync.stage1_n;
        release u_cfg_sync.stage2_n;
      end
    join
  end

  // design under test

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;

  logic core_req_valid;
  core_request_t core_req;
  logic core_ack;
  core_response_t core_rsp;
  logic core_ready;

  logic req_valid = 1'b0;
  lookup_req_t req = '0;
  logic queue_almost_full;
  logic hash_key_free;
  logic frag_valid = 1'b0;
  logic [FRAME_ID_BITS-1:0] frag_frame_id = '0;
  logic [1:0] frag_disposition = '0;
  logic res_valid;
  lookup_res_t res;
  logic hdr_valid = 1'b0;
  hdr_t hdr = '0;
  logic fend_valid = 1'b0;
  fend_t fend = '0;
  logic dgram_info_valid = 1'b0;
  datagram_info_t dgram_info = '0;
  logic dgram_done_valid;
  datagram_done_t dgram_done;
  logic dsc_valid;
  logic [127:0] dsc;

  settings_t settings;
  logic table_clear_busy;
  logic clear_valid;
  logic [7:0] clear_bucket;
  logic ctx_read_valid;
  logic [7:0] ctx_read_bucket;
  logic probe_hit_valid;
  logic [7:0] probe_hit_bucket;
  logic [1:0] probe_hit_way;
  logic cmd_hold;
  logic key_cmd_valid;
  key_command_t key_cmd;
  logic key_cmd_done;
  logic key_cmd_rejected;
  logic [1:0] key_cmd_reason;
  logic [127:0] key_cmd_address;
  logic [63:0] key_cmd_word;
  logic ctx_cmd_valid;
  context_command_t ctx_cmd;
  logic ctx_cmd_done;
  logic [63:0] ctx_cmd_data;
  logic [EVENTS-1:0] lookup_events;
  logic [EVENTS-1:0] context_events;
  logic [EVENTS-1:0] other_events = '0;
  logic [EVENTS-1:0] frame_events;

  // the frame's own checksum count, as csum_unit gives it
  always_comb begin
    frame_events = '0;
    frame_events[EVENT_L4_CSUM_ERROR] = fend_valid && fend.l4_csum_error;
  end

  cfg_regs dut_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .core_ready     (core_ready),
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

  flow_cmd dut_cmd (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (1'b0),
    .cfg_rst_n        (cfg_rst_n),
    .core_req_valid   (core_req_valid),
    .core_req         (core_req),
    .core_ack         (core_ack),
    .core_rsp         (core_rsp),
    .core_ready       (core_ready),
    .events           (lookup_events | context_events | other_events | frame_events),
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

  flow_lookup dut_lookup (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (1'b0),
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

  ctx_engine dut_context (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (1'b0),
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
    .events           (context_events)
  );

  // failure accounting

  int errors = 0;
  string test_name = "lookup";

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0d: %s", cycle, message);
    if (errors > 20) begin
      $finish;
    end
  endfunction

  initial begin
    #(2 * HALF * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  `include "flow_hash_ref.svh"
  `include "flow_lookup_tb_model.svh"
  `include "flow_lookup_tb_bus.svh"
  `include "flow_lookup_tb_tests.svh"

endmodule
