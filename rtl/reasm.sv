module reasm
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // frame facts
  input  logic                hdr_valid,
  input  hdr_t                hdr,
  input  logic                fend_valid,
  input  fend_t               fend,
  input  settings_t           settings,

  // disposition of each fragment, to flow_lookup
  output logic                frag_valid,
  output logic [FRAME_ID_BITS-1:0] frag_frame_id,
  output logic [1:0]          frag_disposition,

  // beats of absorbed fragments, from egress
  input  logic                absorb_valid,
  input  beat_t               absorb_beat,

  // completed datagrams
  output logic                rejoin_valid,
  output rejoin_req_t         rejoin,
  input  logic                rejoin_ready,
  output logic                dgram_info_valid,
  output datagram_info_t      dgram_info,
  input  logic                dgram_done_valid,
  input  datagram_done_t      dgram_done,

  // deliveries to egress
  output logic                reasm_dsc_valid,
  output logic [127:0]        reasm_dsc,
  output logic [15:0]         reasm_pay_length,
  output logic [4:0]          reasm_pay_start,
  input  logic                reasm_dsc_ready,
  output logic                reasm_line_valid,
  output logic [255:0]        reasm_line,
  output logic                reasm_line_last,
  input  logic                reasm_line_ready,

  output logic [EVENTS-1:0]   events
);

  context_t [CONTEXTS-1:0]        contexts;

  // header-time check

  logic                           busy_b;
  logic                           busy_c;
  logic [CONTEXTS-1:0]            busy_context;
  logic [CONTEXTS-1:0]            opening;
  logic [CONTEXTS-1:0]            check_target;
  context_update_t                check_update;
  logic [CONTEXTS-1:0]            undo_target;
  context_update_t                undo_update;
  logic                           give_back;
  logic [CONTEXT_BITS-1:0]        give_back_context;
  logic [PAGES-1:0]               give_back_pages;
  logic [4:0]                     give_back_count;
  logic                           push_valid;
  fragment_t                      push_fragment;
  verdict_t                       push_verdict;
  logic [4:0]                     pages_taken;
  logic                           alloc_push;
  logic [CONTEXT_BITS-1:0]        alloc_context;
  logic [PAGES-1:0]               alloc_pages;
  logic                           check_abort;
  logic [CONTEXT_BITS-1:0]        check_abort_index;
  logic                           absorb_event;
  logic                           duplicate_event;
  logic                           check_abort_event;
  logic [4:0]                     free_pages;
  logic                           ring_full;
  logic [15:0]                    now;
  logic [CONTEXTS-1:0]            closing;
  logic [CONTEXTS-1:0]            aborting;
  logic                           bypass_insert;
  datagram_key_t                  bypass_insert_key;

  reasm_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .fend_valid        (fend_valid),
    .fend              (fend),
    .enable            (settings.reasm_enable),
    .contexts          (contexts),
    .free_pages        (free_pages),
    .ring_full         (ring_full),
    .now               (now),
    .closing           (closing),
    .aborting          (aborting),
    .bypass_insert     (bypass_insert),
    .bypass_insert_key (bypass_insert_key),
    .busy_b            (busy_b),
    .busy_c            (busy_c),
    .busy_context      (busy_context),
    .opening           (opening),
    .frag_valid        (frag_valid),
    .frag_frame_id     (frag_frame_id),
    .frag_disposition  (frag_disposition),
    .target            (check_target),
    .update            (check_update),
    .undo_target       (undo_target),
    .undo_update       (undo_update),
    .give_back         (give_back),
    .give_back_context (give_back_context),
    .give_back_pages   (give_back_pages),
    .give_back_count   (give_back_count),
    .push_valid        (push_valid),
    .push_fragment     (push_fragment),
    .push_verdict      (push_verdict),
    .pages_taken       (pages_taken),
    .alloc_push        (alloc_push),
    .alloc_context     (alloc_context),
    .alloc_pages       (alloc_pages),
    .abort_valid       (check_abort),
    .abort_index       (check_abort_index),
    .absorb_event      (absorb_event),
    .duplicate_event   (duplicate_event),
    .abort_event       (check_abort_event)
  );

  // fragments between check and commit

  logic                           write_advance;
  logic                           write_done;
  logic [INFLIGHT_BITS-1:0]       write_done_index;
  logic                           commit_pop;
  logic                           commit_settle;
  fragment_t [INFLIGHT-1:0]       ring_entry;
  verdict_t [INFLIGHT-1:0]        ring_verdict;
  logic [INFLIGHT-1:0]            ring_valid;
  logic [INFLIGHT-1:0]            ring_written;
  logic [INFLIGHT_BITS-1:0]       head_index;
  logic [INFLIGHT_BITS-1:0]       settle_index;
  logic                           settle_valid;
  logic                           head_settled;
  logic                           write_valid;
  fragment_t                      write_entry;
  logic [INFLIGHT_BITS-1:0]       write_index;
  logic                           write_bad;
  logic [CONTEXTS-1:0]            pending;
  logic [CONTEXTS-1:0]            unsettled_behind;
  logic [INFLIGHT_BITS:0]         push_count;
  logic [INFLIGHT_BITS:0]         settle_count;
  logic                           hold_release;

  reasm_ring u_ring (
    .clk              (clk),
    .rst_n            (rst_n),
    .push_valid       (push_valid),
    .push_fragment    (push_fragment),
    .push_verdict     (push_verdict),
    .fend_valid       (fend_valid),
    .fend             (fend),
    .write_advance    (write_advance),
    .write_done       (write_done),
    .write_done_index (write_done_index),
    .settle           (commit_settle),
    .pop              (commit_pop),
    .full             (ring_full),
    .entry            (ring_entry),
    .verdict          (ring_verdict),
    .valid            (ring_valid),
    .written          (ring_written),
    .head_index       (head_index),
    .settle_index     (settle_index),
    .settle_valid     (settle_valid),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_index      (write_index),
    .write_bad        (write_bad),
    .pending          (pending),
    .unsettled_behind (unsettled_behind),
    .head_settled     (head_settled),
    .push_count       (push_count),
    .settle_count     (settle_count)
  );

  // commit

  logic                           commit_busy;
  logic [CONTEXTS-1:0]            commit_target;
  context_update_t                commit_update;
  logic                           commit_push;
  logic [CONTEXT_BITS-1:0]        commit_index;
  logic                           bad_event;
  logic                           done_event;

  reasm_commit u_commit (
    .clk              (clk),
    .rst_n            (rst_n),
    .context_busy     (busy_context),
    .hold             (hold_release),
    .entry            (ring_entry),
    .verdict          (ring_verdict),
    .written          (ring_written),
    .head_index       (head_index),
    .head_valid       (ring_valid[head_index]),
    .head_settled     (head_settled),
    .settle_index     (settle_index),
    .settle_valid     (settle_valid),
    .contexts         (contexts),
    .unsettled_behind (unsettled_behind),
    .busy             (commit_busy),
    .settle           (commit_settle),
    .pop              (commit_pop),
    .target           (commit_target),
    .update           (commit_update),
    .closing          (closing),
    .queue_push       (commit_push),
    .queue_index      (commit_index),
    .bad_event        (bad_event),
    .done_event       (done_event)
  );

  // timeout

  logic                           timeout_request;
  logic [CONTEXTS-1:0]            timeout_candidate;
  logic                           timeout_launch;
  logic [CONTEXTS-1:0]            timeout_target;
  context_update_t                timeout_update;
  logic [CONTEXT_BITS-1:0]        timeout_index;
  datagram_key_t                  timeout_key;

  reasm_timeout u_timeout (
    .clk            (clk),
    .rst_n          (rst_n),
    .timeout        (settings.reasm_timeout),
    .contexts       (contexts),
    .now            (now),
    .request        (timeout_request),
    .request_target (timeout_candidate)
  );

  // A context waits while a fragment that it absorbed is between its check and its commit: a bad
  // verdict frees a context that the fragment opened, and a good one may complete it. A fragment in
  // stage a that matched the context sees it abort through the mask.
  assign timeout_launch = timeout_request && !busy_b && !busy_c && !commit_busy && !hold_release
                          && (timeout_candidate & (opening | pending)) == '0;
  assign timeout_target = timeout_launch ? timeout_candidate : '0;

  always_comb begin
    timeout_update = '0;
    timeout_update.state_we = 1'b1;
    timeout_update.state = STATE_ABORT;
    timeout_update.reason_we = 1'b1;
    timeout_update.reason = REASON_TIMEOUT;
  end

  always_comb begin
    timeout_index = '0;
    timeout_key = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (timeout_candidate[c]) begin
        timeout_index = timeout_index | CONTEXT_BITS'(c);
        timeout_key = timeout_key | contexts[c].key;
      end
    end
  end

  assign aborting = timeout_target;
  assign bypass_insert = timeout_launch;
  assign bypass_insert_key = timeout_key;

  // buffer pages

  logic [PAGES-1:0]               owner_valid;
  logic [PAGES-1:0][CONTEXT_BITS-1:0] owner_context;
  logic [PAGES-1:0][3:0]          owner_page;
  logic [CONTEXTS-1:0]            release_target;
  context_update_t                release_update;

  reasm_pages u_pages (
    .clk            (clk),
    .rst_n          (rst_n),
    .contexts       (contexts),
    .pages_taken    (pages_taken),
    .alloc_push     (alloc_push),
    .alloc_context  (alloc_context),
    .alloc_pages    (alloc_pages),
    .give_back      (give_back),
    .give_back_context (give_back_context),
    .give_back_pages (give_back_pages),
    .give_back_count (give_back_count),
    .owner_valid    (owner_valid),
    .owner_context  (owner_context),
    .owner_page     (owner_page),
    .free_pages     (free_pages),
    .release_target (release_target),
    .release_update (release_update)
  );

  // deliveries

  logic                           queue_push;
  logic [CONTEXT_BITS-1:0]        queue_index;
  logic                           read_start;
  logic                           read_fact;
  logic [CONTEXT_BITS-1:0]        read_context;
  logic [8:0]                     read_first;
  logic [8:0]                     read_last;
  logic                           read_done;
  logic [CONTEXTS-1:0]            deliver_target;
  context_update_t                deliver_update;
  logic [3:0][31:0]               local_addr;

  assign queue_push = commit_push || timeout_launch;
  assign queue_index = commit_push ? commit_index : timeout_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      local_addr[i] = settings.local_addr[i][31:0];
    end
  end

  reasm_deliver u_deliver (
    .clk              (clk),
    .rst_n            (rst_n),
    .queue_push       (queue_push),
    .queue_index      (queue_index),
    .hold_push        (check_abort),
    .hold_index       (check_abort_index),
    .push_count       (push_count),
    .settle_count     (settle_count),
    .hold_release     (hold_release),
    .contexts         (contexts),
    .pending          (pending),
    .local_addr       (local_addr),
    .rejoin_valid     (rejoin_valid),
    .rejoin           (rejoin),
    .rejoin_ready     (rejoin_ready),
    .dgram_info_valid (dgram_info_valid),
    .dgram_info       (dgram_info),
    .dgram_done_valid (dgram_done_valid),
    .dgram_done       (dgram_done),
    .dsc_valid        (reasm_dsc_valid),
    .dsc              (reasm_dsc),
    .pay_length       (reasm_pay_length),
    .pay_start        (reasm_pay_start),
    .dsc_ready        (reasm_dsc_ready),
    .read_start       (read_start),
    .read_fact        (read_fact),
    .read_context     (read_context),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_done        (read_done),
    .read_line        (reasm_line),
    .target           (deliver_target),
    .update           (deliver_update)
  );

  // context registers, each behind its own clock gate

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic            touch;
    context_update_t update;

    assign touch = check_target[c] || undo_target[c] || commit_target[c] || timeout_target[c] || deliver_target[c]
                   || release_target[c];
    assign update = (check_target[c] ? check_update : '0)
                  | (undo_target[c] ? undo_update : '0)
                  | (commit_target[c] ? commit_update : '0)
                  | (timeout_target[c] ? timeout_update : '0)
                  | (deliver_target[c] ? deliver_update : '0)
                  | (release_target[c] ? release_update : '0);

    reasm_context u_context (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .touch       (touch),
      .update      (update),
      .context_q   (contexts[c])
    );
  end

  // buffer writes and reads

  logic [1:0][3:0]                bank_we;
  logic [1:0][7:0]                bank_addr;
  logic [3:0][63:0]               word_data;
  logic [1:0]                     bank_busy;
  logic [1:0]                     read_ce;
  logic [7:0]                     read_addr;
  logic [1:0][255:0]              read_data;

  reasm_write u_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .absorb_valid  (absorb_valid),
    .absorb_beat   (absorb_beat),
    .entry_valid   (write_valid),
    .entry         (write_entry),
    .entry_index   (write_index),
    .entry_bad     (write_bad),
    .advance       (write_advance),
    .done          (write_done),
    .done_index    (write_done_index),
    .owner_valid   (owner_valid),
    .owner_context (owner_context),
    .owner_page    (owner_page),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .word_data     (word_data),
    .bank_busy     (bank_busy)
  );

  reasm_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (read_start),
    .start_fact    (read_fact),
    .start_context (read_context),
    .start_line    (read_first),
    .end_line      (read_last),
    .done          (read_done),
    .owner_valid   (owner_valid),
    .owner_context (owner_context),
    .owner_page    (owner_page),
    .bank_busy     (bank_busy),
    .read_ce       (read_ce),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .line_valid    (reasm_line_valid),
    .line          (reasm_line),
    .line_last     (reasm_line_last),
    .line_ready    (reasm_line_ready)
  );

  // line n of the buffer is in bank n mod 2 at address n / 2, one 64-bit word a macro
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_word
      palmas_sram_256x64 u_buffer (
        .clk   (clk),
        .ce    (bank_we[b][k] || read_ce[b]),
        .we    (bank_we[b][k]),
        .addr  (bank_busy[b] ? bank_addr[b] : read_addr),
        .wdata (word_data[k]),
        .rdata (read_data[b][64*k +: 64])
      );
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EVENT_FRAG_ABSORBED] <= absorb_event;
      events[EVENT_DATAGRAM_DONE] <= done_event;
      events[EVENT_CONTEXT_ABORTED] <= check_abort_event || timeout_launch;
      events[EVENT_FRAG_DUPLICATE] <= duplicate_event;
      events[EVENT_FRAG_BAD] <= bad_event;
    end
  end

endmodule
