module flow_hash
  import palmas_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [319:0] hash_key,

  // the slot's request: the next request at the start, the queue head in
  // phase 0, when the hash keeps what phases 1 and 2 read
  input  logic         start,
  input  lookup_req_t  request,
  input  lookup_req_t  head,

  // at the start
  output logic   [7:0] bucket_established,
  output logic   [7:0] bucket_listening,

  // bits 31:8 of the established hash, in phase 2
  output logic  [23:0] hash_high
);

  // string bit p, counted from the first bit sent, adds key bits p to p + 31
  // into hash bits 31 down to 0; key bit 0 is hash_key[319]
  localparam int COLUMNS = 72;
  localparam int SPLIT = 56;

  typedef enum logic [1:0] {
    STEP_START,
    STEP_HEAD,
    STEP_HELD_HIGH,
    STEP_HELD_LOW
  } step_t;

  // hash bits 7:0 as 36 hankel blocks of 8x8; each block is split in halves and formed with three 4x4
  // products instead of four, and the halves are joined once the blocks are summed
  function automatic logic [7:0] low_byte(input logic [287:0] text, input logic [319:0] key);
    logic [294:0] weight;
    logic [290:0] pair;
    logic [3:0] shared;
    logic [3:0] first;
    logic [3:0] second;
    logic [7:0] result;
    for (int t = 0; t < 295; t++) begin
      weight[t] = key[295 - t];
    end
    for (int t = 0; t < 291; t++) begin
      pair[t] = weight[t] ^ weight[t + 4];
    end
    shared = '0;
    first = '0;
    second = '0;
    for (int q = 0; q < 36; q++) begin
      for (int a = 0; a < 4; a++) begin
        for (int c = 0; c < 4; c++) begin
          logic lead;
          logic trail;
          lead = text[287 - 8 * q - c];
          trail = text[283 - 8 * q - c];
          shared[a] ^= (lead ^ trail) & weight[8 * q + 4 + a + c];
          first[a] ^= lead & pair[8 * q + a + c];
          second[a] ^= trail & pair[8 * q + 4 + a + c];
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      result[7 - a] = shared[a] ^ first[a];
      result[3 - a] = shared[a] ^ second[a];
    end
    return result;
  endfunction

  // buckets, whole in the start cycle

  logic [287:0] established_text;
  logic [287:0] listening_text;

  assign established_text = {request.key.remote_addr, request.local_addr, request.key.remote_port,
                             request.key.local_port};
  assign listening_text = {246'h0, request.key.protocol, request.key.local_index, 16'h0, request.key.local_port};
  assign bucket_established = low_byte(established_text, hash_key);
  assign bucket_listening = low_byte(listening_text, hash_key);

  // bits 31:8, a quarter of the string a cycle
  // step      string bits                from
  // start     128 to 199                 local address 127:56
  // head      200 to 271                 local address 55:0, remote port
  // held high 0 to 71                    remote address 127:56
  // held low  72 to 127, 272 to 287      remote address 55:0, local port

  // the step rests at start between slots, where a slot can begin, so the selects
  // of the chunk and the windows never wait for the late start signal
  step_t step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_START;
    end else if (start || step != STEP_START) begin
      step <= step_t'(step + 2'd1);
    end
  end

  // the remote address and local port held for phases 1 and 2, near the arrays; the
  // compare key holds them too, but beside the key macros' read ports
  logic [127:0] held_address;
  logic [15:0] held_port;
  logic held_clk;

  palmas_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (step == STEP_HEAD),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= head.key.remote_addr;
    held_port <= head.key.local_port;
  end

  logic [COLUMNS-1:0] chunk;

  always_comb begin
    case (step)
      STEP_START: chunk = request.local_addr[127:56];
      STEP_HEAD: chunk = {head.local_addr[55:0], head.key.remote_port};
      STEP_HELD_HIGH: chunk = held_address[127:56];
      default: chunk = {held_address[55:0], held_port};
    endcase
  end

  // column j multiplies key bits base + j to base + j + 23; the last sixteen
  // columns of the held low step come from the local port, further on
  localparam int WINDOW = COLUMNS + 23;

  logic [WINDOW-1:0] window_low;
  logic [WINDOW-1:0] window_port;

  function automatic logic [WINDOW-1:0] window_at(input logic [319:0] key, input int base);
    logic [WINDOW-1:0] window;
    for (int t = 0; t < WINDOW; t++) begin
      window[t] = key[319 - base - t];
    end
    return window;
  endfunction

  always_comb begin
    case (step)
      STEP_START: window_low = window_at(hash_key, 128);
      STEP_HEAD: window_low = window_at(hash_key, 200);
      STEP_HELD_HIGH: window_low = window_at(hash_key, 0);
      default: window_low = window_at(hash_key, 72);
    endcase
    case (step)
      STEP_START: window_port = window_at(hash_key, 128);
      STEP_HEAD: window_port = window_at(hash_key, 200);
      STEP_HELD_HIGH: window_port = window_at(hash_key, 0);
      default: window_port = window_at(hash_key, 216);
    endcase
  end

  // 24 outputs by 72 columns as 27 hankel blocks of 8x8, each formed as the buckets are; the last two
  // column blocks read the port window
  logic [WINDOW-5:0] pair_low;
  logic [WINDOW-5:0] pair_port;
  logic [23:0] partial;

  always_comb begin
    for (int t = 0; t < WINDOW - 4; t++) begin
      pair_low[t] = window_low[t] ^ window_low[t + 4];
      pair_port[t] = window_port[t] ^ window_port[t + 4];
    end
  end

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [3:0] shared;
      logic [3:0] first;
      logic [3:0] second;
      shared = '0;
      first = '0;
      second = '0;
      for (int q = 0; q < 9; q++) begin
        for (int a = 0; a < 4; a++) begin
          for (int c = 0; c < 4; c++) begin
            logic lead;
            logic trail;
            int base;
            lead = chunk[COLUMNS - 1 - 8 * q - c];
            trail = chunk[COLUMNS - 5 - 8 * q - c];
            base = 8 * (q + g);
            if (8 * q < SPLIT) begin
              shared[a] ^= (lead ^ trail) & window_low[base + 4 + a + c];
              first[a] ^= lead & pair_low[base + a + c];
              second[a] ^= trail & pair_low[base + 4 + a + c];
            end else begin
              shared[a] ^= (lead ^ trail) & window_port[base + 4 + a + c];
              first[a] ^= lead & pair_port[base + a + c];
              second[a] ^= trail & pair_port[base + 4 + a + c];
            end
          end
        end
      end
      for (int a = 0; a < 4; a++) begin
        partial[23 - 8 * g - a] = shared[a] ^ first[a];
        partial[19 - 8 * g - a] = shared[a] ^ second[a];
      end
    end
  end

  // sum of the steps so far
  logic [23:0] sum;
  logic sum_clk;

  palmas_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start || step == STEP_HEAD || step == STEP_HELD_HIGH),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (start ? 24'h0 : sum) ^ partial;
  end

  assign hash_high = sum ^ partial;

endmodule
