`timescale 1ns/1ps

module top_tb;

  localparam realtime CORE_HALF = 0.43475;
  localparam realtime FAB_HALF = 0.5;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [255:0] mac_tdata = '0;
  logic [31:0] mac_tkeep = '0;
  logic mac_tlast = 1'b0;
  logic mac_tuser = 1'b0;
  logic mac_tvalid = 1'b0;
  logic mac_tready;
  logic [255:0] pay_tdata;
  logic [31:0] pay_tkeep;
  logic pay_tlast;
  logic pay_tvalid;
  logic pay_tready = 1'b1;
  logic [127:0] dsc_tdata;
  logic dsc_tvalid;
  logic dsc_tready = 1'b1;

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b1;

  logic [287:0] fbus_in = '0;
  logic [287:0] fbus_out;

  // cfg_clk is core_clk divided by two with rising edges aligned
  always #CORE_HALF core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #FAB_HALF fab_clk = ~fab_clk;

  palmas_toe dut (.*);

  // frames and what must leave for them

  class frame_c;
    byte unsigned bytes[];
    int last_cycle;
  endclass

  frame_c sent[$];
  frame_c dsc_wait[$];
  frame_c pay_wait[$];
  byte unsigned pay_bytes[$];

  string test_name;
  int seed;
  int errors;
  int cycle;
  int frames_done;
  int worst_latency;
  int first_start;
  int last_start;
  int starts;
  int pay_ready_pct;
  int dsc_ready_pct;

  // a frame the block delivers whole: no local address is set after reset, so every frame
  // misses; the type is neither IP nor VLAN
  function automatic frame_c make_frame(int length);
    frame_c f = new();
    f.bytes = new[length];
    foreach (f.bytes[i])
      f.bytes[i] = 8'($urandom);
    if (length > 13) begin
      f.bytes[12] = 8'h88;
      f.bytes[13] = 8'hB5;
    end
    return f;
  endfunction

  task automatic send_frame(frame_c f);
    int beats = (f.bytes.size() + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      mac_tvalid <= 1'b1;
      mac_tlast <= b == beats - 1;
      mac_tuser <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        mac_tdata[8*i +: 8] <= b * 32 + i < f.bytes.size() ? f.bytes[b*32+i] : 8'h00;
        mac_tkeep[i] <= b * 32 + i < f.bytes.size();
      end
      do
        @(posedge core_clk);
      while (!mac_tready);
      if (b == 0) begin
        if (starts == 0)
          first_start = cycle;
        last_start = cycle;
        starts++;
      end
    end
    f.last_cycle = cycle;
    mac_tvalid <= 1'b0;
    sent.push_back(f);
    dsc_wait.push_back(f);
    if (f.bytes.size() > 4)
      pay_wait.push_back(f);
  endtask

  // outputs

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      if (dsc_tvalid && dsc_tready) begin
        if (dsc_wait.size() == 0) begin
          $display("ERROR cycle %0d: descriptor with no frame", cycle);
          errors++;
        end else begin
          frame_c f;
          int latency;
          f = dsc_wait.pop_front();
          latency = cycle - f.last_cycle;
          if (dsc_tdata[127:124] != 4'd0 || dsc_tdata[123] || dsc_tdata[122:121] != 2'd0
              || 32'(dsc_tdata[15:0]) != (f.bytes.size() > 4 ? f.bytes.size() - 4 : 0)) begin
            $display("ERROR cycle %0d: descriptor %h for a whole frame of %0d bytes", cycle, dsc_tdata,
                     f.bytes.size());
            errors++;
          end
          if (latency > worst_latency)
            worst_latency = latency;
          frames_done++;
        end
      end
      if (pay_tvalid && pay_tready) begin
        for (int i = 0; i < 32; i++)
          if (pay_tkeep[i])
            pay_bytes.push_back(pay_tdata[8*i +: 8]);
        if (pay_tlast) begin
          frame_c f;
          if (pay_wait.size() == 0) begin
            $display("ERROR cycle %0d: payload with no frame", cycle);
            errors++;
          end else begin
            f = pay_wait.pop_front();
            if (pay_bytes.size() != f.bytes.size() - 4) begin
              $display("ERROR cycle %0d: payload of %0d bytes for a frame of %0d", cycle,
                       pay_bytes.size(), f.bytes.size());
              errors++;
            end else begin
              foreach (pay_bytes[i])
                if (pay_bytes[i] != f.bytes[i]) begin
                  $display("ERROR cycle %0d: payload byte %0d differs", cycle, i);
                  errors++;
                  break;
                end
            end
          end
          pay_bytes.delete();
        end
      end
      pay_tready <= $urandom_range(99) < pay_ready_pct;
      dsc_tready <= $urandom_range(99) < dsc_ready_pct;
    end
  end

  // pass-through bus: one fab_clk stage
  logic [287:0] fbus_expect;
  int fab_edges;

  always @(posedge fab_clk) begin
    if (fab_rst_n && fab_edges > 3 && fbus_out !== fbus_expect) begin
      $display("ERROR: fbus_out %h, expected %h", fbus_out[31:0], fbus_expect[31:0]);
      errors++;
    end
    fbus_expect <= fbus_in;
    fbus_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    fab_edges <= fab_rst_n ? fab_edges + 1 : 0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "wiring";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pay_ready_pct = 100;
    dsc_ready_pct = 100;
    if (test_name == "backpressure") begin
      pay_ready_pct = 60;
      dsc_ready_pct = 50;
    end

    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    fab_rst_n <= 1'b1;
    if (scan_out !== '0) begin
      $display("ERROR: scan_out is not low");
      errors++;
    end

    // the table clear holds mac_tready low after the reset
    for (int n = 0; mac_tready !== 1'b1; n++) begin
      @(posedge core_clk);
      if (n == 2000) begin
        $display("ERROR: mac_tready never rose after the reset");
        errors++;
        break;
      end
    end

    // lone 64-byte frames for the descriptor latency, then line rate, then mixed lengths
    for (int n = 0; n < 8; n++) begin
      send_frame(make_frame(64));
      repeat (20) @(posedge core_clk);
    end
    starts = 0;
    for (int n = 0; n < 100; n++)
      send_frame(make_frame(64));
    if (test_name != "backpressure" && last_start - first_start > 4 * 99) begin
      $display("ERROR: 100 frames of 64 bytes took %0d cycles between first and last start",
               last_start - first_start);
      errors++;
    end
    $display("top %s: 100 frames of 64 bytes, %0d cycles from first to last start", test_name,
             last_start - first_start);
    for (int n = 0; n < 60; n++)
      send_frame(make_frame(1 + $urandom_range(1517)));

    for (int n = 0; dsc_wait.size() != 0 || pay_wait.size() != 0; n++) begin
      @(posedge core_clk);
      if (n == 20000) begin
        $display("ERROR: %0d descriptors and %0d payloads never left", dsc_wait.size(),
                 pay_wait.size());
        errors++;
        break;
      end
    end
    repeat (10) @(posedge core_clk);

    $display("top %s: %0d frames delivered, worst descriptor latency %0d cycles", test_name,
             frames_done, worst_latency);
    if (test_name != "backpressure" && worst_latency > 12) begin
      $display("ERROR: descriptor latency of %0d cycles", worst_latency);
      errors++;
    end
    if (errors == 0)
      $display("PASS top %s", test_name);
    else
      $display("FAIL top %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
