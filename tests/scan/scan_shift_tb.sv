`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 16384;
  localparam int COMPARED = 256;
  localparam real HALF = 2.5;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          mac_tready;
  wire  [255:0] pay_tdata;
  wire  [31:0]  pay_tkeep;
  wire          pay_tlast;
  wire          pay_tvalid;
  wire  [127:0] dsc_tdata;
  wire          dsc_tvalid;
  wire          axil_awready;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  wire  [287:0] fbus_out;

  // shift mode: scan_en and test_mode high, resets released, functional inputs idle
  palmas_toe dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .fab_clk      (fab_clk),
    .fab_rst_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mac_tdata    (256'd0),
    .mac_tkeep    (32'd0),
    .mac_tlast    (1'b0),
    .mac_tuser    (1'b0),
    .mac_tvalid   (1'b0),
    .mac_tready   (mac_tready),
    .pay_tdata    (pay_tdata),
    .pay_tkeep    (pay_tkeep),
    .pay_tlast    (pay_tlast),
    .pay_tvalid   (pay_tvalid),
    .pay_tready   (1'b1),
    .dsc_tdata    (dsc_tdata),
    .dsc_tvalid   (dsc_tvalid),
    .dsc_tready   (1'b1),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .fbus_in      (288'd0),
    .fbus_out     (fbus_out)
  );

  // the tester's shift clock on all three clock pins at once
  initial begin : clocks
    forever begin
      #(HALF);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      fab_clk = 1'b1;
      #(HALF);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      fab_clk = 1'b0;
    end
  end

  // chain table: bit 31 set where the chain inverts, bits 15:0 its length in flops
  logic [31:0] chains [CHAINS];
  bit sent [CHAINS][DEPTH];
  logic [31:0] random_state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin : shift
    string table_file;
    int longest;
    int cycles;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    $readmemh(table_file, chains);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chains[chain][15:0] > longest)
        longest = chains[chain][15:0];
      random_state[chain] = 32'h9e3779b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + COMPARED;
    if (longest == 0 || cycles > DEPTH) begin
      $display("SCAN FAIL chain table gives a longest chain of %0d flops", longest);
      $finish;
    end

    // scan_in changes at the falling edge; scan_out is read there after the rising edge before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int length;
          int edge_index;
          length = chains[chain][15:0];
          edge_index = cycle - 1;
          if (edge_index >= length - 1) begin
            compared[chain]++;
            if (scan_out[chain] !== (sent[chain][edge_index - length + 1] ^ chains[chain][31])) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0)
                first_mismatch[chain] = edge_index;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state[chain] = next_random(random_state[chain]);
        sent[chain][cycle] = random_state[chain][0];
        scan_in[chain] = random_state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d inverts %0d compared %0d mismatches %0d first %0d", chain,
               chains[chain][15:0], chains[chain][31], compared[chain], mismatches[chain], first_mismatch[chain]);
    $display("SCAN END %0d cycles", cycles);
    $finish;
  end

endmodule
