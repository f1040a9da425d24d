module las_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rdata_valid,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic [31:0] req_rdata,

  input  logic        bist_select_core,
  input  logic        core_up
);

  localparam logic [7:0] COMMAND_ADDRESS = 8'h04;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_FINISH
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED,
    CORE_STALE
  } core_state_t;

  // reg side
  reg_state_t  reg_state;
  logic        request_level;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [2:0]  quiet_count;
  logic        reg_ready_base;
  logic        rdata_valid;
  logic        reg_accept;
  logic        refuse_command;

  // synchronized levels
  logic reg_acknowledge;
  logic reg_core_busy;
  logic reg_core_up;
  logic reg_bist_select;
  logic core_request;

  // core side
  core_state_t core_state;
  logic        request_held;
  logic        acknowledge_level;
  logic        core_busy;
  logic [31:0] response_data;

  // crossings
  las_sync #(.WIDTH(2)) u_reply_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .data_in({acknowledge_level, core_busy}),
    .data_out({reg_acknowledge, reg_core_busy})
  );

  las_sync #(.WIDTH(2)) u_status_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .data_in({core_up, bist_select_core}),
    .data_out({reg_core_up, reg_bist_select})
  );

  // the request synchronizer keeps its state through a core reset, so that the core
  // sees a request that is still raised after the reset and answers it unexecuted
  las_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request_level),
    .data_out(core_request)
  );

  // reg side handshake
  assign refuse_command = reg_bist_select && reg_write && reg_addr == COMMAND_ADDRESS;
  // the reset flop masks ready and the response, which hold scan fill after
  // shift mode until the reset acts
  assign reg_ready = reg_ready_base && reg_rst_n && !(reg_valid && refuse_command);
  assign reg_rdata_valid = rdata_valid && reg_rst_n;
  assign reg_accept = reg_valid && reg_ready;

  // after a reset the core may still be answering a dropped request, so the port
  // waits for a few quiet cycles and then for the core to report idle
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd4) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      request_level <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      rdata_valid <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (reg_accept) begin
            request_level <= 1'b1;
            reg_state <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (reg_acknowledge) begin
            request_level <= 1'b0;
            rdata_valid <= !hold_write;
            reg_state <= REG_FINISH;
          end
        end
        default: begin
          if (!reg_acknowledge)
            reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_WAIT && reg_acknowledge)
      reg_rdata <= response_data;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ready_base <= 1'b0;
    end else begin
      reg_ready_base <= reg_state == REG_IDLE
                     && !reg_accept
                     && quiet_count == 3'd4
                     && reg_core_up
                     && !reg_core_busy
                     && !reg_acknowledge;
    end
  end

  // A request that was raised before a core reset and is still raised after it may
  // have been executed, so it is answered without executing it. One raised while the
  // core was in reset (the reg side sees the reset late) is executed normally.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_held <= request_held && core_request;
    else
      request_held <= core_request;
  end

  // core side handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_STALE;
      acknowledge_level <= 1'b0;
      core_busy <= 1'b1;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_request) begin
            req_valid <= 1'b1;
            core_busy <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (req_done) begin
            acknowledge_level <= 1'b1;
            core_state <= CORE_ACKED;
          end
        end
        CORE_ACKED: begin
          if (!core_request) begin
            acknowledge_level <= 1'b0;
            core_busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (core_request && request_held) begin
            acknowledge_level <= 1'b1;
            core_state <= CORE_ACKED;
          end else begin
            core_busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // request fields are stable while the request level is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && core_request) begin
      req_write <= hold_write;
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_data <= '0;
    else if (core_state == CORE_BUSY && req_done)
      response_data <= req_rdata;
  end

endmodule
