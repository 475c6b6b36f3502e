// Syndrome matrix SRAM, 64 x 256, enables held low in scan shift
module fec_syndrome_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (!scan_en),
    .we_in  (write && !scan_en),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
