module cfg_regs
  import palmas_pkg::*;
(
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           core_ready,
  input  logic           core_rst_n,
  input  logic           core_busy,

  // AXI4-Lite slave
  input  logic [11:0]    axil_awaddr,
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  output logic [1:0]     axil_bresp,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  input  logic [11:0]    axil_araddr,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,
  output logic           axil_rvalid,
  input  logic           axil_rready,

  // core-bound transfers, to flow_cmd
  output logic           core_req_valid,
  output core_request_t  core_req,
  input  logic           core_ack,
  input  core_response_t core_rsp
);

  localparam logic [31:0] ID_VALUE = 32'h544F_4531;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd255, 8'd4, 8'(REASM_CONTEXTS)};
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_READ,
    BUS_CORE,
    BUS_WRITE_RESPONSE,
    BUS_READ_RESPONSE
  } bus_state_t;

  bus_state_t state;
  bus_state_t state_next;
  logic aw_pending;
  logic w_pending;
  logic ar_pending;
  logic aw_pending_next;
  logic w_pending_next;
  logic ar_pending_next;
  logic aw_ready;
  logic w_ready;
  logic ar_ready;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic idle_next;
  logic aw_local;
  logic ar_local;
  logic aw_local_seen;
  logic w_local_seen;
  logic ar_local_seen;
  logic aw_pending_local;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic [9:0] address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic writing;

  logic [31:0] command;
  logic [3:0] command_result;
  logic [31:0] data [10];
  logic [31:0] result [8];

  // transfer acceptance
  // ready is registered and high while the slave is free, so a transfer is
  // taken in the first cycle it is offered; while the core is not ready,
  // ready rises only after an address of a cfg register has been seen.
  // core_ready falls only as the core enters reset, too late for a ready
  // registered before then, so the core reset as the slave samples it also
  // holds ready low unless a cfg register's address was seen at the last edge

  assign axil_awready = aw_ready && cfg_rst_n && (core_rst_n || aw_local_seen);
  assign axil_wready = w_ready && cfg_rst_n && (core_rst_n || w_local_seen);
  assign axil_arready = ar_ready && cfg_rst_n && (core_rst_n || ar_local_seen);
  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign ar_take = axil_arvalid && axil_arready;
  assign aw_local = axil_awvalid && axil_awaddr[11:8] == 4'd0 && axil_awaddr[7:2] != 6'h04;
  assign ar_local = axil_arvalid && axil_araddr[11:8] == 4'd0;

  // an address taken ahead of its data, and a cfg register's
  assign aw_pending_local = aw_pending_next && (aw_take ? aw_local
                                                        : write_address[9:6] == 4'd0 && write_address[5:0] != 6'h04);

  always_comb begin
    state_next = state;
    aw_pending_next = aw_pending || aw_take;
    w_pending_next = w_pending || w_take;
    ar_pending_next = ar_pending || ar_take;
    case (state)
      BUS_IDLE: begin
        if (aw_pending && w_pending) begin
          state_next = BUS_WRITE;
          aw_pending_next = 1'b0;
          w_pending_next = 1'b0;
        end else if (ar_pending) begin
          state_next = BUS_READ;
          ar_pending_next = 1'b0;
        end
      end
      BUS_WRITE: begin
        state_next = (address == 10'h04) ? BUS_CORE : BUS_WRITE_RESPONSE;
      end
      BUS_READ: begin
        state_next = (address[9:4] == 6'h04) ? BUS_CORE : BUS_READ_RESPONSE;
      end
      BUS_CORE: begin
        if ((core_req_valid && core_ack) || !core_ready) begin
          state_next = writing ? BUS_WRITE_RESPONSE : BUS_READ_RESPONSE;
        end
      end
      BUS_WRITE_RESPONSE: begin
        if (axil_bready) begin
          state_next = BUS_IDLE;
        end
      end
      default: begin
        if (axil_rready) begin
          state_next = BUS_IDLE;
        end
      end
    endcase
  end

  // a whole write goes before a read, and a read before half a write
  assign idle_next = state_next == BUS_IDLE && !ar_pending_next
                  && !(aw_pending_next && w_pending_next);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= BUS_IDLE;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      ar_pending <= 1'b0;
      aw_ready <= core_ready;
      w_ready <= core_ready;
      ar_ready <= core_ready;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      core_req_valid <= 1'b0;
    end else begin
      state <= state_next;
      aw_pending <= aw_pending_next;
      w_pending <= w_pending_next;
      ar_pending <= ar_pending_next;
      aw_ready <= idle_next && !aw_pending_next && (core_ready || aw_local);
      w_ready <= idle_next && !w_pending_next && (core_ready || aw_local || aw_pending_local);
      ar_ready <= idle_next && (core_ready || ar_local);
      axil_bvalid <= state_next == BUS_WRITE_RESPONSE;
      axil_rvalid <= state_next == BUS_READ_RESPONSE;

      // the request rises once the previous acknowledge has fallen
      if (state == BUS_CORE && !core_req_valid && !core_ack && core_ready) begin
        core_req_valid <= 1'b1;
      end else if (state_next != BUS_CORE) begin
        core_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    aw_local_seen <= aw_local;
    w_local_seen <= aw_local || aw_pending_local;
    ar_local_seen <= ar_local;
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_address <= axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (ar_take) begin
      read_address <= axil_araddr[11:2];
    end
    if (state == BUS_IDLE) begin
      writing <= aw_pending && w_pending;
    end
  end

  assign address = writing ? write_address : read_address;

  // registers and responses

  logic write_mapped;
  logic [31:0] read_value;
  logic read_mapped;

  assign write_mapped = (address < 10'h06 && address != 10'h03)
                     || (address >= 10'h08 && address < 10'h12)
                     || (address >= 10'h18 && address < 10'h20)
                     || (address >= 10'h40 && address < 10'h50);

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (address >= 10'h08 && address < 10'h12) begin
      for (int i = 0; i < 10; i++) begin
        if (address[4:0] == 5'(8 + i)) begin
          read_value = data[i];
        end
      end
    end else if (address >= 10'h18 && address < 10'h20) begin
      read_value = result[address[2:0]];
    end else begin
      case (address)
        10'h00: read_value = ID_VALUE;
        10'h01: read_value = PARAMS_VALUE;
        10'h02: read_value = {30'd0, core_req_valid || core_ack || core_busy, core_ready};
        10'h04: read_value = command;
        10'h05: read_value = {28'd0, command_result};
        default: read_mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      command <= '0;
      command_result <= '0;
      axil_bresp <= OKAY;
      axil_rresp <= OKAY;
      axil_rdata <= '0;
      for (int i = 0; i < 10; i++) begin
        data[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        result[i] <= '0;
      end
    end else begin
      case (state)
        BUS_WRITE: begin
          axil_bresp <= write_mapped ? OKAY : SLVERR;
          if (address == 10'h04) begin
            command <= write_data;
            command_result <= '0;
          end
          if (address >= 10'h08 && address < 10'h12) begin
            for (int b = 0; b < 4; b++) begin
              if (write_strobe[b]) begin
                data[4'(address - 10'h08)][8 * b +: 8] <= write_data[8 * b +: 8];
              end
            end
          end
        end
        BUS_READ: begin
          axil_rdata <= read_value;
          axil_rresp <= read_mapped ? OKAY : SLVERR;
        end
        BUS_CORE: begin
          if (core_req_valid && core_ack) begin
            axil_bresp <= OKAY;
            axil_rresp <= OKAY;
            axil_rdata <= core_rsp.read_data;
            if (core_req.command) begin
              command_result <= {core_rsp.reason, core_rsp.rejected, 1'b1};
              if (core_req.opcode == CMD_READ) begin
                for (int i = 0; i < 8; i++) begin
                  result[i] <= core_rsp.result[32 * i +: 32];
                end
              end
            end
          end else if (!core_ready) begin
            // the core reset caught this transfer
            axil_bresp <= SLVERR;
            axil_rresp <= SLVERR;
            axil_rdata <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // core-bound request: held with its data until the response
  assign core_req.command = writing;
  assign core_req.counter = address[3:0];
  assign core_req.opcode = command[3:0];
  assign core_req.way = command[5:4];
  assign core_req.bucket = command[15:8];
  for (genvar i = 0; i < 10; i++) begin : g_data
    assign core_req.data[32 * i +: 32] = data[i];
  end

endmodule
