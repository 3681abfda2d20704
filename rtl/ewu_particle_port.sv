// Particle port and the two ping-pong particle buffers. The port fills a buffer
// with one phase of one job (a home set, up to 256 neighbours, or a wave set) and
// hands it to the feeder when it is full or holds the phase's last record, and the
// feeder releases it once its last record has been read. Jobs are filled in command
// order, so a queued job's records may follow straight after the active job's.
module ewu_particle_port (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // commands
  input  logic                 cmd_valid,
  input  logic                 cmd_mode,
  input  logic [6:0]           cfg_home_count,
  input  logic [15:0]          cfg_neighbour_count,
  input  logic [8:0]           cfg_wave_count,

  // port
  input  logic                 particle_valid,
  input  logic [103:0]         particle_data,
  output logic                 particle_ready,
  output logic                 port_open,

  // feeder
  input  logic                 read_valid,
  input  logic                 read_buffer,
  input  logic [7:0]           read_address,
  input  logic                 release_valid,
  input  logic                 release_buffer,
  output logic [1:0]           readable,
  output logic [1:0][7:0]      last_index,
  output logic [1:0]           job_last,
  output logic [1:0][103:0]    record,

  // buffer memories
  output logic [1:0]           ram_enable,
  output logic [1:0]           ram_write,
  output logic [1:0][7:0]      ram_address,
  output logic [103:0]         ram_write_data,
  input  logic [1:0][103:0]    ram_read_data
);

  // Port state. particle_valid arrives late in the cycle, so every next state is
  // worked out from registers for both outcomes and the acceptance only selects.
  typedef struct packed {
    logic             open;
    logic             ready;
    logic             home_phase;
    logic [15:0]      remaining;
    logic [15:0]      neighbour_count;
    logic             pending;
    logic             pending_mode;
    logic [6:0]       pending_home_count;
    logic [15:0]      pending_neighbour_count;
    logic [8:0]       pending_wave_count;
    logic             write_buffer;
    logic [7:0]       write_index;
    logic [1:0]       handed;
    logic [1:0][7:0]  last_index;
    logic [1:0]       job_last;
  } port_state_t;

  port_state_t state;
  port_state_t state_if_accept;
  port_state_t state_if_idle;

  function automatic port_state_t advance(
    input port_state_t current,
    input logic        accepted,
    input logic        command,
    input logic        mode,
    input logic [6:0]  home_count,
    input logic [15:0] neighbours,
    input logic [8:0]  wave_count,
    input logic        release_now,
    input logic        release_which
  );
    port_state_t next;
    logic phase_last;
    logic job_input_last;
    logic buffer_last;
    logic start_pending;
    logic start_command;
    logic [1:0] released;
    logic [1:0] handed_now;

    next           = current;
    phase_last     = accepted && (current.remaining == 16'd0);
    job_input_last = phase_last && !current.home_phase;
    buffer_last    = accepted && (phase_last || (current.write_index == 8'd255));
    start_pending  = job_input_last && current.pending;
    start_command  = command && (!current.open || job_input_last);

    // job sequence
    if (start_pending) begin
      next.open            = 1'b1;
      next.home_phase      = !current.pending_mode;
      next.remaining       = current.pending_mode ? {7'd0, current.pending_wave_count - 9'd1}
                                                  : {9'd0, current.pending_home_count - 7'd1};
      next.neighbour_count = current.pending_neighbour_count;
      next.pending         = 1'b0;
    end else if (start_command) begin
      next.open            = 1'b1;
      next.home_phase      = !mode;
      next.remaining       = mode ? {7'd0, wave_count - 9'd1} : {9'd0, home_count - 7'd1};
      next.neighbour_count = neighbours;
    end else if (job_input_last) begin
      next.open = 1'b0;
    end else if (phase_last) begin
      next.home_phase = 1'b0;
      next.remaining  = current.neighbour_count - 16'd1;
    end else if (accepted) begin
      next.remaining = current.remaining - 16'd1;
    end

    // a command while the port still fills an earlier job waits for it
    if (command && !start_command) begin
      next.pending                 = 1'b1;
      next.pending_mode            = mode;
      next.pending_home_count      = home_count;
      next.pending_neighbour_count = neighbours;
      next.pending_wave_count      = wave_count;
    end

    // buffer hand-over and release
    released   = release_now ? (release_which ? 2'b10 : 2'b01) : 2'b00;
    handed_now = buffer_last ? (current.write_buffer ? 2'b10 : 2'b01) : 2'b00;
    next.handed = (current.handed & ~released) | handed_now;
    if (handed_now[0]) begin
      next.last_index[0] = current.write_index;
      next.job_last[0]   = job_input_last;
    end
    if (handed_now[1]) begin
      next.last_index[1] = current.write_index;
      next.job_last[1]   = job_input_last;
    end
    if (buffer_last) begin
      next.write_buffer = !current.write_buffer;
      next.write_index  = '0;
    end else if (accepted) begin
      next.write_index = current.write_index + 8'd1;
    end

    next.ready = next.open && !(next.write_buffer ? next.handed[1] : next.handed[0]);
    advance = next;
  endfunction

  always_comb begin
    state_if_accept = advance(state, 1'b1, cmd_valid, cmd_mode, cfg_home_count, cfg_neighbour_count,
                              cfg_wave_count, release_valid, release_buffer);
    state_if_idle   = advance(state, 1'b0, cmd_valid, cmd_mode, cfg_home_count, cfg_neighbour_count,
                              cfg_wave_count, release_valid, release_buffer);
  end

  logic accept;

  assign accept = particle_valid && state.ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= accept ? state_if_accept : state_if_idle;
    end
  end

  assign particle_ready = state.ready;
  assign port_open      = state.open;
  assign last_index     = state.last_index;
  assign job_last       = state.job_last;

  // write stage
  logic         stage_write;
  logic         stage_buffer;
  logic [7:0]   stage_address;
  logic [103:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write   <= 1'b0;
      stage_buffer  <= 1'b0;
      stage_address <= '0;
    end else begin
      stage_write   <= accept;
      stage_buffer  <= state.write_buffer;
      stage_address <= state.write_index;
    end
  end

  // The data stage loads whenever the port is ready, whether or not a record
  // comes: particle_valid arrives 45% into the cycle, and as the enable of a
  // clock gate, which is clocked ahead of its registers, it missed timing by
  // 105 ps. A record loaded without particle_valid is never written, since
  // stage_write follows the acceptance.
  ewu_gated_register #(.WIDTH(104)) u_stage_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (state.ready),
    .d       (particle_data),
    .q       (stage_data)
  );

  // memory pins
  logic [1:0] handed;
  logic [1:0] write_here;
  logic [1:0] read_here;
  logic [1:0] read_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_here[b]  = stage_write && (stage_buffer == 1'(b));
      read_here[b]   = read_valid && (read_buffer == 1'(b));
      ram_enable[b]  = write_here[b] || read_here[b];
      ram_write[b]   = write_here[b];
      ram_address[b] = write_here[b] ? stage_address : read_address;
      // a handed buffer is not read while its last write is still in the stage
      readable[b]    = handed[b] && !write_here[b];
    end
  end

  assign handed         = state.handed;
  assign ram_write_data = stage_data;

  // read capture, straight from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_here;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    ewu_gated_register #(.WIDTH(104)) u_record (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_done[b]),
      .d       (ram_read_data[b]),
      .q       (record[b])
    );
  end

endmodule
