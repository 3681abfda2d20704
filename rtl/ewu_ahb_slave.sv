// AHB-Lite slave and the hclk half of the register crossing.
// Every NONSEQ or SEQ transfer is held here and handed to the clk domain by a
// four-phase request and acknowledge, with wait states until the response is back.
// Each domain announces its own reset to the other with a flag that stays up until
// it is acknowledged, and the clk side also shows at once that it has been reset.
// A transfer caught by a clk reset ends with ERROR if the clk side had already seen
// it, and is otherwise sent again once that side is back.
module ewu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [21:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // transfer to the clk domain
  output logic        request,
  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic        request_malformed,
  output logic [21:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  // reset flags
  output logic        ahb_reset_flag,
  input  logic        ahb_reset_ack,
  input  logic        core_reset_pending,
  input  logic        core_reset_flag,
  input  logic        core_reset_toggle,
  output logic        core_reset_ack
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    SENT,
    ANSWERED,
    SETTLED,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // After our reset the clk side can still raise a late acknowledge of the flag we
  // had up before it, for about 10 ns. A new flag therefore waits until the
  // acknowledge has been low for 7 cycles (17.5 ns).
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  state_t state;
  state_t state_next;

  logic acknowledge_sync;
  logic ahb_reset_ack_sync;
  logic core_reset_pending_sync;
  logic core_reset_flag_sync;

  logic       ahb_reset_pending;
  logic [2:0] ahb_quiet_count;
  logic       own_reset_open;

  logic core_reset_event;
  logic core_reset_noted;
  logic core_reset_decided;
  logic core_reset_seen_toggle;
  logic caught_by_core_reset;

  logic address_open;
  logic accept;
  logic link_ready;
  logic send;
  logic complete;
  logic respond_update;
  logic response_error_held;

  logic       unused_htrans_low;

  logic [9:0] phase_address;
  logic       phase_write;
  logic       phase_malformed;

  // synchronizers
  ewu_sync u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  ewu_sync u_sync_ahb_reset_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ahb_reset_ack),
    .q     (ahb_reset_ack_sync)
  );

  ewu_sync u_sync_core_reset_pending (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_pending),
    .q     (core_reset_pending_sync)
  );

  ewu_sync u_sync_core_reset_flag (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_flag),
    .q     (core_reset_flag_sync)
  );

  // own reset flag
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_pending <= 1'b1;
      ahb_reset_flag    <= 1'b0;
      ahb_quiet_count   <= '0;
    end else begin
      if (ahb_reset_ack_sync) begin
        ahb_quiet_count <= '0;
      end else if (ahb_quiet_count != QUIET_CYCLES) begin
        ahb_quiet_count <= ahb_quiet_count + 3'd1;
      end

      if (ahb_reset_flag && ahb_reset_ack_sync) begin
        ahb_reset_flag    <= 1'b0;
        ahb_reset_pending <= 1'b0;
      end else if (ahb_reset_pending && ahb_quiet_count == QUIET_CYCLES) begin
        ahb_reset_flag <= 1'b1;
      end
    end
  end

  assign own_reset_open = ahb_reset_pending || ahb_reset_ack_sync;

  // Clk reset. We decide on the transfer in hand as soon as the pending notice is
  // seen, and acknowledge the flag, which comes later, only after that.
  assign core_reset_event = core_reset_pending_sync && !core_reset_noted && !core_reset_decided;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_noted       <= 1'b0;
      core_reset_decided     <= 1'b0;
      core_reset_ack         <= 1'b0;
      core_reset_seen_toggle <= 1'b0;
    end else begin
      core_reset_noted <= core_reset_event;

      if (core_reset_event) begin
        core_reset_seen_toggle <= core_reset_toggle;
      end

      if (core_reset_noted) begin
        core_reset_decided <= 1'b1;
      end else if (!core_reset_pending_sync) begin
        core_reset_decided <= 1'b0;
      end

      if (core_reset_flag_sync && core_reset_decided) begin
        core_reset_ack <= 1'b1;
      end else if (!core_reset_flag_sync) begin
        core_reset_ack <= 1'b0;
      end
    end
  end

  // The clk side had seen the address phase of the transfer in hand before its reset,
  // so it may have run it. While our own reset is still being announced the transfer
  // cannot have been sent, and the seen toggle may be left over from power-up.
  assign caught_by_core_reset = !own_reset_open && (core_reset_seen_toggle == request_toggle);

  // transfer control. BUSY and IDLE both get a zero-wait OKAY.
  assign unused_htrans_low = htrans[0];

  assign address_open = (state == IDLE) || (state == DONE) || (state == ERROR_LAST);
  assign accept       = address_open && hsel && hready && htrans[1];

  assign link_ready = !own_reset_open
                   && !core_reset_pending_sync
                   && !core_reset_noted
                   && !core_reset_ack
                   && !acknowledge_sync;

  assign send     = (state == PENDING) && link_ready;
  assign complete = (state == SENT) && acknowledge_sync && !core_reset_pending_sync && !core_reset_noted;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      DONE,
      ERROR_LAST: begin
        if (accept) begin
          state_next = PENDING;
        end else begin
          state_next = IDLE;
        end
      end
      PENDING,
      SENT: begin
        if (core_reset_noted) begin
          if (caught_by_core_reset) begin
            state_next = ERROR_FIRST;
          end else begin
            state_next = PENDING;
          end
        end else if (send) begin
          state_next = SENT;
        end else if (complete) begin
          state_next = ANSWERED;
        end
      end
      // A clk reset that came before the answer takes two cycles to be seen here,
      // so an OKAY is held back until then and turned into ERROR if one shows up.
      ANSWERED: begin
        if (core_reset_noted || response_error_held) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = SETTLED;
        end
      end
      SETTLED: begin
        if (core_reset_noted) begin
          state_next = ERROR_FIRST;
        end else if (!core_reset_pending_sync) begin
          state_next = DONE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state          <= IDLE;
      hreadyout      <= 1'b1;
      hresp          <= 1'b0;
      request        <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == IDLE) || (state_next == DONE) || (state_next == ERROR_LAST);
      hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);

      if (send) begin
        request <= 1'b1;
      end else if (complete || core_reset_noted) begin
        request <= 1'b0;
      end

      if (accept) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // address phase
  ewu_gated_register #(.WIDTH(12)) u_phase (
    .clk     (hclk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       ({haddr[11:2], hwrite, (hsize != 3'd2) || (haddr[1:0] != 2'd0)}),
    .q       ({phase_address, phase_write, phase_malformed})
  );

  // Held request. It changes only when a request is sent, which needs the
  // acknowledge low and both reset handshakes finished, so the clk side is idle.
  ewu_gated_register #(.WIDTH(34)) u_request (
    .clk     (hclk),
    .scan_en (scan_en),
    .enable  (send),
    .d       ({phase_address, phase_write, phase_malformed, hwdata}),
    .q       ({request_address, request_write, request_malformed, request_wdata})
  );

  // response
  assign respond_update = complete || !hresetn;

  ewu_gated_register #(.WIDTH(33)) u_response (
    .clk     (hclk),
    .scan_en (scan_en),
    .enable  (respond_update),
    .d       ({response_rdata, response_error} & {33{hresetn}}),
    .q       ({hrdata, response_error_held})
  );

endmodule
