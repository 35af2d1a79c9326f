module flow_cmd
  import palmas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // cfg domain: synchronized reset and the core-bound transfer
  input  logic                cfg_rst_n,
  input  logic                core_req_valid,
  input  core_request_t       core_req,
  output logic                core_ack,
  output core_response_t      core_rsp,
  output logic                core_ready,
  output logic                command_busy,

  // counter events of every unit
  input  logic [EVENTS-1:0]   events,

  output settings_t           settings,
  input  logic                hash_key_free,
  output logic                table_clear_busy,
  output logic                clear_valid,
  output logic [7:0]          clear_bucket,

  // key commands to flow_lookup
  output logic                key_cmd_valid,
  output key_command_t        key_cmd,
  input  logic                key_cmd_done,
  input  logic                key_cmd_rejected,
  input  logic [1:0]          key_cmd_reason,
  input  logic [127:0]        key_cmd_address,
  input  logic [63:0]         key_cmd_word,

  // context commands to ctx_engine
  output logic                ctx_cmd_valid,
  output context_command_t    ctx_cmd,
  input  logic                ctx_cmd_done,
  input  logic [63:0]         ctx_cmd_data
);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_KEY,
    HOST_CONTEXT,
    HOST_HASH_KEY,
    HOST_ACK
  } host_state_t;

  // table clear after reset: one bucket of every macro a cycle

  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b1;
      clear_count <= '0;
      table_clear_busy <= 1'b1;
      core_ready <= 1'b0;
    end else begin
      if (clear_count == 8'd255) begin
        clear_valid <= 1'b0;
      end
      if (clear_valid) begin
        clear_count <= clear_count + 8'd1;
      end
      table_clear_busy <= clear_valid;
      core_ready <= !table_clear_busy;
    end
  end

  assign clear_bucket = clear_count;

  // core-bound transfers
  // the request stays stable until core_ack is seen, and core_ack stays high
  // until the request falls; a command is copied when it starts, so that a
  // cfg reset drops only its answer

  host_state_t host_state;
  logic start;
  logic set_local;
  logic key_write;
  logic set_config;
  logic drop;
  logic [31:0] read_data;
  logic rejected;
  logic [1:0] reason;
  logic [31:0] counter [EVENTS];
  logic [3:0] opcode;
  logic [1:0] way;
  logic [7:0] bucket;
  logic [319:0] command_data;
  logic command_clk;
  logic [1:0] key_op;
  logic [1:0] context_op;

  assign start = host_state == HOST_IDLE && core_req_valid && core_ready && cfg_rst_n;

  // also high for a command whose response a cfg reset dropped, until it ends
  assign command_busy = host_state != HOST_IDLE;
  assign set_local = start && core_req.command && core_req.opcode == CMD_SET_LOCAL;
  assign set_config = start && core_req.command && core_req.opcode == CMD_SET_CONFIG;

  palmas_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    opcode <= core_req.opcode;
    way <= core_req.way;
    bucket <= core_req.bucket;
    command_data <= core_req.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      core_ack <= 1'b0;
      drop <= 1'b0;
      key_cmd_valid <= 1'b0;
      ctx_cmd_valid <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          drop <= 1'b0;
          if (start) begin
            host_state <= HOST_ACK;
            core_ack <= 1'b1;
            if (core_req.command) begin
              case (core_req.opcode)
                CMD_INSTALL, CMD_REMOVE, CMD_READ: begin
                  host_state <= HOST_KEY;
                  core_ack <= 1'b0;
                  key_cmd_valid <= 1'b1;
                end
                CMD_CREDIT: begin
                  host_state <= HOST_CONTEXT;
                  core_ack <= 1'b0;
                  ctx_cmd_valid <= 1'b1;
                end
                CMD_SET_KEY: begin
                  host_state <= HOST_HASH_KEY;
                  core_ack <= 1'b0;
                end
                default: begin
                end
              endcase
            end
          end
        end
        HOST_KEY: begin
          if (key_cmd_done) begin
            key_cmd_valid <= 1'b0;
            if ((key_op == KEY_CHECK && !key_cmd_rejected) || key_op == KEY_READ) begin
              host_state <= HOST_CONTEXT;
              ctx_cmd_valid <= 1'b1;
            end else begin
              host_state <= HOST_ACK;
              core_ack <= !drop && cfg_rst_n;
            end
          end
        end
        HOST_HASH_KEY: begin
          if (hash_key_free) begin
            host_state <= HOST_ACK;
            core_ack <= !drop && cfg_rst_n;
          end
        end
        HOST_CONTEXT: begin
          if (ctx_cmd_done) begin
            ctx_cmd_valid <= 1'b0;
            if (opcode == CMD_INSTALL) begin
              host_state <= HOST_KEY;
              key_cmd_valid <= 1'b1;
            end else begin
              host_state <= HOST_ACK;
              core_ack <= !drop && cfg_rst_n;
            end
          end
        end
        default: begin
          if (!core_req_valid || drop || !cfg_rst_n) begin
            host_state <= HOST_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase

      // a cfg reset ends the handshake; a command under way still runs
      if (!cfg_rst_n && host_state != HOST_IDLE) begin
        drop <= 1'b1;
      end
    end
  end

  // step of each command: install checks, writes the context, then the key

  always_ff @(posedge clk) begin
    if (start) begin
      case (core_req.opcode)
        CMD_INSTALL: key_op <= KEY_CHECK;
        CMD_REMOVE: key_op <= KEY_REMOVE;
        default: key_op <= KEY_READ;
      endcase
      case (core_req.opcode)
        CMD_INSTALL: context_op <= CONTEXT_WRITE;
        CMD_CREDIT: context_op <= CONTEXT_CREDIT;
        default: context_op <= CONTEXT_READ;
      endcase
    end else if (host_state == HOST_CONTEXT && ctx_cmd_done) begin
      key_op <= KEY_WRITE;
    end
  end

  assign key_cmd.op = key_op;
  assign key_cmd.bucket = bucket;
  assign key_cmd.way = way;
  assign key_cmd.address = command_data[127:0];
  assign key_cmd.key_word = command_data[191:128];
  assign ctx_cmd.op = context_op;
  assign ctx_cmd.bucket = bucket;
  assign ctx_cmd.way = way;
  assign ctx_cmd.data = (context_op == CONTEXT_WRITE) ? command_data[255:192]
                                                      : command_data[63:0];

  // answer
  always_ff @(posedge clk) begin
    if (start) begin
      read_data <= counter[core_req.counter];
      rejected <= core_req.command
               && (core_req.opcode < CMD_INSTALL || core_req.opcode > CMD_SET_CONFIG);
      reason <= 2'd3;
    end else if (host_state == HOST_KEY && key_cmd_done && key_op == KEY_CHECK) begin
      rejected <= key_cmd_rejected;
      reason <= key_cmd_reason;
    end
  end

  assign core_rsp.read_data = read_data;
  assign core_rsp.rejected = rejected;
  assign core_rsp.reason = rejected ? reason : 2'd0;
  assign core_rsp.result = {ctx_cmd_data, key_cmd_word, key_cmd_address};

  // settings, clock gated while they hold

  logic [3:0][127:0] local_addr;
  logic [3:0] local_enable;
  logic [319:0] hash_key;
  logic reasm_enable;
  logic [7:0] miss_queue;
  logic [15:0] reasm_timeout;

  for (genvar i = 0; i < 4; i++) begin : g_local
    logic local_clk;
    logic [127:0] address;
    logic enable;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((set_local && core_req.way == i) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (local_clk)
    );

    always_ff @(posedge local_clk) begin
      if (!rst_n) begin
        address <= '0;
        enable <= 1'b0;
      end else begin
        address <= core_req.data[127:0];
        enable <= core_req.data[128];
      end
    end

    assign local_addr[i] = address;
    assign local_enable[i] = enable;
  end

  logic key_clk;
  logic config_clk;
  logic [319:0] key_in;

  // key byte 0 is DATA0 bits 31:24 and the key's most significant byte
  for (genvar i = 0; i < 10; i++) begin : g_key_word
    assign key_in[319 - 32 * i -: 32] = command_data[32 * i +: 32];
  end

  // a new key waits for a cycle between two slots' hashes, so that every
  // request is hashed with one key whole
  assign key_write = host_state == HOST_HASH_KEY && hash_key_free;

  palmas_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      hash_key <= '0;
    end else begin
      hash_key <= key_in;
    end
  end

  palmas_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (set_config || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      reasm_enable <= 1'b0;
      miss_queue <= '0;
      reasm_timeout <= '0;
    end else begin
      reasm_enable <= core_req.data[0];
      miss_queue <= core_req.data[15:8];
      reasm_timeout <= core_req.data[47:32];
    end
  end

  assign settings.local_addr = local_addr;
  assign settings.local_enable = local_enable;
  assign settings.hash_key = hash_key;
  assign settings.reasm_enable = reasm_enable;
  assign settings.reasm_timeout = reasm_timeout;
  assign settings.miss_queue = miss_queue;

  // counters, each clock gated by its own event

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[i] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

endmodule
