// The reassembly's event sources must be zero in every cycle after an edge at which the core
// reset acts, whatever the inputs and the state before it. A core reset acts at two edges or
// more, so a pulse that the event register takes at the first edge meets a counter still in reset.
module reasm_events_after_reset
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           hdr_valid,
  input  hdr_t                           hdr,
  input  logic                           fend_valid,
  input  fend_t                          fend,
  input  logic                           enable,
  input  context_t [CONTEXTS-1:0]        contexts,
  input  logic [4:0]                     free_pages,
  input  logic                           ring_full,
  input  logic [15:0]                    timeout,
  input  logic [CONTEXTS-1:0]            closing,
  input  logic [CONTEXTS-1:0]            aborting,
  input  logic                           bypass_insert,
  input  datagram_key_t                  bypass_insert_key,

  input  logic [CONTEXTS-1:0]            context_busy,
  input  logic                           hold,
  input  fragment_t [INFLIGHT-1:0]       entry,
  input  verdict_t [INFLIGHT-1:0]        verdict,
  input  logic [INFLIGHT-1:0]            written,
  input  logic [INFLIGHT_BITS-1:0]       head_index,
  input  logic                           head_valid,
  input  logic                           head_settled,
  input  logic [INFLIGHT_BITS-1:0]       settle_index,
  input  logic                           settle_valid,
  input  logic [CONTEXTS-1:0]            unsettled_behind
);

  logic [15:0] now;
  logic        absorb_event;
  logic        duplicate_event;
  logic        abort_event;
  logic        bad_event;
  logic        done_event;
  logic        timeout_request;

  reasm_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .fend_valid        (fend_valid),
    .fend              (fend),
    .enable            (enable),
    .contexts          (contexts),
    .free_pages        (free_pages),
    .ring_full         (ring_full),
    .now               (now),
    .closing           (closing),
    .aborting          (aborting),
    .bypass_insert     (bypass_insert),
    .bypass_insert_key (bypass_insert_key),
    .busy_b            (),
    .busy_c            (),
    .busy_context      (),
    .opening           (),
    .frag_valid        (),
    .frag_frame_id     (),
    .frag_disposition  (),
    .target            (),
    .update            (),
    .undo_target       (),
    .undo_update       (),
    .give_back         (),
    .give_back_context (),
    .give_back_pages   (),
    .give_back_count   (),
    .push_valid        (),
    .push_fragment     (),
    .push_verdict      (),
    .pages_taken       (),
    .alloc_push        (),
    .alloc_context     (),
    .alloc_pages       (),
    .abort_valid       (),
    .abort_index       (),
    .absorb_event      (absorb_event),
    .duplicate_event   (duplicate_event),
    .abort_event       (abort_event)
  );

  reasm_commit u_commit (
    .clk              (clk),
    .rst_n            (rst_n),
    .context_busy     (context_busy),
    .hold             (hold),
    .entry            (entry),
    .verdict          (verdict),
    .written          (written),
    .head_index       (head_index),
    .head_valid       (head_valid),
    .head_settled     (head_settled),
    .settle_index     (settle_index),
    .settle_valid     (settle_valid),
    .contexts         (contexts),
    .unsettled_behind (unsettled_behind),
    .busy             (),
    .settle           (),
    .pop              (),
    .target           (),
    .update           (),
    .closing          (),
    .queue_push       (),
    .queue_index      (),
    .bad_event        (bad_event),
    .done_event       (done_event)
  );

  reasm_timeout u_timeout (
    .clk            (clk),
    .rst_n          (rst_n),
    .timeout        (timeout),
    .contexts       (contexts),
    .now            (now),
    .request        (timeout_request),
    .request_target ()
  );

  // proof only
  logic after_reset;

  initial after_reset = 1'b0;

  always_ff @(posedge clk) begin
    after_reset <= !rst_n;
  end

  always_comb begin
    if (after_reset) begin
      assert (!absorb_event && !duplicate_event && !abort_event);
      assert (!bad_event && !done_event);
      assert (!timeout_request);
    end
  end

endmodule
