package reasm_pkg;

  import palmas_pkg::*;

  // sizes
  localparam int CONTEXTS = REASM_CONTEXTS;
  localparam int CONTEXT_BITS = CONTEXT_INDEX_BITS;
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

  // population count as a tree of adders
  function automatic logic [4:0] count_pages(input logic [PAGES-1:0] pages);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, pages[2*i]} + {1'b0, pages[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // header and beat arithmetic is on the critical path, so it gets a parallel-prefix adder
  // and carry-save steps rather than the ripple chain that synthesis builds from a plain sum
  function automatic logic [16:0] fast_sum(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] propagate_bits;
    logic [16:0] g;
    logic [16:0] p;
    logic [16:0] g_next;
    logic [16:0] p_next;
    propagate_bits = a ^ b;
    g = a & b;
    p = propagate_bits;
    for (int d = 1; d < 17; d = d * 2) begin
      g_next = g;
      p_next = p;
      for (int i = d; i < 17; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-d]);
        p_next[i] = p[i] & p[i-d];
      end
      g = g_next;
      p = p_next;
    end
    return propagate_bits ^ {g[15:0], 1'b0};
  endfunction

  function automatic logic [16:0] sum_of_three(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [16:0] save_bits;
    logic [16:0] save_carry;
    save_bits = a ^ b ^ c;
    save_carry = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), 1'b0};
    return fast_sum(save_bits, save_carry);
  endfunction

  function automatic logic [16:0] sum_of_four(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c,
                                              input logic [16:0] d);
    logic [16:0] save_bits;
    logic [16:0] save_carry;
    save_bits = a ^ b ^ c;
    save_carry = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), 1'b0};
    return sum_of_three(save_bits, save_carry, d);
  endfunction

endpackage
