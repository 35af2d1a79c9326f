// AXI4-Lite master and register commands

localparam bit [1:0] OKAY = 2'd0;
localparam bit [1:0] SLVERR = 2'd2;
localparam bit [11:0] REG_ID = 12'h000;
localparam bit [11:0] REG_PARAMS = 12'h004;
localparam bit [11:0] REG_STATUS = 12'h008;
localparam bit [11:0] REG_CMD = 12'h010;
localparam bit [11:0] REG_CMD_RESULT = 12'h014;
localparam bit [11:0] REG_DATA = 12'h020;
localparam bit [11:0] REG_RESULT = 12'h060;
localparam bit [11:0] REG_COUNTERS = 12'h100;

bit bus_busy = 1'b0;
int response_delay = 0;

task automatic bus_lock();
  while (bus_busy) begin
    @(negedge cfg_clk);
  end
  bus_busy = 1'b1;
endtask

task automatic bus_unlock();
  bus_busy = 1'b0;
endtask

// waits for a response valid, then takes it after response_delay cycles
task automatic take_write_response(output bit [1:0] resp);
  do @(negedge cfg_clk); while (!axil_bvalid);
  repeat (response_delay) @(negedge cfg_clk);
  resp = axil_bresp;
  axil_bready = 1'b1;
  @(negedge cfg_clk);
  axil_bready = 1'b0;
endtask

task automatic take_read_response(output bit [31:0] data, output bit [1:0] resp);
  do @(negedge cfg_clk); while (!axil_rvalid);
  repeat (response_delay) @(negedge cfg_clk);
  data = axil_rdata;
  resp = axil_rresp;
  axil_rready = 1'b1;
  @(negedge cfg_clk);
  axil_rready = 1'b0;
endtask

// valid is set at a falling edge; a ready seen high there takes it at the next rising edge
task automatic finish_write();
  bit aw_go;
  bit w_go;
  while (axil_awvalid || axil_wvalid) begin
    aw_go = axil_awvalid && axil_awready;
    w_go = axil_wvalid && axil_wready;
    @(negedge cfg_clk);
    if (aw_go) begin
      axil_awvalid = 1'b0;
    end
    if (w_go) begin
      axil_wvalid = 1'b0;
    end
  end
endtask

task automatic finish_read();
  bit ar_go;
  while (axil_arvalid) begin
    ar_go = axil_arready;
    @(negedge cfg_clk);
    if (ar_go) begin
      axil_arvalid = 1'b0;
    end
  end
endtask

task automatic put_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe);
  @(negedge cfg_clk);
  axil_awaddr = address;
  axil_awvalid = 1'b1;
  axil_wdata = data;
  axil_wstrb = strobe;
  axil_wvalid = 1'b1;
  finish_write();
endtask

task automatic put_read(input bit [11:0] address);
  @(negedge cfg_clk);
  axil_araddr = address;
  axil_arvalid = 1'b1;
  finish_read();
endtask

