// Prinia-EWU tile
//
// The tile holds SLOTS home records with their force accumulators and evaluates one pair or one
// wave term a cycle on the slot named in the broadcast. Every broadcast input is registered
// first. A pair's force contribution reaches its accumulator, and a wave term the term outputs,
// 15 cycles after the port, and a slot read returns its force record two cycles after the port.
module ewu_tile #(
  parameter int SLOTS = ewu_pkg::SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         bc_mode,
  input  logic         bc_op_valid,
  input  logic [3:0]   bc_op_slot,
  input  logic [17:0]  bc_vector,
  input  logic [103:0] bc_data,
  input  logic         bc_load_valid,
  input  logic [3:0]   bc_load_slot,
  input  logic         bc_clear,
  input  logic         bc_read_valid,
  input  logic [3:0]   bc_read_slot,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [21:0]  cfg_data,

  output logic         term_valid,
  output logic [31:0]  term_re,
  output logic [31:0]  term_im,
  output logic         force_valid,
  output logic [111:0] force_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Broadcast input register
  logic         bc_mode_q;
  logic         bc_op_valid_q;
  logic [3:0]   bc_op_slot_q;
  logic [17:0]  bc_vector_q;
  logic [103:0] bc_data_q;
  logic         bc_load_valid_q;
  logic [3:0]   bc_load_slot_q;
  logic         bc_clear_q;
  logic         bc_read_valid_q;
  logic [3:0]   bc_read_slot_q;
  logic         cfg_we_q;
  logic [5:0]   cfg_addr_q;
  logic [21:0]  cfg_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_mode_q <= 1'b0;
      bc_op_valid_q <= 1'b0;
      bc_load_valid_q <= 1'b0;
      bc_clear_q <= 1'b0;
      bc_read_valid_q <= 1'b0;
      cfg_we_q <= 1'b0;
    end else begin
      bc_mode_q <= bc_mode;
      bc_op_valid_q <= bc_op_valid;
      bc_load_valid_q <= bc_load_valid;
      bc_clear_q <= bc_clear;
      bc_read_valid_q <= bc_read_valid;
      cfg_we_q <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    bc_op_slot_q <= bc_op_slot;
    bc_vector_q <= bc_vector;
    bc_data_q <= bc_data;
    bc_load_slot_q <= bc_load_slot;
    bc_read_slot_q <= bc_read_slot;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Slot store
  logic [87:0]          home_record;
  logic                 home_valid;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 accumulate_valid;
  logic [SLOT_BITS-1:0] accumulate_slot;
  logic signed [30:0]   contribution_x;
  logic signed [30:0]   contribution_y;
  logic signed [30:0]   contribution_z;
  logic [111:0]         read_record;

  ewu_tile_slots #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_slots (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .load_valid           (bc_load_valid_q),
    .load_slot            (bc_load_slot_q),
    .load_record          (bc_data_q),
    .clear                (bc_clear_q),
    .operation_slot       (bc_op_slot_q),
    .operation_record     (home_record),
    .operation_home_valid (home_valid),
    .fetch_slot           (fetch_slot),
    .accumulate_valid     (accumulate_valid),
    .accumulate_slot      (accumulate_slot),
    .contribution_x       (contribution_x),
    .contribution_y       (contribution_y),
    .contribution_z       (contribution_z),
    .read_slot            (bc_read_slot_q),
    .read_record          (read_record)
  );

  // Coefficient table and cutoff
  logic [3:0]         kernel_segment;
  logic signed [17:0] kernel_c0;
  logic signed [17:0] kernel_c1;
  logic signed [17:0] kernel_c2;
  logic [21:0]        cutoff;

  ewu_tile_coefficients u_coefficients (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (cfg_we_q),
    .write_address (cfg_addr_q),
    .write_data    (cfg_data_q),
    .segment       (kernel_segment),
    .c0            (kernel_c0),
    .c1            (kernel_c1),
    .c2            (kernel_c2),
    .cutoff        (cutoff)
  );

  // Pair and wave pipeline
  ewu_tile_pipeline #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_pipeline (
    .clk              (clk),
    .rst_n            (rst_n),
    .operation_valid  (bc_op_valid_q),
    .operation_wave   (bc_mode_q),
    .operation_slot   (bc_op_slot_q[SLOT_BITS-1:0]),
    .operation_vector (bc_vector_q),
    .neighbour_record (bc_data_q[87:0]),
    .home_record      (home_record),
    .home_valid       (home_valid),
    .cutoff           (cutoff),
    .kernel_segment   (kernel_segment),
    .kernel_c0        (kernel_c0),
    .kernel_c1        (kernel_c1),
    .kernel_c2        (kernel_c2),
    .fetch_slot       (fetch_slot),
    .accumulate_valid (accumulate_valid),
    .accumulate_slot  (accumulate_slot),
    .contribution_x   (contribution_x),
    .contribution_y   (contribution_y),
    .contribution_z   (contribution_z),
    .term_valid       (term_valid),
    .term_re          (term_re),
    .term_im          (term_im)
  );

  // Force read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_data <= '0;
    end else begin
      force_valid <= bc_read_valid_q;
      if (bc_read_valid_q) begin
        force_data <= read_record;
      end
    end
  end

endmodule
