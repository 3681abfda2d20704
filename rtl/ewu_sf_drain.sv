// Structure-factor drain: reads the N sums in vector order and sends them
module ewu_sf_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_done,
  input  logic [8:0]   vector_last,

  output logic         read_valid,
  output logic [8:0]   read_vector,
  input  logic         data_valid,
  input  logic [127:0] data,

  output logic         sf_valid,
  input  logic         sf_ready,
  output logic [127:0] sf_data,
  output logic         job_done
);

  logic       reading;
  logic       can_issue;
  logic [8:0] sent;
  logic       taken;

  assign read_valid = reading && can_issue;

  // reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_vector <= '0;
    end else if (pass_done) begin
      reading     <= 1'b1;
      read_vector <= '0;
    end else if (read_valid) begin
      if (read_vector == vector_last) begin
        reading <= 1'b0;
      end else begin
        read_vector <= read_vector + 9'd1;
      end
    end
  end

  ewu_result_queue #(.WIDTH(128), .DEPTH(2)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (read_valid),
    .can_issue (can_issue),
    .in_valid  (data_valid),
    .in_data   (data),
    .out_valid (sf_valid),
    .out_ready (sf_ready),
    .out_data  (sf_data),
    .out_taken (taken)
  );

  // records sent, counted a cycle after each was taken
  assign job_done = taken && (sent == vector_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (job_done) begin
      sent <= '0;
    end else if (taken) begin
      sent <= sent + 9'd1;
    end
  end

endmodule
