// Flit side of the register block. It takes one command per request, answers it and
// raises the acknowledge a cycle after the response is loaded. It leaves reset
// not-ready, and becomes ready only after it has seen the fabric side's reset
// acknowledge change since the reset ended and the request low, so that the fabric
// side has seen every flit reset however short.
module fec_flit_registers
  import fec_registers_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // handshake, inputs already synchronized
  input  logic                 request,
  input  logic                 reset_acknowledge,
  output logic                 acknowledge,
  output logic                 not_ready,

  // payload, held by the fabric side while the request is high
  input  logic [2:0]           command,
  input  logic [7:0]           command_address,
  input  logic [255:0]         staging,
  input  logic                 config_enable,
  input  logic [1:0]           config_format,
  input  logic [3:0]           config_crc_set,
  input  logic [3:0][2:0][6:0] config_lo,
  input  logic [3:0][2:0][6:0] config_hi,

  // response
  output logic [31:0]          response_data,
  output logic                 response_error,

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

  logic executed;
  logic toggle_seen;
  logic reset_acknowledge_previous;

  logic take;
  logic sram_command;
  logic sram_allowed;
  logic refresh;
  logic clear;

  assign take         = request && !not_ready && !executed && !acknowledge;
  assign sram_command = command == COMMAND_SYNDROME_WRITE || command == COMMAND_CRC_WRITE;
  assign sram_allowed = !cfg_enable && !busy;
  assign refresh      = take && command == COMMAND_REFRESH;
  assign clear        = take && command == COMMAND_CLEAR;

  // handshake and readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      executed <= take;
      acknowledge <= executed || (acknowledge && request);
    end
  end

  // Only a change of the reset acknowledge after the reset has ended counts. The
  // previous value is also taken during reset, so the first cycle after it compares
  // with the value at the end of the reset.
  always_ff @(posedge clk) begin
    reset_acknowledge_previous <= reset_acknowledge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      not_ready <= 1'b1;
    end else begin
      if (reset_acknowledge != reset_acknowledge_previous)
        toggle_seen <= 1'b1;
      if (toggle_seen && !request)
        not_ready <= 1'b0;
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_format <= 2'd0;
      cfg_crc_set <= 4'h0;
      for (int n = 0; n < 4; n++) begin
        cfg_lo[n] <= DEFAULT_LO;
        cfg_hi[n] <= DEFAULT_HI;
      end
    end else if (refresh) begin
      cfg_enable <= config_enable;
      cfg_format <= config_format;
      cfg_crc_set <= config_crc_set;
      cfg_lo <= config_lo;
      cfg_hi <= config_hi;
    end
  end

  // SRAM writes, address and data straight from the held payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_write <= 1'b0;
      crc_write <= 1'b0;
    end else begin
      syn_write <= take && command == COMMAND_SYNDROME_WRITE && sram_allowed;
      crc_write <= take && command == COMMAND_CRC_WRITE && sram_allowed;
    end
  end

  assign syn_macro = command_address[7:6];
  assign syn_addr  = command_address[5:0];
  assign syn_wdata = staging;
  assign crc_addr  = command_address;
  assign crc_wdata = staging[127:0];

  // counters; a clear wins over an increment in the same cycle
  logic [31:0] flits;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] crc_errors;
  logic [31:0] unchecked;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flits <= '0;
      corrected <= '0;
      uncorrectable <= '0;
      crc_errors <= '0;
      unchecked <= '0;
    end else begin
      if (count_flit)
        flits <= flits + 32'd1;
      if (count_corrected)
        corrected <= corrected + 32'd1;
      if (count_uncorrectable)
        uncorrectable <= uncorrectable + 32'd1;
      if (count_crc_error)
        crc_errors <= crc_errors + 32'd1;
      if (count_unchecked)
        unchecked <= unchecked + 32'd1;
    end
  end

  // response
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (command == COMMAND_READ) begin
      case (command_address[3:0])
        INDEX_STATUS:        register_value[6:0] = {cfg_format, cfg_enable, loaded_set, set_valid, reloading, busy};
        INDEX_FLITS:         register_value = flits;
        INDEX_CORRECTED:     register_value = corrected;
        INDEX_UNCORRECTABLE: register_value = uncorrectable;
        INDEX_CRC_ERRORS:    register_value = crc_errors;
        INDEX_UNCHECKED:     register_value = unchecked;
        default:             register_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_data <= register_value;
      response_error <= sram_command && !sram_allowed;
    end
  end

endmodule
