// Particle buffer, one 256 x 128 RAM with 104 bits in use
module ewu_particle_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [103:0] write_data,
  output logic [103:0] read_data
);

  logic [127:0] macro_read_data;

  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({24'd0, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

  assign read_data = macro_read_data[103:0];

  // upper 24 bits hold no field
  logic unused_bits;
  assign unused_bits = ^macro_read_data[127:104];

endmodule
