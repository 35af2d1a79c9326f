module flow_lookup
  import palmas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [319:0]             hash_key,
  output logic                     hash_key_free,

  // requests from flow_request
  input  logic                     req_valid,
  input  lookup_req_t              req,
  output logic                     queue_almost_full,

  // fragment dispositions from reasm
  input  logic                     frag_valid,
  input  logic [FRAME_ID_BITS-1:0] frag_frame_id,
  input  logic [1:0]               frag_disposition,

  // results, one a request in order
  output logic                     res_valid,
  output lookup_res_t              res,

  // context reads and established hits, to ctx_engine
  output logic                     ctx_read_valid,
  output logic [7:0]               ctx_read_bucket,
  output logic                     probe_hit_valid,
  output logic [7:0]               probe_hit_bucket,
  output logic [1:0]               probe_hit_way,
  input  logic                     cmd_hold,

  // table clear sweep
  input  logic                     clear_valid,
  input  logic [7:0]               clear_bucket,

  // key commands from flow_cmd
  input  logic                     key_cmd_valid,
  input  key_command_t             key_cmd,
  output logic                     key_cmd_done,
  output logic                     key_cmd_rejected,
  output logic [1:0]               key_cmd_reason,
  output logic [127:0]             key_cmd_address,
  output logic [63:0]              key_cmd_word,

  output logic [EVENTS-1:0]        events
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FRAG_DEPTH = 8;
  localparam int OVERRIDE_SLOTS = 32;

  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_ESTABLISHED,
    ACCESS_LISTENING,
    ACCESS_COMMAND
  } access_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_WAIT,
    COMMAND_WRITE
  } command_state_t;

  typedef struct packed {
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [1:0] disposition;
  } frag_entry_t;

  // request queue

  lookup_req_t queue_entry [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic queue_pop;
  lookup_req_t queue_head;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    lookup_req_t value;

    palmas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((req_valid && queue_write == i) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= req;
    end

    assign queue_entry[i] = value;
  end

  assign queue_head = queue_entry[queue_read];
  assign queue_count_next = queue_count + 3'(req_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_almost_full <= 1'b0;
    end else begin
      if (req_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      queue_almost_full <= queue_count_next >= 3'd2;
    end
  end

  // slot scheduler
  // a slot is four cycles: established read, listening read, then two
  // cycles that commands may use; the request leaves the queue after phase 0

  logic slot_active;
  logic [1:0] slot_phase;
  logic slot_lookup;
  logic slot_datagram;
  logic [FRAME_ID_BITS-1:0] slot_frame_id;
  logic [CONTEXT_INDEX_BITS-1:0] slot_context;
  logic [7:0] slot_bucket_established;
  logic [7:0] slot_bucket_listening;
  lookup_req_t next_req;
  logic slot_start;
  logic probe_block;
  logic probe_next;

  assign next_req = (queue_count == 3'd0) ? req : queue_head;
  assign slot_start = (!slot_active || slot_phase == 2'd3)
                   && (queue_count != 3'd0 || req_valid)
                   && !probe_block
                   && !clear_valid;
  assign probe_next = (slot_start && next_req.lookup)
                   || (slot_active && slot_phase == 2'd0 && slot_lookup);
  assign queue_pop = slot_active && slot_phase == 2'd0;

  // hash of the slot's request: the buckets at the start, bits 31:8 by phase 2

  logic [7:0] start_bucket_established;
  logic [7:0] start_bucket_listening;
  logic [23:0] hash_high;

  flow_hash u_hash (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .hash_key           (hash_key),
    .start              (slot_start),
    .request            (next_req),
    .head               (queue_head),
    .bucket_established (start_bucket_established),
    .bucket_listening   (start_bucket_listening),
    .hash_high          (hash_high)
  );

  // a new key may take effect after any cycle but the start and phases 0 and
  // 1, so that every slot hashes with one key
  assign hash_key_free = !slot_start && !(slot_active && !slot_phase[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_phase <= '0;
    end else begin
      if (slot_start) begin
        slot_active <= 1'b1;
        slot_phase <= '0;
      end else begin
        if (slot_phase == 2'd3) begin
          slot_active <= 1'b0;
        end
        slot_phase <= slot_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_lookup <= next_req.lookup;
      slot_datagram <= next_req.datagram;
      slot_frame_id <= next_req.frame_id;
      slot_context <= next_req.context_index;
      slot_bucket_established <= start_bucket_established;
      slot_bucket_listening <= start_bucket_listening;
    end
  end

  // key commands

  command_state_t command_state;
  logic command_free;
  logic command_hazard;
  logic command_read_issue;
  logic command_write_issue;
  logic [5:0] wait_slots;
  access_t data_access;

  assign command_free = !clear_valid && !probe_next;

  // a probe in phases 0 to 2 is not yet visible to ctx_engine's hold
  assign command_hazard = cmd_hold
                       || (slot_active && slot_phase != 2'd3 && slot_lookup
                           && slot_bucket_established == key_cmd.bucket);

  assign command_read_issue = command_state == COMMAND_READ && key_cmd_valid && command_free;
  assign command_write_issue = command_state == COMMAND_WRITE && key_cmd_valid && command_free
                            && !command_hazard;
  assign probe_block = wait_slots == 6'(OVERRIDE_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      key_cmd_done <= 1'b0;
      wait_slots <= '0;
    end else begin
      key_cmd_done <= 1'b0;
      if (!key_cmd_valid) begin
        command_state <= COMMAND_IDLE;
      end else begin
        case (command_state)
          COMMAND_IDLE: begin
            if (!key_cmd_done) begin
              command_state <= (key_cmd.op == KEY_WRITE) ? COMMAND_WRITE : COMMAND_READ;
            end
          end
          COMMAND_READ: begin
            if (command_read_issue) begin
              command_state <= COMMAND_WAIT;
            end
          end
          COMMAND_WAIT: begin
            if (data_access == ACCESS_COMMAND) begin
              if (key_cmd.op == KEY_REMOVE) begin
                command_state <= COMMAND_WRITE;
              end else begin
                command_state <= COMMAND_IDLE;
                key_cmd_done <= 1'b1;
              end
            end
          end
          default: begin
            if (command_write_issue) begin
              command_state <= COMMAND_IDLE;
              key_cmd_done <= 1'b1;
            end
          end
        endcase
      end

      // slots that a waiting install or remove let pass
      if (command_state != COMMAND_WRITE || !key_cmd_valid) begin
        wait_slots <= '0;
      end else if (slot_start) begin
        wait_slots <= wait_slots + 6'd1;
      end
    end
  end

  // key macros

  logic [3:0] key_ce_address;
  logic [3:0] key_ce_word;
  logic key_we;
  logic [7:0] key_addr;
  logic [127:0] key_wdata_address;
  logic [63:0] key_wdata_word;
  access_t key_access;
  logic [127:0] rd_address [4];
  key_word_t rd_word [4];
  logic write_load;
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ce_address <= '0;
      key_ce_word <= '0;
      key_we <= 1'b0;
      key_access <= ACCESS_NONE;
      data_access <= ACCESS_NONE;
    end else begin
      key_ce_address <= '0;
      key_ce_word <= '0;
      key_we <= 1'b0;
      key_access <= ACCESS_NONE;
      if (clear_valid) begin
        key_ce_address <= '1;
        key_ce_word <= '1;
        key_we <= 1'b1;
      end else if (probe_next) begin
        key_ce_address <= '1;
        key_ce_word <= '1;
        key_access <= slot_start ? ACCESS_ESTABLISHED : ACCESS_LISTENING;
      end else if (command_read_issue) begin
        key_ce_address <= '1;
        key_ce_word <= '1;
        key_access <= ACCESS_COMMAND;
      end else if (command_write_issue) begin
        key_ce_address[key_cmd.way] <= key_cmd.op == KEY_WRITE;
        key_ce_word[key_cmd.way] <= 1'b1;
        key_we <= 1'b1;
      end
      data_access <= key_access;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      key_addr <= clear_bucket;
    end else if (probe_next) begin
      key_addr <= slot_start ? start_bucket_established : slot_bucket_listening;
    end else begin
      key_addr <= key_cmd.bucket;
    end
  end

  assign write_load = clear_valid || command_write_issue;

  palmas_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear_valid || !rst_n) begin
      key_wdata_address <= '0;
      key_wdata_word <= '0;
    end else begin
      key_wdata_address <= key_cmd.address;
      if (key_cmd.op == KEY_WRITE) begin
        key_wdata_word <= {1'b1, key_cmd.key_word[62:0]};
      end else begin
        key_wdata_word <= {1'b0, key_cmd_word[62:0]};
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    palmas_sram_256x128 u_key_addr (
      .clk   (clk),
      .ce    (key_ce_address[w]),
      .we    (key_we),
      .addr  (key_addr),
      .wdata (key_wdata_address),
      .rdata (rd_address[w])
    );

    palmas_sram_256x64 u_key_word (
      .clk   (clk),
      .ce    (key_ce_word[w]),
      .we    (key_we),
      .addr  (key_addr),
      .wdata (key_wdata_word),
      .rdata (rd_word[w])
    );
  end

  // compare next to the read data
  // the key and type to compare with are registered in the read cycle, so
  // command keys never sit on the probe path

  flow_key_t compare_key;
  logic compare_listening;
  logic [3:0] match;

  always_ff @(posedge clk) begin
    if (key_access == ACCESS_ESTABLISHED) begin
      compare_key <= queue_head.key;
      compare_listening <= 1'b0;
    end else if (key_access == ACCESS_LISTENING) begin
      compare_listening <= 1'b1;
    end else if (key_access == ACCESS_COMMAND) begin
      compare_key.remote_addr <= key_cmd.address;
      compare_key.local_index <= key_cmd.key_word[61:60];
      compare_key.protocol <= key_cmd.key_word[59:52];
      compare_key.local_port <= key_cmd.key_word[51:36];
      compare_key.remote_port <= key_cmd.key_word[35:20];
      compare_listening <= key_cmd.key_word[62];
    end
  end

  logic [3:0] established_way;
  logic [3:0] listening_way;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic local_equal;
    logic remote_equal;

    assign local_equal = rd_word[w].local_index == compare_key.local_index
                      && rd_word[w].protocol == compare_key.protocol
                      && rd_word[w].local_port == compare_key.local_port;
    assign remote_equal = rd_word[w].remote_port == compare_key.remote_port
                       && rd_address[w] == compare_key.remote_addr;
    assign established_way[w] = rd_word[w].valid && !rd_word[w].listening && local_equal
                             && remote_equal;
    assign listening_way[w] = rd_word[w].valid && rd_word[w].listening && local_equal;
  end

  assign match = compare_listening ? listening_way : established_way;

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  function automatic logic [19:0] tag_of(input logic [3:0] one_hot, input key_word_t word [4]);
    tag_of = '0;
    for (int w = 0; w < 4; w++) begin
      tag_of |= {20{one_hot[w]}} & word[w].flow_tag;
    end
  endfunction

  // established probe

  logic [3:0] established_match;
  logic [19:0] established_tag;
  logic established_hit;

  always_ff @(posedge clk) begin
    if (data_access == ACCESS_ESTABLISHED) begin
      established_match <= established_way;
      established_tag <= tag_of(established_way, rd_word);
    end
  end

  assign established_hit = established_match != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit_valid <= 1'b0;
    end else begin
      probe_hit_valid <= data_access == ACCESS_ESTABLISHED && established_way != 4'd0;
    end
  end

  assign probe_hit_way = encode(established_match);
  assign probe_hit_bucket = slot_bucket_established;
  assign ctx_read_valid = key_access == ACCESS_ESTABLISHED || key_access == ACCESS_LISTENING;
  assign ctx_read_bucket = key_addr;

  // fragment dispositions

  frag_entry_t frag_entry [FRAG_DEPTH];
  logic [2:0] frag_write;
  logic [2:0] frag_read;
  logic [3:0] frag_count;
  frag_entry_t frag_head;
  logic frag_merge;
  logic result_cycle;

  assign result_cycle = slot_active && slot_phase == 2'd2;
  assign frag_head = frag_entry[frag_read];
  assign frag_merge = result_cycle && !slot_datagram && frag_count != 4'd0
                   && frag_head.frame_id == slot_frame_id;

  always_ff @(posedge clk) begin
    if (frag_valid) begin
      frag_entry[frag_write] <= '{frame_id: frag_frame_id, disposition: frag_disposition};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_write <= '0;
      frag_read <= '0;
      frag_count <= '0;
    end else begin
      if (frag_valid) begin
        frag_write <= frag_write + 3'd1;
      end
      if (frag_merge) begin
        frag_read <= frag_read + 3'd1;
      end
      frag_count <= frag_count + 4'(frag_valid) - 4'(frag_merge);
    end
  end

  // result, registered at the end of phase 2
  // install keeps the keys of one type unique in a bucket, so at most one way
  // matches and the ways need no priority; a miss gives the listening bucket,
  // way 0 and tag 0

  logic [3:0] listening_match;
  logic listening_hit;

  // phase 2 of a lookup slot always holds the listening read
  assign listening_match = listening_way;
  assign listening_hit = listening_match != 4'd0;

  logic event_established;
  logic event_listening;
  logic event_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      event_established <= 1'b0;
      event_listening <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      res_valid <= result_cycle;
      event_established <= result_cycle && slot_lookup && established_hit;
      event_listening <= result_cycle && slot_lookup && !established_hit && listening_hit;
      event_miss <= result_cycle && slot_lookup && !established_hit && !listening_hit;
    end
  end

  always_comb begin
    events = '0;
    events[EVENT_HIT_ESTABLISHED] = event_established;
    events[EVENT_HIT_LISTENING] = event_listening;
    events[EVENT_MISS] = event_miss;
  end

  always_ff @(posedge clk) begin
    if (result_cycle) begin
      res.datagram <= slot_datagram;
      res.frame_id <= slot_frame_id;
      res.context_index <= slot_context;
      res.frag_disposition <= frag_merge ? frag_head.disposition : FRAG_NONE;
      res.hash <= slot_lookup ? {hash_high, slot_bucket_established} : '0;
      res.hit <= HIT_NONE;
      if (slot_lookup && established_hit) begin
        res.hit <= HIT_ESTABLISHED;
      end else if (slot_lookup && listening_hit) begin
        res.hit <= HIT_LISTENING;
      end
      if (!slot_lookup) begin
        res.way <= '0;
        res.bucket <= '0;
        res.flow_tag <= '0;
      end else if (established_hit) begin
        res.way <= encode(established_match);
        res.bucket <= slot_bucket_established;
        res.flow_tag <= established_tag;
      end else begin
        res.way <= encode(listening_match);
        res.bucket <= slot_bucket_listening;
        res.flow_tag <= tag_of(listening_match, rd_word);
      end
    end
  end

  // command read data

  logic way_in_use;
  logic duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_in_use <= 1'b0;
      duplicate <= 1'b0;
    end else if (data_access == ACCESS_COMMAND) begin
      way_in_use <= rd_word[key_cmd.way].valid;
      duplicate <= match != 4'd0;
    end
  end

  assign key_cmd_rejected = way_in_use || duplicate;
  assign key_cmd_reason = way_in_use ? 2'd1 : 2'd2;

  logic read_clk;

  palmas_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (data_access == ACCESS_COMMAND || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    key_cmd_address <= rd_address[key_cmd.way];
    key_cmd_word <= rd_word[key_cmd.way];
  end

  // request and disposition queues never overflow: egress holds ingress on
  // queue_almost_full, and reasm gives one disposition a fragment
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_valid && queue_count == 3'(QUEUE_DEPTH)));
      assert (!(frag_valid && frag_count == 4'(FRAG_DEPTH)));
    end
  end

endmodule
