module reasm_check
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
  input  logic [15:0]                    now,

  // open contexts that the background closes or aborts this cycle
  input  logic [CONTEXTS-1:0]            closing,
  input  logic [CONTEXTS-1:0]            aborting,

  input  logic                           bypass_insert,
  input  datagram_key_t                  bypass_insert_key,

  // occupancy, so that the background leaves the contexts alone
  output logic                           busy_b,
  output logic                           busy_c,
  output logic [CONTEXTS-1:0]            busy_context,

  // a context whose opening fragment's verdict is still out, which must not time out
  output logic [CONTEXTS-1:0]            opening,

  output logic                           frag_valid,
  output logic [FRAME_ID_BITS-1:0]       frag_frame_id,
  output logic [1:0]                     frag_disposition,

  output logic [CONTEXTS-1:0]            target,
  output context_update_t                update,

  // a claim taken back at its bad verdict, and the pages it took
  output logic [CONTEXTS-1:0]            undo_target,
  output context_update_t                undo_update,
  output logic                           give_back,
  output logic [CONTEXT_BITS-1:0]        give_back_context,
  output logic [PAGES-1:0]               give_back_pages,
  output logic [4:0]                     give_back_count,

  output logic                           push_valid,
  output fragment_t                      push_fragment,
  output verdict_t                       push_verdict,
  output logic [4:0]                     pages_taken,
  output logic                           alloc_push,
  output logic [CONTEXT_BITS-1:0]        alloc_context,
  output logic [PAGES-1:0]               alloc_pages,

  output logic                           abort_valid,
  output logic [CONTEXT_BITS-1:0]        abort_index,

  output logic                           absorb_event,
  output logic                           duplicate_event,
  output logic                           abort_event
);

  // bypass list
  logic [3:0]                     bypass_valid;
  datagram_key_t [3:0]            bypass_key;
  logic [1:0]                     bypass_next;

  // decision of the previous cycle, for a fragment of the same datagram two cycles behind
  logic                           last_has_context;
  logic                           last_aborted;
  logic [CONTEXTS-1:0]            last_target;

  // open contexts whose claimed ranges make the whole datagram with good fragments only
  logic [CONTEXTS-1:0]            finished;

  // a context opened by a fragment whose verdict turns out bad, freed this cycle
  logic [CONTEXTS-1:0]            freeing;

  verdict_t                       fend_verdict;

  assign fend_verdict.seen = 1'b1;
  assign fend_verdict.good = !(fend.fcs_error || fend.mac_error || fend.length_error || fend.ip_csum_error);
  assign fend_verdict.sum = fend.l4_partial_sum;

  // stage a: candidate, key match, geometry

  logic                           fragment_a;
  logic                           candidate_a;
  datagram_key_t                  key_a;
  logic [CONTEXTS-1:0]            match_a;
  logic                           bypass_hit_a;
  logic                           near_b_a;
  logic                           near_c_a;
  logic [15:0]                    origin_a;
  logic [16:0]                    end_m1_a;
  logic [13:0]                    last_unit_a;
  logic                           outside_a;
  logic                           past_buffer_a;
  logic                           first_fragment_a;
  logic                           short_transport_a;
  logic                           malformed_a;
  logic [10:0]                    first_a;
  logic [10:0]                    last_a;

  // b stage registers
  logic                           b_fragment;
  logic                           b_candidate;
  logic [FRAME_ID_BITS-1:0]       b_frame_id;
  datagram_key_t                  b_key;
  logic [10:0]                    b_first;
  logic [10:0]                    b_last;
  logic [11:0]                    b_first_m1;
  logic [11:0]                    b_last_p1;
  logic [16:0]                    b_end_m1;
  logic                           b_last_fragment;
  logic [7:0]                     b_l4_offset;
  logic                           b_malformed;
  logic                           b_outside;
  logic                           b_past_buffer;
  logic                           b_bypass;
  logic                           b_near;
  logic                           b_after_c;
  logic [CONTEXTS-1:0]            b_match;
  verdict_t                       b_verdict;

  // c stage registers
  logic                           c_fragment;
  logic                           c_candidate;
  logic [FRAME_ID_BITS-1:0]       c_frame_id;
  datagram_key_t                  c_key;
  logic [10:0]                    c_first;
  logic [10:0]                    c_last;
  logic [14:0]                    c_end;
  logic                           c_last_fragment;
  logic [7:0]                     c_l4_offset;
  logic                           c_malformed;
  logic                           c_past_buffer;
  logic                           c_bypass;
  logic                           c_near;
  logic                           c_has_context;
  logic                           c_after_c;
  logic                           c_covered;
  logic [4:0]                     c_span_count;
  logic [CONTEXTS-1:0]            c_select;
  logic                           c_duplicate;
  logic                           c_overlap;
  logic                           c_second_last;
  logic                           c_past_total;
  logic                           c_fifth;
  range_t                         c_merged;
  logic [SLOTS-1:0]               c_write_slot;
  logic [SLOTS-1:0]               c_clear_slot;
  logic [PAGES-1:0]               c_span;
  logic [PAGES-1:0]               c_need_pages;
  logic [4:0]                     c_need;
  verdict_t                       c_verdict;

  assign fragment_a = hdr_valid && hdr.fragment;
  assign candidate_a = fragment_a
                       && hdr.l3 == L3_IPV4
                       && (hdr.protocol == 8'd6 || hdr.protocol == 8'd17)
                       && hdr.local_hit
                       && !hdr.short_header
                       && enable;

  assign key_a.source = hdr.src_addr[31:0];
  assign key_a.local_index = hdr.local_index;
  assign key_a.ident = hdr.ip_ident;
  assign key_a.udp = hdr.protocol == 8'd17;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      match_a[c] = contexts[c].state == STATE_OPEN && !finished[c] && contexts[c].key == key_a;
    end
  end

  always_comb begin
    bypass_hit_a = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (bypass_valid[i] && bypass_key[i] == key_a) begin
        bypass_hit_a = 1'b1;
      end
    end
  end

  // fragments of one datagram one or two cycles apart see each other's decision late
  assign near_b_a = b_candidate && b_key == key_a;
  assign near_c_a = c_candidate && c_key == key_a;

  // end - 1 and end + 7 side by side
  logic [16:0]                    end_p7_a;
  logic [11:0]                    last_p1_a;

  assign origin_a = {hdr.frag_offset, 3'b000};
  assign end_m1_a = sum_of_three({1'b0, origin_a}, {1'b0, hdr.ip_end}, ~{9'd0, hdr.l4_offset});
  assign end_p7_a = sum_of_four({1'b0, origin_a}, {1'b0, hdr.ip_end}, ~{9'd0, hdr.l4_offset}, 17'd8);
  assign last_unit_a = end_m1_a[16:3];
  assign outside_a = hdr.frag_offset[12:11] != 2'b00;
  assign past_buffer_a = last_unit_a[13:11] != 3'b000;
  assign first_fragment_a = hdr.frag_offset == 13'd0;
  assign short_transport_a = {1'b0, hdr.payload_offset} < {1'b0, hdr.l4_offset} + (key_a.udp ? 9'd8 : 9'd20)
                             || {8'd0, hdr.payload_offset} > hdr.ip_end;
  // the end past 65,535 joins in stage b, behind the adder
  assign malformed_a = hdr.ip_end <= {8'd0, hdr.l4_offset}
                       || (hdr.frag_more && hdr.ip_end[2:0] != hdr.l4_offset[2:0])
                       || (first_fragment_a && short_transport_a);

  // a fragment that starts past the buffer touches no range; one that ends past it is taken to run on for ever
  assign first_a = outside_a ? 11'h7FF : hdr.frag_offset[10:0];
  assign last_a = last_unit_a[10:0];
  assign last_p1_a = end_p7_a[14:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_fragment <= 1'b0;
      b_candidate <= 1'b0;
    end else begin
      b_fragment <= fragment_a;
      b_candidate <= candidate_a;
    end
  end

  always_ff @(posedge clk) begin
    b_frame_id <= hdr.frame_id;
    b_key <= key_a;
    b_first <= first_a;
    b_last <= last_a;
    b_first_m1 <= {1'b0, first_a} - 12'd1;
    b_last_p1 <= last_p1_a;
    b_end_m1 <= end_m1_a;
    b_last_fragment <= !hdr.frag_more;
    b_l4_offset <= hdr.l4_offset;
    b_malformed <= malformed_a;
    b_outside <= outside_a;
    b_past_buffer <= past_buffer_a;
    b_bypass <= bypass_hit_a || (match_a & aborting) != '0;
    b_near <= near_b_a;
    b_after_c <= near_c_a;
    b_match <= match_a & ~closing & ~aborting & ~freeing;
    if (fend_valid && fend.frame_id == hdr.frame_id) begin
      b_verdict <= fend_verdict;
    end else begin
      b_verdict <= '0;
    end
  end

  // stage b: the matched context's ranges, pages and total

  logic [CONTEXTS-1:0]            select_b;
  context_t                       selected_b;
  logic                           has_context_b;
  logic [SLOTS-1:0]               slot_valid_b;
  logic [SLOTS-1:0]               inside_b;
  logic [SLOTS-1:0]               touch_b;
  logic [SLOTS-1:0]               left_b;
  logic [SLOTS-1:0]               right_b;
  logic [SLOTS-1:0]               beyond_b;
  logic [SLOTS-1:0]               free_slot_b;
  logic                           duplicate_b;
  range_t                         merged_b;
  logic [SLOTS-1:0]               write_slot_b;
  logic [PAGES-1:0]               span_b;
  logic [PAGES-1:0]               need_b;
  logic                           covered_b;

  assign select_b = (b_after_c && last_has_context) ? last_target : b_match;
  assign has_context_b = select_b != '0;

  always_comb begin
    selected_b = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (select_b[c]) begin
        selected_b = selected_b | contexts[c];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid_b[s] = selected_b.slot[s].valid && !b_outside;
      inside_b[s] = slot_valid_b[s] && b_first >= selected_b.slot[s].first && b_last <= selected_b.slot[s].last;
      touch_b[s] = slot_valid_b[s] && b_first <= selected_b.slot[s].last
                   && (b_past_buffer || b_last >= selected_b.slot[s].first);
      left_b[s] = slot_valid_b[s] && {1'b0, selected_b.slot[s].last} == b_first_m1;
      right_b[s] = slot_valid_b[s] && {1'b0, selected_b.slot[s].first} == b_last_p1 && !b_past_buffer;
      beyond_b[s] = slot_valid_b[s] && selected_b.slot[s].first > b_last && !b_past_buffer;
    end
  end

  always_comb begin
    free_slot_b = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!selected_b.slot[s].valid) begin
        free_slot_b = '0;
        free_slot_b[s] = 1'b1;
      end
    end
  end

  assign duplicate_b = inside_b != '0 && !b_past_buffer;

  always_comb begin
    merged_b.valid = 1'b1;
    merged_b.first = b_first;
    merged_b.last = b_last;
    for (int s = 0; s < SLOTS; s++) begin
      if (left_b[s]) begin
        merged_b.first = selected_b.slot[s].first;
      end
      if (right_b[s]) begin
        merged_b.last = selected_b.slot[s].last;
      end
    end
  end

  always_comb begin
    if (left_b != '0) begin
      write_slot_b = left_b;
    end else if (right_b != '0) begin
      write_slot_b = right_b;
    end else begin
      write_slot_b = free_slot_b;
    end
  end

  assign span_b = page_span(b_first[10:7], b_last[10:7]);
  assign need_b = span_b & ~selected_b.claimed;

  // With the last fragment claimed, no range goes past the total and one ends there, so a
  // lone range from unit 0 holds the whole datagram. That avoids a subtract on this path.
  always_comb begin
    covered_b = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (selected_b.slot[s].valid && selected_b.slot[s].first == 11'd0) begin
        covered_b = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = s + 1; t < SLOTS; t++) begin
        if (selected_b.slot[s].valid && selected_b.slot[t].valid) begin
          covered_b = 1'b0;
        end
      end
    end
  end

  assign busy_b = b_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_fragment <= 1'b0;
      c_candidate <= 1'b0;
    end else begin
      c_fragment <= b_fragment;
      c_candidate <= b_candidate;
    end
  end

  always_ff @(posedge clk) begin
    c_frame_id <= b_frame_id;
    c_key <= b_key;
    c_first <= b_first;
    c_last <= b_last;
    c_end <= b_end_m1[14:0] + 15'd1;
    c_last_fragment <= b_last_fragment;
    c_l4_offset <= b_l4_offset;
    c_malformed <= b_malformed || b_end_m1[16] || b_end_m1[15:0] == 16'hFFFF;
    c_past_buffer <= b_past_buffer;
    c_bypass <= b_bypass || (b_after_c && last_aborted);
    c_near <= b_near;
    c_has_context <= has_context_b;
    c_after_c <= b_after_c;
    c_covered <= covered_b && selected_b.last_claimed;
    c_span_count <= count_pages(span_b);
    c_select <= select_b;
    c_duplicate <= duplicate_b;
    c_overlap <= touch_b != '0 && !duplicate_b;
    c_second_last <= b_last_fragment && selected_b.last_claimed;
    if (b_last_fragment) begin
      c_past_total <= beyond_b != '0;
    end else begin
      c_past_total <= selected_b.last_claimed && b_end_m1 >= {2'b00, selected_b.total};
    end
    c_fifth <= selected_b.slot[0].valid && selected_b.slot[1].valid && selected_b.slot[2].valid && selected_b.slot[3].valid
               && left_b == '0 && right_b == '0;
    c_merged <= merged_b;
    c_write_slot <= write_slot_b;
    c_clear_slot <= (left_b != '0) ? right_b : '0;
    c_span <= span_b;
    c_need_pages <= need_b;
    c_need <= count_pages(need_b);
    if (fend_valid && b_candidate && fend.frame_id == b_frame_id) begin
      c_verdict <= fend_verdict;
    end else begin
      c_verdict <= b_verdict;
    end
  end

  // stage c: decision and context change

  logic [CONTEXTS-1:0]            free_context;
  logic                           open_now;
  logic                           any_free;
  logic                           pages_ok;
  logic                           absorb;
  logic                           drop;
  logic                           abort;
  logic [2:0]                     reason;
  logic [1:0]                     disposition;
  logic [CONTEXT_BITS-1:0]        target_index;
  logic                           c_finished;
  logic                           joins;
  logic [4:0]                     need;
  logic [PAGES-1:0]               need_pages;
  logic                           refused;

  // the free context to open is chosen a cycle ahead; one freed meanwhile waits a cycle
  logic [CONTEXTS-1:0]            free_next;

  always_comb begin
    free_next = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (contexts[c].state == STATE_FREE && !(open_now && free_context[c])) begin
        free_next = '0;
        free_next[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_context <= '0;
    end else begin
      free_context <= free_next;
    end
  end

  // A fragment behind the one that completes its datagram, but ahead of that one's settle, finds
  // the context finished and opens a new one, because fragments are handled in arrival order.
  // Every earlier verdict is in by stage b and a bad claim is already taken back, so the ranges
  // hold good fragments only.
  assign c_finished = c_has_context && c_covered && !c_after_c;
  assign joins = c_has_context && !c_finished;
  assign need = joins ? c_need : c_span_count;
  assign need_pages = joins ? c_need_pages : c_span;

  assign any_free = free_context != '0;
  assign pages_ok = need <= free_pages;

  always_comb begin
    absorb = 1'b0;
    drop = 1'b0;
    abort = 1'b0;
    reason = REASON_OVERLAP;
    if (c_candidate && !c_bypass && !c_malformed && !c_near) begin
      if (joins) begin
        if (c_duplicate) begin
          drop = 1'b1;
        end else if (c_overlap) begin
          abort = 1'b1;
        end else if (c_second_last) begin
          abort = 1'b1;
          reason = REASON_SECOND_LAST;
        end else if (c_past_total) begin
          abort = 1'b1;
          reason = REASON_SECOND_LAST;
        end else if (c_fifth) begin
          abort = 1'b1;
          reason = REASON_FIFTH_RANGE;
        end else if (c_past_buffer || !pages_ok) begin
          abort = 1'b1;
          reason = REASON_NO_PAGE;
        end else begin
          absorb = !ring_full;
        end
      end else begin
        absorb = any_free && !c_past_buffer && pages_ok && !ring_full;
      end
    end
  end

  assign open_now = absorb && !joins;

  always_comb begin
    if (absorb) begin
      disposition = FRAG_ABSORB;
    end else if (drop) begin
      disposition = FRAG_DROP;
    end else begin
      disposition = FRAG_WHOLE;
    end
  end

  assign target = !c_candidate ? '0 : joins ? c_select : free_context;

  always_comb begin
    target_index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (target[c]) begin
        target_index = target_index | CONTEXT_BITS'(c);
      end
    end
  end

  // a fragment whose verdict is already bad claims nothing; its pages go back at once
  assign push_verdict = (fend_valid && fend.frame_id == c_frame_id) ? fend_verdict : c_verdict;
  assign refused = push_verdict.seen && !push_verdict.good;

  always_comb begin
    update = '0;
    if (absorb && !joins && !refused) begin
      update.state_we = 1'b1;
      update.state = STATE_OPEN;
      update.key_we = 1'b1;
      update.key = c_key;
      update.slot_we = '1;
      update.slot[0] = {1'b1, c_first, c_last};
      update.claimed_load = 1'b1;
      update.claimed = c_span;
      update.total_we = 1'b1;
      update.total = c_end;
      update.last_claimed_we = 1'b1;
      update.last_claimed = c_last_fragment;
      update.last_committed_we = 1'b1;
      update.sum_we = 1'b1;
      update.opened_we = 1'b1;
      update.opened = now;
    end
    if (absorb && joins && !refused) begin
      update.slot_we = c_write_slot | c_clear_slot;
      for (int s = 0; s < SLOTS; s++) begin
        if (c_write_slot[s]) begin
          update.slot[s] = c_merged;
        end
      end
      update.claimed_merge = 1'b1;
      update.claimed = c_span;
      update.total_we = c_last_fragment;
      update.total = c_end;
      update.last_claimed_we = c_last_fragment;
      update.last_claimed = 1'b1;
    end
    if (abort) begin
      update.state_we = 1'b1;
      update.state = STATE_ABORT;
      update.reason_we = 1'b1;
      update.reason = reason;
    end
  end

  assign busy_c = c_candidate;

  // contexts that stages b and c read or write in this cycle or the next; one opened now has no fragment to commit
  assign busy_context = (b_candidate ? select_b : '0) | ((c_candidate && c_has_context) ? c_select : '0);

  assign push_valid = absorb;
  assign push_fragment.frame_id = c_frame_id;
  assign push_fragment.context_index = target_index;
  assign push_fragment.first = c_first;
  assign push_fragment.last = c_last;
  assign push_fragment.last_fragment = c_last_fragment;
  assign push_fragment.l4_offset = c_l4_offset;
  assign pages_taken = absorb ? need : 5'd0;
  assign alloc_push = absorb && need_pages != '0;
  assign alloc_context = target_index;
  assign alloc_pages = need_pages;

  assign abort_valid = abort;
  assign abort_index = target_index;
  assign absorb_event = absorb;
  assign duplicate_event = drop;
  assign abort_event = abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
    end else begin
      frag_valid <= c_fragment;
    end
  end

  always_ff @(posedge clk) begin
    frag_frame_id <= c_frame_id;
    frag_disposition <= disposition;
    last_has_context <= (absorb && (joins || !refused)) || drop;
    last_aborted <= abort;
    last_target <= target;
  end

  // The last claim whose verdict was still out at stage c is kept with the ranges it changed, as
  // they were before. No other fragment is claimed before that verdict, so a bad one restores them.
  logic                           claim_valid;
  logic [FRAME_ID_BITS-1:0]       claim_frame_id;
  logic [CONTEXTS-1:0]            claim_target;
  logic [CONTEXT_BITS-1:0]        claim_index;
  logic                           claim_opened;
  logic                           claim_last;
  logic [SLOTS-1:0]               claim_write_slot;
  logic [SLOTS-1:0]               claim_clear_slot;
  range_t                         claim_write_range;
  range_t                         claim_clear_range;
  logic [PAGES-1:0]               claim_pages;
  logic [4:0]                     claim_count;
  context_t                       claimed_context;
  logic                           claim_ended;
  logic                           undo;

  // the ranges that a merge replaced: the left neighbour, the right one, or none
  range_t                         left_piece;
  range_t                         right_piece;

  assign left_piece = {1'b1, c_merged.first, c_first - 11'd1};
  assign right_piece = {1'b1, c_last + 11'd1, c_merged.last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
    end else if (absorb) begin
      claim_valid <= !push_verdict.seen;
    end else if (claim_ended) begin
      claim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      claim_frame_id <= c_frame_id;
      claim_target <= target;
      claim_index <= target_index;
      claim_opened <= !joins;
      claim_last <= c_last_fragment;
      claim_write_slot <= joins ? c_write_slot : '1;
      claim_clear_slot <= joins ? c_clear_slot : '0;
      if (!joins) begin
        claim_write_range <= '0;
      end else if (c_merged.first != c_first) begin
        claim_write_range <= left_piece;
      end else if (c_merged.last != c_last) begin
        claim_write_range <= right_piece;
      end else begin
        claim_write_range <= '0;
      end
      claim_clear_range <= right_piece;
      claim_pages <= need_pages;
      claim_count <= need;
    end
  end

  always_comb begin
    claimed_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (claim_target[c]) begin
        claimed_context = claimed_context | contexts[c];
      end
    end
  end

  assign claim_ended = claim_valid && fend_valid && fend.frame_id == claim_frame_id;
  assign undo = claim_ended && !fend_verdict.good;
  assign undo_target = undo ? claim_target : '0;
  assign freeing = (undo && claim_opened) ? claim_target : '0;
  assign opening = (claim_valid && claim_opened) ? claim_target : '0;

  // a joined context that timed out meanwhile keeps its abort and reads out what is left
  always_comb begin
    undo_update = '0;
    undo_update.state_we = claim_opened;
    undo_update.state = STATE_FREE;
    undo_update.slot_we = claim_write_slot | claim_clear_slot;
    for (int s = 0; s < SLOTS; s++) begin
      undo_update.slot[s] = claim_write_slot[s] ? claim_write_range : claim_clear_range;
    end
    undo_update.claimed_load = 1'b1;
    undo_update.claimed = claimed_context.claimed & ~claim_pages;
    undo_update.last_claimed_we = claim_last;
    undo_update.last_claimed = 1'b0;
  end

  assign give_back = (absorb && refused && need_pages != '0) || (undo && claim_pages != '0);
  assign give_back_context = undo ? claim_index : target_index;
  assign give_back_pages = undo ? claim_pages : need_pages;
  assign give_back_count = undo ? claim_count : need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (contexts[c].state != STATE_OPEN) begin
          finished[c] <= 1'b0;
        end else if (c_candidate && c_finished && c_select[c]) begin
          finished[c] <= 1'b1;
        end
      end
    end
  end

  // bypass list, oldest entry replaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= '0;
      bypass_next <= '0;
    end else if (abort || bypass_insert) begin
      bypass_valid[bypass_next] <= 1'b1;
      bypass_next <= bypass_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      bypass_key[bypass_next] <= c_key;
    end else if (bypass_insert) begin
      bypass_key[bypass_next] <= bypass_insert_key;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && absorb) begin
      assert (!claim_valid)
        else $error("reasm: fragment claimed before the verdict of the claim ahead of it");
    end
  end
`endif

endmodule
