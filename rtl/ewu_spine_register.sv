// One copy of the middle spine register, for four tiles
module ewu_spine_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_rst_n,
  input  logic         in_mode,
  input  logic         in_op_valid,
  input  logic [3:0]   in_op_slot,
  input  logic [17:0]  in_vector,
  input  logic [103:0] in_data,
  input  logic         in_data_update,
  input  logic [3:0]   in_load_valid,
  input  logic [3:0]   in_load_slot,
  input  logic         in_clear,
  input  logic [3:0]   in_read_valid,
  input  logic [3:0]   in_read_slot,

  output logic         bc_rst_n,
  output logic         bc_mode,
  output logic         bc_op_valid,
  output logic [3:0]   bc_op_slot,
  output logic [17:0]  bc_vector,
  output logic [103:0] bc_data,
  output logic [3:0]   bc_load_valid,
  output logic [3:0]   bc_load_slot,
  output logic         bc_clear,
  output logic [3:0]   bc_read_valid,
  output logic [3:0]   bc_read_slot
);

  logic incoming;
  logic holding;
  logic reset_change;
  logic control_enable;
  logic control_clk;

  assign incoming     = in_op_valid || (|in_load_valid) || in_clear || (|in_read_valid);
  assign holding      = bc_op_valid || (|bc_load_valid) || bc_clear || (|bc_read_valid);
  assign reset_change = (in_rst_n != bc_rst_n);

  // Control bits are clocked while anything arrives or is held, in reset, and
  // when the tiles' reset changes, so that copy follows every edge of a short
  // pulse. Each copy has its own gates, so synthesis keeps the two copies apart.
  assign control_enable = incoming || holding || reset_change || !rst_n;

  ewu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // The tiles' reset has no reset of its own, since it follows rst_n.
  always_ff @(posedge control_clk) begin
    bc_rst_n <= in_rst_n;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      bc_mode       <= 1'b0;
      bc_op_valid   <= 1'b0;
      bc_op_slot    <= '0;
      bc_vector     <= '0;
      bc_load_valid <= '0;
      bc_load_slot  <= '0;
      bc_clear      <= 1'b0;
      bc_read_valid <= '0;
      bc_read_slot  <= '0;
    end else begin
      bc_mode       <= in_mode;
      bc_op_valid   <= in_op_valid;
      bc_op_slot    <= in_op_slot;
      bc_vector     <= in_vector;
      bc_load_valid <= in_load_valid;
      bc_load_slot  <= in_load_slot;
      bc_clear      <= in_clear;
      bc_read_valid <= in_read_valid;
      bc_read_slot  <= in_read_slot;
    end
  end

  ewu_gated_register #(.WIDTH(104)) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_data_update),
    .d       (in_data),
    .q       (bc_data)
  );

endmodule
