// clk half of the register crossing.
// A request from the AHB slave is captured, decoded by the register file in the next
// cycle and carried out in the one after, and answered with an acknowledge that stays
// up until the request falls. After a clk reset nothing is run until the hclk side has
// acknowledged our reset flag and its request has been seen low, and an hclk reset is
// acknowledged only while idle.
module ewu_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // transfer from the hclk domain
  input  logic        request,
  input  logic        request_toggle,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic        request_malformed,
  input  logic [21:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // reset flags
  input  logic        ahb_reset_flag,
  output logic        ahb_reset_ack,
  output logic        core_reset_pending,
  output logic        core_reset_flag,
  output logic        core_reset_toggle,
  input  logic        core_reset_ack,

  // register file
  output logic        access,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic        access_malformed,
  output logic [21:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    EXECUTE,
    ANSWER
  } state_t;

  // After our reset the hclk side can still raise a late acknowledge of the flag we
  // had up before it, for about 8 ns. A new flag therefore waits until the
  // acknowledge has been low for 15 cycles (14 ns).
  localparam logic [3:0] QUIET_CYCLES = 4'd15;

  state_t state;

  logic request_sync;
  logic request_toggle_sync;
  logic ahb_reset_flag_sync;
  logic core_reset_ack_sync;

  logic [3:0] core_quiet_count;
  logic       running;
  logic       take;

  // synchronizers
  ewu_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  ewu_sync u_sync_request_toggle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_toggle_sync)
  );

  ewu_sync u_sync_ahb_reset_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_reset_flag),
    .q     (ahb_reset_flag_sync)
  );

  ewu_sync u_sync_core_reset_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_ack),
    .q     (core_reset_ack_sync)
  );

  // own reset flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_pending <= 1'b1;
      core_reset_flag    <= 1'b0;
      core_quiet_count   <= '0;
    end else begin
      if (core_reset_ack_sync) begin
        core_quiet_count <= '0;
      end else if (core_quiet_count != QUIET_CYCLES) begin
        core_quiet_count <= core_quiet_count + 4'd1;
      end

      if (core_reset_flag && core_reset_ack_sync) begin
        core_reset_flag    <= 1'b0;
        core_reset_pending <= 1'b0;
      end else if (core_reset_pending && core_quiet_count == QUIET_CYCLES) begin
        core_reset_flag <= 1'b1;
      end
    end
  end

  // The first reset cycle keeps the request toggle last seen before it, so that the
  // hclk side can tell a transfer we may have run from one that started later. It
  // is held while the pending notice is up, which the hclk side qualifies it with.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && running && !core_reset_pending) begin
      core_reset_toggle <= request_toggle_sync;
    end
  end

  // hclk reset acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_reset_ack <= 1'b0;
    end else if (ahb_reset_flag_sync && state == IDLE) begin
      ahb_reset_ack <= 1'b1;
    end else if (!ahb_reset_flag_sync) begin
      ahb_reset_ack <= 1'b0;
    end
  end

  // handshake
  assign take = (state == IDLE) && request_sync && !core_reset_ack_sync && !ahb_reset_flag_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!core_reset_pending && !request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state       <= ANSWER;
          acknowledge <= 1'b1;
        end
        // answer, held until the request falls
        default: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign access = (state == EXECUTE);

  // captured request
  ewu_gated_register #(.WIDTH(34)) u_access (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({request_address, request_write, request_malformed, request_wdata}),
    .q       ({access_address, access_write, access_malformed, access_wdata})
  );

  // held response
  ewu_gated_register #(.WIDTH(33)) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access),
    .d       ({access_rdata, access_error}),
    .q       ({response_rdata, response_error})
  );

endmodule
