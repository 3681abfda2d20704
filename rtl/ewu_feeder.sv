// Feeder: reads the particle buffers and builds the broadcast bundle.
// A real-space job clears the tiles, loads the home set, broadcasts each neighbour
// for ceil(H/8) cycles with slots 0 to B - 1 and, once the last pair has left the
// pair path, reads the H force records. A wave pass loads eight records a round and
// loops over the vectors once a round. We decide in stage 0, where the buffer read
// is issued, and register the bundle with the captured record two cycles later.
module ewu_feeder
  import ewu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // active job
  input  logic                 job_start,
  input  logic                 job_mode,
  input  logic [6:0]           home_last,
  input  logic [7:0]           record_last,
  input  logic [8:0]           vector_last,
  input  logic signed [5:0]    h_min,
  input  logic signed [5:0]    k_min,
  input  logic signed [5:0]    k_max,
  input  logic signed [5:0]    l_min,
  input  logic signed [5:0]    l_max,

  // particle buffers
  input  logic [1:0]           readable,
  input  logic [1:0][7:0]      last_index,
  input  logic [1:0]           job_last,
  input  logic [1:0][103:0]    record,
  output logic                 read_valid,
  output logic                 read_buffer,
  output logic [7:0]           read_address,
  output logic                 release_valid,
  output logic                 release_buffer,

  // force drain
  input  logic                 force_can_issue,
  output logic                 force_issue,
  output logic                 drain_start,

  // broadcast bundle
  output logic                 bc_rst_n,
  output logic                 bc_mode,
  output logic                 bc_op_valid,
  output logic [3:0]           bc_op_slot,
  output logic [17:0]          bc_vector,
  output logic [103:0]         bc_data,
  output logic                 bc_data_update,
  output logic [7:0]           bc_load_valid,
  output logic [3:0]           bc_load_slot,
  output logic                 bc_clear,
  output logic [7:0]           bc_read_valid,
  output logic [3:0]           bc_read_slot
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    HOME,
    GAP,
    PAIRS,
    FLUSH,
    DRAIN,
    WAVE_WAIT,
    WAVE
  } state_t;

  // the first force read follows the last pair by 15 cycles
  localparam logic [3:0] FLUSH_CYCLES = 4'd13;

  state_t      state;
  logic        buffer;
  logic [7:0]  index;
  logic [3:0]  slot;
  logic        record_buffer_last;
  logic        record_job_last;
  logic [3:0]  flush_count;
  logic [6:0]  drain_index;

  // wave loads
  logic        load_active;
  logic [5:0]  load_round;
  logic [2:0]  load_tile;
  logic [3:0]  load_slot;

  // wave loop
  logic        loop_active;
  logic [3:0]  loop_delay;
  logic [8:0]  vector_index;
  logic [4:0]  round;
  logic [3:0]  op_slot;
  logic signed [5:0] h;
  logic signed [5:0] k;
  logic signed [5:0] l;

  // stage 0 decisions
  logic        s0_op_valid;
  logic [3:0]  s0_op_slot;
  logic [17:0] s0_vector;
  logic        s0_load_valid;
  logic [2:0]  s0_load_tile;
  logic [3:0]  s0_load_slot;
  logic        s0_data_read;
  logic        s0_data_update;
  logic        s0_clear;
  logic        s0_read_valid;
  logic [2:0]  s0_read_tile;
  logic [3:0]  s0_read_slot;
  logic        s0_release;

  logic [3:0]  slot_last;
  logic [4:0]  round_last;
  logic        buffer_end;
  logic        job_end;
  logic        vector_end;
  logic [7:0]  load_index;
  logic        load_kick;
  logic        load_now;

  assign slot_last  = home_last[6:3];
  assign round_last = record_last[7:3];
  assign buffer_end = (slot == 4'd0) ? (index == last_index[buffer]) : record_buffer_last;
  assign job_end    = buffer_end && ((slot == 4'd0) ? job_last[buffer] : record_job_last);
  assign vector_end = (vector_index == vector_last);
  assign load_index = {load_round[4:0], load_tile};
  // Loads for round r + 2 start in the last cycle of round r, so that even with
  // eight vectors the last load lands two cycles before its slot is first used.
  assign load_kick  = loop_active && vector_end && ({1'b0, round_last} >= load_round);
  assign load_now   = load_active || load_kick;

  function automatic logic [3:0] next_slot(input logic [3:0] value);
    next_slot = (value == 4'(SLOTS - 1)) ? 4'd0 : value + 4'd1;
  endfunction

  // stage 0
  always_comb begin
    s0_op_valid    = 1'b0;
    s0_op_slot     = '0;
    s0_vector      = '0;
    s0_load_valid  = 1'b0;
    s0_load_tile   = '0;
    s0_load_slot   = '0;
    s0_data_read   = 1'b0;
    s0_data_update = 1'b0;
    s0_clear       = 1'b0;
    s0_read_valid  = 1'b0;
    s0_read_tile   = '0;
    s0_read_slot   = '0;
    s0_release     = 1'b0;
    read_valid     = 1'b0;
    read_address   = '0;
    force_issue    = 1'b0;
    drain_start    = 1'b0;

    case (state)
      CLEAR: begin
        s0_clear = 1'b1;
      end

      HOME: begin
        if (readable[buffer]) begin
          s0_load_valid  = 1'b1;
          s0_load_tile   = index[2:0];
          s0_load_slot   = index[6:3];
          s0_data_read   = 1'b1;
          s0_data_update = 1'b1;
          read_valid     = 1'b1;
          read_address   = index;
          s0_release     = (index == last_index[buffer]);
        end
      end

      PAIRS: begin
        if ((slot != 4'd0) || readable[buffer]) begin
          s0_op_valid = 1'b1;
          s0_op_slot  = slot;
          if (slot == 4'd0) begin
            s0_data_read   = 1'b1;
            s0_data_update = 1'b1;
            read_valid     = 1'b1;
            read_address   = index;
            s0_release     = (index == last_index[buffer]);
          end
        end
      end

      FLUSH: begin
        drain_start = (flush_count == 4'd0);
      end

      DRAIN: begin
        if (force_can_issue) begin
          s0_read_valid = 1'b1;
          s0_read_tile  = drain_index[2:0];
          s0_read_slot  = drain_index[6:3];
          force_issue   = 1'b1;
        end
      end

      WAVE: begin
        if (load_now) begin
          s0_load_valid  = 1'b1;
          s0_load_tile   = load_tile;
          s0_load_slot   = load_slot;
          s0_data_update = 1'b1;
          // records past the end of the set load as zero
          if (load_index <= record_last) begin
            s0_data_read = 1'b1;
            read_valid   = 1'b1;
            read_address = load_index;
            s0_release   = (load_index == record_last);
          end
        end
        if (loop_active) begin
          s0_op_valid = 1'b1;
          s0_op_slot  = op_slot;
          s0_vector   = {l, k, h};
        end
      end

      default: begin
      end
    endcase
  end

  assign read_buffer = buffer;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      buffer             <= 1'b0;
      index              <= '0;
      slot               <= '0;
      record_buffer_last <= 1'b0;
      record_job_last    <= 1'b0;
      flush_count        <= '0;
      drain_index        <= '0;
    end else begin
      case (state)
        CLEAR: begin
          state <= HOME;
          index <= '0;
        end

        HOME: begin
          if (readable[buffer]) begin
            if (s0_release) begin
              buffer <= !buffer;
              index  <= '0;
              state  <= GAP;
            end else begin
              index <= index + 8'd1;
            end
          end
        end

        // keeps the last home load two cycles ahead of the first pair on its slot
        GAP: begin
          slot  <= '0;
          state <= PAIRS;
        end

        PAIRS: begin
          if ((slot != 4'd0) || readable[buffer]) begin
            if (slot == 4'd0) begin
              record_buffer_last <= s0_release;
              record_job_last    <= job_last[buffer];
              if (s0_release) begin
                buffer <= !buffer;
                index  <= '0;
              end else begin
                index <= index + 8'd1;
              end
            end
            if (slot == slot_last) begin
              slot <= '0;
              if (job_end) begin
                flush_count <= FLUSH_CYCLES;
                state       <= FLUSH;
              end
            end else begin
              slot <= slot + 4'd1;
            end
          end
        end

        FLUSH: begin
          if (flush_count == 4'd0) begin
            drain_index <= '0;
            state       <= DRAIN;
          end else begin
            flush_count <= flush_count - 4'd1;
          end
        end

        DRAIN: begin
          if (force_can_issue) begin
            if (drain_index == home_last) begin
              state <= IDLE;
            end else begin
              drain_index <= drain_index + 7'd1;
            end
          end
        end

        WAVE_WAIT: begin
          if (readable[buffer]) begin
            state <= WAVE;
          end
        end

        WAVE: begin
          if (s0_release) begin
            buffer <= !buffer;
          end
          if (loop_active && vector_end && (round == round_last)) begin
            state <= IDLE;
          end
        end

        default: begin
          if (job_start && job_mode) begin
            state <= WAVE_WAIT;
          end else if (job_start) begin
            state <= CLEAR;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // wave loads and loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      load_round   <= '0;
      load_tile    <= '0;
      load_slot    <= '0;
      loop_active  <= 1'b0;
      loop_delay   <= '0;
      vector_index <= '0;
      round        <= '0;
      op_slot      <= '0;
      h            <= '0;
      k            <= '0;
      l            <= '0;
    end else if (state == WAVE_WAIT) begin
      // round 0 loads take eight cycles, and the loop waits one more for the last of them
      load_active  <= readable[buffer];
      load_round   <= '0;
      load_tile    <= '0;
      load_slot    <= '0;
      loop_active  <= 1'b0;
      loop_delay   <= 4'd8;
      vector_index <= '0;
      round        <= '0;
      op_slot      <= '0;
      h            <= h_min;
      k            <= k_min;
      l            <= l_min;
    end else if (state == WAVE) begin
      if (load_now) begin
        if (load_tile == 3'd7) begin
          load_tile   <= '0;
          load_round  <= load_round + 6'd1;
          load_slot   <= next_slot(load_slot);
          // round 1 follows round 0 at once
          load_active <= (load_round == 6'd0) && (round_last != 5'd0);
        end else begin
          load_tile   <= load_tile + 3'd1;
          load_active <= 1'b1;
        end
      end

      if (!loop_active) begin
        if (loop_delay == 4'd0) begin
          loop_active <= 1'b1;
        end else begin
          loop_delay <= loop_delay - 4'd1;
        end
      end else if (vector_end) begin
        vector_index <= '0;
        h            <= h_min;
        k            <= k_min;
        l            <= l_min;
        if (round == round_last) begin
          loop_active <= 1'b0;
        end else begin
          round   <= round + 5'd1;
          op_slot <= next_slot(op_slot);
        end
      end else begin
        vector_index <= vector_index + 9'd1;
        if (l == l_max) begin
          l <= l_min;
          if (k == k_max) begin
            k <= k_min;
            h <= h + 6'sd1;
          end else begin
            k <= k + 6'sd1;
          end
        end else begin
          l <= l + 6'sd1;
        end
      end
    end
  end

  // stages 1 and 2
  logic        s1_op_valid;
  logic [3:0]  s1_op_slot;
  logic [17:0] s1_vector;
  logic        s1_load_valid;
  logic [2:0]  s1_load_tile;
  logic [3:0]  s1_load_slot;
  logic        s1_data_read;
  logic        s1_data_update;
  logic        s1_data_buffer;
  logic        s1_clear;
  logic        s1_read_valid;
  logic [2:0]  s1_read_tile;
  logic [3:0]  s1_read_slot;

  logic        s2_op_valid;
  logic [3:0]  s2_op_slot;
  logic [17:0] s2_vector;
  logic        s2_load_valid;
  logic [2:0]  s2_load_tile;
  logic [3:0]  s2_load_slot;
  logic        s2_data_read;
  logic        s2_data_update;
  logic        s2_data_buffer;
  logic        s2_clear;
  logic        s2_read_valid;
  logic [2:0]  s2_read_tile;
  logic [3:0]  s2_read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_op_valid    <= 1'b0;
      s1_op_slot     <= '0;
      s1_vector      <= '0;
      s1_load_valid  <= 1'b0;
      s1_load_tile   <= '0;
      s1_load_slot   <= '0;
      s1_data_read   <= 1'b0;
      s1_data_update <= 1'b0;
      s1_data_buffer <= 1'b0;
      s1_clear       <= 1'b0;
      s1_read_valid  <= 1'b0;
      s1_read_tile   <= '0;
      s1_read_slot   <= '0;
      release_valid  <= 1'b0;
      release_buffer <= 1'b0;

      s2_op_valid    <= 1'b0;
      s2_op_slot     <= '0;
      s2_vector      <= '0;
      s2_load_valid  <= 1'b0;
      s2_load_tile   <= '0;
      s2_load_slot   <= '0;
      s2_data_read   <= 1'b0;
      s2_data_update <= 1'b0;
      s2_data_buffer <= 1'b0;
      s2_clear       <= 1'b0;
      s2_read_valid  <= 1'b0;
      s2_read_tile   <= '0;
      s2_read_slot   <= '0;
    end else begin
      s1_op_valid    <= s0_op_valid;
      s1_op_slot     <= s0_op_slot;
      s1_vector      <= s0_vector;
      s1_load_valid  <= s0_load_valid;
      s1_load_tile   <= s0_load_tile;
      s1_load_slot   <= s0_load_slot;
      s1_data_read   <= s0_data_read;
      s1_data_update <= s0_data_update;
      s1_data_buffer <= buffer;
      s1_clear       <= s0_clear;
      s1_read_valid  <= s0_read_valid;
      s1_read_tile   <= s0_read_tile;
      s1_read_slot   <= s0_read_slot;
      release_valid  <= s0_release;
      release_buffer <= buffer;

      s2_op_valid    <= s1_op_valid;
      s2_op_slot     <= s1_op_slot;
      s2_vector      <= s1_vector;
      s2_load_valid  <= s1_load_valid;
      s2_load_tile   <= s1_load_tile;
      s2_load_slot   <= s1_load_slot;
      s2_data_read   <= s1_data_read;
      s2_data_update <= s1_data_update;
      s2_data_buffer <= s1_data_buffer;
      s2_clear       <= s1_clear;
      s2_read_valid  <= s1_read_valid;
      s2_read_tile   <= s1_read_tile;
      s2_read_slot   <= s1_read_slot;
    end
  end

  // The tiles' reset copy travels with the bundle. It has no reset and no gate,
  // so a one-cycle rst_n pulse reaches the tiles as a one-cycle pulse.
  always_ff @(posedge clk) begin
    bc_rst_n <= rst_n;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_mode        <= 1'b0;
      bc_op_valid    <= 1'b0;
      bc_op_slot     <= '0;
      bc_vector      <= '0;
      bc_data_update <= 1'b0;
      bc_load_valid  <= '0;
      bc_load_slot   <= '0;
      bc_clear       <= 1'b0;
      bc_read_valid  <= '0;
      bc_read_slot   <= '0;
    end else begin
      bc_mode        <= job_mode;
      bc_op_valid    <= s2_op_valid;
      bc_op_slot     <= s2_op_slot;
      bc_vector      <= s2_vector;
      bc_data_update <= s2_data_update;
      bc_load_valid  <= s2_load_valid ? (8'd1 << s2_load_tile) : 8'd0;
      bc_load_slot   <= s2_load_slot;
      bc_clear       <= s2_clear;
      bc_read_valid  <= s2_read_valid ? (8'd1 << s2_read_tile) : 8'd0;
      bc_read_slot   <= s2_read_slot;
    end
  end

  ewu_gated_register #(.WIDTH(104)) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (s2_data_update),
    .d       (s2_data_read ? record[s2_data_buffer] : 104'd0),
    .q       (bc_data)
  );

endmodule
