// Slot store: home records, valid bits and force accumulators
//
// Each slot holds one particle record, a valid bit and three 32-bit force accumulators. A record
// is clocked only when its slot is loaded, and an accumulator group only when it is cleared or
// receives a contribution, so both sit behind a clock gate per slot. The accumulators of the next
// pair's slot are fetched a cycle ahead, with the write of that cycle forwarded, so that cycle 14
// holds only the saturating add.
module ewu_tile_slots #(
  parameter int SLOTS = ewu_pkg::SLOTS,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load_valid,
  input  logic [3:0]           load_slot,
  input  logic [103:0]         load_record,
  input  logic                 clear,

  input  logic [3:0]           operation_slot,
  output logic [87:0]          operation_record,
  output logic                 operation_home_valid,

  input  logic [SLOT_BITS-1:0] fetch_slot,
  input  logic                 accumulate_valid,
  input  logic [SLOT_BITS-1:0] accumulate_slot,
  input  logic signed [30:0]   contribution_x,
  input  logic signed [30:0]   contribution_y,
  input  logic signed [30:0]   contribution_z,

  input  logic [3:0]           read_slot,
  output logic [111:0]         read_record
);

  logic [103:0] record [SLOTS];
  logic [95:0]  force_total [SLOTS];
  logic [SLOTS-1:0] home_valid;

  // Fetch a cycle ahead of the add
  logic [95:0] fetch_current;
  logic [95:0] fetched_total;
  logic [95:0] accumulate_next;

  always_comb begin
    fetch_current = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (fetch_slot == SLOT_BITS'(s)) begin
        fetch_current = fetch_current | force_total[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetched_total <= '0;
    end else if (accumulate_valid && accumulate_slot == fetch_slot) begin
      fetched_total <= accumulate_next;
    end else begin
      fetched_total <= fetch_current;
    end
  end

  // Saturating add, shared by all slots
  logic [30:0] contribution [3];

  assign contribution[0] = contribution_x;
  assign contribution[1] = contribution_y;
  assign contribution[2] = contribution_z;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [31:0] current;
    logic [32:0] sum;

    assign current = fetched_total[32 * axis +: 32];
    assign sum = {current[31], current} + {{2{contribution[axis][30]}}, contribution[axis]};
    assign accumulate_next[32 * axis +: 32] = sum[32] == sum[31] ? sum[31:0] : {sum[32], {31{~sum[32]}}};
  end

  // Per-slot storage
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic record_clock;
    logic total_clock;
    logic load_here;
    logic accumulate_here;

    assign load_here = load_valid && load_slot == 4'(s);
    assign accumulate_here = accumulate_valid && accumulate_slot == SLOT_BITS'(s);

    ewu_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (load_here),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    logic [103:0] record_value;
    logic [95:0]  total_value;

    // Positions are kept with 8 added, the rounding half of the displacement
    always_ff @(posedge record_clock) begin
      record_value <= {load_record[103:72], load_record[71:48] + 24'd8, load_record[47:24] + 24'd8, load_record[23:0] + 24'd8};
    end

    assign record[s] = record_value;

    // Reset and clear must reach the accumulators through their gate
    ewu_clock_gate u_total_gate (
      .clk       (clk),
      .enable    (!rst_n || clear || accumulate_here),
      .scan_en   (scan_en),
      .gated_clk (total_clock)
    );

    always_ff @(posedge total_clock) begin
      if (!rst_n || clear) begin
        total_value <= '0;
      end else begin
        total_value <= accumulate_next;
      end
    end

    assign force_total[s] = total_value;

    // A load in the cycle of a clear still sets its valid bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        home_valid[s] <= 1'b0;
      end else if (load_here) begin
        home_valid[s] <= 1'b1;
      end else if (clear) begin
        home_valid[s] <= 1'b0;
      end
    end
  end

  // Read ports, zero for a slot number beyond SLOTS
  always_comb begin
    operation_record = '0;
    operation_home_valid = 1'b0;
    read_record = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (operation_slot == 4'(s)) begin
        operation_record = operation_record | record[s][87:0];
        operation_home_valid = operation_home_valid | home_valid[s];
      end
      if (read_slot == 4'(s)) begin
        read_record = read_record | {record[s][103:88], force_total[s]};
      end
    end
  end

endmodule
