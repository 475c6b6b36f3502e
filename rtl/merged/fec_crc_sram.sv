// CRC set memory of the merged derivative: one fakeram_256x128
module fec_crc_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reload read, from the sequencer's registers
  input  logic         read,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data,

  // software write
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data
);

  // Write request register
  // The write is taken into registers first, so no macro input comes from a port of the unit.
  logic         write_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= write;
  end

  fec_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= write_addr;
    write_data_q <= write_data;
  end

  // Macro pins, enables held low in scan shift
  logic       chip_enable;
  logic       write_enable;
  logic [7:0] address;

  assign chip_enable = (read | write_q) & ~scan_en;
  assign write_enable = write_q & ~scan_en;
  assign address = write_q ? write_addr_q : read_addr;

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data_q),
    .rd_out (read_data)
  );

endmodule
