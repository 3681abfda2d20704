// Kernel coefficient table and cutoff, written over the configuration port
module ewu_tile_coefficients (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write_enable,
  input  logic [5:0]         write_address,
  input  logic [21:0]        write_data,

  input  logic [3:0]         segment,
  output logic signed [17:0] c0,
  output logic signed [17:0] c1,
  output logic signed [17:0] c2,
  output logic [21:0]        cutoff
);

  localparam logic [5:0] CUTOFF_ADDRESS = 6'd63;

  logic [17:0] table_row [16][3];
  logic        table_clock;

  // Reset must reach the table through its gate
  ewu_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (!rst_n || write_enable),
    .scan_en   (scan_en),
    .gated_clk (table_clock)
  );

  // Reset writes zero into every word through the write path, so each bit needs only its enable
  logic [21:0] word_data;
  logic [47:0] word_select;
  logic        cutoff_select;

  assign word_data = rst_n ? write_data : '0;
  assign cutoff_select = !rst_n || write_address == CUTOFF_ADDRESS;

  for (genvar s = 0; s < 16; s++) begin : g_segment
    for (genvar c = 0; c < 3; c++) begin : g_coefficient
      assign word_select[3 * s + c] = !rst_n || write_address == 6'(4 * s + c);

      always_ff @(posedge table_clock) begin
        if (word_select[3 * s + c]) begin
          table_row[s][c] <= word_data[17:0];
        end
      end
    end
  end

  always_ff @(posedge table_clock) begin
    if (cutoff_select) begin
      cutoff <= word_data;
    end
  end

  // Lookup
  assign c0 = table_row[segment][0];
  assign c1 = table_row[segment][1];
  assign c2 = table_row[segment][2];

endmodule
