module reasm_write
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           absorb_valid,
  input  beat_t                          absorb_beat,

  input  logic                           entry_valid,
  input  fragment_t                      entry,
  input  logic [INFLIGHT_BITS-1:0]       entry_index,
  input  logic                           entry_bad,
  output logic                           advance,
  output logic                           done,
  output logic [INFLIGHT_BITS-1:0]       done_index,

  input  logic [PAGES-1:0]               owner_valid,
  input  logic [PAGES-1:0][CONTEXT_BITS-1:0] owner_context,
  input  logic [PAGES-1:0][3:0]          owner_page,

  // buffer writes, one line in each bank at most
  output logic [1:0][3:0]                bank_we,
  output logic [1:0][7:0]                bank_addr,
  output logic [3:0][63:0]               word_data,
  output logic [1:0]                     bank_busy
);

  // frame parameters, taken at the first beat
  logic [CONTEXT_BITS-1:0]        context_index;
  logic [4:0]                     shift;
  logic [8:0]                     first_line;
  logic [1:0]                     first_word;
  logic [8:0]                     last_line;
  logic [1:0]                     last_word;
  logic [INFLIGHT_BITS-1:0]       index;

  logic [11:0]                    line;
  logic [11:0]                    line_next;
  logic [63:0]                    tail;

  logic                           data_beat;
  logic                           writing;
  logic [1:0]                     straddle;
  logic [2:0]                     part;
  logic [255:0]                   rotated;
  logic [3:0][63:0]               words;
  logic [3:0]                     low_mask;
  logic [3:0]                     high_mask;
  logic [3:0]                     low_we;
  logic [3:0]                     high_we;
  logic [7:0]                     low_addr;
  logic [7:0]                     high_addr;
  logic                           low_mapped;
  logic                           high_mapped;

  logic                           flush;
  logic [1:0]                     flush_we;
  logic [7:0]                     flush_addr;
  logic [1:0]                     flush_word;
  logic [63:0]                    flush_data;
  logic [3:0]                     low_extent;

  // datagram offset of frame byte p is p + delta, so beat k starts in line (32k + delta) / 32
  logic [16:0]                    line_first;
  logic [16:0]                    line_second;

  assign line_first = sum_of_three({3'b000, entry.first, 3'b000}, ~{9'd0, entry.l4_offset}, 17'd33);
  assign line_second = sum_of_three({3'b000, entry.first, 3'b000}, ~{9'd0, entry.l4_offset}, 17'd65);

  always_ff @(posedge clk) begin
    if (absorb_valid && absorb_beat.first) begin
      context_index <= entry.context_index;
      shift <= {entry.first[1:0], 3'b000} - entry.l4_offset[4:0];
      first_line <= entry.first[10:2];
      first_word <= entry.first[1:0];
      last_line <= entry.last[10:2];
      last_word <= entry.last[1:0];
      index <= entry_index;
      line <= line_first[16:5];
      line_next <= line_second[16:5];
    end else if (absorb_valid) begin
      line <= line_next;
      line_next <= line_next + 12'd1;
    end
  end

  // The first beat holds headers only, so it never writes. A bad fragment's pages may already
  // be given back, so from its verdict on it writes nothing.
  assign data_beat = absorb_valid && !absorb_beat.first;
  assign writing = data_beat && !entry_bad;
  assign straddle = shift[4:3];
  assign part = shift[2:0];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      rotated[16*q +: 16] = absorb_beat.data[16*((q - int'(shift[4:1])) & 15) +: 16];
    end
  end

  // the word cut by the beat boundary takes its leading bytes from the previous beat
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      words[w] = rotated[64*w +: 64];
      if (w == int'(straddle)) begin
        for (int b = 0; b < 8; b++) begin
          if (b < int'(part)) begin
            words[w][8*b +: 8] = tail[8*b +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      tail <= rotated[64*straddle +: 64];
    end
  end

  // words of line `line` from the cut on, words of the next line before it
  function automatic logic [3:0] extent(input logic [11:0] at, input logic [8:0] first_at,
                                        input logic [1:0] first_w, input logic [8:0] last_at,
                                        input logic [1:0] last_w);
    logic [3:0] mask;
    mask = '0;
    if (at[11:9] == 3'b000 && at[8:0] >= first_at && at[8:0] <= last_at) begin
      for (int w = 0; w < 4; w++) begin
        mask[w] = (at[8:0] != first_at || 2'(w) >= first_w) && (at[8:0] != last_at || 2'(w) <= last_w);
      end
    end
    return mask;
  endfunction

  function automatic logic [3:0] lookup(input logic [PAGES-1:0] valid, input logic [PAGES-1:0][CONTEXT_BITS-1:0] owner,
                                        input logic [PAGES-1:0][3:0] page, input logic [CONTEXT_BITS-1:0] context_at,
                                        input logic [3:0] page_at);
    logic [3:0] found;
    found = '0;
    for (int b = 0; b < PAGES; b++) begin
      if (valid[b] && owner[b] == context_at && page[b] == page_at) begin
        found = found | 4'(b);
      end
    end
    return found;
  endfunction

  function automatic logic mapped(input logic [PAGES-1:0] valid, input logic [PAGES-1:0][CONTEXT_BITS-1:0] owner,
                                  input logic [PAGES-1:0][3:0] page, input logic [CONTEXT_BITS-1:0] context_at,
                                  input logic [3:0] page_at);
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < PAGES; b++) begin
      if (valid[b] && owner[b] == context_at && page[b] == page_at) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      high_mask[w] = 2'(w) >= straddle;
      low_mask[w] = 2'(w) < straddle;
    end
  end

  assign high_we = extent(line, first_line, first_word, last_line, last_word) & high_mask;
  assign low_extent = extent(line_next, first_line, first_word, last_line, last_word);
  assign low_we = low_extent & low_mask;
  assign high_addr = {lookup(owner_valid, owner_context, owner_page, context_index, line[8:5]), line[4:1]};
  assign low_addr = {lookup(owner_valid, owner_context, owner_page, context_index, line_next[8:5]), line_next[4:1]};
  assign high_mapped = mapped(owner_valid, owner_context, owner_page, context_index, line[8:5]);
  assign low_mapped = mapped(owner_valid, owner_context, owner_page, context_index, line_next[8:5]);

  // the last beat leaves the cut word of the next line to a flush cycle
  assign advance = absorb_valid && absorb_beat.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      done <= 1'b0;
    end else begin
      flush <= advance;
      done <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      flush_we[line_next[0]] <= writing && part != 3'd0 && low_extent[straddle];
      flush_we[!line_next[0]] <= 1'b0;
      flush_addr <= low_addr;
      flush_word <= straddle;
      flush_data <= rotated[64*straddle +: 64];
    end
    if (flush) begin
      done_index <= index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we <= '0;
    end else if (writing) begin
      bank_we[line[0]] <= high_we;
      bank_we[!line[0]] <= low_we;
    end else if (flush) begin
      for (int b = 0; b < 2; b++) begin
        bank_we[b] <= flush_we[b] ? 4'(1 << flush_word) : 4'd0;
      end
    end else begin
      bank_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      bank_addr[line[0]] <= high_addr;
      bank_addr[!line[0]] <= low_addr;
      word_data <= words;
    end else if (flush) begin
      bank_addr[0] <= flush_addr;
      bank_addr[1] <= flush_addr;
      for (int w = 0; w < 4; w++) begin
        word_data[w] <= flush_data;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = bank_we[b] != '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && absorb_valid && absorb_beat.first) begin
      assert (entry_valid && absorb_beat.frame_id == entry.frame_id)
        else $error("reasm: absorbed frame without its fragment record");
    end
    if (rst_n && writing && high_we != '0) begin
      assert (high_mapped)
        else $error("reasm: fragment data for an unmapped page");
    end
    if (rst_n && writing && low_we != '0) begin
      assert (low_mapped)
        else $error("reasm: fragment data for an unmapped page");
    end
  end
`endif

endmodule
