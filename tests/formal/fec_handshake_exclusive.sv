// The flit side with the two synchronizers that carry its acknowledge and not-ready into clk_fab, wired as
// in the register block. The fabric side never sees both high.
module fec_handshake_exclusive (
  input  logic clk_flit,
  input  logic clk_fab,
  input  logic rst_n,
  input  logic request,
  input  logic reset_acknowledge,
  input  logic [2:0] command,
  input  logic [7:0] command_address,
  input  logic [255:0] staging,
  input  logic config_enable,
  input  logic [1:0] config_format,
  input  logic [3:0] config_crc_set,
  input  logic [83:0] config_lo,
  input  logic [83:0] config_hi,
  input  logic busy,
  input  logic reloading,
  input  logic set_valid,
  input  logic loaded_set,
  input  logic count_flit,
  input  logic count_corrected,
  input  logic count_uncorrectable,
  input  logic count_crc_error,
  input  logic count_unchecked
);

  logic acknowledge;
  logic not_ready;
  logic [31:0] response_data;
  logic response_error;
  logic cfg_enable;
  logic [1:0] cfg_format;
  logic [3:0] cfg_crc_set;
  logic [83:0] cfg_lo;
  logic [83:0] cfg_hi;
  logic syn_write;
  logic [1:0] syn_macro;
  logic [5:0] syn_addr;
  logic [255:0] syn_wdata;
  logic crc_write;
  logic [7:0] crc_addr;
  logic [127:0] crc_wdata;
  logic acknowledge_fab;
  logic not_ready_fab;

  fec_flit_registers u_flit_registers (
    .clk(clk_flit),
    .rst_n(rst_n),
    .request(request),
    .reset_acknowledge(reset_acknowledge),
    .command(command),
    .command_address(command_address),
    .staging(staging),
    .config_enable(config_enable),
    .config_format(config_format),
    .config_crc_set(config_crc_set),
    .config_lo(config_lo),
    .config_hi(config_hi),
    .busy(busy),
    .reloading(reloading),
    .set_valid(set_valid),
    .loaded_set(loaded_set),
    .count_flit(count_flit),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_crc_error(count_crc_error),
    .count_unchecked(count_unchecked),
    .acknowledge(acknowledge),
    .not_ready(not_ready),
    .response_data(response_data),
    .response_error(response_error),
    .cfg_enable(cfg_enable),
    .cfg_format(cfg_format),
    .cfg_crc_set(cfg_crc_set),
    .cfg_lo(cfg_lo),
    .cfg_hi(cfg_hi),
    .syn_write(syn_write),
    .syn_macro(syn_macro),
    .syn_addr(syn_addr),
    .syn_wdata(syn_wdata),
    .crc_write(crc_write),
    .crc_addr(crc_addr),
    .crc_wdata(crc_wdata)
  );

  fec_sync u_acknowledge_sync (
    .clk(clk_fab),
    .d  (acknowledge),
    .q  (acknowledge_fab)
  );

  fec_sync u_not_ready_sync (
    .clk(clk_fab),
    .d  (not_ready),
    .q  (not_ready_fab)
  );

  // reset at the first edge of clk_flit
  logic first_step = 1'b1;
  logic started = 1'b0;

  always @($global_clock) begin
    first_step <= 1'b0;
    if (!first_step && $rose(clk_flit))
      started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
    assert (!(acknowledge_fab && not_ready_fab));
  end

endmodule
