// The fabric side beside a copy that reads the issued flag as 0 where it decides that a transfer is still
// pending. Both take the same inputs, and their outputs must agree in every cycle.
module fec_ahb_slave_issued_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  input  logic acknowledge,
  input  logic not_ready,
  input  logic [31:0] response_data,
  input  logic response_error
);

  // outputs of both copies
  logic [31:0] reference_hrdata;
  logic [31:0] stuck_hrdata;
  logic reference_hreadyout;
  logic stuck_hreadyout;
  logic reference_hresp;
  logic stuck_hresp;
  logic reference_request;
  logic stuck_request;
  logic reference_reset_acknowledge;
  logic stuck_reset_acknowledge;
  logic [2:0] reference_command;
  logic [2:0] stuck_command;
  logic [7:0] reference_command_address;
  logic [7:0] stuck_command_address;
  logic [255:0] reference_staging;
  logic [255:0] stuck_staging;
  logic reference_config_enable;
  logic stuck_config_enable;
  logic [1:0] reference_config_format;
  logic [1:0] stuck_config_format;
  logic [3:0] reference_config_crc_set;
  logic [3:0] stuck_config_crc_set;
  logic [83:0] reference_config_lo;
  logic [83:0] stuck_config_lo;
  logic [83:0] reference_config_hi;
  logic [83:0] stuck_config_hi;

  fec_ahb_slave u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .acknowledge(acknowledge),
    .not_ready(not_ready),
    .response_data(response_data),
    .response_error(response_error),
    .hrdata(reference_hrdata),
    .hreadyout(reference_hreadyout),
    .hresp(reference_hresp),
    .request(reference_request),
    .reset_acknowledge(reference_reset_acknowledge),
    .command(reference_command),
    .command_address(reference_command_address),
    .staging(reference_staging),
    .config_enable(reference_config_enable),
    .config_format(reference_config_format),
    .config_crc_set(reference_config_crc_set),
    .config_lo(reference_config_lo),
    .config_hi(reference_config_hi)
  );

  fec_ahb_slave_stuck u_stuck (
    .clk(clk),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .acknowledge(acknowledge),
    .not_ready(not_ready),
    .response_data(response_data),
    .response_error(response_error),
    .hrdata(stuck_hrdata),
    .hreadyout(stuck_hreadyout),
    .hresp(stuck_hresp),
    .request(stuck_request),
    .reset_acknowledge(stuck_reset_acknowledge),
    .command(stuck_command),
    .command_address(stuck_command_address),
    .staging(stuck_staging),
    .config_enable(stuck_config_enable),
    .config_format(stuck_config_format),
    .config_crc_set(stuck_config_crc_set),
    .config_lo(stuck_config_lo),
    .config_hi(stuck_config_hi)
  );

  // reset at the first edge
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // The synchronized acknowledge and not-ready are never high together, as fec_handshake_exclusive proves
  always @* begin
    assume (!(acknowledge && not_ready));
  end

  // AHB-Lite bus: while the slave stretches its data phase, HREADY is low and the write data is held
  always @* begin
    if (!reference_hreadyout)
      assume (!hready);
  end

  always @(posedge clk) begin
    if (started && !$past(reference_hreadyout))
      assume (hwdata == $past(hwdata));
  end

  // outputs agree
  always @* begin
    assert (reference_hrdata == stuck_hrdata);
    assert (reference_hreadyout == stuck_hreadyout);
    assert (reference_hresp == stuck_hresp);
    assert (reference_request == stuck_request);
    assert (reference_reset_acknowledge == stuck_reset_acknowledge);
    assert (reference_command == stuck_command);
    assert (reference_command_address == stuck_command_address);
    assert (reference_staging == stuck_staging);
    assert (reference_config_enable == stuck_config_enable);
    assert (reference_config_format == stuck_config_format);
    assert (reference_config_crc_set == stuck_config_crc_set);
    assert (reference_config_lo == stuck_config_lo);
    assert (reference_config_hi == stuck_config_hi);
  end

endmodule
