module ctx_engine
  import palmas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // lookup results
  input  logic                res_valid,
  input  lookup_res_t         res,

  // frame facts
  input  logic                hdr_valid,
  input  hdr_t                hdr,
  input  logic                fend_valid,
  input  fend_t               fend,

  // reassembled datagrams
  input  logic                dgram_info_valid,
  input  datagram_info_t      dgram_info,
  output logic                dgram_done_valid,
  output datagram_done_t      dgram_done,

  input  settings_t           settings,

  // context reads and established hits, from flow_lookup
  input  logic                ctx_read_valid,
  input  logic [7:0]          ctx_read_bucket,
  input  logic                probe_hit_valid,
  input  logic [7:0]          probe_hit_bucket,
  input  logic [1:0]          probe_hit_way,

  // hazard of the waiting key command
  input  key_command_t        key_cmd,
  output logic                cmd_hold,

  // table clear sweep
  input  logic                clear_valid,
  input  logic [7:0]          clear_bucket,

  // context commands from flow_cmd
  input  logic                ctx_cmd_valid,
  input  context_command_t    ctx_cmd,
  output logic                ctx_cmd_done,
  output logic [63:0]         ctx_cmd_data,

  // frame descriptors, in order, to egress
  output logic                dsc_valid,
  output logic [127:0]        dsc,

  output logic [EVENTS-1:0]   events
);

endmodule
