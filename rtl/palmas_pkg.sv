package palmas_pkg;

  // sizing
  localparam int REASM_CONTEXTS = 4;
  localparam int CONTEXT_INDEX_BITS = (REASM_CONTEXTS > 1) ? $clog2(REASM_CONTEXTS) : 1;
  localparam int FRAME_ID_BITS = 4;

  // Entry that a read index selects in an array whose size is not a power of two. Each
  // index bit that takes the index past the last entry is dropped, from the top down, so
  // every index reads an entry and the read mux has no more inputs than the array.
  function automatic int entry_of(input int index, input int entries);
    int entry;
    entry = index;
    for (int b = 30; b >= 0; b--) begin
      if (entry[b] && ((entry >> b) << b) >= entries) begin
        entry[b] = 1'b0;
      end
    end
    return entry;
  endfunction

  // frame classes
  localparam logic [1:0] L3_OTHER = 2'd0;
  localparam logic [1:0] L3_IPV4 = 2'd1;
  localparam logic [1:0] L3_IPV6 = 2'd2;
  localparam logic [1:0] L4_OTHER = 2'd0;
  localparam logic [1:0] L4_TCP = 2'd1;
  localparam logic [1:0] L4_UDP = 2'd2;

  // lookup outcome
  localparam logic [1:0] HIT_NONE = 2'd0;
  localparam logic [1:0] HIT_ESTABLISHED = 2'd1;
  localparam logic [1:0] HIT_LISTENING = 2'd2;

  // update outcome
  localparam logic [1:0] STATUS_ERROR = 2'd0;
  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_SEQUENCE = 2'd2;
  localparam logic [1:0] STATUS_CREDIT = 2'd3;

  // fragment disposition
  localparam logic [1:0] FRAG_NONE = 2'd0;
  localparam logic [1:0] FRAG_ABSORB = 2'd1;
  localparam logic [1:0] FRAG_DROP = 2'd2;
  localparam logic [1:0] FRAG_WHOLE = 2'd3;

  // descriptor kinds
  localparam logic [3:0] KIND_FRAME = 4'd0;
  localparam logic [3:0] KIND_DATAGRAM = 4'd1;
  localparam logic [3:0] KIND_RANGE = 4'd2;

  // commands
  localparam logic [3:0] CMD_INSTALL = 4'd1;
  localparam logic [3:0] CMD_REMOVE = 4'd2;
  localparam logic [3:0] CMD_READ = 4'd3;
  localparam logic [3:0] CMD_CREDIT = 4'd4;
  localparam logic [3:0] CMD_SET_LOCAL = 4'd5;
  localparam logic [3:0] CMD_SET_KEY = 4'd6;
  localparam logic [3:0] CMD_SET_CONFIG = 4'd7;

  // one beat of a frame, registered at the ingress
  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic first;
    logic last;
    logic user;
    logic [FRAME_ID_BITS-1:0] frame_id;
  } beat_t;

  // header facts of one frame, one record a frame in arrival order
  typedef struct packed {
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [1:0] l3;
    logic [1:0] l4;
    logic vlan;
    logic fragment;
    logic short_header;
    logic local_hit;
    logic [1:0] local_index;
    logic lookup;
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [7:0] protocol;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] tcp_seq;
    logic tcp_syn;
    logic tcp_fin;
    logic [7:0] l3_offset;
    logic [7:0] l4_offset;
    logic [7:0] payload_offset;
    logic [15:0] ip_end;
    logic [15:0] ip_ident;
    logic [12:0] frag_offset;
    logic frag_more;
  } hdr_t;

  // end-of-frame verdict, one record a frame in arrival order
  typedef struct packed {
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [15:0] frame_length;
    logic fcs_error;
    logic mac_error;
    logic length_error;
    logic ip_csum_error;
    logic l4_csum_error;
    logic [15:0] l4_partial_sum;
  } fend_t;

  // flow key as compared by the probes
  typedef struct packed {
    logic [127:0] remote_addr;
    logic [1:0] local_index;
    logic [7:0] protocol;
    logic [15:0] local_port;
    logic [15:0] remote_port;
  } flow_key_t;

  // request to the lookup pipeline: a frame or a reassembled datagram
  typedef struct packed {
    logic datagram;
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [CONTEXT_INDEX_BITS-1:0] context_index;
    logic lookup;
    flow_key_t key;
    logic [127:0] local_addr;
  } lookup_req_t;

  // lookup result, one a request in request order
  typedef struct packed {
    logic datagram;
    logic [FRAME_ID_BITS-1:0] frame_id;
    logic [CONTEXT_INDEX_BITS-1:0] context_index;
    logic [1:0] hit;
    logic [1:0] way;
    logic [7:0] bucket;
    logic [19:0] flow_tag;
    logic [31:0] hash;
    logic [1:0] frag_disposition;
  } lookup_res_t;

  // key word and context word layouts
  typedef struct packed {
    logic valid;
    logic listening;
    logic [1:0] local_index;
    logic [7:0] protocol;
    logic [15:0] local_port;
    logic [15:0] remote_port;
    logic [19:0] flow_tag;
  } key_word_t;

  typedef struct packed {
    logic [31:0] rcv_next;
    logic [19:0] credit;
    logic [7:0] queue;
    logic [1:0] reserved;
    logic no_seq;
    logic fin_seen;
  } context_word_t;

  // settings held in the core domain, written by commands
  typedef struct packed {
    logic [3:0][127:0] local_addr;
    logic [3:0] local_enable;
    logic [319:0] hash_key;
    logic reasm_enable;
    logic [15:0] reasm_timeout;
    logic [7:0] miss_queue;
  } settings_t;

  // completed datagram offered again for lookup, from reasm to flow_hash
  typedef struct packed {
    logic [CONTEXT_INDEX_BITS-1:0] context_index;
    logic [31:0] src_addr;
    logic [1:0] local_index;
    logic [7:0] protocol;
    logic [15:0] src_port;
    logic [15:0] dst_port;
  } rejoin_req_t;

  // facts of a completed datagram for its update and descriptor, from reasm to ctx_engine
  typedef struct packed {
    logic [CONTEXT_INDEX_BITS-1:0] context_index;
    logic [1:0] l4;
    logic l4_csum_error;
    logic [31:0] tcp_seq;
    logic tcp_syn;
    logic tcp_fin;
    logic [15:0] total_length;
    logic [7:0] transport_header_length;
  } datagram_info_t;

  // outcome of a datagram's lookup and update, from ctx_engine to reasm
  typedef struct packed {
    logic [CONTEXT_INDEX_BITS-1:0] context_index;
    logic [127:0] descriptor;
    logic strip;
    logic [15:0] start_offset;
    logic [15:0] length;
  } datagram_done_t;

  // counter events, one pulse a cycle each
  localparam int EVENT_FRAME = 0;
  localparam int EVENT_FCS_ERROR = 1;
  localparam int EVENT_MAC_ERROR = 2;
  localparam int EVENT_LENGTH_ERROR = 3;
  localparam int EVENT_IP_CSUM_ERROR = 4;
  localparam int EVENT_L4_CSUM_ERROR = 5;
  localparam int EVENT_HIT_ESTABLISHED = 6;
  localparam int EVENT_HIT_LISTENING = 7;
  localparam int EVENT_MISS = 8;
  localparam int EVENT_FRAG_ABSORBED = 9;
  localparam int EVENT_DATAGRAM_DONE = 10;
  localparam int EVENT_CONTEXT_ABORTED = 11;
  localparam int EVENT_FRAG_DUPLICATE = 12;
  localparam int EVENT_FRAG_BAD = 13;
  localparam int EVENT_DESCRIPTOR = 14;
  localparam int EVENT_PAYLOAD = 15;
  localparam int EVENTS = 16;

  // key table operations, from flow_cmd to flow_lookup
  localparam logic [1:0] KEY_CHECK = 2'd0;
  localparam logic [1:0] KEY_WRITE = 2'd1;
  localparam logic [1:0] KEY_REMOVE = 2'd2;
  localparam logic [1:0] KEY_READ = 2'd3;

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] bucket;
    logic [1:0] way;
    logic [127:0] address;
    logic [63:0] key_word;
  } key_command_t;

  // context bank operations, from flow_cmd to ctx_engine
  localparam logic [1:0] CONTEXT_READ = 2'd0;
  localparam logic [1:0] CONTEXT_WRITE = 2'd1;
  localparam logic [1:0] CONTEXT_CREDIT = 2'd2;

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] bucket;
    logic [1:0] way;
    logic [63:0] data;
  } context_command_t;

  // core-bound transfer, from cfg_regs to flow_cmd; data is DATA9 down to DATA0
  typedef struct packed {
    logic command;
    logic [3:0] counter;
    logic [3:0] opcode;
    logic [1:0] way;
    logic [7:0] bucket;
    logic [319:0] data;
  } core_request_t;

  // answer to a core-bound transfer; result is RESULT7 down to RESULT0
  typedef struct packed {
    logic [31:0] read_data;
    logic rejected;
    logic [1:0] reason;
    logic [255:0] result;
  } core_response_t;

endpackage
