// Queue and output stage of a result port.
// The source issues a read only while can_issue is high, which is while the
// records in flight, in the queue, in the skid register and in the output
// register leave room for one more, so nothing is lost whatever the port's
// back-pressure. The port's ready reaches only the output stage: the output
// register, the skid register's valid bit and the taken flag. The queue sees
// the stage's registered ready (skid register empty), and everything else sees
// the acceptance a cycle late through out_taken.
module ewu_result_queue #(
  parameter int WIDTH = 8,
  // at most 4, for the two-bit pointers
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue,
  output logic             can_issue,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_taken
);

  localparam logic [3:0] CAPACITY = 4'(DEPTH + 2);
  localparam logic [1:0] LAST_ENTRY = 2'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] stored;
  logic [2:0] in_flight;
  logic [3:0] committed;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  logic             queue_empty;
  logic             stage_ready;
  logic             pop;
  logic             bypass;
  logic             push;
  logic             forward;
  logic [WIDTH-1:0] forward_data;
  logic             load_out;
  logic             taken;

  // queue side, from registers only
  assign queue_empty  = (stored == 3'd0);
  assign stage_ready  = !skid_valid;
  assign pop          = stage_ready && !queue_empty;
  assign bypass       = stage_ready && queue_empty && in_valid;
  assign push         = in_valid && !bypass;
  assign forward      = pop || bypass;
  assign forward_data = queue_empty ? in_data : entry[head];

  // port side
  assign load_out = !out_valid || out_ready;
  assign taken    = out_valid && out_ready;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    advance = (pointer == LAST_ENTRY) ? 2'd0 : pointer + 2'd1;
  endfunction

  // acceptance, registered beside the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_taken <= 1'b0;
    end else begin
      out_taken <= taken;
    end
  end

  // Credits are counted from registers only. A record is committed from its
  // read until the port takes it, the same count as issued minus taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {2'd0, issue} - {2'd0, in_valid};
    end
  end

  assign committed = {1'b0, in_flight} + {1'b0, stored} + {3'd0, skid_valid} + {3'd0, out_valid};
  assign can_issue = (committed < CAPACITY);

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (pop) begin
        head <= advance(head);
      end
      stored <= stored + {2'd0, push} - {2'd0, pop};
    end
  end

  // An entry loads with every arriving record at the tail, pushed or not, so
  // that no enable of these clock gates waits for the stage. A record that
  // bypasses the queue leaves the tail where it is, and its copy there is
  // overwritten unread.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ewu_gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (in_valid && (tail == 2'(e))),
      .d       (in_data),
      .q       (entry[e])
    );
  end

  // Skid register. It loads every record that enters the stage while it is
  // empty, and keeps it only when the output register is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_valid && !out_ready && (skid_valid || forward);
    end
  end

  ewu_gated_register #(.WIDTH(WIDTH)) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (forward),
    .d       (forward_data),
    .q       (skid_data)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= skid_valid || forward;
    end
  end

  // The port's ready arrives 40% into the cycle, and as a clock gate's enable
  // it missed setup, so the output data holds through a plain enable.
  always_ff @(posedge clk) begin
    if (load_out && (skid_valid || forward)) begin
      out_data <= skid_valid ? skid_data : forward_data;
    end
  end

endmodule
