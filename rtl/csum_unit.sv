module csum_unit
  import palmas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beat_valid,
  input  beat_t                    beat,
  input  logic                     hdr_valid,
  input  hdr_t                     hdr,
  input  logic                     fcs_valid,
  input  logic [FRAME_ID_BITS-1:0] fcs_frame_id,
  input  logic                     fcs_error,

  output logic                     fend_valid,
  output fend_t                    fend,
  output logic [EVENTS-1:0]        events
);

  // the transport header starts at 34 + 4k, k = 0 to 11
  localparam int STARTS = 12;

  function automatic logic [7:0] data_byte(input logic [255:0] data, input int position);
    return data[8 * (position % 32) +: 8];
  endfunction

  function automatic logic [7:0] ip_byte(input logic [255:0] data, input logic vlan, input int offset);
    return vlan ? data_byte(data, 18 + offset) : data_byte(data, 14 + offset);
  endfunction

  // a + b is 0xFFFF in one's complement, found without carrying: with the sum fixed at all ones,
  // each carry is known, and the pair is good when every carry agrees with the bits below it
  function automatic logic sum_is_ones(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] carry;
    carry = a & b;
    return (a ^ b ^ {carry[14:0], carry[15]}) == 16'hFFFF;
  endfunction

  // beat index
  logic        [10:0] next_index;
  logic        [10:0] current;

  // first beat, read for both tag cases at once and chosen by the tag at the end
  logic                    tag_present;
  logic  [1:0][15:0]       ether_type;
  logic  [1:0][7:0]        version_byte;
  logic  [1:0]             type_ipv6;
  logic  [1:0][15:0]       total_length;
  logic  [1:0][15:0]       payload_length;
  logic  [1:0][12:0]       next_distance_ipv4;
  logic  [1:0][12:0]       next_distance_ipv6;
  logic  [1:0][4:0]        end_low_ipv4;
  logic  [1:0][4:0]        end_low_ipv6;
  logic  [1:0][16:0]       end_ipv4;
  logic  [1:0][16:0]       end_ipv6;
  logic  [1:0][STARTS-1:0] start_ipv4;
  logic                    first_vlan;
  logic                    first_ipv6;
  logic        [12:0]      first_end_next;
  logic         [4:0]      first_end_low;
  logic  [STARTS-1:0]      first_start;

  // layout held for the later beats, and masks for the next beat
  logic [STARTS-1:0]  start;
  logic signed [12:0] end_distance;
  logic        [31:0] end_bytes;
  logic               next_end_all;
  logic               next_end_part;
  logic        [15:0] next_payload_start;
  logic        [15:0] next_header_words;
  logic signed [12:0] end_distance_next;
  logic               end_all_next;
  logic               end_part_next;
  logic        [15:0] payload_start_next;
  logic        [15:0] header_words_next;

  // stage a: masked words compressed per beat
  logic        [15:0][15:0] words;
  logic        [15:0][15:0] header_operand;
  logic        [15:0][15:0] payload_operand;
  logic        [15:0] header_mask;
  logic        [31:0] payload_mask;
  logic         [3:0][15:0] header_rows;
  logic         [3:0][15:0] payload_rows;
  logic        [16:0] frame_bytes;
  logic         [5:0] keep_count;
  logic               udp_sum_zero_here;
  logic               udp_sum_zero_seen;

  logic                     stage_valid;
  logic                     stage_first;
  logic                     stage_last;
  logic                     stage_user;
  logic [FRAME_ID_BITS-1:0] stage_frame_id;
  logic        [15:0]       stage_length;
  logic  [3:0][15:0]        stage_header;
  logic  [3:0][15:0]        stage_payload;
  logic        [16:0]       ip_end;

  // stage b: running sums
  logic  [5:0][15:0]        header_sum_in;
  logic  [5:0][15:0]        payload_sum_in;
  logic  [1:0][15:0]        header_sum_next;
  logic  [1:0][15:0]        payload_sum_next;
  logic  [1:0][15:0]        header_sum;
  logic  [1:0][15:0]        payload_sum;
  logic                     total_valid;
  logic [FRAME_ID_BITS-1:0] total_frame_id;
  logic        [15:0]       total_bytes;
  logic                     total_user;
  logic                     total_short;
  logic                     total_past_ip_end;
  logic                     total_udp_zero;

  // header record of the frame, and its pseudo-header as rows
  logic [18:0][15:0]        pseudo_operand;
  logic  [3:0][15:0]        pseudo_rows;
  logic  [3:0][15:0]        pseudo;
  logic [FRAME_ID_BITS-1:0] header_frame_id;
  logic         [1:0]       header_l3;
  logic         [1:0]       header_l4;
  logic                     header_fragment;
  logic                     header_short;

  // end of frame
  logic  [5:0][15:0]        transport_in;
  logic  [1:0][15:0]        transport_rows;
  logic        [16:0]       partial_plain;
  logic        [15:0]       partial_carried;
  logic        [15:0]       partial;
  logic                     length_error;
  logic                     transport_checked;
  logic                     transport_error;

  assign current = beat.first ? '0 : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (beat_valid) begin
      next_index <= (current == '1) ? current : current + 1'b1;
    end
  end

  // ethernet and ip layout of the first beat, as the header extractor reads it; the sums come
  // straight from fixed bytes for each tag case and ip version
  always_comb begin
    tag_present = {data_byte(beat.data, 12), data_byte(beat.data, 13)} == 16'h8100;
    for (int t = 0; t < 2; t++) begin
      automatic int l3 = 14 + 4 * t;
      ether_type[t] = {data_byte(beat.data, l3 - 2), data_byte(beat.data, l3 - 1)};
      version_byte[t] = data_byte(beat.data, l3);
      type_ipv6[t] = (ether_type[t] == 16'h86DD) && (version_byte[t][7:4] == 4'd6);
      total_length[t] = {data_byte(beat.data, l3 + 2), data_byte(beat.data, l3 + 3)};
      payload_length[t] = {data_byte(beat.data, l3 + 4), data_byte(beat.data, l3 + 5)};

      // ip_end, and (ip_end - 32) / 32 in two's complement: the distance of beat 1 from the end beat
      end_ipv4[t] = 17'(total_length[t]) + 17'(l3);
      end_ipv6[t] = 17'(payload_length[t]) + 17'(l3 + 40);
      next_distance_ipv4[t] = 13'((18'(total_length[t]) + 18'(l3) - 18'd32) >> 5);
      next_distance_ipv6[t] = 13'((18'(payload_length[t]) + 18'(l3 + 40) - 18'd32) >> 5);
      end_low_ipv4[t] = total_length[t][4:0] + 5'(l3);
      end_low_ipv6[t] = payload_length[t][4:0] + 5'(l3 + 40);
      for (int k = 0; k < STARTS; k++) begin
        start_ipv4[t][k] = 32'(version_byte[t][3:0]) == k + 5 - t;
      end
    end

    first_vlan = tag_present;
    first_ipv6 = type_ipv6[tag_present];
    first_end_next = first_ipv6 ? next_distance_ipv6[tag_present] : next_distance_ipv4[tag_present];
    first_end_low = first_ipv6 ? end_low_ipv6[tag_present] : end_low_ipv4[tag_present];
    first_start = first_ipv6 ? STARTS'(1) << (5 + int'(tag_present)) : start_ipv4[tag_present];
  end

  // masks of the next beat: transport region from its start, and the ip payload end
  logic [STARTS-1:0] place;

  always_comb begin
    if (beat.first) begin
      end_distance_next = signed'(first_end_next);
      end_all_next = end_distance_next > 13'sd0;
      end_part_next = end_distance_next == 13'sd0;
    end else begin
      end_distance_next = end_distance - 13'sd1;
      end_all_next = end_distance > 13'sd1;
      end_part_next = end_distance == 13'sd1;
    end

    // words of beats 1 and 2 ahead of the transport start are ip header
    place = beat.first ? first_start : start;
    for (int w = 0; w < 16; w++) begin
      payload_start_next[w] = 1'b0;
      for (int k = 0; k < STARTS; k++) begin
        if (beat.first && place[k] && 32 + 2 * w >= 34 + 4 * k) begin
          payload_start_next[w] = 1'b1;
        end
        if (!beat.first && place[k] && 64 + 2 * w >= 34 + 4 * k) begin
          payload_start_next[w] = 1'b1;
        end
      end
      if (!beat.first && current >= 11'd2) begin
        payload_start_next[w] = 1'b1;
      end
      header_words_next[w] = !payload_start_next[w] && (beat.first || current == 11'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      end_distance <= end_distance_next;
      next_end_all <= end_all_next;
      next_end_part <= end_part_next;
      next_payload_start <= payload_start_next;
      next_header_words <= header_words_next;
    end
    if (beat_valid && beat.first) begin
      start <= first_start;
      ip_end <= first_ipv6 ? end_ipv6[tag_present] : end_ipv4[tag_present];
      for (int i = 0; i < 32; i++) begin
        end_bytes[i] <= 5'(i) < first_end_low;
      end
    end
  end

  // stage a: mask and compress the beat; on the first beat the ip header starts at 14 or 18
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      words[w] = {beat.data[16 * w +: 8], beat.data[16 * w + 8 +: 8]};
    end

    if (beat.first) begin
      header_mask = {7'h7F, !first_vlan, !first_vlan, 7'h00};
      payload_mask = '0;
    end else begin
      header_mask = next_header_words;
      for (int i = 0; i < 32; i++) begin
        payload_mask[i] = next_payload_start[i / 2] && (next_end_all || (next_end_part && end_bytes[i]));
      end
    end

    for (int w = 0; w < 16; w++) begin
      header_operand[w] = header_mask[w] ? words[w] : '0;
    end

    for (int w = 0; w < 16; w++) begin
      payload_operand[w] = {payload_mask[2 * w] ? words[w][15:8] : 8'h00,
                            payload_mask[2 * w + 1] ? words[w][7:0] : 8'h00};
    end
  end

  csum_unit_compress #(.INPUTS(16), .OUTPUTS(4)) header_tree (
    .operand (header_operand),
    .result  (header_rows)
  );

  csum_unit_compress #(.INPUTS(16), .OUTPUTS(4)) payload_tree (
    .operand (payload_operand),
    .result  (payload_rows)
  );

  // frame length on the last beat, and a zero udp checksum field (transport start + 6)
  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      if (beat.keep[i]) begin
        keep_count = 6'(i + 1);
      end
    end
    frame_bytes = {1'b0, current, 5'b0} + 17'(keep_count);

    udp_sum_zero_here = 1'b0;
    for (int k = 0; k < STARTS; k++) begin
      automatic int at = 40 + 4 * k;
      if (start[k] && int'(current) == at / 32 && words[(at % 32) / 2] == '0) begin
        udp_sum_zero_here = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_first <= beat.first;
      stage_last <= beat.last;
      stage_user <= beat.user;
      stage_frame_id <= beat.frame_id;
      stage_length <= frame_bytes[16] ? 16'hFFFF : frame_bytes[15:0];
      stage_header <= header_rows;
      stage_payload <= payload_rows;
      udp_sum_zero_seen <= !beat.first && (udp_sum_zero_seen || udp_sum_zero_here);
    end
  end

  // stage b: add the beat into the frame's sums
  assign header_sum_in = {stage_first ? 32'h0 : header_sum, stage_header};
  assign payload_sum_in = {stage_first ? 32'h0 : payload_sum, stage_payload};

  csum_unit_compress #(.INPUTS(6), .OUTPUTS(2)) header_adder (
    .operand (header_sum_in),
    .result  (header_sum_next)
  );

  csum_unit_compress #(.INPUTS(6), .OUTPUTS(2)) payload_adder (
    .operand (payload_sum_in),
    .result  (payload_sum_next)
  );

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      header_sum <= header_sum_next;
      payload_sum <= payload_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= stage_valid && stage_last;
    end
  end

  // ip_end still belongs to this frame here: the next frame's first beat can only be in stage a
  always_ff @(posedge clk) begin
    if (stage_valid && stage_last) begin
      total_frame_id <= stage_frame_id;
      total_bytes <= stage_length;
      total_user <= stage_user;
      total_short <= stage_length < 16'd64;
      total_past_ip_end <= ip_end + 17'd4 > 17'(stage_length);
      total_udp_zero <= udp_sum_zero_seen;
    end
  end

  // pseudo-header from the header record: both addresses in ipv6 form (the ::ffff word adds
  // nothing in one's complement), protocol, and ip_end - l4_offset as the transport length
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      pseudo_operand[w] = hdr.src_addr[16 * w +: 16];
      pseudo_operand[8 + w] = hdr.dst_addr[16 * w +: 16];
    end
    pseudo_operand[16] = {8'h00, hdr.protocol};
    pseudo_operand[17] = hdr.ip_end;
    pseudo_operand[18] = {8'hFF, ~hdr.l4_offset};
  end

  csum_unit_compress #(.INPUTS(19), .OUTPUTS(4)) pseudo_tree (
    .operand (pseudo_operand),
    .result  (pseudo_rows)
  );

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      pseudo <= pseudo_rows;
      header_frame_id <= hdr.frame_id;
      header_l3 <= hdr.l3;
      header_l4 <= hdr.l4;
      header_fragment <= hdr.fragment;
      header_short <= hdr.short_header;
    end
  end

  // end of frame: checks, the fragment's partial sum, and the fcs verdict
  assign transport_in = {payload_sum, pseudo};

  csum_unit_compress #(.INPUTS(6), .OUTPUTS(2)) transport_adder (
    .operand (transport_in),
    .result  (transport_rows)
  );

  always_comb begin
    // end-around carry: both sums at once, the carry out of the first picks
    partial_plain = 17'(payload_sum[0]) + 17'(payload_sum[1]);
    partial_carried = payload_sum[0] + payload_sum[1] + 16'd1;
    partial = partial_plain[16] ? partial_carried : partial_plain[15:0];
    length_error = header_short || total_short || (header_l3 != L3_OTHER && total_past_ip_end);
    transport_checked = (header_l4 == L4_TCP || header_l4 == L4_UDP) && !header_fragment && !length_error;
    // a zero udp checksum means none over ipv4, and is an error over ipv6
    if (header_l4 == L4_UDP && total_udp_zero) begin
      transport_error = header_l3 == L3_IPV6;
    end else begin
      transport_error = !sum_is_ones(transport_rows[0], transport_rows[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fend_valid <= 1'b0;
    end else begin
      fend_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      fend.frame_id <= total_frame_id;
      fend.frame_length <= total_bytes;
      fend.fcs_error <= fcs_error;
      fend.mac_error <= total_user;
      fend.length_error <= length_error;
      fend.ip_csum_error <= header_l3 == L3_IPV4 && !sum_is_ones(header_sum[0], header_sum[1]);
      fend.l4_csum_error <= transport_checked && transport_error;
      fend.l4_partial_sum <= partial;
    end
  end

  always_comb begin
    events = '0;
    events[EVENT_FCS_ERROR] = fend_valid && fend.fcs_error;
    events[EVENT_MAC_ERROR] = fend_valid && fend.mac_error;
    events[EVENT_LENGTH_ERROR] = fend_valid && fend.length_error;
    events[EVENT_IP_CSUM_ERROR] = fend_valid && fend.ip_csum_error;
    events[EVENT_L4_CSUM_ERROR] = fend_valid && fend.l4_csum_error;
  end

  // the three records of a frame meet here in order
  always_ff @(posedge clk) begin
    if (rst_n && total_valid) begin
      assert (fcs_valid && fcs_frame_id == total_frame_id && header_frame_id == total_frame_id)
        else $error("csum_unit: records of frame %0d out of step", total_frame_id);
    end
  end

endmodule
