// AHB-Lite control port: slave on hclk, crossing and register file on clk
module ewu_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,

  // AHB-Lite
  input  logic              hsel,
  input  logic [31:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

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

  logic        request;
  logic        request_toggle;
  logic [9:0]  request_address;
  logic        request_write;
  logic        request_malformed;
  logic [21:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  logic        ahb_reset_flag;
  logic        ahb_reset_ack;
  logic        core_reset_pending;
  logic        core_reset_flag;
  logic        core_reset_toggle;
  logic        core_reset_ack;

  logic        access;
  logic [9:0]  access_address;
  logic        access_write;
  logic        access_malformed;
  logic [21:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  // Bursts run as single transfers and hprot is ignored. The interconnect decodes
  // the address above the 4 KB register window into hsel, and no register field
  // reaches above bit 21.
  logic unused_ahb_inputs;
  assign unused_ahb_inputs = ^{hburst, hprot, haddr[31:12], hwdata[31:22]};

  ewu_ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .hsel                (hsel),
    .haddr               (haddr[11:0]),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata[21:0]),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .request             (request),
    .request_toggle      (request_toggle),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_malformed   (request_malformed),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .ahb_reset_flag      (ahb_reset_flag),
    .ahb_reset_ack       (ahb_reset_ack),
    .core_reset_pending  (core_reset_pending),
    .core_reset_flag     (core_reset_flag),
    .core_reset_toggle   (core_reset_toggle),
    .core_reset_ack      (core_reset_ack)
  );

  ewu_crossing u_crossing (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_toggle      (request_toggle),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_malformed   (request_malformed),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .ahb_reset_flag      (ahb_reset_flag),
    .ahb_reset_ack       (ahb_reset_ack),
    .core_reset_pending  (core_reset_pending),
    .core_reset_flag     (core_reset_flag),
    .core_reset_toggle   (core_reset_toggle),
    .core_reset_ack      (core_reset_ack),
    .access              (access),
    .access_address      (access_address),
    .access_write        (access_write),
    .access_malformed    (access_malformed),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .access_error        (access_error)
  );

  ewu_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .access              (access),
    .access_address      (access_address),
    .access_write        (access_write),
    .access_malformed    (access_malformed),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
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
    .active_mode         (active_mode),
    .port_open           (port_open),
    .tile_cfg_we         (tile_cfg_we),
    .tile_cfg_addr       (tile_cfg_addr),
    .tile_cfg_data       (tile_cfg_data)
  );

endmodule
