// Prinia-EWU unit: eight tiles under the particle port, feeder, spine, sum banks,
// result drains and AHB-Lite control port.
module ewu (
  input  logic         clk,
  input  logic         rst_n,

  // particle input
  input  logic         particle_valid,
  output logic         particle_ready,
  input  logic [103:0] particle_data,

  // force output
  output logic         force_valid,
  input  logic         force_ready,
  output logic [111:0] force_data,

  // structure-factor drain
  output logic         sf_valid,
  input  logic         sf_ready,
  output logic [127:0] sf_data,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Core reset
  // The pin drives a single capture register by the west edge, and each region
  // takes its reset from its own copy of it, placed beside the region. Every
  // clk register thus sees rst_n two cycles late. The keep attributes stop
  // synthesis from merging the copies.

  logic reset_capture_n;
  logic port_reset_n;
  logic feeder_reset_n;
  logic spine_west_reset_n;
  logic spine_east_reset_n;
  logic sums_reset_n;
  logic force_drain_reset_n;
  logic sf_drain_reset_n;
  logic control_reset_n;
  logic jobs_reset_n;

  always_ff @(posedge clk) begin
    reset_capture_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) port_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) feeder_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) spine_west_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) spine_east_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) sums_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) force_drain_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) sf_drain_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) control_reset_n <= reset_capture_n;
  (* keep *) always_ff @(posedge clk) jobs_reset_n <= reset_capture_n;

  // Control port

  logic [6:0]        cfg_home_count;
  logic [15:0]       cfg_neighbour_count;
  logic [8:0]        cfg_wave_count;
  logic [9:0]        cfg_vector_count;
  logic signed [5:0] cfg_h_min;
  logic signed [5:0] cfg_h_max;
  logic signed [5:0] cfg_k_min;
  logic signed [5:0] cfg_k_max;
  logic signed [5:0] cfg_l_min;
  logic signed [5:0] cfg_l_max;
  logic              cmd_valid;
  logic              cmd_mode;
  logic              job_active;
  logic              job_queued;
  logic              drain_pending;
  logic              status_mode;
  logic              port_open;
  logic              tile_cfg_we;
  logic [5:0]        tile_cfg_addr;
  logic [21:0]       tile_cfg_data;

  ewu_control u_control (
    .clk                 (clk),
    .rst_n               (control_reset_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .cfg_home_count      (cfg_home_count),
    .cfg_neighbour_count (cfg_neighbour_count),
    .cfg_wave_count      (cfg_wave_count),
    .cfg_vector_count    (cfg_vector_count),
    .cfg_h_min           (cfg_h_min),
    .cfg_h_max           (cfg_h_max),
    .cfg_k_min           (cfg_k_min),
    .cfg_k_max           (cfg_k_max),
    .cfg_l_min           (cfg_l_min),
    .cfg_l_max           (cfg_l_max),
    .cmd_valid           (cmd_valid),
    .cmd_mode            (cmd_mode),
    .job_active          (job_active),
    .job_queued          (job_queued),
    .drain_pending       (drain_pending),
    .active_mode         (status_mode),
    .port_open           (port_open),
    .tile_cfg_we         (tile_cfg_we),
    .tile_cfg_addr       (tile_cfg_addr),
    .tile_cfg_data       (tile_cfg_data)
  );

  // Jobs

  logic              job_start;
  logic              active_mode;
  logic [6:0]        home_last;
  logic [7:0]        record_last;
  logic [8:0]        vector_last;
  logic signed [5:0] h_min;
  logic signed [5:0] k_min;
  logic signed [5:0] k_max;
  logic signed [5:0] l_min;
  logic signed [5:0] l_max;
  logic              force_drain_start;
  logic              pass_done;
  logic              force_done;
  logic              sf_done;

  ewu_job_controller u_jobs (
    .clk              (clk),
    .rst_n            (jobs_reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_mode         (cmd_mode),
    .cfg_home_count   (cfg_home_count),
    .cfg_wave_count   (cfg_wave_count),
    .cfg_vector_count (cfg_vector_count),
    .cfg_h_min        (cfg_h_min),
    .cfg_h_max        (cfg_h_max),
    .cfg_k_min        (cfg_k_min),
    .cfg_k_max        (cfg_k_max),
    .cfg_l_min        (cfg_l_min),
    .cfg_l_max        (cfg_l_max),
    .drain_start      (force_drain_start || pass_done),
    .job_done         (force_done || sf_done),
    .job_active       (job_active),
    .job_queued       (job_queued),
    .drain_pending    (drain_pending),
    .status_mode      (status_mode),
    .job_start        (job_start),
    .active_mode      (active_mode),
    .home_last        (home_last),
    .record_last      (record_last),
    .vector_last      (vector_last),
    .h_min            (h_min),
    .k_min            (k_min),
    .k_max            (k_max),
    .l_min            (l_min),
    .l_max            (l_max)
  );

  // Particle port and buffers

  logic                port_ready;
  logic                read_valid;
  logic                read_buffer;
  logic [7:0]          read_address;
  logic                release_valid;
  logic                release_buffer;
  logic [1:0]          readable;
  logic [1:0][7:0]     last_index;
  logic [1:0]          job_last;
  logic [1:0][103:0]   record;
  logic [1:0]          ram_enable;
  logic [1:0]          ram_write;
  logic [1:0][7:0]     ram_address;
  logic [103:0]        ram_write_data;
  logic [1:0][103:0]   ram_read_data;

  ewu_particle_port u_port (
    .clk                 (clk),
    .rst_n               (port_reset_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_mode            (cmd_mode),
    .cfg_home_count      (cfg_home_count),
    .cfg_neighbour_count (cfg_neighbour_count),
    .cfg_wave_count      (cfg_wave_count),
    .particle_valid      (particle_valid),
    .particle_data       (particle_data),
    .particle_ready      (port_ready),
    .port_open           (port_open),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .read_address        (read_address),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer),
    .readable            (readable),
    .last_index          (last_index),
    .job_last            (job_last),
    .record              (record),
    .ram_enable          (ram_enable),
    .ram_write           (ram_write),
    .ram_address         (ram_address),
    .ram_write_data      (ram_write_data),
    .ram_read_data       (ram_read_data)
  );

  // Held low while the port's logic is in reset, whatever its registers hold
  assign particle_ready = port_ready && port_reset_n;

  ewu_particle_ram u_pbuf_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  ewu_particle_ram u_pbuf_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  // Feeder

  logic         force_can_issue;
  logic         force_issue;
  logic         feed_rst_n;
  logic         feed_mode;
  logic         feed_op_valid;
  logic [3:0]   feed_op_slot;
  logic [17:0]  feed_vector;
  logic [103:0] feed_data;
  logic         feed_data_update;
  logic [7:0]   feed_load_valid;
  logic [3:0]   feed_load_slot;
  logic         feed_clear;
  logic [7:0]   feed_read_valid;
  logic [3:0]   feed_read_slot;

  ewu_feeder u_feeder (
    .clk             (clk),
    .rst_n           (feeder_reset_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_mode        (active_mode),
    .home_last       (home_last),
    .record_last     (record_last),
    .vector_last     (vector_last),
    .h_min           (h_min),
    .k_min           (k_min),
    .k_max           (k_max),
    .l_min           (l_min),
    .l_max           (l_max),
    .readable        (readable),
    .last_index      (last_index),
    .job_last        (job_last),
    .record          (record),
    .read_valid      (read_valid),
    .read_buffer     (read_buffer),
    .read_address    (read_address),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .force_can_issue (force_can_issue),
    .force_issue     (force_issue),
    .drain_start     (force_drain_start),
    .bc_rst_n        (feed_rst_n),
    .bc_mode         (feed_mode),
    .bc_op_valid     (feed_op_valid),
    .bc_op_slot      (feed_op_slot),
    .bc_vector       (feed_vector),
    .bc_data         (feed_data),
    .bc_data_update  (feed_data_update),
    .bc_load_valid   (feed_load_valid),
    .bc_load_slot    (feed_load_slot),
    .bc_clear        (feed_clear),
    .bc_read_valid   (feed_read_valid),
    .bc_read_slot    (feed_read_slot)
  );

  // Spine register, one copy for tiles 0, 1, 4 and 5 and one for tiles 2, 3, 6 and 7.
  // The tiles' reset goes through the same two registers as the bundle.

  logic         west_rst_n;
  logic         west_mode;
  logic         west_op_valid;
  logic [3:0]   west_op_slot;
  logic [17:0]  west_vector;
  logic [103:0] west_data;
  logic [3:0]   west_load_valid;
  logic [3:0]   west_load_slot;
  logic         west_clear;
  logic [3:0]   west_read_valid;
  logic [3:0]   west_read_slot;

  logic         east_rst_n;
  logic         east_mode;
  logic         east_op_valid;
  logic [3:0]   east_op_slot;
  logic [17:0]  east_vector;
  logic [103:0] east_data;
  logic [3:0]   east_load_valid;
  logic [3:0]   east_load_slot;
  logic         east_clear;
  logic [3:0]   east_read_valid;
  logic [3:0]   east_read_slot;

  ewu_spine_register u_spine_west (
    .clk            (clk),
    .rst_n          (spine_west_reset_n),
    .scan_en        (scan_en),
    .in_rst_n       (feed_rst_n),
    .in_mode        (feed_mode),
    .in_op_valid    (feed_op_valid),
    .in_op_slot     (feed_op_slot),
    .in_vector      (feed_vector),
    .in_data        (feed_data),
    .in_data_update (feed_data_update),
    .in_load_valid  ({feed_load_valid[5:4], feed_load_valid[1:0]}),
    .in_load_slot   (feed_load_slot),
    .in_clear       (feed_clear),
    .in_read_valid  ({feed_read_valid[5:4], feed_read_valid[1:0]}),
    .in_read_slot   (feed_read_slot),
    .bc_rst_n       (west_rst_n),
    .bc_mode        (west_mode),
    .bc_op_valid    (west_op_valid),
    .bc_op_slot     (west_op_slot),
    .bc_vector      (west_vector),
    .bc_data        (west_data),
    .bc_load_valid  (west_load_valid),
    .bc_load_slot   (west_load_slot),
    .bc_clear       (west_clear),
    .bc_read_valid  (west_read_valid),
    .bc_read_slot   (west_read_slot)
  );

  ewu_spine_register u_spine_east (
    .clk            (clk),
    .rst_n          (spine_east_reset_n),
    .scan_en        (scan_en),
    .in_rst_n       (feed_rst_n),
    .in_mode        (feed_mode),
    .in_op_valid    (feed_op_valid),
    .in_op_slot     (feed_op_slot),
    .in_vector      (feed_vector),
    .in_data        (feed_data),
    .in_data_update (feed_data_update),
    .in_load_valid  ({feed_load_valid[7:6], feed_load_valid[3:2]}),
    .in_load_slot   (feed_load_slot),
    .in_clear       (feed_clear),
    .in_read_valid  ({feed_read_valid[7:6], feed_read_valid[3:2]}),
    .in_read_slot   (feed_read_slot),
    .bc_rst_n       (east_rst_n),
    .bc_mode        (east_mode),
    .bc_op_valid    (east_op_valid),
    .bc_op_slot     (east_op_slot),
    .bc_vector      (east_vector),
    .bc_data        (east_data),
    .bc_load_valid  (east_load_valid),
    .bc_load_slot   (east_load_slot),
    .bc_clear       (east_clear),
    .bc_read_valid  (east_read_valid),
    .bc_read_slot   (east_read_slot)
  );

  // Tile configuration, written only while no job is in the unit

  logic        tile_cfg_we_q;
  logic [5:0]  tile_cfg_addr_q;
  logic [21:0] tile_cfg_data_q;

  always_ff @(posedge clk) begin
    if (!jobs_reset_n) begin
      tile_cfg_we_q   <= 1'b0;
      tile_cfg_addr_q <= '0;
      tile_cfg_data_q <= '0;
    end else begin
      tile_cfg_we_q <= tile_cfg_we;
      if (tile_cfg_we) begin
        tile_cfg_addr_q <= tile_cfg_addr;
        tile_cfg_data_q <= tile_cfg_data;
      end
    end
  end

  // Tiles

  logic [7:0]          term_valid;
  logic [7:0][31:0]    term_re;
  logic [7:0][31:0]    term_im;
  logic [7:0]          tile_force_valid;
  logic [7:0][111:0]   tile_force_data;
  logic [7:0][3:0]     tile_scan;

  ewu_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[0][2:0], scan_in[0]}),
    .scan_out      (tile_scan[0]),
    .bc_mode       (west_mode),
    .bc_op_valid   (west_op_valid),
    .bc_op_slot    (west_op_slot),
    .bc_vector     (west_vector),
    .bc_data       (west_data),
    .bc_load_valid (west_load_valid[0]),
    .bc_load_slot  (west_load_slot),
    .bc_clear      (west_clear),
    .bc_read_valid (west_read_valid[0]),
    .bc_read_slot  (west_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[0]),
    .term_re       (term_re[0]),
    .term_im       (term_im[0]),
    .force_valid   (tile_force_valid[0]),
    .force_data    (tile_force_data[0])
  );

  ewu_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[1][2:0], scan_in[1]}),
    .scan_out      (tile_scan[1]),
    .bc_mode       (west_mode),
    .bc_op_valid   (west_op_valid),
    .bc_op_slot    (west_op_slot),
    .bc_vector     (west_vector),
    .bc_data       (west_data),
    .bc_load_valid (west_load_valid[1]),
    .bc_load_slot  (west_load_slot),
    .bc_clear      (west_clear),
    .bc_read_valid (west_read_valid[1]),
    .bc_read_slot  (west_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[1]),
    .term_re       (term_re[1]),
    .term_im       (term_im[1]),
    .force_valid   (tile_force_valid[1]),
    .force_data    (tile_force_data[1])
  );

  ewu_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[2][2:0], scan_in[2]}),
    .scan_out      (tile_scan[2]),
    .bc_mode       (east_mode),
    .bc_op_valid   (east_op_valid),
    .bc_op_slot    (east_op_slot),
    .bc_vector     (east_vector),
    .bc_data       (east_data),
    .bc_load_valid (east_load_valid[0]),
    .bc_load_slot  (east_load_slot),
    .bc_clear      (east_clear),
    .bc_read_valid (east_read_valid[0]),
    .bc_read_slot  (east_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[2]),
    .term_re       (term_re[2]),
    .term_im       (term_im[2]),
    .force_valid   (tile_force_valid[2]),
    .force_data    (tile_force_data[2])
  );

  ewu_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[3][2:0], scan_in[3]}),
    .scan_out      (tile_scan[3]),
    .bc_mode       (east_mode),
    .bc_op_valid   (east_op_valid),
    .bc_op_slot    (east_op_slot),
    .bc_vector     (east_vector),
    .bc_data       (east_data),
    .bc_load_valid (east_load_valid[1]),
    .bc_load_slot  (east_load_slot),
    .bc_clear      (east_clear),
    .bc_read_valid (east_read_valid[1]),
    .bc_read_slot  (east_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[3]),
    .term_re       (term_re[3]),
    .term_im       (term_im[3]),
    .force_valid   (tile_force_valid[3]),
    .force_data    (tile_force_data[3])
  );

  ewu_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[4][2:0], scan_in[4]}),
    .scan_out      (tile_scan[4]),
    .bc_mode       (west_mode),
    .bc_op_valid   (west_op_valid),
    .bc_op_slot    (west_op_slot),
    .bc_vector     (west_vector),
    .bc_data       (west_data),
    .bc_load_valid (west_load_valid[2]),
    .bc_load_slot  (west_load_slot),
    .bc_clear      (west_clear),
    .bc_read_valid (west_read_valid[2]),
    .bc_read_slot  (west_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[4]),
    .term_re       (term_re[4]),
    .term_im       (term_im[4]),
    .force_valid   (tile_force_valid[4]),
    .force_data    (tile_force_data[4])
  );

  ewu_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[5][2:0], scan_in[5]}),
    .scan_out      (tile_scan[5]),
    .bc_mode       (west_mode),
    .bc_op_valid   (west_op_valid),
    .bc_op_slot    (west_op_slot),
    .bc_vector     (west_vector),
    .bc_data       (west_data),
    .bc_load_valid (west_load_valid[3]),
    .bc_load_slot  (west_load_slot),
    .bc_clear      (west_clear),
    .bc_read_valid (west_read_valid[3]),
    .bc_read_slot  (west_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[5]),
    .term_re       (term_re[5]),
    .term_im       (term_im[5]),
    .force_valid   (tile_force_valid[5]),
    .force_data    (tile_force_data[5])
  );

  ewu_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[6][2:0], scan_in[6]}),
    .scan_out      (tile_scan[6]),
    .bc_mode       (east_mode),
    .bc_op_valid   (east_op_valid),
    .bc_op_slot    (east_op_slot),
    .bc_vector     (east_vector),
    .bc_data       (east_data),
    .bc_load_valid (east_load_valid[2]),
    .bc_load_slot  (east_load_slot),
    .bc_clear      (east_clear),
    .bc_read_valid (east_read_valid[2]),
    .bc_read_slot  (east_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[6]),
    .term_re       (term_re[6]),
    .term_im       (term_im[6]),
    .force_valid   (tile_force_valid[6]),
    .force_data    (tile_force_data[6])
  );

  ewu_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .scan_in       ({tile_scan[7][2:0], scan_in[7]}),
    .scan_out      (tile_scan[7]),
    .bc_mode       (east_mode),
    .bc_op_valid   (east_op_valid),
    .bc_op_slot    (east_op_slot),
    .bc_vector     (east_vector),
    .bc_data       (east_data),
    .bc_load_valid (east_load_valid[3]),
    .bc_load_slot  (east_load_slot),
    .bc_clear      (east_clear),
    .bc_read_valid (east_read_valid[3]),
    .bc_read_slot  (east_read_slot),
    .cfg_we        (tile_cfg_we_q),
    .cfg_addr      (tile_cfg_addr_q),
    .cfg_data      (tile_cfg_data_q),
    .term_valid    (term_valid[7]),
    .term_re       (term_re[7]),
    .term_im       (term_im[7]),
    .force_valid   (tile_force_valid[7]),
    .force_data    (tile_force_data[7])
  );

  // Chain k runs through tile k's four chains. Chains 8 and 9 hold the unit's
  // own registers and are stitched by the flow.
  assign scan_out = {2'b00,
                     tile_scan[7][3], tile_scan[6][3], tile_scan[5][3], tile_scan[4][3],
                     tile_scan[3][3], tile_scan[2][3], tile_scan[1][3], tile_scan[0][3]};

  // Reduction

  logic               column_valid;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;

  // every tile's terms arrive in the same cycle, so tile 0's flag stands for all
  ewu_adder_tree u_tree (
    .clk          (clk),
    .rst_n        (sums_reset_n),
    .scan_en      (scan_en),
    .term_valid   (term_valid[0]),
    .term_re      (term_re),
    .term_im      (term_im),
    .column_valid (column_valid),
    .sum_re       (sum_re),
    .sum_im       (sum_im)
  );

  // Wave-vector sums

  logic             drain_read_valid;
  logic [8:0]       drain_read_vector;
  logic             drain_data_valid;
  logic [127:0]     drain_data;
  logic [3:0]       sum_read_enable;
  logic [6:0]       sum_read_address;
  logic [3:0][63:0] sum_read_re;
  logic [3:0][63:0] sum_read_im;
  logic [3:0]       sum_write_enable;
  logic [6:0]       sum_write_address;
  logic [63:0]      sum_write_re;
  logic [63:0]      sum_write_im;

  ewu_wave_sums u_sums (
    .clk               (clk),
    .rst_n             (sums_reset_n),
    .scan_en           (scan_en),
    .job_start         (job_start),
    .vector_last       (vector_last),
    .round_last        (record_last[7:3]),
    .column_valid      (column_valid),
    .sum_re            (sum_re),
    .sum_im            (sum_im),
    .pass_done         (pass_done),
    .drain_read_valid  (drain_read_valid),
    .drain_read_vector (drain_read_vector),
    .drain_data_valid  (drain_data_valid),
    .drain_data        (drain_data),
    .read_enable       (sum_read_enable),
    .read_address      (sum_read_address),
    .read_re           (sum_read_re),
    .read_im           (sum_read_im),
    .write_enable      (sum_write_enable),
    .write_address     (sum_write_address),
    .write_re          (sum_write_re),
    .write_im          (sum_write_im)
  );

  ewu_sum_ram u_sum_re_0 (
    .clk           (clk),
    .read_enable   (sum_read_enable[0]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_re[0]),
    .write_enable  (sum_write_enable[0]),
    .write_address (sum_write_address),
    .write_data    (sum_write_re)
  );

  ewu_sum_ram u_sum_im_0 (
    .clk           (clk),
    .read_enable   (sum_read_enable[0]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_im[0]),
    .write_enable  (sum_write_enable[0]),
    .write_address (sum_write_address),
    .write_data    (sum_write_im)
  );

  ewu_sum_ram u_sum_re_1 (
    .clk           (clk),
    .read_enable   (sum_read_enable[1]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_re[1]),
    .write_enable  (sum_write_enable[1]),
    .write_address (sum_write_address),
    .write_data    (sum_write_re)
  );

  ewu_sum_ram u_sum_im_1 (
    .clk           (clk),
    .read_enable   (sum_read_enable[1]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_im[1]),
    .write_enable  (sum_write_enable[1]),
    .write_address (sum_write_address),
    .write_data    (sum_write_im)
  );

  ewu_sum_ram u_sum_re_2 (
    .clk           (clk),
    .read_enable   (sum_read_enable[2]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_re[2]),
    .write_enable  (sum_write_enable[2]),
    .write_address (sum_write_address),
    .write_data    (sum_write_re)
  );

  ewu_sum_ram u_sum_im_2 (
    .clk           (clk),
    .read_enable   (sum_read_enable[2]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_im[2]),
    .write_enable  (sum_write_enable[2]),
    .write_address (sum_write_address),
    .write_data    (sum_write_im)
  );

  ewu_sum_ram u_sum_re_3 (
    .clk           (clk),
    .read_enable   (sum_read_enable[3]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_re[3]),
    .write_enable  (sum_write_enable[3]),
    .write_address (sum_write_address),
    .write_data    (sum_write_re)
  );

  ewu_sum_ram u_sum_im_3 (
    .clk           (clk),
    .read_enable   (sum_read_enable[3]),
    .read_address  (sum_read_address),
    .read_data     (sum_read_im[3]),
    .write_enable  (sum_write_enable[3]),
    .write_address (sum_write_address),
    .write_data    (sum_write_im)
  );

  // Result drains, with valid straight from the output registers

  ewu_force_drain u_force_drain (
    .clk         (clk),
    .rst_n       (force_drain_reset_n),
    .scan_en     (scan_en),
    .home_last   (home_last),
    .issue       (force_issue),
    .can_issue   (force_can_issue),
    .tile_valid  (tile_force_valid),
    .tile_data   (tile_force_data),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .job_done    (force_done)
  );

  ewu_sf_drain u_sf_drain (
    .clk         (clk),
    .rst_n       (sf_drain_reset_n),
    .scan_en     (scan_en),
    .pass_done   (pass_done),
    .vector_last (vector_last),
    .read_valid  (drain_read_valid),
    .read_vector (drain_read_vector),
    .data_valid  (drain_data_valid),
    .data        (drain_data),
    .sf_valid    (sf_valid),
    .sf_ready    (sf_ready),
    .sf_data     (sf_data),
    .job_done    (sf_done)
  );

  // scan chains 8 and 9, and the flags of tiles 1 to 7
  logic unused_inputs;
  assign unused_inputs = (^scan_in[9:8]) ^ (^term_valid[7:1]);

endmodule
