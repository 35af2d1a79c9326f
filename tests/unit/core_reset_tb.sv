`timescale 1ns/1ps

module core_reset_tb;

  localparam realtime CORE_HALF = 0.435;
  localparam realtime SAMPLE_LEAD = 0.05;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam realtime FAB_HALF = 0.5;

  localparam int LOW_EDGES = 16;
  localparam int CLEAR_EDGES = 258;
  // offsets below zero offer the transfer before core_rst_n falls, early enough for a command to be
  // answered before the core enters reset
  localparam int FIRST_OFFSET = -20;
  localparam int LAST_OFFSET = 11;
  localparam int RESPONSE_LIMIT = 400;
  // cfg_clk cycles from a split write's address being taken to its data being offered
  localparam int SPLIT_GAPS[3] = '{1, 3, 8};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h010;
  localparam logic [11:0] ADDR_CMD_RESULT = 12'h014;
  localparam logic [11:0] ADDR_DATA0 = 12'h020;
  localparam logic [11:0] ADDR_RESULT0 = 12'h060;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h544F4531;

  localparam logic [3:0] OP_INSTALL = 4'd1;
  localparam logic [3:0] OP_READ = 4'd3;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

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

  palmas_toe dut (.*);

  // clocks

  // core_edge numbers the latest rising edge of core_clk, and sample rises just before the next one so
  // that outputs are read before the edge acts. cfg_clk rises at the odd core edges.
  int core_edge = 0;
  int sample_edge = 0;
  logic sample = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF - SAMPLE_LEAD);
      sample_edge = core_edge + 1;
      sample = 1'b1;
      #SAMPLE_LEAD;
      sample = 1'b0;
      core_edge = core_edge + 1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CORE_HALF;
      core_clk = 1'b0;
    end
  end

  always #FAB_HALF fab_clk = ~fab_clk;

  function automatic bit cfg_edge(int edge_number);
    return edge_number % 2 == 1;
  endfunction

  task automatic drive_after(int edge_number);
    while (core_edge < edge_number)
      @(posedge core_clk);
    #DRIVE_DELAY;
  endtask

  task automatic next_cfg_drive();
    do
      @(posedge core_clk);
    while (!cfg_edge(core_edge));
    #DRIVE_DELAY;
  endtask

  // deliveries, with both ready inputs held high

  int descriptors = 0;
  int payloads = 0;

  always @(posedge sample) begin
    if (dsc_tvalid === 1'b1)
      descriptors++;
    if (pay_tvalid === 1'b1 && pay_tlast === 1'b1)
      payloads++;
  end

  // axi4-lite master on cfg_clk

  class transfer_c;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int offer = -1;
    int data_gap = 0;
    int data_offer = -1;
    int address_edge = -1;
    int data_edge = -1;
    int taken = -1;
    int set = -1;
    int answered = -1;
    logic [1:0] response = 'x;
    logic [31:0] read_data = 'x;
    bit timed_out;
  endclass

  function automatic transfer_c make_transfer(bit write, logic [11:0] address, logic [31:0] data);
    transfer_c t = new();
    t.write = write;
    t.address = address;
    t.data = data;
    return t;
  endfunction

  // called at the drive point after a cfg edge, so the transfer is first seen at the next one. The
  // response valid is sampled before every core edge, and the edge that raised it is the one before the
  // first sample that finds it high. A write with a data gap offers its data that many cfg_clk cycles
  // after its address is taken.
  task automatic run(transfer_c t, int last_edge);
    int high_edge = -1;
    bit address_now;
    bit data_now;
    int edge_number;

    t.offer = core_edge + 2;
    if (t.write) begin
      axil_awaddr = t.address;
      axil_awvalid = 1'b1;
      axil_wdata = t.data;
      axil_wstrb = 4'hF;
      if (t.data_gap == 0) begin
        axil_wvalid = 1'b1;
        t.data_offer = t.offer;
      end
    end else begin
      axil_araddr = t.address;
      axil_arvalid = 1'b1;
    end

    forever begin
      @(posedge sample);
      edge_number = sample_edge;
      address_now = 1'b0;
      data_now = 1'b0;
      if (t.taken >= 0 && high_edge < 0 && (t.write ? axil_bvalid : axil_rvalid) === 1'b1)
        high_edge = edge_number;
      if (cfg_edge(edge_number)) begin
        if (t.taken >= 0 && (t.write ? axil_bvalid : axil_rvalid) === 1'b1) begin
          t.answered = edge_number;
          t.response = t.write ? axil_bresp : axil_rresp;
          t.read_data = axil_rdata;
        end
        if (t.write) begin
          address_now = axil_awvalid && axil_awready === 1'b1;
          data_now = axil_wvalid && axil_wready === 1'b1;
        end else begin
          address_now = axil_arvalid && axil_arready === 1'b1;
        end
      end

      @(posedge core_clk);
      #DRIVE_DELAY;
      if (address_now) begin
        t.address_edge = edge_number;
        axil_awvalid = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (data_now) begin
        t.data_edge = edge_number;
        axil_wvalid = 1'b0;
      end
      if (t.write && t.data_offer < 0 && t.address_edge >= 0
          && core_edge == t.address_edge + 2 * (t.data_gap - 1)) begin
        axil_wvalid = 1'b1;
        t.data_offer = core_edge + 2;
      end
      if (t.taken < 0 && t.address_edge >= 0 && (!t.write || t.data_edge >= 0))
        t.taken = t.write && t.data_edge > t.address_edge ? t.data_edge : t.address_edge;
      if (t.answered >= 0)
        break;
      if (core_edge > last_edge) begin
        t.timed_out = 1'b1;
        break;
      end
    end
    if (high_edge >= 0)
      t.set = high_edge - 1;
  endtask

  int errors = 0;
  int scenarios = 0;
  bit trace;

  // the RTL leaves scan_in unread and ties scan_out low, as the interface manual's port table says; the
  // chains drive scan_out only after stitching. scan_in takes a new value of a 16-bit LFSR at every falling
  // core_clk edge, and scan_out is read before every core edge.
  int scan_out_errors = 0;

  always @(negedge core_clk)
    scan_in <= scan_in == '0 ? 16'hACE1 : {scan_in[14:0], scan_in[15] ^ scan_in[13] ^ scan_in[12] ^ scan_in[10]};

  always @(posedge sample) begin
    if (scan_out !== '0) begin
      if (scan_out_errors == 0)
        $display("ERROR cycle %0d: scan_out is 0x%04h, not low (scan_in 0x%04h)", sample_edge, scan_out, scan_in);
      scan_out_errors++;
    end
  end

  function automatic string response_name(logic [1:0] response);
    case (response)
      2'd0: return "OKAY";
      2'd1: return "EXOKAY";
      2'd2: return "SLVERR";
      2'd3: return "DECERR";
      default: return "none";
    endcase
  endfunction

  function automatic string relative(string name, int edge_number, int reference);
    if (edge_number < 0)
      return "never";
    if (edge_number < reference)
      return $sformatf("%s-%0d", name, reference - edge_number);
    return $sformatf("%s+%0d", name, edge_number - reference);
  endfunction

  function automatic string direction(bit write);
    return write ? "write" : "read";
  endfunction

  // a transfer outside the scenario under test, which must end normally
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                        ref string problems);
    transfer_c t = make_transfer(write, address, data);
    next_cfg_drive();
    run(t, core_edge + RESPONSE_LIMIT);
    read_data = t.read_data;
    if (t.timed_out) begin
      $display("ERROR cycle %0d: %s 0x%03h never ended", core_edge, direction(write), address);
      $display("BENCH FAIL: %0d errors", errors + 1);
      $finish;
    end
    if (t.response !== OKAY)
      problems = {problems, $sformatf("; %s 0x%03h answered %s", direction(write), address,
                                      response_name(t.response))};
  endtask

  task automatic wait_ready(ref string problems);
    logic [31:0] status;
    int start = core_edge;
    do begin
      access(1'b0, ADDR_STATUS, '0, status, problems);
      if (core_edge - start > 2000) begin
        $display("ERROR cycle %0d: STATUS still 0x%08h", core_edge, status);
        $display("BENCH FAIL: %0d errors", errors + 1);
        $finish;
      end
    end while (status !== 32'h1);
  endtask

  // frames for the counters: 64-byte frames of an unknown type with random bytes, so the FCS is
  // wrong, delivered whole

  task automatic send_frame(bit mac_bad);
    bit taken;
    for (int beat = 0; beat < 2; beat++) begin
      mac_tvalid = 1'b1;
      mac_tlast = beat == 1;
      mac_tuser = mac_bad && beat == 1;
      mac_tkeep = '1;
      mac_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (beat == 0)
        mac_tdata[111:96] = 16'hB588;
      do begin
        @(posedge sample);
        taken = mac_tready === 1'b1;
        @(posedge core_clk);
        #DRIVE_DELAY;
      end while (!taken);
    end
    mac_tvalid = 1'b0;
    mac_tlast = 1'b0;
    mac_tuser = 1'b0;
  endtask

  task automatic send_frames(int count, ref string problems);
    int start;
    descriptors = 0;
    payloads = 0;
    @(posedge core_clk);
    #DRIVE_DELAY;
    for (int n = 0; n < count; n++)
      send_frame(n == 1);
    start = core_edge;
    while ((descriptors < count || payloads < count) && core_edge - start < 500)
      @(posedge core_clk);
    if (descriptors != count || payloads != count)
      problems = {problems, $sformatf("; %0d frames gave %0d descriptors and %0d payloads", count,
                                      descriptors, payloads)};
  endtask

  // flow entries

  logic [31:0] entry[8];

  function automatic logic [31:0] command(logic [3:0] opcode, int bucket, int way);
    return {16'd0, 8'(bucket), 2'd0, 2'(way), opcode};
  endfunction

  // what READ gives for an installed entry: valid (key bit 63) is forced on
  function automatic logic [31:0] installed_word(int n);
    return n == 5 ? entry[n] | 32'h8000_0000 : entry[n];
  endfunction

  task automatic write_entry_data(ref string problems);
    logic [31:0] unused;
    for (int n = 0; n < 8; n++) begin
      entry[n] = $urandom;
      if (n == 5)
        entry[n][31] = 1'b0;
      access(1'b1, ADDR_DATA0 + 12'(4 * n), entry[n], unused, problems);
    end
  endtask

  task automatic check_results(bit installed, string what, ref string problems);
    logic [31:0] value;
    for (int n = 0; n < 8; n++) begin
      access(1'b0, ADDR_RESULT0 + 12'(4 * n), '0, value, problems);
      if (value !== (installed ? installed_word(n) : 32'd0))
        problems = {problems, $sformatf("; %s: RESULT%0d 0x%08h, expected 0x%08h", what, n, value,
                                        installed ? installed_word(n) : 32'd0)};
    end
  endtask

  task automatic check_command_result(logic [31:0] expected, string what, ref string problems);
    logic [31:0] value;
    access(1'b0, ADDR_CMD_RESULT, '0, value, problems);
    if (value !== expected)
      problems = {problems, $sformatf("; %s: CMD_RESULT 0x%08h, expected 0x%08h", what, value, expected)};
  endtask

  task automatic run_command(logic [31:0] word, string what, ref string problems);
    logic [31:0] unused;
    access(1'b1, ADDR_CMD, word, unused, problems);
    check_command_result(32'h1, what, problems);
  endtask

  // scenarios

  task automatic scenario(string kind, int offset, bit enter_on_cfg_edge, int gap, int index);
    string problems = "";
    string what;
    string phase = enter_on_cfg_edge ? "on a cfg edge" : "between cfg edges";
    string line;
    transfer_c t;
    transfer_c readback;
    logic [31:0] before_reset = '0;
    logic [11:0] counter;
    int bucket = (index * 37 + 11) % 256;
    int way = index % 4;
    int first_low;
    int enter;
    int leave;
    int first_beat;
    int first_offer;
    bit core_bound;
    bit before_enter;
    bit late;
    bit caught;

    scenarios++;
    wait_ready(problems);

    // state that shows what the transfer did
    case (kind)
      "counter": begin
        counter = ADDR_COUNTERS + 12'(4 * (index % 16));
        send_frames(3, problems);
        access(1'b0, counter, '0, before_reset, problems);
        t = make_transfer(1'b0, counter, '0);
        what = $sformatf("read 0x%03h", counter);
      end
      "read": begin
        write_entry_data(problems);
        run_command(command(OP_INSTALL, bucket, way), "setup INSTALL", problems);
        run_command(command(OP_READ, bucket, way), "setup READ", problems);
        check_results(1'b1, "setup READ", problems);
        t = make_transfer(1'b1, ADDR_CMD, command(OP_READ, bucket, way));
        what = $sformatf("CMD READ bucket %0d way %0d", bucket, way);
      end
      "split": begin
        write_entry_data(problems);
        run_command(command(OP_INSTALL, bucket, way), "setup INSTALL", problems);
        run_command(command(OP_READ, bucket, way), "setup READ", problems);
        check_results(1'b1, "setup READ", problems);
        t = make_transfer(1'b1, ADDR_CMD, command(OP_READ, bucket, way));
        t.data_gap = gap;
        what = $sformatf("CMD READ bucket %0d way %0d, data %0d cfg cycles after the address", bucket, way, gap);
      end
      "install": begin
        write_entry_data(problems);
        t = make_transfer(1'b1, ADDR_CMD, command(OP_INSTALL, bucket, way));
        what = $sformatf("CMD INSTALL bucket %0d way %0d", bucket, way);
      end
      "data": begin
        t = make_transfer(1'b1, ADDR_DATA0, {8'hD0, 8'(index), 8'(offset), 8'(enter_on_cfg_edge)});
        what = "write DATA0 and read it back";
      end
      "id": begin
        t = make_transfer(1'b0, ADDR_ID, '0);
        what = "read ID";
      end
      default: begin
        $display("ERROR: no transfer named %s", kind);
        $display("BENCH FAIL: %0d errors", errors + 1);
        $finish;
      end
    endcase
    core_bound = t.address >= ADDR_COUNTERS || t.address == ADDR_CMD;

    first_low = core_edge + 8 + (offset < 0 ? -offset : 0);
    if (cfg_edge(first_low) != enter_on_cfg_edge)
      first_low++;
    enter = first_low + 2;
    leave = first_low + LOW_EDGES + 2;
    first_beat = leave + CLEAR_EDGES;
    first_offer = first_low + offset;
    if (!cfg_edge(first_offer))
      first_offer++;

    fork
      begin
        while (core_edge < first_low - 1)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        while (core_edge < first_low + LOW_EDGES - 1)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        drive_after(first_offer - 2);
        run(t, first_beat + RESPONSE_LIMIT);
        if (kind == "data" && !t.timed_out) begin
          readback = make_transfer(1'b0, ADDR_DATA0, '0);
          next_cfg_drive();
          run(readback, first_beat + RESPONSE_LIMIT);
        end
      end
    join

    if (t.timed_out || (readback != null && readback.timed_out)) begin
      string outcome = t.taken < 0 ? "never taken" : "never answered";
      $display("ERROR d=%0d, E %s: %s offered at %s, %s by cycle %0d", offset, phase, what,
               relative("E", first_offer, enter), outcome, core_edge);
      $display("BENCH FAIL: %0d errors", errors + 1);
      $finish;
    end

    wait_ready(problems);

    before_enter = t.address_edge < enter && (!t.write || t.data_edge < enter);
    if (t.data_gap > 0) begin
      late = t.data_edge >= first_beat + 2;
      if (late && t.data_offer < first_beat + 2 && t.data_edge > first_beat + 3)
        problems = {problems, "; data offered while the core was not ready but not taken at L+2 or L+3"};
    end else begin
      late = (t.address_edge == first_beat + 2 || t.address_edge == first_beat + 3)
             && (!t.write || t.data_edge == t.address_edge);
    end
    caught = before_enter && t.set > enter;

    // the manual gives the catch rule for commands only, so a caught counter read may end either way
    if (core_bound) begin
      if (!before_enter && !late)
        problems = {problems, "; taken while the core was not ready"};
      else if (caught && kind != "counter" && t.response !== SLVERR)
        problems = {problems, "; caught by the reset but not answered SLVERR"};
      else if (caught && t.response !== OKAY && t.response !== SLVERR)
        problems = {problems, "; caught by the reset and answered neither OKAY nor SLVERR"};
      else if (!caught && t.response !== OKAY)
        problems = {problems, "; not answered OKAY"};
    end else begin
      if (t.taken > t.offer + 2)
        problems = {problems, "; not taken within one cfg cycle"};
      if (t.offer >= enter && t.taken >= leave)
        problems = {problems, "; not taken while the core was in reset"};
      if (t.response !== OKAY)
        problems = {problems, "; not answered OKAY"};
    end

    // what the transfer did
    if (before_enter || late || !core_bound) begin
      case (kind)
        "counter": begin
          if (t.response === OKAY && t.read_data !== (late ? 32'd0 : before_reset))
            problems = {problems, $sformatf("; read 0x%08h, expected 0x%08h", t.read_data,
                                            late ? 32'd0 : before_reset)};
        end
        "read", "split": begin
          if (t.response === OKAY) begin
            check_command_result(32'h1, "READ", problems);
            check_results(!late, "READ", problems);
          end else begin
            check_command_result(32'h0, "caught READ", problems);
          end
        end
        "install": begin
          check_command_result(t.response === OKAY ? 32'h1 : 32'h0, "INSTALL", problems);
          run_command(command(OP_READ, bucket, way), "READ after INSTALL", problems);
          check_results(late && t.response === OKAY, "READ after INSTALL", problems);
        end
        "data": begin
          if (readback.taken > readback.offer + 2)
            problems = {problems, "; read-back not taken within one cfg cycle"};
          if (readback.response !== OKAY || readback.read_data !== t.data)
            problems = {problems, $sformatf("; read-back %s 0x%08h, expected OKAY 0x%08h",
                                            response_name(readback.response), readback.read_data, t.data)};
        end
        "id": begin
          if (t.read_data !== ID_VALUE)
            problems = {problems, $sformatf("; read 0x%08h, expected 0x%08h", t.read_data, ID_VALUE)};
        end
      endcase
    end

    if (t.data_gap > 0)
      line = {$sformatf("d=%0d, E %s: %s offered at %s, address taken at %s, data offered at %s, ", offset, phase,
                        what, relative("E", t.offer, enter), relative("E", t.address_edge, enter),
                        relative("E", t.data_offer, enter)),
              $sformatf("taken at %s (%s), response %s set at %s", relative("E", t.taken, enter),
                        relative("L", t.taken, first_beat), response_name(t.response), relative("E", t.set, enter))};
    else
      line = $sformatf("d=%0d, E %s: %s offered at %s, taken at %s (%s), response %s set at %s", offset, phase,
                       what, relative("E", t.offer, enter), relative("E", t.taken, enter),
                       relative("L", t.taken, first_beat), response_name(t.response), relative("E", t.set, enter));
    if (problems != "") begin
      errors++;
      $display("ERROR %s%s", line, problems);
    end else if (trace) begin
      $display("%s", line);
    end
  endtask

  string kinds[$];
  int gaps[$];
  string selected;
  int index = 0;

  initial begin
    if (!$value$plusargs("transfer=%s", selected))
      selected = "all";
    trace = $test$plusargs("trace");
    if (selected == "all")
      kinds = '{"counter", "read", "install", "data", "id", "split"};
    else
      kinds.push_back(selected);

    repeat (8) @(posedge core_clk);
    #DRIVE_DELAY;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    foreach (kinds[k]) begin
      gaps.delete();
      if (kinds[k] == "split")
        foreach (SPLIT_GAPS[g])
          gaps.push_back(SPLIT_GAPS[g]);
      else
        gaps.push_back(0);
      for (int phase = 1; phase >= 0; phase--)
        foreach (gaps[g])
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            scenario(kinds[k], offset, phase[0], gaps[g], index);
            index++;
          end
    end

    $display("core_reset %s: %0d scenarios, %0d core cycles", selected, scenarios, core_edge);
    if (scan_out_errors > 0) begin
      $display("ERROR: scan_out was not low before %0d of %0d core edges", scan_out_errors, core_edge);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
