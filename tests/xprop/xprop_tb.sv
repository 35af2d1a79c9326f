`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 0.43475;
  localparam real FAB_HALF = 0.5;
  localparam real SHIFT_HALF = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_LIMIT = 600;
  localparam int IDLE_CYCLES = 300;
  localparam int FRAME_LIMIT = 200;
  localparam int FLUSH_CHECK = 64;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [255:0] mac_tdata = '0;
  logic [31:0]  mac_tkeep = '0;
  logic         mac_tlast = 1'b0;
  logic         mac_tuser = 1'b0;
  logic         mac_tvalid = 1'b0;
  wire          mac_tready;
  wire  [255:0] pay_tdata;
  wire  [31:0]  pay_tkeep;
  wire          pay_tlast;
  wire          pay_tvalid;
  logic         pay_tready = 1'b1;
  wire  [127:0] dsc_tdata;
  wire          dsc_tvalid;
  logic         dsc_tready = 1'b1;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [287:0] fbus_in = '0;
  wire  [287:0] fbus_out;

  palmas_toe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mac_tdata    (mac_tdata),
    .mac_tkeep    (mac_tkeep),
    .mac_tlast    (mac_tlast),
    .mac_tuser    (mac_tuser),
    .mac_tvalid   (mac_tvalid),
    .mac_tready   (mac_tready),
    .pay_tdata    (pay_tdata),
    .pay_tkeep    (pay_tkeep),
    .pay_tlast    (pay_tlast),
    .pay_tvalid   (pay_tvalid),
    .pay_tready   (pay_tready),
    .dsc_tdata    (dsc_tdata),
    .dsc_tvalid   (dsc_tvalid),
    .dsc_tready   (dsc_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .fbus_in      (fbus_in),
    .fbus_out     (fbus_out)
  );

  // clocks
  // cfg_clk and core_clk change in one process, so that their rising edges fall in the same step
  bit shift = 1'b0;

  initial begin : core_clock
    forever begin
      if (shift) begin
        #(SHIFT_HALF);
        core_clk = 1'b1;
        cfg_clk = 1'b1;
        fab_clk = 1'b1;
        #(SHIFT_HALF);
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        fab_clk = 1'b0;
      end else begin
        #(CORE_HALF);
        core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #(CORE_HALF);
        core_clk = 1'b0;
      end
    end
  end

  initial begin : fabric_clock
    forever begin
      wait (!shift);
      #(FAB_HALF);
      if (!shift) fab_clk = 1'b1;
      #(FAB_HALF);
      if (!shift) fab_clk = 1'b0;
    end
  end

  // control outputs
  int checking = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int descriptors = 0;
  int last_beats = 0;
  string phase = "reset";

  always @(negedge core_clk) begin : monitor
    logic [7:0] handshake;
    handshake = {mac_tready, pay_tvalid, dsc_tvalid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                 axil_rvalid};
    if (checking == 1 && !shift) begin
      checked_cycles++;
      if ($isunknown(handshake)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("XPROP unknown at %t in %s: mac_tready %b pay_tvalid %b dsc_tvalid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   $realtime, phase, mac_tready, pay_tvalid, dsc_tvalid, axil_awready, axil_wready, axil_bvalid,
                   axil_arready, axil_rvalid);
      end
    end
    if (checking == 2 && shift) begin
      checked_cycles++;
      if ($isunknown(scan_out)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("XPROP unknown at %t in shift: scan_out %b", $realtime, scan_out);
      end
    end
  end

  // the frame's descriptor must not report an FCS error, which would mean the stimulus is wrong
  always @(posedge core_clk) begin : deliveries
    if (!shift && dsc_tvalid === 1'b1 && dsc_tready) begin
      descriptors++;
      $display("XPROP descriptor taken %h", dsc_tdata);
      if (dsc_tdata[115] !== 1'b0)
        $display("XPROP FAIL the descriptor reports an FCS error");
    end
    if (!shift && pay_tvalid === 1'b1 && pay_tready && pay_tlast === 1'b1)
      last_beats++;
  end

  // frame of 60 bytes and its FCS, neither IPv4 nor IPv6
  function automatic logic [31:0] fcs(logic [7:0] bytes[60]);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int index = 0; index < 60; index++) begin
      crc ^= bytes[index];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic send_frame();
    logic [7:0] bytes[64];
    logic [7:0] body[60];
    logic [31:0] check;
    for (int index = 0; index < 60; index++)
      body[index] = 8'(index * 7 + 3);
    body[0:5] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    body[6:11] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
    body[12] = 8'h88;
    body[13] = 8'hb5;
    check = fcs(body);
    for (int index = 0; index < 60; index++)
      bytes[index] = body[index];
    for (int index = 0; index < 4; index++)
      bytes[60 + index] = check[8 * index +: 8];
    for (int beat = 0; beat < 2; beat++) begin
      for (int index = 0; index < 32; index++)
        mac_tdata[8 * index +: 8] = bytes[32 * beat + index];
      mac_tkeep = '1;
      mac_tlast = (beat == 1);
      mac_tvalid = 1'b1;
      do @(posedge core_clk); while (mac_tready !== 1'b1);
      @(negedge core_clk);
    end
    mac_tvalid = 1'b0;
    mac_tlast = 1'b0;
    mac_tdata = '0;
    mac_tkeep = '0;
  endtask

  // status read on the register port
  task automatic read_status();
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
    axil_araddr = 12'h008;
    axil_arvalid = 1'b1;
    for (int waited = 0; waited < 64 && axil_arready !== 1'b1; waited++)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    for (int waited = 0; waited < 64 && axil_rvalid !== 1'b1; waited++)
      @(posedge cfg_clk);
    if (axil_rvalid !== 1'b1)
      $display("XPROP FAIL no read response");
    $display("XPROP read STATUS %h", axil_rdata);
  endtask

  initial begin : control
    int shift_cycles;
    int waited;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 2048;

    // resets from an unknown start
    repeat (RESET_CYCLES) @(negedge core_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1;

    // table clear
    phase = "clear";
    waited = 0;
    while (mac_tready !== 1'b1 && waited < CLEAR_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    $display("XPROP clear_cycles %0d", waited);
    if (mac_tready !== 1'b1)
      $display("XPROP FAIL mac_tready not high %0d cycles after reset", CLEAR_LIMIT);

    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge core_clk);
    read_status();

    phase = "frame";
    send_frame();
    waited = 0;
    while ((descriptors == 0 || last_beats == 0) && waited < FRAME_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    $display("XPROP descriptors %0d", descriptors);
    if (descriptors != 1 || last_beats != 1)
      $display("XPROP FAIL the frame gave %0d descriptors and %0d last beats", descriptors, last_beats);

    phase = "idle after the frame";
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // scan shift from the state that the run left
    checking = 0;
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    shift = 1'b1;
    repeat (shift_cycles) begin
      @(negedge core_clk);
      scan_in = ~scan_in;
    end
    checking = 2;
    repeat (FLUSH_CHECK) begin
      @(negedge core_clk);
      scan_in = ~scan_in;
    end
    checking = 0;

    $display("XPROP checked_cycles %0d", checked_cycles);
    $display("XPROP unknown_cycles %0d", unknown_cycles);
    $display("XPROP END");
    $finish;
  end

  initial begin : watchdog
    #40000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
