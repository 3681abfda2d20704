// Register file on clk.
// The address of each access from the crossing is decoded into registers in the
// cycle before the access, and the access is checked and carried out in one cycle,
// with its response ready at the end of it. Writes go to the configuration
// registers, the command strobe or the tiles' coefficient port. The job checks use
// flags that are worked out from the registers over five cycles.
module ewu_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // access from the crossing
  input  logic              access,
  input  logic [9:0]        access_address,
  input  logic              access_write,
  input  logic              access_malformed,
  input  logic [21:0]       access_wdata,
  output logic [31:0]       access_rdata,
  output logic              access_error,

  // configuration
  output logic [6:0]        cfg_home_count,
  output logic [15:0]       cfg_neighbour_count,
  output logic [8:0]        cfg_wave_count,
  output logic [9:0]        cfg_vector_count,
  output logic signed [5:0] cfg_h_min,
  output logic signed [5:0] cfg_h_max,
  output logic signed [5:0] cfg_k_min,
  output logic signed [5:0] cfg_k_max,
  output logic signed [5:0] cfg_l_min,
  output logic signed [5:0] cfg_l_max,

  // jobs
  output logic              cmd_valid,
  output logic              cmd_mode,
  input  logic              job_active,
  input  logic              job_queued,
  input  logic              drain_pending,
  input  logic              active_mode,
  input  logic              port_open,

  // tile coefficient port
  output logic              tile_cfg_we,
  output logic [5:0]        tile_cfg_addr,
  output logic [21:0]       tile_cfg_data
);

  localparam logic [31:0] ID_VALUE = {16'h4557, 8'd1, 8'(ewu_pkg::SLOTS)};

  localparam logic [11:0] ID_OFFSET              = 12'h000;
  localparam logic [11:0] STATUS_OFFSET          = 12'h004;
  localparam logic [11:0] COMMAND_OFFSET         = 12'h008;
  localparam logic [11:0] HOME_COUNT_OFFSET      = 12'h010;
  localparam logic [11:0] NEIGHBOUR_COUNT_OFFSET = 12'h014;
  localparam logic [11:0] CUTOFF_OFFSET          = 12'h018;
  localparam logic [11:0] WAVE_COUNT_OFFSET      = 12'h01C;
  localparam logic [11:0] H_BOUNDS_OFFSET        = 12'h020;
  localparam logic [11:0] K_BOUNDS_OFFSET        = 12'h024;
  localparam logic [11:0] L_BOUNDS_OFFSET        = 12'h028;
  localparam logic [11:0] VECTOR_COUNT_OFFSET    = 12'h02C;

  localparam logic [5:0] CUTOFF_TILE_ADDRESS = 6'd63;

  logic [11:0] offset;
  logic [21:0] cutoff;

  logic is_id;
  logic is_status;
  logic is_command;
  logic is_home_count;
  logic is_neighbour_count;
  logic is_cutoff;
  logic is_wave_count;
  logic is_h_bounds;
  logic is_k_bounds;
  logic is_l_bounds;
  logic is_vector_count;
  logic is_coefficient;
  logic is_refused;
  logic is_configuration;
  logic coefficient_offset;
  logic read_only_offset;
  logic mapped_offset;

  logic       job_busy;
  logic [1:0] command_code;
  logic       command_runnable;
  logic       write_done;
  logic       configuration_write;
  logic       tile_write;
  logic       configuration_clock;

  logic [6:0]  h_range;
  logic [6:0]  k_range;
  logic [6:0]  l_range;
  logic [12:0] plane_count;
  logic [14:0] vector_part [3];
  logic        vector_full_l;
  logic [18:0] vector_count;
  logic        home_ready;
  logic        wave_count_ready;
  logic        real_ready;
  logic        wave_ready;

  // Number of indices from low to high, zero when high is below low
  function automatic logic [6:0] index_range(input logic signed [5:0] low,
                                             input logic signed [5:0] high);
    logic signed [6:0] span;
    span = 7'(high) - 7'(low);
    if (span[6]) begin
      return 7'd0;
    end
    return 7'(span) + 7'd1;
  endfunction

  // Decode. The captured address is steady for a cycle before the access.
  assign offset = {access_address, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_id              <= 1'b0;
      is_status          <= 1'b0;
      is_command         <= 1'b0;
      is_home_count      <= 1'b0;
      is_neighbour_count <= 1'b0;
      is_cutoff          <= 1'b0;
      is_wave_count      <= 1'b0;
      is_h_bounds        <= 1'b0;
      is_k_bounds        <= 1'b0;
      is_l_bounds        <= 1'b0;
      is_vector_count    <= 1'b0;
      is_coefficient     <= 1'b0;
      is_refused         <= 1'b0;
    end else begin
      is_id              <= (offset == ID_OFFSET);
      is_status          <= (offset == STATUS_OFFSET);
      is_command         <= (offset == COMMAND_OFFSET);
      is_home_count      <= (offset == HOME_COUNT_OFFSET);
      is_neighbour_count <= (offset == NEIGHBOUR_COUNT_OFFSET);
      is_cutoff          <= (offset == CUTOFF_OFFSET);
      is_wave_count      <= (offset == WAVE_COUNT_OFFSET);
      is_h_bounds        <= (offset == H_BOUNDS_OFFSET);
      is_k_bounds        <= (offset == K_BOUNDS_OFFSET);
      is_l_bounds        <= (offset == L_BOUNDS_OFFSET);
      is_vector_count    <= (offset == VECTOR_COUNT_OFFSET);
      is_coefficient     <= coefficient_offset;
      is_refused         <= access_malformed || !mapped_offset
                         || (access_write && read_only_offset);
    end
  end

  // segment s, coefficient c at 0x100 + 16 s + 4 c, c of 0 to 2
  assign coefficient_offset = (offset[11:8] == 4'h1) && (offset[3:2] != 2'd3);

  assign read_only_offset = (offset == ID_OFFSET) || (offset == STATUS_OFFSET)
                         || (offset == VECTOR_COUNT_OFFSET);
  assign mapped_offset    = read_only_offset || coefficient_offset
                         || (offset == COMMAND_OFFSET)
                         || (offset >= HOME_COUNT_OFFSET && offset <= L_BOUNDS_OFFSET);

  assign is_configuration = is_home_count || is_neighbour_count || is_cutoff || is_wave_count
                         || is_h_bounds || is_k_bounds || is_l_bounds || is_coefficient;

  // checks
  assign job_busy     = job_active || job_queued || drain_pending;
  assign command_code = access_wdata[1:0];

  assign command_runnable = ((command_code == 2'd1) && real_ready)
                         || ((command_code == 2'd2) && wave_ready);

  always_comb begin
    access_error = 1'b0;
    if (is_refused) begin
      access_error = 1'b1;
    end else if (access_write) begin
      if (is_configuration && job_busy) begin
        access_error = 1'b1;
      end else if (is_command && (job_queued || !command_runnable)) begin
        access_error = 1'b1;
      end
    end
  end

  assign write_done          = access && access_write && !access_error;
  assign configuration_write = write_done && is_configuration && !is_coefficient;
  assign tile_write          = write_done && (is_cutoff || is_coefficient);

  // read data
  assign access_rdata = ({32{is_id}} & ID_VALUE)
                      | ({32{is_status}} & {27'd0, port_open, active_mode, drain_pending,
                                            job_queued, job_active})
                      | ({32{is_home_count}} & {25'd0, cfg_home_count})
                      | ({32{is_neighbour_count}} & {16'd0, cfg_neighbour_count})
                      | ({32{is_cutoff}} & {10'd0, cutoff})
                      | ({32{is_wave_count}} & {23'd0, cfg_wave_count})
                      | ({32{is_h_bounds}} & {18'd0, cfg_h_max, 2'd0, cfg_h_min})
                      | ({32{is_k_bounds}} & {18'd0, cfg_k_max, 2'd0, cfg_k_min})
                      | ({32{is_l_bounds}} & {18'd0, cfg_l_max, 2'd0, cfg_l_min})
                      | ({32{is_vector_count}} & {22'd0, cfg_vector_count});

  // configuration registers
  ewu_clock_gate u_configuration_gate (
    .clk       (clk),
    .enable    (!rst_n || configuration_write),
    .scan_en   (scan_en),
    .gated_clk (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    if (!rst_n) begin
      cfg_home_count      <= '0;
      cfg_neighbour_count <= '0;
      cutoff              <= '0;
      cfg_wave_count      <= '0;
      cfg_h_min           <= '0;
      cfg_h_max           <= '0;
      cfg_k_min           <= '0;
      cfg_k_max           <= '0;
      cfg_l_min           <= '0;
      cfg_l_max           <= '0;
    end else begin
      if (is_home_count) begin
        cfg_home_count <= access_wdata[6:0];
      end
      if (is_neighbour_count) begin
        cfg_neighbour_count <= access_wdata[15:0];
      end
      if (is_cutoff) begin
        cutoff <= access_wdata[21:0];
      end
      if (is_wave_count) begin
        cfg_wave_count <= access_wdata[8:0];
      end
      if (is_h_bounds) begin
        cfg_h_min <= access_wdata[5:0];
        cfg_h_max <= access_wdata[13:8];
      end
      if (is_k_bounds) begin
        cfg_k_min <= access_wdata[5:0];
        cfg_k_max <= access_wdata[13:8];
      end
      if (is_l_bounds) begin
        cfg_l_min <= access_wdata[5:0];
        cfg_l_max <= access_wdata[13:8];
      end
    end
  end

  // Job checks. The vector count is built over four registered steps, because a
  // 13 x 7 multiply does not fit one cycle. A range of 64 is the only one with bit
  // 6 set, so it is a shift and the multiplies are 6 x 6 and 13 x 2. The flags are
  // ready five cycles after a write. The next access is carried out at least seven
  // cycles later (about sixteen with these clocks), since the acknowledge and the
  // next request each have to cross a synchronizer first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_range          <= 7'd1;
      k_range          <= 7'd1;
      l_range          <= 7'd1;
      plane_count      <= 13'd1;
      vector_part[0]   <= 15'd1;
      vector_part[1]   <= 15'd0;
      vector_part[2]   <= 15'd0;
      vector_full_l    <= 1'b0;
      vector_count     <= 19'd1;
      home_ready       <= 1'b0;
      wave_count_ready <= 1'b0;
      real_ready       <= 1'b0;
      wave_ready       <= 1'b0;
    end else begin
      h_range      <= index_range(cfg_h_min, cfg_h_max);
      k_range      <= index_range(cfg_k_min, cfg_k_max);
      l_range      <= index_range(cfg_l_min, cfg_l_max);

      if (h_range[6]) begin
        plane_count <= {k_range, 6'd0};
      end else if (k_range[6]) begin
        plane_count <= {h_range, 6'd0};
      end else begin
        plane_count <= 13'(h_range[5:0]) * 13'(k_range[5:0]);
      end

      for (int i = 0; i < 3; i++) begin
        vector_part[i] <= 15'(plane_count) * 15'(l_range[2 * i +: 2]);
      end
      vector_full_l <= l_range[6];

      if (vector_full_l) begin
        vector_count <= {plane_count, 6'd0};
      end else begin
        vector_count <= 19'(vector_part[0]) + {2'd0, vector_part[1], 2'd0} + {vector_part[2], 4'd0};
      end

      home_ready       <= (cfg_home_count != 7'd0) && (cfg_home_count <= 7'(ewu_pkg::HOME_MAX));
      wave_count_ready <= (cfg_wave_count != 9'd0) && (cfg_wave_count <= 9'd256);
      real_ready       <= home_ready && (cfg_neighbour_count != 16'd0);
      wave_ready       <= wave_count_ready && (vector_count >= 19'd8) && (vector_count <= 19'd512);
    end
  end

  // VECTOR_COUNT shows the low ten bits of N
  assign cfg_vector_count = vector_count[9:0];

  // command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_mode  <= 1'b0;
    end else begin
      cmd_valid <= write_done && is_command;
      if (write_done && is_command) begin
        cmd_mode <= command_code[1];
      end
    end
  end

  // tile coefficient port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_we <= 1'b0;
    end else begin
      tile_cfg_we <= tile_write;
    end
  end

  ewu_gated_register #(.WIDTH(28)) u_tile_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tile_write),
    .d       (is_cutoff ? {CUTOFF_TILE_ADDRESS, access_wdata[21:0]}
                        : {offset[7:2], 4'd0, access_wdata[17:0]}),
    .q       ({tile_cfg_addr, tile_cfg_data})
  );

endmodule
