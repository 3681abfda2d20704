// Active and queued job, with the parameters latched at each command.
// A command starts a job at once when none is active and queues it otherwise.
// job_done comes from a register, a cycle after the active job's last result
// record was accepted, and job_start marks the first cycle of every active job.
// In the job_done cycle the status outputs already show the following state, so
// the register file sees a job end in the cycle after the acceptance.
module ewu_job_controller (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  input  logic              cmd_mode,
  input  logic [6:0]        cfg_home_count,
  input  logic [8:0]        cfg_wave_count,
  input  logic [9:0]        cfg_vector_count,
  input  logic signed [5:0] cfg_h_min,
  input  logic signed [5:0] cfg_h_max,
  input  logic signed [5:0] cfg_k_min,
  input  logic signed [5:0] cfg_k_max,
  input  logic signed [5:0] cfg_l_min,
  input  logic signed [5:0] cfg_l_max,

  input  logic              drain_start,
  input  logic              job_done,

  output logic              job_active,
  output logic              job_queued,
  output logic              drain_pending,
  output logic              status_mode,
  output logic              job_start,

  output logic              active_mode,
  output logic [6:0]        home_last,
  output logic [7:0]        record_last,
  output logic [8:0]        vector_last,
  output logic signed [5:0] h_min,
  output logic signed [5:0] k_min,
  output logic signed [5:0] k_max,
  output logic signed [5:0] l_min,
  output logic signed [5:0] l_max
);

  // mode, last home record, last wave record, last vector and five bounds
  localparam int JOB_BITS = 1 + 7 + 8 + 9 + 30;

  logic [JOB_BITS-1:0] command_job;
  logic [JOB_BITS-1:0] active_job;
  logic [JOB_BITS-1:0] queued_job;
  logic                active;
  logic                queued;
  logic                pending;
  logic                queued_mode;
  logic                promote;
  logic                finishing;
  logic                start_now;
  logic                queue_now;

  logic [6:0] command_home_last;
  logic [7:0] command_record_last;
  logic [8:0] command_vector_last;
  logic       unused_count_bits;

  // Counts are checked before a command is accepted, so the last indices fit.
  // A set of 256 records or 512 vectors wraps to an index of all ones.
  assign command_home_last   = cfg_home_count - 7'd1;
  assign command_record_last = cfg_wave_count[7:0] - 8'd1;
  assign command_vector_last = cfg_vector_count[8:0] - 9'd1;
  // the vector count ends the h loop, so h_max is not kept
  assign unused_count_bits   = cfg_wave_count[8] ^ cfg_vector_count[9] ^ (^cfg_h_max);

  assign command_job = {cmd_mode, command_home_last, command_record_last, command_vector_last,
                        cfg_h_min, cfg_k_min, cfg_k_max, cfg_l_min, cfg_l_max};

  assign promote   = job_done && queued;
  assign finishing = job_done && !queued;
  assign start_now = cmd_valid && (!active || finishing);
  // A command can meet a promotion, because the queue already shows empty then.
  // It is queued behind the promoted job.
  assign queue_now = cmd_valid && active && !finishing;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      queued    <= 1'b0;
      pending   <= 1'b0;
      job_start <= 1'b0;
    end else begin
      job_start <= promote || start_now;

      if (promote || start_now) begin
        active <= 1'b1;
      end else if (job_done) begin
        active <= 1'b0;
      end

      if (queue_now) begin
        queued <= 1'b1;
      end else if (promote) begin
        queued <= 1'b0;
      end

      if (drain_start) begin
        pending <= 1'b1;
      end else if (job_done) begin
        pending <= 1'b0;
      end
    end
  end

  // status as seen by the register file
  assign job_active    = active && !finishing;
  assign job_queued    = queued && !job_done;
  assign drain_pending = pending && !job_done;
  assign status_mode   = promote ? queued_mode : active_mode;

  // parameters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_job <= '0;
      queued_job <= '0;
    end else begin
      if (promote) begin
        active_job <= queued_job;
      end else if (start_now) begin
        active_job <= command_job;
      end

      if (queue_now) begin
        queued_job <= command_job;
      end
    end
  end

  assign {active_mode, home_last, record_last, vector_last,
          h_min, k_min, k_max, l_min, l_max} = active_job;
  assign queued_mode = queued_job[JOB_BITS-1];

endmodule
