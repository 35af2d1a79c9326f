package reasm_pkg;

  import palmas_pkg::*;

  // sizes
  localparam int CONTEXTS = REASM_CONTEXTS;
  localparam int CONTEXT_BITS = $clog2(REASM_CONTEXTS);
  localparam int SLOTS = 4;
  localparam int INFLIGHT = 8;
  localparam int INFLIGHT_BITS = $clog2(INFLIGHT);
  localparam int PAGES = 16;
  localparam int QUEUE_BITS = $clog2(REASM_CONTEXTS);

  // context states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_OPEN = 3'd1;
  localparam logic [2:0] STATE_COMPLETE = 3'd2;
  localparam logic [2:0] STATE_ABORT = 3'd3;
  localparam logic [2:0] STATE_RELEASE = 3'd4;

  // abort reasons of read-out descriptors
  localparam logic [2:0] REASON_OVERLAP = 3'd1;
  localparam logic [2:0] REASON_SECOND_LAST = 3'd2;
  localparam logic [2:0] REASON_FIFTH_RANGE = 3'd3;
  localparam logic [2:0] REASON_NO_PAGE = 3'd4;
  localparam logic [2:0] REASON_TIMEOUT = 3'd5;

  // a datagram as matched; only TCP and UDP are reassembled, so one bit holds the protocol
  typedef struct packed {
    logic [31:0] source;
    logic [1:0] local_index;
    logic [15:0] ident;
    logic udp;
  } datagram_key_t;

  // held bytes in 8-byte units, first and last inclusive
  typedef struct packed {
    logic valid;
    logic [10:0] first;
    logic [10:0] last;
  } range_t;

  typedef struct packed {
    logic [2:0] state;
    logic [2:0] reason;
    datagram_key_t key;
    range_t [SLOTS-1:0] slot;
    logic [PAGES-1:0] claimed;
    logic [14:0] total;
    logic last_claimed;
    logic last_committed;
    logic [15:0] sum;
    logic [15:0] opened;
  } context_t;

  // one writer's change to a context, fields with their own enables
  typedef struct packed {
    logic state_we;
    logic [2:0] state;
    logic reason_we;
    logic [2:0] reason;
    logic key_we;
    datagram_key_t key;
    logic [SLOTS-1:0] slot_we;
    range_t [SLOTS-1:0] slot;
    logic claimed_load;
    logic claimed_merge;
    logic [PAGES-1:0] claimed;
    logic total_we;
    logic [14:0] total;
    logic last_claimed_we;
    logic last_claimed;
    logic last_committed_we;
    logic last_committed;
    logic sum_we;
    logic [15:0] sum;
    logic opened_we;
    logic [15:0] opened;
  } context_update_t;

  // an absorbed fragment between its check and its commit
  typedef struct packed {
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [10:0] first;
    logic [10:0] last;
    logic last_fragment;
    logic [7:0] l4_offset;
  } fragment_t;

  // end-of-frame verdict as kept for a fragment
  typedef struct packed {
    logic seen;
    logic good;
    logic [15:0] sum;
  } verdict_t;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [PAGES-1:0] page_span(input logic [3:0] first_page, input logic [3:0] last_page);
    logic [PAGES-1:0] from_first;
    logic [PAGES-1:0] to_last;
    from_first = {PAGES{1'b1}} << first_page;
    to_last = {PAGES{1'b1}} >> (4'd15 - last_page);
    return from_first & to_last;
  endfunction

  function automatic logic [4:0] count_pages(input logic [PAGES-1:0] pages);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < PAGES; i++) begin
      count = count + {4'd0, pages[i]};
    end
    return count;
  endfunction

endpackage
