module pvc_apb (
  input  logic        pclk,
  input  logic        pgclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error,

  output logic        pclk_busy,
  output logic        clk_busy
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST
  } state_t;

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  state_t      state;
  logic        request;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        setup;
  logic        done_q;
  logic        ack_seen;
  logic        core_reset_seen;

  logic        reset_status;
  logic        request_seen;
  logic        armed;
  logic        acknowledge;
  logic        serve;
  logic [31:0] response_data;
  logic        response_error;

  // apb input sampling, ungated
  always_ff @(posedge pclk) begin
    if (prst) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= apb_pwrite;
    addr_q <= apb_paddr[11:2];
    wdata_q <= apb_pwdata;
  end

  // crossings into pclk
  pvc_sync u_ack_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (ack_seen)
  );

  pvc_sync u_reset_sync (
    .clk(pclk),
    .d  (reset_status),
    .q  (core_reset_seen)
  );

  // an access starts from its setup phase, or from its access phase when the
  // setup phase fell inside the reset; the access phase of a transfer that has
  // just completed is still seen for one cycle behind the input registers
  assign setup = sel_q && (!enable_q || !(ready_q || done_q));

  always_ff @(posedge pclk) begin
    done_q <= ready_q;
  end

  // request side
  always_ff @(posedge pgclk) begin
    if (prst) begin
      state <= IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;

      case (state)
        IDLE: begin
          if (setup) begin
            if (core_reset_seen) begin
              ready_q <= 1'b1;
              error_q <= 1'b1;
            end else if (ack_seen) begin
              state <= WAIT_ACK_LOW;
            end else begin
              request <= 1'b1;
              state <= REQUEST;
            end
          end
        end

        WAIT_ACK_LOW: begin
          if (core_reset_seen) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state <= IDLE;
          end else if (!ack_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_reset_seen) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state <= IDLE;
          end else if (ack_seen) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= response_error;
            rdata_q <= (response_error || hold_write) ? 32'd0 : response_data;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held for the clk side, which reads them only after it sees the request
  always_ff @(posedge pgclk) begin
    if (state == IDLE && setup) begin
      hold_write <= write_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

  assign apb_pready = ready_q && !prst;
  assign apb_pslverr = error_q;
  assign apb_prdata = rdata_q;
  assign pclk_busy = sel_q || state != IDLE || ready_q;

  // crossings into clk
  always_ff @(posedge clk) begin
    reset_status <= rst;
  end

  pvc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // serve only after the request was seen low since the last core reset, so
  // that a reset inside the handshake cannot repeat an access
  assign serve = request_seen && armed && !acknowledge && !access_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      if (!request_seen)
        armed <= 1'b1;

      access_valid <= serve;

      if (access_valid)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (serve) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (access_valid) begin
      response_data <= access_rdata;
      response_error <= access_error;
    end
  end

  assign clk_busy = access_valid || !armed || (request_seen != acknowledge);

endmodule
