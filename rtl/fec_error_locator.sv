// Error locator of one codeword.
// LOC1 tests the syndromes for zero and looks up the logarithms of S1 and of the inverse of S0. LOC2 multiplies
// them, as a sum of logarithms modulo 255, which gives the position p of S1 / S0 = alpha^p directly. LOC3 checks p
// against the covered range and the codeword length and maps it to the flit byte. The stages run every cycle;
// the caller samples the LOC3 result in the one cycle that belongs to its flit.
module fec_error_locator #(
  parameter int unsigned CODEWORD = 0
) (
  input  logic       clk,

  // syndromes (SYN2 register)
  input  logic [7:0] s0,
  input  logic [7:0] s1,

  // the flit's covered positions
  input  logic [6:0] lo,
  input  logic [6:0] hi,

  // LOC3 result, combinational
  output logic       correct,
  output logic       uncorrectable,
  output logic [7:0] byte_index,
  output logic [7:0] error_value
);

  import fec_gf_pkg::*;

  localparam int unsigned LENGTH = CODEWORD_LENGTH[CODEWORD];
  localparam logic [7:0] LAST_POSITION = 8'(LENGTH - 1);
  localparam logic [7:0] FIRST_BYTE = 8'(3 * (LENGTH - 1) + CODEWORD);

  logic [7:0] loc1_s0;
  logic [7:0] loc1_log_s1;
  logic [7:0] loc1_log_inverse;
  logic       loc1_clean;
  logic       loc1_single;

  logic [8:0] log_sum;
  logic [7:0] loc2_s0;
  logic [7:0] loc2_position;
  logic       loc2_clean;
  logic       loc2_single;

  logic       in_range;

  // LOC1
  always_ff @(posedge clk) begin
    loc1_s0 <= s0;
    loc1_log_s1 <= GF_LOG[s1];
    loc1_log_inverse <= GF_LOG_INVERSE[s0];
    loc1_clean <= s0 == 8'h00 && s1 == 8'h00;
    loc1_single <= s0 != 8'h00 && s1 != 8'h00;
  end

  // LOC2
  assign log_sum = {1'b0, loc1_log_s1} + {1'b0, loc1_log_inverse};

  always_ff @(posedge clk) begin
    loc2_s0 <= loc1_s0;
    loc2_position <= log_sum >= 9'd255 ? 8'(log_sum - 9'd255) : log_sum[7:0];
    loc2_clean <= loc1_clean;
    loc2_single <= loc1_single;
  end

  // LOC3
  assign in_range = loc2_position >= {1'b0, lo} && loc2_position <= {1'b0, hi} && loc2_position <= LAST_POSITION;

  assign correct = loc2_single && in_range;
  assign uncorrectable = !loc2_clean && !correct;
  assign byte_index = FIRST_BYTE - 8'(3 * loc2_position);
  assign error_value = loc2_s0;

endmodule
