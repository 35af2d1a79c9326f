module flow_lookup
  import palmas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // requests from flow_hash
  input  logic                     req_valid,
  input  lookup_req_t              req,
  output logic                     queue_almost_full,

  // fragment dispositions from reasm
  input  logic                     frag_valid,
  input  logic [FRAME_ID_BITS-1:0] frag_frame_id,
  input  logic [1:0]               frag_disposition,

  // results, one a request in order
  output logic                     res_valid,
  output lookup_res_t              res,

  // context reads and established hits, to ctx_engine
  output logic                     ctx_read_valid,
  output logic [7:0]               ctx_read_bucket,
  output logic                     probe_hit_valid,
  output logic [7:0]               probe_hit_bucket,
  output logic [1:0]               probe_hit_way,
  input  logic                     cmd_hold,

  // table clear sweep
  input  logic                     clear_valid,
  input  logic [7:0]               clear_bucket,

  // key commands from flow_cmd
  input  logic                     key_cmd_valid,
  input  key_command_t             key_cmd,
  output logic                     key_cmd_done,
  output logic                     key_cmd_rejected,
  output logic [1:0]               key_cmd_reason,
  output logic [127:0]             key_cmd_address,
  output logic [63:0]              key_cmd_word,

  output logic [EVENTS-1:0]        events
);

endmodule
