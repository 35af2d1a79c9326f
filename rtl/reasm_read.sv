module reasm_read
  import palmas_pkg::*;
  import reasm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           start,
  input  logic                           start_fact,
  input  logic [CONTEXT_BITS-1:0]        start_context,
  input  logic [8:0]                     start_line,
  input  logic [8:0]                     end_line,
  output logic                           done,

  input  logic [PAGES-1:0]               owner_valid,
  input  logic [PAGES-1:0][CONTEXT_BITS-1:0] owner_context,
  input  logic [PAGES-1:0][3:0]          owner_page,

  // buffer reads in cycles that writes leave free
  input  logic [1:0]                     bank_busy,
  output logic [1:0]                     read_ce,
  output logic [7:0]                     read_addr,
  input  logic [1:0][255:0]              read_data,

  output logic                           line_valid,
  output logic [255:0]                   line,
  output logic                           line_last,
  input  logic                           line_ready
);

  logic                           active;
  logic                           fact;
  logic [CONTEXT_BITS-1:0]        context_index;
  logic [8:0]                     last_line;

  logic                           prep_valid;
  logic [9:0]                     prep_line;
  logic [7:0]                     prep_addr;

  logic                           issue;
  logic                           inflight;
  logic [8:0]                     inflight_line;
  logic                           inflight_bank;
  logic                           inflight_last;

  logic                           out_valid;
  logic                           out_last;
  logic                           accept;
  logic                           rewind;
  logic [9:0]                     want;
  logic [3:0]                     want_page;

  assign issue = prep_valid && !bank_busy[prep_line[0]];
  assign accept = inflight && (fact || !out_valid || line_ready);
  assign rewind = inflight && !accept;

  // the line after line 511 is 512, past every last line, rather than line 0
  always_comb begin
    if (rewind) begin
      want = {1'b0, inflight_line};
    end else if (issue) begin
      want = prep_line + 10'd1;
    end else begin
      want = prep_line;
    end
  end

  always_comb begin
    want_page = '0;
    for (int b = 0; b < PAGES; b++) begin
      if (owner_valid[b] && owner_context[b] == context_index && owner_page[b] == want[8:5]) begin
        want_page = want_page | 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      prep_valid <= 1'b0;
      inflight <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      // the start cycle only loads the first line, whose address is ready a cycle later
      prep_valid <= !start && active && !done && want <= {1'b0, last_line};
      inflight <= issue && !rewind;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fact <= start_fact;
      context_index <= start_context;
      last_line <= end_line;
      prep_line <= {1'b0, start_line};
    end else begin
      prep_line <= want;
    end
    prep_addr <= {want_page, want[4:1]};
    if (issue) begin
      inflight_line <= prep_line[8:0];
      inflight_bank <= prep_line[0];
      inflight_last <= prep_line[8:0] == last_line;
    end
  end

  assign read_ce[0] = issue && !prep_line[0];
  assign read_ce[1] = issue && prep_line[0];
  assign read_addr = prep_addr;

  // read data is registered in the cycle it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (accept && !fact) begin
      out_valid <= 1'b1;
    end else if (line_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      line <= read_data[inflight_bank];
      out_last <= inflight_last;
    end
  end

  assign line_valid = out_valid;
  assign line_last = out_last;
  assign done = (fact && accept) || (out_valid && line_ready && out_last);

endmodule
