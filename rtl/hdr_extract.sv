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

  // a byte of the first beat's bytes 22 to 31, as they wait in the low bytes of src_addr
  function automatic logic [7:0] parked(input logic [127:0] source, input int position);
    return source[8 * (31 - position) +: 8];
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

  // first beat, read for both tag cases at once and chosen by the tag at the end
  logic                    tag_present;
  logic  [1:0][15:0]       ether_type;
  logic  [1:0][7:0]        version_byte;
  logic  [1:0]             type_ip;
  logic  [1:0]             type_ipv4;
  logic  [1:0]             type_ipv6;
  logic  [1:0][15:0]       total_length;
  logic  [1:0][15:0]       payload_length;
  logic  [1:0][16:0]       check_ipv4;
  logic  [1:0][16:0]       check_ipv6;
  logic  [1:0][STARTS-1:0] start_ipv4;
  logic  [1:0][15:0]       fit_ipv4;
  logic  [1:0][15:0]       fit_ipv6;
  logic                    first_vlan;
  logic                    first_ip_type;
  logic                    first_ipv4;
  logic                    first_ipv6;
  logic        [15:0]      first_ip_length;
  logic         [7:0]      first_check_ipv4;
  logic         [7:0]      first_check_ipv6;
  logic         [7:0]      first_protocol;
  logic        [13:0]      first_flags;
  logic  [STARTS-1:0]      first_start;
  logic        [15:0]      first_fit_tcp;

  // layout held for the later beats
  logic               vlan;
  logic               ipv6;
  logic [STARTS-1:0]  start;
  logic        [15:0] fit_tcp;
  logic               protocol_tcp;
  logic               protocol_udp;
  logic               tcp_path;
  logic               udp_path;
  logic               fragment;
  logic        [15:0] ip_length;
  logic         [7:0] ip_check_ipv4;
  logic         [7:0] ip_check_ipv6;
  logic         [7:0] ip_check;
  logic        [16:0] ip_end;

  // transport data offset
  logic         [3:0] data_offset_field;
  logic         [3:0] data_offset_held;
  logic         [3:0] data_offset;
  logic               data_offset_here;

  // records
  hdr_t               hdr_fields;
  hdr_t               gathered;
  hdr_t               hdr_next;
  logic       [127:0] destination_later;
  logic         [3:0] source_layout;
  logic         [3:0] destination_layout;

  // position checks
  logic               seen_ip_header;
  logic               seen_data_offset;
  logic               seen_udp_header;
  logic        [15:0] seen_tcp_header;
  logic               late_ip_header;
  logic               late_udp_header;
  logic        [15:0] late_tcp_header;

  // classification
  logic        [15:0] tcp_complete;
  logic        [15:0] tcp_waiting;
  logic        [15:0] first_waiting;
  logic               l4_tcp;
  logic               l4_udp;
  logic               pending;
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

  // the layout as one-hot selects that are live only on the second beat, where the addresses are built
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_layout <= '0;
      destination_layout <= '0;
    end else if (beat_valid) begin
      for (int layout = 0; layout < 4; layout++) begin
        source_layout[layout] <= beat.first && first_vlan == layout[0] && first_ipv6 == layout[1];
        destination_layout[layout] <= beat.first && first_vlan == layout[0] && first_ipv6 == layout[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      done <= 1'b0;
    end else if (beat_valid) begin
      next_index <= (current == 3'd7) ? 3'd7 : current + 3'd1;
      done <= (done && !beat.first) || emit;
    end
  end

  // ethernet and ip layout from the first beat; the sums and compares come straight from fixed bytes
  always_comb begin
    tag_present = {data_byte(beat.data, 12), data_byte(beat.data, 13)} == 16'h8100;
    for (int t = 0; t < 2; t++) begin
      automatic int l3 = 14 + 4 * t;
      ether_type[t] = {data_byte(beat.data, l3 - 2), data_byte(beat.data, l3 - 1)};
      version_byte[t] = data_byte(beat.data, l3);
      type_ip[t] = (ether_type[t] == 16'h0800) || (ether_type[t] == 16'h86DD);
      type_ipv4[t] = (ether_type[t] == 16'h0800) && (version_byte[t][7:4] == 4'd4) && (version_byte[t][3:0] >= 4'd5);
      type_ipv6[t] = (ether_type[t] == 16'h86DD) && (version_byte[t][7:4] == 4'd6);
      total_length[t] = {data_byte(beat.data, l3 + 2), data_byte(beat.data, l3 + 3)};
      payload_length[t] = {data_byte(beat.data, l3 + 4), data_byte(beat.data, l3 + 5)};

      // byte ip_end + 3, where ip_end is l3 + total length, or l3 + 40 + payload length
      check_ipv4[t] = 17'(total_length[t]) + 17'(l3 + 3);
      check_ipv6[t] = 17'(payload_length[t]) + 17'(l3 + 43);

      // a transport header of 4d bytes fits inside the ip payload
      for (int d = 0; d < 16; d++) begin
        fit_ipv4[t][d] = 18'(4 * d) + 18'({version_byte[t][3:0], 2'b00}) <= 18'(total_length[t]);
        fit_ipv6[t][d] = 18'(4 * d) <= 18'(payload_length[t]);
      end
      for (int k = 0; k < STARTS; k++) begin
        start_ipv4[t][k] = 32'(version_byte[t][3:0]) == k + 5 - t;
      end
    end

    first_vlan = tag_present;
    first_ip_type = type_ip[tag_present];
    first_ipv4 = type_ipv4[tag_present];
    first_ipv6 = type_ipv6[tag_present];
    first_ip_length = first_ipv6 ? payload_length[tag_present] : total_length[tag_present];
    // as beat (bits 7:5, a beat past 6 counts as 7) and byte, one for each ip version so that no
    // sum waits for the version
    first_check_ipv4 = (check_ipv4[tag_present] >= 17'd224) ? 8'hE0 | 8'(check_ipv4[tag_present][4:0])
                                                             : check_ipv4[tag_present][7:0];
    first_check_ipv6 = (check_ipv6[tag_present] >= 17'd224) ? 8'hE0 | 8'(check_ipv6[tag_present][4:0])
                                                             : check_ipv6[tag_present][7:0];
    first_fit_tcp = first_ipv6 ? fit_ipv6[tag_present] : fit_ipv4[tag_present];
    first_start = first_ipv6 ? STARTS'(1) << (5 + int'(tag_present)) : start_ipv4[tag_present];
    first_flags = 14'({ip_byte(beat.data, first_vlan, 6), ip_byte(beat.data, first_vlan, 7)});
    first_protocol = first_ipv6 ? ip_byte(beat.data, first_vlan, 6) : ip_byte(beat.data, first_vlan, 9);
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
      // the transport header is read unless the frame is a later fragment
      tcp_path <= first_protocol == 8'd6 && !(first_ipv4 && first_flags[12:0] != '0);
      udp_path <= first_protocol == 8'd17 && !(first_ipv4 && first_flags[12:0] != '0);
      ip_length <= first_ip_length;
      ip_check_ipv4 <= first_check_ipv4;
      ip_check_ipv6 <= first_check_ipv6;
    end
  end

  // transport data offset, from the beat in hand or held from an earlier one
  always_comb begin
    data_offset_field = '0;
    data_offset_here = 1'b0;
    for (int k = 0; k < STARTS; k++) begin
      if (start[k] && holds(FIRST_START + 4 * k + 12, next_index)) begin
        data_offset_field = 4'(data_byte(beat.data, FIRST_START + 4 * k + 12) >> 4);
        data_offset_here = 1'b1;
      end
    end
    data_offset = data_offset_here ? data_offset_field : data_offset_held;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat.first && data_offset_here) begin
      data_offset_held <= data_offset_field;
    end
  end

  // header fields, filled byte by byte as the beats pass
  always_comb begin
    gathered = hdr_fields;
    ip_end = '0;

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
      gathered.protocol = first_protocol;
      gathered.ip_ident = {ip_byte(beat.data, first_vlan, 4), ip_byte(beat.data, first_vlan, 5)};
      gathered.frag_more = first_flags[13];
      gathered.frag_offset = first_flags[12:0];
    end

    // addresses in ipv6 form: ipv4 at l3 + 12 and l3 + 16 behind ::ffff, ipv6 at l3 + 8 and l3 + 24.
    // Bytes 22 to 31 of the first beat wait in the low bytes of src_addr, so that the first beat
    // needs no layout here, and the second beat builds both addresses with the held one.
    if (beat.first) begin
      for (int i = 0; i < 10; i++) begin
        gathered.src_addr[8 * (9 - i) +: 8] = data_byte(beat.data, 22 + i);
      end
    end
    destination_later = hdr_fields.dst_addr;
    for (int j = 0; j < 16; j++) begin
      for (int layout = 0; layout < 4; layout++) begin
        automatic logic layout_vlan = layout[0];
        automatic logic layout_ipv6 = layout[1];
        automatic int l3 = layout_vlan ? 18 : 14;
        automatic int source_at = layout_ipv6 ? l3 + 8 + j : l3 + j;
        automatic int destination_at = layout_ipv6 ? l3 + 24 + j : l3 + 4 + j;
        if (!layout_ipv6 && j < 12) begin
          if (!beat.first && source_layout[layout]) begin
            gathered.src_addr[8 * (15 - j) +: 8] = (j < 10) ? 8'h00 : 8'hFF;
          end
          if (destination_layout[layout]) begin
            destination_later[8 * (15 - j) +: 8] = (j < 10) ? 8'h00 : 8'hFF;
          end
        end else begin
          if (!beat.first && source_layout[layout]) begin
            gathered.src_addr[8 * (15 - j) +: 8] = (source_at < 32) ? parked(hdr_fields.src_addr, source_at)
                                                                    : data_byte(beat.data, source_at);
          end
          if (destination_layout[layout]) begin
            destination_later[8 * (15 - j) +: 8] = (destination_at < 32) ? parked(hdr_fields.src_addr, destination_at)
                                                                         : data_byte(beat.data, destination_at);
          end
        end
      end
    end
    if (!beat.first) begin
      gathered.dst_addr = destination_later;
    end

    // ip_end on the second beat, from the length held since the first
    if (!beat.first && next_index == 3'd1) begin
      ip_end = 17'(ip_length) + (ipv6 ? (vlan ? 17'd58 : 17'd54) : (vlan ? 17'd18 : 17'd14));
      gathered.ip_end = ip_end[16] ? 16'hFFFF : ip_end[15:0];
    end

    // transport fields behind their start
    if (!beat.first) begin
      for (int k = 0; k < STARTS; k++) begin
        automatic int at = FIRST_START + 4 * k;
        if (start[k]) begin
          for (int i = 0; i < 2; i++) begin
            if (holds(at + i, next_index)) begin
              gathered.src_port[8 * (1 - i) +: 8] = data_byte(beat.data, at + i);
            end
            if (holds(at + 2 + i, next_index)) begin
              gathered.dst_port[8 * (1 - i) +: 8] = data_byte(beat.data, at + 2 + i);
            end
          end
          for (int i = 0; i < 4; i++) begin
            if (holds(at + 4 + i, next_index)) begin
              gathered.tcp_seq[8 * (3 - i) +: 8] = data_byte(beat.data, at + 4 + i);
            end
          end
          if (holds(at + 13, next_index)) begin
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
        seen_ip_header = seen_ip_header | seen(at + 3, next_index, beat.keep);
        seen_data_offset = seen_data_offset | seen(at + 16, next_index, beat.keep);
        seen_udp_header = seen_udp_header | seen(at + 11, next_index, beat.keep);
        // the last header byte is in this beat or a later one
        late_ip_header = late_ip_header | (at - 1 >= 32 * int'(next_index));
        late_udp_header = late_udp_header | (at + 7 >= 32 * int'(next_index));
        for (int d = 0; d < 16; d++) begin
          seen_tcp_header[d] = seen_tcp_header[d] | seen(at + 4 * d + 3, next_index, beat.keep);
          late_tcp_header[d] = late_tcp_header[d] | (at + 4 * d - 1 >= 32 * int'(next_index));
        end
      end
    end
  end

  // classes by the parsing rules, decided once the bytes that they need are in. A transport
  // header is read for whole packets and first fragments; the terms for each data offset are
  // formed first and chosen by the offset once.
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      tcp_complete[d] = d >= 5 && fit_tcp[d] && seen_tcp_header[d];
      tcp_waiting[d] = d >= 5 && fit_tcp[d] && !seen_tcp_header[d];
      first_waiting[d] = d >= 5 && !seen_tcp_header[d];
    end

    l4_tcp = seen_ip_header && protocol_tcp && (fragment || (seen_data_offset && tcp_complete[data_offset]));
    l4_udp = seen_ip_header && protocol_udp && (fragment || (fit_tcp[2] && seen_udp_header));
    pending = (tcp_path && (!seen_data_offset || (fragment ? first_waiting[data_offset] : tcp_waiting[data_offset])))
              || (udp_path && !seen_udp_header && (fragment || fit_tcp[2]));

    if (beat.first) begin
      // the ethernet checks are all in the first beat, and an ip header never is
      cut = !seen(17, 3'd0, beat.keep) || (first_vlan && !seen(21, 3'd0, beat.keep))
            || (first_ip_type && (!seen(first_vlan ? 22 : 18, 3'd0, beat.keep) || first_ipv4 || first_ipv6));
      decided = last || !cut;
      header_late = 1'b1;
      l3_class = L3_OTHER;
      l4_class = L4_OTHER;
      payload_offset = gathered.l3_offset;
    end else begin
      cut = !seen_ip_header
            || (!fragment && protocol_tcp && (!seen_data_offset || tcp_waiting[data_offset]))
            || (!fragment && protocol_udp && fit_tcp[2] && !seen_udp_header);
      decided = last || (seen_ip_header && !pending);
      if (!fragment && l4_tcp) begin
        header_late = late_tcp_header[data_offset];
      end else if (!fragment && l4_udp) begin
        header_late = late_udp_header;
      end else begin
        header_late = late_ip_header;
      end
      l3_class = !seen_ip_header ? L3_OTHER : (ipv6 ? L3_IPV6 : L3_IPV4);
      l4_class = l4_tcp ? L4_TCP : (l4_udp ? L4_UDP : L4_OTHER);
      if (tcp_path && seen_data_offset) begin
        payload_offset = {hdr_fields.l4_offset[7:2] + {2'b00, data_offset}, hdr_fields.l4_offset[1:0]};
      end else if (udp_path) begin
        payload_offset = hdr_fields.l4_offset + 8'd8;
      end else begin
        payload_offset = hdr_fields.l4_offset;
      end
    end
  end

  // a length error known at header time: under 64 bytes, or the ip payload runs into the fcs
  assign ip_check = ipv6 ? ip_check_ipv6 : ip_check_ipv4;
  assign seen_ip_end = (ip_check[7:5] < next_index) || (ip_check[7:5] == next_index && beat.keep[ip_check[4:0]]);
  assign length_error = beat.first || !seen(63, next_index, beat.keep) || (l3_class != L3_OTHER && !seen_ip_end);
  assign short_header = cut || (last && header_late && length_error);

  // local address match, lowest enabled register first
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      local_match[r] = settings.local_enable[r] && destination_later == settings.local_addr[r];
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
