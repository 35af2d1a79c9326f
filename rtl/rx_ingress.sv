module rx_ingress
  import palmas_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // mac receive stream
  input  logic [255:0]      mac_tdata,
  input  logic [31:0]       mac_tkeep,
  input  logic              mac_tlast,
  input  logic              mac_tuser,
  input  logic              mac_tvalid,
  output logic              mac_tready,

  // backpressure
  input  logic              ingress_hold,
  input  logic              table_clear_busy,

  // beat stream
  output logic              beat_valid,
  output beat_t             beat,
  output logic [EVENTS-1:0] events
);

  logic                     ready;
  logic                     accept;
  logic                     in_frame;
  logic                     in_frame_next;
  logic                     start;
  logic                     started_1;
  logic                     started_2;
  logic                     start_allowed;
  logic [FRAME_ID_BITS-1:0] frame_id;

  // the data flops take the ports every cycle, so nothing sits between pin and flop
  always_ff @(posedge clk) begin
    beat.data <= mac_tdata;
    beat.keep <= mac_tkeep;
    beat.last <= mac_tlast;
    beat.user <= mac_tuser;
    beat.first <= !in_frame;
    beat.frame_id <= frame_id;
  end

  // the port falls with the reset itself rather than at the next edge, so no beat is taken in reset
  assign mac_tready = ready && rst_n;
  assign accept = mac_tvalid && mac_tready;
  assign start = accept && !in_frame;
  assign in_frame_next = accept ? !mac_tlast : in_frame;

  // frame starts at least four cycles apart
  assign start_allowed = !(start || started_1 || started_2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready <= 1'b0;
      in_frame <= 1'b0;
      started_1 <= 1'b0;
      started_2 <= 1'b0;
      frame_id <= '0;
    end else begin
      beat_valid <= accept;
      ready <= !ingress_hold && !table_clear_busy && (in_frame_next || start_allowed);
      in_frame <= in_frame_next;
      started_1 <= start;
      started_2 <= started_1;
      if (accept && mac_tlast) begin
        frame_id <= frame_id + 1'b1;
      end
    end
  end

  always_comb begin
    events = '0;
    events[EVENT_FRAME] = beat_valid && beat.last;
  end

endmodule
