module hdr_extract
  import palmas_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      test_enable,

  input  logic      beat_valid,
  input  beat_t     beat,
  input  settings_t settings,

  output logic      hdr_valid,
  output hdr_t      hdr
);

  // the transport header starts at 34 + 4k, k = 0 to 11 (ihl 5 to 15 with or without vlan, ipv6 at 54 or 58)
  localparam int STARTS = 12;
  localparam int FIRST_START = 34;

  // the byte at a fixed frame offset is in the frame, as far as the beat in hand tells
  function automatic logic seen(input int position, input logic [2:0] current, input logic [31:0] keep);
    if (position < 32 * int'(current)) begin
      return 1'b1;
    end
    if (position < 32 * int'(current) + 32) begin
      return keep[position % 32];
    end
    return 1'b0;
  endfunction

  // the beat in hand holds the byte at a fixed frame offset
  function automatic logic holds(input int position, input logic [2:0] current);
    return position / 32 == int'(current);
  endfunction

  function automatic logic [7:0] data_byte(input logic [255:0] data, input int position);
    return data[8 * (position % 32) +: 8];
  endfunction

  // byte l3 + offset of the first beat
  function automatic logic [7:0] ip_byte(input logic [255:0] data, input logic vlan, input int offset);
    return vlan ? data_byte(data, 18 + offset) : data_byte(data, 14 + offset);
  endfunction

  // frame state
  logic       [2:0] next_index;
  logic             done;
  logic       [2:0] current;
  logic             last;
  logic             emit;

  // first beat
  logic        [15:0] outer_type;
  logic        [15:0] inner_type;
  logic               first_vlan;
  logic        [15:0] first_type;
  logic         [7:0] first_version_byte;
  logic               first_ip_type;
  logic               first_ipv4;
  logic               first_ipv6;
  logic         [3:0] first_ihl;
  logic        [15:0] first_ip_length;
  logic        [16:0] first_ip_end;
  logic        [16:0] first_ip_check;
  logic         [7:0] first_protocol;
  logic        [13:0] first_flags;
  logic [STARTS-1:0]  first_start;
  logic        [15:0] first_fit_tcp;

  // layout held for the later beats
  logic               vlan;
  logic               ipv6;
  logic [STARTS-1:0]  start;
  logic        [15:0] fit_tcp;
  logic               protocol_tcp;
  logic               protocol_udp;
  logic               fragment;
  logic               fragment_first;
  logic         [2:0] ip_check_beat;
  logic         [4:0] ip_check_byte;

  // transport data offset
  logic         [3:0] data_offset_field;
  logic         [3:0] data_offset_held;
  logic         [3:0] data_offset;
  logic               data_offset_here;

  // records
  hdr_t               hdr_fields;
  hdr_t               gathered;
  hdr_t               hdr_next;

  // position checks
  logic               seen_ip_header;
  logic               seen_data_offset;
  logic               seen_udp_header;
  logic        [15:0] seen_tcp_header;
  logic               late_ip_header;
  logic               late_udp_header;
  logic        [15:0] late_tcp_header;

  // classification
  logic               decided;
  logic               cut;
  logic               header_late;
  logic         [1:0] l3_class;
  logic         [1:0] l4_class;
  logic         [7:0] payload_offset;
  logic               seen_ip_end;
  logic               length_error;
  logic               short_header;
  logic         [3:0] local_match;
  logic               local_hit;
  logic         [1:0] local_index;
  logic               lookup;

  assign current = beat.first ? 3'd0 : next_index;
  assign last = beat.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      done <= 1'b0;
    end else if (beat_valid) begin
      next_index <= (current == 3'd7) ? 3'd7 : current + 3'd1;
      done <= (done && !beat.first) || emit;
    end
  end

  // ethernet and ip layout from the first beat
  always_comb begin
    outer_type = {data_byte(beat.data, 12), data_byte(beat.data, 13)};
    inner_type = {data_byte(beat.data, 16), data_byte(beat.data, 17)};
    first_vlan = outer_type == 16'h8100;
    first_type = first_vlan ? inner_type : outer_type;
    first_version_byte = ip_byte(beat.data, first_vlan, 0);
    first_ihl = first_version_byte[3:0];
    first_ip_type = (first_type == 16'h0800) || (first_type == 16'h86DD);
    first_ipv4 = (first_type == 16'h0800) && (first_version_byte[7:4] == 4'd4) && (first_ihl >= 4'd5);
    first_ipv6 = (first_type == 16'h86DD) && (first_version_byte[7:4] == 4'd6);
    first_flags = 14'({ip_byte(beat.data, first_vlan, 6), ip_byte(beat.data, first_vlan, 7)});
    first_protocol = first_ipv6 ? ip_byte(beat.data, first_vlan, 6) : ip_byte(beat.data, first_vlan, 9);

    // l3 + total length, or l3 + 40 + payload length
    if (first_ipv6) begin
      first_ip_length = {ip_byte(beat.data, first_vlan, 4), ip_byte(beat.data, first_vlan, 5)};
      first_ip_end = 17'(first_ip_length) + (first_vlan ? 17'd58 : 17'd54);
      first_ip_check = 17'(first_ip_length) + (first_vlan ? 17'd61 : 17'd57);
    end else begin
      first_ip_length = {ip_byte(beat.data, first_vlan, 2), ip_byte(beat.data, first_vlan, 3)};
      first_ip_end = 17'(first_ip_length) + (first_vlan ? 17'd18 : 17'd14);
      first_ip_check = 17'(first_ip_length) + (first_vlan ? 17'd21 : 17'd17);
    end

    for (int k = 0; k < STARTS; k++) begin
      if (first_ipv6) begin
        first_start[k] = (k == 5 && !first_vlan) || (k == 6 && first_vlan);
      end else begin
        first_start[k] = first_vlan ? (32'(first_ihl) == k + 4) : (32'(first_ihl) == k + 5);
      end
    end

    // a transport header of 4d bytes fits inside the ip payload
    for (int d = 0; d < 16; d++) begin
      if (first_ipv6) begin
        first_fit_tcp[d] = 18'(4 * d) <= 18'(first_ip_length);
      end else begin
        first_fit_tcp[d] = 18'(4 * d) + 18'({first_ihl, 2'b00}) <= 18'(first_ip_length);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat.first) begin
      vlan <= first_vlan;
      ipv6 <= first_ipv6;
      start <= first_start;
      fit_tcp <= first_fit_tcp;
      protocol_tcp <= first_protocol == 8'd6;
      protocol_udp <= first_protocol == 8'd17;
      fragment <= first_ipv4 && (first_flags[13] || first_flags[12:0] != '0);
      fragment_first <= first_ipv4 && first_flags[13] && first_flags[12:0] == '0;
      // byte ip_end + 3 as beat and byte; a beat past 6 counts as 7
      ip_check_beat <= (first_ip_check >= 17'd224) ? 3'd7 : first_ip_check[7:5];
      ip_check_byte <= first_ip_check[4:0];
    end
  end

  // transport data offset, from the beat in hand or held from an earlier one
  always_comb begin
    data_offset_field = '0;
    data_offset_here = 1'b0;
    for (int k = 0; k < STARTS; k++) begin
      if (start[k] && holds(FIRST_START + 4 * k + 12, current)) begin
        data_offset_field = 4'(data_byte(beat.data, FIRST_START + 4 * k + 12) >> 4);
        data_offset_here = 1'b1;
      end
    end
    data_offset = data_offset_here ? data_offset_field : data_offset_held;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && data_offset_here) begin
      data_offset_held <= data_offset_field;
    end
  end

  // header fields, filled byte by byte as the beats pass
  always_comb begin
    gathered = hdr_fields;

    if (beat.first) begin
      gathered.frame_id = beat.frame_id;
      gathered.vlan = first_vlan && seen(17, 3'd0, beat.keep);
      gathered.l3_offset = first_vlan ? 8'd18 : 8'd14;
      gathered.l4_offset = first_vlan ? 8'd18 : 8'd14;
      for (int k = 0; k < STARTS; k++) begin
        if (first_start[k] && (first_ipv4 || first_ipv6)) begin
          gathered.l4_offset = 8'(FIRST_START + 4 * k);
        end
      end
      gathered.ip_end = first_ip_end[16] ? 16'hFFFF : first_ip_end[15:0];
      gathered.protocol = first_protocol;
      gathered.ip_ident = {ip_byte(beat.data, first_vlan, 4), ip_byte(beat.data, first_vlan, 5)};
      gathered.frag_more = first_flags[13];
      gathered.frag_offset = first_flags[12:0];
    end

    // addresses in ipv6 form: ipv4 at l3 + 12 and l3 + 16 behind ::ffff, ipv6 at l3 + 8 and l3 + 24
    for (int j = 0; j < 16; j++) begin
      for (int layout = 0; layout < 4; layout++) begin
        automatic logic layout_vlan = layout[0];
        automatic logic layout_ipv6 = layout[1];
        automatic int l3 = layout_vlan ? 18 : 14;
        automatic int source_at = layout_ipv6 ? l3 + 8 + j : l3 + j;
        automatic int destination_at = layout_ipv6 ? l3 + 24 + j : l3 + 4 + j;
        automatic logic selected = beat.first ? (first_vlan == layout_vlan && first_ipv6 == layout_ipv6)
                                              : (vlan == layout_vlan && ipv6 == layout_ipv6);
        if (selected) begin
          if (!layout_ipv6 && j < 12) begin
            if (beat.first) begin
              gathered.src_addr[8 * (15 - j) +: 8] = (j < 10) ? 8'h00 : 8'hFF;
              gathered.dst_addr[8 * (15 - j) +: 8] = (j < 10) ? 8'h00 : 8'hFF;
            end
          end else begin
            if (holds(source_at, current)) begin
              gathered.src_addr[8 * (15 - j) +: 8] = data_byte(beat.data, source_at);
            end
            if (holds(destination_at, current)) begin
              gathered.dst_addr[8 * (15 - j) +: 8] = data_byte(beat.data, destination_at);
            end
          end
        end
      end
    end

    // transport fields behind their start
    if (!beat.first) begin
      for (int k = 0; k < STARTS; k++) begin
        automatic int at = FIRST_START + 4 * k;
        if (start[k]) begin
          for (int i = 0; i < 2; i++) begin
            if (holds(at + i, current)) begin
              gathered.src_port[8 * (1 - i) +: 8] = data_byte(beat.data, at + i);
            end
            if (holds(at + 2 + i, current)) begin
              gathered.dst_port[8 * (1 - i) +: 8] = data_byte(beat.data, at + 2 + i);
            end
          end
          for (int i = 0; i < 4; i++) begin
            if (holds(at + 4 + i, current)) begin
              gathered.tcp_seq[8 * (3 - i) +: 8] = data_byte(beat.data, at + 4 + i);
            end
          end
          if (holds(at + 13, current)) begin
            {gathered.tcp_syn, gathered.tcp_fin} = 2'(data_byte(beat.data, at + 13));
          end
        end
      end
    end
  end

  // checks at positions behind the transport start, for every data offset at once
  always_comb begin
    seen_ip_header = 1'b0;
    seen_data_offset = 1'b0;
    seen_udp_header = 1'b0;
    seen_tcp_header = '0;
    late_ip_header = 1'b0;
    late_udp_header = 1'b0;
    late_tcp_header = '0;
    for (int k = 0; k < STARTS; k++) begin
      automatic int at = FIRST_START + 4 * k;
      if (start[k]) begin
        // a header that ends at byte e needs byte e + 3, for the fcs behind it
        seen_ip_header = seen_ip_header | seen(at + 3, current, beat.keep);
        seen_data_offset = seen_data_offset | seen(at + 16, current, beat.keep);
        seen_udp_header = seen_udp_header | seen(at + 11, current, beat.keep);
        // the last header byte is in this beat or a later one
        late_ip_header = late_ip_header | (at - 1 >= 32 * int'(current));
        late_udp_header = late_udp_header | (at + 7 >= 32 * int'(current));
        for (int d = 0; d < 16; d++) begin
          seen_tcp_header[d] = seen_tcp_header[d] | seen(at + 4 * d + 3, current, beat.keep);
          late_tcp_header[d] = late_tcp_header[d] | (at + 4 * d - 1 >= 32 * int'(current));
        end
      end
    end
  end

  // classes in the order of the parsing rules, decided once the bytes that they need are in
  always_comb begin
    decided = 1'b0;
    cut = 1'b0;
    header_late = 1'b0;
    l3_class = L3_OTHER;
    l4_class = L4_OTHER;
    payload_offset = gathered.l4_offset;

    if (beat.first) begin
      // the ethernet checks are all in the first beat, and an ip header never is
      header_late = 1'b1;
      if (!seen(17, 3'd0, beat.keep) || (first_vlan && !seen(21, 3'd0, beat.keep))) begin
        decided = last;
        cut = 1'b1;
      end else if (!first_ip_type) begin
        decided = 1'b1;
      end else if (first_vlan ? !seen(22, 3'd0, beat.keep) : !seen(18, 3'd0, beat.keep)) begin
        decided = last;
        cut = 1'b1;
      end else if (!(first_ipv4 || first_ipv6)) begin
        decided = 1'b1;
      end else begin
        decided = last;
        cut = 1'b1;
      end
    end else if (!seen_ip_header) begin
      decided = last;
      cut = 1'b1;
    end else begin
      l3_class = ipv6 ? L3_IPV6 : L3_IPV4;
      header_late = late_ip_header;
      if (fragment && !fragment_first) begin
        decided = 1'b1;
        l4_class = protocol_tcp ? L4_TCP : (protocol_udp ? L4_UDP : L4_OTHER);
      end else if (protocol_tcp) begin
        if (!seen_data_offset) begin
          decided = last;
          cut = !fragment;
          l4_class = fragment ? L4_TCP : L4_OTHER;
        end else if (fragment) begin
          // a first fragment waits for its transport header, but is never cut by it
          decided = seen_tcp_header[data_offset] || last || data_offset < 4'd5;
          l4_class = L4_TCP;
          payload_offset = gathered.l4_offset + {2'b00, data_offset, 2'b00};
        end else if (data_offset < 4'd5 || !fit_tcp[data_offset]) begin
          decided = 1'b1;
        end else begin
          decided = seen_tcp_header[data_offset] || last;
          cut = !seen_tcp_header[data_offset];
          if (!cut) begin
            l4_class = L4_TCP;
            header_late = late_tcp_header[data_offset];
            payload_offset = gathered.l4_offset + {2'b00, data_offset, 2'b00};
          end
        end
      end else if (protocol_udp) begin
        if (fragment) begin
          decided = seen_udp_header || last;
          l4_class = L4_UDP;
          payload_offset = gathered.l4_offset + 8'd8;
        end else if (!fit_tcp[2]) begin
          decided = 1'b1;
        end else begin
          decided = seen_udp_header || last;
          cut = !seen_udp_header;
          if (!cut) begin
            l4_class = L4_UDP;
            header_late = late_udp_header;
            payload_offset = gathered.l4_offset + 8'd8;
          end
        end
      end else begin
        decided = 1'b1;
      end
    end
  end

  // a length error known at header time: under 64 bytes, or the ip payload runs into the fcs
  assign seen_ip_end = (ip_check_beat < current) || (ip_check_beat == current && beat.keep[ip_check_byte]);
  assign length_error = !seen(63, current, beat.keep) || (l3_class != L3_OTHER && !seen_ip_end);
  assign short_header = cut || (last && header_late && length_error);

  // local address match, lowest enabled register first
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      local_match[r] = settings.local_enable[r] && gathered.dst_addr == settings.local_addr[r];
    end
    local_hit = |local_match;
    local_index = local_match[0] ? 2'd0 : (local_match[1] ? 2'd1 : (local_match[2] ? 2'd2 : 2'd3));
  end

  assign lookup = (l4_class == L4_TCP || l4_class == L4_UDP) && !fragment && local_hit && !short_header;
  assign emit = beat_valid && decided && (beat.first || !done);

  always_comb begin
    hdr_next = gathered;
    hdr_next.l3 = l3_class;
    hdr_next.l4 = l4_class;
    hdr_next.fragment = fragment && l3_class == L3_IPV4;
    hdr_next.short_header = short_header;
    hdr_next.local_hit = local_hit && l3_class != L3_OTHER;
    hdr_next.local_index = local_index;
    hdr_next.lookup = lookup;
    hdr_next.payload_offset = payload_offset;
  end

  // the field register only moves with a beat
  logic field_clk;

  palmas_clock_gate field_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    hdr_fields <= hdr_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= emit;
    end
  end

  assign hdr = hdr_fields;

endmodule
