// Fabric side of the register block. Fabric registers and SRAM staging answer with no
// wait state. A flit-domain register, the last part of an SRAM word and a configuration
// write become one command on the request and acknowledge handshake, and the transfer
// waits for it. While the flit side is seen not-ready we end a waiting transfer with
// ERROR, toggle the reset acknowledge and make a refresh of the flit-side copy due.
module fec_ahb_slave
  import fec_registers_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // AHB-Lite
  input  logic                 hsel,
  input  logic [15:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  // handshake, inputs already synchronized
  output logic                 request,
  input  logic                 acknowledge,
  input  logic                 not_ready,
  output logic                 reset_acknowledge,

  // payload
  output logic [2:0]           command,
  output logic [7:0]           command_address,
  output logic [255:0]         staging,
  output logic                 config_enable,
  output logic [1:0]           config_format,
  output logic [3:0]           config_crc_set,
  output logic [3:0][2:0][6:0] config_lo,
  output logic [3:0][2:0][6:0] config_hi,

  // response
  input  logic [31:0]          response_data,
  input  logic                 response_error
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_WAIT,
    BUS_DONE,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  typedef struct packed {
    logic ctrl;
    logic reset_status;
    logic format;
    logic flit_read;
    logic counter_clear;
    logic syndrome;
    logic crc;
    logic last_part;
  } target_t;

  function automatic target_t decode(input logic [15:0] offset);
    target_t target;
    target.ctrl          = offset == 16'h0000;
    target.reset_status  = offset == 16'h0004;
    target.format        = offset[15:6] == '0 && (offset[5:4] == 2'b01 || offset[5:4] == 2'b10);
    target.flit_read     = offset == 16'h0100 || (offset >= 16'h0110 && offset <= 16'h0120);
    target.counter_clear = offset == 16'h0104;
    target.syndrome      = offset[15:13] == 3'b010;
    target.crc           = offset[15:12] == 4'b0110;
    target.last_part     = (target.syndrome && offset[4:2] == 3'd7) || (target.crc && offset[3:2] == 2'd3);
    return target;
  endfunction

  bus_state_t  state;
  logic [15:2] address;
  logic        write;
  logic        issued;
  logic        config_valid;
  logic        refresh_due;
  logic [1:0]  settle;
  logic        flit_reset_seen;
  logic [31:0] read_data;

  // address phase
  target_t     next_target;
  logic        accept;
  logic        bad_transfer;
  logic        needs_handshake;

  assign next_target     = decode(haddr);
  assign accept          = hsel && hready && htrans[1];
  assign bad_transfer    = hsize != 3'b010 || haddr[1:0] != 2'b00;
  assign needs_handshake = hwrite ? next_target.ctrl || next_target.format || next_target.counter_clear || next_target.last_part
                                  : next_target.flit_read;

  always_ff @(posedge clk) begin
    if (accept) begin
      address <= haddr[15:2];
      write <= hwrite;
    end
  end

  // data phase
  target_t     target;
  logic        enable_now;
  logic        configure;
  logic [1:0]  format_index;
  logic [2:0]  part;

  assign target       = decode({address, 2'b00});
  assign enable_now   = config_valid && config_enable;
  assign configure    = write && (target.ctrl || target.format);
  assign format_index = 2'(address[5:3] - 3'd2);
  assign part         = target.syndrome ? address[4:2] : {1'b0, address[3:2]};

  // handshake decisions
  logic pending;
  logic refuse;
  logic free;
  logic bus_start;
  logic auto_start;
  logic cut;
  logic finish;
  logic dropped;
  logic leave_pending;

  assign pending       = rst_n && state == BUS_WAIT && !issued;
  assign refuse        = pending && target.last_part && enable_now;
  assign free          = rst_n && !request && !acknowledge && !not_ready && settle == 2'd0;
  assign bus_start     = pending && !refuse && free && (!refresh_due || configure);
  assign auto_start    = free && refresh_due && !bus_start;
  assign cut           = pending && !refuse && not_ready;
  assign finish        = state == BUS_WAIT && issued && acknowledge;
  assign dropped       = state == BUS_WAIT && issued && !acknowledge && not_ready;
  assign leave_pending = refuse || cut || bus_start;

  // bus state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
    end else begin
      case (state)
        BUS_WAIT: begin
          if (refuse || cut || dropped || (finish && response_error))
            state <= BUS_ERROR;
          else if (finish)
            state <= BUS_DONE;
        end
        BUS_ERROR: begin
          state <= BUS_ERROR_END;
        end
        default: begin
          if (!accept)
            state <= BUS_IDLE;
          else if (bad_transfer)
            state <= BUS_ERROR;
          else if (needs_handshake)
            state <= BUS_WAIT;
          else
            state <= BUS_ACCESS;
        end
      endcase
    end
  end

  assign hreadyout = state != BUS_WAIT && state != BUS_ERROR;
  assign hresp     = state == BUS_ERROR || state == BUS_ERROR_END;

  // request and command
  logic [2:0] bus_command;
  logic [7:0] bus_address;

  always_comb begin
    if (configure)
      bus_command = COMMAND_REFRESH;
    else if (target.syndrome)
      bus_command = COMMAND_SYNDROME_WRITE;
    else if (target.crc)
      bus_command = COMMAND_CRC_WRITE;
    else if (write)
      bus_command = COMMAND_CLEAR;
    else
      bus_command = COMMAND_READ;
  end

  always_comb begin
    if (target.syndrome)
      bus_address = address[12:5];
    else if (target.crc)
      bus_address = address[11:4];
    else
      bus_address = {4'h0, address[5:2]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      issued <= 1'b0;
    end else if (bus_start || auto_start) begin
      request <= 1'b1;
      issued <= bus_start;
    end else if (acknowledge || not_ready) begin
      request <= 1'b0;
      issued <= 1'b0;
    end
  end

  // The payload is never reset, so a command that the flit side took before a
  // fabric reset still sees its own data.
  always_ff @(posedge clk) begin
    if (bus_start) begin
      command <= bus_command;
      command_address <= bus_address;
    end else if (auto_start) begin
      command <= COMMAND_REFRESH;
    end
  end

  always_ff @(posedge clk) begin
    if (finish)
      read_data <= response_data;
  end

  // refresh due, reset settling, reset acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh_due <= 1'b1;
    else if (not_ready)
      refresh_due <= 1'b1;
    else if (auto_start || (bus_start && configure))
      refresh_due <= 1'b0;
  end

  // A command that the flit side took just before a fabric reset can raise its
  // acknowledge about three flit cycles after the reset edge. No command starts in
  // the first three fabric cycles after reset (two would do, one is margin), so that
  // acknowledge is never taken for the next command's.
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= 2'd3;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_acknowledge <= 1'b0;
    else if (not_ready)
      reset_acknowledge <= !reset_acknowledge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_reset_seen <= 1'b0;
    else if (not_ready)
      flit_reset_seen <= 1'b1;
    else if (state == BUS_ACCESS && write && target.reset_status && hwdata[0])
      flit_reset_seen <= 1'b0;
  end

  // Configuration registers feed the refresh payload, so they are not reset. After a
  // fabric reset they read as their defaults until the next configuration load, which
  // first fills them with the defaults. Loads happen only when a refresh starts or
  // while the flit side is not-ready, never under a command in flight.
  logic config_write;
  logic config_load;

  assign config_write = pending && configure && (bus_start || cut);
  assign config_load  = config_write || auto_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_valid <= 1'b0;
    else if (config_load)
      config_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (config_load && !config_valid) begin
      config_enable <= 1'b0;
      config_format <= 2'd0;
      config_crc_set <= 4'h0;
      for (int n = 0; n < 4; n++) begin
        config_lo[n] <= DEFAULT_LO;
        config_hi[n] <= DEFAULT_HI;
      end
    end
    if (config_write && target.ctrl) begin
      config_enable <= hwdata[0];
      config_format <= hwdata[2:1];
    end
    if (config_write && target.format && !address[2]) begin
      config_lo[format_index][0] <= hwdata[6:0];
      config_hi[format_index][0] <= hwdata[14:8];
      config_lo[format_index][1] <= hwdata[22:16];
      config_hi[format_index][1] <= hwdata[30:24];
    end
    if (config_write && target.format && address[2]) begin
      config_lo[format_index][2] <= hwdata[6:0];
      config_hi[format_index][2] <= hwdata[14:8];
      config_crc_set[format_index] <= hwdata[16];
    end
  end

  // SRAM staging; the last part is staged when its transfer leaves the wait
  logic stage_part;

  assign stage_part = (rst_n && state == BUS_ACCESS && write && (target.syndrome || target.crc))
                   || (pending && target.last_part && leave_pending);

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (stage_part && part == 3'(q))
        staging[32*q +: 32] <= hwdata;
    end
  end

  // read data
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (target.ctrl) begin
      register_value[0] = enable_now;
      register_value[2:1] = config_valid ? config_format : 2'd0;
    end
    if (target.reset_status)
      register_value[0] = flit_reset_seen;
    if (target.format && !address[2]) begin
      register_value[6:0] = config_valid ? config_lo[format_index][0] : DEFAULT_LO[0];
      register_value[14:8] = config_valid ? config_hi[format_index][0] : DEFAULT_HI[0];
      register_value[22:16] = config_valid ? config_lo[format_index][1] : DEFAULT_LO[1];
      register_value[30:24] = config_valid ? config_hi[format_index][1] : DEFAULT_HI[1];
    end
    if (target.format && address[2]) begin
      register_value[6:0] = config_valid ? config_lo[format_index][2] : DEFAULT_LO[2];
      register_value[14:8] = config_valid ? config_hi[format_index][2] : DEFAULT_HI[2];
      register_value[16] = config_valid && config_crc_set[format_index];
    end
  end

  always_comb begin
    if (state == BUS_ACCESS && !write)
      hrdata = register_value;
    else if (state == BUS_DONE && !write)
      hrdata = read_data;
    else
      hrdata = '0;
  end

endmodule
