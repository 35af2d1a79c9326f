module rx_fcs
  import palmas_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beat_valid,
  input  beat_t                    beat,

  output logic                     fcs_valid,
  output logic [FRAME_ID_BITS-1:0] fcs_frame_id,
  output logic                     fcs_error
);

  // crc-32 of ieee 802.3, reflected, register initialised to all ones
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // each next-state bit as an xor mask over {state, beat data}, bytes taken in order and lsb first
  function automatic logic [31:0][287:0] beat_matrix();
    logic [31:0][287:0] state;
    logic [287:0] feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = 288'(1) << (256 + j);
    end
    for (int t = 0; t < 256; t++) begin
      feedback = state[0] ^ (288'(1) << t);
      for (int j = 0; j < 31; j++) begin
        state[j] = POLYNOMIAL[j] ? state[j + 1] ^ feedback : state[j + 1];
      end
      state[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return state;
  endfunction

  // the residue after k zero bytes
  function automatic logic [31:0][31:0] padded_residues();
    logic [31:0][31:0] table_value;
    logic [31:0] state;
    state = RESIDUE;
    for (int k = 0; k < 32; k++) begin
      table_value[k] = state;
      for (int t = 0; t < 8; t++) begin
        state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
      end
    end
    return table_value;
  endfunction

  localparam logic [31:0][287:0] MATRIX = beat_matrix();
  localparam logic [31:0][31:0] PADDED_RESIDUE = padded_residues();

  // stage 1: data term of the beat, bytes outside keep as zero
  logic [255:0]             data_masked;
  logic [31:0]              keep_end;
  logic [31:0]              data_term;
  logic [31:0]              residue_expected;
  logic                     stage_valid;
  logic                     stage_first;
  logic                     stage_last;
  logic [FRAME_ID_BITS-1:0] stage_frame_id;
  logic [31:0]              stage_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_masked[8*i +: 8] = beat.data[8*i +: 8] & {8{beat.keep[i]}};
    end
    for (int j = 0; j < 32; j++) begin
      data_term[j] = ^(data_masked & MATRIX[j][255:0]);
    end
  end

  // the last beat is checked as if padded with zero bytes to 32, against the residue moved on by that padding
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      keep_end[i] = beat.keep[i] && !beat.keep[i + 1];
    end
    keep_end[31] = beat.keep[31];
    residue_expected = '0;
    for (int i = 0; i < 32; i++) begin
      residue_expected = residue_expected | (keep_end[i] ? PADDED_RESIDUE[31 - i] : '0);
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
      stage_frame_id <= beat.frame_id;
      stage_term <= data_term ^ (beat.last ? residue_expected : '0);
    end
  end

  // stage 2: crc register, and the residue check on the last beat
  logic [31:0] crc;
  logic [31:0] state_in;
  logic [31:0] crc_next;

  always_comb begin
    state_in = stage_first ? '1 : crc;
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^(state_in & MATRIX[j][287:256]) ^ stage_term[j];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_last) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcs_valid <= 1'b0;
    end else begin
      fcs_valid <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_last) begin
      fcs_frame_id <= stage_frame_id;
      fcs_error <= |crc_next;
    end
  end

endmodule