task automatic write_register(input bit [11:0] address, input bit [31:0] data,
                              input bit [1:0] expected = OKAY, input bit [3:0] strobe = 4'hF);
  bit [1:0] resp;
  bus_lock();
  put_write(address, data, strobe);
  take_write_response(resp);
  bus_unlock();
  if (resp != expected) begin
    fail($sformatf("write %h answered %0d, expected %0d", address, resp, expected));
  end
endtask

task automatic read_register(input bit [11:0] address, output bit [31:0] data,
                             input bit [1:0] expected = OKAY);
  bit [1:0] resp;
  bus_lock();
  put_read(address);
  take_read_response(data, resp);
  bus_unlock();
  if (resp != expected) begin
    fail($sformatf("read %h answered %0d, expected %0d", address, resp, expected));
  end
endtask

task automatic check_register(input bit [11:0] address, input bit [31:0] expected,
                              input bit [1:0] expected_resp = OKAY);
  bit [31:0] data;
  read_register(address, data, expected_resp);
  if (data !== expected) begin
    fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  end
endtask

task automatic set_data(input bit [319:0] value, input int words = 10);
  for (int i = 0; i < words; i++) begin
    write_register(REG_DATA + 12'(4 * i), value[32 * i +: 32]);
  end
endtask

// one command and its result register
task automatic command(input bit [3:0] opcode, input bit [1:0] way, input bit [7:0] bucket,
                       input bit [3:0] expected_result = 4'b0001);
  write_register(REG_CMD, {16'd0, bucket, 2'd0, way, opcode});
  check_register(REG_CMD_RESULT, 32'(expected_result));
endtask

task automatic install(input bit [7:0] bucket, input bit [1:0] way, input flow_key_t key,
                       input bit listening, input bit [19:0] tag, input context_word_t entry_context,
                       input bit [1:0] reject = 2'd0);
  key_word_t word;
  word = make_word(key, listening, tag);
  set_data({64'd0, 64'(entry_context), 64'(word), listening ? 128'd0 : key.remote_addr}, 8);
  command(CMD_INSTALL, way, bucket, (reject == 0) ? 4'b0001 : {reject, 2'b11});
  if (reject == 0) begin
    table_address[bucket][way] = listening ? 128'd0 : key.remote_addr;
    table_key[bucket][way] = word;
    table_context[bucket][way] = entry_context;
  end
endtask

task automatic remove(input bit [7:0] bucket, input bit [1:0] way);
  command(CMD_REMOVE, way, bucket);
  table_key[bucket][way][63] = 1'b0;
endtask

task automatic read_entry(input bit [7:0] bucket, input bit [1:0] way,
                          output bit [127:0] address, output bit [63:0] word,
                          output bit [63:0] entry_context);
  bit [31:0] value [8];
  command(CMD_READ, way, bucket);
  for (int i = 0; i < 8; i++) begin
    read_register(REG_RESULT + 12'(4 * i), value[i]);
  end
  address = {value[3], value[2], value[1], value[0]};
  word = {value[5], value[4]};
  entry_context = {value[7], value[6]};
endtask

task automatic check_entry(input bit [7:0] bucket, input bit [1:0] way);
  bit [127:0] address;
  bit [63:0] word;
  bit [63:0] entry_context;
  read_entry(bucket, way, address, word, entry_context);
  if (address !== table_address[bucket][way] || word !== table_key[bucket][way]
      || entry_context !== table_context[bucket][way]) begin
    fail($sformatf("entry %0d.%0d reads %h %h %h, expected %h %h %h", bucket, way, address,
                   word, entry_context, table_address[bucket][way], table_key[bucket][way],
                   table_context[bucket][way]));
  end
endtask

task automatic credit(input bit [7:0] bucket, input bit [1:0] way, input bit [19:0] amount);
  context_word_t word;
  write_register(REG_DATA, 32'(amount));
  command(CMD_CREDIT, way, bucket);
  word = table_context[bucket][way];
  word.credit = (21'(word.credit) + 21'(amount) > 21'hFFFFF) ? 20'hFFFFF
              : word.credit + amount;
  table_context[bucket][way] = word;
endtask

// the key is also kept by the bench, which hashes every request with it
task automatic set_hash_key(input bit [319:0] key);
  bit [319:0] data;
  for (int i = 0; i < 10; i++) begin
    data[32 * i +: 32] = key[319 - 32 * i -: 32];
  end
  set_data(data);
  command(CMD_SET_KEY, 2'd0, 8'd0);
  hash_key_model = key;
  solve_buckets();
endtask

task automatic set_config(input bit reasm_enable, input bit [7:0] miss_queue,
                          input bit [15:0] timeout);
  set_data({256'd0, 16'd0, timeout, 16'd0, miss_queue, 7'd0, reasm_enable}, 2);
  command(CMD_SET_CONFIG, 0, 0);
  miss_queue_model = miss_queue;
endtask

// resets: each is held for a few cycles of its own clock
task automatic reset_core(input int cycles = 4);
  core_rst_in_n = 1'b0;
  repeat (cycles) @(posedge core_clk);
  #(HALF / 2);
  core_rst_in_n = 1'b1;
  for (int b = 0; b < 256; b++) begin
    for (int w = 0; w < 4; w++) begin
      table_address[b][w] = '0;
      table_key[b][w] = '0;
      table_context[b][w] = '0;
    end
  end
  miss_queue_model = '0;
  hash_key_model = '0;
  solve_buckets();
endtask

task automatic reset_cfg(input int cycles = 3);
  cfg_rst_in_n = 1'b0;
  repeat (cycles) @(posedge cfg_clk);
  #(HALF / 2);
  cfg_rst_in_n = 1'b1;
endtask

task automatic wait_ready();
  while (!core_ready) begin
    @(negedge core_clk);
  end
endtask
