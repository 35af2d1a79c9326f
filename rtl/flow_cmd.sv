module flow_cmd
  import palmas_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // cfg domain: synchronized reset and the core-bound transfer
  input  logic                cfg_rst_n,
  input  logic                core_req_valid,
  input  core_request_t       core_req,
  output logic                core_ack,
  output core_response_t      core_rsp,
  output logic                core_ready,

  // counter events of every unit
  input  logic [EVENTS-1:0]   events,

  output settings_t           settings,
  output logic                table_clear_busy,
  output logic                clear_valid,
  output logic [7:0]          clear_bucket,

  // key commands to flow_lookup
  output logic                key_cmd_valid,
  output key_command_t        key_cmd,
  input  logic                key_cmd_done,
  input  logic                key_cmd_rejected,
  input  logic [1:0]          key_cmd_reason,
  input  logic [127:0]        key_cmd_address,
  input  logic [63:0]         key_cmd_word,

  // context commands to ctx_engine
  output logic                ctx_cmd_valid,
  output context_command_t    ctx_cmd,
  input  logic                ctx_cmd_done,
  input  logic [63:0]         ctx_cmd_data
);

endmodule
