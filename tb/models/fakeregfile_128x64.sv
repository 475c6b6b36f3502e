// Reads of every fakeregfile_128x64 instance, collected for the delay-buffer check of the merged derivative
package fakeregfile_128x64_reads;

  typedef struct packed {
    bit       unknown;
    bit [6:0] address;
  } read_t;

  read_t reads [$];

endpackage

// Behavioural model of the kit's fakeregfile_128x64 macro (masked write port, registered read port, own clocks)
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read and a write of one address on the same edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0)
      fakeregfile_128x64_reads::reads.push_back({ren_in !== 1'b1 || $isunknown(raddr_in), raddr_in});
  end

endmodule
