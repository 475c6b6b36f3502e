// Register block: fabric side, flit side and the synchronizers of their handshake
module fec_registers (
  // fabric side
  input  logic                 clk_fab,
  input  logic                 rst_fab_n,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  // flit side
  input  logic                 clk_flit,
  input  logic                 rst_flit_n,

  // configuration copy
  output logic                 cfg_enable,
  output logic [1:0]           cfg_format,
  output logic [3:0]           cfg_crc_set,
  output logic [3:0][2:0][6:0] cfg_lo,
  output logic [3:0][2:0][6:0] cfg_hi,

  // engine status
  input  logic                 busy,
  input  logic                 reloading,
  input  logic                 set_valid,
  input  logic                 loaded_set,

  // SRAM writes
  output logic                 syn_write,
  output logic [1:0]           syn_macro,
  output logic [5:0]           syn_addr,
  output logic [255:0]         syn_wdata,
  output logic                 crc_write,
  output logic [7:0]           crc_addr,
  output logic [127:0]         crc_wdata,

  // counter events
  input  logic                 count_flit,
  input  logic                 count_corrected,
  input  logic                 count_uncorrectable,
  input  logic                 count_crc_error,
  input  logic                 count_unchecked
);

  // handshake lines
  logic request;
  logic request_flit;
  logic reset_acknowledge;
  logic reset_acknowledge_flit;
  logic acknowledge;
  logic acknowledge_fab;
  logic not_ready;
  logic not_ready_fab;

  // payload and response
  logic [2:0]           command;
  logic [7:0]           command_address;
  logic [255:0]         staging;
  logic                 config_enable;
  logic [1:0]           config_format;
  logic [3:0]           config_crc_set;
  logic [3:0][2:0][6:0] config_lo;
  logic [3:0][2:0][6:0] config_hi;
  logic [31:0]          response_data;
  logic                 response_error;

  fec_ahb_slave u_ahb_slave (
    .clk               (clk_fab),
    .rst_n             (rst_fab_n),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .request           (request),
    .acknowledge       (acknowledge_fab),
    .not_ready         (not_ready_fab),
    .reset_acknowledge (reset_acknowledge),
    .command           (command),
    .command_address   (command_address),
    .staging           (staging),
    .config_enable     (config_enable),
    .config_format     (config_format),
    .config_crc_set    (config_crc_set),
    .config_lo         (config_lo),
    .config_hi         (config_hi),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // into clk_flit
  fec_sync u_request_sync (
    .clk (clk_flit),
    .d   (request),
    .q   (request_flit)
  );

  fec_sync u_reset_acknowledge_sync (
    .clk (clk_flit),
    .d   (reset_acknowledge),
    .q   (reset_acknowledge_flit)
  );

  // into clk_fab
  fec_sync u_acknowledge_sync (
    .clk (clk_fab),
    .d   (acknowledge),
    .q   (acknowledge_fab)
  );

  fec_sync u_not_ready_sync (
    .clk (clk_fab),
    .d   (not_ready),
    .q   (not_ready_fab)
  );

  fec_flit_registers u_flit_registers (
    .clk                 (clk_flit),
    .rst_n               (rst_flit_n),
    .request             (request_flit),
    .reset_acknowledge   (reset_acknowledge_flit),
    .acknowledge         (acknowledge),
    .not_ready           (not_ready),
    .command             (command),
    .command_address     (command_address),
    .staging             (staging),
    .config_enable       (config_enable),
    .config_format       (config_format),
    .config_crc_set      (config_crc_set),
    .config_lo           (config_lo),
    .config_hi           (config_hi),
    .response_data       (response_data),
    .response_error      (response_error),
    .cfg_enable          (cfg_enable),
    .cfg_format          (cfg_format),
    .cfg_crc_set         (cfg_crc_set),
    .cfg_lo              (cfg_lo),
    .cfg_hi              (cfg_hi),
    .busy                (busy),
    .reloading           (reloading),
    .set_valid           (set_valid),
    .loaded_set          (loaded_set),
    .syn_write           (syn_write),
    .syn_macro           (syn_macro),
    .syn_addr            (syn_addr),
    .syn_wdata           (syn_wdata),
    .crc_write           (crc_write),
    .crc_addr            (crc_addr),
    .crc_wdata           (crc_wdata),
    .count_flit          (count_flit),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_crc_error     (count_crc_error),
    .count_unchecked     (count_unchecked)
  );

endmodule
