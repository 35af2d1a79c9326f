module reasm_pages
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  context_t [CONTEXTS-1:0]        contexts,
  input  logic [4:0]                     pages_taken,

  input  logic                           alloc_push,
  input  logic [CONTEXT_BITS-1:0]        alloc_context,
  input  logic [PAGES-1:0]               alloc_pages,

  input  logic                           give_back,
  input  logic [CONTEXT_BITS-1:0]        give_back_context,
  input  logic [PAGES-1:0]               give_back_pages,
  input  logic [4:0]                     give_back_count,

  output logic [PAGES-1:0]               owner_valid,
  output logic [PAGES-1:0][CONTEXT_BITS-1:0] owner_context,
  output logic [PAGES-1:0][3:0]          owner_page,
  output logic [4:0]                     free_pages,

  output logic [CONTEXTS-1:0]            release_target,
  output context_update_t                release_update
);

  // allocation of one buffer page a cycle, in the order the checks claimed them

  logic [INFLIGHT-1:0][CONTEXT_BITS-1:0] wait_context;
  logic [INFLIGHT-1:0][PAGES-1:0] wait_pages;
  logic [INFLIGHT_BITS:0]         wait_head;
  logic [INFLIGHT_BITS:0]         wait_tail;
  logic [PAGES-1:0]               need;
  logic [PAGES-1:0]               need_first;
  logic [PAGES-1:0]               unused_first;
  logic [3:0]                     need_page;
  logic                           allocate;
  logic                           alloc_pop;
  logic [CONTEXT_BITS-1:0]        need_context;
  logic                           cancel;
  logic                           cancel_head;

  assign allocate = wait_head != wait_tail && !cancel_head;
  assign need = wait_pages[wait_head[INFLIGHT_BITS-1:0]];
  assign need_context = wait_context[wait_head[INFLIGHT_BITS-1:0]];
  assign need_first = need & (~need + 1'b1);
  assign unused_first = ~owner_valid & (owner_valid + 1'b1);
  assign alloc_pop = allocate && need == need_first;

  always_comb begin
    need_page = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (need_first[p]) begin
        need_page = need_page | 4'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_head <= '0;
      wait_tail <= '0;
    end else begin
      wait_tail <= wait_tail + (INFLIGHT_BITS + 1)'(alloc_push) - (INFLIGHT_BITS + 1)'(cancel);
      if (alloc_pop) begin
        wait_head <= wait_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT; i++) begin
      if (alloc_push && wait_tail[INFLIGHT_BITS-1:0] == INFLIGHT_BITS'(i)) begin
        wait_context[i] <= alloc_context;
        wait_pages[i] <= alloc_pages;
      end else if (allocate && wait_head[INFLIGHT_BITS-1:0] == INFLIGHT_BITS'(i)) begin
        wait_pages[i] <= need & ~need_first;
      end
    end
  end

  // release of a finished context's pages

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_COUNT,
    RELEASE_CLEAR
  } release_state_t;

  release_state_t                 release_state;
  logic [CONTEXTS-1:0]            releasing;
  logic [CONTEXTS-1:0]            release_pick;
  logic [CONTEXT_BITS-1:0]        release_index;
  logic [4:0]                     release_count;
  logic [PAGES-1:0]               release_claimed;

  always_comb begin
    release_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (contexts[c].state == STATE_RELEASE) begin
        release_pick = '0;
        release_pick[c] = 1'b1;
      end
    end
  end

  always_comb begin
    release_claimed = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (releasing[c]) begin
        release_claimed = release_claimed | contexts[c].claimed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_state <= RELEASE_IDLE;
    end else begin
      case (release_state)
        RELEASE_IDLE: begin
          if (release_pick != '0) begin
            release_state <= RELEASE_COUNT;
          end
        end
        RELEASE_COUNT: begin
          release_state <= RELEASE_CLEAR;
        end
        default: begin
          release_state <= RELEASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_state == RELEASE_IDLE) begin
      releasing <= release_pick;
    end
    if (release_state == RELEASE_COUNT) begin
      release_count <= count_pages(release_claimed);
    end
  end

  always_comb begin
    release_index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (releasing[c]) begin
        release_index = release_index | CONTEXT_BITS'(c);
      end
    end
  end

  assign release_target = (release_state == RELEASE_CLEAR) ? releasing : '0;

  always_comb begin
    release_update = '0;
    release_update.state_we = 1'b1;
    release_update.state = STATE_FREE;
  end

  // pages given back by a bad fragment are counted first and freed a cycle later
  logic                           returning;
  logic [CONTEXT_BITS-1:0]        returning_context;
  logic [PAGES-1:0]               returning_pages;
  logic [4:0]                     returning_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
    end else begin
      returning <= give_back;
    end
  end

  // No fragment is claimed between a bad fragment's claim and its verdict, so a request still
  // waiting then is that fragment's own, the last one queued. It is dropped, and allocates nothing
  // in the cycle that its allocated pages are freed.
  assign cancel = returning && wait_head != wait_tail;
  assign cancel_head = cancel && wait_tail - wait_head == (INFLIGHT_BITS + 1)'(1);

  always_ff @(posedge clk) begin
    if (give_back) begin
      returning_context <= give_back_context;
      returning_pages <= give_back_pages;
      returning_count <= give_back_count;
    end
  end

  // owner table and free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= '0;
      free_pages <= 5'(PAGES);
    end else begin
      for (int b = 0; b < PAGES; b++) begin
        if (allocate && unused_first[b]) begin
          owner_valid[b] <= 1'b1;
        end else if (release_state == RELEASE_CLEAR && owner_context[b] == release_index) begin
          owner_valid[b] <= 1'b0;
        end else if (returning && owner_context[b] == returning_context && returning_pages[owner_page[b]]) begin
          owner_valid[b] <= 1'b0;
        end
      end
      free_pages <= free_pages - pages_taken + ((release_state == RELEASE_CLEAR) ? release_count : 5'd0)
                    + (returning ? returning_count : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < PAGES; b++) begin
      if (allocate && unused_first[b]) begin
        owner_context[b] <= need_context;
        owner_page[b] <= need_page;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && allocate) begin
      assert (unused_first != '0)
        else $error("reasm: no buffer page left for a claimed page");
    end
    if (rst_n && cancel) begin
      assert (!alloc_push)
        else $error("reasm: page request behind a bad fragment's own");
    end
  end
`endif

endmodule
